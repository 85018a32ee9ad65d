module ring_down_tb;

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
  localparam int RING_POSITIONS [4] = '{1000, 1010, 1100, 1200};
  localparam int RING_FIRST_Z = 1030;
  localparam int RING_SECOND_Z = 1130;
  localparam int CHANGE_FIRST_RADIUS = 16;
  localparam int CHANGE_SECOND_RADIUS = 31;

  // Beats of the base slice that each ring-down file replaces (ring_down_changes)
  function automatic int changed_beats(input string path);
    case (path)
      "tests/cases/slice_ab_ring_01.hex": return 8;
      "tests/cases/slice_ab_ring_16.hex": return 832;
      "tests/cases/slice_ab_ring_31.hex": return 3112;
      "tests/cases/slice_ba_ring_16.hex": return 832;
      default: return -1;
    endcase
  endfunction

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ORIGIN = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00c;
  localparam logic [11:0] ADDR_COMMITTED = 12'h010;
  localparam logic [11:0] ADDR_RESTART = 12'h014;
  localparam logic [11:0] ADDR_RING_DOWN = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h01c;
  localparam logic [11:0] ADDR_FRAMES = 12'h020;
  localparam logic [11:0] ADDR_DRIFT = 12'h024;
  localparam logic [11:0] ADDR_SLICES = 12'h028;
  localparam logic [11:0] ADDR_FLAGS = 12'h02c;
  localparam logic [31:0] ID_VALUE = 32'h5641_0101;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // BENCH LIMITS

  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam int FIRST_BEAT_BOUND = (8448 + LANES - 1) / LANES + 400;
  localparam int STATUS_SETTLE = 64;            // fabric cycles for status to cross
  localparam int SLICE_TIMEOUT = 360000;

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

  // Both resets fall at 1 ns so that asynchronous resets see an edge, and
  // test mode passes the core reset around its synchronizer until 2 ns.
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
  logic        voxel_tready = 1'b1;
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
    CHECK_CASE_FILE,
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
    CHECK_REGISTER,
    CHECK_DRIFT,
    CHECK_FRAMES,
    CHECK_SLICES,
    CHECK_SRAM_ACCESS,
    CHECK_SRAM_PLANES,
    CHECK_KINDS
  } check_kind_t;

  int check_total [CHECK_KINDS];
  bit check_planned [CHECK_KINDS];
  int error_total = 0;
  string test_name = "base_output";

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

  // The stages have no reset, so the check starts once three inputs have been driven.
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

  // BUS CHECKS

  // Slave response, also in reset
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

  // SLICE MONITOR

  // Every slice is compared whole. Slice n of a run is held against
  // slice_expected[n], so a run may expect a different radius in each.
  localparam int EXPECTED_SLICES = 2;

  logic [31:0] slice_expected [EXPECTED_SLICES][BEATS_PER_SLICE];
  int expected_positions [$];
  bit slice_open = 1'b0;
  int slice_beat = 0;
  logic [15:0] slice_position = '0;
  int slices_started = 0;
  int slices_finished = 0;
  int content_checked = 0;
  int voxel_beats = 0;
  int slice_first_cycle [$];
  int slice_last_cycle [$];

  always @(posedge core_clk) begin
    if (!core_rst_n)
      slice_open = 1'b0;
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
      end
      else if (slice_open)
        slice_beat++;
      else if (!check(CHECK_SLICE_FRAMING, 1'b0))
        note($sformatf("beat %h outside a slice", voxel_tdata));

      if (slice_open) begin
        if (!check(CHECK_SLICE_FRAMING, voxel_tuser[15:0] == slice_position && voxel_tlast == (slice_beat == BEATS_PER_SLICE - 1)))
          note($sformatf("beat %0d of slice %0d has tuser %h tlast %b", slice_beat, slice_position, voxel_tuser, voxel_tlast));
        if (slices_started <= EXPECTED_SLICES) begin
          content_checked++;
          if (!check(CHECK_SLICE_CONTENT, voxel_tdata === slice_expected[slices_started - 1][slice_beat]))
            note($sformatf("slice %0d beat %0d (row %0d, x %0d) is %h, expected %h", slices_started - 1, slice_beat,
                           slice_beat / 128, 4 * (slice_beat % 128), voxel_tdata,
                           slice_expected[slices_started - 1][slice_beat]));
        end
        if (voxel_tlast || slice_beat == BEATS_PER_SLICE - 1) begin
          slice_open = 1'b0;
          slices_finished++;
          slice_last_cycle.push_back(core_cycle);
        end
      end
    end
  end

  task automatic wait_slices(input int count);
    int start = core_cycle;
    while (slices_finished < count && core_cycle - start < SLICE_TIMEOUT * count)
      @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, slices_finished >= count && content_checked == count * BEATS_PER_SLICE))
      note($sformatf("%0d slices finished, %0d beats compared, waiting for %0d", slices_finished, content_checked, count));
  endtask

  task automatic wait_slice_beat(input int count, input int beats);
    int start = core_cycle;
    while ((slices_started < count || (slices_started == count && slice_open && slice_beat < beats))
           && core_cycle - start < SLICE_TIMEOUT)
      @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, slices_started >= count))
      note($sformatf("slice %0d never started", count));
  endtask

  task automatic close_slices(input int started);
    repeat (2000) @(posedge core_clk);
    if (!check(CHECK_SLICE_COUNT, expected_positions.size() == 0 && slices_started == started))
      note($sformatf("%0d slices started, expected %0d, %0d expected positions left",
                     slices_started, started, expected_positions.size()));
  endtask

  // CASE FILES

  // $readmemh only warns about a missing or short file, so the words a file
  // must set are preset to a value that no case file holds.
  localparam logic [31:0] UNLOADED = 32'hffff_ffff;

  logic [31:0] frame_a [BEATS_PER_FRAME];
  logic [31:0] frame_b [BEATS_PER_FRAME];

  task automatic load_frames();
    frame_a[0] = UNLOADED;
    frame_a[BEATS_PER_FRAME - 1] = UNLOADED;
    frame_b[0] = UNLOADED;
    frame_b[BEATS_PER_FRAME - 1] = UNLOADED;
    $readmemh("tests/cases/frame_a.hex", frame_a);
    $readmemh("tests/cases/frame_b.hex", frame_b);
    if (!check(CHECK_CASE_FILE, frame_a[0] !== UNLOADED && frame_a[BEATS_PER_FRAME - 1] !== UNLOADED &&
                                frame_b[0] !== UNLOADED && frame_b[BEATS_PER_FRAME - 1] !== UNLOADED))
      note("frame files in tests/cases are missing or short");
  endtask

  // A ring-down file holds only the beats that change, as address records
  // over its base slice. Its count of changed beats tells it from a file
  // that failed to load.
  logic [31:0] base_slice [BEATS_PER_SLICE];
  logic [31:0] ring_down_slice [BEATS_PER_SLICE];

  task automatic load_expected(input int index, input string base_path, input string ring_down_path = "");
    int changes = 0;
    base_slice[0] = UNLOADED;
    base_slice[BEATS_PER_SLICE - 1] = UNLOADED;
    $readmemh(base_path, base_slice);
    if (!check(CHECK_CASE_FILE, base_slice[0] !== UNLOADED && base_slice[BEATS_PER_SLICE - 1] !== UNLOADED))
      note($sformatf("case file %s is missing or short", base_path));
    ring_down_slice = base_slice;
    if (ring_down_path != "") begin
      $readmemh(ring_down_path, ring_down_slice);
      foreach (base_slice[beat])
        if (ring_down_slice[beat] !== base_slice[beat])
          changes++;
      if (!check(CHECK_CASE_FILE, changes == changed_beats(ring_down_path)))
        note($sformatf("case file %s changes %0d beats, expected %0d", ring_down_path, changes,
                       changed_beats(ring_down_path)));
    end
    slice_expected[index] = ring_down_slice;
  endtask

  function automatic string ring_down_file(input string base_name, input int radius);
    return radius == 0 ? "" : $sformatf("tests/cases/%s_ring_%02d.hex", base_name, radius);
  endfunction

  // LINE INPUT

  typedef enum int {FRAME_A, FRAME_B, FRAME_B_BACK, FRAME_ZERO, FRAME_FLAT, FRAME_FLAT_ODD, FRAME_RIPPLE,
                    FRAME_SPIKE, FRAME_SPIKE_PAIR, FRAME_NOISE} frame_kind_t;

  localparam int SPIKE_LINE = 100;                // bright line of the spike frames

  int line_valid_percent = 100;
  int line_last_beat_cycle = 0;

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

  // Inputs change a little after a core edge and never on one. Gaps carry random control.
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
    while (line_in_ready !== 1'b1)
      @(posedge core_clk);
    line_last_beat_cycle = core_cycle;
    #DRIVE_SKEW_NS;
    core_drive_time = $realtime;
  endtask

  task automatic send_frame(input frame_kind_t kind, input int position, input int beats = BEATS_PER_FRAME,
                            input int bad_line_beat = -1);
    for (int beat = 0; beat < beats; beat++) begin
      logic [7:0] line = 8'(beat / BEATS_PER_LINE);
      if (beat == bad_line_beat)
        line = line + 8'd1;
      send_beat(frame_word(kind, beat), beat == 0, line, beat == 0 ? 16'(position) : 16'($urandom));
    end
    line_in_valid = 1'b0;
  endtask

  task automatic send_stray(input int beats);
    for (int beat = 0; beat < beats; beat++)
      send_beat($urandom, 1'b0, 8'($urandom), 16'($urandom));
    line_in_valid = 1'b0;
  endtask

  // AHB-LITE MASTER

  typedef struct {
    int          tag;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_address_phase;
  ahb_request_t ahb_data_phase;
  bit ahb_address_active = 1'b0;
  bit ahb_data_active = 1'b0;
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_result [int];
  bit fabric_release_request = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && !fabric_release_request) begin
      ahb_queue.delete();
      ahb_address_active = 1'b0;
      ahb_data_active = 1'b0;
      ahb_done = ahb_issued;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
    end
    else begin
      if (fabric_release_request) begin
        fabric_rst_n <= 1'b1;
        fabric_release_request = 1'b0;
      end

      if (ahb_hready) begin
        if (ahb_data_active) begin
          if (!ahb_data_phase.write)
            ahb_result[ahb_data_phase.tag] = ahb_hrdata;
          ahb_done = ahb_data_phase.tag;
        end

        ahb_data_active = ahb_address_active;
        ahb_data_phase = ahb_address_phase;
        ahb_hwdata <= (ahb_data_active && ahb_data_phase.write) ? ahb_data_phase.data : $urandom;

        if (ahb_queue.size() > 0) begin
          ahb_address_phase = ahb_queue.pop_front();
          ahb_address_active = 1'b1;
          ahb_hsel <= 1'b1;
          ahb_htrans <= TRANS_NONSEQ;
          ahb_hwrite <= ahb_address_phase.write;
          ahb_haddr <= ahb_address_phase.address;
          ahb_hsize <= ahb_address_phase.size;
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
                                  input logic [2:0] size = SIZE_WORD);
    ahb_request_t request;
    ahb_issued++;
    request.tag = ahb_issued;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    ahb_queue.push_back(request);
    return ahb_issued;
  endfunction

  task automatic ahb_wait(input int tag);
    while (ahb_done < tag)
      @(posedge fabric_clk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = SIZE_WORD);
    ahb_wait(ahb_push(1'b1, address, data, size));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int tag = ahb_push(1'b0, address, $urandom);
    ahb_wait(tag);
    data = ahb_result.exists(tag) ? ahb_result[tag] : 'x;
    ahb_result.delete(tag);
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
  task automatic expect_drift(input logic [31:0] expected);
    repeat (FIRST_BEAT_BOUND) @(posedge core_clk);
    expect_status(ADDR_DRIFT, expected, CHECK_DRIFT);
  endtask

  task automatic commit_settings(input int origin, input int pitch, input int radius = -1);
    void'(ahb_push(1'b1, ADDR_ORIGIN, 32'(origin)));
    void'(ahb_push(1'b1, ADDR_PITCH, 32'(pitch)));
    if (radius >= 0)
      void'(ahb_push(1'b1, ADDR_RING_DOWN, 32'(radius)));
    ahb_wait(ahb_push(1'b1, ADDR_COMMIT, 32'h1));
  endtask

  task automatic commit_radius(input int radius);
    void'(ahb_push(1'b1, ADDR_RING_DOWN, 32'(radius)));
    ahb_wait(ahb_push(1'b1, ADDR_COMMIT, 32'h1));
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
    core_drive_time = $realtime;
  endtask

  task automatic start_up();
    repeat (4) @(posedge fabric_clk);
    release_fabric_reset();
    repeat (3) @(posedge core_clk);
    release_core_reset();
    repeat (8) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  // TESTS

  // Radius 0 from reset, never written
  task automatic test_base_output();
    watchdog_cycles = 320000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_SLICE_LATENCY);
    plan(CHECK_REGISTER);
    plan(CHECK_DRIFT);
    plan(CHECK_FRAMES);
    plan(CHECK_SLICES);

    start_up();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_RING_DOWN, 0);
    load_expected(0, "tests/cases/slice_ab.hex");
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expected_positions = '{PAIR_SLICE_Z};
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    wait_slices(1);
    $display("first beat %0d cycles after frame B", slice_first_cycle[0] - line_last_beat_cycle);
    if (!check(CHECK_SLICE_LATENCY, slice_first_cycle[0] - line_last_beat_cycle <= FIRST_BEAT_BOUND))
      note($sformatf("first beat %0d cycles after the last beat of frame B, bound %0d",
                     slice_first_cycle[0] - line_last_beat_cycle, FIRST_BEAT_BOUND));
    $display("FIGURE slice_cycles %0d", slice_last_cycle[0] - slice_first_cycle[0]);

    expect_status(ADDR_DRIFT, PAIR_DRIFT, CHECK_DRIFT);
    expect_register(ADDR_FRAMES, PAIR_FRAMES, CHECK_FRAMES);
    expect_register(ADDR_SLICES, PAIR_SLICES, CHECK_SLICES);
    expect_register(ADDR_FLAGS, 32'h8);
    close_slices(1);
  endtask

  task automatic test_radius();
    int radius = 16;
    bit stalls = $test$plusargs("stalls");
    watchdog_cycles = 320000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_REGISTER);
    plan(CHECK_FRAMES);

    void'($value$plusargs("radius=%d", radius));
    $display("radius %0d%s", radius, stalls ? ", output stalls" : "");
    if (stalls)
      watchdog_cycles = 400000;
    start_up();

    // Bursts of low ready fill the output FIFO and hold the raster on its credits.
    if (stalls) begin
      plan(CHECK_STREAM_HOLD);
      line_valid_percent = 70;
      fork
        forever begin
          voxel_ready_percent = 10;
          repeat (150) @(posedge core_clk);
          voxel_ready_percent = 70;
          repeat (450) @(posedge core_clk);
        end
      join_none
    end

    load_expected(0, "tests/cases/slice_ab.hex", ring_down_file("slice_ab", radius));
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, radius);
    expect_register(ADDR_RING_DOWN, {19'd0, 5'(radius), 3'd0, 5'(radius)});
    expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
    expected_positions = '{PAIR_SLICE_Z};
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    wait_slices(1);
    close_slices(1);
    expect_status(ADDR_FRAMES, PAIR_FRAMES, CHECK_FRAMES);
  endtask

  // The radius alone is committed while the first slice of the plane-ring
  // case renders. The slice keeps its radius to the last beat and the next
  // pair takes the new one (scenario R1).
  task automatic test_change();
    watchdog_cycles = 620000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_REGISTER);

    start_up();
    load_expected(0, "tests/cases/slice_ba.hex", ring_down_file("slice_ba", CHANGE_FIRST_RADIUS));
    load_expected(1, "tests/cases/slice_ab.hex", ring_down_file("slice_ab", CHANGE_SECOND_RADIUS));
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, CHANGE_FIRST_RADIUS);
    expected_positions = '{RING_FIRST_Z, RING_SECOND_Z};
    fork
      foreach (RING_POSITIONS[i])
        send_frame(i % 2 == 0 ? FRAME_A : FRAME_B, RING_POSITIONS[i]);
      begin
        // Well before the centre rows, which are the only ones the radius changes
        wait_slice_beat(1, 1000);
        commit_radius(CHANGE_SECOND_RADIUS);
        expect_register(ADDR_RING_DOWN, {19'd0, 5'(CHANGE_SECOND_RADIUS), 3'd0, 5'(CHANGE_SECOND_RADIUS)});
        expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
        if (!check(CHECK_SLICE_COUNT, slices_started == 1 && slice_open && slice_beat < 20000))
          note($sformatf("commit landed at beat %0d of slice %0d", slice_beat, slices_started));
      end
    join
    wait_slices(2);
    close_slices(2);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int tag;
    watchdog_cycles = 30000;
    plan(CHECK_REGISTER);

    start_up();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_RING_DOWN, 0);
    expect_register(ADDR_UNMAPPED, 0);

    // Field width and byte lanes
    ahb_write(ADDR_RING_DOWN, 32'hffff_ffff);
    expect_register(ADDR_RING_DOWN, 32'h0000_001f);
    ahb_write(ADDR_RING_DOWN, 32'h1234_5605, SIZE_BYTE);
    expect_register(ADDR_RING_DOWN, 32'h0000_0005);
    ahb_write(ADDR_RING_DOWN + 12'd1, 32'hffff_ffff, SIZE_BYTE);
    ahb_write(ADDR_RING_DOWN + 12'd2, 32'hffff_ffff, SIZE_BYTE);
    ahb_write(ADDR_RING_DOWN + 12'd3, 32'hffff_ffff, SIZE_BYTE);
    ahb_write(ADDR_RING_DOWN + 12'd2, 32'hffff_ffff, SIZE_HALF);
    expect_register(ADDR_RING_DOWN, 32'h0000_0005);
    ahb_write(ADDR_RING_DOWN, 32'hffff_ff2a, SIZE_HALF);
    expect_register(ADDR_RING_DOWN, 32'h0000_000a);

    // Read right after a write
    void'(ahb_push(1'b1, ADDR_RING_DOWN, 32'h0000_0013));
    tag = ahb_push(1'b0, ADDR_RING_DOWN, 32'h0);
    ahb_wait(tag);
    value = ahb_result.exists(tag) ? ahb_result[tag] : 'x;
    if (!check(CHECK_REGISTER, value === 32'h0000_0013))
      note($sformatf("RING_DOWN read right after its write returns %h", value));

    // Commit copies the radius with origin and pitch, and nothing else does
    ahb_write(ADDR_ORIGIN, 32'h0123);
    ahb_write(ADDR_PITCH, 32'h0456);
    ahb_write(ADDR_COMMIT, 32'h2);
    expect_register(ADDR_RING_DOWN, 32'h0000_0013);
    ahb_write(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_RING_DOWN, 32'h0000_1313);
    expect_register(ADDR_COMMITTED, 32'h0456_0123);
    ahb_write(ADDR_RING_DOWN, 32'h0000_0007);
    expect_register(ADDR_RING_DOWN, 32'h0000_1307);
    ahb_write(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_RING_DOWN, 32'h0000_0707);
    expect_register(ADDR_COMMITTED, 32'h0456_0123);

    // Bits 12:8 are read-only
    ahb_write(ADDR_RING_DOWN, 32'h0000_1f00);
    expect_register(ADDR_RING_DOWN, 32'h0000_0700);
    expect_register(ADDR_UNMAPPED, 0);
    expect_register(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);

    // Restart count beside the radius
    expect_register(ADDR_RESTART, 0);
    ahb_write(ADDR_COMMIT, 32'h3);
    expect_register(ADDR_RESTART, 1);
    expect_register(ADDR_RING_DOWN, 32'h0000_0000);
    ahb_write(ADDR_RING_DOWN, 32'h0000_001c);
    ahb_write(ADDR_COMMIT, 32'h3);
    expect_register(ADDR_RESTART, 2);
    expect_register(ADDR_RING_DOWN, 32'h0000_1c1c);
    ahb_write(ADDR_COMMIT, 32'h2);
    expect_register(ADDR_RESTART, 2);
    ahb_write(ADDR_COMMIT, 32'hffff_ff03, SIZE_BYTE);
    expect_register(ADDR_RESTART, 3);
    ahb_write(ADDR_COMMIT, 32'h3);
    expect_register(ADDR_RESTART, 4);

    // A fabric reset clears the radius and the committed radius
    ahb_write(ADDR_RING_DOWN, 32'h0000_0011);
    @(posedge fabric_clk);
    #4.1;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    release_fabric_reset();
    expect_register(ADDR_RING_DOWN, 0);
    expect_register(ADDR_COMMITTED, 0);
    expect_register(ADDR_RESTART, 0);
    expect_register(ADDR_ID, ID_VALUE);
    repeat (20) @(posedge fabric_clk);
  endtask

  // The core takes the committed radius afresh after a core reset
  task automatic test_core_reset();
    watchdog_cycles = 320000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);

    start_up();
    load_expected(0, "tests/cases/slice_ab.hex", ring_down_file("slice_ab", 31));
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, 31);
    repeat (200) @(posedge core_clk);
    pulse_core_reset(30);
    expected_positions = '{PAIR_SLICE_Z};
    send_frame(FRAME_A, POSITION_A);
    send_frame(FRAME_B, POSITION_B);
    wait_slices(1);
    close_slices(1);
  endtask

  // Malformed and stray input around a pair rendered at radius 31
  task automatic test_malformed();
    watchdog_cycles = 380000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_FRAMES);
    plan(CHECK_DRIFT);

    start_up();
    load_expected(0, "tests/cases/slice_ab.hex", ring_down_file("slice_ab", 31));
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, 31);
    expected_positions = '{PAIR_SLICE_Z};
    line_valid_percent = 80;

    // Frame with a wrong line number, consumed to its end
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

    wait_slices(1);
    expect_register(ADDR_DRIFT, PAIR_DRIFT, CHECK_DRIFT);
    close_slices(1);
  endtask

  // Peak pick on flat profiles and ties, with rendering off
  task automatic test_flat();
    watchdog_cycles = 140000;
    plan(CHECK_DRIFT);
    plan(CHECK_FRAMES);
    plan(CHECK_SLICE_COUNT);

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
    if (!check(CHECK_SLICE_COUNT, voxel_beats == 0))
      note($sformatf("%0d voxel beats with rendering off", voxel_beats));
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core period %0.2f ns, LANES %0d", test_name, core_period_ns, LANES);
    load_frames();
    plan(CHECK_CASE_FILE);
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
      "base_output": test_base_output();
      "radius": test_radius();
      "change": test_change();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "malformed": test_malformed();
      "flat": test_flat();
      default: begin
        $display("ERROR unknown test %s", test_name);
        error_total++;
      end
    endcase
    finish_run();
  end

endmodule
