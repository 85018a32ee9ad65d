Release 1.2: both revisions laid out on the mended RTL
=====================================================

The restart flag and the registered reset assertions of the transfer logic
(d56f53d, 18dd6a8; ``runs/reset_race.rst``) changed the RTL of both
revisions. Rather than an ECO on the release 1.1 layout, the base was run
anew from synthesis with the flow of release 1.1, and the ring-down ECO made
on it by the same scripts, on a fresh build folder at seven threads
(``make gds eco-rtl eco-ring-down-gds handoff eco-handoff`` at 18dd6a8, then
the committed hand-off views renewed and the records written by ``signoff
run --record`` on the figure checks alone, and ``make signoff-judge
SIGNOFF_FLAGS=--release``).

Flow
----

The first start stopped in the clock tree stage::

    Error: cts.tcl, 275 cannot find the core reset mux behind the reset synchronizer

Synthesis no longer put a mux2 behind the second synchronizer stage, since
that stage now also feeds the registered reset. The removal repair now finds
each reset root by the net named after its RTL signal, and repairs each on
its own removal paths (``flow/reset_release.tcl``)::

    Reset core_reset_n: removal 0.206 ns at fast, recovery 5.192 ns at slow
    Reset u_register_file.fabric_registered_reset_n: removal 0.624 ns at fast, recovery 4.838 ns at slow
    Reset core_registered_reset_n: removal 0.337 ns at fast, recovery 6.825 ns at slow

Post-route repair (``flow/logs/5_eco_report_2.log``)::

    slow  max worst slack   0.460 ns, 0 violating endpoints
    slow  min worst slack   0.249 ns, 0 violating endpoints
    fast  max worst slack   3.076 ns, 0 violating endpoints
    fast  min worst slack   0.049 ns, 0 violating endpoints

Sign-off
--------

The first ring-down ECO on this base failed sign-off (below, First
ring-down ECO). The ECO scripts were changed at e7eaded and the ECO made
again on the same base; ``make signoff-judge SIGNOFF_FLAGS=--release`` at
e7eaded then judged both revisions side by side, at seven jobs each, and
``signoff run --record`` on the figure checks alone rewrote the ring-down
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - ring-down 1.1
     - ring-down 1.2
   * - ``signoff run --release``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 32 passed
   * - setup slack, slow
     - +0.496 ns
     - +0.459 ns
     - +0.496 ns
     - +0.459 ns
   * - hold slack, worst
     - +0.048 ns
     - +0.049 ns
     - +0.048 ns
     - +0.049 ns
   * - cell area
     - 841,372 um2
     - 847,029 um2
     - 844,268 um2
     - 851,492 um2
   * - power
     - 94.54 mW
     - 94.74 mW
     - 94.24 mW
     - 94.53 mW
   * - wire length
     - 4.159 m
     - 4.265 m
     - 4.184 m
     - 4.300 m
   * - synthesized cells
     - 37,298
     - 37,295
     - 37,462
     - 37,885

The ring-down ECO added 374 cells, moved 56, resized none and removed 152
(sign-off's ``frozen`` figures), and rerouted 1,088 nets. Sign-off's worst
clock-pin slew at typical is 142.08 ps on both revisions, at a pass-through
register of the base. The base's
verdict is that of the same judgement; its layout is the one of 18dd6a8.

First ring-down ECO
~~~~~~~~~~~~~~~~~~~

The ECO at 18dd6a8 failed two checks of ``signoff run --release``
(``SIGNOFF FAIL``, 30 passed):

- ``clocks``: clock-pin slew 158.54 ps at typical (at most 150) on
  ``u_register_file.config_ring_down[2]``, 12 of 6,304 clock pins over, in
  both modes. Legalization had put that new capture flop 71 um from the copy
  of the capture gate that clocks it (``u_cell_copy_2``), as its sixth load;
  the other six pins over were those of the transfer gate copy that took
  ``config_transfer[35]`` as its sixth load, 35 um out (151.7 ps).
- ``frozen``: the clock tree gained 16 lane select registers
  (``u_plane_ring.lane_a[16..31]``) that the patched RTL synthesizes with a
  synchronous clear under new names, and two names of the table belonged to
  the release 1.1 transfer width. The table now lists the new names and the
  transfer bits 34 to 38.

A second ECO with only the leaf order of ``flow/eco_cone.py`` changed
(leaves that stay at five loads or fewer first, several new flops to a leaf
allowed) put four transfer bits on ``u_config_transfer_gate.u_cell_copy_2``,
a leaf of one register in the densest part of the register file.
Legalization spread them up to 133 um from the gate copy, and the flow's
extraction read 255.9 ps of clock-pin slew at typical there; it was not
judged.

``flow/eco_ring_down.tcl`` now chooses leaf and row place together before
legalization: among the leaves of the flop's kind (copies of its clock gate,
or buf_1 leaves of its clock within 150 um) that stay at five loads or fewer
with it, the free row gap nearest one of the leaf's pins, or a place held
only by base logic cells where that is 10 um nearer. The flop is locked
there, and the logic cells under it are left free for legalization. Every
new flop that reuses no spare then stood within 34 um of a pin of its leaf
(most within 10 um), legalization moved 59 base cells by at most 16 um, and
the flow's extraction read at most 135.2 ps on the ECO's leaves; the worst
clock pin of the block stays the base's pass-through leaf at 142.1 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ring-down
   * - ``check-floorplan``, ``check-eco-frozen``
     - pass (utilization 52.88% placed)
     - pass, 59 moved, 0 resized, 168 removed of 48,817 (0.47%)
   * - ``scan-sim``
     - pass, 8 chains
     - pass, 8 chains
   * - ``xcheck``
     - pass
     - pass
   * - ``reset-race``
     - pass, 1,401 configuration and 1,401 status trials
     - pass, 1,401 configuration and 1,401 status trials
   * - ``targets``
     - fail: 15 misses (below)
     - fail: 17 misses, utilization 54.38%, core_clk skew 0.618 ns, 10 SRAM
       leads, fabric_clk skew 0.337 ns, 2 padding chains, 1,159 delay cells,
       clock-pin slew 0.142 ns (core_clk) and 0.135 ns (fabric_clk, at the
       target) at typical

Own targets of the base (``make targets``)::

    Clock core_clk: 6039 registers at 1.561 to 2.020 ns, 1280 clock gates at 1.402 to 1.765 ns, skew 0.619 ns, insertion delay 2.020 ns
    SRAM leads 0.274 to 0.424 ns, 10 of 14 outside 0.45 +/- 0.10 ns
    Clock fabric_clk: 224 registers at 0.947 to 1.187 ns, 64 clock gates at 0.863 to 0.928 ns, skew 0.324 ns
    FAIL: 2 padding chains in the clock trees, the target is none
    FAIL: 1077 delay cells in the block, the target is at most 300
    FAIL: utilization 54.32% is outside 52% +/- 2 points
    FAIL: clock-pin slew of core_clk reaches 0.142 ns at typical, the target is 0.135 ns
    Power: 94.744 mW, clock 12.622 mW
    check_figures: meets the area, power and slack targets

Own checks of both revisions ran in the same ``make signoff-judge`` at
e7eaded, after the two verdicts.

Clean release run
-----------------

A clean clone of 9a7f661 (flow and ECO inputs of e7eaded; the commits
after it change records and documents only), at another path with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` from start
to end in 202 minutes at seven threads, beside the kit's extra DRC decks
(four cores) and a CI run (four threads). Both judgements::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler: 30 passed; not applicable: lock, frozen, levels, faults
    figures: ... cell_area_um2=8.4703e+05 ... power_mw=94.744 period_ns=10 setup_slack_ns=0.45941 hold_slack_ns=0.048798 ...

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 423 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler_eco: 31 passed; not applicable: lock, levels, faults
    figures: ... cell_area_um2=8.5149e+05 ... power_mw=94.526 period_ns=10 setup_slack_ns=0.45883 hold_slack_ns=0.048986 ...

``lock`` was not applicable, since the clone has no locked copy beside it.
Every figure of both ``report.json`` files equals that of the judgement
above except ``rtl_simulation_s``, the bench's run time. The own checks gave
the results of the table above: ``check-floorplan``, ``scan-sim``,
``xcheck``, ``reset-race`` (2,802 trials), ``check-eco-frozen`` (59 moved,
0 resized, 168 removed of 48,817), ``eco-scan-sim``, ``eco-xcheck`` and
``eco-reset-race`` pass; ``targets`` (15 misses) and ``eco-targets`` (17)
fail as listed in ``tb/pending``, so the command ended with an error after
both verdicts.

``scripts/compare_builds.sh`` then held the clone's build folder against
the build folder of this record (base stages from the flow inputs of
18dd6a8, ring-down ECO by the scripts of e7eaded)::

    output                     first            second           verdict
    flow/1_synth.v             e0717bde7cf16f4b e0717bde7cf16f4b same
    flow/3_place.odb           08935ccb4616c462 08935ccb4616c462 same
    flow/4_cts.odb             4fe3fbb4e8120d14 4fe3fbb4e8120d14 same
    flow/5_2_route.odb         f11d99498f79add5 f11d99498f79add5 same
    flow/6_final.odb           66690511cac8270c 66690511cac8270c same
    flow/6_final.gds           6ce8480fa4428831 6ce8480fa4428831 same
    flow_eco/eco_patch.tcl     95279356fd9ba3fc 95279356fd9ba3fc same
    flow_eco/6_final.odb       7fd0815716842500 7fd0815716842500 same
    flow_eco/6_final.gds       b8331483d8325446 b8331483d8325446 same
    ...
    compare_builds: PASS, every stage output is the same

All 20 stage outputs compared are the same (the excerpt leaves out 11 rows
that read the same). The clone's hand-off views (LEF and the slow, typical
and fast Liberty of both revisions) are byte for byte the committed files
in ``handoff/``.

Extra DRC decks
---------------

The kit's extra-rule decks were run on each revision's GDS of this record
beside the other work, as in release 1.1: ``signoff run X --only drc`` with
a scratch copy of each configuration that sets ``extra_rules = true``, each
with its own ``--out``. With ``-j 1`` the maximal rule set runs as one
process; with ``-j 4`` signoff splits it into six parts that run side by
side.

- Ring-down GDS, ``-j 4``: ``PASS drc 3 of 3 items passed, 7776 s``; each
  of the six parts reported "Number of DRC errors for maximum rule set: 0".
  An earlier ``-j 1`` run was stopped by the end of a session, still in the
  maximal rule set after 2 h 55 min.
- Base GDS, ``-j 4``: ``PASS drc 3 of 3 items passed, 9858 s``; each of
  the six parts reported "Number of DRC errors for maximum rule set: 0".
  An earlier ``-j 1`` run had reported 0 errors in the maximal rule set
  after 18,416 s and was then stopped by the end of a session.
