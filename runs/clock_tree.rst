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

Planned tree and balance (5fc4954)
----------------------------------

The tree of the clean run of 8a02fcb reached its registers at 2.89 to
4.12 ns at slow on the routed block, and its SRAM clock pins at 2.93 to
3.73 ns (``make targets`` on that block with its extraction). Three causes
were found in the tree builder's output:

- The clock port's driver carried 0.25 pF of wire to the first tree buffer
  in the middle of the core, 0.42 ns at slow.
- The builder times the 74 clock gates as macro sinks and pads every other
  branch to the slowest gated one: 12 to 14 delay buffers (1.2 to 1.4 ns)
  stood at the root of every register path.
- Each gate, a one-strength cell, drove the wire to its subtree's first
  buffer at the middle of the subtree's sinks, so gated branches came out
  0.6 to 1.7 ns behind their neighbours once the padding was gone. The
  write-data gate was the slowest of them.

The clock stage (``flow/cts.tcl``, ``flow/clock_balance.tcl``) now puts a
buf_16 beside each clock pin, builds the tree without the builder's
insertion-delay model, with buf_16 trunks every 300 um and buf_8 leaves,
and then balances it at slow:

- each gated subtree's first buffer moves beside its gate;
- each branch root (clock gate, SRAM clock buffer) is moved to the main-tree
  net whose arrival puts its sinks on the target, the latest main-tree
  register;
- early subtrees, and registers that share a net with later branches, get
  buffer chains at their top, up to the arrival that 99% of sinks meet;
- SRAM clocks are placed again on the padded tree, 0.45 ns ahead of the
  registers. The SRAMs hold their inputs 0.38 to 0.41 ns after ``A_CLK`` at
  the fast corner (Liberty ``hold_rising`` of ``A_DIN``), more than a
  register's clock-to-output, so with balanced clocks every SRAM input pin
  needed a delay cell.

Nets over eight loads, which the builder gave some gated subtree roots, are
split by a twin driver. The post-route stage no longer sizes clock drivers.

The clock stage of the clean run of 5fc4954 (placement estimates, slow,
with the SDC's derates)::

    Clock balance core_clk, after the builder: 6056 sinks, arrival 2.051 to 3.729 ns (mean 2.747), spread 1.678 ns
    Clock balance core_clk, branch roots moved: 6056 sinks, arrival 2.056 to 3.084 ns (mean 2.672), spread 1.029 ns
    Clock balance core_clk: 1220 buffers added
    Clock balance core_clk: 9 SRAM clocks moved
    Clock balance core_clk: 201 buffers added
    Clock balance core_clk, legalized: 6056 sinks, arrival 2.514 to 3.508 ns (mean 3.013), spread 0.995 ns
    Clock balance fabric_clk, legalized: 224 sinks, arrival 1.801 to 2.101 ns (mean 1.891), spread 0.300 ns
    [INFO RSZ-0032] Inserted 667 hold buffers.

The spread counts the SRAM clocks' intended lead. The balance does not
reach the targets: 1,421 buffer chains were needed on core_clk, since the
builder's tree itself spreads its leaves over 0.65 ns (corners of channel A
late, the middle early), and chains balanced at slow are not balanced at
fast, where a chain of small buffers is relatively quicker than a trunk
stage.

Later changes, judged at the clock stage only
---------------------------------------------

Three changes followed the clean run of 5fc4954. Each was judged at the
clock stage of a working build of the same RTL (placement estimates, slow),
not through routing:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - clock stage result
   * - 81fa43c
     - nets named apart from cells; a clock gate moved more than 150 um is
       fed by a buf_8 beside the tree net's driver; a chain ahead of a
       register group starts beside their driver and ends in a buf_8
     - worst slew at a clock gate's pin 0.122 ns; registers' clock-pin
       slew 0.198 ns at most; 600 hold cells at the stage (685 before)
   * - 5c851e2
     - SRAM clocks placed 0.45 ns ahead of their own capture registers
       after padding, chains ahead of an SRAM clock take its lead, and
       chains left without a load are removed
     - bank-select setup path +0.540 ns (+0.198 ns before); taken back
       out by 775788f, so that the closing commit keeps the flow of its
       clean run

In the routed blocks of 5fc4954 and 81fa43c the SRAM clocks did not lead
their capture registers: the second padding round treated the chain ahead
of an SRAM clock buffer as an ordinary buffer and padded it to the common
target. In the clean run of 81fa43c, on its extraction before the
post-route stage, MACRO[1] ``A_CLK`` arrives at 2.378 ns against 2.140 ns
at its capture register ``bank_data[9]``, and that path reads -0.119 ns of
setup at slow.
