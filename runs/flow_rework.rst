Flow rework after the first sign-off run
=========================================

The first whole sign-off run (``runs/signoff_first.rst``, flow of a041d91)
missed setup, hold, clock-pin slew and the electrical limits, all on nets
whose global-route estimates read lighter than the extraction. The flow
was changed in these steps, each run from a clean clone where stated.

Estimates
---------

``flow/rc.tcl`` replaces the platform's wire values in the placement, clock
and route stages: cut resistance of the technology LEF (20 ohm, 22 for
Cont; the platform file gives 2), Metal1 capacitance from the LEF, and
capacitance scaled by 1.12 at slow and 0.88 at fast as the sign-off
extraction corners scale it. Against the sign-off extraction of the first
layout, placement estimates then match total capacitance within 2% but read
nets over 256 fF up to half light (``runs/eco.rst``).

Clean runs of this session
--------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - how far
     - what stopped it, and the change that followed
   * - 4747e13
     - global route, 0 overflow after 40 extra iterations
     - ``repair_design`` with 20% margins on global-route estimates had not
       finished after 20 minutes (each repaired net is routed again); the
       margins moved to placement and to the post-route stage
   * - 488561b, then 42861f6
     - global route and repair
     - global-route estimates read -3.56 ns setup and -1.54 ns hold before
       repair, against +0.41 ns and -0.02 ns on placement estimates of the
       same clock-tree database; repair moved to placement estimates. Then
       legalization crashed in the global router's callback (signal 11),
       fixed by opening the incremental mode before the repair. Then the
       global router's antenna repair (207 diodes) had not finished
       rerouting after 30 minutes; antennas moved to the detailed routes
       (2a95334)

The 20 um slots between the macros and the core's edges are blocked from
4747e13 on. Before that, the new placement overflowed global route at 339
places, all beside the ends of the middle macro row, where repair buffers
and port buffers had been placed in the slots.

Routed block of 2a95334 (clock-tree database of the clean run of 42861f6)
-------------------------------------------------------------------------

``make gds`` from that clock-tree database, in the working build: global
route 0 overflow after 40 extra iterations, 288 hold buffers on placement
estimates, detailed route 0 violations after 27 minutes, 237 antenna nets
mended in three rounds (0 left).

.. list-table::
   :header-rows: 1

   * - reading
     - setup slow
     - hold slow
     - hold fast
   * - placement estimates after global route
     - +0.225 ns
     -
     -
   * - global-route estimates after global route (core_clk)
     - -6.190 ns
     - -0.712 ns
     - -0.787 ns
   * - extraction of the routed block (post-route stage, before repair)
     - -7.450 ns
     - -1.289 ns
     - -0.773 ns
   * - the post-route stage's own reading after its repair
     - -7.450 ns
     - +0.112 ns
     - +0.023 ns

So on this placement the global-route estimates were close to the
extraction, and the placement estimates were not: the worst paths run
through drift-estimator slot registers whose nets the router detours
(0.63 pF on one ``slot_value`` output, a 7.7 ns slew behind an a21oi_1).
The route stage's switch to placement estimates hid them. The post-route
stage buffered 753 heavy nets but none of those: it looked printed pin
names up with ``get_pins``, which missed names with bus-bit brackets. The
lookup now goes through the database (``find_iterm`` in
``flow/eco.tcl``). Run again with that fix on the same routed block, the
stage made 1,139 heavy-net fixes, 33 clock-driver resizes and its hold
cells, and read -2.909 ns setup at slow and +0.111 ns / +0.020 ns hold at
slow / fast before rerouting (3,932 nets); the reroute had not finished when
this record was written, so the extracted result of that run is not known.

Where the detours ran
---------------------

On the routed block of 2a95334, nets were ranked by their extracted
capacitance against their pins' half perimeter (at 0.2 fF/um of wire).
169 nets carried over 500 um more wire than their half perimeter, 166 mm
in all, against 87 nets and 61 mm on the first layout. All of the worst
ones run from channel B, across the middle macro row, into channel A: a
vertical wire can cross a macro row only in the 20 um edge slots, the two
60 um column gaps and the 120 um spine, since the macros block Metal2 to
Metal4. The nets were placement buffers and drift-estimator slot logic
whose two ends lay on either side of the middle row.

Counting the named cells of each module by region showed why: global
placement had split the drift estimator, with 742 of its registers in
channel A and 226 in the gaps of the middle row, against 57 and 2 on the
first layout. The drift estimator is 43% of the logic (4,901 registers and
12,919 logic cells), and its only links to channel A are its few estimate
outputs, so the split was an artefact of spreading, not of its
connections.

Placement now fences the drift estimator into channel B for global
placement only (``flow/fence.tcl``, commit 8a02fcb): its registers, and the
logic cells whose every combinational load is one of them, must lie
between the profile macros' east edge and the spine. The fence is removed
before legalization, because the placers keep every cell outside a group
out of a fence, clock and repair buffers included. In the placed
database of the clean run of 8a02fcb, every drift-estimator register lies
in channel B, and 295 nets cross the middle row, against 382 in the placed
database of 2a95334; the sum of their least detours (each to its nearest
crossing) fell from 134 mm to 87 mm.

Clean run of 8a02fcb
--------------------

``make signoff`` from a clean clone of 8a02fcb, with the fence: synthesis to
placement 12 minutes, clock tree 2, route stage 48 (global route 1 min 39 s
with 10 extra congestion iterations, against 12 to 17 minutes and about 40
before), post-route repair 45 (of which the incremental global route of
the changed nets about 10 minutes and each of three detailed routes 10 to 13), GDS
1 h 48 min after the start.

.. list-table::
   :header-rows: 1

   * - reading
     - setup slow
     - hold slow
     - hold fast
   * - global-route estimates after the route stage's repair (core_clk)
     - +0.310 ns
     - -0.686 ns
     - -0.748 ns
   * - extraction of the routed block, before post-route repair
     - +0.298 ns
     - -0.488 ns
     - -0.233 ns
   * - the post-route stage's own reading after its repair
     - +0.204 ns
     - +0.063 ns
     - +0.030 ns
   * - extraction after the post-route reroute (``reports/5_eco_1.rpt``)
     - +0.442 ns
     - -0.407 ns
     - -0.313 ns

The fence took setup from -7.45 ns to a pass. Hold is what is left: the
post-route stage met it on the extraction it read (384 delay cells), but
the reroute of 2,416 nets moved it by up to 0.4 ns. The worst path after
the reroute runs from ``u_plane_ring.write_odd[8]`` to MACRO[1]
``A_DIN[8]``, and its capture clock passes two trunk nets whose drivers the
stage had upsized for clock-pin slew: rerouted, ``clknet_1_0_3_core_clk_regs``
grew from 0.177 pF to 0.263 pF and ``clknet_4_5_1_core_clk_regs`` from
0.226 pF to 0.259 pF. The clock of MACRO[1] now arrives at 1.618 ns at fast
(launch edge, extraction), against 1.471 ns on the routed block before the
stage, while the write registers' gated clock stayed at 1.234 ns. A resized clock driver
therefore has to be sized before routing, in the clock stage, or followed
by a second round on a fresh extraction.
