Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan later added
the cases D1 to D5. Each row gives the failing case, its severity, the fix
now in ``plan.rst`` (or the reason for none) and the test or run that covers
it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 60 fps the previous pair is done when frame n ends, so the pair
       rotates at once, but frame n's drift estimate lands about 1,000
       cycles later. The first rows of the pair's slices would use a stale
       offset for plane B.
     - serious
     - Each plane keeps its own offset with a valid flag. A pair's first
       slice starts only once plane B's offset is valid.
     - bench ``workload`` (every voxel of the first slice of a turned pair
       against the model)
   * - R2
     - Software writes origin, then pitch. A handshake that waits for a
       frame boundary either stalls the AHB for a frame or changes held
       data under an open request, and a setting taken mid-pair mixes two
       settings in one pair.
     - serious
     - Commit copies the group into committed registers. A continuous
       transfer sends held data that never changes under an open request.
       The core applies a snapshot only at a pair rotation. AHB never
       waits.
     - bench ``power_up``, ``registers``, ``fabric_reset``
   * - R3
     - Correlating one line per step takes ceil(33 / LANES) x 256 cycles,
       which is 21% late at 8 lanes and 45% late at 16.
     - moderate
     - ``LANES`` products a cycle in (line, lag) order, with 33 lag
       accumulators and a 33-entry window.
     - bench ``workload`` (first beat within ceil(8448 / LANES) + 400
       cycles of the frame's last beat)
   * - R4
     - A voxel at radius 127.5 reads s+1 = 128, whose word address wraps to
       sample 0, the bright ring-down echo, so the image edge gets a ring of
       ring-down.
     - moderate
     - Sample 128 and beyond reads as zero. The carry out of sample 127
       clears that lane select.
     - bench ``workload`` (frames with a bright sample 0, whole slice
       against the model)
   * - R5
     - With a synchronizer on the fabric reset, a write in the first cycle
       after release ends OKAY and is lost. A core reset that also clears
       the pass-through drops beats and breaks the two-cycle latency.
     - serious
     - ``fabric_rst_n`` is released synchronously by the system and has no
       synchronizer. The pass-through registers have no reset.
     - bench ``fabric_reset``, ``core_reset`` and the pass-through checker
       in every run, on the RTL and on both netlists (sign-off
       ``gatesim``); on the final netlist of the closing run
       ``signoff_release`` (f962692): ``gatesim`` passed, ``make xcheck``
       passed (no control output unknown after both resets) and ``make
       targets`` traced the pass-through's 73 bits through two registers at
       the west and east edges (``runs/signoff_release.rst``)
   * - R6
     - After a core reset, slices would blend a plane that was never
       written, and the first frame would be correlated against an
       unwritten profile, which spoils the running offset for good.
     - serious
     - Frames are counted from reset. The first frame takes offset 0
       without a correlation. Nothing renders until two frames are held.
     - bench ``core_reset``, ``power_up``
   * - R7
     - Pitch 0 loops for ever. Positions 100, 200, 150, 250 would render
       slices twice. A wrap from 65,500 to 20 would lose every slice
       between.
     - serious
     - One next-slice position that only advances, compared modulo 2^16.
       Pitch 0 is off. A pair with zB at or before zA renders nothing and
       sets a flag. The slice position is on ``voxel_tuser``.
     - bench ``sequence``, ``wrap``
   * - R8
     - The two profile macros sit outside the macro rows, where a grid that
       only covers the rows would leave their Metal4 supply pins open.
     - serious
     - A Metal5 macro grid over every SRAM instance, found by query.
     - CI flow (fails on an unconnected supply); sign-off ``macros``,
       ``grid`` and ``lvs`` on the routed block, all passed in the closing
       run ``signoff_release`` (f962692, ``runs/signoff_release.rst``)
   * - R9
     - At 18,000 cells a 52% core at 1.6:1 is narrower than a macro row
       with its gaps.
     - moderate
     - The macro row sets the least width and the height follows from 52%,
       so the aspect may rise a little above 1.6.
     - CI floorplan check (utilization and outline)
   * - R10
     - A capture flop at the macro's centre puts up to 381 um of wire
       (65 fF) on an A_DOUT pin, whose limit is 64 fF, and a repair buffer
       would be a third gate level in a 1.7 ns path.
     - moderate
     - The first AND-OR-invert level of the bank select sits at the pins.
     - bank-select path at placement and after the tree
       (``runs/place_bank_select.rst``, ``runs/clock_tree.rst``); sign-off
       ``electrical`` and ``slack``. Closing run ``signoff_release``
       (f962692): sign-off's capacitance items passed, and the worst setup
       path of the block at slow is the bank select, +0.248 ns from
       ``MACRO[3]``'s A_CLK into ``bank_data[27]``; on the flow's slow
       extraction the 768 plane-macro A_DOUT nets carry 13.5 fF at the
       median and 33.0 fF at most (``runs/signoff_release.rst``)
   * - R11
     - The locked cell limit of 60,000 is twice the planned 30,000, so a
       netlist of 90,000 cells would pass the size check.
     - moderate
     - None in the limits, which are locked. The planned size is held by
       setting ``LANES`` at the first synthesis and recording each count.
     - ``runs/`` synthesis records
   * - D1
     - The transfer register has no reset, so before the first commit the
       core could apply random settings, and a commit made while a request
       is open could be dropped or mixed with later writes.
     - serious
     - A commit is copied at once into committed registers that reset to
       rendering off. The unreset transfer register loads from them only
       when no request is open. The registers behind each transfer register
       and its handshake clear on a reset whose assertion is registered in
       their own domain, so no reset assertion can load a partly cleared
       group or move the transfer register while the far side captures it.
     - bench ``power_up``; ``make reset-race`` and ``make eco-reset-race``
       on the routed netlists
   * - D2
     - A second pullback that starts below the first one's last position
       renders nothing, or renders slices between unrelated frames.
     - serious
     - A restart count travels with the snapshot. The pair that applies a
       new count renders nothing, and the next pair starts afresh from its
       A frame.
     - bench ``restart``
   * - D3
     - A blank or flat frame gives 33 equal correlation sums. A search that
       keeps the first maximum returns lag -16 and turns the rest of the
       volume by 45 degrees.
     - serious
     - Equal maxima select the lag nearest zero, and the negative of two
       equally near.
     - bench ``flat``; model self-test
   * - D4
     - A core reset alone arrives while line 100 of a frame streams in. The
       source sees no reset and sends the rest of the frame, then a frame cut
       short and a frame whose first beat names line 1. Taken as frames,
       these would put a broken plane into the next pair, or give it a stale
       offset or a wrong frame count.
     - serious
     - The reset empties the core and counts frames afresh. A beat outside
       any frame is dropped and not counted. A frame cut short or with a
       wrong line number is consumed and rejected, and leaves no trace in the
       fill plane or the profile.
     - bench ``core_reset``: the reset falls at beat 3,216 (line 100) of
       frame B, and the rest of B, a frame of 1,000 beats and a frame
       starting at line 1 follow before A and B. ``FRAMES`` then reads 2
       accepted and 2 rejected, ``DRIFT`` reads lag +5 and offset 251, and
       the first 8,192 beats of the slice at 1,030 match ``slice_ab.hex``,
       all as the model gives them (``reset_`` lines of
       ``tests/cases/cases.txt``)
   * - D5
     - ``ORIGIN`` or ``PITCH`` is committed while a slice renders. Taken at
       once, the new pitch would move the remaining slices of the pair and
       the new origin would move the running grid.
     - moderate
     - The core applies a snapshot only at a rotation, so the pair in flight
       ends with its settings. A commit without a restart keeps the running
       grid: the new pitch steps on from the next position, and a new origin
       waits until ``started`` is cleared.
     - bench ``ring``: origin 0 and pitch 50 are committed during the slice
       at 1,030 of the pair (1,010, 1,100), which then renders no slice at
       1,080. The next pair renders 1,130 and 1,180, not the origin's 1,100
       and 1,150, as the model gives them (``commit_slices`` in
       ``tests/cases/cases.txt``), and the first 8,192 beats of the slices at
       1,030 and 1,130 match ``slice_ba.hex`` and ``slice_ab.hex``. Bench
       ``sequence`` commits pitch 50 during the pair (100, 200) and checks the
       positions 120, 180 and 240

Clock tree plan
---------------

The clock tree of the plan was reviewed before it is built, with stage
delays taken from the slow, typical and fast Liberty tables and the wire
model of the plan (2.49 ohm and 0.145 fF a micron).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The recomputed arrivals agree with the plan's table to 0.04 ns, and
       the latest register (a gated leaf of 6 registers in channel A, on a
       cluster 250 um from its tap) arrives at 2.63 ns at slow. A
       drift-estimator cluster one pitch (463 um) from its tap gives
       2.68 ns, and a leaf filled to 8 by the ECO 2.67 ns. The plan itself
       puts insertion 0.09 ns over the 2.5 ns target and leaves it there.
     - serious
     - None. The built tree placed its taps and clusters closer than the
       case assumes, and the latest register arrives at 2.025 ns on the
       routed block of ``signoff_release11``, without a double-width rule.
     - ``make targets`` (core_clk insertion delay at slow)
   * - C2
     - Skew is taken over registers and gate pins at slow. The earliest
       gate pin stands on a cluster beside its tap in channel B (2.33 ns) and
       the latest register is the case of C1 (2.63 ns), so the skew is 0.30 ns
       with nothing left for placement. Clusters one pitch from their tap
       give 0.35 ns, and leaves of 8 after the ECO 0.34 to 0.39 ns. The
       plan's 0.26 ns leaves out the channel offset (0.02 ns), the spread of
       the tap-to-cluster wire and the leaf load.
     - serious
     - None in the target, which counts gate pins by definition. The
       routed block of ``signoff_release11`` reads 0.591 ns over registers
       and gate pins and 0.487 ns over registers alone, and the miss stands
       in ``tb/pending``.
     - ``make targets`` (core_clk skew at slow)
   * - C3
     - The SRAM clock lead, taken at each capture register, spans 0.35 to
       0.49 ns at slow over leaf loads of 1 to 6 registers and tap-to-cluster
       wire of 0 to 250 um, and reaches 0.55 ns for a profile macro whose
       capture registers hang on clusters one pitch (463 um) from their tap.
       Both ends of the 0.45 +/- 0.1 ns window are reached within 4 ps,
       where the plan gives 0.44 to 0.48 ns.
     - minor
     - None, because the lead is judged as the mean over each macro's
       capture registers, which stays near 0.45 ns when they are spread as
       planned. The flow must watch the two profile macros, whose mean moves
       toward 0.55 ns when their clusters reach distant taps.
     - ``make targets`` (SRAM clock lead at slow)
   * - C4
     - The plan's slew figure holds for 6 registers (0.111 ns at typical
       behind either leaf cell with 50 um). A leaf that the ECO fills to 8
       reads 0.135 ns with 50 um of wire and 0.146 ns with 70 um, over the
       0.135 ns target.
     - moderate
     - The clock stage cuts leaves at 50 um. The ECO puts a new flop only
       on a leaf of its kind that stays at five loads or fewer with it, and
       chooses leaf and row place together: the free place nearest one of
       the leaf's pins, or a place held only by base logic cells, which
       legalization pushes aside, where that is 10 um nearer. The flop is
       locked there while the new logic is legalized.
     - ``make targets`` on the ECO's routed block (clock-pin slew at
       typical)
   * - C5
     - The fabric domain has clock gates (origin, pitch, committed,
       configuration transfer and status capture). Counted with the
       registers, each gate pin leads the registers behind it by the gate's
       stage, 0.26 ns at slow for 6 registers and 50 um (0.16 ns for one),
       so fabric skew is at least 0.26 ns against 0.2 ns however the tree
       is placed.
     - serious
     - None in the target, as for C2. The routed block reads 0.290 ns, and
       the miss stands in ``tb/pending``.
     - ``make targets`` (fabric_clk skew at slow)
   * - C6
     - SRAM input hold is worst at slow, not at fast. A 1024x64 macro holds
       ``A_DIN`` 1.01 to 1.04 ns after ``A_CLK`` at slow, against a lead of
       0.35 to 0.49 ns and a clock-to-output of 0.33 to 0.36 ns, so a
       write-data flop beside its macro is 0.16 to 0.36 ns short. At fast it
       is 0.01 to 0.13 ns short (hold 0.37 to 0.40 ns, lead 0.14 to
       0.21 ns, clock-to-output 0.14 to 0.15 ns). The plan names only the
       address and enable pins at fast.
     - moderate
     - State the slow figure. One sg13g2_dlygate4sd3_1 (0.60 ns at slow,
       0.27 ns at fast) per write-data pin covers both corners, about 800
       cells (12 x 64 and 2 x 16 pins) and 13,100 um2, which the area
       estimate of C7 must carry.
     - sign-off ``timing`` (hold at slow on ``A_DIN``)
   * - C7
     - Halving gives leaves of 6 or fewer, not of 6. The examples in
       the plan (a window gate of 85 leaves, write gates of 22) come to 4.7
       registers a leaf, so the 3,681 gated registers need about 780 gates
       (at least 691), not 650. The new tree then holds about 710 gate
       copies, 460 sg13g2_buf_1, 155 sg13g2_buf_8 and 115 sg13g2_buf_16
       (about 34,100 um2), against at least 965 buf_8 leaves (22,800 um2) in
       the builder's tree. The unpadded block read 829,565 um2 (54.09%), so
       the new tree lands near 840,900 um2, or 54.24%, over the 54% bound.
     - moderate
     - Not taken. The 50 um leaf span that clock-pin slew needed made
       1,332 gate copies, and the routed block reads 54.24%, which stands in
       ``tb/pending``.
     - ``make targets`` (routed utilization)
