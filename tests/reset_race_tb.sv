// Reset assertions swept across the loads of both transfer registers, on a routed netlist with its delays.
module reset_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam logic [11:0] ADDR_ORIGIN = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00c;
  localparam logic [11:0] ADDR_RING_DOWN = 12'h018;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [63:0] COUNTERS = 64'h9669_6996_c3a5_5a3c;   // slices, estimates, rejected, accepted
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // DUT
  logic        line_in_ready;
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
    .line_in_valid       (1'b0),
    .line_in_ready       (line_in_ready),
    .line_in_data        (32'd0),
    .line_in_frame_start (1'b0),
    .line_in_line        (8'd0),
    .line_in_position    (16'd0),
    .pass_in_valid       (1'b0),
    .pass_in_data        (72'd0),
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
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  `include "probes.svh"

  // SWEEP
  int start_ps = -2500;
  int end_ps = 2500;
  int step_ps = 5;
  string direction = "both";
  int trials = 0;
  int failures = 0;
  int failed_trials = 0;
  int failed_first_ps = 0;
  int failed_last_ps = 0;
  int trial_failures = 0;

  // Inputs change 5 ns after the port edge, clear of every register's clock.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    #5;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);
    #5;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge fabric_clk);
    #5;
  endtask

  task automatic commit_settings();
    ahb_write(ADDR_RING_DOWN, 32'h0000_0015);
    ahb_write(ADDR_ORIGIN, 32'h0000_7e5a);
    ahb_write(ADDR_PITCH, 32'h0000_5ae7);
    ahb_write(ADDR_COMMIT, 32'h0000_0001);
  endtask

  // Far-side values: the snapshot and the reset values. A side is not judged
  // while its own reset clears it.
  logic [CONFIG_BITS-1:0] config_snapshot = '0;
  logic [97:0]            status_snapshot = '0;
  bit                     watching = 1'b0;
  int                     trial_offset_ps = 0;
  string                  trial_kind = "";

  always @(posedge core_clk) begin
    #6;
    if (watching && core_rst_n && probe_config !== config_snapshot && probe_config !== '0) begin
      failures++;
      trial_failures++;
      if (failures <= REPORT_LIMIT)
        $display("FAIL: %s offset %0d ps: core configuration %h, snapshot %h", trial_kind, trial_offset_ps,
                 probe_config, config_snapshot);
    end
  end

  always @(posedge fabric_clk) begin
    #8;
    if (watching && fabric_rst_n && probe_status !== status_snapshot && probe_status !== '0) begin
      failures++;
      trial_failures++;
      if (failures <= REPORT_LIMIT)
        $display("FAIL: %s offset %0d ps: fabric status %h, snapshot %h", trial_kind, trial_offset_ps,
                 probe_status, status_snapshot);
    end
  end

  // The next edge of the clock loads the transfer register when its request
  // and the synchronized acknowledge agree. Returns the time of that edge.
  task automatic next_config_load(output realtime load_edge);
    int waited = 0;
    forever begin
      @(posedge fabric_clk);
      load_edge = $realtime + FABRIC_PERIOD_NS;
      #8;
      if (probe_config_request === probe_config_acknowledge_synced)
        return;
      if (++waited > 40) begin
        $display("FAIL: no configuration load in 40 fabric cycles");
        failures++;
        return;
      end
    end
  endtask

  task automatic next_status_load(output realtime load_edge);
    int waited = 0;
    forever begin
      @(posedge core_clk);
      load_edge = $realtime + CORE_PERIOD_NS;
      #6;
      if (probe_status_request === probe_status_acknowledge_synced)
        return;
      if (++waited > 60) begin
        $display("FAIL: no status load in 60 core cycles");
        failures++;
        return;
      end
    end
  endtask

  task automatic wait_config(input logic [CONFIG_BITS-1:0] value);
    repeat (200) begin
      @(posedge core_clk);
      #6;
      if (probe_config === value)
        return;
    end
    $display("FAIL: the core configuration never reached %h (%h)", value, probe_config);
    $finish;
  endtask

  task automatic wait_status(input logic [97:0] value);
    repeat (200) begin
      @(posedge fabric_clk);
      #8;
      if (probe_status === value)
        return;
    end
    $display("FAIL: the fabric status never reached %h (%h)", value, probe_status);
    $finish;
  endtask

  // Loads the status counters through their D pins at one core edge
  task automatic load_counters();
    @(posedge core_clk);
    #6;
    force_status_counters();
    @(posedge core_clk);
    #4;
    release_status_counters();
  endtask

  realtime load_edge;

  task automatic close_trial();
    if (trial_failures > 0) begin
      if (failed_trials == 0)
        failed_first_ps = trial_offset_ps;
      failed_last_ps = trial_offset_ps;
      failed_trials++;
      $display("failed trial: %s offset %0d ps", trial_kind, trial_offset_ps);
    end
    trial_failures = 0;
    trials++;
  endtask

  initial begin
    void'($value$plusargs("start_ps=%d", start_ps));
    void'($value$plusargs("end_ps=%d", end_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("direction=%s", direction));

    // Power-on reset, then the snapshots that the sweeps start from
    repeat (8) @(posedge fabric_clk);
    #5;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    commit_settings();
    repeat (40) @(posedge core_clk);
    #6;
    config_snapshot = probe_config;
    if (config_snapshot === '0 || $isunknown(config_snapshot)) begin
      $display("FAIL: the committed settings did not reach the core (%h)", config_snapshot);
      $finish;
    end
    load_counters();
    repeat (40) @(posedge fabric_clk);
    #8;
    status_snapshot = probe_status;
    if (status_snapshot === '0 || $isunknown(status_snapshot)) begin
      $display("FAIL: the loaded counters did not reach the fabric (%h)", status_snapshot);
      $finish;
    end
    $display("configuration snapshot %h, status snapshot %h", config_snapshot, status_snapshot);
    watching = 1'b1;

    // FABRIC RESET ACROSS CONFIGURATION LOADS
    trial_kind = "fabric reset";
    for (int offset = start_ps; offset <= end_ps && direction != "status"; offset += step_ps) begin
      next_config_load(load_edge);
      trial_offset_ps = offset;
      #(load_edge + offset / 1000.0 - $realtime);
      fabric_rst_n = 1'b0;
      repeat (6) @(posedge fabric_clk);
      #5;
      fabric_rst_n = 1'b1;
      commit_settings();
      wait_config(config_snapshot);
      close_trial();
    end

    // CORE RESET ACROSS STATUS LOADS
    trial_kind = "core reset";
    for (int offset = start_ps; offset <= end_ps && direction != "config"; offset += step_ps) begin
      next_status_load(load_edge);
      trial_offset_ps = offset;
      #(load_edge + offset / 1000.0 - $realtime);
      core_rst_n = 1'b0;
      repeat (10) @(posedge core_clk);
      #3;
      core_rst_n = 1'b1;
      wait_status('0);
      load_counters();
      wait_status(status_snapshot);
      close_trial();
    end

    watching = 1'b0;
    if (failures == 0)
      $display("RESET RACE PASS: %0d trials (%s), offsets %0d to %0d ps in steps of %0d ps", trials, direction,
               start_ps, end_ps, step_ps);
    else
      $display("RESET RACE FAIL: %0d of %0d trials (%s) failed, offsets %0d to %0d ps, %0d failing samples",
               failed_trials, trials, direction, failed_first_ps, failed_last_ps, failures);
    $finish;
  end

endmodule
