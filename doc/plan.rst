Volume assembler specification
==============================

The volume assembler takes the log-compressed frames of an IVUS pullback and
renders evenly spaced 512x512 cross-section slices between each pair of
adjacent frames, one voxel per core clock. It is one flat hardened block,
``volume_assembler``, in IHP SG13G2. Twelve RM_IHPSG13_1P_1024x64_c2_bm_bist
macros hold three frames (the plane ring) and two
RM_IHPSG13_1P_256x16_c2_bm_bist macros hold the angular profiles of the drift
estimator. The chip carries one instance.

The frame geometry follows the reference IVUS back end (*Implementation of a
backend system for real-time intravascular ultrasound imaging*, sections 2.4
and 2.6): every line holds 8-bit log-compressed samples along one angle, and a
pixel is interpolated from the two lines that bracket it. Upstream logic
reduces each frame to 256 lines of 128 samples before it reaches this block.

Ports and registers are specified in ``interface.rst``. The reference model
(``model/volume_model.py``) follows this document bit for bit.

Throughput
----------

- A slice is 512 x 512 = 262,144 voxels. At one voxel a cycle it takes
  2.62 ms at 100 MHz.
- A frame pair at 60 fps lasts 100 MHz / 60 = 1,666,667 cycles. Four slices
  take 1,048,576 cycles, which is 63% of that.
- A frame is 32,768 samples, or 8,192 input beats of four samples.
- Output voxels are packed four to a 32-bit beat, so the output stream is busy
  one cycle in four when it is never stalled.

The testbench reports ``FIGURE slice_cycles N``, the cycles from the first to
the last output beat of one slice with ``voxel_tready`` held high. The limit
is 264,000. The ideal figure is 65,535 x 4 = 262,140.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - line writer
     - ``line_writer``
     - accepts beats, checks frame and line order, assembles 64-bit bank
       words, writes the fill plane, sums each line into the profile
   * - plane ring
     - ``plane_ring``
     - twelve macros as three planes of four banks, with the address
       registers and the bank select beside every macro
   * - drift estimator
     - ``drift_estimator``
     - correlates the new profile with the previous one over +/-16 lines,
       picks the peak
   * - coordinate generator
     - ``coordinate_generator``
     - raster count, octant fold, CORDIC vectoring, unfold, rotation per
       plane, bank addresses and fractions
   * - interpolator
     - ``interpolator``
     - bank and plane crossbar, bilinear within each plane, blend between
       planes
   * - voxel output
     - ``voxel_output``
     - packs four voxels a beat, output FIFO, AXI4-Stream
   * - slice sequencer
     - ``slice_sequencer``
     - plane roles, rotation offsets, slice positions and weights
   * - register file
     - ``register_file``
     - AHB-Lite registers, configuration and status transfer between clocks
   * - pass-through
     - ``pass_through``
     - two register stages on the 72-bit line stream

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_1024x64``,
``sram_256x16``, ``clock_gate``, ``sync_bit`` and ``reset_sync``. Sizes that
several units share (``LANES`` among them) are in ``volume_assembler_pkg``.

Frames and the line writer
--------------------------

A frame is 8,192 beats. Beat ``i`` of a frame carries line ``i / 32`` and
samples ``4 (i mod 32)`` to ``4 (i mod 32) + 3``, the lowest sample in bits
7:0. A frame is accepted when its first beat has ``line_in_frame_start`` set,
no later beat has it set, and every beat's ``line_in_line`` equals ``i / 32``.
The frame's pullback position is ``line_in_position`` on its first beat, and
is ignored on the others.

- A beat with ``line_in_frame_start`` set always starts a new frame. A frame
  that was still in progress is cut short and counted as rejected.
- A frame with a wrong line number is still consumed to its 8,192nd beat (or
  to the next frame start) and then counted as rejected.
- A beat outside any frame is dropped and not counted.
- A rejected frame leaves no trace: the fill plane stays the fill plane, its
  profile is not correlated, and the next frame overwrites both.

The writer collects 16 samples of a line (four beats) and writes two 64-bit
words into the fill plane in one cycle: the eight even samples into bank
``{line[0], 0}`` and the eight odd samples into bank ``{line[0], 1}``.

The profile of a frame is the sum of the 128 samples of each line (15 bits,
held as a 16-bit word). The writer writes line ``l``'s sum to profile address
``l`` once the line's last beat has been accepted.

``line_in_ready`` is low during a core reset and while a complete accepted
frame waits for its plane to join the rendered pair. It rises in the cycle
after the rotation (below) frees the next fill plane. At the ports, it rises
within 8 cycles of the frame's last beat, or before the last beat of the
rendered pair's last slice is taken if that comes later.

Memories and the bank scheme
----------------------------

A plane holds one frame: 256 lines x 128 samples x 8 bits is four 1024x64
macros.

- Bank = ``{line[0], sample[0]}``, so the four samples around a voxel,
  (l, s), (l, s+1), (l+1, s) and (l+1, s+1), always lie in four different
  banks. Line l+1 wraps from 255 to 0.
- Word address = ``{line[7:1], sample[6:4]}``, and the sample sits in lane
  ``sample[3:1]`` (bits ``8 lane + 7`` to ``8 lane``) of the 64-bit word.
- Each bank gets its own address every cycle, since s+1 can carry into the
  next word.
- Writes are whole words. ``A_BM`` is tied high, the BIST pins are tied off,
  and ``A_DLY`` is tied to 1.
- Sample 128 and beyond reads as zero: a carry of s+1 out of sample 127
  clears that bank's lane select and never wraps to sample 0.

The two 256x16 profile macros hold the profiles of the previous and the
current accepted frame, and swap roles when a frame is accepted.

The macro pins follow these rules in every cycle after a core reset. The
bench checks them on the pins of all fourteen macros, which the macro models
in ``tb/sram_models.sv`` record, so the same checks run on the RTL and on the
netlists. They are compiled in only where the sign-off configuration names
that file as the model of both macros.

- An enabled macro either reads or writes: ``A_MEN`` is high exactly when
  one of ``A_WEN`` and ``A_REN`` is, and the two are never high together.
- The four banks of a plane are read in the same cycles, and so are the two
  planes of the pair, since every voxel needs four samples of each. A cycle
  reads no plane macro or eight.
- A write stores the even and odd words of one line in one cycle, to banks
  ``{line[0], 0}`` and ``{line[0], 1}`` of the fill plane at one address.
  No other plane writes in that cycle.
- A plane is never read while it fills, that is from the write of line 0
  (banks 0 and 1, word address 0) to the write of line 255 (banks 2 and 3,
  word address 1023), nor in a cycle in which it writes.

Plane roles and rotation
------------------------

Two planes, A (older) and B (newer), are read while the third (F) fills.
Frames are counted from the core reset. After reset the fill plane is plane 0,
no plane is held, and nothing renders.

When a frame is accepted, its plane becomes pending. The pair rotates when a
plane is pending and the current pair has finished its slices (or renders
none): the pair becomes (B, pending) and the old A becomes the fill plane.
Rotation frees ``line_in_ready`` again. Until two frames are held, a rotation
renders nothing, so no unwritten plane or profile is ever read.

The pair is finished when the last voxel of its last slice has been read from
the macros. The old A plane is written only after that.

Drift estimator
---------------

Let ``P`` be the profile of the newly accepted frame and ``Q`` that of the
previous accepted frame. For every lag ``k`` from -16 to +16 the estimator
computes

``C(k) = sum over l = 0..255 of P[l] x Q[(l + k) mod 256]``

exactly (38 bits). The peak lag is the ``k`` with the largest ``C(k)``. Equal
maxima select the lag nearest zero, and the negative one of two equally near
lags, so a flat or all-zero profile gives lag 0.

Each plane keeps an 8-bit rotation offset and a valid flag. The first frame
after a core reset takes offset 0 at once, without a correlation. For every
later accepted frame the offset is ``(previous offset - peak lag) mod 256``,
where the previous offset is that of the last accepted frame; the plane's
flag is set when the estimate lands. A frame whose content is the previous
frame turned so that ``P[l] = Q[(l + 5) mod 256]`` gives lag +5.

The estimator reads ``Q`` once, in line order, and keeps a 33-entry window
of ``P`` and one accumulator per lag. It takes ``LANES`` products each cycle
in (line, lag) order, so the estimate lands about ``8,448 / LANES`` cycles
after the frame's last beat. The next frame's profile overwrites ``Q`` one
word per line (at most one word in 32 cycles) behind the estimator, which
stays ahead. When the writer and the estimator want the same profile macro in
one cycle, the write goes first and the read waits a cycle.

Bound for the testbench: the first beat of a pair's first slice leaves
within ``ceil(8448 / LANES) + 400`` cycles of the last beat of the pair's
newer frame, when that frame completes a pair that is free to render and the
output is not stalled.

Lag sweep: ``make drift-lags`` runs ``tests/drift_lags_tb.sv`` on the RTL.
With rendering off it sends frame A of ``tests/cases`` 34 times, turned so
that the 33 consecutive pairs have every lag from -16 to +16 as their peak,
+16 and -16 first, and reads ``DRIFT`` after each estimate. The expected
count, lag and offset of each pair are in ``tests/drift_lags.svh``, which
``model/make_drift_cases.py`` writes from the reference model; the
generator stops if a pair's peak is not its turn or is tied. The peak pick
meets the lags in an order set by ``LANES``, so this is the check that
every accumulator is read under its own lag. ``make eco-drift-lags`` runs
the sweep on the ring-down revision's RTL.

Slice sequencing
----------------

Configuration reaches the core as a snapshot of ``origin`` and ``pitch``
(``interface.rst``), with a flag that is set when at least one restart was
committed since the previous snapshot. The core keeps a restart pending from
the snapshot that brings it until the next rotation, so no restart is lost
however many are committed between two rotations. The core applies the
latest snapshot it has received at each rotation, before the pair's first
slice, so one pair never mixes two settings. A ``pitch`` of 0 means
rendering is off.

The sequencer keeps one next-slice position ``next``, which only advances,
and a flag ``started``. Positions are 16-bit and compared modulo 2^16, which
holds for steps under 32,768. ``signed(d)`` below reads ``d mod 2^16`` as a
16-bit two's-complement number. At each rotation, with ``zA`` and ``zB`` the
positions of the A and B frames:

1. If fewer than two frames are held, nothing renders.
2. If a restart has reached the core since the previous rotation,
   ``started`` is cleared and nothing renders in this pair. The next pair
   then starts afresh from its A frame, which is this pair's B.
3. If ``pitch`` is 0, ``started`` is cleared and nothing renders.
4. If ``signed(zB - zA) <= 0``, nothing renders and the status flag
   ``empty_pair`` is set.
5. Otherwise let ``ref = next`` if ``started``, else ``origin``. If
   ``d = signed(zA - ref) > 0``, ``next = zA + ((pitch - (d mod pitch)) mod
   pitch)``, the first grid position at or after ``zA``; else
   ``next = ref``. ``started`` is set.
6. While ``(next - zA) mod 2^16 < zB - zA``, a slice is rendered at
   ``z = next`` and ``next`` advances by ``pitch``.

Notes on these steps:

- Every rotation takes the pending restart, also while fewer than two
  frames are held, so a restart committed before the first frame after a
  core reset is accepted has no effect. A core reset clears the pending
  restart.
- An empty pair (step 4) leaves ``next`` and ``started`` unchanged. A pair
  stopped by step 2 or 3 does not set ``empty_pair``.
- A commit without a restart keeps the running grid, so a new ``origin``
  takes effect once ``started`` has been cleared (by pitch 0, a restart or a
  core reset).
- A ``pitch`` of 32,768 or more is outside the range for which the steps
  hold.

The first slice of a pair starts only once plane B's offset is valid. A
slice's weight is ``w = floor(256 (z - zA) / (zB - zA))`` (0 to 255), from a
sequential divider before the slice starts. With ``voxel_tready`` high, the
output is idle for at most 30 cycles between two slices of a pair.

Voxel computation
-----------------

Every step is integer arithmetic. ``>>`` is an arithmetic shift (floor).

Raster and fold. Voxel (x, y), x and y from 0 to 511, has ``u = 2x - 511``
and ``v = 511 - 2y`` (odd, half-voxel units, v up). ``swap = |v| > |u|``,
``a = max(|u|, |v|)`` and ``b = min(|u|, |v|)``.

CORDIC vectoring, 12 iterations. ``X = 8a``, ``Y = 8b``, ``Z = 0``. For
``i`` from 0 to 11: if ``Y >= 0`` then ``X, Y, Z = X + (Y >> i),
Y - (X >> i), Z + T[i]``, else ``X - (Y >> i), Y + (X >> i), Z - T[i]``,
where every right-hand side uses the old X and Y and

``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``

(``atan(2^-i)`` in units of 1/65,536 of a turn). Then

- octant angle ``phi = min(max((Z + 8) >> 4, 0), 512)``, in 1/16 line,
- radius ``r = (X x 19898 + 32768) >> 16``, in 1/16 sample. The constant is
  ``2^16 x 0.5 / K`` with the CORDIC gain K = 1.64676, so it takes the gain
  and the scale of 4 half-voxels to a sample.

Unfold, in 1/16 line (4,096 to the turn, counter-clockwise from +u):

.. list-table::
   :header-rows: 1

   * - quadrant
     - not swapped
     - swapped
   * - u > 0, v > 0
     - phi
     - 1024 - phi
   * - u < 0, v > 0
     - 2048 - phi
     - 1024 + phi
   * - u < 0, v < 0
     - 2048 + phi
     - 3072 - phi
   * - u > 0, v < 0
     - 4096 - phi
     - 3072 + phi

The result ``theta`` is taken modulo 4,096.

Rotation and addresses, for each plane P of the pair with offset ``o``:
``lambda = (theta + 16 o) mod 4096``, line ``l = lambda >> 4``, line fraction
``fl = lambda & 15``, sample ``s = r >> 4``, sample fraction ``fs = r & 15``.

Samples. ``S(l, s)`` is plane P's sample, or 0 when ``s >= 128``.
``v00 = S(l, s)``, ``v01 = S(l, s + 1)``, ``v10 = S(l', s)``,
``v11 = S(l', s + 1)`` with ``l' = (l + 1) mod 256``.

Bilinear within a plane:

- ``a0 = v00 (16 - fs) + v01 fs`` and ``a1 = v10 (16 - fs) + v11 fs``,
- ``p = a0 (16 - fl) + a1 fl`` (0 to 65,280).

Blend between planes: ``voxel = (pA (256 - w) + pB w + 32768) >> 16``.

Output
------

A slice is 65,536 beats in raster order: beat ``k = 128 y + j`` holds the
voxels ``x = 4j`` to ``4j + 3`` of row ``y``, the lowest x in bits 7:0.
``voxel_tlast`` marks beat 65,535, ``voxel_tuser[15:0]`` carries the slice
position on every beat, and ``voxel_tuser[16]`` marks beat 0. The raster
counter issues a voxel only when the output FIFO has room for every voxel in
flight, so no stage between the macros and the FIFO ever stalls.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - uncertainty (hold, setup)
   * - core
     - ``core_clk``
     - 10.0 ns
     - 40 ns
     - 0.05 ns, 0.3 ns
   * - fabric
     - ``fabric_clk``
     - 15.15 ns
     - 40 ns
     - 0.05 ns, 0.45 ns

The two clocks are asynchronous. Both resets are active low and asserted
asynchronously.

- ``core_rst_n`` is released through a two-stage synchronizer. A core reset
  alone empties the core: no plane is held, frames are counted afresh, every
  offset is invalid, ``started`` is cleared, the output FIFO is emptied and a
  slice in flight ends without ``voxel_tlast``. ``line_in_ready`` and
  ``voxel_tvalid`` are low from the reset's assertion until the cycle after
  the synchronized release. The fabric registers keep their values, status
  reads return the last status transferred, and after the reset the core
  takes the fabric's latest committed settings within 12 fabric cycles of
  the release, always before its first rotation.
- ``fabric_rst_n`` is the AHB reset, which the system releases synchronously
  to ``fabric_clk``, so the fabric domain has no synchronizer. A fabric reset
  alone returns every register to its reset value. Once the reset is
  released, this commits rendering off (``pitch`` 0) to the core, which
  applies it at its next rotation, and slices already under way finish. A
  rotation while the reset is held applies the last complete snapshot that
  the core received. An access in the first cycle after the release is
  taken.
- The pass-through registers have no reset, so neither reset interrupts the
  stream or its two-cycle latency.
- No port accepts a transfer while the logic behind it is in reset.

Configuration and status cross by request and acknowledge, with toggling
request and acknowledge bits each passed through a two-stage ``sync_bit``.
A commit copies the configuration group at once into committed registers,
which reset to rendering off. A transfer register, with no reset, is loaded
from them only when no request is open, and holds still while one is open. A
new request is opened whenever none is, so the core converges on the latest
commit. The configuration transfer also carries the request of its load, so
that a transfer taken again after a fabric reset, which drops the request
with no load, brings no second restart.

A transfer register must never load from a group that a reset is clearing,
and the far side must never capture one while it changes. The registers that
feed each transfer register, its settle count, its request and the
synchronizer of its acknowledge therefore clear on a reset whose assertion
is registered at the first clock edge of their domain that sees it. They
clear in one timed cycle together with the load enable, and are released
with the domain's reset. In the fabric domain this covers every register
but the read strobe, which stays on ``fabric_rst_n`` so that the read data
is 0 from the assertion. In the core domain it covers the status registers,
and a third stage of the core reset synchronizer samples ``core_rst_n``
ahead of the reset tree, so it has seen the assertion before any register
that the tree clears can pass a cleared value on. A commit reaches the core within 10 fabric cycles of the end of its
data phase. An AHB access never waits on the core domain. Status crosses the
same way in the other direction.

Every register is a scan flop. Clock gates are sg13g2_slgcp_1 with the test
enable on ``scan_en``. There are eight chains, seven on ``core_clk`` and one
on ``fabric_clk``, on ``scan_in[7:0]`` and ``scan_out[7:0]``, and
``scan_mode`` makes the core reset synchronizer transparent so that the
tester drives every reset directly. The scan ports stand in the RTL with the
outputs tied low until stitching.

Size and the lane count
-----------------------

The number of correlation lanes, ``LANES`` (4 to 16), is the sizing
parameter. It was set at the first synthesis to come nearest the planned
30,000 cells, counted as the size check counts them (logic cells, with
buffers, ties and macros aside):

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
   * - 5
     - 28,667
   * - 6
     - 30,537
   * - 8
     - 34,501
   * - 16
     - 49,268

Each lane is a 15 x 15 multiplier with its accumulate path, about 1,950
cells, so ``LANES = 6``. The drift estimate then lands 8,448 / 6 + 72 =
1,480 cycles after a frame's last beat. The record is in
``runs/synth_lanes.rst``.

Floorplan
---------

The macros are 784.48 x 336.46 um with every signal pin on Metal2 along one
long edge. Metal1 to Metal4 are blocked over them.

- Outline. Utilization is (macro area + standard-cell area) / core area,
  52%. The macro row sets the least width: four macros, two 60 um column
  gaps, a 120 um central spine and 20 um at each edge give 3,418.08 um. The
  height then follows from 52% at the synthesized cell area with every flop
  counted as its scan twin: 3,223,608 um2 of macros and 670,355 um2 of cells
  give 7.49 mm2, so the core is 3,418.08 x 2,192.40 um (aspect 1.56).
- Macros. Three rows of four, one plane to a row. The top row holds plane 0
  in R0 with its pins facing down. The middle (plane 1) and bottom (plane 2)
  rows are mirrored (MX) so that their pins face up.
- Channel A lies between the top and middle rows. It holds the bank selects
  of those eight macros, the coordinate generator and interpolator in the
  middle, the voxel output at the east end and the register file at the foot
  of the spine.
- Channel B lies between the middle and bottom rows. It holds the bank
  selects of the bottom row, the line writer and the drift estimator with its
  two 256x16 macros at the west end, and the pass-through along its length.
- Pins. ``line_in_`` and ``pass_in_`` on the west edge and ``pass_out_`` on
  the east edge, all within channel B. ``voxel_`` on the east edge within
  channel A. ``ahb_`` on the north edge over the spine, and clocks, resets and
  scan on the south edge under the spine.
- Power. Metal1 rails and TopMetal1 stripes over the whole core, plus a
  Metal5 grid over every SRAM instance, found by query, that straps its
  Metal4 supply pins. ``VDDARRAY!`` joins ``VDD``. Block supply pins are on
  TopMetal1. Signals stay on Metal1 to Metal5, and TopMetal2 is left to the
  top level. The static drop limit of 3% per rail is the block's share.
- Clock. One tree per clock from a root buffer beside its south pin. The
  core clock's trunk runs up the spine and branches into a balanced binary
  tree in each channel, out to 64 taps at equal depth. Every register is one
  clock gate or one leaf buffer below a cluster buffer on a tap. Macro clock
  pins hang on the tree one level above the taps, so that they lead their
  capture flops by a planned margin (below).

Clock tree
~~~~~~~~~~

Every register of a clock sees the same stages from its port: the root, the
trunk and channel tree down to a tap, a cluster buffer near its registers,
and a leaf driver beside them. The leaf driver of a gated register is its
clock gate, and that of an ungated register is a buffer, so gated and
ungated registers pass the same number of stages and the same cells up to
the last one. The tree is built by the flow's own clock stage, which places
every buffer and connects every pin (``flow/cts.tcl``). No balancing or
padding follows it.

Skew is taken over register clock pins and clock-gate pins together. A gate
therefore stands exactly one stage above its registers, and drives them
itself. A gate pin arrives one leaf stage before the registers behind it,
which sets the skew floor of the tree.

The delays below are the Liberty tables of the slow and fast corners, with
the flow's clock wire model (2.49 ohm and 0.145 fF a micron, capacitance
scaled by 1.12 at slow and 0.88 at fast) and the input slew of each stage
carried down the tree. Arrival is at the loads of each level, from the
clock port, for channel A (channel B is 15 ps earlier).

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - wire to each load (um)
     - arrival, slow (ns)
     - arrival, fast (ns)
   * - root
     - sg13g2_buf_16
     - beside the clock pin
     - 554
     - 0.22
     - 0.14
   * - spine repeater
     - sg13g2_buf_16
     - spine, halfway up
     - 554
     - 0.51
     - 0.32
   * - spine
     - sg13g2_buf_16
     - spine, midway between the channel centres
     - 455
     - 0.79
     - 0.48
   * - channel
     - sg13g2_buf_16
     - spine, channel centre
     - 854
     - 1.22
     - 0.74
   * - first split
     - sg13g2_buf_16
     - channel centre +/- 854.5 um
     - 427
     - 1.56
     - 0.93
   * - second split
     - sg13g2_buf_16
     - previous +/- 427.3 um
     - 214
     - 1.76
     - 1.03
   * - third split
     - sg13g2_buf_16
     - previous +/- 213.6 um
     - 107 + 161 (A), 107 + 126 (B)
     - 1.97
     - 1.13
   * - tap
     - sg13g2_buf_16
     - tap point
     - up to 250, at most 8 loads
     - 2.17
     - 1.22
   * - cluster
     - sg13g2_buf_8
     - centroid of its leaf drivers
     - up to 60, at most 8 loads
     - 2.35
     - 1.29
   * - leaf
     - sg13g2_slgcp_1 or sg13g2_buf_1
     - beside its registers
     - about 50 over at most 6 registers
     - 2.59 (gated), 2.55
     - 1.39 (gated), 1.37

Taps and pitch:

- The core's width (3,418.08 um) is cut into 16 columns of 213.6 um, with a
  tap at the middle of each, so the three splits halve the channel three
  times and the last one drives an H of four taps.
- Each channel has two tap rows, a quarter of its height either side of
  its centre: y = 492.1 and 743.4 um in channel B (366.5 to 869.0 um), and
  y = 1,366.1 and 1,687.4 um in channel A (1,205.5 to 1,848.0 um).
- That gives 64 taps with at most 8 cluster buffers each, for about 1,400
  leaves of core_clk. A cluster buffer joins the nearest tap with room,
  nearest pairs first. Where the drift estimator packs about 2,000
  registers into 0.2 mm2, its clusters reach taps more than one pitch
  away.

Clusters and leaves:

- A leaf holds at most 6 registers, so that the ring-down ECO can add a
  flop to a leaf under the kit's fanout limit of 8. Leaves are cut from
  each gate's registers, and from the ungated registers of a clock, by
  halving the set along its wider side until every part fits.
- A leaf spans at most 50 um (half-perimeter). Its driver is a one-strength
  cell, and on the routed block six registers over 70 to 100 um slewed
  0.15 to 0.18 ns at typical, against 150 ps. A part that is too wide is cut
  again at its largest gap, and an outlying register gets a leaf of its
  own. An ungated leaf that a spare flop stretches past 50 um takes a
  buf_2.
- A clock gate with more registers than one leaf is split in the flow: each
  further leaf gets a copy of the gate (sg13g2_slgcp_1) on the same CLK,
  GATE and SCE nets. Gates have 30 to 510 registers, so the 76 gates of the
  netlist become 1,332 at the 50 um span (run ``signoff_release11``). The copies of one gate
  share its enable and scan enable nets, which are buffered before setup
  repair.
- Up to 8 leaf drivers, gated and ungated alike, share a cluster buffer, and
  a cluster spans at most 300 um.
- A spare flop (``spare_*_flop_*``) never forms a leaf on its own, so that it
  is timed like the registers it may replace.

The ungated leaf buffer is sg13g2_buf_1, the cell nearest the gate at the
same load. With 80 ps of input slew and 0.02 pF of load the gate takes
0.233 ns at slow and 0.109 ns at fast, and sg13g2_buf_1 0.194 ns and
0.092 ns. Both rise by about 4.4 ns a picofarad of load, so gated registers
stay 40 ps behind ungated ones at slow and 17 ps at fast, whatever the size
of the leaf. At typical, 6 registers and 50 um of wire give a clock-pin slew
of 0.11 ns behind either cell. The ring-down ECO puts each new flop on a
leaf of its kind (a copy of its clock gate, or a buf_1 leaf of its clock)
that stays at five loads or fewer with it, in the row place nearest one of
that leaf's pins, and locks it there while the new logic is legalized.

Fast and slow corners track because every register path has the same cell
at every level and, down to the tap, the same wire. What does not track is
the wire from a tap to its cluster buffers (up to 0.03 ns at slow, about
0.8 times that at fast, against 0.45 times for a cell) and the gate against
its buffer.

SRAM clocks:

- Each SRAM's clock pin is driven by an sg13g2_buf_16 of its own. It hangs
  on the net one level above the leaf of the channel tree, the third split
  that feeds the tap serving most of the SRAM's capture registers, and
  stands beside the tap of that net nearest the clock pin. A split net then
  has at most 4 taps and 4 SRAM buffers.
- The registers arrive 0.62 ns after that net at slow (tap 0.20, cluster
  0.18, leaf 0.22 to 0.24 ns), and ``A_CLK`` 0.15 ns after it (the buffer
  and up to 200 um of wire to a 3.8 fF pin). The lead is 0.44 to 0.48 ns at
  slow, inside 0.45 +/- 0.1 ns, and 0.17 to 0.19 ns at fast.
- The macros hold their inputs 0.33 to 0.39 ns after ``A_CLK`` at fast, and a
  flop's clock-to-output is 0.14 to 0.17 ns there, so address and enable
  pins whose flops stand beside the macro remain about 0.05 to 0.1 ns short
  at fast. Hold repair covers them. The lead cannot grow at fast without
  leaving its window at slow, because it is made of cells.

Estimated figures at slow: insertion 2.59 ns at the latest register, gate
pins 0.26 ns ahead of the latest register, and 0.04 ns between gated and
ungated leaves. The insertion estimate is 0.09 ns over the 2.5 ns target.
The costliest stage is the channel net, 854 um each way, which takes
0.43 ns with its buffer.

The fabric clock's tree is the same from the tap down. Its registers all
lie in the register file at the foot of the spine, so its root drives a
repeater every 600 um or less up the spine (three on this floorplan) to as
many taps as its clusters need, one here.

After the tree the stage reads the SDC again with propagated clocks, repairs
setup with the scan pins held and hold with them free, delays the core reset
release where its removal is short, and legalizes. No later stage sizes or
buffers a clock net.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at slow, 1.08 V, 125 C
   * - macro ``A_CLK`` to ``A_DOUT``
     - 7.35 ns, 7.72 ns with the 5% derate
   * - ``A_DOUT`` through the bank select to its capture flop
     - 10 - 7.72 - 0.3 (uncertainty) - 0.37 (setup) = 1.6 ns less skew, so
       two gate levels, the first at the pins
   * - bank select to interpolator
     - one full cycle for up to 2.5 mm
   * - address register to macro input
     - setup is easy, hold needs up to 1.05 ns at slow and 0.41 ns at fast
   * - pass-through
     - stage 1 at the west edge, stage 2 at the east edge, 3.4 mm in one
       cycle
   * - correlator
     - each lane's multiply and its accumulate in separate stages

Placed timing at slow, with scan flops, clock gates, OCV and uncertainty in,
must come within 5% of the period (-0.5 ns) before the RTL freezes.

Implementation flow
-------------------

Synthesis runs in OpenROAD-flow-scripts (``ABC_AREA = 1``); every later stage
is a Tcl script of the project that saves a database:

- floorplan (outline above, macros, pins, taps), scan (eight chains: seven
  on ``core_clk``, one on ``fabric_clk``), power grid;
- placement: the 20 um slots between the macros and the core's edges are
  blocked, then global placement with the drift estimator fenced into
  channel B (the fence is removed before legalization,
  ``flow/fence.tcl``), bank-select and pass-through placement,
  scan stitching by location, spares, and design-rule repair with 20% slew
  and capacitance margins;
- clock trees, with the SRAM clock pins hung on the register tree beside
  their capture flops, then setup and hold repair;
- routing: global route, repair on placement estimates (0.1 ns setup and
  0.08 ns hold margin), antenna diodes, detailed route;
- post-route repair, two rounds by default (``ECO_ROUNDS=1`` for one),
  the second on a fresh extraction: extraction with the kit's rules, each
  corner scaled as sign-off scales it, then clock-driver sizing, heavy-net
  buffering (SRAM input pins held to 0.5 ns of slew at slow) and hold
  delay cells chosen one by one on those parasitics (SRAM input pins held
  to 0.2 ns of hold slack, other endpoints to 30 ps), with unchanged cells
  locked and only changed nets rerouted, and nets whose extraction shows a
  pin off the route routed again;
- fill, database, DEF and GDS.

The flow's wire estimates use the technology LEF's cut resistance and the
sign-off corners' capacitance scaling (``flow/rc.tcl``). Placement
estimates come within 2% of the extraction's total capacitance, but read
long nets up to half light, which is why design rules and hold are settled
on the extraction (``runs/eco.rst``).

RTL freeze
----------

The RTL is frozen at commit a63900f. The first whole sign-off run of the
routed block found no miss whose cause lies in the RTL
(``runs/signoff_first.rst``). From then on an RTL change needs a reason from
a report, a review or a failing test. Two have been made: the plane ring's
write-data copies per plane (7b82c71), and the restart flag with the
registered reset assertions of the transfer logic (d56f53d and 18dd6a8),
which a new run of the base revision and of its ring-down ECO lays out. The outline derived above
(3,418.08 x 2,192.40 um) is fixed in the flow settings from the freeze on,
and the placed cell area at the freeze, 708,681 um2, gives 52.56%.

Ring-down revision
------------------

The ring-down revision blanks the ring-down echo around the catheter. It is
made later as an ECO on the routed database of the base revision, so it
changes as little logic as it can. Its RTL is ``rtl/`` with
``eco/ring_down.patch`` applied, which ``make eco-rtl`` builds in
``build/eco/rtl/``. ``rtl/`` stays the base revision.

We add a ring-down radius ``r`` of 0 to 31 samples, a 5-bit field of the
``RING_DOWN`` register (``interface.rst``). It follows the same commit rule
as ``origin`` and ``pitch``:

- A commit copies it into the committed group, and it reaches the core in
  the configuration snapshot with ``origin``, ``pitch`` and ``restart``.
- The core applies it at each rotation, before the pair's first slice, so
  one pair never mixes two radii.
- A commit that changes only the radius keeps the running grid and takes
  effect at the next rotation. The pair under way finishes with its radius.
- A fabric reset commits radius 0, and after a core reset the core applies
  the latest committed radius as it does the other settings.

The base revision has no such field and reads the radius as zero.

In the ring-down revision ``S(l, s)`` is plane P's sample, or 0 when
``s < r`` or ``s >= 128``. This holds in both planes and at all four taps of
the bilinear footprint, and each tap is judged by its own sample index, so
the taps at ``s`` (``v00``, ``v10``) and at ``s + 1`` (``v01``, ``v11``) may
differ:

- A voxel with ``s <= r - 2`` reads four zero taps, and both plane values
  are 0.
- A voxel with ``s = r - 1`` reads zero at its taps on sample ``r - 1`` and
  the frame at its taps on sample ``r``, so it rises with ``fs`` from 0.
- A voxel with ``s >= r`` reads all four taps as the base revision does.
  The taps at sample ``r`` and ``r + 1`` are read as is, and the tap at
  ``r - 1`` reads zero.

With ``r = 0`` no sample lies below the radius, and the output equals the
base revision's bit for bit.

The zero is made the way sample 128 reads zero (design review R4), by a
cleared lane select:

- The coordinate generator compares each bank's sample with ``r`` in the
  cycle that forms the lane selects. Even banks hold sample ``2h`` and odd
  banks sample ``2h + 1``, where ``h`` is the bank's sample half, so two
  compares serve all four banks and both planes. The results are registered
  beside ``read_lane_select``.
- The plane ring's lane select stage loads a zero lane select for a bank
  whose result is set. The per-macro ``lane`` register then holds zero, and
  the bank select gives 0 for that bank a cycle later.
- The compare is made a stage ahead of the bank select, so ``A_DOUT`` meets
  the same two gate levels as before and its budget is unchanged.

The revision adds 27 flops: the radius, its committed copy and its transfer
bits on ``fabric_clk`` (15), and the core's captured and applied radius and
the two compare results on ``core_clk`` (12). The radius register has an
enable and no clock gate of its own, since the routed block has no spare
clock gate. The spare sites placed by the flow hold four ``fabric_clk``
flops, so the ECO needs 11 more flops on that clock than the register
file's spare site offers.

The ``ID`` register tells the revisions apart. It reads 0x56410100 in the
base revision and 0x56410101 in the ring-down revision.

The bench ``tb/ring_down_tb.sv`` runs on the patched copy through
``signoff/volume_assembler_eco.toml``, whose design file is
``eco/design.json``, after ``make eco-rtl``. Each slice is compared beat for
beat with the model (``tests/cases/README.rst``):

- radius 0, never written, against ``slice_ab.hex``,
- radius 1, 16 and 31 against the ring-down cases of ``slice_ab``, radius 16
  with ``voxel_tready`` stalls and gaps in the line input,
- scenario R1, where the radius alone changes from 16 to 31 while the first
  slice renders,
- radius 31 committed before a core reset and applied after it,
- radius 31 after stray beats, a frame with a wrong line number and a frame
  cut short.

A register run reads ``RING_DOWN``, ``ID`` and ``RESTART`` back through byte
lanes, commits and a fabric reset, and a drift run checks ``DRIFT`` over the
base bench's profile sequence with rendering off. Every run also checks the
SRAM pin rules on all fourteen macros, the quiet outputs in core reset, the
bus response and the idle read data. The bench catches the mutant bars
without the base bench, as a release run requires.
