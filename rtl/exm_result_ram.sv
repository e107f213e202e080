// ============================================================================
// exm_result_ram.sv : result memory on 2048x39 macros
// ============================================================================

module exm_result_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [12:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  localparam int MACROS = exm_pkg::RESULT_RAMS;

  // Address {way, bank, bucket}: way / 2 selects the macro
  logic [1:0]  macro_select;
  logic [10:0] word_address;

  assign macro_select = address[12:11];
  assign word_address = address[10:0];

  logic [38:0] macro_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    fakeram7_2048x39 u_macro (
      .clk     (clk),
      .ce_in   (enable && macro_select == 2'(macro)),
      .we_in   (write),
      .addr_in (word_address),
      .wd_in   (write_data),
      .rd_out  (macro_data[macro])
    );
  end

  // The macro output is unknown after a cycle without an access, so it is
  // used only in the cycle after a read
  logic       read_valid;
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= enable && !write;
  end

  always_ff @(posedge clk) begin
    if (enable)
      read_macro <= macro_select;
  end

  always_comb begin
    read_data = 39'd0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (read_valid && read_macro == 2'(macro))
        read_data = macro_data[macro];
    end
  end

endmodule
