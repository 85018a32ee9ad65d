// Reset synchronizer: asynchronous assertion, synchronous release. A second
// output asserts one clock edge after the input, so that the registers behind
// it clear in one timed cycle, and releases with the first.
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out,
  output logic registered_reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Set at the first edge that sees the input low, or the synchronizer in
  // reset, and clear from the edge after the release. It samples the input pin
  // ahead of the reset tree, so it has seen an assertion before any register
  // that the tree clears can pass a cleared value on.
  logic assertion_stage;

  always_ff @(posedge clock) begin
    assertion_stage <= !reset_n_in || !second_stage;
  end

  // In test the tester drives the reset directly
  assign reset_n_out = scan_mode ? reset_n_in : second_stage;
  assign registered_reset_n_out = scan_mode ? reset_n_in : (second_stage || !assertion_stage);

endmodule
