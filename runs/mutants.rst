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
