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
  localparam logic [11:0] ADDR_RING_DOWN = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h5641_0101;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // BENCH LIMITS

  localparam real FABRIC_PERIOD_NS = 15.15;
  localparam real DRIVE_SKEW_NS = 1.0;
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
    CHECK_SLICE_FRAMING,
    CHECK_SLICE_CONTENT,
    CHECK_SLICE_POSITION,
    CHECK_SLICE_COUNT,
    CHECK_REGISTER,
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
  int slice_first_cycle [$];
  int slice_last_cycle [$];

  always @(posedge core_clk) begin
    if (!core_rst_n)
      slice_open = 1'b0;
    else if (voxel_tvalid && voxel_tready) begin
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

  // Inputs change a little after a core edge and never on one
  task automatic send_beat(input logic [31:0] data, input logic start, input logic [7:0] line, input logic [15:0] position);
    core_align();
    line_in_valid = 1'b1;
    line_in_data = data;
    line_in_frame_start = start;
    line_in_line = line;
    line_in_position = position;
    @(posedge core_clk);
    while (line_in_ready !== 1'b1)
      @(posedge core_clk);
    #DRIVE_SKEW_NS;
    core_drive_time = $realtime;
  endtask

  task automatic send_frame(input bit second, input int position);
    for (int beat = 0; beat < BEATS_PER_FRAME; beat++)
      send_beat(second ? frame_b[beat] : frame_a[beat], beat == 0, 8'(beat / BEATS_PER_LINE),
                beat == 0 ? 16'(position) : 16'($urandom));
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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (!check(CHECK_REGISTER, value === expected))
      note($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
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
    plan(CHECK_REGISTER);

    start_up();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_RING_DOWN, 0);
    load_expected(0, "tests/cases/slice_ab.hex");
    commit_settings(PAIR_ORIGIN, PAIR_PITCH);
    expected_positions = '{PAIR_SLICE_Z};
    send_frame(1'b0, POSITION_A);
    send_frame(1'b1, POSITION_B);
    wait_slices(1);
    $display("FIGURE slice_cycles %0d", slice_last_cycle[0] - slice_first_cycle[0]);
    close_slices(1);
  endtask

  task automatic test_radius();
    int radius = 16;
    watchdog_cycles = 320000;
    plan(CHECK_SLICE_CONTENT);
    plan(CHECK_SLICE_POSITION);
    plan(CHECK_SLICE_COUNT);
    plan(CHECK_REGISTER);

    void'($value$plusargs("radius=%d", radius));
    $display("radius %0d", radius);
    start_up();
    load_expected(0, "tests/cases/slice_ab.hex", ring_down_file("slice_ab", radius));
    commit_settings(PAIR_ORIGIN, PAIR_PITCH, radius);
    expect_register(ADDR_RING_DOWN, {19'd0, 5'(radius), 3'd0, 5'(radius)});
    expect_register(ADDR_COMMITTED, {16'(PAIR_PITCH), 16'(PAIR_ORIGIN)});
    expected_positions = '{PAIR_SLICE_Z};
    send_frame(1'b0, POSITION_A);
    send_frame(1'b1, POSITION_B);
    wait_slices(1);
    close_slices(1);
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
        send_frame(i % 2 == 1, RING_POSITIONS[i]);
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

    // A fabric reset clears the radius and the committed radius
    ahb_write(ADDR_RING_DOWN, 32'h0000_0011);
    @(posedge fabric_clk);
    #4.1;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    release_fabric_reset();
    expect_register(ADDR_RING_DOWN, 0);
    expect_register(ADDR_COMMITTED, 0);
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
    send_frame(1'b0, POSITION_A);
    send_frame(1'b1, POSITION_B);
    wait_slices(1);
    close_slices(1);
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core period %0.2f ns, LANES %0d", test_name, core_period_ns, LANES);
    load_frames();
    plan(CHECK_CASE_FILE);
    plan(CHECK_PASS_THROUGH);

    case (test_name)
      "base_output": test_base_output();
      "radius": test_radius();
      "change": test_change();
      "registers": test_registers();
      "core_reset": test_core_reset();
      default: begin
        $display("ERROR unknown test %s", test_name);
        error_total++;
      end
    endcase
    finish_run();
  end

endmodule
