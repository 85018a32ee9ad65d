Clean run with every net named apart (signoff_names)
=====================================================

``make signoff`` from a clean clone of commit 81fa43c: the flow of
``signoff_tree`` with clock nets named apart from their cells, feeder
buffers for clock gates moved far, padding chains that start beside the
registers' driver, and the post-route stage reading the SDC after the SPEF
(``runs/clock_tree.rst``). Flow to GDS, sign-off and own checks in 3 h 11 min on eight threads, with
another sign-off run beside it for part of the time.

Result
------

Every check that judges the design passed, among them ``parasitics``
(every net annotated at every corner), ``equiv``, ``structure``,
``crossings``, ``gatesim`` (24 of 24 on both netlists), ``power``,
``slack``, ``clocks`` and ``electrical``. The run's own verdict was
``SIGNOFF FAIL`` only on five rows of ``signoff/pending`` that its commit
still carried from ``signoff_fence``, under which nothing failed any more,
and on ``record``, whose ``runs/signoff.csv`` held that run's figures.
Commit b4e1d5a empties the pending list and keeps this run's flow
(``git diff 81fa43c b4e1d5a`` touches no file that ``make signoff``
builds from), and a ``--record`` run on this build wrote
``runs/signoff.csv`` (verdict below).

The ``--record`` run (``signoff run signoff/volume_assembler.toml --record``,
configuration of b4e1d5a, on the build of this run)::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS volume_assembler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff_tree (5fc4954)
     - signoff_names (81fa43c)
   * - setup, slow (bank-select path)
     - +0.346 ns, provisional
     - +0.248 ns
   * - hold, worst over corners and modes
     - +0.037 ns, provisional
     - +0.014 ns, none failing
   * - clock-pin slew at typical
     - 80.9 ps, provisional
     - 62.5 ps
   * - port skew
     - 0.255 ns, provisional
     - 0.417 ns (limit 0.5 ns)
   * - SRAM pin slew (electrical)
     - passes, provisional
     - passes
   * - power (sign-off ``power_mw``)
     - not measured
     - 99.5 mW
   * - nets partly unannotated
     - 1,015
     - 0
   * - delay cells (clock stage, route stage, post-route rounds)
     - 667 + 490 + 385 + 75 = 1,617
     - 727 + 394 + 633 + 96 = 1,850
   * - clock padding buffers (core_clk, fabric_clk)
     - 1,421 + 32
     - 1,330 + 32

Post-route stage, from its own reports (SDC read after the SPEF): round 1
read -0.119 ns setup and -0.316/-0.194 ns hold (slow/fast) before its
changes, made 1,177 heavy-net fixes and 633 delay cells and rerouted 3,291
nets; round 2 read +0.251 ns setup and -0.002/-0.064 ns hold on one
endpoint each, made 113 heavy-net fixes and 96 delay cells (415 nets
rerouted); after it the stage read +0.248 ns setup and +0.069/+0.014 ns
hold. The bank-select path's -0.119 ns before the stage comes from the
SRAM clocks, which do not lead their capture registers in this flow
(``runs/clock_tree.rst``); 5c851e2 changes that and was judged at the clock stage only, and 775788f takes it back out of the closing commit.

Own checks
----------

- ``check-floorplan`` on the placed block, ``scan-sim`` (eight chains on
  the routed netlist) and ``xcheck``: pass.
- ``targets`` fails: routed utilization 54.63% (window 52% +/- 2); core_clk
  registers at 1.878 to 2.981 ns and SRAM clocks at 1.814 to 2.547 ns on
  the flow's slow extraction, skew 1.167 ns (target 0.3 ns) and insertion
  delay 2.981 ns (target 2.5 ns); fabric_clk skew 0.265 ns (target
  0.2 ns); clock-pin slew 62 ps at typical passes.

Not run: the kit's extra DRC decks on this layout.
