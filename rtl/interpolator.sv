// Bilinear interpolation within the two planes of a pair and the blend between them.
module interpolator (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  input  logic [11:0][7:0] bank_data,
  input  logic sample_valid,
  input  logic sample_first,
  input  logic sample_last,
  input  logic [1:0] plane_a_index,
  input  logic [1:0] plane_b_index,
  input  logic [1:0] bank_position_a,
  input  logic [1:0] bank_position_b,
  input  logic [3:0] fraction_sample_a,
  input  logic [3:0] fraction_line_a,
  input  logic [3:0] fraction_sample_b,
  input  logic [3:0] fraction_line_b,
  input  logic [7:0] blend_weight,

  output logic voxel_valid,
  output logic [7:0] voxel_value,
  output logic voxel_first,
  output logic voxel_last
);

  // Role index: 0 is plane A, 1 is plane B
  localparam int ROLES = 2;

  // Valid, first and last of every stage
  localparam int STAGES = 8;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], sample_valid};
      stage_first <= {stage_first[STAGES-1:1], sample_first};
      stage_last <= {stage_last[STAGES-1:1], sample_last};
    end
  end

  // TRANSPORT

  // Every macro gets the same single stage, so the planes stay aligned for any role.
  // The stage holds between voxels, which keeps the stages behind it still as well.
  logic transport_clock;

  clock_gate u_transport_gate (
    .clock       (clock),
    .enable      (sample_valid),
    .test_enable (scan_enable),
    .gated_clock (transport_clock)
  );

  logic [11:0][7:0] transport_data;
  logic [ROLES-1:0][1:0] transport_plane;
  logic [ROLES-1:0][1:0] transport_position;
  logic [ROLES-1:0][3:0] transport_fraction_sample;
  logic [ROLES-1:0][3:0] transport_fraction_line;
  logic [7:0] transport_weight;

  always_ff @(posedge transport_clock) begin
    transport_data <= bank_data;
    transport_plane <= {plane_b_index, plane_a_index};
    transport_position <= {bank_position_b, bank_position_a};
    transport_fraction_sample <= {fraction_sample_b, fraction_sample_a};
    transport_fraction_line <= {fraction_line_b, fraction_line_a};
    transport_weight <= blend_weight;
  end

  // WEIGHT

  logic [4:2][7:0] weight_delay;   // indexed by stage
  logic [7:0] plane_weight;

  always_ff @(posedge clock) begin
    weight_delay <= {weight_delay[3:2], transport_weight};
    plane_weight <= weight_delay[4];
  end

  // PLANE INTERPOLATION

  logic [ROLES-1:0][15:0] plane_value;

  for (genvar role = 0; role < ROLES; role++) begin : ROLE

    // Crossbar: corner (i, j) of the plane sits in bank position ^ {i, j}
    logic [3:0][7:0] plane_banks;
    logic [3:0][7:0] corner;

    always_comb begin
      case (transport_plane[role])
        2'd0: plane_banks = transport_data[3:0];
        2'd1: plane_banks = transport_data[7:4];
        2'd2: plane_banks = transport_data[11:8];
        default: plane_banks = '0;
      endcase
      for (int position = 0; position < 4; position++) begin
        corner[position] = plane_banks[transport_position[role] ^ 2'(position)];
      end
    end

    // Sample steps
    logic [7:0] near_top;        // v00
    logic [7:0] near_bottom;     // v10
    logic [8:0] step_top;        // v01 - v00, two's complement
    logic [8:0] step_bottom;     // v11 - v10
    logic [3:0] crossbar_fraction_sample;
    logic [3:0] crossbar_fraction_line;

    always_ff @(posedge clock) begin
      near_top <= corner[0];
      near_bottom <= corner[2];
      step_top <= {1'b0, corner[1]} - {1'b0, corner[0]};
      step_bottom <= {1'b0, corner[3]} - {1'b0, corner[2]};
      crossbar_fraction_sample <= transport_fraction_sample[role];
      crossbar_fraction_line <= transport_fraction_line[role];
    end

    // a = v0 (16 - fs) + v1 fs, written as 16 v0 + fs (v1 - v0)
    logic [11:0] along_top;
    logic [11:0] along_bottom;
    logic [3:0] along_fraction_line;

    always_ff @(posedge clock) begin
      along_top <= 12'($signed({1'b0, near_top, 4'd0})
                   + $signed(step_top) * $signed({1'b0, crossbar_fraction_sample}));
      along_bottom <= 12'($signed({1'b0, near_bottom, 4'd0})
                      + $signed(step_bottom) * $signed({1'b0, crossbar_fraction_sample}));
      along_fraction_line <= crossbar_fraction_line;
    end

    // Line step
    logic [11:0] across_top;
    logic [12:0] across_step;    // a1 - a0, two's complement
    logic [3:0] across_fraction_line;

    always_ff @(posedge clock) begin
      across_top <= along_top;
      across_step <= {1'b0, along_bottom} - {1'b0, along_top};
      across_fraction_line <= along_fraction_line;
    end

    // p = a0 (16 - fl) + a1 fl, from 0 to 65,280
    logic [15:0] value;

    always_ff @(posedge clock) begin
      value <= 16'($signed({1'b0, across_top, 4'd0})
               + $signed(across_step) * $signed({1'b0, across_fraction_line}));
    end

    assign plane_value[role] = value;
  end

  // BLEND

  logic [15:0] blend_base;
  logic signed [16:0] blend_step;
  logic [7:0] blend_factor;

  always_ff @(posedge clock) begin
    blend_base <= plane_value[0];
    blend_step <= {1'b0, plane_value[1]} - {1'b0, plane_value[0]};
    blend_factor <= plane_weight;
  end

  // 256 pA + w (pB - pA) + 32768, with the product split by weight nibble over two stages
  logic signed [24:0] blend_low;
  logic signed [20:0] blend_high;

  always_ff @(posedge clock) begin
    blend_low <= $signed({1'b0, blend_base, 8'd0}) + 25'sd32768
                 + blend_step * $signed({1'b0, blend_factor[3:0]});
    blend_high <= blend_step * $signed({1'b0, blend_factor[7:4]});
  end

  // VOXEL

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      voxel_value <= 8'd0;
    end else if (stage_valid[STAGES - 1]) begin
      voxel_value <= 8'((blend_low + {blend_high, 4'd0}) >> 16);
    end
  end

  assign voxel_valid = stage_valid[STAGES];
  assign voxel_first = stage_first[STAGES];
  assign voxel_last = stage_last[STAGES];

endmodule
