// ============================================================================
// exm_clock_gate.sv : partition clock gate on the kit ICG cell
// ============================================================================

module exm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clk)
  );

endmodule
