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
survivors are new, and no bench change has been made for them yet; they
stay open:

- ``sram_1024x64.sv`` line 15, ``~write`` stuck at 1 in ``A_REN = enable &
  ~write`` (the draw names MACRO[2]): the macro's read enable then rises in
  write cycles too. The bank select samples ``A_DOUT`` only in the cycle
  after a read of its role, so no output changes. Only a monitor on the
  macro's pins (read and write enables never high together) would see it.
- ``plane_ring.sv`` line 89, ``read_b_hit`` stuck at 1 in MACRO[1]'s
  ``enable``: the macro is then enabled, and read, in every cycle that is
  not a write. The role flags are not mutated, so the extra read data is
  never captured, and only power changes. A check of macro activity (no
  macro enabled while the core is idle, or enables counted against the
  accesses that a slice needs) would see it.

Both checks need the macros' pins, which the bench does not observe; on
the flat netlists of gatesim they would have to be bound to the macro
model rather than reached by hierarchical names. Until such a monitor is
written, both are listed weaknesses of the bench, not of the design, and
the design is not changed for them.
