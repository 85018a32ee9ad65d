// Naming this file as the model of both macros turns on the bench's pin
// checks, which are compiled only where the models define this.
`define SRAM_PIN_MONITOR

package sram_pins_pkg;

  localparam int PLANE_MACROS = 12;
  localparam int PROFILE_MACROS = 2;
  localparam int MACROS = PLANE_MACROS + PROFILE_MACROS;

  // PIN SAMPLES

  // Each macro model writes its pins here at the falling clock edge, so the
  // bench reads them at the next rising edge with no race against the
  // registers that drive them, on the RTL and on the netlists alike.
  bit         bound [MACROS] = '{default: 1'b0};
  int         stray_binds = 0;
  logic       enable [MACROS];
  logic       write [MACROS];
  logic       read [MACROS];
  logic [9:0] address [MACROS];

  // Plane macros are MACRO[0] to MACRO[11] of the plane ring, profile macros
  // u_profile_0 and u_profile_1 of the drift estimator. Instance names are
  // kept through synthesis and the flow.
  function automatic int macro_index(input string path);
    string plane_key = "MACRO[";
    string profile_key = "u_profile_";
    for (int i = 0; i + plane_key.len() < path.len(); i++) begin
      if (path.substr(i, i + plane_key.len() - 1) == plane_key) begin
        int number = 0;
        int digits = 0;
        for (int j = i + plane_key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          number = 10 * number + (path[j] - "0");
          digits++;
        end
        return (digits > 0 && number < PLANE_MACROS) ? number : -1;
      end
      if (path.substr(i, i + profile_key.len() - 1) == profile_key) begin
        int number = path[i + profile_key.len()] - "0";
        return (number >= 0 && number < PROFILE_MACROS) ? PLANE_MACROS + number : -1;
      end
    end
    return -1;
  endfunction

endpackage

module sram_pin_monitor (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [9:0] address
);

  int index = -1;

  initial begin
    index = sram_pins_pkg::macro_index($sformatf("%m"));
    if (index < 0 || sram_pins_pkg::bound[index]) begin
      $display("ERROR SRAM pin monitor at %m has no macro of its own");
      sram_pins_pkg::stray_binds++;
      index = -1;
    end
    else
      sram_pins_pkg::bound[index] = 1'b1;
  end

  always @(negedge clock)
    if (index >= 0) begin
      sram_pins_pkg::enable[index] = enable;
      sram_pins_pkg::write[index] = write;
      sram_pins_pkg::read[index] = read;
      sram_pins_pkg::address[index] = address;
    end

endmodule

// The kit's functional model with the pin monitor beside it
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_pin_monitor u_pin_monitor (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
  );

endmodule

// The kit's functional model with the pin monitor beside it
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_pin_monitor u_pin_monitor (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address ({2'b00, A_ADDR})
  );

endmodule
