Reset assertion against the transfer registers
==============================================

Two defects in the configuration and status path needed RTL changes to the
routed block, and both revisions were laid out anew (``runs/signoff_release12.rst``).

Restart count
-------------

The core took the 4-bit restart count at each rotation and compared it with
the count applied at the previous one, so sixteen restart commits between two
rotations compared equal and the new pullback was not seen. The locked bench's
``restart`` run holds the case: frames at 1,000 and 1,100, sixteen commits
with ``COMMIT`` = 3, then frames at 1,250 and 1,550.

.. list-table::
   :header-rows: 1

   * - RTL
     - pair (1,100, 1,250)
     - pair (1,250, 1,550)
     - ``restart`` run
   * - release 1.1
     - slice at 1,200 on the old grid (``SLICES`` 0x04b00001)
     - on the old grid
     - fails (listed in ``tb/pending`` until the mend)
   * - d56f53d, 18dd6a8
     - nothing
     - slice at 1,500 from the origin
     - passes on the RTL of both revisions

The transfer now carries a flag that a restart commit sets and a load of the
transfer register clears, and the core keeps a restart pending from the
capture that brings it to the next rotation. A fabric reset drops the request
with no load, and the core then captures the same transfer again; the
transfer therefore also carries the request of its load, and a capture whose
tag does not match its acknowledge counts no restart. That second case was
found by reading the first mend, before any layout ran.

Reset assertion
---------------

Both resets are asserted asynchronously. A transfer register has no reset
and loads through copies of its clock gate. When a reset fell a few hundred
picoseconds before a load edge, the group behind the transfer register was
partly cleared through its reset pins while some gate copies still latched
the load enable, and the reset's own clearing of the request made the far
side capture the mix. Neither the RTL bench nor sign-off's crossings check
can see this, so ``make reset-race`` and ``make eco-reset-race`` simulate the
routed netlist (``scripts/reset_race.sh``):

- netlist and slow-corner SDF from the routed database and its slow
  extraction (``scripts/reset_race.tcl``);
- each standard cell's largest rise and fall arc delay put on its output nets
  (``scripts/reset_race_netlist.py``), since Icarus ran for 15 minutes on
  the block's SDF without finishing its annotation; interconnect delays and
  the SRAM access times are left out, and no SRAM is read in the bench;
- the bench (``tests/reset_race_tb.sv``) commits a configuration and loads
  the status counters through their D pins, then for each offset asserts the
  fabric reset at a configuration load edge, or the core reset at a status
  load edge, from 3.0 ns before to 4.0 ns after the port clock edge in 5 ps
  steps. The core's captured configuration and the fabric's status must hold
  the snapshot or the reset values at every sample, except while their own
  reset clears them.

Sweeps in 100 ps steps, -3.0 to +4.0 ns:

.. list-table::
   :header-rows: 1

   * - netlist
     - configuration trials failed
     - status trials failed
   * - release 1.1 flow, base, final (rebuilt at 464b3e1)
     - 14 of 71, from -1.7 to -0.4 ns
     - 10 of 71, from -2.8 to -0.9 ns
   * - release 1.1 flow, ring-down ECO, final (rebuilt at 464b3e1)
     - 14 of 71, from -1.7 to -0.4 ns
     - 10 of 71, from -2.8 to -0.9 ns
   * - mended base, routed before post-route repair (18dd6a8)
     - 0 of 71
     - 0 of 71

A failing sample on the release 1.1 netlist: the core took configuration
``080082020`` against the snapshot ``5a7ee75a0`` (origin 0x7E5A, pitch 0x5AE7,
restart count 0, radius 0x15, probe bit order), and the fabric took status
``...0c3a51028`` against ``...0c3a55a3c``.

Mend. Every fabric register of the register file but the read strobe clears
on a reset that asserts at the first ``fabric_clk`` edge that sees
``fabric_rst_n`` low and releases with it. In the core, a third stage of the
reset synchronizer samples ``core_rst_n`` ahead of the reset tree, and the
status registers of the slice sequencer, the settle count, the status
request and its acknowledge synchronizer clear on the reset it registers.
The registered resets reach their registers as timed paths from a flop, and
the removal repair of the reset roots covers them
(``flow/reset_release.tcl``).

Not covered: interconnect delays, the fast corner, and metastability, which
a simulation cannot show. The third core stage relies on sampling the pin
before the reset tree clears any register behind it; the tree's insertion
delay makes this so in the layout, but no timing check states it.
