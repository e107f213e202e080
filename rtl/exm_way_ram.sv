// ============================================================================
// exm_way_ram.sv : way array wrapper around fakeram_256x128
// ============================================================================

module exm_way_ram
  import exm_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [WORD_W-1:0] wdata,
  output logic [WORD_W-1:0] rdata
);

  // rdata holds a word only in the cycle after an access with ce high, and
  // after a write it holds the old word. The macro model gives X otherwise.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
