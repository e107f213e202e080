// ============================================================================
// exm_ring_target.sv : clk side of the register ring handshake
// ============================================================================

module exm_ring_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic [1:0]  response_status,

  output logic        access,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [15:0] access_data,
  input  logic [15:0] read_data,
  input  logic [1:0]  read_status
);

  logic request_sync;
  logic request_seen;
  logic take;
  logic access_armed;

  exm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_seen leaves reset at 1, so a request that was already up when
  // the reset ended is never taken. The ring node reports it with status 2.
  assign take = request_sync & ~request_seen;

  // The access follows the copy of the request by two cycles. The register
  // block decodes the held address in the cycle between and registers the
  // result, so that its write enables, which drive clock gates, come from
  // registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      access_armed <= 1'b0;
      access       <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_armed <= take;
      access       <= access_armed;
      if (access)
        acknowledge <= 1'b1;
      else if (~request_sync)
        acknowledge <= 1'b0;
    end
  end

  // The held request is copied into clk registers two cycles before the
  // access, so the read multiplexer is timed from clk and the crossing
  // ends at these registers.
  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data      <= read_data;
      response_status[1] <= read_status[1];
    end
  end

  // The register block answers done (1) or bad (3), so bit 0 of the status
  // is always one: a constant, not a register that would start unknown
  assign response_status[0] = 1'b1;

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  read_status_odd : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !access || read_status[0]);

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------

  // The read multiplexer is timed as a two-cycle path from the copy of the
  // request to the response, so the copy holds through the access
  address_held_for_access : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    !access || ($past(access_armed) && $stable(access_address) && $stable(access_write)));

  acknowledge_follows_access : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    !(acknowledge && !$past(acknowledge)) || $past(access));

  response_held : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    !(acknowledge && $past(acknowledge)) || (response_data == $past(response_data) && response_status == $past(response_status)));

endmodule
