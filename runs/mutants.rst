Mutants and coverage
====================

``signoff run --only coverage,mutants`` on the RTL of commit 4e3fe52, and
again on a clean checkout of 6cff2e8 (the CI draw, 639 s on four cores, the same counts).

.. list-table::
   :header-rows: 1

   * - item
     - first run (b18dc13)
     - after the bench changes (4e3fe52)
   * - mutants over all modules
     - 23 of 30
     - 27 of 30 (bar 26)
   * - mutants in control logic
     - 14 of 20
     - 15 of 20 (bar 14)
   * - lines / branches covered
     - 99.4% / 98.6%
     - 99.4% / 98.6%

The first run's survivors led to three bench changes: a ``ring`` run that
renders from plane 2 in both roles and from plane 0 in role B (no checked
slice had read plane 2 before), a check that ``ahb_hrdata`` is 0 outside
the data phase of a read (now in the interface note), and correlation ties
from flat frames with odd and alternating line sums and from a -1/+1 spike
pair.

The survivors left are listed here, with the reason no input shows them,
found by tracing each through the RTL and confirmed with a probe copy in
all twelve runs:

- ``voxel_output.issue_ready`` never reset. It only gates ``voxel_issue``
  with ``raster_active``, which the reset clears and only a slice start sets.
- ``voxel_output`` FIFO entry 0 ``last`` stuck at 0. A slice is 65,536
  beats, a multiple of the 16-entry FIFO, and a core reset clears the
  pointers, so a slice's last beat always lands in entry 15.
- ``drift_estimator`` queue entry 2 write condition inverted. Entry 2 only
  differs for one cycle after a push, and no pop falls in that cycle.
- ``register_file.core_settle`` bit 2 inverted. The count still reaches its
  only compared value, 4, in the same cycle.
- ``line_writer.profile_write_enable`` and ``slice_sequencer.slice_start``
  never reset. Each can act for one clock edge during reset, on state that
  is rewritten before it is used.
- ``drift_estimator.group_wraps`` stuck at 1 and ``pick_count[4]``. The
  estimator's schedule is fixed, so neither value ever differs when used.

These are weaknesses of observability, not of function. They stay listed
and the design is not changed to remove them.

Draw of the whole run signoff_fence (8a02fcb)
---------------------------------------------

The whole sign-off run of 8a02fcb and the CI check of fd21ad2 drew the same
mutants: 26 of 30 caught over all modules (bar 85%, 2 proved equivalent and
2 set aside by rule, both redrawn) and 15 of 20 in control logic (bar 70%).
The control survivors are the five listed above. Over all modules two
survivors were new:

- ``sram_1024x64.sv`` line 15, ``~write`` stuck at 1 in ``A_REN = enable &
  ~write`` (the draw names MACRO[2]): the macro's read enable then rises in
  write cycles too. The bank select samples ``A_DOUT`` only in the cycle
  after a read of its role, so no output changes.
- ``plane_ring.sv`` line 89 (98 since 7b82c71), ``read_b_hit`` stuck at 1
  in MACRO[1]'s ``enable``: the macro is then enabled, and read, in every
  cycle that is not a write. The role flags are not mutated, so the extra
  read data is never captured, and only power changes.

Both change only the macros' pins, so the bench now checks the pin rules
of the memory section of ``plan.rst`` on all fourteen macros. Each is caught
at once:

.. list-table::
   :header-rows: 1

   * - survivor
     - failing check and first line
     - runs that fail
   * - ``~write`` stuck at 1
     - ``CHECK_SRAM_ACCESS``, ``macro 2 MEN 1 WEN 1 REN 1`` at the first
       write of line 1
     - all but ``registers``, which writes no frame
   * - ``read_b_hit`` stuck at 1
     - ``CHECK_SRAM_PLANES``, ``plane 0 reads banks 0010`` in the first
       cycle after the core reset
     - all twelve

We applied each mutant by hand to a copy of ``rtl/`` and ran the bench on
it, and the mutant runs below list both as caught (by ``restart`` and
``registers``, the first runs to fail).

Pin checks (b39e45d, 8695cdc)
-----------------------------

The monitor was first bound into the kit's macro models with ``bind``
(b39e45d). Sign-off's design check counts a bind as reaching inside the
design and failed that commit, so the monitor now sits in macro models of
the bench's own, ``tb/sram_models.sv``: the kit's functional model of each
macro with the monitor beside it (8695cdc). The bench compiles its pin
checks only where these models are used, which takes ``model =
["tb/sram_models.sv"]`` on both ``[[macro]]`` entries of
``signoff/volume_assembler.toml``, which the configuration names since
d923176. The whole sign-off run ``signoff_tree`` (5fc4954) drew with the
pin checks on and caught 28 of 30 over all modules (survivors:
``voxel_output.issue_ready`` never reset, ``ENTRY[0].last`` stuck at 0)
and 15 of 20 in control logic (the five listed above); both bars pass.

.. list-table::
   :header-rows: 1

   * - item
     - b39e45d, bound monitor
     - 8695cdc, models named
     - 8695cdc, kit's models
   * - mutants over all modules
     - 28 of 30 (bar 26)
     - 28 of 30
     - 26 of 30
   * - mutants in control logic
     - 15 of 20 (bar 14)
     - 15 of 20
     - 15 of 20
   * - lines / branches covered
     - 99.44% / 98.89%
     - 99.44% / 98.89%
     - 99.44% / 98.89%

Each column is one ``signoff run --only mutants,coverage`` on four cores
(663 s to 691 s). The middle one used a copy of the configuration with the
two model entries added. The draw is the one of ``signoff_fence``. With the
pin checks on, seven survivors are left, all listed in the first section:
``issue_ready`` and FIFO entry 0 over all modules, and the five in control
logic. With the kit's models the two pin survivors come back.

The same commits also changed two runs. ``core_reset`` now resets while
line 100 of frame B arrives and sends the rest of B, a cut frame and a
frame starting at line 1 before the pair, and ``ring`` commits origin 0 and
pitch 50 during its first slice (review rows D4 and D5).

Ring-down bench
---------------

A release run counts no ``[[extra_bench]]``, so the ring-down revision's
bench (``tb/ring_down_tb.sv``) must meet the bars alone. With its first
seven runs it caught 21 of 30 mutants over all modules (bar 26) and 14 of
20 in control logic, in ``signoff run --only coverage,mutants`` on the
patched RTL of 87198e1. The survivors sat where the base bench's checks
and runs had no counterpart in the ring-down bench: SRAM pin rules
(``MACRO[1]`` enabled in every cycle), read data outside a read's data
phase, voxel stalls, malformed frames and correlation ties.

Commit 999dab9 ports the base bench's checks that run in every test (SRAM
pin rules on all fourteen macros, quiet outputs in core reset, bus response
and idle read data, a stalled beat held unchanged), renders the radius 16
slice with ``voxel_tready`` stalls, and adds a ``malformed`` run at radius
31 and a ``flat`` run of the drift sequence. All nine runs take 12.2 s
together.

.. list-table::
   :header-rows: 1

   * - item
     - seven runs (87198e1)
     - nine runs (999dab9)
   * - mutants over all modules
     - 21 of 30
     - 28 of 30 (bar 26)
   * - mutants in control logic
     - 14 of 20
     - 16 of 20 (bar 14)

The second column is from ``signoff run signoff/volume_assembler_eco.toml
--only lock,design,bench,coverage,mutants`` at 8ccb66c (332 s on four
cores). Its six survivors are ``issue_ready`` and FIFO entry 0 ``last`` in
``voxel_output``, the queue entry 2 write condition and ``group_wraps``
stuck at 1 in ``drift_estimator``, and ``profile_write_enable`` and
``slice_start`` never reset. The first three are the base bench's
survivors above. The reasons for the other three come from tracing each
through the RTL and were not proved. ``profile_write_enable`` without a reset writes at most one
zero to profile address 0 in reset, which the first frame rewrites before
any correlation reads it. ``slice_start`` without a reset can only pulse in
reset, and what it loads is loaded again at the next real slice start. With
``group_wraps`` stuck at 1 the correlation waits for two lines of the queue
in every group, and the queue's read-ahead always holds two, so the first
beat still comes 1,520 cycles after frame B.

Mended RTL
----------

The restart flag and the registered reset assertions (d56f53d, 18dd6a8)
moved the status registers into blocks of their own and added the reset
synchronizer's assertion stage. ``signoff run --only
lock,design,bench,coverage,mutants`` on 18dd6a8 (-j 4):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ring-down
   * - mutants over all modules
     - 28 of 30 (bar 26)
     - 27 of 30 (bar 26)
   * - mutants in control logic
     - 15 of 20 (bar 14)
     - 15 of 20 (bar 14)

The survivors are those named above (``core_settle`` bit 2 among them) and
two that are new, listed and not mended, since the benches are locked:

- ``'!reset_n_in' stuck at 1`` in ``u_core_reset_sync.assertion_stage``
  (both revisions). The status registers then clear with the core reset
  itself, which a zero-delay bench cannot tell apart. Only the reset race
  sweep on a routed netlist could show it, and that sweep was not run on
  this mutant.
- ``applied_pitch != 16'd0`` stuck at 1 in the ``empty_pair`` condition
  (ring-down only). The ring-down bench has no empty pair while rendering
  is off; the base bench kills this mutant.

Lag sweep
---------

A change outside the draw, in ``drift_estimator.sv`` line 26: the first
test of ``PICK_TAPS`` turned from ``LANES % 11 == 0`` to ``LANES % 11 !=
0``, so that the peak pick reads 11 accumulator slots before each ring turn
in place of gcd(6, 33) = 3. The ring stands at 0 when the pick starts, and
the pick then meets lags -16 to +6 only. Every pair of the locked benches
peaks at -5, -1, 0 or +5, so on a copy with this change (the patch
``tests/faults/pick_taps.patch``) ``signoff run --only design,bench``
passed: 16 of 16 items on the base bench's twelve runs and 13 of 13 on the
ring-down bench (sources of f3c331c).

``make drift-lags`` (``tests/drift_lags_tb.sv``, ``doc/plan.rst``, Drift
estimator) gives each of the 33 lags the peak of one frame pair. On the
same copy it fails at the first pair, whose lag +16 reads as +5, and at
every later pair through the offset that carries on (33 errors in 69
checks). On the RTL of f3c331c it passes 69 checks in 280,655 core cycles,
66 s under Icarus Verilog, and ``make eco-drift-lags`` passes on the
ring-down RTL. Sign-off's ``faults`` check plants the patch and needs the
sweep to fail with ``pair 1, lag 16: DRIFT reads``: ``signoff run --only
faults`` passed, 1 of 1 item, in 101 s.

The sweep is an own check, outside ``design.json`` and sign-off's
``mutants`` check, so the mutant counts above do not include it.
