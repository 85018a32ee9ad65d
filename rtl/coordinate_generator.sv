// Raster scan of a slice into per-bank read addresses, lane selects and fractions.
module coordinate_generator (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  input  logic slice_start,
  input  logic [1:0] plane_a,
  input  logic [1:0] plane_b,
  input  logic [7:0] offset_a,
  input  logic [7:0] offset_b,
  input  logic [7:0] weight,
  output logic slice_busy,

  input  logic issue_ready,
  output logic voxel_issue,

  output logic read_valid,
  output logic [1:0] read_plane_a,
  output logic [1:0] read_plane_b,
  output logic [3:0][9:0] read_address_a,
  output logic [3:0][9:0] read_address_b,
  output logic [3:0][7:0] lane_select_a,
  output logic [3:0][7:0] lane_select_b,

  output logic sample_valid,
  output logic sample_first,
  output logic sample_last,
  output logic [1:0] plane_a_index,
  output logic [1:0] plane_b_index,
  output logic [1:0] bank_position_a,
  output logic [1:0] bank_position_b,
  output logic [3:0] fraction_sample_a,
  output logic [3:0] fraction_line_a,
  output logic [3:0] fraction_sample_b,
  output logic [3:0] fraction_line_b,
  output logic [7:0] blend_weight
);

  localparam int ITERATIONS = 12;

  // atan(2^-i) in 1/65536 of a turn
  function automatic logic [13:0] arctangent(input int iteration);
    case (iteration)
      0: return 14'd8192;
      1: return 14'd4836;
      2: return 14'd2555;
      3: return 14'd1297;
      4: return 14'd651;
      5: return 14'd326;
      6: return 14'd163;
      7: return 14'd81;
      8: return 14'd41;
      9: return 14'd20;
      10: return 14'd10;
      default: return 14'd5;
    endcase
  endfunction

  // SLICE PARAMETERS

  logic parameter_clock;

  logic [1:0] slice_plane_a;
  logic [1:0] slice_plane_b;
  logic [7:0] slice_offset_a;
  logic [7:0] slice_offset_b;
  logic [7:0] slice_weight;

  clock_gate u_parameter_gate (
    .clock       (clock),
    .enable      (slice_start),
    .test_enable (scan_enable),
    .gated_clock (parameter_clock)
  );

  always_ff @(posedge parameter_clock) begin
    slice_plane_a <= plane_a;
    slice_plane_b <= plane_b;
    slice_offset_a <= offset_a;
    slice_offset_b <= offset_b;
    slice_weight <= weight;
  end

  // RASTER COUNTER

  logic raster_active;
  logic [8:0] column;
  logic [8:0] row;
  logic raster_first;
  logic raster_last;

  assign voxel_issue = raster_active & issue_ready;
  assign raster_first = (column == 9'd0) & (row == 9'd0);
  assign raster_last = (&column) & (&row);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      raster_active <= 1'b0;
      column <= 9'd0;
      row <= 9'd0;
    end else if (slice_start) begin
      raster_active <= 1'b1;
      column <= 9'd0;
      row <= 9'd0;
    end else if (voxel_issue) begin
      column <= column + 9'd1;
      if (&column) begin
        row <= row + 9'd1;
      end
      if (raster_last) begin
        raster_active <= 1'b0;
      end
    end
  end

  // OCTANT FOLD

  // |2x - 511| is 2m + 1 with m the low eight bits of x, inverted in the left half
  logic [7:0] column_magnitude;
  logic [7:0] row_magnitude;
  logic swap;
  logic u_positive;
  logic v_positive;

  assign column_magnitude = column[7:0] ^ {8{~column[8]}};
  assign row_magnitude = row[7:0] ^ {8{~row[8]}};
  assign swap = row_magnitude > column_magnitude;
  assign u_positive = column[8];
  assign v_positive = ~row[8];

  logic fold_valid;
  logic fold_first;
  logic fold_last;
  logic [7:0] fold_major;
  logic [7:0] fold_minor;
  logic [1:0] fold_quarter;   // unfold base in quarter turns
  logic fold_subtract;        // unfold takes base - phi

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fold_valid <= 1'b0;
      fold_first <= 1'b0;
      fold_last <= 1'b0;
    end else begin
      fold_valid <= voxel_issue;
      fold_first <= voxel_issue & raster_first;
      fold_last <= voxel_issue & raster_last;
    end
  end

  always_ff @(posedge clock) begin
    fold_major <= swap ? row_magnitude : column_magnitude;
    fold_minor <= swap ? column_magnitude : row_magnitude;
    if (swap) begin
      fold_quarter <= v_positive ? 2'd1 : 2'd3;
    end else begin
      fold_quarter <= u_positive ? 2'd0 : 2'd2;
    end
    fold_subtract <= swap ^ u_positive ^ v_positive;
  end

  // CORDIC VECTORING

  // Stage i holds the values entering iteration i, the fold register being stage 0.
  // Widths cover every voxel of the raster: X stays below 9,600, |Y| below 4,096
  // and Z between -500 and 13,100.
  logic [ITERATIONS:1] cordic_valid;
  logic [ITERATIONS:1] cordic_first;
  logic [ITERATIONS:1] cordic_last;
  logic [ITERATIONS:1][1:0] cordic_quarter;
  logic [ITERATIONS:1] cordic_subtract;
  logic [ITERATIONS:1][13:0] cordic_x;
  logic [ITERATIONS-1:1][12:0] cordic_y;     // two's complement
  logic [ITERATIONS:1][14:0] cordic_z;       // two's complement

  logic [ITERATIONS-1:0][13:0] x_next;
  logic [ITERATIONS-2:0][12:0] y_next;
  logic [ITERATIONS-1:0][14:0] z_next;

  for (genvar i = 0; i < ITERATIONS; i++) begin : ITERATION
    logic [13:0] x;
    logic [12:0] y;
    logic [14:0] z;

    if (i == 0) begin : FOLDED
      assign x = {2'b00, fold_major, 1'b1, 3'b000};
      assign y = {1'b0, fold_minor, 1'b1, 3'b000};
      assign z = 15'd0;
    end else begin : ROTATED
      assign x = cordic_x[i];
      assign y = cordic_y[i];
      assign z = cordic_z[i];
    end

    logic negative;
    logic [13:0] y_shifted;

    assign negative = y[12];
    assign y_shifted = 14'($signed(y) >>> i);

    // One adder per coordinate: the operand is inverted and the carry set to subtract
    assign x_next[i] = x + (y_shifted ^ {14{negative}}) + {13'd0, negative};
    assign z_next[i] = negative ? z - {1'b0, arctangent(i)} : z + {1'b0, arctangent(i)};

    if (i < ITERATIONS - 1) begin : NEXT_Y
      logic [12:0] x_shifted;

      assign x_shifted = 13'(x >> i);
      assign y_next[i] = y + (x_shifted ^ {13{~negative}}) + {12'd0, ~negative};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cordic_valid <= '0;
      cordic_first <= '0;
      cordic_last <= '0;
    end else begin
      cordic_valid <= {cordic_valid[ITERATIONS-1:1], fold_valid};
      cordic_first <= {cordic_first[ITERATIONS-1:1], fold_first};
      cordic_last <= {cordic_last[ITERATIONS-1:1], fold_last};
    end
  end

  always_ff @(posedge clock) begin
    cordic_quarter <= {cordic_quarter[ITERATIONS-1:1], fold_quarter};
    cordic_subtract <= {cordic_subtract[ITERATIONS-1:1], fold_subtract};
    cordic_x <= x_next;
    cordic_y <= y_next;
    cordic_z <= z_next;
  end

  // ANGLE AND RADIUS

  logic signed [10:0] angle_coarse;
  logic [9:0] phi;

  assign angle_coarse = 11'(($signed(cordic_z[ITERATIONS]) + 15'sd8) >>> 4);

  always_comb begin
    if (angle_coarse < 0) begin
      phi = 10'd0;
    end else if (angle_coarse > 11'sd512) begin
      phi = 10'd512;
    end else begin
      phi = angle_coarse[9:0];
    end
  end

  logic angle_valid;
  logic angle_first;
  logic angle_last;
  logic angle_subtract;
  logic [9:0] angle_phi;
  logic [7:0] angle_base_a;   // quarter turn plus offset, in lines
  logic [7:0] angle_base_b;
  logic [15:0] radius_coarse;
  logic signed [23:0] radius_fine;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      angle_valid <= 1'b0;
      angle_first <= 1'b0;
      angle_last <= 1'b0;
    end else begin
      angle_valid <= cordic_valid[ITERATIONS];
      angle_first <= cordic_first[ITERATIONS];
      angle_last <= cordic_last[ITERATIONS];
    end
  end

  // The radius gain 19,898 is split as 5 x 4,096 - 582 so that each stage holds one short sum
  always_ff @(posedge clock) begin
    angle_subtract <= cordic_subtract[ITERATIONS];
    angle_phi <= phi;
    angle_base_a <= {cordic_quarter[ITERATIONS] + slice_offset_a[7:6], slice_offset_a[5:0]};
    angle_base_b <= {cordic_quarter[ITERATIONS] + slice_offset_b[7:6], slice_offset_b[5:0]};
    radius_coarse <= 16'({cordic_x[ITERATIONS], 2'b00} + cordic_x[ITERATIONS]);
    radius_fine <= 24'sd582 * $signed({1'b0, cordic_x[ITERATIONS]}) - 24'sd32768;
  end

  // UNFOLD AND ROTATION

  logic polar_valid;
  logic polar_first;
  logic polar_last;
  logic [11:0] polar_radius;    // 1/16 sample
  logic [11:0] polar_lambda_a;  // 1/16 line
  logic [7:0] polar_line_b;     // fraction as for plane A

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      polar_valid <= 1'b0;
      polar_first <= 1'b0;
      polar_last <= 1'b0;
    end else begin
      polar_valid <= angle_valid;
      polar_first <= angle_first;
      polar_last <= angle_last;
    end
  end

  always_ff @(posedge clock) begin
    polar_radius <= 12'(({1'b0, radius_coarse, 12'd0} - 29'(radius_fine)) >> 16);
    if (angle_subtract) begin
      polar_lambda_a <= {angle_base_a, 4'd0} - {2'd0, angle_phi};
      polar_line_b <= 8'(({angle_base_b, 4'd0} - {2'd0, angle_phi}) >> 4);
    end else begin
      polar_lambda_a <= {angle_base_a, 4'd0} + {2'd0, angle_phi};
      polar_line_b <= 8'(({angle_base_b, 4'd0} + {2'd0, angle_phi}) >> 4);
    end
  end

  // BANK ADDRESSES

  // A bank holds one parity of line and sample, so line l and l + 1 (and sample s
  // and s + 1) share their upper bits except when the lower one is odd.
  logic [7:0] sample;
  logic [6:0] sample_even_half;
  logic [6:0] sample_odd_half;
  logic [7:0] line_a;
  logic [7:0] line_b;
  logic [6:0] line_even_half_a;
  logic [6:0] line_even_half_b;
  logic [3:0][9:0] address_a;
  logic [3:0][9:0] address_b;
  logic [3:0][7:0] lane_select;

  assign sample = polar_radius[11:4];
  assign sample_even_half = sample[7:1] + {6'd0, sample[0]};
  assign sample_odd_half = sample[7:1];
  assign line_a = polar_lambda_a[11:4];
  assign line_b = polar_line_b;
  assign line_even_half_a = line_a[7:1] + {6'd0, line_a[0]};
  assign line_even_half_b = line_b[7:1] + {6'd0, line_b[0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0] sample_half;
      sample_half = bank[0] ? sample_odd_half : sample_even_half;
      address_a[bank] = {bank[1] ? line_a[7:1] : line_even_half_a, sample_half[5:3]};
      address_b[bank] = {bank[1] ? line_b[7:1] : line_even_half_b, sample_half[5:3]};
      // Sample 128 and beyond reads as zero
      lane_select[bank] = sample_half[6] ? 8'd0 : 8'd1 << sample_half[2:0];
    end
  end

  // READ OUTPUTS

  logic read_first;
  logic read_last;
  logic [1:0] read_position_a;
  logic [1:0] read_position_b;
  logic [3:0] read_fraction_sample;
  logic [3:0] read_fraction_line;
  logic [7:0] read_weight;
  logic [3:0][7:0] read_lane_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= polar_valid;
      read_first <= polar_first;
      read_last <= polar_last;
    end
  end

  // Loaded only with a voxel so that nothing unknown leaves the unit after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_plane_a <= 2'd0;
      read_plane_b <= 2'd0;
      read_address_a <= '0;
      read_address_b <= '0;
      read_lane_select <= '0;
      read_position_a <= 2'd0;
      read_position_b <= 2'd0;
      read_fraction_sample <= 4'd0;
      read_fraction_line <= 4'd0;
      read_weight <= 8'd0;
    end else if (polar_valid) begin
      read_plane_a <= slice_plane_a;
      read_plane_b <= slice_plane_b;
      read_address_a <= address_a;
      read_address_b <= address_b;
      read_lane_select <= lane_select;
      read_position_a <= {line_a[0], sample[0]};
      read_position_b <= {line_b[0], sample[0]};
      read_fraction_sample <= polar_radius[3:0];
      read_fraction_line <= polar_lambda_a[3:0];
      read_weight <= slice_weight;
    end
  end

  // Offsets move whole lines, so both planes share their lane selects and fractions
  assign lane_select_a = read_lane_select;
  assign lane_select_b = read_lane_select;

  // SIDEBAND DELAY

  // Three stages match the address register, macro read and bank select of plane_ring
  localparam int DELAY = 3;

  logic [DELAY:1] delay_valid;
  logic [DELAY:1] delay_first;
  logic [DELAY:1] delay_last;
  logic [DELAY:1][1:0] delay_plane_a;
  logic [DELAY:1][1:0] delay_plane_b;
  logic [DELAY:1][1:0] delay_position_a;
  logic [DELAY:1][1:0] delay_position_b;
  logic [DELAY:1][3:0] delay_fraction_sample;
  logic [DELAY:1][3:0] delay_fraction_line;
  logic [DELAY:1][7:0] delay_weight;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last <= '0;
      delay_plane_a <= '0;
      delay_plane_b <= '0;
      delay_position_a <= '0;
      delay_position_b <= '0;
      delay_fraction_sample <= '0;
      delay_fraction_line <= '0;
      delay_weight <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], read_valid};
      delay_first <= {delay_first[DELAY-1:1], read_first};
      delay_last <= {delay_last[DELAY-1:1], read_last};
      delay_plane_a <= {delay_plane_a[DELAY-1:1], read_plane_a};
      delay_plane_b <= {delay_plane_b[DELAY-1:1], read_plane_b};
      delay_position_a <= {delay_position_a[DELAY-1:1], read_position_a};
      delay_position_b <= {delay_position_b[DELAY-1:1], read_position_b};
      delay_fraction_sample <= {delay_fraction_sample[DELAY-1:1], read_fraction_sample};
      delay_fraction_line <= {delay_fraction_line[DELAY-1:1], read_fraction_line};
      delay_weight <= {delay_weight[DELAY-1:1], read_weight};
    end
  end

  assign sample_valid = delay_valid[DELAY];
  assign sample_first = delay_first[DELAY];
  assign sample_last = delay_last[DELAY];
  assign plane_a_index = delay_plane_a[DELAY];
  assign plane_b_index = delay_plane_b[DELAY];
  assign bank_position_a = delay_position_a[DELAY];
  assign bank_position_b = delay_position_b[DELAY];
  assign fraction_sample_a = delay_fraction_sample[DELAY];
  assign fraction_sample_b = delay_fraction_sample[DELAY];
  assign fraction_line_a = delay_fraction_line[DELAY];
  assign fraction_line_b = delay_fraction_line[DELAY];
  assign blend_weight = delay_weight[DELAY];

  // SLICE BUSY

  // The last voxel is read by the macro at the end of its first delay stage, so busy
  // falls on that edge and the sequencer may hand the plane to the writer from then on.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slice_busy <= 1'b0;
    end else if (slice_start) begin
      slice_busy <= 1'b1;
    end else if (delay_valid[1] & delay_last[1]) begin
      slice_busy <= 1'b0;
    end
  end

endmodule
