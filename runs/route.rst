Routing
=======

Global route runs on Metal2 to Metal5 with the tracks of the floorplan
(0.48 um and 0.42 um pitch) and adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above. The design is sparse for its die, and no layer overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          389362         97291           24.99%             0 /  0 /  0
    Metal3          678207        186148           27.45%             0 /  0 /  0
    Metal4          962470         74992            7.79%             0 /  0 /  0
    Metal5         1151776        177333           15.40%             0 /  0 /  0

Hold after the incremental route
--------------------------------

On the first pass hold was repaired once, with the scan pins free, before the
incremental route that legalizes the repair cells. The report after it, with
the pins held, still missed at the fast corner::

    Global route: core_clk   fast  setup    2.534 ns  hold   -0.171 ns

The worst paths were ``scan_in[6]`` into a bank-select capture flop and the
pass-through from stage 1 to stage 2, whose leaves lie 3.4 mm apart. The
incremental route also rebuilds clock wires, which moved the fast-corner
clock arrivals by up to 0.15 ns. Hold is now repaired with the pins free and
again with them held, at a 50 ps margin, then once more after the
incremental route (``flow/route.tcl``). The second round still found 290
endpoints and inserted 263 delay cells.

Result
------

.. list-table::
   :header-rows: 1

   * - global route, worst slack (ns)
     - first pass
     - with the hold rounds
   * - core_clk setup, slow
     - +0.462
     - +0.227
   * - core_clk hold, fast
     - -0.171
     - +0.039
   * - fabric_clk setup, slow
     - +3.808
     - +3.810
   * - fabric_clk hold, fast
     - +0.117
     - +0.117

The stage stops before detailed routing if setup at global route is worse
than -0.3 ns (added after this run, which it would have passed).

Detailed route converged in seven iterations (12,735, 1,522, 1,105, 9, 2, 2
and 0 violations) in 13 minutes on eight threads. The antenna check then
found 18 nets, which took 25 diodes and a second, shorter detailed route
that ended at 0 violations and 0 antenna nets. The signal wiring is 3.94 m
with 295,375 vias, and no signal wire is above Metal5. The whole stage took
30 minutes.

Not checked here: timing on extracted parasitics, which the sign-off run
reports. A first version of ``flow/finish.tcl`` extracted in the same
session with both corners loaded. It gave no wire load at all on routed
nets (0 fF on a 380 um scan net) and a hold miss of -0.62 ns at slow where
sign-off reads -0.15 ns, so the finishing stage no longer reports timing.
