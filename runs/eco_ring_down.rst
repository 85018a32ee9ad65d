Ring-down ECO: trial on the routed block of 8a02fcb
==================================================

This was a trial of the ECO stage on an earlier block, not the ring-down
revision's layout. The base was the routed ``build/flow/6_final.odb`` of the
clean run of 8a02fcb, whose plane ring still has one write-data register
copy (today's RTL has three). Its database and netlist were copied to
``build/h_eco/base``, and the patched RTL was that commit's ``rtl/`` with
``eco/ring_down.patch`` applied (the lane-select hunk of ``plane_ring.sv``
lands 9 lines earlier there, which ``make eco-rtl`` refuses, so the patch was
applied by hand into ``build/h_eco/src/rtl``)::

    make eco-ring-down-gds eco-ring-down-timing check-eco-frozen ECO_SOURCE=build/h_eco/src/rtl \
        ECO_BASE_DB=build/h_eco/base/6_final.odb ECO_BASE_NETLIST=build/h_eco/base/1_synth.v
    scripts/scan_sim.sh build/flow_eco/6_final.odb build/h_eco/scan_sim
    signoff run signoff/volume_assembler_eco.toml --only equiv,frozen,routing --out build/h_eco/signoff_try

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
first nets whose function the layout already carries, found by signature
(nets that are almost constant over the patterns are not matched). A reader
takes the nearest such net with room under the fanout limit of 8; where all
were full, the gate driving the nearest one was cloned. Copied cells take a
spare of their own family within 120 um (flops within 250 um), else a new
cell at the mean place of what they connect to. New flops join the nearest
leaf of their clock or clock gate with room, and each follows the nearest
chain flop of its clock in the scan chain, with a delay cell on both new
links. A hold-fix delay cell that the rewired pin shared with a scan link is
copied in front of the pin.

``flow/eco_ring_down.tcl`` applies the edits to the base database, sweeps
the gates that the rewiring left dead (starting only from nets that lost a
load), legalizes with every base cell locked, destroys the wires of the nets
whose pins changed and routes them (incremental global route, detailed
route). ``flow/eco_ring_down_finish.tcl`` repairs antennas and places fill.

Comparison
----------

From ``build/flow_eco/reports/eco_cone.rpt``::

    Register u_coordinate_generator.delay_position_b\[0\] of the patched netlist is u_coordinate_generator.delay_position_a\[0\] of the base
    Register u_coordinate_generator.delay_position_b\[2\] of the patched netlist is u_coordinate_generator.delay_position_a\[2\] of the base
    Endpoints: 15855 in the patched netlist, 80 changed or new, 0 gone
    Layout against base netlist: 15801 endpoints equal, 0 differ, 0 missing

The 80 endpoints are the next state and reset of the 27 new registers, the
next state of the 16 lane-select registers ``u_plane_ring.lane_a`` (synthesis
merges ``lane_b`` into them in both netlists), and ten bits of
``ahb_hrdata`` (identifier bit 0 and the ``RING_DOWN`` read-back). Two
registers that synthesis merged under the other name are paired by their
next state.

Changes
-------

============================================  ===========================
item                                          count
============================================  ===========================
new registers                                 27 (8 on spare flops)
gates copied from the cones                   160 (14 on spare gates)
gates cloned beside full decode nets          7
delay cells (scan links, one hold-fix copy)   55 (54 and 1)
tie cells                                     5
antenna diodes                                2
new instances in all                          234
base cells swept                              91 (61 gates and buffers, 30 spare ties)
spare flops renamed to their registers        8
antenna diodes removed with dead nets         7
base cells moved or resized                   0
endpoints rewired                             26
nets rerouted                                 501 (18 clock leaves)
============================================  ===========================

Sign-off's ``frozen`` figures, which leave antenna diodes out and count a
renamed spare as removed and added, read 240 cells added, 99 removed, 0
resized, 0 moved and 695 nets rerouted; the router rewires some neighbours
of the 501 nets whose wires the ECO destroyed.

The swept gates are the old read-back logic of the ten ``ahb_hrdata`` bits.
All 14 spare gates and 8 spare flops came from the register-file site; the
sites at the bank selects lay beyond reach of the lane-select gates, which
sit beside ``u_coordinate_generator``. The 18 clock leaves whose sinks
changed carry at most 8 loads afterwards; no clock cell was touched. Detailed
route ended with 0 violations; two new nets broke the antenna rule and were
mended in one round.

Timing
------

Worst slack from ``make eco-ring-down-timing``, each database on its own
extraction (the base's is that of its last routed stage), functional mode:

==================  ==================  ==================
                    base                ECO
==================  ==================  ==================
setup, slow         +0.401 ns           +0.401 ns
hold, slow          -0.075 ns (1)       -0.078 ns (1)
setup, fast         +3.128 ns           +3.128 ns
hold, fast          -0.059 ns (4)       -0.060 ns (4)
==================  ==================  ==================

The hold misses (counts in brackets) are the base's own, at the same
endpoints, the SRAM data pins ``A_DIN`` of two plane macros and
``u_line_writer.group_data[57]``'s scan input.

Cause and fix
-------------

The first sweep looked at every cell of the block that drove nothing and
removed 446, among them the clock tree's dummy loads (``clkload*``). The
sweep now starts only from the drivers of nets that lost a load.

The first routed ECO missed hold at the fast corner by 0.135 ns on a new
scan link (``ring_down_clear[1]`` into ``lane_select_a[15]``'s scan input,
different leaves) and by 0.087 ns at ``u_plane_ring.lane_a[4]``, whose input
had shared a hold-fix delay cell with a scan link, so the rewiring passed it
by. Delay cells on the new links and the copied hold fix removed both.

``repair_antennas`` crashed twice with signal 11 in its diode placement
(``dbInst::getBBox``), once in a second round and once in a fresh session,
so the finish script places a diode beside each violating gate pin itself.
In the run before the last, two new loads had taken the nets of input ports
``ahb_hwdata[2]`` and ``ahb_hwdata[3]`` ahead of their buffers, which broke
the antenna rule there; port nets are now left to their buffers.

Checks
------

====================================  ==========================================================
check                                 result
====================================  ==========================================================
``make check-eco-frozen``             PASS: 0 moved, 0 resized, 106 removed of 48,731 (0.22%);
                                      14 macros, VDD and VSS shapes, 2,084 clock drivers unchanged
``make check-eco-frozen-selftest``    PASS: fails on the base with one plane macro moved by 10 um
``scripts/scan_sim.sh`` (scan-sim)    PASS: 8 chains shift the pattern (chain 3: 830 flops)
sign-off ``equiv``                    PASS: 6,005 of 6,005 registers and 159 outputs proved equal
                                      to the patched netlist (scan_en held at 0)
sign-off ``frozen``                   PASS: ports, pins, pin order and outline unchanged; the
                                      clock tree's 35 changes are those listed under except
sign-off ``routing``                  PASS: 0 opens, 0 shorts and 0 rule violations on 48,632
                                      signal nets
====================================  ==========================================================

Sign-off's verdict for the three was PARTIAL::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  frozen       6 of 6 items passed, 134 s
            note: clock_tree: frozen.except allows 35 changes
    PASS  routing      6 of 6 items passed, 360 s

``frozen`` first failed on its ``clock_tree`` item with the 27 new registers
and the 8 spare flops that left the tree under their spare names. They are
listed under ``[frozen] except``, the five ``config_transfer`` bits by their
names as printed: the list matches ``*`` only, and neither ``?`` nor a
character class matched a bracket.

Not checked
-----------

The trial ran on a block whose RTL is one commit older than the patch's, so
its database is not the ring-down revision. Nothing but equivalence, frozen
items and routing was signed off: timing, design rules, LVS, antennas by
sign-off, power and the RTL check were not run on the ECO, and its timing
above is the flow's own reading. The ECO has not been run on a base routed
from today's RTL.

.. figure:: eco_ring_down.png

   The ECO's cells around the register file, from ``make eco-ring-down-image``
   on the trial's ``build/flow_eco/6_final.odb``: new cells green, reused spares
   yellow, cells whose input was rewired cyan.
