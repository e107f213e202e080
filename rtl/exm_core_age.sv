// ============================================================================
// exm_core_age.sv : age tick register and age counter
// ============================================================================

module exm_core_age (
  input  logic        clk,
  input  logic        rst,
  input  logic        age_tick,
  input  logic [15:0] cfg_age_unit,
  output logic [10:0] age
);

  logic        tick;
  logic [15:0] tick_count;
  logic        unit_end;

  always_ff @(posedge clk) begin
    if (rst)
      tick <= 1'b0;
    else
      tick <= age_tick;
  end

  // An age unit of 0 counts as 1
  assign unit_end = tick_count + 16'd1 >= cfg_age_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 16'd0;
      age        <= 11'd0;
    end else if (tick) begin
      if (unit_end) begin
        tick_count <= 16'd0;
        age        <= age + 11'd1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
    end
  end

endmodule
