Closing run of release 1.1 (signoff_release11)
=================================================

The planned clock tree (plan 3 of ``runs/clock_plan.rst``) was carried
through routing and sign-off. Two clones at different paths built each flow
commit side by side at seven threads (``make gds eco-rtl eco-ring-down-gds
handoff eco-handoff``), and the first clone was judged.

Build 1 (3eb00e8)
-----------------

Both clones gave the same stage outputs through ``5_2_route.odb``. The
post-route stage read +0.566 ns setup at slow and +0.002 ns hold at fast
after round 1, and +0.504 ns and +0.070 ns after round 2. A preliminary
sign-off of the base failed two checks besides ``rebuilt`` and ``record``::

    FAIL  parasitics   0 of 3 items passed, 183 s
            fail slow_1p08V_125C: 1 of 47500 loaded nets have no or partial parasitics (unrouted or open?): plane_write_even\[5\]
    FAIL  clocks       14 of 16 items passed, 311 s
            fail slew/func/typ_1p20V_25C: 178.17 ps (at most 150), u_register_file.status_transfer[64]$_DFF_P_/CLK; 127 of 6266 pins over

- Clock-pin slew. Every pin over the limit sat on a leaf of four to six
  registers spanning 69 to 100 um behind a one-strength driver (71 behind a
  clock gate copy, 56 behind a sg13g2_buf_1). Over the whole block, leaves
  under 50 um read at most 0.137 ns and leaves of 90 to 100 um up to
  0.178 ns (typical, sign-off's extraction). The clock stage now cuts leaves
  at 50 um (45e0521).
- Parasitics. The net ``plane_write_even[5]`` runs 0.9 mm from a heavy-net
  buffer of the post-route stage to write-data registers in channels A and
  B, and carries ten antenna diodes. On the flow's own extraction after
  round 1, one diode's pin joins a stub of wire that reaches nothing else on
  the net, and round 2 left the net alone. The router reported no violation
  and LVS passed. Each post-route round now reroutes every net that its
  input extraction shows with a pin off the route (``flow/spef_islands.py``),
  and the build stops if the last round's extraction still has one
  (45e0521). The script fails on this build's ``5_4_eco.spef`` and passes
  on its ``5_2_route.spef``.

The rest of the base passed, against release 1.0 (``signoff_release``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - build 1
   * - setup, slow
     - +0.248 ns
     - +0.504 ns
   * - hold, fast
     - +0.030 ns
     - +0.070 ns
   * - cell area
     - 869,453 um2
     - 818,285 um2
   * - utilization
     - 54.62%
     - 53.94%
   * - power, clock power
     - 99.33 mW, 17.09 mW
     - 92.18 mW, 10.20 mW
   * - port skew
     - 0.285 ns
     - 0.205 ns
   * - delay cells
     - 1,779
     - 718
   * - clock gates (netlist 76)
     - 76
     - 907

Build 2 (45e0521)
-----------------

With leaves cut at 50 um the clock stage made 1,332 clock gates and 722
ungated leaves, against 907 and 500. The post-route stage read +0.424 ns
setup and +0.034 ns hold after round 1, +0.426 ns and +0.036 ns after
round 2, and no net with a pin off its route in either round's input. A
whole sign-off run of the base (``--record``, not kept) failed ``clocks``
and ``rebuilt`` alone, the second because the views had not been
committed::

    FAIL  clocks       14 of 16 items passed, 552 s
            fail slew/func/typ_1p20V_25C: 159.27 ps (at most 150), u_register_file.data_write$_DFF_PN0_/CLK; 6 of 6266 pins over

The six pins sat on two ungated leaves of 129 and 147 um behind a buf_1.
Each held spare flops, which the clock stage never leaves alone on a leaf:
a leaf of spares swaps one of them for the nearest register of another
leaf, and both leaves then span the gap between the spare site and the
registers. Such a leaf now takes a buf_2 (ed6621a), seven leaves on this
placement.

The ring-down ECO on this base passed ``frozen``, ``equiv``,
``parasitics``, ``electrical`` and ``slack`` and failed the same slew
check on 14 pins (171 ps): a reused spare flop 82 um from the gate copy
whose leaf it joined, and a seventh register on a 70 um leaf. The ECO now
puts a new flop on a leaf under six loads where one exists, and reuses a
spare that changes clock only within 20 um of its new leaf (9d0fcf0).

.. list-table::
   :header-rows: 1

   * - figure
     - build 1 (3eb00e8)
     - build 2 (45e0521)
   * - setup, slow
     - +0.504 ns
     - +0.426 ns
   * - hold, fast
     - +0.070 ns
     - +0.036 ns
   * - cell area
     - 818,285 um2
     - 840,835 um2
   * - utilization
     - 53.94%
     - 54.24%
   * - power, clock power
     - 92.18 mW, 10.20 mW
     - 94.45 mW, 12.37 mW
   * - clock-pin slew, typical
     - 178.2 ps
     - 159.3 ps
   * - delay cells
     - 718
     - 1,039

Build 3 (9d0fcf0 base, e3a6e0b ECO)
-----------------------------------

Both clones restarted at the clock stage from their own placed databases,
which were equal, and gave the same stage outputs through the base's GDS,
the ring-down ECO and every hand-off view (``scripts/compare_builds.sh``:
PASS on all 20 outputs). The clock stage made 1,332 clock gates from 76 and 722
ungated leaves, seven of them behind a buf_2. The post-route stage read
+0.495 ns setup and +0.048 ns hold after round 1 and +0.497 ns and
+0.048 ns after round 2, with no route island in either round's input.

The first ECO on this base (9d0fcf0) failed the clock-pin slew on 12 pins
(157 ps): in the dense register file a new flop placed at its leaf's centre
was legalized 50 um away. The ECO now moves such a flop to the nearest leaf
of its kind with room (e3a6e0b), which moved 9 of its 27 new flops.

Sign-off of the base with ``--record`` passed every check but ``rebuilt``,
whose views were committed next (8729e00)::

    SIGNOFF FAIL volume_assembler (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
    figures: setup_slack_ns=0.496019 hold_slack_ns=0.048254 ... clock_slew_ps=145.653 port_skew_ns=0.157504

Own checks on the base: ``check-floorplan``, ``scan-sim`` (8 chains) and
``xcheck`` pass. ``make targets`` fails on the own targets of release 1.1::

    Clock core_clk: 6042 registers at 1.538 to 2.025 ns, 1266 clock gates at 1.434 to 1.778 ns, 14 SRAMs at 1.324 to 1.512 ns, skew 0.591 ns, insertion delay 2.025 ns
    Clock fabric_clk: 224 registers at 1.015 to 1.168 ns, 66 clock gates at 0.878 to 0.903 ns, skew 0.290 ns, insertion delay 1.168 ns
    Padding chains: 1 runs of two or more clock buffers or delay cells, 2 cells (1 of 2 cells), the longest from clock_cluster_core_clk_241
    Delay cells: 1056
    Clock core_clk: clock-pin slew up to 0.164 ns at typical over 7322 pins (u_plane_ring.MACRO[7].u_sram.u_macro/A_CLK)
    Cell area: 841371.8 um2 of standard cells
    Power: 94.538 mW, clock 12.394 mW

The SRAM leads read 0.262 to 0.460 ns, 8 of 14 under 0.35 ns, port
registers lie within 0.158 ns of their mean, and utilization is 54.24%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - build 3, base
   * - setup, slow
     - +0.248 ns
     - +0.496 ns
   * - hold, fast
     - +0.030 ns
     - +0.048 ns
   * - cell area
     - 869,453 um2
     - 841,372 um2
   * - utilization
     - 54.62%
     - 54.24%
   * - power, clock power
     - 99.33 mW, 17.09 mW
     - 94.54 mW, 12.39 mW
   * - core_clk insertion, slow
     - 2.951 ns
     - 2.025 ns
   * - core_clk skew over registers (and gate pins)
     - 1.041 ns (1.842 ns)
     - 0.487 ns (0.591 ns)
   * - port skew
     - 0.285 ns
     - 0.158 ns
   * - delay cells
     - 1,779
     - 1,056
   * - clock cells
     - 2,957
     - 2,454 (1,332 clock gates)

Ring-down revision
------------------

The ECO of e3a6e0b passed every check of a ``--record`` run but
``clocks``: a flop that it moved to a nearer leaf still stood 71 um from the
leaf's gate copy, in the dense register file, and six clock pins slewed
184 ps at typical. The ECO of 48f6fec leaves base logic cells within 12 um
of each new flop free during legalization (92 free, 67 moved, clock cells,
flops and spares locked), so that the flop keeps its place among its leaf's
registers. The release runs compared its figures within 2% with the
``runs/signoff.csv`` rows of the e3a6e0b run; those rows were recorded
again on the 48f6fec ECO after the clean release run (below).

The ECO of 48f6fec, run in the second clone on its copy of the closing base:

- 234 new cells and 18 reused spares, 7 new flops moved to a nearer leaf,
  628 nets rerouted;
- ``check-eco-frozen``: 67 moved, 0 resized, 91 removed of 48,776
  instances (0.32%, at most 1%), macros, grid and clock nets unchanged;
- ``eco-scan-sim`` (8 chains) and ``eco-xcheck`` (ID 0x56410101) pass.
- ``signoff run signoff/volume_assembler_eco.toml --release`` there::

      PASS  rebuilt      4 of 4 items passed, 0 s
      PASS  clocks       16 of 16 items passed, 248 s
      PASS  frozen       6 of 6 items passed, 272 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS volume_assembler_eco: 31 passed; not applicable: lock, levels, faults

- ``make eco-targets`` fails on the same own targets as the base:
  core_clk skew 0.591 ns, fabric_clk skew 0.284 ns, 8 SRAM leads outside
  the window, 1,110 delay cells, utilization 54.28%, clock-pin slew
  0.164 ns on an SRAM pin and 0.141 ns on a fabric_clk register; insertion
  2.025 ns, cell area 844,268 um2 and
  power 94.24 mW (release 1.0: 872,119 um2 and 99.01 mW) meet theirs.

Release runs
------------

``signoff run signoff/volume_assembler.toml --release`` in the first clone
(checked out at e3a6e0b, with the base rows of ``runs/signoff.csv`` and the
base views committed)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler: 30 passed; not applicable: lock, frozen, levels, faults

and the ring-down run above, in the second clone at 3167f2a. ``lock`` was
not applicable in the clones, which have no locked copy beside them; CI
runs it on every landing.

Clean release run
-----------------

A clean clone of the release commit 0edf4e9 (flow inputs of 48f6fec), at
``s16/A/main`` with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` from start to end in 116 minutes at seven
threads, beside a second clean clone that built the same outputs
(``runs/repeatable.rst``, Release commit, clean run). Every stage output
equals that of the closing build above, and the ring-down outputs equal
those of the 48f6fec ECO. Both judgements::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler: 30 passed; not applicable: lock, frozen, levels, faults
    figures: ... cell_area_um2=8.4137e+05 ... power_mw=94.538 ... setup_slack_ns=0.49602 hold_slack_ns=0.048254 ...

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 309 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler_eco: 31 passed; not applicable: lock, levels, faults
    figures: ... cell_area_um2=8.4427e+05 ... power_mw=94.239 ... setup_slack_ns=0.49578 hold_slack_ns=0.048266 ...

``lock`` was not applicable, since the clone has no locked copy beside it.
The own checks then ran: ``check-floorplan``, ``scan-sim`` (8 chains),
``xcheck``, ``check-eco-frozen`` (67 moved, 0 resized, 91 removed of 48,776,
0.32%), ``eco-scan-sim`` (8 chains) and ``eco-xcheck`` (ID 0x56410101)
pass; ``targets`` and ``eco-targets`` fail on the own targets listed in
``signoff/pending``, with the figures of the closing build: core_clk skew
0.591 ns, SRAM leads 0.262 to 0.460 ns with 8 of 14 outside 0.45 +/- 0.1,
fabric_clk skew 0.290 ns (ring-down 0.284), one padding chain, 1,056
delay cells (ring-down 1,110), clock-pin slew 0.164 ns at typical on an
SRAM pin, and on the ring-down revision also 0.141 ns on a fabric_clk
register, utilization 54.24% (54.28%). ``make signoff`` therefore exits
with an error from ``targets``, after both ``SIGNOFF PASS`` verdicts.

The ring-down rows of ``runs/signoff.csv`` were then recorded again by
``signoff run signoff/volume_assembler_eco.toml --record`` in the second
clone, on its ECO of 48f6fec (``SIGNOFF PASS``, 30 passed, ``record`` not
applicable while recording; 21 minutes). Four figures moved from the rows
of the e3a6e0b ECO: setup +0.495545 to +0.495785 ns, hold +0.048269 to
+0.048266 ns, power 94.2384 to 94.2391 mW, wire length 4.18323 to
4.1837 m.
The base rows were recorded on the same base outputs earlier.

Extra DRC decks
---------------

The kit's extra-rule decks ran once on each revision's closing GDS, beside
the clean release run: ``signoff run X --only drc -j 1`` with a scratch
copy of each configuration that sets ``extra_rules = true``, each with its
own ``--out``. The base GDS was that of ``pairB/first`` (checked out at
edd0703) and the ring-down GDS that of the 48f6fec ECO in
``pairB/other/path/second`` (at 3167f2a); both checkouts have the
configurations, limits and constraints of 0edf4e9, and both GDS equal the
clean release run's record for record, write dates aside
(``runs/repeatable.rst``)::

    extra_drc_base:  PASS  drc  3 of 3 items passed, 10129 s
    extra_drc_eco:   PASS  drc  3 of 3 items passed, 10102 s

The maximum rule set reported no error on either layout ("Number of DRC
errors for maximum rule set: 0", 8,711 s on one core), and the main decks
that follow in the same run passed again. Both runs note that the SRAM
macros are black boxes and that density was not checked, as the main runs
do. The ring-down revision had not had these decks before.

