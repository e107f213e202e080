// ============================================================================
// exm_reset_sync.sv : reset pin into a synchronous active-high reset
// ============================================================================

module exm_reset_sync #(
  parameter bit READY_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_next,
  output logic reset
);

  logic released;

  exm_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (released)
  );

  assign reset_next = ~released;

  // Ready stage
  // A domain with readies takes its reset one edge after the synchronizer,
  // so that the readies can close from reset_next at the same edge at which
  // the reset is asserted.
  if (READY_STAGE) begin : g_ready_stage
    always_ff @(posedge clk)
      reset <= reset_next;
  end else begin : g_direct
    assign reset = reset_next;
  end

endmodule
