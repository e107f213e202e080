// ============================================================================
// exm_sync.sv : two-stage synchronizer for one bit
// ============================================================================

module exm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages carry no reset, so they follow d while the domain is in reset
  // and hold the true level when the reset ends.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
