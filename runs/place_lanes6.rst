Placement of the LANES=6 netlist
================================

The RTL of commit 095e687 with the flow that landed in a63900f, run through
synthesis, floorplan, scan replacement, power grid and placement
(timing-driven, routability-driven off, eight threads). Timing is at the
slow corner with ideal clocks, scan flops, clock gates, the 5% derates and
the uncertainty in.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 3,418.08 x 2,192.40 um, utilization 52.69%
   * - placed standard cells
     - 43,669 (31,289 logic cells at synthesis), 5,978 scan flops
   * - worst setup, core_clk
     - -0.460 ns (total -2.86 ns)
   * - worst setup, fabric_clk
     - +4.177 ns
   * - worst hold, fast, before repair
     - -0.53 ns

Every failing endpoint was a bank-select capture register, and the worst was
on the top row::

    7.532  v u_plane_ring.MACRO[3].u_sram.u_macro/A_DOUT[62]
    7.654  ^ _50097_/Y (sg13g2_inv_1)
    7.988  v _50099_/Y (sg13g2_o21ai_1)
    8.414  ^ _50100_/Y (sg13g2_inv_1)
    9.391  v _50125_/Y (sg13g2_nand4_1)       load 0.054 pF
    9.789  v place17101/X (sg13g2_buf_2)
    -0.460 slack (VIOLATED)

Synthesis had rebuilt the two-level lane mux in four levels (an earlier run
without the keep on the first-level nets gave nand2, o21ai, a221oi, nand2),
and the last gate drove about 300 um to a capture flop that the placer had
pulled towards the interpolator. The macro's access time leaves about 1.6 ns
for this path.

The fix is in the RTL, where it is cheap: ``bank_select`` now instantiates
one sg13g2_a22oi_1 per pair of adjacent lanes and one sg13g2_nand4_1 per bit,
so synthesis cannot restructure the mux. The result meets the placed mark of
-0.5 ns already, and the next run shows the effect of the fixed structure.

Not checked in this run: hold repair, the clock tree, routing and
extraction.
