// Voxel packing, output FIFO with issue credits, and the AXI4-Stream port.
module voxel_output (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  input  logic slice_start,
  input  logic [15:0] slice_position,

  input  logic voxel_issue,
  output logic issue_ready,

  input  logic voxel_valid,
  input  logic [7:0] voxel_value,
  input  logic voxel_first,
  input  logic voxel_last,

  output logic voxel_tvalid,
  output logic [31:0] voxel_tdata,
  output logic voxel_tlast,
  output logic [16:0] voxel_tuser,
  input  logic voxel_tready
);

  localparam int DEPTH = 16;                  // beats
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int CREDITS = 4 * DEPTH;         // voxels
  localparam int COUNT_WIDTH = $clog2(CREDITS) + 1;

  // PACKING

  logic [1:0] pack_lane;
  logic [1:0] pack_count;
  logic [2:0][7:0] pack_data;
  logic pack_first;
  logic push;

  assign pack_lane = voxel_first ? 2'd0 : pack_count;
  assign push = voxel_valid & (pack_lane == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pack_count <= 2'd0;
      pack_first <= 1'b0;
    end else if (voxel_valid) begin
      pack_count <= pack_lane + 2'd1;
      if (pack_lane == 2'd0) begin
        pack_first <= voxel_first;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (voxel_valid & (pack_lane != 2'd3)) begin
      pack_data[pack_lane] <= voxel_value;
    end
  end

  // FIFO

  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic fifo_empty;
  logic pop;

  assign fifo_empty = write_pointer == read_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // One clock gate per entry takes the place of a load enable on 34 flops
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : ENTRY
    logic entry_clock;
    logic [31:0] data;
    logic first;
    logic last;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (push & (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(entry))),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= {voxel_value, pack_data[2], pack_data[1], pack_data[0]};
      first <= pack_first;
      last <= voxel_last;
    end

    assign entry_data[entry] = data;
    assign entry_first[entry] = first;
    assign entry_last[entry] = last;
  end

  // ISSUE CREDITS

  // A credit is a voxel place in the FIFO. It is taken when the raster counter issues
  // and returned four at a time when a beat leaves the FIFO, so the FIFO can never
  // overflow and no stage upstream needs a stall.
  logic [COUNT_WIDTH-1:0] outstanding;
  logic [COUNT_WIDTH-1:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (voxel_issue) begin
      outstanding_next = outstanding_next + 1'b1;
    end
    if (pop) begin
      outstanding_next = outstanding_next - COUNT_WIDTH'(4);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
      issue_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      issue_ready <= outstanding_next < COUNT_WIDTH'(CREDITS);
    end
  end

  // SLICE POSITION

  // The next slice can start while the tail of the previous one is still queued, so its
  // position waits here until its first beat reaches the port.
  logic position_clock;
  logic [15:0] pending_position;

  clock_gate u_position_gate (
    .clock       (clock),
    .enable      (slice_start),
    .test_enable (scan_enable),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    pending_position <= slice_position;
  end

  // STREAM PORT

  logic [POINTER_WIDTH-1:0] head;

  assign head = read_pointer[POINTER_WIDTH-1:0];
  assign pop = ~fifo_empty & (~voxel_tvalid | voxel_tready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      voxel_tvalid <= 1'b0;
      voxel_tdata <= 32'd0;
      voxel_tlast <= 1'b0;
      voxel_tuser <= 17'd0;
    end else if (pop) begin
      voxel_tvalid <= 1'b1;
      voxel_tdata <= entry_data[head];
      voxel_tlast <= entry_last[head];
      voxel_tuser[16] <= entry_first[head];
      if (entry_first[head]) begin
        voxel_tuser[15:0] <= pending_position;
      end
    end else if (voxel_tready) begin
      voxel_tvalid <= 1'b0;
    end
  end

endmodule
