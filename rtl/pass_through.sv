// Two-stage register path for the echo line stream.
module pass_through (
  input  logic        clock,
  input  logic        pass_in_valid,
  input  logic [71:0] pass_in_data,
  output logic        pass_out_valid,
  output logic [71:0] pass_out_data
);

  // Neither stage has a reset, so the two-cycle latency holds through a core reset.
  logic        west_valid;   // stage 1, placed at the west edge
  logic [71:0] west_data;

  // WEST STAGE
  always_ff @(posedge clock) begin
    west_valid <= pass_in_valid;
    west_data <= pass_in_data;
  end

  // EAST STAGE
  always_ff @(posedge clock) begin
    pass_out_valid <= west_valid;
    pass_out_data <= west_data;
  end

endmodule
