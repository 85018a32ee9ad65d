// Line writer: frame checks, bank word assembly and line sums.
module line_writer
  import volume_assembler_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        line_in_valid,
  output logic        line_in_ready,
  input  logic [31:0] line_in_data,
  input  logic        line_in_frame_start,
  input  logic [7:0]  line_in_line,
  input  logic [15:0] line_in_position,

  input  logic        rotate,

  output logic        plane_write_enable,
  output logic [7:0]  plane_write_line,
  output logic [2:0]  plane_write_word,
  output logic [63:0] plane_write_even,
  output logic [63:0] plane_write_odd,

  output logic        profile_write_enable,
  output logic [7:0]  profile_write_address,
  output logic [15:0] profile_write_data,

  output logic        frame_accepted,
  output logic [15:0] frame_position,
  output logic        frame_rejected
);

  localparam int BEAT_BITS = $clog2(BEATS_PER_FRAME);
  localparam int SUM_BITS = 15;

  // FRAME CHECK

  logic                 beat_taken;
  logic                 beat_in_frame;
  logic                 in_frame;
  logic [BEAT_BITS-1:0] beat_count;      // index of the next beat in the frame
  logic [BEAT_BITS-1:0] beat_index;
  logic                 frame_error;
  logic                 line_mismatch;
  logic                 frame_last;
  logic                 accept_now;
  logic                 reject_now;
  logic                 holding;         // accepted frame waits for the rotation
  logic                 holding_next;

  assign beat_taken = line_in_valid & line_in_ready;
  assign beat_in_frame = beat_taken & (in_frame | line_in_frame_start);
  assign beat_index = line_in_frame_start ? '0 : beat_count;
  assign line_mismatch = line_in_line != beat_index[BEAT_BITS-1:5];
  assign frame_last = in_frame & !line_in_frame_start & (beat_count == BEAT_BITS'(BEATS_PER_FRAME - 1));

  assign accept_now = beat_taken & frame_last & !frame_error & !line_mismatch;
  assign reject_now = beat_taken & ((line_in_frame_start & in_frame) | (frame_last & (frame_error | line_mismatch)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      beat_count <= '0;
      frame_error <= 1'b0;
    end else if (beat_in_frame) begin
      in_frame <= !frame_last;
      beat_count <= beat_index + 1'b1;
      frame_error <= (frame_error & !line_in_frame_start) | line_mismatch;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_position <= '0;
    end else if (beat_taken & line_in_frame_start) begin
      frame_position <= line_in_position;
    end
  end

  // INPUT FLOW CONTROL

  // Ready is cleared by the last beat itself, so the source sees it low in the very next cycle
  assign holding_next = (holding & !rotate) | accept_now;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      holding <= 1'b0;
      line_in_ready <= 1'b0;
    end else begin
      holding <= holding_next;
      line_in_ready <= !holding_next;
    end
  end

  // BEAT STAGE

  logic                 beat_valid;
  logic [31:0]          beat_data;
  logic [BEAT_BITS-1:0] beat_number;
  logic                 beat_accept;
  logic                 beat_reject;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_accept <= 1'b0;
      beat_reject <= 1'b0;
    end else begin
      beat_valid <= beat_in_frame;
      beat_accept <= accept_now;
      beat_reject <= reject_now;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_in_frame) begin
      beat_data <= line_in_data;
      beat_number <= beat_index;
    end
  end

  // BANK WORD ASSEMBLY

  logic [2:0][31:0] group_data;      // first three beats of the 16-sample group
  logic [127:0]     group_samples;
  logic [63:0]      even_word;
  logic [63:0]      odd_word;
  logic             group_complete;

  assign group_complete = beat_valid & (beat_number[1:0] == 2'd3);
  assign group_samples = {beat_data, group_data[2], group_data[1], group_data[0]};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      even_word[8*lane +: 8] = group_samples[16*lane +: 8];
      odd_word[8*lane +: 8] = group_samples[16*lane + 8 +: 8];
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid & !group_complete) begin
      group_data[beat_number[1:0]] <= beat_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      plane_write_enable <= 1'b0;
      plane_write_line <= '0;
      plane_write_word <= '0;
      plane_write_even <= '0;
      plane_write_odd <= '0;
    end else begin
      plane_write_enable <= group_complete;
      if (group_complete) begin
        plane_write_line <= beat_number[BEAT_BITS-1:5];
        plane_write_word <= beat_number[4:2];
        plane_write_even <= even_word;
        plane_write_odd <= odd_word;
      end
    end
  end

  // LINE SUM

  logic       sum_valid;
  logic [9:0] beat_sum;
  logic       sum_first;
  logic       sum_last;
  logic [7:0] sum_line;
  logic       sum_accept;
  logic       sum_reject;

  logic [SUM_BITS-1:0] line_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_accept <= 1'b0;
      sum_reject <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
      sum_accept <= beat_accept;
      sum_reject <= beat_reject;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      beat_sum <= 10'(beat_data[7:0]) + 10'(beat_data[15:8]) + 10'(beat_data[23:16]) + 10'(beat_data[31:24]);
      sum_first <= beat_number[4:0] == 5'd0;
      sum_last <= beat_number[4:0] == 5'd31;
      sum_line <= beat_number[BEAT_BITS-1:5];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_sum <= '0;
      profile_write_enable <= 1'b0;
      profile_write_address <= '0;
    end else begin
      profile_write_enable <= sum_valid & sum_last;
      if (sum_valid) begin
        line_sum <= (sum_first ? '0 : line_sum) + SUM_BITS'(beat_sum);
      end
      if (sum_valid & sum_last) begin
        profile_write_address <= sum_line;
      end
    end
  end

  assign profile_write_data = {1'b0, line_sum};

  // FRAME RESULT

  logic write_accept;
  logic write_reject;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_accept <= 1'b0;
      write_reject <= 1'b0;
      frame_accepted <= 1'b0;
      frame_rejected <= 1'b0;
    end else begin
      write_accept <= sum_accept;
      write_reject <= sum_reject;
      frame_accepted <= write_accept;
      frame_rejected <= write_reject;
    end
  end

endmodule
