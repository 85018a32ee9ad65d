Sign-off run of the fenced placement (signoff_fence)
===================================================

``make signoff`` from a clean clone of commit 8a02fcb: every stage from
synthesis to GDS with one post-route repair round (``ECO_ROUNDS=1``), then
the whole ``signoff run signoff/volume_assembler.toml`` on
``build/flow/6_final.odb`` and ``6_final.gds`` in both modes (``func``,
``shift``) at slow, typical and fast, then the project's own checks. It took
2 h 13 min: 1 h 48 min of flow and 26 min of sign-off (main DRC decks; the
extra decks are off, ``signoff/volume_assembler.toml``). The flow's figures
are in ``runs/flow_rework.rst``.

Verdict: ``SIGNOFF FAIL volume_assembler (not signed off): 26 passed;
failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt,
levels, faults``.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, placement, equiv, crossings,
       antenna, grid, parasitics, corners, coverage, macros, constrained,
       exceptions, sdc, gatesim, power, ir, routing, rtl, mutants, goals
     - pass
   * - lvs
     - pass, 11 of 11 items (1,534 s into the run)
   * - drc
     - pass, 3 of 3 items, main decks
   * - slack
     - fail: hold in both modes at every corner; setup passes at every
       corner, so the setup pending row is stale and is removed
   * - clocks
     - fail: clock-pin slew at typical on 2 of 6,010 pins, and the port
       skew of core_clk at slow on 1 of 302 port registers
   * - electrical
     - fail: slew on 10 SRAM data pins at slow (8 at typical and fast);
       capacitance passes, so its pending row is stale and is removed
   * - record
     - error: ``runs/signoff.csv`` had no row; a run with ``--record`` on
       the same build followed (below)
   * - frozen, rebuilt, levels, faults
     - not applicable (nothing frozen, no rebuilt view, no hardened
       macro, no fault listed)

Timing, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - failing hold endpoints
   * - func, slow
     - +0.442
     - -0.407
     - 30
   * - func, typ
     - +2.246
     - -0.312
     - 210
   * - func, fast
     - +3.121
     - -0.313
     - 487
   * - shift, slow / typ / fast
     - +15.684 / +17.246 / +18.121
     - as in func
     - as in func

The sign-off lines of the misses::

    fail hold/func/fast_1p32V_m40C: -0.31252 ns (at least 0), u_plane_ring.write_odd[8]$_DFF_P_/Q to u_plane_ring.MACRO[1].u_sram.u_macro/A_DIN[8]; 487 of 12867 endpoints miss, by 31.86 ns in all
    fail hold/func/slow_1p08V_125C: -0.40709 ns (at least 0), u_plane_ring.write_odd[2]$_DFF_P_/Q to u_plane_ring.MACRO[5].u_sram.u_macro/A_DIN[2]; 30 of 12867 endpoints miss, by 2.828 ns in all
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.52307 ns (at most 0.5), u_line_writer.beat_reject$_DFF_PN0_/CLK at 3.824, mean 3.301; 1 of 302 port registers over
    fail slew/func/typ_1p20V_25C: 176.11 ps (at most 150), u_plane_ring.write_odd[2]$_DFF_P_/CLK; 2 of 6010 pins over
    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_plane_ring.MACRO[5].u_sram.u_macro/A_DIN[25] 1.29 ns (at most 0.5952), u_plane_ring.MACRO[5].u_sram.u_macro/A_DIN[22] 0.9444 ns (at most 0.5952)

Other figures of the run: 47,623 placed cells, 829,565 um2 of cells,
54.09% utilization, 0 router violations, 3,938 mm of wire, 97.5 mW at the
power check's corner, 0.12% static IR drop, 0 DRC markers.

Causes
------

Hold. Most failing endpoints are SRAM write-data pins (``A_DIN``): 27 of
30 at slow, 119 of 210 at typical and 261 of 487 at fast (sign-off's
``timing/func/CORNER/sta.tsv``). The rest at fast are SRAM address pins
(13), scan inputs (SCD) of line-writer registers, and coordinate-generator
registers. The write data comes from the write registers
``u_plane_ring.write_even`` / ``write_odd``, which sit behind the plane
ring's write clock gate and are clocked about 0.4 to 0.55 ns before the
macros at fast; the macros' Liberty hold on ``A_DIN`` is 0.39 ns there. The post-route stage met hold on the extraction that it read
(+0.030 ns at fast, 384 delay cells), but its reroute lengthened clock trunk
nets whose drivers it had upsized for clock-pin slew, and the macro clocks
came out later (``runs/flow_rework.rst``).

Clock slew. Two leaves of the write clock's tree reach 176 ps at typical.

Port skew. ``u_line_writer.beat_reject`` is a port register whose clock
arrives 0.52 ns after the mean of the 302 port registers at slow.

Electrical slew. The write data reaches the middle macro row's pins from
buffers in channel B, and those nets climb over the macro row to the
pins, which face channel A: ``place16868`` (sg13g2_buf_4) at (1122, 856)
drives ``MACRO[5]/A_DIN[25]`` at (1159, 1206) and a buffer at (1154, 1336).
The post-route stage looks for nets over Liberty limits as OpenROAD reads
them, and the SRAM input pins' limits that sign-off applies (0.595 ns at
slow) are not among them.

Own checks
----------

``check-floorplan`` on the placed database passes (52.59% utilization,
floorplan and scan targets). ``scan-sim`` passes: all eight chains shift the
pattern on the routed database. ``xcheck`` passes: no control output is
unknown after both resets. ``targets`` fails on utilization only:

    Core 3418.08 x 2192.40 um, utilization 54.09%, 47623 cells, 14 macros
    FAIL: utilization 54.09% is outside 52% +/- 2 points

The outline was fixed at 52% of the placed area at RTL freeze; the clock
tree, repair and the 384 post-route delay cells added 2.1 points. The rest
of ``targets`` passes: aspect ratio 1.559, the pass-through's 73 bits
through two registers within 70.1 um and 87.4 um of the west and east
edges, core_clk insertion delay 3.069 to 3.700 ns at 5,786 registers
(0.631 ns of skew; the 14 macros at 3.188 to 3.485 ns), fabric_clk 1.443 to
1.631 ns.

Every sign-off miss is a row in ``signoff/pending``; the targets miss is
listed in the README.

Next round
----------

- Size clock drivers for clock-pin slew in the clock stage, before routing,
  so that the post-route stage reroutes no clock net; or run its second
  round (``ECO_ROUNDS=2``) on a fresh extraction.
- Read the SRAM pins' slew limit in the post-route stage's heavy-net pass.
- Balance the write registers' gated clock to the macro clocks, which needs
  fewer delay cells than padding 768 write-data pins.

Recorded figures
----------------

``runs/signoff.csv`` is generated: ``signoff run
signoff/volume_assembler.toml --record --out build/signoff_record`` on the
same build of 8a02fcb wrote its 14 figures. That second whole run gave the
same verdict and figures as the first (setup +0.442382 ns, hold
-0.407093 ns at slow); its record check was not applicable, since it wrote
the file rather than comparing with it. Later runs are held within 2% of
these figures.

Bank-select path
----------------

Read by an OpenROAD session on ``6_final.odb`` with sign-off's slow and fast
parasitics (``build/signoff/volume_assembler/parasitics``), worst path from
each plane macro's ``A_CLK``:

======  ==========================================  =================
corner  setup                                       hold
======  ==========================================  =================
slow    +0.442 ns, into ``bank_data[22]``           +6.730 ns
fast    +6.364 ns                                   +2.384 ns
======  ==========================================  =================

The bank-select path is the block's worst setup path at slow. The 768
``A_DOUT`` nets carry 11.3 fF of wire capacitance at the median and 29.9 fF
at most (``MACRO[5].read_data[1]``) at slow, where the pins' limit is 64 fF.
