// Three planes of four SRAM banks with their address registers and bank selects.
module plane_ring (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  input  logic [1:0] fill_plane,
  input  logic plane_write_enable,
  input  logic [7:0] plane_write_line,
  input  logic [2:0] plane_write_word,
  input  logic [63:0] plane_write_even,
  input  logic [63:0] plane_write_odd,

  input  logic read_valid,
  input  logic [1:0] read_plane_a,
  input  logic [1:0] read_plane_b,
  input  logic [3:0][9:0] read_address_a,
  input  logic [3:0][9:0] read_address_b,
  input  logic [3:0][7:0] lane_select_a,
  input  logic [3:0][7:0] lane_select_b,

  output logic [11:0][7:0] bank_data
);

  localparam int PLANES = 3;
  localparam int BANKS = 4;

  // WRITE DATA
  // One copy of the write registers per plane, so that each copy can sit in
  // the channel that its macro row's pins face: rows 0 and 1 face channel A,
  // row 2 faces channel B. A single copy drove six macros in three rows, and
  // its nets climbed over the middle row. Each copy's clock opens only while
  // its own plane fills; the other planes' macros do not write then, so what
  // their data pins hold does not matter.

  logic [PLANES-1:0][63:0] write_even;
  logic [PLANES-1:0][63:0] write_odd;

  for (genvar plane = 0; plane < PLANES; plane++) begin : WRITE
    logic write_clock;

    clock_gate u_write_gate (
      .clock       (clock),
      .enable      (plane_write_enable & (fill_plane == 2'(plane))),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_even[plane] <= plane_write_even;
      write_odd[plane] <= plane_write_odd;
    end
  end

  // LANE SELECT STAGE

  logic [BANKS-1:0][7:0] lane_a;
  logic [BANKS-1:0][7:0] lane_b;

  always_ff @(posedge clock) begin
    lane_a <= lane_select_a;
    lane_b <= lane_select_b;
  end

  // MACROS

  for (genvar macro = 0; macro < PLANES * BANKS; macro++) begin : MACRO
    localparam int PLANE = macro / BANKS;
    localparam int BANK = macro % BANKS;

    logic fill_role;
    logic a_role;
    logic write_hit;
    logic read_a_hit;
    logic read_b_hit;

    assign fill_role = fill_plane == 2'(PLANE);
    assign a_role = read_plane_a == 2'(PLANE);
    assign write_hit = fill_role & plane_write_enable & (plane_write_line[0] == 1'(BANK >> 1));
    assign read_a_hit = ~fill_role & read_valid & a_role;
    assign read_b_hit = ~fill_role & read_valid & ~a_role & (read_plane_b == 2'(PLANE));

    // Address register

    logic enable;
    logic write;
    logic role_a;
    logic role_b;
    logic [9:0] address;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        role_a <= 1'b0;
        role_b <= 1'b0;
      end else begin
        enable <= write_hit | read_a_hit | read_b_hit;
        write <= write_hit;
        role_a <= read_a_hit;
        role_b <= read_b_hit;
      end
    end

    always_ff @(posedge clock) begin
      if (fill_role) begin
        address <= {plane_write_line[7:1], plane_write_word};
      end else if (a_role) begin
        address <= read_address_a[BANK];
      end else begin
        address <= read_address_b[BANK];
      end
    end

    // Macro read

    logic [63:0] read_data;

    sram_1024x64 u_sram (
      .clock      (clock),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (BANK % 2 == 0 ? write_even[PLANE] : write_odd[PLANE]),
      .read_data  (read_data)
    );

    // Bank select

    logic [7:0] lane;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        lane <= 8'd0;
      end else if (role_a) begin
        lane <= lane_a[BANK];
      end else if (role_b) begin
        lane <= lane_b[BANK];
      end else begin
        lane <= 8'd0;
      end
    end

    logic [7:0] selected;

    bank_select u_bank_select (
      .read_data (read_data),
      .lane      (lane),
      .selected  (selected)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_data[macro] <= 8'd0;
      end else begin
        bank_data[macro] <= selected;
      end
    end
  end

endmodule
