module volume_assembler_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import volume_assembler_pkg::*;

  // CASE VALUES

  // From tests/cases/cases.txt
  localparam int POSITION_A = 1000;
  localparam int POSITION_B = 1100;
  localparam int PAIR_ORIGIN = 30;
  localparam int PAIR_PITCH = 100;
  localparam int PAIR_SLICE_Z = 1030;
  localparam logic [31:0] PAIR_FRAMES = 32'h0000_0002;
  localparam logic [31:0] PAIR_DRIFT = 32'h0001_05fb;
  localparam logic [31:0] PAIR_SLICES = 32'h0406_0001;
  localparam int PEAK_LAG = 5;
  localparam int OFFSET_B = 251;

  // Plane ring case
  localparam int RING_POSITIONS [4] = '{1000, 1010, 1100, 1200};
  localparam int RING_FIRST_Z = 1030;
  localparam int RING_SECOND_Z = 1130;

  // Core reset at line 100 of frame B
  localparam int RESET_BEAT = 3216;
  localparam int CUT_BEATS = 1000;
  localparam logic [31:0] RESET_FRAMES = 32'h0002_0002;

  // Commit during the ring's first slice
  localparam int LATE_ORIGIN = 0;
  localparam int LATE_PITCH = 50;
  localparam int LATE_THIRD_Z = 1180;

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ORIGIN = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00c;
  localparam logic [11:0] ADDR_COMMITTED = 12'h010;
  localparam logic [11:0] ADDR_RESTART = 12'h014;
  localparam logic [11:0] ADDR_FRAMES = 12'h020;
  localparam logic [11:0] ADDR_DRIFT = 12'h024;
  localparam logic [11:0] ADDR_SLICES = 12'h028;
  localparam logic [11:0] ADDR_FLAGS = 12'h02c;
  localparam logic [31:0] ID_VALUE = 32'h5641_0100;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // BENCH LIMITS

  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam int FIRST_BEAT_BOUND = (8448 + LANES - 1) / LANES + 400;
  localparam int STATUS_SETTLE = 64;            // fabric cycles for status to cross
  localparam int READY_RELEASE_BOUND = 4;       // core edges from core reset release to the first beat
  localparam int ROTATION_WAIT_BOUND = 64;      // core cycles a frame may wait for a rotation that renders nothing
  localparam int SLICE_TIMEOUT = 300000;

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

  // Fabric clock, unrelated phase
  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Both resets fall at 1 ns, so that asynchronous resets see an edge. Test
  // mode bypasses the core reset synchronizer until 2 ns, because a
  // synchronizer that starts at 0 would never pass an edge on, and registers
  // behind a closed clock gate would keep their random start in simulation.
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
  logic        pass_in_valid = 1'b0;
  logic [71:0] pass_in_data = '0;
  logic        pass_out_valid;
  logic [71:0] pass_out_data;
  logic        voxel_tvalid;
  logic        voxel_tready = 1'b0;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [16:0] voxel_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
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
    .voxel_tready        (voxel_tready),
    .voxel_tdata         (voxel_tdata),
    .voxel_tlast         (voxel_tlast),
    .voxel_tuser         (voxel_tuser),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CHECK ACCOUNTING

  typedef enum int {
    CHECK_PASS_THROUGH,
    CHECK_STREAM_HOLD,
    CHECK_RESET_QUIET,
    CHECK_BUS_RESPONSE,
    CHECK_BUS_IDLE_DATA,
    CHECK_SLICE_FRAMING,
    CHECK_SLICE_CONTENT,
    CHECK_SLICE_POSITION,
    CHECK_SLICE_COUNT,
    CHECK_SLICE_LATENCY,
    CHECK_SLICE_DROP,
    CHECK_REGISTER,
    CHECK_DRIFT,
    CHECK_FRAMES,
    CHECK_FLAGS,
    CHECK_SLICES,
    CHECK_LINE_FLOW,
    CHECK_READY_RELEASE,
    CHECK_NO_OUTPUT,
    CHECK_SRAM_ACCESS,
    CHECK_SRAM_PLANES,
    CHECK_KINDS
  } check_kind_t;

  int check_total [CHECK_KINDS];
  bit check_planned [CHECK_KINDS];
  int error_total = 0;
  string test_name = "workload";

  initial begin
    for (int k = 0; k < CHECK_KINDS; k++) begin
      check_total[k] = 0;
      check_planned[k] = 1'b0;
    end
  end

  function automatic bit check(input check_kind_t kind, input bit condition);
    check_total[kind]++;
    if (!condition)
      error_total++;
    return condition;
  endfunction

  function automatic void note(input string text);
    if (error_total <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void plan(input check_kind_t kind);
    check_planned[kind] = 1'b1;
  endfunction

  // The verdict is printed between edges, so that no monitor prints after it.
  task automatic finish_run();
    int total = 0;
    bit missing = 1'b0;
    @(posedge core_clk);
    #(core_period_ns * 0.25);
    for (int k = 0; k < CHECK_KINDS; k++) begin
      check_kind_t kind = check_kind_t'(k);
      total += check_total[k];
      if (check_planned[k] || check_total[k] > 0)
        $display("checks %-22s %0d", kind.name(), check_total[k]);
      if (check_planned[k] && check_total[k] == 0) begin
        $display("ERROR planned check %s never ran", kind.name());
        missing = 1'b1;
      end
    end
    $display("test %s: %0d checks, %0d errors, %0d core cycles", test_name, total, error_total, core_cycle);
    if (error_total == 0 && !missing)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG

  int watchdog_cycles = 50000;

  always @(posedge core_clk)
    if (core_cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d core cycles", test_name, core_cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // PASS-THROUGH

  // The stages have no reset. The check starts once three inputs have been driven.
  logic        pass_valid_history [3];
  logic [71:0] pass_data_history [3];
  int pass_driven = 0;

  always @(posedge core_clk) begin
    logic [71:0] data;
    if (pass_driven >= 3) begin
      if (!check(CHECK_PASS_THROUGH, pass_out_valid === pass_valid_history[2] && pass_out_data === pass_data_history[2]))
        note($sformatf("pass_out %b %h, expected %b %h", pass_out_valid, pass_out_data,
                       pass_valid_history[2], pass_data_history[2]));
    end
    else
      pass_driven++;

    data = {8'($urandom), $urandom, $urandom};
    pass_valid_history[2] = pass_valid_history[1];
    pass_data_history[2] = pass_data_history[1];
    pass_valid_history[1] = pass_valid_history[0];
    pass_data_history[1] = pass_data_history[0];
    pass_valid_history[0] = $urandom_range(1);
    pass_data_history[0] = data;
    pass_in_valid <= pass_valid_history[0];
    pass_in_data <= data;
  end

  // RESET BEHAVIOUR

  // The first edge of the power-on reset is not judged, because a flop whose reset saw no edge acts on it.
  int core_reset_edges = 0;
  int core_release_edges = 100;
  int core_release_cycle = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    else if (core_release_edges < 100)
      core_release_edges++;

    if (core_reset_edges >= 2 && core_release_edges <= 2) begin
      if (!check(CHECK_RESET_QUIET, line_in_ready === 1'b0 && voxel_tvalid === 1'b0))
        note($sformatf("line_in_ready %b voxel_tvalid %b during core reset (release edge %0d)",
                       line_in_ready, voxel_tvalid, core_release_edges));
    end
  end

  // SRAM PINS

  // The pins sampled by the macro models of tb/sram_models.sv are judged from
  // the same edge as the reset check, in reset too.
`ifdef SRAM_PIN_MONITOR
  localparam int BANKS = 4;
  localparam int PLANES = sram_pins_pkg::PLANE_MACROS / BANKS;
  localparam logic [9:0] LAST_WORD = 10'h3ff;

  bit [PLANES-1:0] plane_filling = '0;

  always @(posedge core_clk) begin
    string faults;
    int planes_read;
    int planes_written;

    if (core_reset_edges >= 2) begin
      // Each access a read or a write
      faults = "";
      for (int m = 0; m < sram_pins_pkg::MACROS; m++) begin
        if (!sram_pins_pkg::bound[m])
          faults = {faults, $sformatf(" macro %0d has no monitor", m)};
        else if ((sram_pins_pkg::write[m] && sram_pins_pkg::read[m]) !== 1'b0 ||
                 sram_pins_pkg::enable[m] !== (sram_pins_pkg::write[m] || sram_pins_pkg::read[m]))
          faults = {faults, $sformatf(" macro %0d MEN %b WEN %b REN %b", m, sram_pins_pkg::enable[m],
                                      sram_pins_pkg::write[m], sram_pins_pkg::read[m])};
      end
      if (sram_pins_pkg::stray_binds > 0)
        faults = {faults, $sformatf(" %0d monitors bound to no macro", sram_pins_pkg::stray_binds)};
      if (!check(CHECK_SRAM_ACCESS, faults == ""))
        note($sformatf("SRAM access:%s", faults));

      // Plane rules
      faults = "";
      planes_read = 0;
      planes_written = 0;
      for (int p = 0; p < PLANES; p++) begin
        logic [BANKS-1:0] reads;
        logic [BANKS-1:0] writes;
        logic [9:0] write_address;
        for (int b = 0; b < BANKS; b++) begin
          reads[b] = sram_pins_pkg::read[BANKS * p + b];
          writes[b] = sram_pins_pkg::write[BANKS * p + b];
        end
        write_address = sram_pins_pkg::address[BANKS * p + (writes[0] ? 0 : 2)];

        if (reads != '0)
          planes_read++;
        if (writes != '0)
          planes_written++;
        if (!(reads inside {4'b0000, 4'b1111}))
          faults = {faults, $sformatf(" plane %0d reads banks %b", p, reads)};
        if (!(writes inside {4'b0000, 4'b0011, 4'b1100}) ||
            (writes != '0 && sram_pins_pkg::address[BANKS * p + (writes[0] ? 1 : 3)] !== write_address))
          faults = {faults, $sformatf(" plane %0d writes banks %b", p, writes)};
        if (reads != '0 && (plane_filling[p] || writes != '0))
          faults = {faults, $sformatf(" plane %0d read while it fills", p)};

        // A frame fills its plane from line 0 (banks 0 and 1, word 0) to line 255 (banks 2 and 3, word 1023).
        if (!core_rst_n)
          plane_filling[p] = 1'b0;
        else if (writes == 4'b0011 && write_address == '0)
          plane_filling[p] = 1'b1;
        else if (writes == 4'b1100 && write_address == LAST_WORD)
          plane_filling[p] = 1'b0;
      end
      if (!(planes_read inside {0, 2}) || planes_written > 1)
        faults = {faults, $sformatf(" %0d planes read, %0d written", planes_read, planes_written)};
      if (!check(CHECK_SRAM_PLANES, faults == ""))
        note($sformatf("SRAM planes:%s", faults));
    end
  end
`endif

  // AHB slave response, also in reset
  int fabric_reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && fabric_reset_edges < 2)
      fabric_reset_edges++;
    if (fabric_reset_edges >= 2) begin
      if (!check(CHECK_BUS_RESPONSE, ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        note($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // Read data outside a read's data phase
  logic read_data_phase = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_reset_edges >= 2 && !read_data_phase) begin
      if (!check(CHECK_BUS_IDLE_DATA, ahb_hrdata === 32'h0))
        note($sformatf("hrdata %h outside the data phase of a read", ahb_hrdata));
    end

    if (!fabric_rst_n)
      read_data_phase = 1'b0;
    else if (ahb_hready)
      read_data_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  // VOXEL OUTPUT

  int voxel_ready_percent = 100;

  always @(posedge core_clk)
    voxel_tready <= ($urandom_range(99) < voxel_ready_percent);

  // Stalled beats hold
  logic        stall_pending = 1'b0;
  logic [31:0] stall_data;
  logic        stall_last;
  logic [16:0] stall_user;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      stall_pending = 1'b0;
    else begin
      if (stall_pending) begin
        if (!check(CHECK_STREAM_HOLD, voxel_tvalid === 1'b1 && voxel_tdata === stall_data &&
                                      voxel_tlast === stall_last && voxel_tuser === stall_user))
          note($sformatf("stalled beat changed: valid %b data %h last %b user %h, held %h %b %h",
                         voxel_tvalid, voxel_tdata, voxel_tlast, voxel_tuser, stall_data, stall_last, stall_user));
      end
      stall_pending = voxel_tvalid && !voxel_tready;
      stall_data = voxel_tdata;
      stall_last = voxel_tlast;
      stall_user = voxel_tuser;
    end
  end

  // Slice monitor
  logic [31:0] slice_expected [BEATS_PER_SLICE];
  int expected_positions [$];
  int content_armed = 0;
  int content_limit = 0;
  int content_checked = 0;
  bit slice_open = 1'b0;
  int slice_beat = 0;
  logic [15:0] slice_position = '0;
  int slices_started = 0;
  int slices_finished = 0;
  int slices_dropped = 0;
  int voxel_beats = 0;
  int slice_first_cycle [$];
  int slice_last_cycle [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (slice_open)
        slices_dropped++;
      slice_open = 1'b0;
    end
    else if (voxel_tvalid && voxel_tready) begin
      voxel_beats++;
      if (voxel_tuser[16]) begin
        if (!check(CHECK_SLICE_FRAMING, !slice_open))
          note($sformatf("slice %0d starts at beat %0d of slice %0d", voxel_tuser[15:0], slice_beat, slice_position));
        slice_open = 1'b1;
        slice_beat = 0;
        slice_position = voxel_tuser[15:0];
        slices_started++;
        slice_first_cycle.push_back(core_cycle);
        if (!check(CHECK_SLICE_POSITION, expected_positions.size() > 0 && expected_positions[0] == int'(slice_position)))
          note($sformatf("slice at position %0d, expected %s", slice_position,
                         expected_positions.size() > 0 ? $sformatf("%0d", expected_positions[0]) : "none"));
        if (expected_positions.size() > 0)
          void'(expected_positions.pop_front());
        content_limit = content_armed;
        content_armed = 0;
      end
      else if (slice_open)
        slice_beat++;
      else if (!check(CHECK_SLICE_FRAMING, 1'b0))
        note($sformatf("beat %h outside a slice", voxel_tdata));

      if (slice_open) begin
        if (!check(CHECK_SLICE_FRAMING, voxel_tuser[15:0] == slice_position && voxel_tlast == (slice_beat == BEATS_PER_SLICE - 1)))
          note($sformatf("beat %0d of slice %0d has tuser %h tlast %b", slice_beat, slice_position, voxel_tuser, voxel_tlast));
        if (slice_beat < content_limit) begin
          content_checked++;
          if (!check(CHECK_SLICE_CONTENT, voxel_tdata === slice_expected[slice_beat]))
            note($sformatf("beat %0d (row %0d, x %0d) is %h, expected %h", slice_beat, slice_beat / 128,
                           4 * (slice_beat % 128), voxel_tdata, slice_expected[slice_beat]));
        end
        if (voxel_tlast || slice_beat == BEATS_PER_SLICE - 1) begin
          slice_open = 1'b0;
          slices_finished++;
          slice_last_cycle.push_back(core_cycle);
        end
      end
    end
  end

  task automatic expect_slices(input int positions [$], input int content_beats = 0);
    expected_positions = positions;
    content_armed = content_beats;
  endtask

  task automatic expect_no_slices();
    expected_positions.delete();
    content_armed = 0;
  endtask

  task automatic wait_slices(input int count, input int content_beats = 0);
    int start = core_cycle;
    int limit = SLICE_TIMEOUT * (count > slices_finished ? count - slices_finished : 1);
    while ((slices_finished < count || content_checked < content_beats) && core_cycle - start < limit)
      @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, slices_finished >= count && content_checked >= content_beats))
      note($sformatf("%0d slices finished, %0d beats compared, waiting for %0d and %0d",
                     slices_finished, content_checked, count, content_beats));
  endtask

  task automatic wait_slice_start(input int count, input int beats = 0);
    int start = core_cycle;
    int limit = SLICE_TIMEOUT * (count > slices_started ? count - slices_started : 1);
    while ((slices_started < count || (slices_started == count && slice_open && slice_beat < beats))
           && core_cycle - start < limit)
      @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, slices_started >= count))
      note($sformatf("slice %0d never started", count));
  endtask

  // Closing slice count
  task automatic close_slices(input int started, input int settle = 2000);
    repeat (settle) @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, expected_positions.size() == 0 && slices_started == started))
      note($sformatf("%0d slices started, expected %0d, %0d expected positions left",
                     slices_started, started, expected_positions.size()));
  endtask

  // LINE INPUT

  typedef enum int {FRAME_A, FRAME_B, FRAME_B_BACK, FRAME_ZERO, FRAME_FLAT, FRAME_FLAT_ODD, FRAME_RIPPLE,
                    FRAME_SPIKE, FRAME_SPIKE_PAIR, FRAME_NOISE} frame_kind_t;

  localparam int SPIKE_LINE = 100;                // bright line of the spike frames

  logic [31:0] frame_a [BEATS_PER_FRAME];
  logic [31:0] frame_b [BEATS_PER_FRAME];
  int line_valid_percent = 100;
  int line_wait_cycles = 0;
  int line_first_beat_cycle = 0;
  int line_last_beat_cycle = 0;
  int frames_sent = 0;

  function automatic logic [31:0] frame_word(input frame_kind_t kind, input int beat);
    case (kind)
      FRAME_A: return frame_a[beat];
      FRAME_B: return frame_b[beat];
      FRAME_B_BACK: return frame_b[(beat + (LINES - PEAK_LAG) * BEATS_PER_LINE) % BEATS_PER_FRAME];
      FRAME_ZERO: return 32'h0;
      FRAME_FLAT: return 32'h5a5a_5a5a;
      FRAME_FLAT_ODD: return (beat % BEATS_PER_LINE == 0) ? 32'h5a5a_5a5b : 32'h5a5a_5a5a;
      FRAME_RIPPLE: return (beat % (2 * BEATS_PER_LINE) == BEATS_PER_LINE) ? 32'h5a5a_5a5b : 32'h5a5a_5a5a;
      FRAME_SPIKE: return (beat / BEATS_PER_LINE == SPIKE_LINE) ? 32'h8080_8080 : 32'h5a5a_5a5a;
      FRAME_SPIKE_PAIR: return (beat / BEATS_PER_LINE == SPIKE_LINE - 1 || beat / BEATS_PER_LINE == SPIKE_LINE + 1) ?
                               32'h8080_8080 : 32'h5a5a_5a5a;
      default: return $urandom;
    endcase
  endfunction

  // Tasks change line inputs a little after a core edge and never on one, since Verilator
  // runs a nonblocking assignment in an initial block as a blocking one.
  real core_drive_time = -1.0;

  task automatic core_step();
    @(posedge core_clk);
    #DRIVE_SKEW_NS;
    core_drive_time = $realtime;
  endtask

  task automatic core_align();
    if ($realtime != core_drive_time)
      core_step();
  endtask

  task automatic send_beat(input logic [31:0] data, input logic start, input logic [7:0] line, input logic [15:0] position);
    core_align();
    while (line_valid_percent < 100 && $urandom_range(99) >= line_valid_percent) begin
      line_in_valid = 1'b0;
      line_in_data = $urandom;
      line_in_frame_start = 1'($urandom_range(1));
      line_in_line = 8'($urandom);
      line_in_position = 16'($urandom);
      core_step();
    end
    line_in_valid = 1'b1;
    line_in_data = data;
    line_in_frame_start = start;
    line_in_line = line;
    line_in_position = position;
    @(posedge core_clk);
    while (line_in_ready !== 1'b1) begin
      line_wait_cycles++;
      @(posedge core_clk);
    end
    line_last_beat_cycle = core_cycle;
    #DRIVE_SKEW_NS;
    core_drive_time = $realtime;
  endtask

  task automatic offer_beat(input logic [31:0] data, input logic start, input logic [7:0] line, input logic [15:0] position);
    core_align();
    line_in_valid = 1'b1;
    line_in_data = data;
    line_in_frame_start = start;
    line_in_line = line;
    line_in_position = position;
  endtask

  task automatic send_frame(input frame_kind_t kind, input int position, input int beats = BEATS_PER_FRAME,
                            input int bad_line_beat = -1);
    for (int beat = 0; beat < beats; beat++) begin
      logic [7:0] line = 8'(beat / BEATS_PER_LINE);
      if (beat == bad_line_beat)
        line = line + 8'd1;
      send_beat(frame_word(kind, beat), beat == 0, line, beat == 0 ? 16'(position) : 16'($urandom));
      if (beat == 0)
        line_first_beat_cycle = line_last_beat_cycle;
    end
    line_in_valid = 1'b0;
    frames_sent++;
  endtask

  // Rest of a frame from a beat on, with no frame start
  task automatic send_rest(input frame_kind_t kind, input int first_beat);
    for (int beat = first_beat; beat < BEATS_PER_FRAME; beat++) begin
      send_beat(frame_word(kind, beat), 1'b0, 8'(beat / BEATS_PER_LINE), 16'($urandom));
      if (beat == first_beat)
        line_first_beat_cycle = line_last_beat_cycle;
    end
    line_in_valid = 1'b0;
  endtask

  task automatic send_stray(input int beats);
    for (int beat = 0; beat < beats; beat++)
      send_beat($urandom, 1'b0, 8'($urandom), 16'($urandom));
    line_in_valid = 1'b0;
  endtask

  task automatic send_positions(input int positions [$]);
    foreach (positions[i])
      send_frame(i % 2 == 0 ? FRAME_A : FRAME_B, positions[i]);
  endtask

  // AHB-LITE MASTER

  typedef struct {
    int          tag;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          stall;        // cycles of hready low over the address phase
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_address_phase;
  ahb_request_t ahb_data_phase;
  bit ahb_address_active = 1'b0;
  bit ahb_data_active = 1'b0;
  int ahb_issued = 0;
  int ahb_done = 0;
  int ahb_stall_left = 0;
  logic ahb_hready_stall = 1'b0;
  logic [31:0] ahb_result [int];
  bit fabric_release_request = 1'b0;

  // hready low stands for another slave's wait state
  assign ahb_hready = ahb_hreadyout && !ahb_hready_stall;

  // A release request lifts fabric_rst_n at the same edge that drives the first address phase.
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && !fabric_release_request) begin
      ahb_queue.delete();
      ahb_address_active = 1'b0;
      ahb_data_active = 1'b0;
      ahb_done = ahb_issued;
      ahb_stall_left = 0;
      ahb_hready_stall <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
    end
    else begin
      if (fabric_release_request) begin
        fabric_rst_n <= 1'b1;
        fabric_release_request = 1'b0;
      end

      if (ahb_stall_left > 0) begin
        ahb_stall_left--;
        if (ahb_stall_left == 0)
          ahb_hready_stall <= 1'b0;
      end
      else if (ahb_hready) begin
        if (ahb_data_active) begin
          if (!ahb_data_phase.write)
            ahb_result[ahb_data_phase.tag] = ahb_hrdata;
          ahb_done = ahb_data_phase.tag;
        end

        ahb_data_active = ahb_address_active;
        ahb_data_phase = ahb_address_phase;
        ahb_hwdata <= (ahb_data_active && ahb_data_phase.write) ? ahb_data_phase.data : $urandom;

        // A stalled address phase must follow an idle data phase, since hready belongs to the data phase.
        if (ahb_queue.size() > 0 && !(ahb_queue[0].stall > 0 && ahb_data_active)) begin
          ahb_address_phase = ahb_queue.pop_front();
          ahb_address_active = 1'b1;
          ahb_hsel <= ahb_address_phase.select;
          ahb_htrans <= ahb_address_phase.trans;
          ahb_hwrite <= ahb_address_phase.write;
          ahb_haddr <= ahb_address_phase.address;
          ahb_hsize <= ahb_address_phase.size;
          if (ahb_address_phase.stall > 0) begin
            ahb_hready_stall <= 1'b1;
            ahb_stall_left = ahb_address_phase.stall;
          end
        end
        else begin
          // Idle cycles with random control
          ahb_address_active = 1'b0;
          ahb_hsel <= $urandom_range(1);
          ahb_htrans <= TRANS_IDLE;
          ahb_hwrite <= $urandom_range(1);
          ahb_haddr <= $urandom;
          ahb_hsize <= SIZE_WORD;
        end
      end
    end
  end

  function automatic int ahb_push(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                                  input logic select = 1'b1, input int stall = 0);
    ahb_request_t request;
    ahb_issued++;
    request.tag = ahb_issued;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.stall = stall;
    ahb_queue.push_back(request);
    return ahb_issued;
  endfunction

  task automatic ahb_wait(input int tag);
    while (ahb_done < tag)
      @(posedge fabric_clk);
  endtask

  function automatic logic [31:0] ahb_take(input int tag);
    logic [31:0] value = 'x;
    if (ahb_result.exists(tag)) begin
      value = ahb_result[tag];
      ahb_result.delete(tag);
    end
    return value;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = SIZE_WORD);
    ahb_wait(ahb_push(1'b1, address, data, size));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int tag = ahb_push(1'b0, address, $urandom);
    ahb_wait(tag);
    data = ahb_take(tag);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input check_kind_t kind = CHECK_REGISTER, input logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if (!check(kind, (value & mask) === (expected & mask)))
      note($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic expect_status(input logic [11:0] address, input logic [31:0] expected, input check_kind_t kind,
                               input logic [31:0] mask = '1);
    repeat (STATUS_SETTLE) @(posedge fabric_clk);
    expect_register(address, expected, kind, mask);
  endtask

  // Drift after an estimate
  task automatic expect_drift(input logic [31:0] expected, input logic [31:0] mask = '1);
    repeat (FIRST_BEAT_BOUND) @(posedge core_clk);
    expect_status(ADDR_DRIFT, expected, CHECK_DRIFT, mask);
  endtask

  task automatic commit_settings(input int origin, input int pitch, input bit restart = 1'b0);
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'(origin)));
    void'(ahb_push(1'b1, ADDR_PITCH, 32'(pitch)));
    ahb_wait(ahb_push(1'b1, ADDR_COMMIT, {30'h0, restart, 1'b1}));
  endtask

  // RESET SEQUENCES

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #DRIVE_SKEW_NS;
    fabric_release_request = 1'b1;
    @(posedge fabric_clk);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_drive_time = $realtime;
  endtask

  task automatic start_up();
    repeat (4) @(posedge fabric_clk);
    release_fabric_reset();
    repeat (3) @(posedge core_clk);
    release_core_reset();
    repeat (8) @(posedge core_clk);
  endtask

  // Core reset between edges
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic check_ready_release();
    $display("first beat %0d edges after the core reset release", line_first_beat_cycle - core_release_cycle);
    if (!check(CHECK_READY_RELEASE, line_first_beat_cycle - core_release_cycle <= READY_RELEASE_BOUND))
      note($sformatf("first beat after the core reset taken %0d edges after the release",
                     line_first_beat_cycle - core_release_cycle));
  endtask

  // TESTS

  task automatic test_workload();
    int drift_before = 0;
    logic [31:0] value;
    bit polling = 1'b1;
    watchdog_cycles = 320000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_SLICE_LATENCY);
    plan(CHECK_REGISTER);
    plan(CHECK_DRIFT);
    plan(CHECK_FRAMES);
    plan(CHECK_SLICES);
    plan(CHECK_FLAGS);

    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
    expect_slices('{PAIR_SLICE_Z}, BEATS_PER_SLICE);

    fork
      begin
        send_frame(FRAME_A, POSITION_A);
        send_frame(FRAME_B, POSITION_B);
      end
      begin
        // Estimate count while frame B streams
        wait (frames_sent == 1);
        repeat (STATUS_SETTLE) @(posedge fabric_clk);
        ahb_read(ADDR_DRIFT, value);
        drift_before = value[31:16];
      end
    join

    fork
      begin
        wait_slices(1, BEATS_PER_SLICE);
        polling = 1'b0;
      end
      // Status polling
      while (polling) begin
        repeat (2000) @(posedge fabric_clk);
        ahb_read(ADDR_FLAGS, value);
        if (slice_open && slice_beat > 1000 && slice_beat < BEATS_PER_SLICE - 1000)
          if (!check(CHECK_FLAGS, value[1] && value[3:2] == 2'd2))
            note($sformatf("FLAGS %h while the slice renders", value));
        ahb_read(ADDR_SLICES, value);
      end
    join

    if (!check(CHECK_SLICE_LATENCY, slice_first_cycle[0] - line_last_beat_cycle <= FIRST_BEAT_BOUND))
      note($sformatf("first beat %0d cycles after the last beat of frame B, bound %0d",
                     slice_first_cycle[0] - line_last_beat_cycle, FIRST_BEAT_BOUND));
    $display("first beat %0d cycles after frame B", slice_first_cycle[0] - line_last_beat_cycle);
    $display("FIGURE slice_cycles %0d", slice_last_cycle[0] - slice_first_cycle[0]);

    expect_status(ADDR_DRIFT, PAIR_DRIFT, CHECK_DRIFT, 32'h0000_3fff);
    expect_register(ADDR_DRIFT, 32'(drift_before + 1) << 16, CHECK_DRIFT, 32'hffff_0000);
    expect_register(ADDR_FRAMES, PAIR_FRAMES, CHECK_FRAMES);
    expect_register(ADDR_SLICES, PAIR_SLICES, CHECK_SLICES);
    expect_register(ADDR_FLAGS, 32'h8, CHECK_FLAGS);
    close_slices(1, 500);
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 90000;
    plan(CHECK_STREAM_HOLD);
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_LINE_FLOW);

    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expect_slices('{PAIR_SLICE_Z}, BEATS_PER_FRAME);
    line_valid_percent = 70;

    // Bursts of low ready fill the output FIFO and stall the raster.
    fork
      forever begin
        voxel_ready_percent = 10;
        repeat (300) @(posedge core_clk);
        voxel_ready_percent = 70;
        repeat (300) @(posedge core_clk);
      end
    join_none

    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    wait_slice_start(1);

    // Frame C under output stalls
    line_wait_cycles = 0;
    send_frame(FRAME_A, POSITION_B + 100);
    if (!check(CHECK_LINE_FLOW, line_wait_cycles == 0))
      note($sformatf("line input stalled %0d cycles while the slice renders", line_wait_cycles));

    // Next frame start waits
    offer_beat(frame_b[0], 1'b1, 8'd0, 16'(POSITION_B + 200));
    while (content_checked < BEATS_PER_FRAME && slices_finished == 0) begin
      @(posedge core_clk);
      if (!check(CHECK_LINE_FLOW, line_in_ready === 1'b0))
        note("line_in_ready high while an accepted frame waits for its rotation");
    end
    wait_slices(0, BEATS_PER_FRAME);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    watchdog_cycles = 150000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_SLICE_DROP);
    plan(CHECK_READY_RELEASE);
    plan(CHECK_REGISTER);
    plan(CHECK_FRAMES);
    plan(CHECK_DRIFT);

    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expect_slices('{PAIR_SLICE_Z}, BEATS_PER_SLICE);

    // Reset while line 100 of frame B arrives. The source goes on with the
    // frame, whose rest is dropped, then sends a frame cut short and a frame
    // that starts at line 1, both rejected, before the pair.
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B, RESET_BEAT);
    offer_beat(frame_b[RESET_BEAT], 1'b0, 8'(RESET_BEAT / BEATS_PER_LINE), 16'($urandom));
    fork
      begin
        pulse_core_reset(40);
        send_rest(FRAME_B, RESET_BEAT);
        check_ready_release();
        send_frame(FRAME_NOISE, POSITION_A + 3000, CUT_BEATS);
        send_frame(FRAME_NOISE, POSITION_A + 4000, BEATS_PER_FRAME, 0);
        send_frame(FRAME_A, POSITION_A);
        send_frame(FRAME_B, POSITION_B);
      end
      begin
        expect_register(ADDR_ORIGIN, PAIR_ORIGIN);
        expect_register(ADDR_PITCH, PAIR_PITCH);
        commit_settings(PAIR_ORIGIN, PAIR_PITCH);
        expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
        expect_register(ADDR_ID, ID_VALUE);
      end
    join

    expect_status(ADDR_FRAMES, RESET_FRAMES, CHECK_FRAMES);
    expect_drift(PAIR_DRIFT);

    // Reset during slice output
    wait_slice_start(1, BEATS_PER_FRAME);
    fork
      begin
        pulse_core_reset(25);
        send_frame(FRAME_A, POSITION_A);
        check_ready_release();
        send_frame(FRAME_B, POSITION_B);
      end
      begin
        ahb_read(ADDR_FRAMES, value);
        expect_register(ADDR_RESTART, 0);
        expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
        wait (core_rst_n);
        if (!check(CHECK_SLICE_DROP, slices_dropped == 1 && slices_finished == 0))
          note($sformatf("%0d slices dropped, %0d finished after the reset in mid-slice", slices_dropped, slices_finished));

        // Same pair after the reset
        expect_slices('{PAIR_SLICE_Z}, BEATS_PER_FRAME);
        content_checked = 0;
        expect_register(ADDR_ORIGIN, PAIR_ORIGIN);
        expect_register(ADDR_PITCH, PAIR_PITCH);
      end
    join
    wait_slices(0, BEATS_PER_FRAME);
    expect_status(ADDR_FRAMES, PAIR_FRAMES, CHECK_FRAMES);
    expect_register(ADDR_DRIFT, PAIR_DRIFT, CHECK_DRIFT);
  endtask

  task automatic test_fabric_reset();
    int tag;
    watchdog_cycles = 330000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_REGISTER);
    plan(CHECK_FRAMES);

    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expect_slices('{PAIR_SLICE_Z, PAIR_SLICE_Z + 200}, BEATS_PER_SLICE);
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    wait_slice_start(1, 2000);

    // Restart commit before the reset
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, 1'b1);
    expect_register(ADDR_RESTART, 1);

    // Fabric reset among writes
    fork
      for (int i = 0; i < 40; i++) begin
        if (!fabric_rst_n)
          break;
        void'(ahb_push(1'b1, ADDR_ORIGIN, 32'(i)));
        ahb_write(ADDR_PITCH, 32'(i + 300));
      end
      begin
        repeat (12) @(posedge fabric_clk);
        #4.1;
        fabric_rst_n = 1'b0;
        repeat (6) @(posedge fabric_clk);
        #2;
        tag = ahb_push(1'b1, ADDR_ORIGIN, 32'h0321);
        fabric_release_request = 1'b1;
        ahb_wait(tag);
      end
    join
    expect_register(ADDR_ORIGIN, 32'h0321);
    expect_register(ADDR_PITCH, 0);
    expect_register(ADDR_COMMITTED, 0);
    expect_register(ADDR_RESTART, 0);
    expect_register(ADDR_ID, ID_VALUE);

    // Next pair with rendering off
    send_frame(FRAME_A, POSITION_B + 100);
    wait_slices(1, BEATS_PER_SLICE);
    repeat (3000) @(posedge core_clk);
    expect_status(ADDR_FRAMES, 32'h0000_0003, CHECK_FRAMES);

    // Rendering on after a commit
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    send_frame(FRAME_B, POSITION_B + 200);
    wait_slice_start(2);
    if (!check(CHECK_SLICE_COUNT, slices_started == 2 && expected_positions.size() == 0))
      note($sformatf("%0d slices started", slices_started));
  endtask

  task automatic test_malformed();
    watchdog_cycles = 90000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_FRAMES);
    plan(CHECK_DRIFT);

    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expect_slices('{PAIR_SLICE_Z}, BEATS_PER_FRAME);

    send_stray(40);
    send_frame(FRAME_NOISE, 3000, BEATS_PER_FRAME, 5000);
    send_stray(16);
    expect_status(ADDR_FRAMES, 32'h0001_0000, CHECK_FRAMES);

    // Frame cut short by frame A
    send_frame(FRAME_NOISE, 4000, 3000);
    send_frame(FRAME_A, POSITION_A);
    send_stray(8);
    send_frame(FRAME_B, POSITION_B);
    expect_status(ADDR_FRAMES, 32'h0002_0002, CHECK_FRAMES);

    wait_slices(0, BEATS_PER_FRAME);
    expect_register(ADDR_DRIFT, PAIR_DRIFT, CHECK_DRIFT);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [] = '{12'h018, 12'h01c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    logic [11:0] read_only [] = '{ADDR_ID, ADDR_COMMITTED, ADDR_RESTART, ADDR_FRAMES, ADDR_DRIFT, ADDR_SLICES, ADDR_FLAGS};
    logic [31:0] value;
    int tag;
    watchdog_cycles = 30000;
    plan(CHECK_REGISTER);

    start_up();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_ORIGIN, 0);
    expect_register(ADDR_PITCH, 0);
    expect_register(ADDR_COMMIT, 0);
    expect_register(ADDR_COMMITTED, 0);
    expect_register(ADDR_RESTART, 0);
    expect_register(ADDR_FRAMES, 0);
    expect_register(ADDR_DRIFT, 0);
    expect_register(ADDR_SLICES, 0);
    expect_register(ADDR_FLAGS, 0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 0);
    end

    // Words, bytes and halfwords
    ahb_write(ADDR_ORIGIN, 32'hffff_ffff);
    expect_register(ADDR_ORIGIN, 32'h0000_ffff);
    ahb_write(ADDR_PITCH, 32'ha5a5_1234);
    expect_register(ADDR_PITCH, 32'h0000_1234);
    ahb_write(ADDR_ORIGIN, 32'h0);
    ahb_write(ADDR_ORIGIN, 32'hccdd_ee11, SIZE_BYTE);
    expect_register(ADDR_ORIGIN, 32'h0000_0011);
    ahb_write(ADDR_ORIGIN + 12'd1, 32'hccdd_22ee, SIZE_BYTE);
    expect_register(ADDR_ORIGIN, 32'h0000_2211);
    ahb_write(ADDR_ORIGIN + 12'd2, 32'hccdd_eeff, SIZE_BYTE);
    ahb_write(ADDR_ORIGIN + 12'd3, 32'hccdd_eeff, SIZE_BYTE);
    expect_register(ADDR_ORIGIN, 32'h0000_2211);
    ahb_write(ADDR_ORIGIN, 32'h9999_3344, SIZE_HALF);
    expect_register(ADDR_ORIGIN, 32'h0000_3344);
    ahb_write(ADDR_ORIGIN + 12'd2, 32'h5566_7777, SIZE_HALF);
    expect_register(ADDR_ORIGIN, 32'h0000_3344);
    ahb_write(ADDR_PITCH + 12'd1, 32'h0000_ab00, SIZE_BYTE);
    expect_register(ADDR_PITCH, 32'h0000_ab34);
    ahb_write(ADDR_PITCH, 32'h1111_00cd, SIZE_BYTE);
    expect_register(ADDR_PITCH, 32'h0000_abcd);
    ahb_write(ADDR_PITCH + 12'd2, 32'h4321_8765, SIZE_HALF);
    expect_register(ADDR_PITCH, 32'h0000_abcd);
    ahb_write(ADDR_PITCH, 32'h4321_8765, SIZE_HALF);
    expect_register(ADDR_PITCH, 32'h0000_8765);
    foreach (unmapped[i])
      expect_register(unmapped[i], 0);

    // Read right after a write
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'h0000_0bee));
    tag = ahb_push(1'b0, ADDR_ORIGIN, 32'h0);
    ahb_wait(tag);
    value = ahb_take(tag);
    if (!check(CHECK_REGISTER, value === 32'h0000_0bee))
      note($sformatf("ORIGIN read right after its write returns %h", value));
    void'(ahb_push(1'b1, ADDR_PITCH + 12'd1, 32'h0000_5a00, SIZE_BYTE));
    tag = ahb_push(1'b0, ADDR_PITCH, 32'h0);
    ahb_wait(tag);
    value = ahb_take(tag);
    if (!check(CHECK_REGISTER, value === 32'h0000_5a65))
      note($sformatf("PITCH read right after a byte write returns %h", value));

    // Read-only registers
    foreach (read_only[i]) begin
      ahb_read(read_only[i], value);
      ahb_write(read_only[i], ~value);
      expect_register(read_only[i], value);
    end

    // Commit, restart and the committed group
    ahb_write(ADDR_ORIGIN, 32'h0123);
    ahb_write(ADDR_PITCH, 32'h0456);
    ahb_write(ADDR_COMMIT, 32'h2);
    expect_register(ADDR_COMMITTED, 0);
    expect_register(ADDR_RESTART, 0);
    ahb_write(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_COMMITTED, 32'h0456_0123);
    expect_register(ADDR_RESTART, 0);
    ahb_write(ADDR_ORIGIN, 32'h0789);
    expect_register(ADDR_COMMITTED, 32'h0456_0123);
    ahb_write(ADDR_COMMIT, 32'h3);
    expect_register(ADDR_COMMITTED, 32'h0456_0789);
    expect_register(ADDR_RESTART, 1);
    expect_register(ADDR_COMMIT, 0);
    for (int i = 2; i <= 16; i++) begin
      ahb_write(ADDR_COMMIT, 32'h3);
      expect_register(ADDR_RESTART, 32'(i % 16));
    end
    ahb_write(ADDR_COMMIT, 32'hffff_ff03, SIZE_BYTE);
    expect_register(ADDR_RESTART, 1);
    ahb_write(ADDR_COMMIT, 32'hffff_ff02, SIZE_BYTE);
    expect_register(ADDR_RESTART, 1);

    // Transfers that must do nothing
    ahb_write(ADDR_ORIGIN, 32'h0055);
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'h0066, SIZE_WORD, TRANS_IDLE));
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'h0077, SIZE_WORD, TRANS_BUSY));
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'h0088, SIZE_WORD, TRANS_NONSEQ, 1'b0));
    void'(ahb_push(1'b1, ADDR_COMMIT, 32'h3, SIZE_WORD, TRANS_IDLE));
    void'(ahb_push(1'b1, ADDR_COMMIT, 32'h3, SIZE_WORD, TRANS_BUSY));
    ahb_wait(ahb_push(1'b1, ADDR_COMMIT, 32'h3, SIZE_WORD, TRANS_NONSEQ, 1'b0));
    expect_register(ADDR_ORIGIN, 32'h0055);
    expect_register(ADDR_RESTART, 1);
    expect_register(ADDR_COMMITTED, 32'h0456_0789);

    // Address phase held by hready
    ahb_wait(ahb_push(1'b1, ADDR_COMMIT, 32'h3, SIZE_WORD, TRANS_NONSEQ, 1'b1, 3));
    expect_register(ADDR_RESTART, 2);
    ahb_wait(ahb_push(1'b1, ADDR_ORIGIN, 32'h0099, SIZE_WORD, TRANS_NONSEQ, 1'b1, 2));
    expect_register(ADDR_ORIGIN, 32'h0099);
    tag = ahb_push(1'b0, ADDR_PITCH, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 2);
    ahb_wait(tag);
    value = ahb_take(tag);
    if (!check(CHECK_REGISTER, value === 32'h0000_0456))
      note($sformatf("PITCH read through an hready stall returns %h", value));

    // Status with no frames
    expect_register(ADDR_FRAMES, 0);
    expect_register(ADDR_SLICES, 0);
    expect_register(ADDR_FLAGS, 0);
    repeat (20) @(posedge fabric_clk);
  endtask

  task automatic test_sequence();
    watchdog_cycles = 640000;
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_NO_OUTPUT);
    plan(CHECK_FLAGS);
    plan(CHECK_SLICES);

    // S2, rendering off
    start_up();
    commit_settings(0, 0);
    expect_no_slices();
    send_positions('{100, 200, 150, 250});
    repeat (2000) @(posedge core_clk);
    expect_status(ADDR_FLAGS, 32'h8, CHECK_FLAGS);
    expect_register(ADDR_SLICES, 0, CHECK_SLICES);
    if (!check(CHECK_NO_OUTPUT, voxel_beats == 0))
      note($sformatf("%0d voxel beats with pitch 0", voxel_beats));

    // S1 after a core reset
    pulse_core_reset(20);
    commit_settings(0, 60);
    expect_slices('{120, 180, 240});
    fork
      send_positions('{100, 200, 150, 250});
      begin
        wait_slice_start(1, 1000);
        expect_status(ADDR_FLAGS, 32'h0, CHECK_FLAGS, 32'h1);

        // A pitch of 50 committed in mid-pair leaves 180 in this pair and still gives 240 in the last one.
        commit_settings(0, 50);
        wait_slice_start(3, 1000);
        expect_status(ADDR_FLAGS, 32'hb, CHECK_FLAGS);
      end
    join
    expect_register(ADDR_SLICES, {16'd240, 16'd3}, CHECK_SLICES);
    if (!check(CHECK_SLICE_COUNT, slices_started == 3 && expected_positions.size() == 0))
      note($sformatf("%0d slices started, %0d expected positions left", slices_started, expected_positions.size()));
  endtask

  task automatic test_wrap();
    watchdog_cycles = 340000;
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_SLICES);

    // S3, grid from the origin
    start_up();
    commit_settings(0, 200);
    expect_slices('{0});
    send_positions('{65300, 100});
    wait_slice_start(1);
    expect_status(ADDR_SLICES, {16'd0, 16'd1}, CHECK_SLICES);

    // Only the last pair of S5 runs. Its grid then starts from the origin at 65,400.
    pulse_core_reset(20);
    commit_settings(65000, 200);
    expect_slices('{65400, 64});
    send_positions('{65300, 100});
    wait_slice_start(3);
    expect_status(ADDR_SLICES, {16'd64, 16'd2}, CHECK_SLICES);
    if (!check(CHECK_SLICE_COUNT, slices_started == 3 && slices_finished == 1 && slices_dropped == 1))
      note($sformatf("%0d slices started, %0d finished, %0d dropped", slices_started, slices_finished, slices_dropped));
  endtask

  task automatic test_restart();
    watchdog_cycles = 130000;
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_FLAGS);
    plan(CHECK_SLICES);
    plan(CHECK_REGISTER);

    // S4, no slice in the first pair
    start_up();
    commit_settings(0, 300);
    expect_slices('{0});
    send_positions('{20000, 20100});
    repeat (1000) @(posedge core_clk);
    commit_settings(0, 300, 1'b1);
    expect_register(ADDR_RESTART, 1);

    // The pair (20,100, 0) applies the restart, which takes precedence over the empty-pair rule.
    send_frame(FRAME_A, 0);
    repeat (1000) @(posedge core_clk);
    expect_status(ADDR_FLAGS, 32'h0, CHECK_FLAGS, 32'h1);
    expect_register(ADDR_SLICES, 0, CHECK_SLICES);

    // Fresh start at the origin
    send_frame(FRAME_B, 150);
    wait_slice_start(1);
    expect_status(ADDR_SLICES, {16'd0, 16'd1}, CHECK_SLICES);
    expect_register(ADDR_FLAGS, 32'h0, CHECK_FLAGS, 32'h1);

    // Sixteen restarts in one pair bring the count back to its value and still announce a new pullback.
    // The pair (1,100, 1,250) renders nothing, where the running grid would give 1,200.
    pulse_core_reset(20);
    expect_no_slices();
    send_positions('{1000, 1100});
    repeat (1000) @(posedge core_clk);
    repeat (16) commit_settings(0, 300, 1'b1);
    expect_register(ADDR_RESTART, 1);
    send_frame(FRAME_A, 1250);
    repeat (FIRST_BEAT_BOUND) @(posedge core_clk);
    expect_status(ADDR_SLICES, 32'h0, CHECK_SLICES);

    // Fresh start at the origin
    expect_slices('{1500});
    send_frame(FRAME_B, 1550);
    wait_slice_start(2);
    expect_status(ADDR_SLICES, {16'd1500, 16'd1}, CHECK_SLICES);
  endtask

  task automatic test_flat();
    watchdog_cycles = 140000;
    plan(CHECK_DRIFT);
    plan(CHECK_FRAMES);
    plan(CHECK_NO_OUTPUT);

    start_up();
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    expect_drift(PAIR_DRIFT);

    send_frame(FRAME_ZERO, POSITION_B + 100);
    expect_drift({16'd2, 8'h00, 8'(OFFSET_B)});
    send_frame(FRAME_FLAT, POSITION_B + 200);
    expect_drift({16'd3, 8'h00, 8'(OFFSET_B)});
    send_frame(FRAME_A, POSITION_B + 300);
    expect_drift({16'd4, 8'h00, 8'(OFFSET_B)});

    // A rotated pair afterwards
    send_frame(FRAME_B, POSITION_B + 400);
    expect_drift({16'd5, 8'(PEAK_LAG), 8'(OFFSET_B - PEAK_LAG)});

    // Frame B turned back by the same lines gives the negative lag of its own profile.
    send_frame(FRAME_B_BACK, POSITION_B + 500);
    expect_drift({16'd6, 2'b00, 6'(-PEAK_LAG), 8'(OFFSET_B)});

    // Every lag ties against a flat profile. With odd line sums against sums of alternating
    // parity, the products alternate in parity too, so the tie rests on the low accumulator bits.
    send_frame(FRAME_FLAT_ODD, POSITION_B + 600);
    expect_drift({16'd7, 8'h00, 8'(OFFSET_B)});
    send_frame(FRAME_RIPPLE, POSITION_B + 700);
    expect_drift({16'd8, 8'h00, 8'(OFFSET_B)});

    // Ties away from lag 0. Against the ripple every odd lag ties, and against the spike lags -1
    // and +1 tie. Both times lag -1 must win.
    send_frame(FRAME_SPIKE, POSITION_B + 800);
    expect_drift({16'd9, 8'h3f, 8'(OFFSET_B + 1)});
    send_frame(FRAME_SPIKE_PAIR, POSITION_B + 900);
    expect_drift({16'd10, 8'h3f, 8'(OFFSET_B + 2)});
    expect_register(ADDR_FRAMES, 32'h0000_000b, CHECK_FRAMES);
    if (!check(CHECK_NO_OUTPUT, voxel_beats == 0))
      note($sformatf("%0d voxel beats with rendering off", voxel_beats));
  endtask

  task automatic test_power_up();
    int frame_waits [4];
    watchdog_cycles = 70000;
    plan(CHECK_LINE_FLOW);
    plan(CHECK_NO_OUTPUT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_READY_RELEASE);
    plan(CHECK_REGISTER);
    plan(CHECK_FRAMES);
    plan(CHECK_FLAGS);

    // Core first, fabric later
    repeat (3) @(posedge core_clk);
    release_core_reset();
    expect_no_slices();
    fork
      foreach (frame_waits[i]) begin
        line_wait_cycles = 0;
        send_frame(i % 2 == 0 ? FRAME_A : FRAME_B, POSITION_A + 100 * i);
        frame_waits[i] = line_wait_cycles;
        if (i == 0)
          check_ready_release();
      end
      begin
        repeat (200) @(posedge fabric_clk);
        release_fabric_reset();
      end
    join
    $display("frame waits %0d %0d %0d %0d cycles", frame_waits[0], frame_waits[1], frame_waits[2], frame_waits[3]);
    foreach (frame_waits[i])
      if (!check(CHECK_LINE_FLOW, frame_waits[i] <= ROTATION_WAIT_BOUND))
        note($sformatf("frame %0d waited %0d cycles with rendering off", i, frame_waits[i]));
    repeat (300) @(posedge core_clk);
    if (!check(CHECK_NO_OUTPUT, voxel_beats == 0))
      note($sformatf("%0d voxel beats before any commit", voxel_beats));
    expect_status(ADDR_FLAGS, 32'h8, CHECK_FLAGS);
    expect_register(ADDR_FRAMES, 32'h0000_0004, CHECK_FRAMES);

    // The second commit lands while the first is still crossing. The group then changes without a commit.
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'd10));
    void'(ahb_push(1'b1, ADDR_PITCH, 32'd150));
    void'(ahb_push(1'b1, ADDR_COMMIT, 32'h1));
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'd70));
    void'(ahb_push(1'b1, ADDR_PITCH, 32'd100));
    void'(ahb_push(1'b1, ADDR_COMMIT, 32'h1));
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'd999));
    ahb_wait(ahb_push(1'b1, ADDR_PITCH, 32'd7));
    expect_register(ADDR_COMMITTED, {16'd100, 16'd70});
    expect_register(ADDR_ORIGIN, 32'd999);
    expect_register(ADDR_PITCH, 32'd7);

    // Only (70, 100) gives 1,370 for the pair (1,300, 1,400).
    expect_slices('{1370});
    send_frame(FRAME_A, POSITION_A + 400);
    wait_slice_start(1);
  endtask

  task automatic test_ring();
    watchdog_cycles = 600000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);

    // The second pair reads planes 1 and 2, the third reads plane 2 as A and plane 0 as B.
    start_up();
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    load_slice("tests/cases/slice_ba.hex");
    expect_slices('{RING_FIRST_Z, RING_SECOND_Z, LATE_THIRD_Z}, BEATS_PER_FRAME);
    fork
      foreach (RING_POSITIONS[i])
        send_frame(i % 2 == 0 ? FRAME_A : FRAME_B, RING_POSITIONS[i]);

      // A new origin and pitch committed in the first slice. That pair keeps
      // pitch 100, and the third pair keeps the running grid with pitch 50.
      begin
        while (content_checked < BEATS_PER_FRAME)
          @(posedge core_clk);
        load_slice("tests/cases/slice_ab.hex");
        content_armed = BEATS_PER_FRAME;
        commit_settings(LATE_ORIGIN, LATE_PITCH);
        expect_register(ADDR_COMMITTED, {16'(LATE_PITCH), 16'(LATE_ORIGIN)});
      end
    join

    wait_slices(1, 2 * BEATS_PER_FRAME);
    wait_slice_start(3);
    if (!check(CHECK_SLICE_COUNT, slices_started == 3 && expected_positions.size() == 0))
      note($sformatf("%0d slices started, %0d expected positions left", slices_started, expected_positions.size()));
  endtask

  // MAIN

  // A missing or short case file only warns in $readmemh, so the first and last words are
  // preset to a value that no case file holds there.
  localparam logic [31:0] UNLOADED = 32'hffff_ffff;

  task automatic load_slice(input string path);
    slice_expected[0] = UNLOADED;
    slice_expected[BEATS_PER_SLICE - 1] = UNLOADED;
    $readmemh(path, slice_expected);
    if (slice_expected[0] === UNLOADED || slice_expected[BEATS_PER_SLICE - 1] === UNLOADED) begin
      $display("ERROR case file %s is missing or short", path);
      error_total++;
    end
  endtask

  task automatic load_cases();
    frame_a[0] = UNLOADED;
    frame_a[BEATS_PER_FRAME - 1] = UNLOADED;
    frame_b[0] = UNLOADED;
    frame_b[BEATS_PER_FRAME - 1] = UNLOADED;
    $readmemh("tests/cases/frame_a.hex", frame_a);
    $readmemh("tests/cases/frame_b.hex", frame_b);
    if (frame_a[0] === UNLOADED || frame_a[BEATS_PER_FRAME - 1] === UNLOADED ||
        frame_b[0] === UNLOADED || frame_b[BEATS_PER_FRAME - 1] === UNLOADED) begin
      $display("ERROR frame files in tests/cases are missing or short");
      error_total++;
    end
    load_slice("tests/cases/slice_ab.hex");
  endtask

  initial begin
    load_cases();
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core period %0.2f ns, LANES %0d", test_name, core_period_ns, LANES);

    plan(CHECK_PASS_THROUGH);
    plan(CHECK_RESET_QUIET);
    plan(CHECK_BUS_RESPONSE);
    plan(CHECK_BUS_IDLE_DATA);
`ifdef SRAM_PIN_MONITOR
    plan(CHECK_SRAM_ACCESS);
    plan(CHECK_SRAM_PLANES);
`else
    $display("SRAM pin checks off: the macro models are the kit's");
`endif

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "malformed": test_malformed();
      "registers": test_registers();
      "sequence": test_sequence();
      "wrap": test_wrap();
      "restart": test_restart();
      "flat": test_flat();
      "power_up": test_power_up();
      "ring": test_ring();
      default: begin
        $display("ERROR unknown test %s", test_name);
        error_total++;
      end
    endcase
    finish_run();
  end

endmodule
