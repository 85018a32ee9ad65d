Clock tree plans
================

The clock stage now builds the planned tree of ``doc/plan.rst`` (Clock
tree) by itself, without the tree builder and without a balance step. We
judged three plans of it. Every run started from a copy of the placed
database of a clean build of db35ec6 and ran ``flow/cts.tcl`` and then the
global-route part of ``flow/route.tcl`` (global route, repair on placement
estimates, antenna check) with two threads. Each run has a folder of its
own, named below. The release stage is the clean build's own clock stage and
global route on the same placed database.

Figures come from three readings:

- the flow's wire model with placement estimates and the SDC's derates,
  arrival taken midway between early and late (the stage's own report and a
  separate reading of the saved databases);
- the global router's estimates, printed by the global-route step;
- ``scripts/check_targets.tcl`` of dc8062e (release 1.1 targets) on each
  ``4_cts.odb``, which reads the platform's wire model without derates, at
  slow and typical.

Arrivals after the clock stage
------------------------------

Flow's wire model, earliest / mean / latest in ns. Gate pins are the CLK
pins of the clock gates. After global route every figure moved by less
than 0.05 ns.

.. list-table::
   :header-rows: 1

   * - run
     - group
     - slow
     - fast
   * - release stage
     - 6,042 registers
     - 2.642 / 2.827 / 3.242
     - 1.318 / 1.446 / 1.644
   * - release stage
     - 71 gate pins
     - 1.460 / 2.126 / 2.361
     - 0.732 / 1.128 / 1.215
   * - release stage
     - 14 SRAM clocks
     - 2.334 / 2.622 / 2.931
     - 1.274 / 1.359 / 1.486
   * - ``plan1``
     - 6,042 registers
     - 2.216 / 2.337 / 3.305
     - 1.138 / 1.189 / 1.550
   * - ``plan1``
     - 614 gate pins
     - 2.004 / 2.051 / 2.188
     - 1.048 / 1.074 / 1.165
   * - ``plan1``
     - 14 SRAM clocks
     - 1.874 / 1.902 / 2.010
     - 1.002 / 1.022 / 1.099
   * - ``plan2``
     - 6,042 registers
     - 2.081 / 2.303 / 2.746
     - 1.092 / 1.195 / 1.507
   * - ``plan2``
     - 1,125 gate pins
     - 1.974 / 2.100 / 2.479
     - 1.045 / 1.116 / 1.396
   * - ``plan2``
     - 14 SRAM clocks
     - 1.874 / 1.892 / 1.915
     - 1.002 / 1.015 / 1.031
   * - ``plan3``
     - 6,042 registers
     - 2.080 / 2.294 / 2.524
     - 1.092 / 1.177 / 1.350
   * - ``plan3``
     - 869 gate pins
     - 1.964 / 2.067 / 2.246
     - 1.038 / 1.089 / 1.239
   * - ``plan3``
     - 14 SRAM clocks
     - 1.874 / 1.897 / 1.967
     - 1.002 / 1.018 / 1.068

The fabric clock's 224 registers arrive at 1.703 / 1.783 / 1.939 ns at slow
in the release stage, and at 1.260 / 1.410 / 1.463 ns in ``plan3``, with
its 38 gate pins at 1.132 to 1.153 ns.

Targets
-------

``scripts/check_targets.tcl`` on each clock-stage database, at slow unless
noted:

.. list-table::
   :header-rows: 1

   * - target
     - release stage
     - ``plan1``
     - ``plan2``
     - ``plan3``
   * - core_clk skew over registers and gates (0.3 ns)
     - 1.704
     - 1.181
     - 0.727
     - 0.531
   * - core_clk insertion delay (2.5 ns)
     - 3.089
     - 3.071
     - 2.588
     - 2.382
   * - SRAM lead, least and most (0.35 to 0.55 ns)
     - -0.160, 0.495
     - 0.300, 0.788
     - 0.289, 0.460
     - 0.274, 0.451
   * - SRAMs outside the lead window
     - 12
     - 10
     - 6
     - 9
   * - fabric_clk skew over registers and gates (0.2 ns)
     - 0.911
     - 0.357
     - 0.308
     - 0.317
   * - port registers off the mean, core and fabric (0.4 ns)
     - 0.195, 0.154
     - 0.656, 0.079
     - 0.183, 0.111
     - 0.161, 0.143
   * - clock-pin slew at typical, core and fabric (0.135 ns)
     - 0.165, 0.037
     - 0.825, 0.245
     - 0.149, 0.158
     - 0.169, 0.168
   * - padding chains (none)
     - 271 (1,480 cells)
     - 1
     - 17
     - 7
   * - delay cells (300)
     - 642
     - 318
     - 502
     - 328

Cells, power and slack
----------------------

Clock cells are those that drive a clock net, the clock gates included.
The enable and scan enable nets of the gate copies took buffers from
``repair_design`` at the clock stage (94 in 20 nets in ``plan1``, 209 in 37
in ``plan2``, 146 in 34 in ``plan3``). No clock net was buffered or resized
there: the clock cells by master match the tree as built.
Power is ``report_power`` on placement estimates with the tool's default
activity, clock group and total at slow and fast. Slack is the worst of
core_clk in the flow's model, after the clock stage and on the
global-route database (placement estimates), with the global router's own
estimates from the global-route step in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - clock cells
     - delay cells, clock stage / global route
     - cell area, clock stage / global route (um2)
     - clock power, slow / fast (mW)
   * - release stage
     - 2,957 (1,032 buf_16, 614 buf_8, 1,235 buf_2, 76 gates)
     - 642 / 1,087
     - 820,267 / 827,533
     - 14.1 of 86.4 / 21.8 of 134
   * - ``plan1``
     - 1,333 (116 buf_16, 136 buf_8, 432 buf_1, 649 gates)
     - 318 / 488
     - 769,072 / 771,848
     - 8.2 of 80.2 / 12.3 of 124
   * - ``plan2``
     - 2,238 (117 buf_16, 315 buf_8, 624 buf_1, 1,182 gates)
     - 502 / 787
     - 794,998 / 799,651
     - 10.5 of 82.7 / 16.3 of 129
   * - ``plan3``
     - 1,728 (116 buf_16, 205 buf_8, 500 buf_1, 907 gates)
     - 328 / 491
     - 779,673 / 782,335
     - 8.9 of 80.9 / 13.7 of 126

.. list-table::
   :header-rows: 1

   * - core_clk slack (ns)
     - setup slow, clock stage
     - hold fast, clock stage
     - setup slow, global route
     - hold fast, global route
     - router's estimates, setup slow / hold slow / hold fast
   * - release stage
     - +0.292
     - +0.016
     - +0.275
     - +0.062
     - +0.146 / -0.504 / -0.354
   * - ``plan1``
     - +0.456
     - +0.020
     - +0.427
     - +0.075
     - -0.002 / -0.689 / -0.297
   * - ``plan2``
     - +0.292
     - +0.026
     - +0.280
     - +0.028
     - +0.459 / +0.052 / -0.107
   * - ``plan3``
     - +0.530
     - 0.000
     - +0.514
     - +0.058
     - +0.323 / -0.002 / -0.112

The release stage's worst setup path is the bank-select read path
(``MACRO[3]`` to ``bank_data[28]``, +0.292 ns), since its SRAM clocks lag
their capture registers. In ``plan3`` it is a port path (``voxel_tready`` to
``u_voxel_output.outstanding[6]``, +0.530 ns), and the worst hold paths are
``pass_in_data[4]`` to ``u_pass_through.west_data[4]`` after the clock stage
and ``scan_in[5]`` to ``u_plane_ring.write_odd[173]`` at global route. Every
run routed globally without overflow (17.5 to 17.8% usage). fabric_clk has
more than 3.2 ns of setup slack and 0.068 ns or more of hold slack in every
run.

Plan 1
------

The tree of the plan as derived, leaves of at most 6 registers cut by
count alone. The registers' latest arrival was 3.305 ns, and the slowest
leaves were ungated ones. Taking each leaf apart by stage (slow, tap input,
tap, cluster and leaf) showed the trunk balanced and the leaf stage
spread::

    STAGE tap_in         min 1.703 p5 1.703 median 1.709 p95 1.749 max 1.765
    STAGE cluster+wire   min 0.127 p5 0.137 median 0.157 p95 0.198 max 0.274
    STAGE leaf           min 0.195 p5 0.215 median 0.262 p95 0.448 max 1.141

Cutting by count puts outlying registers on a leaf with others up to
1,055 um away (23 ungated leaves over 300 um), and clusters spanned up to
990 um. A one-strength leaf driver slows by about 0.07 ns per 100 um of wire,
which gave 1.4 ns of clock slew at ``u_slice_sequencer.pending_position``.
The fix for the next plan was a span limit on leaves and clusters.

Plan 2
------

Leaves limited to 60 um and clusters to 150 um (half-perimeter). The limit
split gated leaves to 3.1 registers on average, so 1,125 gated leaves and
304 clusters. The 64 taps hold 8 clusters each, and where the drift estimator
packs its registers, clusters had to join taps up to 814 um away. The
spread moved from the leaves to the taps, and hold repair put in 502 delay
cells. The fix for the next plan was a wider limit, chosen so that a leaf
costs at most 0.07 ns of its driver's wire.

Plan 3
------

Leaves limited to 100 um and clusters to 300 um, and the SRAM clock buffer
placed by the tap that serves its capture registers (in ``plan1`` and
``plan2`` it stood by the tap nearest their centroid). This plan is in
``flow/cts.tcl``. A second run from a fresh copy of the placed database
(``plan3_clean``) wrote byte-identical ``4_cts.odb`` and ``5_1_grt.odb``.

Its stages, slow::

    STAGE tap_in         min 1.703 p5 1.703 median 1.710 p95 1.749 max 1.766
    STAGE tap+wire       min 0.149 p5 0.159 median 0.183 p95 0.258 max 0.299
    STAGE cluster+wire   min 0.103 p5 0.125 median 0.155 p95 0.208 max 0.244
    STAGE leaf           min 0.094 p5 0.146 median 0.228 p95 0.286 max 0.335

Against the release stage, skew over registers and gates fell from 1.704 to
0.531 ns and insertion delay from 3.089 to 2.382 ns. Clock cells fell from
2,957 to 1,728, padding chains from 271 to 7, delay cells from 1,087 to 491
through global route, cell area by 45,000 um2 at global route and clock
power by 37%. Setup
gained 0.24 ns at the clock stage.

What still misses, and why:

- Skew over registers and gates, 0.531 ns. A gate pin leads its registers by
  the leaf stage (0.14 to 0.34 ns), so the window is at least that wide. The
  registers alone spread over 0.415 ns: taps drive 1 to 8 clusters with up
  to 532 um of wire each (0.15 to 0.30 ns), and leaves of one or two
  registers, cut off by the span limit, are 0.1 ns quicker than full ones.
- SRAM leads of 0.274 to 0.451 ns, 9 of 14 under 0.35 ns. ``A_CLK``
  arrives 0.17 to 0.20 ns after the tap inputs, against 0.15 ns planned,
  and the registers arrive 0.58 ns after them on average, against 0.62 ns.
  The capture registers of most plane macros also sit early, up to 0.12 ns
  before the mean of all registers (2.049 to 2.231 ns against 2.168 ns in
  the targets' reading).
- fabric_clk skew 0.317 ns, from the leaf stage alone (its 38 gate pins lie
  within 0.02 ns).
- Clock-pin slew 0.169 ns at typical, on a full leaf of 100 um behind a
  one-strength gate. The release stage reads 0.165 ns on the same check.
- 7 padding chains, each a cluster buffer with a single ungated leaf.
- 328 delay cells at the clock stage and 163 more at global route, against
  at most 300 over all stages.

Fixes for a next plan, not run:

- Join clusters to taps by load, so that every tap drives about the same
  wire, and merge leaves of one or two registers into a neighbour with room.
- Hang each SRAM clock buffer one split higher, which adds about 0.2 ns of
  lead at slow.
- Give a cluster with a single leaf to a neighbouring cluster.
- Skew over gate pins cannot reach 0.3 ns while the leaf stage itself takes
  0.15 to 0.33 ns. Leaves of at most 60 um or 4 registers behind the gate
  would narrow it, at the cost of more gates and taps.

Not run or not checked: detailed route, the post-route repair stages and
sign-off, so delay cells after global route, extracted skew, power at
sign-off's corner and setup margin at sign-off are unknown. Hold was read at
slow and fast only, in functional mode with the scan pins held. The figure
check of ``scripts/targets.sh`` (area and power against release 1.0) needs
sign-off's report and did not run.

The tree of each plan (trunk and taps green, cluster nets yellow, SRAM
clocks magenta): ``runs/clock_plan1.png``, ``runs/clock_plan2.png``,
``runs/clock_plan3.png``.
