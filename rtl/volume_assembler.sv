// Pullback volume assembler top level.
module volume_assembler (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // LINE INPUT
  input  logic        line_in_valid,
  output logic        line_in_ready,
  input  logic [31:0] line_in_data,
  input  logic        line_in_frame_start,
  input  logic [7:0]  line_in_line,
  input  logic [15:0] line_in_position,

  // PASS-THROUGH
  input  logic        pass_in_valid,
  input  logic [71:0] pass_in_data,
  output logic        pass_out_valid,
  output logic [71:0] pass_out_data,

  // VOXEL OUTPUT
  output logic        voxel_tvalid,
  input  logic        voxel_tready,
  output logic [31:0] voxel_tdata,
  output logic        voxel_tlast,
  output logic [16:0] voxel_tuser,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CORE RESET
  logic core_reset_n;
  logic core_registered_reset_n;

  reset_sync u_core_reset_sync (
    .clock                  (core_clk),
    .reset_n_in             (core_rst_n),
    .scan_mode              (scan_mode),
    .reset_n_out            (core_reset_n),
    .registered_reset_n_out (core_registered_reset_n)
  );

  // LINE WRITER
  logic        rotate;
  logic        plane_write_enable;
  logic [7:0]  plane_write_line;
  logic [2:0]  plane_write_word;
  logic [63:0] plane_write_even;
  logic [63:0] plane_write_odd;
  logic        profile_write_enable;
  logic [7:0]  profile_write_address;
  logic [15:0] profile_write_data;
  logic        frame_accepted;
  logic [15:0] frame_position;
  logic        frame_rejected;

  line_writer u_line_writer (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .line_in_valid         (line_in_valid),
    .line_in_ready         (line_in_ready),
    .line_in_data          (line_in_data),
    .line_in_frame_start   (line_in_frame_start),
    .line_in_line          (line_in_line),
    .line_in_position      (line_in_position),
    .rotate                (rotate),
    .plane_write_enable    (plane_write_enable),
    .plane_write_line      (plane_write_line),
    .plane_write_word      (plane_write_word),
    .plane_write_even      (plane_write_even),
    .plane_write_odd       (plane_write_odd),
    .profile_write_enable  (profile_write_enable),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .frame_accepted        (frame_accepted),
    .frame_position        (frame_position),
    .frame_rejected        (frame_rejected)
  );

  // DRIFT ESTIMATOR
  logic       estimate_valid;
  logic [5:0] estimate_lag;

  drift_estimator u_drift_estimator (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_en),
    .profile_write_enable  (profile_write_enable),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .frame_accepted        (frame_accepted),
    .estimate_valid        (estimate_valid),
    .estimate_lag          (estimate_lag)
  );

  // SLICE SEQUENCER
  logic [15:0] config_origin;
  logic [15:0] config_pitch;
  logic        config_restart;
  logic        slice_busy;
  logic [1:0]  fill_plane;
  logic [1:0]  plane_a;
  logic [1:0]  plane_b;
  logic [7:0]  offset_a;
  logic [7:0]  offset_b;
  logic [7:0]  weight;
  logic        slice_start;
  logic [15:0] slice_position;
  logic [15:0] status_frames_accepted;
  logic [15:0] status_frames_rejected;
  logic [7:0]  status_offset;
  logic [5:0]  status_lag;
  logic [15:0] status_estimates;
  logic [15:0] status_slices;
  logic [15:0] status_last_position;
  logic        status_empty_pair;
  logic        status_rendering;
  logic [1:0]  status_held;

  slice_sequencer u_slice_sequencer (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .status_reset_n         (core_registered_reset_n),
    .scan_enable            (scan_en),
    .frame_accepted         (frame_accepted),
    .frame_position         (frame_position),
    .frame_rejected         (frame_rejected),
    .estimate_valid         (estimate_valid),
    .estimate_lag           (estimate_lag),
    .slice_busy             (slice_busy),
    .config_origin          (config_origin),
    .config_pitch           (config_pitch),
    .config_restart         (config_restart),
    .rotate                 (rotate),
    .fill_plane             (fill_plane),
    .plane_a                (plane_a),
    .plane_b                (plane_b),
    .offset_a               (offset_a),
    .offset_b               (offset_b),
    .weight                 (weight),
    .slice_start            (slice_start),
    .slice_position         (slice_position),
    .status_frames_accepted (status_frames_accepted),
    .status_frames_rejected (status_frames_rejected),
    .status_offset          (status_offset),
    .status_lag             (status_lag),
    .status_estimates       (status_estimates),
    .status_slices          (status_slices),
    .status_last_position   (status_last_position),
    .status_empty_pair      (status_empty_pair),
    .status_rendering       (status_rendering),
    .status_held            (status_held)
  );

  // COORDINATE GENERATOR
  logic            issue_ready;
  logic            voxel_issue;
  logic            read_valid;
  logic [1:0]      read_plane_a;
  logic [1:0]      read_plane_b;
  logic [3:0][9:0] read_address_a;
  logic [3:0][9:0] read_address_b;
  logic [3:0][7:0] lane_select_a;
  logic [3:0][7:0] lane_select_b;
  logic            sample_valid;
  logic            sample_first;
  logic            sample_last;
  logic [1:0]      plane_a_index;
  logic [1:0]      plane_b_index;
  logic [1:0]      bank_position_a;
  logic [1:0]      bank_position_b;
  logic [3:0]      fraction_sample_a;
  logic [3:0]      fraction_line_a;
  logic [3:0]      fraction_sample_b;
  logic [3:0]      fraction_line_b;
  logic [7:0]      blend_weight;

  coordinate_generator u_coordinate_generator (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .slice_start       (slice_start),
    .plane_a           (plane_a),
    .plane_b           (plane_b),
    .offset_a          (offset_a),
    .offset_b          (offset_b),
    .weight            (weight),
    .slice_busy        (slice_busy),
    .issue_ready       (issue_ready),
    .voxel_issue       (voxel_issue),
    .read_valid        (read_valid),
    .read_plane_a      (read_plane_a),
    .read_plane_b      (read_plane_b),
    .read_address_a    (read_address_a),
    .read_address_b    (read_address_b),
    .lane_select_a     (lane_select_a),
    .lane_select_b     (lane_select_b),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .plane_a_index     (plane_a_index),
    .plane_b_index     (plane_b_index),
    .bank_position_a   (bank_position_a),
    .bank_position_b   (bank_position_b),
    .fraction_sample_a (fraction_sample_a),
    .fraction_line_a   (fraction_line_a),
    .fraction_sample_b (fraction_sample_b),
    .fraction_line_b   (fraction_line_b),
    .blend_weight      (blend_weight)
  );

  // PLANE RING
  logic [11:0][7:0] bank_data;

  plane_ring u_plane_ring (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .fill_plane         (fill_plane),
    .plane_write_enable (plane_write_enable),
    .plane_write_line   (plane_write_line),
    .plane_write_word   (plane_write_word),
    .plane_write_even   (plane_write_even),
    .plane_write_odd    (plane_write_odd),
    .read_valid         (read_valid),
    .read_plane_a       (read_plane_a),
    .read_plane_b       (read_plane_b),
    .read_address_a     (read_address_a),
    .read_address_b     (read_address_b),
    .lane_select_a      (lane_select_a),
    .lane_select_b      (lane_select_b),
    .bank_data          (bank_data)
  );

  // INTERPOLATOR
  logic       voxel_valid;
  logic [7:0] voxel_value;
  logic       voxel_first;
  logic       voxel_last;

  interpolator u_interpolator (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .bank_data         (bank_data),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .plane_a_index     (plane_a_index),
    .plane_b_index     (plane_b_index),
    .bank_position_a   (bank_position_a),
    .bank_position_b   (bank_position_b),
    .fraction_sample_a (fraction_sample_a),
    .fraction_line_a   (fraction_line_a),
    .fraction_sample_b (fraction_sample_b),
    .fraction_line_b   (fraction_line_b),
    .blend_weight      (blend_weight),
    .voxel_valid       (voxel_valid),
    .voxel_value       (voxel_value),
    .voxel_first       (voxel_first),
    .voxel_last        (voxel_last)
  );

  // VOXEL OUTPUT
  voxel_output u_voxel_output (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .slice_start    (slice_start),
    .slice_position (slice_position),
    .voxel_issue    (voxel_issue),
    .issue_ready    (issue_ready),
    .voxel_valid    (voxel_valid),
    .voxel_value    (voxel_value),
    .voxel_first    (voxel_first),
    .voxel_last     (voxel_last),
    .voxel_tvalid   (voxel_tvalid),
    .voxel_tdata    (voxel_tdata),
    .voxel_tlast    (voxel_tlast),
    .voxel_tuser    (voxel_tuser),
    .voxel_tready   (voxel_tready)
  );

  // REGISTER FILE
  register_file u_register_file (
    .fabric_clock           (fabric_clk),
    .fabric_reset_n         (fabric_rst_n),
    .core_clock             (core_clk),
    .core_reset_n           (core_reset_n),
    .core_registered_reset_n (core_registered_reset_n),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .config_origin          (config_origin),
    .config_pitch           (config_pitch),
    .config_restart         (config_restart),
    .status_frames_accepted (status_frames_accepted),
    .status_frames_rejected (status_frames_rejected),
    .status_offset          (status_offset),
    .status_lag             (status_lag),
    .status_estimates       (status_estimates),
    .status_slices          (status_slices),
    .status_last_position   (status_last_position),
    .status_empty_pair      (status_empty_pair),
    .status_rendering       (status_rendering),
    .status_held            (status_held)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clock          (core_clk),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data)
  );

  // SCAN
  // The chains are stitched after synthesis, so scan_in stays open and scan_out low here.
  assign scan_out = 8'd0;

endmodule
