Ring-down ECO on the closing base (signoff_release)
===================================================

The ring-down revision was made by ``make eco-ring-down-gds`` on the routed
database of the closing run ``signoff_release``: a clean clone of commit
f962692 built the base to GDS, then ``make eco-rtl`` and ``make
eco-ring-down-gds`` made the revision in ``build/flow_eco/`` without touching
``build/flow/``. Both revisions were then judged by ``signoff run`` and the
project's own checks (``runs/signoff_release.rst``).

How the cone copy works
-----------------------

The patched RTL is synthesized with the flow's settings (ORFS synthesis with
``flow/config.mk``, own ``WORK_HOME``). ``flow/eco_dump.tcl`` writes the
connectivity of the patched netlist, the base netlist and the base layout,
and ``flow/eco_cone.py`` simulates all three on 8,192 random patterns, with
register outputs, input ports and macro outputs as named leaves. Endpoints
(register next state and reset, clock-gate enables, macro inputs, output
ports) whose signature differs between the patched and the base netlist are
the changed ones. The layout is checked against the base netlist the same
way first.

Each changed endpoint's cone is copied from the patched netlist back to the
first nets whose function the layout already carries, found by signature.
A reader takes the nearest such net with room under the fanout limit of 8;
where all were full, the gate driving the nearest one is cloned. A copied
gate whose own net has more than eight loads is copied again, each copy
taking up to eight. Copied cells take a spare of their own family within
120 um (flops within 250 um), else a new cell at the mean place of what
they connect to. New flops join the nearest leaf of their clock or clock
gate with room, and each follows the nearest chain flop of its clock in the
scan chain, with a delay cell on both new links.

``flow/eco_ring_down.tcl`` applies the edits to the base database, sweeps
the gates that the rewiring left dead (starting only from nets that lost a
load), legalizes with every base cell locked, destroys the wires of the nets
whose pins changed and routes them (incremental global route, detailed
route). ``flow/eco_ring_down_finish.tcl`` repairs antennas and places fill.

Comparison
----------

From ``build/flow_eco/reports/eco_cone.rpt``::

    Endpoints: 16369 in the patched netlist, 80 changed or new, 0 gone
    Layout against base netlist: 16315 endpoints equal, 0 differ, 0 missing
    Fanout: new net ring_down_net_6 has 9 loads, ring_down_cell_5 copied
    New registers: 27, 8 on spare flops
    Gates copied: 166, 14 on spare gates; tie cells: 5; delay cells: 54
    Endpoints rewired: 26

The 80 endpoints are the next state and reset of the 27 new registers, the
next state of the 16 lane-select registers ``u_plane_ring.lane_a``, and ten
bits of ``ahb_hrdata`` (identifier bit 0 and the ``RING_DOWN`` read-back).
Registers that synthesis merged under another name in one of the netlists
(two ``delay_position`` bits and eight write-data copies) are paired by
their next state.

Changes
-------

============================================  ===========================
item                                          count
============================================  ===========================
new registers                                 27 (8 on spare flops)
gates copied from the cones                   166 (14 on spare gates)
gates cloned beside full decode nets          8
gates copied for the fanout limit             3
delay cells (scan links, hold-fix copies)     54
tie cells                                     5
antenna diodes                                3
new instances in all                          233
base cells swept                              86 (56 gates and buffers, 30 spare ties)
spares reused                                 22
base cells moved or resized                   0
endpoints rewired                             26
nets rerouted                                 496 (14 clock leaves)
============================================  ===========================

The first routed ECO of this session, on the clean clone's first base (the
flow of f9213d4), was judged by sign-off and failed on four items
that the trial on an older block had never reached: ``electrical``
(three copied buffers with nine loads, because the patched netlist is
taken before the flow's repair), ``structure`` and ``crossings`` (the
ring-down configuration lacked the base's allowed items and crossing
entries), and ``frozen`` (``clkbuf_leaf_95_clock_root_net_core_clk``,
whose only registers were three spare flops that the revision moves to the
committed-settings clock, read as removed). The cone copy now splits such
nets, and the configuration carries the base's entries, with
``config_ring_down`` among the qualified crossing's registers and the leaf
buffer under ``[frozen] except`` with its reason. The leaf buffer stays in
place and unchanged.

Timing
------

Worst slack from ``make eco-ring-down-timing``, each database on its own
extraction, functional mode:

==================  ==================  ==================
                    base                ECO
==================  ==================  ==================
setup, slow         +0.248 ns           +0.248 ns
hold, slow          +0.086 ns           +0.086 ns
setup, fast         +3.315 ns           +3.315 ns
hold, fast          +0.030 ns           +0.030 ns
==================  ==================  ==================

The worst setup path at slow is the bank-select path in both revisions
(sign-off ``slack``, ``runs/signoff_release.rst``). The lane selects that the
revision changes are registered a stage before the bank select, so nothing
was added to the ``A_DOUT`` path.

Checks
------

====================================  ==========================================================
check                                 result
====================================  ==========================================================
``make check-eco-frozen``             PASS: 0 moved, 0 resized, 97 removed of 50,092 (0.19%);
                                      14 macros, VDD and VSS shapes and clock drivers unchanged
``make eco-scan-sim``                 PASS: 8 chains shift the pattern
``make eco-xcheck``                   PASS: no control output unknown after both resets,
                                      ID 0x56410101
``make eco-targets``                  FAIL on the base's own clock and utilization targets
                                      (``runs/signoff_release.rst``)
sign-off, whole run                   see ``runs/signoff_release.rst``
====================================  ==========================================================

.. figure:: eco_ring_down.png

   The ECO's cells around the register file and the lane selects, from
   ``make eco-ring-down-image`` on ``build/flow_eco/6_final.odb`` of
   ``signoff_release``: new cells green, reused spares yellow, cells whose
   input was rewired cyan.
