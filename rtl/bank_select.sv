// Lane select of one macro's read word, built from kit cells in two levels.
module bank_select (
  input  logic [63:0] read_data,   // A_DOUT
  input  logic [7:0]  lane,        // one-hot, or zero for a zero sample
  output logic [7:0]  selected
);

  // The access time leaves about 1.6 ns after A_DOUT at the slow corner, so
  // the mux is fixed as one a22oi per pair of adjacent lanes, placed at the
  // pins, and a nand4 beside the capture flop. Synthesis would rebuild an
  // inferred mux in four levels.

  logic [3:0][7:0] pair_n;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : BIT
    for (genvar pair = 0; pair < 4; pair++) begin : PAIR
      sg13g2_a22oi_1 u_pair (
        .A1 (read_data[16 * pair + bit_index]),
        .A2 (lane[2 * pair]),
        .B1 (read_data[16 * pair + 8 + bit_index]),
        .B2 (lane[2 * pair + 1]),
        .Y  (pair_n[pair][bit_index])
      );
    end

    sg13g2_nand4_1 u_merge (
      .A (pair_n[0][bit_index]),
      .B (pair_n[1][bit_index]),
      .C (pair_n[2][bit_index]),
      .D (pair_n[3][bit_index]),
      .Y (selected[bit_index])
    );
  end

endmodule
