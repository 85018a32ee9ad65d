Integration notes
=================

These notes are for the chip level that instantiates ``volume_assembler``.
Ports and registers are in ``interface.rst``, and behaviour in
``plan.rst``.

Hand-off views
--------------

``make handoff`` writes the base revision's views into ``build/handoff/``,
and ``make eco-handoff`` the ring-down revision's into
``build/handoff_eco/``, under the same file names:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``volume_assembler.gds``
   * - abstract
     - ``volume_assembler.lef``
   * - netlist
     - ``volume_assembler.v`` (with scan, power pins omitted)
   * - timing
     - ``volume_assembler_slow.lib``, ``volume_assembler_fast.lib``,
       ``volume_assembler_typ.lib``, one session per corner
   * - parasitics
     - ``volume_assembler.spef`` per corner
   * - constraints
     - ``volume_assembler_func.sdc``, ``volume_assembler_shift.sdc``

The LEF and Liberty views of both revisions are also kept in
``handoff/base/`` and ``handoff/ring_down/``.

Placement and power
-------------------

- The block is a rectangle of about 3.44 x 2.22 mm, long east-west. Pins
  are on Metal2 and Metal3 at the die edge: ``line_in_`` and ``pass_in_``
  west, ``pass_out_`` and ``voxel_`` east, ``ahb_`` north, clocks, resets and
  scan south.
- Signals use Metal1 to Metal5 inside the block. TopMetal2 is free for the
  top level over the whole block.
- ``VDD`` and ``VSS`` are block pins on TopMetal1 stripes. The top level
  joins them from TopMetal2. The block is held to 3% static drop on each rail
  from its own pins, so the top level's own grid drop adds to that.

Clocks and resets
-----------------

- ``core_clk`` (100 MHz) and ``fabric_clk`` (66 MHz) are asynchronous. Both
  trees start at their south pins, and the Liberty views carry the insertion
  delay (rising edge, from the pin to the earliest and latest sink):

  .. list-table::
     :header-rows: 1

     * - clock, revision
       - slow
       - typical
       - fast
     * - ``core_clk``, base
       - 1.259 to 1.958 ns
       - 0.806 to 1.280 ns
       - 0.555 to 0.894 ns
     * - ``core_clk``, ring-down
       - 1.262 to 1.960 ns
       - 0.808 to 1.281 ns
       - 0.556 to 0.894 ns
     * - ``fabric_clk``, base
       - 0.890 to 1.131 ns
       - 0.573 to 0.729 ns
       - 0.400 to 0.503 ns
     * - ``fabric_clk``, ring-down
       - 0.898 to 1.151 ns
       - 0.578 to 0.737 ns
       - 0.404 to 0.508 ns

- At power-up, both resets stay low until each clock has had a rising edge.
- After power-up, ``core_rst_n`` may be asserted and released at any time.
  It is released inside the block through a two-stage synchronizer.
- ``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as
  AHB-Lite requires. The block times its recovery and removal against the
  same 6.7 ns budget as the bus. It may be asserted at any time and must
  stay low over at least one rising edge of ``fabric_clk``. The registers
  take it at that edge, and the read data is 0 from the assertion.
- A reset of either domain alone is allowed during traffic. The
  pass-through never resets.

Port budgets
------------

Each budget is counted from the mean clock arrival at the block's port
registers. Other ports, and every port in scan shift, get half the period.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - ``line_in_``
     - 4.0 ns
     - 4.0 ns
   * - ``pass_in_`` / ``pass_out_``
     - 5.0 ns
     - 5.5 ns
   * - ``voxel_``
     - 5.0 ns
     - 5.0 ns
   * - ``ahb_`` and ``fabric_rst_n``
     - 6.7 ns
     - 6.7 ns

Inputs are assumed to be driven by sg13g2_buf_4 and outputs to load 15 fF.

Test
----

- ``scan_mode`` high bypasses the core reset synchronizer, so the tester
  drives both resets directly. ``scan_en`` shifts every chain and opens every
  clock gate.
- Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``fabric_clk``.
  In shift mode both clocks run at 25 MHz.
- The SRAMs' BIST ports are tied off inside the block.

Software
--------

- Rendering is off after a fabric reset, from the first rotation that comes
  10 fabric cycles or more after its release. Software writes ``ORIGIN`` and
  ``PITCH`` and then sets ``COMMIT`` bit 0. The block applies the committed
  group at the next pair of frames, never within a pair.
- A new pullback is announced by a commit with ``COMMIT`` bit 1 set. The
  block then renders nothing for one pair and starts the new grid from the
  next pair's older frame.
- The voxel stream carries the slice position on ``voxel_tuser[15:0]`` and
  marks each slice's first and last beat, so the volume writer needs no
  register reads to place slices.

Ring-down revision
------------------

The ring-down revision has the same outline, pins, supply and clock tree
as the base revision, since it is made from the base's routed database by
the ECO stage. Software tells the revisions apart by ``ID``: 0x56410100 in
the base, 0x56410101 in the ring-down revision. The ring-down revision adds
the ``RING_DOWN`` register at 0x18 (``interface.rst``), whose radius is
committed with ``ORIGIN`` and ``PITCH`` and applied at the next pair of
frames. Radius 0, the reset value, gives the base revision's output. In
the base revision 0x18 reads as zero and ignores writes, so software
written for the ring-down revision runs on both.

The pass-through keeps its two-cycle latency in both revisions, and no
port timing changes. The timing views of each revision are written from its
own routed database and extraction (``runs/handoff.rst``).
