Clock tree
==========

Each clock gets one tree from its south pin. Leaves take at most six loads,
so that every leaf, the spare sites included, can take two more flops in an
ECO under the kit's fanout limit of 8. The SRAM clock pins are taken off
before the tree and hung on the register tree afterwards, one buffer above
the leaf that clocks most of the macro's capture flops (``flow/cts.tcl``).

Scan enable against the core period
-----------------------------------

The first tree was repaired with the SDC read as during placement, with
``scan_en`` and ``scan_mode`` free. Setup repair then worked on every scan
enable pin of the design::

    [INFO RSZ-0094] Found 6062 endpoints with setup violations.
         0* | ... |   -5.811 | ... | u_drift_estimator.g_slot\[14\].slot_value\[29\]$_DFF_P_/SCE
      final | ... |   -2.203 | ... | u_voxel_output.ENTRY\[0\].data\[4\]$_DFF_P_/SCE
    [INFO RSZ-0051] Resized 999 instances: 998 up, 1 up match, 0 down, 0 VT

A free ``scan_en`` is timed against a 10 ns core period with a 5 ns input
delay, and against the fabric clock through the 10 ns bound between the
clocks. Neither sign-off mode times it so: functional mode holds it at 0, and
shift mode holds it at 1. Setup is now repaired with the pins held, as
sign-off reads the SDC, and hold with them free, so that shift paths still get
their delay cells. The same order is used at global route, where hold is
repaired a second time with the pins held, because the port budgets move a
little with the mean clock arrival of each reading.

Core reset removal
------------------

Hold repair leaves removal checks alone. On a trial run the synchronized core
reset reached its flops with -0.131 ns of removal slack at the fast corner
after global route. Delay cells now go at the root of the reset tree whenever
removal is under 0.1 ns (``flow/reset_release.tcl``). Recovery has 4.9 ns to
spare at slow, so none was needed in this run::

    Core reset: removal 0.326 ns at fast, recovery 5.066 ns at slow

Result
------

Latency is the clock arrival at every register and SRAM clock pin after the
tree, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - spread (ns)
   * - core_clk, slow
     - 5,800
     - 3.116
     - 3.553
     - 3.933
     - 0.817
   * - core_clk, fast
     - 5,800
     - 1.556
     - 1.729
     - 1.977
     - 0.421
   * - fabric_clk, slow
     - 224
     - 1.433
     - 1.582
     - 1.634
     - 0.201
   * - fabric_clk, fast
     - 224
     - 0.776
     - 0.869
     - 0.897
     - 0.121

The SRAM clock pins lie between 3.48 and 3.85 ns at slow, each about one
buffer ahead of its own capture flops. Clock nets have at most 8 loads. The
nets with 8 are roots of gated branches, which drive eight buffers, and the
leaves with 7 hold six flops and a balancing load. Every leaf at a spare
flop has 6.

.. list-table::
   :header-rows: 1

   * - worst slack after the tree (ns)
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - core_clk
     - +0.667
     - +0.015
     - +2.939
     - -0.017
   * - fabric_clk
     - +4.048
     - +0.279
     - +5.918
     - +0.035

The remaining hold miss (``u_interpolator.stage_last[5]`` to
``u_voxel_output.ENTRY[6].first``) is left to the repair at global route.
``report_clock_skew`` adds up corners and reads 2.65 ns for core_clk, so the
table above is taken from the register arrivals instead.

Not checked at this stage: clock pin slew. Sign-off later found 23 register
clock pins over 150 ps at typical (``runs/signoff_first.rst``).

Outlying sinks
--------------

Sign-off's worst clock pins were registers that the tree builder had hung
straight on trunk nets, up to 900 um from the driver. The stage now moves
every register more than 150 um from its clock driver to the nearest leaf of
the same tree with room, which took 13 registers. Through global route, with
typical Liberty and global-route parasitics:

.. list-table::
   :header-rows: 1

   * - global route
     - signed-off flow
     - with the outliers moved
   * - worst register clock slew, typ
     - 881 ps (``pass_out_data[9]``)
     - 321 ps (``transport_data[84]``)
   * - clock pins over 150 ps
     - 21
     - 14
   * - core_clk setup, slow
     - +0.227 ns
     - +0.610 ns
   * - core_clk hold, fast
     - +0.039 ns
     - +0.034 ns

This change was not carried through detailed routing and sign-off. The pins
that remain are the gated interpolator transport leaves.
