// Lag sweep of the drift estimate, seen at the ports of volume_assembler.
//
// With rendering off, the bench sends frame A of tests/cases 34 times, each
// time turned by another number of lines, so that the 33 consecutive pairs
// have every lag from -16 to +16 as their peak, the far ends first. After each
// pair it reads DRIFT over the AHB port and compares the estimate count, the
// peak lag and the offset with tests/drift_lags.svh, which
// model/make_drift_cases.py writes from the reference model. A pick that
// reads only some of the 33 accumulators, or reads them under the wrong lag,
// gives another lag for some pairs.
//
// The run ends with BENCH PASS or BENCH FAIL, and checks FRAMES at the end.
module drift_lags_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import volume_assembler_pkg::*;

`include "drift_lags.svh"

  localparam int FIRST_POSITION = 1000;
  localparam int POSITION_STEP = 100;
  localparam logic [11:0] ADDR_FRAMES = 12'h020;
  localparam logic [11:0] ADDR_DRIFT = 12'h024;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam real DRIVE_SKEW_NS = 1.0;
  // The estimate lands 8,448 / LANES + 72 cycles after a frame's last beat
  // (plan.rst, drift estimator); the bound leaves 400 cycles more.
  localparam int ESTIMATE_BOUND = (8448 + LANES - 1) / LANES + 400;
  localparam int STATUS_SETTLE = 64;            // fabric cycles for status to cross
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [31:0] UNLOADED = 32'hffff_ffff;

  // CLOCKS AND RESETS

  real core_period_ns = 10.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 10.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Both resets fall at 1 ns, so that asynchronous resets see an edge. Test
  // mode bypasses the core reset synchronizer until 2 ns, so that registers
  // behind a closed clock gate do not keep a random start in simulation.
  logic scan_mode = 1'b1;

  initial begin
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1;
    scan_mode = 1'b0;
  end

  int core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // DUT

  logic        line_in_valid = 1'b0;
  logic        line_in_ready;
  logic [31:0] line_in_data = '0;
  logic        line_in_frame_start = 1'b0;
  logic [7:0]  line_in_line = '0;
  logic [15:0] line_in_position = '0;
  logic        pass_out_valid;
  logic [71:0] pass_out_data;
  logic        voxel_tvalid;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [16:0] voxel_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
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
    .pass_in_valid       (1'b0),
    .pass_in_data        (72'h0),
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
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (SIZE_WORD),
    .ahb_hwdata          (32'h0),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_en             (1'b0),
    .scan_mode           (scan_mode),
    .scan_in             (8'h0),
    .scan_out            (scan_out)
  );

  // CHECKS

  int checks = 0;
  int errors = 0;
  int voxel_beats = 0;

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  always @(posedge core_clk)
    if (voxel_tvalid === 1'b1)
      voxel_beats++;

  always @(posedge core_clk)
    if (core_cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: still running after %0d core cycles", core_cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // LINE INPUT

  logic [31:0] frame_a [BEATS_PER_FRAME];
  int frames_sent = 0;

  // Inputs change a little after a core edge and never on one.
  task automatic send_beat(input logic [31:0] data, input logic start, input logic [7:0] line,
                           input logic [15:0] position);
    line_in_valid = 1'b1;
    line_in_data = data;
    line_in_frame_start = start;
    line_in_line = line;
    line_in_position = position;
    @(posedge core_clk);
    while (line_in_ready !== 1'b1)
      @(posedge core_clk);
    #DRIVE_SKEW_NS;
  endtask

  // Frame i is frame A turned by DRIFT_TURN[i] lines: its beat b is beat
  // b + 32 * turn of frame A, modulo the frame.
  task automatic send_frame(input int index);
    int shift = drift_turn(index) * BEATS_PER_LINE;
    for (int beat = 0; beat < BEATS_PER_FRAME; beat++)
      send_beat(frame_a[(beat + shift) % BEATS_PER_FRAME], beat == 0, 8'(beat / BEATS_PER_LINE),
                beat == 0 ? 16'(FIRST_POSITION + POSITION_STEP * index) : 16'($urandom));
    line_in_valid = 1'b0;
    frames_sent++;
  endtask

  // AHB READ

  // One read at a time: the address phase from one fabric edge to the next,
  // and hrdata taken 1 ns before the edge that ends the data phase.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge fabric_clk);
    #DRIVE_SKEW_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    @(posedge fabric_clk);
    #DRIVE_SKEW_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = 12'($urandom);
    #(FABRIC_PERIOD_NS - 2.0 * DRIVE_SKEW_NS);
    data = ahb_hrdata;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("read of 0x%03h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
  endtask

  task automatic expect_drift(input int pair);
    logic [31:0] value;
    logic [31:0] expected = drift_expected(pair);
    repeat (ESTIMATE_BOUND) @(posedge core_clk);
    repeat (STATUS_SETTLE) @(posedge fabric_clk);
    ahb_read(ADDR_DRIFT, value);
    check(value === expected,
          $sformatf("pair %0d, lag %0d: DRIFT reads %h (count %0d, lag %0d, offset %0d), expected %h (count %0d, lag %0d, offset %0d)",
                    pair, drift_lag(pair), value, value[31:16], $signed(value[13:8]), value[7:0],
                    expected, expected[31:16], $signed(expected[13:8]), expected[7:0]));
  endtask

  // MAIN

  initial begin
    logic [31:0] value;

    frame_a[0] = UNLOADED;
    frame_a[BEATS_PER_FRAME - 1] = UNLOADED;
    $readmemh("tests/cases/frame_a.hex", frame_a);
    if (frame_a[0] === UNLOADED || frame_a[BEATS_PER_FRAME - 1] === UNLOADED) begin
      $display("ERROR tests/cases/frame_a.hex is missing or short");
      errors++;
    end
    $display("drift lag sweep: %0d pairs, core period %0.2f ns, LANES %0d", DRIFT_PAIRS, core_period_ns, LANES);

    // Fabric first, then the core
    repeat (4) @(posedge fabric_clk);
    #DRIVE_SKEW_NS;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #DRIVE_SKEW_NS;

    // Each estimate is read while the next frame streams in.
    fork
      for (int index = 0; index <= DRIFT_PAIRS; index++)
        send_frame(index);
      for (int pair = 1; pair <= DRIFT_PAIRS; pair++) begin
        wait (frames_sent > pair);
        expect_drift(pair);
      end
    join

    ahb_read(ADDR_FRAMES, value);
    check(value === 32'(DRIFT_PAIRS + 1),
          $sformatf("FRAMES reads %h, expected %h", value, 32'(DRIFT_PAIRS + 1)));
    check(voxel_beats == 0, $sformatf("%0d voxel beats with rendering off", voxel_beats));

    $display("test drift_lags: %0d checks, %0d errors, %0d core cycles", checks, errors, core_cycle);
    if (errors == 0 && checks == 2 * DRIFT_PAIRS + 3)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
