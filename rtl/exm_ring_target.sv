// ============================================================================
// exm_ring_target.sv : clk side of the register ring handshake
// ============================================================================

module exm_ring_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic [1:0]  response_status,

  output logic        access,
  input  logic [15:0] read_data,
  input  logic [1:0]  read_status
);

  logic request_sync;
  logic request_seen;

  exm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_seen leaves reset at 1, so a request that was already up when
  // the reset ended is never taken. The ring node reports it with status 2.
  assign access = request_sync & ~request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (access)
        acknowledge <= 1'b1;
      else if (~request_sync)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data   <= read_data;
      response_status <= read_status;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------

  acknowledge_follows_access : assert property (
    @(posedge clk) disable iff (rst)
    !(acknowledge && !$past(acknowledge)) || $past(access));

  response_held : assert property (
    @(posedge clk) disable iff (rst)
    !(acknowledge && $past(acknowledge)) || (response_data == $past(response_data) && response_status == $past(response_status)));

endmodule
