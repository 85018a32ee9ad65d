// Four-state bench that keeps the control outputs free of X and Z after reset.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam int CORE_CYCLES = 600;
  localparam int LINE_BEATS = 40;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ORIGIN = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00c;
  localparam logic [11:0] ADDR_COMMITTED = 12'h010;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Both resets fall after time zero, so that every asynchronous reset sees
  // an edge. The core reset is released between core edges and the fabric
  // reset at a fabric edge, as the system does.
  initial begin
    #2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (6) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    fabric_released <= 1'b1;
  end

  // DUT
  logic        line_in_valid = 1'b0;
  logic        line_in_ready;
  logic [31:0] line_in_data = '0;
  logic        line_in_frame_start = 1'b0;
  logic [7:0]  line_in_line = '0;
  logic [15:0] line_in_position = '0;
  logic        pass_in_valid = 1'b0;
  logic [71:0] pass_in_data = '0;
  logic        pass_out_valid;
  logic [71:0] pass_out_data;
  logic        voxel_tvalid;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [16:0] voxel_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  volume_assembler dut (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .line_in_valid       (line_in_valid),
    .line_in_ready       (line_in_ready),
    .line_in_data        (line_in_data),
    .line_in_frame_start (line_in_frame_start),
    .line_in_line        (line_in_line),
    .line_in_position    (line_in_position),
    .pass_in_valid       (pass_in_valid),
    .pass_in_data        (pass_in_data),
    .pass_out_valid      (pass_out_valid),
    .pass_out_data       (pass_out_data),
    .voxel_tvalid        (voxel_tvalid),
    .voxel_tready        (1'b1),
    .voxel_tdata         (voxel_tdata),
    .voxel_tlast         (voxel_tlast),
    .voxel_tuser         (voxel_tuser),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // X MONITOR
  // Outputs are sampled at the falling edge of their clock, from the first
  // rising edge after the reset's release on.
  int samples = 0;
  int unknown = 0;

  function automatic void expect_known(input string name, input logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("ERROR %0.2f ns: %s is %h", $realtime, name, value);
    end
  endfunction

  int core_edges = 0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_released)
      core_checking = 1'b1;
  end

  always @(posedge fabric_clk)
    if (fabric_released)
      fabric_checking = 1'b1;

  // The pass-through has no reset and is known two edges after its input.
  always @(negedge core_clk) begin
    if (core_checking) begin
      expect_known("line_in_ready", 32'(line_in_ready));
      expect_known("voxel_tvalid", 32'(voxel_tvalid));
      expect_known("voxel_tlast", 32'(voxel_tlast));
      expect_known("voxel_tuser", 32'(voxel_tuser));
      expect_known("scan_out", 32'(scan_out));
    end
    if (core_edges >= 2)
      expect_known("pass_out_valid", 32'(pass_out_valid));
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      expect_known("ahb_hreadyout", 32'(ahb_hreadyout));
      expect_known("ahb_hresp", 32'(ahb_hresp));
      expect_known("ahb_hrdata", ahb_hrdata);
    end
  end

  // PASS-THROUGH INPUT
  always @(posedge core_clk) begin
    pass_in_valid <= 1'($urandom);
    pass_in_data <= {8'($urandom), $urandom, $urandom};
  end

  // AHB-LITE
  // Single transfers with an idle cycle between them. Inputs change 1 ns
  // after a fabric edge.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'd0;
    @(posedge fabric_clk);
    read_data = ahb_hrdata;
    #1;
    ahb_hwdata = 32'd0;
  endtask

  // LINE INPUT
  // The first beats of a frame, each held until line_in_ready takes it
  int beats_taken = 0;

  task automatic send_beats(input int count);
    int waited = 0;
    @(posedge core_clk);
    #1;
    while (beats_taken < count && waited < 20 * count) begin
      line_in_valid = 1'b1;
      line_in_data = $urandom;
      line_in_frame_start = (beats_taken == 0);
      line_in_line = 8'(beats_taken / 32);
      line_in_position = 16'd1000;
      @(posedge core_clk);
      if (line_in_ready === 1'b1)
        beats_taken++;
      waited++;
      #1;
    end
    line_in_valid = 1'b0;
    line_in_frame_start = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] identifier;
  logic [31:0] committed;
  logic [31:0] ignored;
  logic [31:0] expected_identifier = 32'h5641_0100;  // +id=HEX for the ring-down revision

  initial begin
    void'($value$plusargs("id=%h", expected_identifier));
    wait (core_released && fabric_released);
    repeat (10) @(posedge fabric_clk);
    ahb_transfer(1'b0, ADDR_ID, 32'd0, identifier);
    ahb_transfer(1'b1, ADDR_ORIGIN, 32'd30, ignored);
    ahb_transfer(1'b1, ADDR_PITCH, 32'd100, ignored);
    ahb_transfer(1'b1, ADDR_COMMIT, 32'd1, ignored);
    ahb_transfer(1'b0, ADDR_COMMITTED, 32'd0, committed);
    send_beats(LINE_BEATS);
    while (core_edges < CORE_CYCLES)
      @(posedge core_clk);

    // VERDICT
    #(CORE_PERIOD_NS / 4.0);
    $display("xcheck: %0d samples, %0d with X or Z, %0d line beats taken, ID %h, COMMITTED %h",
             samples, unknown, beats_taken, identifier, committed);
    if (unknown == 0 && samples > 0 && beats_taken == LINE_BEATS && identifier === expected_identifier &&
        committed === 32'h0064_001e)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
