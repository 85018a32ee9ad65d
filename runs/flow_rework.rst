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
