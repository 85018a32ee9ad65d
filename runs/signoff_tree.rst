Clean run of the planned clock tree (signoff_tree)
===================================================

``make signoff`` from a clean clone of commit 5fc4954: the write-data
register copies per plane (7b82c71), the clock stage of
``runs/clock_tree.rst`` (SRAM clocks leading by 0.45 ns, gated branches
moved and padded), and the post-route stage without clock sizing. Flow to
GDS in 2 h 21 min on eight threads, sign-off and own checks in 51 min.

Verdict
-------

``SIGNOFF FAIL``, 18 checks passed. Timing, clock and electrical items all
passed; what failed has two causes, neither of them a timing miss.

- The clock stage named each new clock buffer and its net alike
  (``clock_pad_10`` the cell and ``clock_pad_10`` the net). Verilog has one
  namespace for both, so Yosys stopped on the final netlist::

      ERROR: Cannot add cell `\clock_pad_10' because a signal with the same
      name was already created

  and rtl, equiv, structure, crossings, power, ir and the final-netlist
  part of gatesim could not run, nor could the own scan shift simulation
  (``scan-sim: FAIL: the netlist does not compile``). SPEF writes a net's
  inner nodes as ``NET:N``, which the reader then takes for a pin of the
  cell of that name: ``parasitics`` found 1,015 of 49,626 nets partly
  annotated at every corner (``pin clock_pad_847:8 not found`` in OpenSTA).
  Sign-off's timing and clock figures below were therefore read with those
  clock nets partly unannotated, and they are provisional.
- Four ``signoff/pending`` rows of the earlier run covered items that now
  pass (hold, clock-pin slew in both modes, port skew, SRAM pin slew), and
  sign-off fails a row under which nothing fails. ``record`` failed since
  ``runs/signoff.csv`` holds the figures of ``signoff_fence``.

Commit 81fa43c gives every net a name of its own (``clock_pad_net_N``
beside the cell ``clock_pad_N``); its clean run had not finished when this
record was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - signoff_fence (8a02fcb)
     - signoff_tree (5fc4954), provisional
   * - setup, slow
     - +0.442 ns
     - +0.346 ns (bank-select path, MACRO[10] into ``bank_data[87]``)
   * - hold, worst over corners and modes
     - -0.407 ns, 30/210/487 endpoints failing
     - +0.037 ns, none failing
   * - clock-pin slew, typical
     - 176.1 ps on 2 pins
     - 80.9 ps worst
   * - port skew
     - 0.523 ns
     - 0.255 ns
   * - SRAM pin slew (electrical)
     - 1.29 ns on 10 pins
     - passes
   * - LVS, DRC (main decks), routing, antennas, grid, macros
     - pass
     - pass
   * - mutants
     - 26 of 30, 15 of 20
     - pass (the SRAM pin checks catch the two earlier survivors)
   * - delay cells (clock stage, route stage, two post-route rounds)
     - 805 + 469 + 384 = 1,658 (one post-route round)
     - 667 + 490 + 385 + 75 = 1,617
   * - clock-tree buffers added by the balance
     - none
     - 1,421 padding buffers on core_clk, 32 on fabric_clk
   * - cell area (sign-off ``cell_area_um2``)
     - 829,565 um2
     - 866,190 um2

Post-route stage, from its own reports: round 1 read +0.096 ns setup and
-0.316/-0.150 ns hold (slow/fast) before its changes, made 1,195
heavy-net fixes and 385 delay cells and rerouted 2,884 nets, and its
extraction afterwards read +0.361 ns setup and -0.059/-0.089 ns hold on one
endpoint each. Round 2 made 108 heavy-net fixes and 75 delay cells
(366 nets rerouted) and read +0.346 ns setup and +0.154/+0.037 ns hold.

Own checks
----------

- ``check-floorplan`` on the placed block: passes.
- ``xcheck``: passes.
- ``scan-sim``: fails, the routed netlist does not compile (above).
- ``targets``: fails on routed utilization 54.58% (window 52% +/- 2), on
  core_clk skew 0.905 ns (target 0.3 ns, the SRAM clocks' 0.45 ns lead
  included), core_clk insertion delay 2.512 ns (target 2.5 ns) and fabric
  skew 0.208 ns (target 0.2 ns); clock-pin slew 81 ps at typical passes.
  These figures come from the flow's own extraction, which has the same
  naming fault, so the padded clock nets read partly unannotated here too.

What was not checked
--------------------

The kit's extra DRC decks were not run on this layout. The timing, clock
and electrical figures wait for a run whose nets are all annotated.
