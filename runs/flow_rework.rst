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

Next: find why the global router detours the drift-estimator nets. The
drift estimator sits at the west end of channel B beside its two profile
macros, and global route now needs about 40 extra congestion iterations
against 15 on the first layout; where the detours run has not been mapped
yet. Then repair on global-route estimates again.
