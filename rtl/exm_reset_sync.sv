// ============================================================================
// exm_reset_sync.sv : reset pin into a synchronous active-high reset
// ============================================================================

module exm_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic released;

  exm_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
