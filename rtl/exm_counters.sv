// ============================================================================
// exm_counters.sv : 32-bit event counters of the register map
// ============================================================================

module exm_counters (
  input  logic              clk,
  input  logic              rst,

  input  logic [4:0]        ev_probe,
  input  logic [4:0]        ev_hit,
  input  logic              ev_insert,
  input  logic              ev_full,
  input  logic              ev_replay,
  input  logic [4:0]        ev_way_corr,
  input  logic [4:0]        ev_way_uncorr,
  input  logic              ev_res_corr,
  input  logic              ev_res_uncorr,
  input  logic              ev_expired,
  input  logic              ev_consumed,

  output logic [18:0][31:0] counter_value
);

  localparam int COUNTERS = 19;

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  // Index order: PROBES0..4, HITS0..4, INSERTS, INS_FULL, REPLAYS, WAY_CORR,
  // WAY_UNCORR, RES_CORR, RES_UNCORR, EXPIRED, CONSUMED
  logic [COUNTERS-1:0][4:0] event_count;
  logic [COUNTERS-1:0][4:0] increment;

  always_comb begin
    for (int pattern = 0; pattern < 5; pattern++) begin
      event_count[pattern]     = {4'd0, ev_probe[pattern]};
      event_count[5 + pattern] = {4'd0, ev_hit[pattern]};
    end
    event_count[10] = {4'd0, ev_insert};
    event_count[11] = {4'd0, ev_full};
    event_count[12] = {4'd0, ev_replay};
    event_count[13] = ev_way_corr;
    event_count[14] = ev_way_uncorr;
    event_count[15] = {4'd0, ev_res_corr};
    event_count[16] = {4'd0, ev_res_uncorr};
    event_count[17] = {4'd0, ev_expired};
    event_count[18] = {4'd0, ev_consumed};
  end

  // The core's events come from its merge stage at the spine centre, so they
  // are registered once before the adders, which sit by the ring node.
  always_ff @(posedge clk) begin
    if (rst)
      increment <= '0;
    else
      increment <= event_count;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (rst)
        counter_value[index] <= '0;
      else if (increment[index] != 5'd0)
        counter_value[index] <= counter_value[index] + 32'(increment[index]);
    end
  end

endmodule
