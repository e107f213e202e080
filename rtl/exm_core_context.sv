// ============================================================================
// exm_core_context.sv : request register and lookup context table
// ============================================================================

module exm_core_context (
  input  logic         clk,
  input  logic         rst,

  // Lookup request port
  input  logic         lkp_req_valid,
  output logic         lkp_req_ready,
  input  logic [103:0] lkp_req_key,
  input  logic [15:0]  lkp_req_tag,
  input  logic [3:0]   cfg_pattern_en,

  // Sweep control
  input  logic         ready_allow,

  // Request register and allocation
  output logic         request_valid,
  output logic [3:0]   request_context,
  input  logic         request_direct,

  // New lookup queue
  output logic         new_valid,
  output logic [3:0]   new_context,
  input  logic         new_pop,

  // Replay queue
  input  logic         replay_push,
  input  logic [3:0]   replay_push_context,
  input  logic [2:0]   replay_push_pattern,
  output logic         replay_valid,
  output logic [3:0]   replay_context,
  output logic [2:0]   replay_pattern,
  input  logic         replay_pop,

  // Issue read port
  input  logic [15:0]  issue_select,
  output logic [103:0] issue_key,
  output logic [3:0]   issue_enable,

  // Response read port and release
  input  logic         release_valid,
  input  logic [3:0]   release_context,
  output logic [15:0]  release_tag,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic         accept;
  logic [103:0] request_key;
  logic [15:0]  request_tag;
  logic [3:0]   request_enable;

  assign accept = lkp_req_valid && lkp_req_ready;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_key    <= lkp_req_key;
      request_tag    <= lkp_req_tag;
      request_enable <= cfg_pattern_en;
    end
  end

  // --------------------------------------------------------------------------
  // Free count and ready
  // --------------------------------------------------------------------------

  // The count holds contexts that are neither busy nor promised to the
  // request register. Both outcomes of the handshake are prepared from
  // registers so that only a multiplexer follows the port inputs.
  logic [4:0] free_count;
  logic [4:0] free_kept;
  logic [4:0] free_taken;

  assign free_kept  = free_count + {4'd0, release_valid};
  assign free_taken = free_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count    <= 5'd16;
      lkp_req_ready <= 1'b0;
    end else begin
      free_count    <= accept ? free_taken : free_kept;
      lkp_req_ready <= ready_allow && (accept ? free_taken != 5'd0 : free_kept != 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------

  logic [15:0]  context_busy;
  logic [103:0] context_key    [16];
  logic [15:0]  context_tag    [16];
  logic [3:0]   context_enable [16];

  // Lowest free context
  always_comb begin
    request_context = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (!context_busy[index])
        request_context = 4'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= '0;
    end else begin
      if (request_valid)
        context_busy[request_context] <= 1'b1;
      if (release_valid)
        context_busy[release_context] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      context_key[request_context]    <= request_key;
      context_tag[request_context]    <= request_tag;
      context_enable[request_context] <= request_enable;
    end
  end

  always_comb begin
    issue_key    = '0;
    issue_enable = '0;
    for (int index = 0; index < 16; index++) begin
      issue_key    = issue_key | ({104{issue_select[index]}} & context_key[index]);
      issue_enable = issue_enable | ({4{issue_select[index]}} & context_enable[index]);
    end
  end

  assign release_tag = context_tag[release_context];

  assign busy = request_valid || context_busy != 16'd0;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  exm_core_queue #(
    .WIDTH      (4)
  ) u_new_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (request_valid && !request_direct),
    .push_data  (request_context),
    .pop        (new_pop),
    .head_valid (new_valid),
    .head_data  (new_context)
  );

  exm_core_queue #(
    .WIDTH      (7)
  ) u_replay_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (replay_push),
    .push_data  ({replay_push_pattern, replay_push_context}),
    .pop        (replay_pop),
    .head_valid (replay_valid),
    .head_data  ({replay_pattern, replay_context})
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  a_allocate_free: assert property (@(posedge clk)
    !reset_seen || rst || !request_valid || !context_busy[request_context]);
  a_release_busy: assert property (@(posedge clk)
    !reset_seen || rst || !release_valid || context_busy[release_context]);
  a_count_bound: assert property (@(posedge clk)
    !reset_seen || rst || free_count <= 5'd16);
  a_direct_only_with_request: assert property (@(posedge clk)
    !reset_seen || rst || !request_direct || (request_valid && !new_valid));

endmodule
