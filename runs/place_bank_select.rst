Placement of the kit-cell bank select
=====================================

The first placement of the kit-cell bank select met timing with ideal
clocks (worst core_clk slack +0.132 ns at slow), but the capture flops of
five macros had been pulled towards the interpolator. Their distance from
the macro's A_CLK pin was 430 um to 1.67 mm, where the plan wants them beside
the macro. The pair gates sat at the pins as intended (59 um from their
A_DOUT pins on average). A far capture flop makes the bank-select path
depend on a long buffered wire and puts the macro's clock leaf away from the
flops that it must be balanced with.

Cause and fix
-------------

The timing-driven placer treats the capture flop like any other register
and draws it towards its many loads in the interpolator. We tried a fence
region per macro first, but the placer's rebuffering then stopped on the
core reset net::

    [CRITICAL RSZ-2008] buffering pin _50098_/X: wire step options empty

The placement stage now moves each macro's merge gates and capture flops
after global placement to the middle of its pin edge, under A_CLK, and the
chains are stitched afterwards (``flow/bank_select.tcl``). The first try of
this moved the placer's buffers behind the pair gates along with the merge
gates. Two of them then sat in series beside the capture flop and cost
0.47 ns, and the worst bank select fell to -0.380 ns. The pass-through
stage 2, moved to the east edge by ``flow/pass_through.tcl``, kept its
buffers in the west, so its output ran across the die and back
(-0.601 ns). The buffers behind the pair gates are now removed before the
move and repair buffers the short wires afresh. The pass-through buffers
go to the edge with their flops.

Result
------

Worst setup slack at slow with ideal clocks, and the largest distance of
a capture flop from its macro's A_CLK pin:

.. list-table::
   :header-rows: 1

   * - macro
     - slack before (ns)
     - slack after (ns)
     - flop distance before (um)
     - flop distance after (um)
   * - MACRO[0]
     - 0.132
     - 0.656
     - 658
     - 51
   * - MACRO[2]
     - 0.552
     - 0.592
     - 431
     - 51
   * - MACRO[3]
     - 0.137
     - 0.651
     - 1,042
     - 51
   * - MACRO[7]
     - 0.443
     - 0.580
     - 488
     - 59
   * - MACRO[11]
     - 0.201
     - 0.606
     - 1,674
     - 51
   * - worst of all twelve
     - 0.132
     - 0.555
     - 1,674
     - 59

The bank-select path is now two gate levels with nothing between them::

    7.561  v u_plane_ring.MACRO[4].u_sram.u_macro/A_DOUT[63]
    8.138  ^ u_plane_ring.MACRO[4].u_bank_select.BIT[7].PAIR[3].u_pair/Y (sg13g2_a22oi_1)   load 0.051 pF
    8.681  v u_plane_ring.MACRO[4].u_bank_select.BIT[7].u_merge/Y (sg13g2_nand4_1)
    0.555  slack (MET)

The a22oi on the outer lane pairs drives up to 350 um to the merge gate,
which costs about 0.6 ns. That wire is inherent in a merge gate at the
macro's centre and stays the largest part of the path after the clock tree.

Not checked in this run: the clock tree and routing.
