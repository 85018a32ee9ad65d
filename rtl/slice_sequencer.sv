// Plane roles, drift offsets and the slice schedule of the rendered pair.
module slice_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        status_reset_n,   // assertion registered, for the status group
  input  logic        scan_enable,
  input  logic        frame_accepted,
  input  logic [15:0] frame_position,
  input  logic        frame_rejected,
  input  logic        estimate_valid,
  input  logic [5:0]  estimate_lag,
  input  logic        slice_busy,
  input  logic [15:0] config_origin,
  input  logic [15:0] config_pitch,
  input  logic        config_restart,   // one cycle: a restart reached the core
  output logic        rotate,
  output logic [1:0]  fill_plane,
  output logic [1:0]  plane_a,
  output logic [1:0]  plane_b,
  output logic [7:0]  offset_a,
  output logic [7:0]  offset_b,
  output logic [7:0]  weight,
  output logic        slice_start,
  output logic [15:0] slice_position,
  output logic [15:0] status_frames_accepted,
  output logic [15:0] status_frames_rejected,
  output logic [7:0]  status_offset,
  output logic [5:0]  status_lag,
  output logic [15:0] status_estimates,
  output logic [15:0] status_slices,
  output logic [15:0] status_last_position,
  output logic        status_empty_pair,
  output logic        status_rendering,
  output logic [1:0]  status_held
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EVALUATE,
    STATE_REMAINDER,
    STATE_CHECK,
    STATE_WEIGHT,
    STATE_READY
  } sequence_state_t;

  sequence_state_t state;

  // PLANE ROLES
  logic        frame_pending;
  logic [15:0] pending_position;
  logic [15:0] position_a;
  logic [15:0] position_b;
  logic [1:0]  frames_held;
  logic        pair_busy;
  logic        rotate_now;

  // The generator raises slice_busy one cycle after slice_start. The start cycle itself counts as busy.
  assign pair_busy = slice_busy || slice_start;
  assign rotate_now = (state == STATE_IDLE) && frame_pending && !pair_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_pending <= 1'b0;
      pending_position <= '0;
    end else if (frame_accepted) begin
      frame_pending <= 1'b1;
      pending_position <= frame_position;
    end else if (rotate_now) begin
      frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rotate <= 1'b0;
      fill_plane <= 2'd0;
      plane_a <= 2'd1;
      plane_b <= 2'd2;
      position_a <= '0;
      position_b <= '0;
    end else begin
      rotate <= rotate_now;
      if (rotate_now) begin
        fill_plane <= plane_a;
        plane_a <= plane_b;
        plane_b <= fill_plane;
        position_a <= position_b;
        position_b <= pending_position;
      end
    end
  end

  // The registers that status reads are cleared by the registered reset, so
  // that the status transfer never loads one that a reset is clearing.
  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n) begin
      frames_held <= 2'd0;
    end else if (rotate_now && (frames_held != 2'd2)) begin
      frames_held <= frames_held + 2'd1;
    end
  end

  // PLANE OFFSETS
  logic [2:0][7:0] plane_offset;
  logic [2:0]      offset_valid;
  logic [1:0]      estimate_plane;   // plane of the last accepted frame
  logic [7:0]      running_offset;   // offset of the last accepted frame
  logic [7:0]      estimated_offset;
  logic            first_frame_seen;

  assign estimated_offset = running_offset - {{2{estimate_lag[5]}}, estimate_lag};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      plane_offset <= '0;
      offset_valid <= '0;
      estimate_plane <= 2'd0;
      first_frame_seen <= 1'b0;
    end else begin
      if (estimate_valid) begin
        plane_offset[estimate_plane] <= estimated_offset;
        offset_valid[estimate_plane] <= 1'b1;
      end

      if (frame_accepted) begin
        estimate_plane <= fill_plane;
        first_frame_seen <= 1'b1;
        if (first_frame_seen) begin
          offset_valid[fill_plane] <= 1'b0;
        end else begin
          plane_offset[fill_plane] <= '0;
          offset_valid[fill_plane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n) begin
      running_offset <= '0;
    end else if (frame_accepted && !first_frame_seen) begin
      running_offset <= '0;
    end else if (estimate_valid) begin
      running_offset <= estimated_offset;
    end
  end

  // PAIR GEOMETRY
  logic [15:0] applied_origin;
  logic [15:0] applied_pitch;
  logic        restart_pending;   // a restart received since the last rotation
  logic        restart_changed;
  logic        started;
  logic [15:0] next_position;
  logic [15:0] span;         // zB - zA
  logic [15:0] reference;
  logic [15:0] distance;     // zA - reference
  logic [15:0] lead;         // next - zA
  logic        span_empty;
  logic        distance_positive;

  assign span = position_b - position_a;
  assign reference = started ? next_position : applied_origin;
  assign distance = position_a - reference;
  assign lead = next_position - position_a;
  assign span_empty = span[15] || (span == 16'd0);
  assign distance_positive = !distance[15] && (distance != 16'd0);

  // SEQUENTIAL DIVIDER
  // One restoring step a cycle. The remainder pass divides the distance by the
  // pitch in 16 steps, and the weight pass divides lead * 256 by the span in 8.
  logic [15:0] division_remainder;
  logic [15:0] division_quotient;
  logic [4:0]  division_count;
  logic [15:0] divisor;
  logic [16:0] trial;
  logic        trial_fits;
  logic [15:0] difference;
  logic [15:0] grid_step;

  assign divisor = (state == STATE_REMAINDER) ? applied_pitch : span;
  assign trial = {division_remainder, division_quotient[15]};
  assign trial_fits = trial >= {1'b0, divisor};
  assign difference = trial[15:0] - divisor;
  assign grid_step = (division_remainder == 16'd0) ? 16'd0 : applied_pitch - division_remainder;

  always_ff @(posedge clock) begin
    if (state == STATE_EVALUATE) begin
      division_remainder <= '0;
      division_quotient <= distance;
    end else if (state == STATE_CHECK) begin
      division_remainder <= lead;
      division_quotient <= '0;
    end else if (division_count != 5'd0) begin
      division_remainder <= trial_fits ? difference : trial[15:0];
      division_quotient <= {division_quotient[14:0], trial_fits};
    end
  end

  // SLICE SCHEDULE
  logic launch;

  assign launch = (state == STATE_READY) && offset_valid[plane_a] && offset_valid[plane_b] && !pair_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      applied_origin <= '0;
      applied_pitch <= '0;
      restart_pending <= 1'b0;
      restart_changed <= 1'b0;
      started <= 1'b0;
      next_position <= '0;
      division_count <= '0;
      slice_start <= 1'b0;
    end else begin
      slice_start <= launch;

      // Every restart between two rotations counts, however many arrive.
      if (rotate_now) begin
        restart_pending <= 1'b0;
      end else if (config_restart) begin
        restart_pending <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          // The latest snapshot is taken at every rotation, rendered or not, and
          // with it every restart received since the previous rotation.
          if (rotate_now) begin
            applied_origin <= config_origin;
            applied_pitch <= config_pitch;
            restart_changed <= restart_pending || config_restart;
            state <= STATE_EVALUATE;
          end
        end

        STATE_EVALUATE: begin
          if (frames_held != 2'd2) begin
            state <= STATE_IDLE;
          end else if (restart_changed || (applied_pitch == 16'd0)) begin
            started <= 1'b0;
            state <= STATE_IDLE;
          end else if (span_empty) begin
            state <= STATE_IDLE;
          end else if (distance_positive) begin
            division_count <= 5'd16;
            state <= STATE_REMAINDER;
          end else begin
            next_position <= reference;
            started <= 1'b1;
            state <= STATE_CHECK;
          end
        end

        STATE_REMAINDER: begin
          if (division_count != 5'd0) begin
            division_count <= division_count - 5'd1;
          end else begin
            next_position <= position_a + grid_step;
            started <= 1'b1;
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (lead < span) begin
            division_count <= 5'd8;
            state <= STATE_WEIGHT;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_WEIGHT: begin
          if (division_count != 5'd0) begin
            division_count <= division_count - 5'd1;
          end else begin
            state <= STATE_READY;
          end
        end

        STATE_READY: begin
          if (launch) begin
            next_position <= next_position + applied_pitch;
            state <= STATE_CHECK;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // SLICE PARAMETERS
  // Held for the whole slice. The next weight is divided while this one renders.
  logic slice_clock;

  clock_gate u_slice_gate (
    .clock       (clock),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clock (slice_clock)
  );

  always_ff @(posedge slice_clock or negedge reset_n) begin
    if (!reset_n) begin
      weight <= '0;
      offset_a <= '0;
      offset_b <= '0;
    end else begin
      weight <= division_quotient[7:0];
      offset_a <= plane_offset[plane_a];
      offset_b <= plane_offset[plane_b];
    end
  end

  always_ff @(posedge slice_clock or negedge status_reset_n) begin
    if (!status_reset_n) begin
      slice_position <= '0;
    end else begin
      slice_position <= next_position;
    end
  end

  // STATUS
  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n) begin
      status_empty_pair <= 1'b0;
      status_frames_accepted <= '0;
      status_frames_rejected <= '0;
      status_estimates <= '0;
      status_lag <= '0;
      status_slices <= '0;
      status_rendering <= 1'b0;
    end else begin
      status_rendering <= pair_busy;
      if ((state == STATE_EVALUATE) && (frames_held == 2'd2) && !restart_changed && (applied_pitch != 16'd0) && span_empty) begin
        status_empty_pair <= 1'b1;
      end
      if (frame_accepted) begin
        status_frames_accepted <= status_frames_accepted + 16'd1;
      end
      if (frame_rejected) begin
        status_frames_rejected <= status_frames_rejected + 16'd1;
      end
      if (estimate_valid) begin
        status_estimates <= status_estimates + 16'd1;
        status_lag <= estimate_lag;
      end
      if (launch) begin
        status_slices <= status_slices + 16'd1;
      end
    end
  end

  assign status_offset = running_offset;
  assign status_last_position = slice_position;
  assign status_held = frames_held;

endmodule
