Volume assembler interface
==========================

This note gives what is seen at the ports and registers of
``volume_assembler``. The behaviour behind them is in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 66 MHz, asynchronous to the core
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, released through a synchronizer
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - AHB reset, active low, released synchronously by the system
   * - ``line_in_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``line_in_ready``
     - out
     - 1
     - core
     - the beat is taken when valid and ready are both high
   * - ``line_in_data``
     - in
     - 32
     - core
     - four samples, the lowest in bits 7:0
   * - ``line_in_frame_start``
     - in
     - 1
     - core
     - first beat of a frame
   * - ``line_in_line``
     - in
     - 8
     - core
     - line number of the beat
   * - ``line_in_position``
     - in
     - 16
     - core
     - pullback position, read on the first beat of a frame
   * - ``pass_in_valid``
     - in
     - 1
     - core
     - pass-through beat
   * - ``pass_in_data``
     - in
     - 72
     - core
     - pass-through data
   * - ``pass_out_valid``
     - out
     - 1
     - core
     - ``pass_in_valid`` two cycles later
   * - ``pass_out_data``
     - out
     - 72
     - core
     - ``pass_in_data`` two cycles later
   * - ``voxel_tvalid``
     - out
     - 1
     - core
     - AXI4-Stream valid
   * - ``voxel_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready
   * - ``voxel_tdata``
     - out
     - 32
     - core
     - four voxels, the lowest x in bits 7:0
   * - ``voxel_tlast``
     - out
     - 1
     - core
     - last beat of a slice
   * - ``voxel_tuser``
     - out
     - 17
     - core
     - bits 15:0 slice position, bit 16 first beat of a slice
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - always high: no wait states
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - always low (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, bits 6:0 core, bit 7 fabric
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL

Line input
----------

A beat is transferred in a cycle in which ``line_in_valid`` and
``line_in_ready`` are both high. The source may offer and withdraw beats
freely. Frame format, acceptance and rejection are in ``plan.rst``.
``line_in_ready`` is low during a core reset and from the cycle after the
last beat of an accepted frame until the pair rotates.

Pass-through
------------

``pass_out_valid`` and ``pass_out_data`` equal ``pass_in_valid`` and
``pass_in_data`` of exactly two ``core_clk`` cycles earlier, in every cycle,
through either reset. There is no flow control.

Voxel output
------------

AXI4-Stream with ``tvalid``, ``tready``, ``tdata``, ``tlast`` and ``tuser``.
Once ``voxel_tvalid`` is high it stays high, with the beat unchanged, until
``voxel_tready`` takes it. Stalling the output stalls the raster counter.
The line input waits only when a complete frame waits for a pair that the
stall keeps from finishing. A core reset drops the beats not yet taken.

AHB-Lite registers
------------------

The slave answers every transfer with no wait state and OKAY. Reads of an
unlisted address return 0 and writes to it, or to a read-only register, are
ignored. Bits that no table lists read 0 and ignore writes. Writes honour
``hsize`` and ``haddr[1:0]`` byte lanes. A read in the transfer after a
write to the same register returns the written value.
``ahb_hrdata`` is 0 in every cycle that is not the data phase of a read.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 31:0 identifier
     - 0x56410100
   * - 0x04
     - ``ORIGIN``
     - RW
     - 15:0 grid origin
     - 0
   * - 0x08
     - ``PITCH``
     - RW
     - 15:0 grid pitch, 0 means rendering off
     - 0
   * - 0x0C
     - ``COMMIT``
     - WO
     - bit 0 commit, bit 1 restart; reads 0
     -
   * - 0x10
     - ``COMMITTED``
     - RO
     - 15:0 committed origin, 31:16 committed pitch
     - 0
   * - 0x14
     - ``RESTART``
     - RO
     - 3:0 committed restart count
     - 0
   * - 0x20
     - ``FRAMES``
     - RO
     - 15:0 frames accepted, 31:16 frames rejected, since the core reset
     - 0
   * - 0x24
     - ``DRIFT``
     - RO
     - 7:0 offset of the newest estimated plane, 13:8 last peak lag (two's
       complement), 31:16 correlations completed since the core reset (the first frame counts none)
     - 0
   * - 0x28
     - ``SLICES``
     - RO
     - 15:0 slices started since the core reset, 31:16 position of the last
       one
     - 0
   * - 0x2C
     - ``FLAGS``
     - RO
     - bit 0 an empty pair was seen since the core reset, bit 1 a slice is
       rendering, 3:2 frames in the rendered pair (0 to 2), not counting a
       frame that waits for rotation
     - 0

Status registers (0x20 to 0x2C) show the core's state as last transferred,
at most 12 fabric cycles old while both domains run out of reset. Counters
wrap. A core reset clears every status field to 0.

A write to ``COMMIT`` with bit 0 set copies ``ORIGIN`` and ``PITCH`` into the
committed group in the same cycle. With bit 1 also set, the restart count
advances by one, and the core renders nothing in the pair that applies it and
starts afresh from that pair's newer frame. Every restart counts, however
many are committed between two rotations, so a count that has wrapped back to
its value still restarts. Bit 1 without bit 0 does nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB write to ``ORIGIN`` or ``PITCH`` while a transfer to the core is
       open
     - The register changes, the transfer does not. Only a commit reaches the
       core.
   * - commit while a transfer is open
     - The committed group changes at once. The transfer register keeps its
       data until the core acknowledges, then takes the new group in the
       next request.
   * - two commits before the core applies either
     - The core applies the later one at its next rotation.
   * - commit during a pair's slices
     - The pair finishes with its settings. The next rotation applies the
       new ones.
   * - frame start while slices of the old pair are rendering
     - The beat is taken if the fill plane is free. If an accepted frame
       already waits for rotation, ``line_in_ready`` is low and the beat
       waits.
   * - line beat while the fill plane is busy
     - As above: ``line_in_ready`` stays low until the rotation.
   * - profile write against the estimator's read of the same macro
     - The write goes first. The read waits one cycle.
   * - estimate of plane B not yet landed at rotation
     - The pair's first slice waits for it.
   * - a status read while the status transfer is open
     - Returns the previous complete status, never a mix.

Ring-down revision
------------------

The ring-down revision adds the ``RING_DOWN`` register and has its own
``ID``. Ports and all other registers are as above. In the base revision
0x18 is an unlisted address, so it reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 31:0 identifier
     - 0x56410101
   * - 0x18
     - ``RING_DOWN``
     - RW
     - 4:0 ring-down radius in samples (0 to 31), 12:8 committed radius
       (read-only)
     - 0

The radius is written through byte lane 0, so a byte or halfword write
that leaves out bits 7:0 does not change it. Bits 12:8 read the radius of
the committed group.

A write to ``COMMIT`` with bit 0 set copies the radius into the committed
group together with ``ORIGIN`` and ``PITCH``. The core applies it at its
next rotation, so a commit that changes only the radius while a pair renders
leaves that pair's slices as they were and takes effect in the next pair.
Samples below the applied radius read as zero before the blend
(``plan.rst``), and radius 0 gives the base revision's output.
