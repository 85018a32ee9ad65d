// Scan shift bench for the netlist written from a placed or routed database.
module scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD_NS = 40.0;
  localparam logic [0:15] PATTERN = 16'b1000_0000_1010_1010;   // walking 1, then alternating bits
  localparam int WINDOW = $bits(PATTERN) + 8;                   // the pattern and the zeros behind it

  function automatic logic stream(input int index);
    return (index >= 0 && index < $bits(PATTERN)) ? PATTERN[index] : 1'b0;
  endfunction

  // CLOCKS AND RESETS
  // Both resets see a falling edge and are released before the first clock
  // edge. Scan mode passes the core reset straight to the flops.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    #10;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #90;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  initial begin
    #200;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #210;
    forever #(PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // DUT
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  volume_assembler dut (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .line_in_valid       (1'b0),
    .line_in_ready       (),
    .line_in_data        (32'd0),
    .line_in_frame_start (1'b0),
    .line_in_line        (8'd0),
    .line_in_position    (16'd0),
    .pass_in_valid       (1'b0),
    .pass_in_data        (72'd0),
    .pass_out_valid      (),
    .pass_out_data       (),
    .voxel_tvalid        (),
    .voxel_tready        (1'b1),
    .voxel_tdata         (),
    .voxel_tlast         (),
    .voxel_tuser         (),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (),
    .ahb_hresp           (),
    .ahb_hrdata          (),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    int value;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = $value$plusargs($sformatf("length%0d=%%d", i), value) ? value : 0;
      if (length[i] > longest)
        longest = length[i];
    end
  end

  // SHIFT
  // Each chain shifts on its own clock. Inputs change and outputs are
  // compared at the falling edge, half a cycle away from the flops.
  int arrival [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];

  for (genvar i = 0; i < CHAINS; i++) begin : chain
    wire clock = (i < CORE_CHAINS) ? core_clk : fabric_clk;
    int edges = 0;

    initial begin
      arrival[i] = -1;
      compared[i] = 0;
      wrong[i] = 0;
      scan_in[i] = stream(0);
    end

    always @(negedge clock) begin
      int offset;
      edges++;
      offset = edges - length[i];
      if (arrival[i] < 0 && scan_out[i] === 1'b1)
        arrival[i] = edges;
      if (length[i] > 0 && offset >= 0 && offset < WINDOW) begin
        compared[i]++;
        if (scan_out[i] !== stream(offset))
          wrong[i]++;
      end
      scan_in[i] = stream(edges);
    end
  end

  // VERDICT
  int failures = 0;

  initial begin
    #300;
    #(PERIOD_NS * (longest + WINDOW + 4));
    for (int i = 0; i < CHAINS; i++) begin
      bit good;
      string clock_name;
      string seen;
      good = length[i] > 0 && arrival[i] == length[i] && compared[i] == WINDOW && wrong[i] == 0;
      clock_name = i < CORE_CHAINS ? "core_clk" : "fabric_clk";
      if (arrival[i] < 0)
        seen = "never";
      else
        seen = $sformatf("after %0d cycles", arrival[i]);
      $display("chain %0d on %0s: %0d flops in the database, pattern out %0s, %0d of %0d bits wrong: %0s",
               i, clock_name, length[i], seen, wrong[i], compared[i], good ? "PASS" : "FAIL");
      if (!good)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
