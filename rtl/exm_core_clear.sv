// ============================================================================
// exm_core_clear.sv : clearing sweep with its drain
// ============================================================================

module exm_core_clear (
  input  logic       clk,
  input  logic       rst,

  input  logic       clear_request,
  output logic       clear_apply,
  output logic       clear_done,

  // Drain conditions
  input  logic       contexts_busy,
  input  logic       insert_busy,
  input  logic       locks_empty,
  input  logic       pipeline_busy,

  // Clearing writes
  output logic       issue_request,
  output logic [7:0] issue_bucket,
  input  logic       issue_grant,

  output logic       active,
  output logic       ready_allow
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] APPLY = 3'd2;
  localparam logic [2:0] SWEEP = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;
  localparam logic [2:0] DONE  = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       drained;

  assign drained = !contexts_busy && !insert_busy && locks_empty && !pipeline_busy;

  // The register block clears the request at the edge after clear_done, so
  // DONE always returns to IDLE and the request is next looked at there
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (clear_request)
          state_next = DRAIN;
      DRAIN:
        if (drained)
          state_next = APPLY;
      APPLY:
        state_next = SWEEP;
      SWEEP:
        if (issue_grant && issue_bucket == 8'd255)
          state_next = FLUSH;
      FLUSH:
        if (!pipeline_busy)
          state_next = DONE;
      default:
        state_next = IDLE;
    endcase
  end

  // A core reset starts a sweep at once
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= DRAIN;
      issue_bucket <= 8'd0;
      clear_apply  <= 1'b0;
      clear_done   <= 1'b0;
    end else begin
      state       <= state_next;
      clear_apply <= state_next == APPLY;
      clear_done  <= state_next == DONE;
      if (issue_grant)
        issue_bucket <= issue_bucket + 8'd1;
    end
  end

  assign issue_request = state == SWEEP;
  assign active        = state != IDLE;
  assign ready_allow   = state_next == IDLE;

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  // The APPLY cycle and the one after it carry no bank command, so every
  // bank registers the new seed before the next probe
  a_quiet_after_apply: assert property (@(posedge clk)
    !reset_seen || rst || !(clear_apply || $past(clear_apply)) || !pipeline_busy);
  a_drained_sweep: assert property (@(posedge clk)
    !reset_seen || rst || !(state == SWEEP || state == FLUSH) || (!contexts_busy && !insert_busy && locks_empty));

endmodule
