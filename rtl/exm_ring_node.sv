// ============================================================================
// exm_ring_node.sv : register ring node and request side of the handshake
// ============================================================================

module exm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic [1:0]  response_status
);

  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_DONE    = 2'd1;
  localparam logic [1:0] STATUS_SKIPPED = 2'd2;
  localparam logic [1:0] STATUS_BAD     = 2'd3;

  // --------------------------------------------------------------------------
  // Input and alignment stages
  // --------------------------------------------------------------------------

  // A word waits here for two cycles, the depth of the ring reset
  // synchronizer, so that the reset gates it at the next stage exactly when
  // ring_rst_n was low at the pin as the word arrived.
  logic        capture_valid;
  logic [15:0] capture_data;
  logic        align_valid;
  logic [15:0] align_data;

  always_ff @(posedge ring_clk) begin
    capture_valid <= ring_in_valid;
    align_valid   <= capture_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      capture_data <= ring_in_data;
    if (capture_valid)
      align_data <= capture_data;
  end

  // --------------------------------------------------------------------------
  // Frame recognition
  // --------------------------------------------------------------------------

  // Stage numbers count the edges since the word was captured at the pin.
  logic [8:2]       delay_valid;
  logic [8:2][15:0] delay_data;
  // Stage 3 of an access is launch, which the delay line continues
  logic             launch;
  logic [8:4]       delay_access;

  logic             frame_busy;
  logic             acknowledge_sync;

  logic             frame_start;
  logic [7:0]       hop_count;
  logic [1:0]       operation;
  logic [1:0]       frame_status;
  logic             frame_pending;
  logic             frame_here;
  logic             node_busy;
  logic             start_access;
  logic             skip_read;
  logic             skip_word2_early;
  logic             skip_word2;
  logic [15:0]      forwarded_word;

  // The header is in stage 2 and words 1 and 2 are still in the alignment
  // and capture stages, not yet gated by the reset. A reset that drops them
  // clears launch before the request can rise.
  assign frame_start   = delay_valid[2] & ~delay_valid[3] & align_valid & capture_valid;
  assign hop_count     = delay_data[2][15:8];
  assign operation     = delay_data[2][7:6];
  assign frame_status  = delay_data[2][5:4];
  assign frame_pending = frame_start & (frame_status == STATUS_PENDING);
  assign frame_here    = frame_pending & (hop_count == 8'd0);
  assign node_busy     = frame_busy | request | acknowledge_sync;
  assign start_access  = frame_here & ~operation[1] & ~node_busy;
  assign skip_read     = frame_here & (operation == 2'd0) & node_busy;

  always_comb begin
    forwarded_word = delay_data[2];
    if (frame_pending & ~frame_here)
      forwarded_word[15:8] = hop_count - 8'd1;
    else if (frame_here & operation[1])
      forwarded_word[5:4] = STATUS_BAD;
    else if (frame_here & node_busy)
      forwarded_word[5:4] = STATUS_SKIPPED;

    // Word 2 of a read refused as busy, two cycles behind its header
    if (skip_word2)
      forwarded_word = 16'h0000;
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      delay_valid      <= '0;
      delay_access     <= '0;
      skip_word2_early <= 1'b0;
      skip_word2       <= 1'b0;
    end else begin
      delay_valid      <= {delay_valid[7:2], align_valid};
      delay_access     <= {delay_access[7:4], launch};
      skip_word2_early <= skip_read;
      skip_word2       <= skip_word2_early;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (align_valid)
      delay_data[2] <= align_data;
    if (delay_valid[2])
      delay_data[3] <= forwarded_word;
    for (int stage = 4; stage <= 8; stage++) begin
      if (delay_valid[stage-1])
        delay_data[stage] <= delay_data[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  exm_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  logic        header_due;
  logic        word2_due_early;
  logic        word2_due;
  logic        result_valid;
  logic [1:0]  result_status;
  logic [15:0] result_data;
  logic [1:0]  header_status;
  logic [1:0]  sent_status;
  logic [15:0] returned_word;
  logic [15:0] outgoing_word;

  // Header of the access in stage 8, leaving at the next edge
  assign header_due = delay_access[8];

  // Address, data and write are loaded one cycle ahead of the request and
  // then held until the next access starts, which needs acknowledge low.
  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      request_address <= align_data;
      request_data    <= capture_data;
      request_write   <= operation[0];
    end
  end

  // A request still up when its header must leave is withdrawn, and the
  // header carries status 2. The clk side answers within five clk cycles
  // unless it is in reset, and after its reset it ignores a request that is
  // already up, so a withdrawn request is never performed.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      launch       <= 1'b0;
      request      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      launch <= start_access;
      if (launch)
        request <= 1'b1;
      else if (acknowledge_sync | header_due)
        request <= 1'b0;
      if (start_access)
        result_valid <= 1'b0;
      else if (request & acknowledge_sync)
        result_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request & acknowledge_sync) begin
      result_status[1] <= response_status[1];
      result_data      <= response_data;
    end
  end

  // The clk side answers done (1) or bad (3), with bit 0 a constant one, so
  // the held status keeps that constant rather than a register that would
  // start unknown
  assign result_status[0] = 1'b1;

  // --------------------------------------------------------------------------
  // Returned frame
  // --------------------------------------------------------------------------

  always_comb begin
    if (result_valid)
      header_status = result_status;
    else if (request & acknowledge_sync)
      header_status = response_status;
    else
      header_status = STATUS_SKIPPED;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word2_due_early <= 1'b0;
      word2_due       <= 1'b0;
      frame_busy      <= 1'b0;
    end else begin
      word2_due_early <= header_due;
      word2_due       <= word2_due_early;
      if (start_access)
        frame_busy <= 1'b1;
      else if (word2_due)
        frame_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_due)
      sent_status <= header_status;
  end

  assign returned_word = (sent_status == STATUS_DONE) ? result_data : 16'h0000;

  always_comb begin
    outgoing_word = delay_data[8];
    if (header_due)
      outgoing_word[5:4] = header_status;
    else if (word2_due & ~request_write)
      outgoing_word = returned_word;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= delay_valid[8];
      ring_out_data  <= delay_valid[8] ? outgoing_word : 16'h0000;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge ring_clk) begin
    reset_history <= {reset_history[0], ring_rst};
    if (ring_rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  // A late acknowledge would mean that the clk side performed an access
  // already reported with status 2.
  acknowledge_only_while_requested : assert property (
    @(posedge ring_clk) disable iff (ring_rst || !reset_seen)
    !(acknowledge_sync && !$past(acknowledge_sync)) || request);

  request_after_acknowledge_low : assert property (
    @(posedge ring_clk) disable iff (ring_rst || !reset_seen)
    !(request && !$past(request)) || !acknowledge_sync);

  request_fields_held : assert property (
    @(posedge ring_clk) disable iff (ring_rst || !reset_seen)
    !request || (request_address == $past(request_address) && request_data == $past(request_data) && request_write == $past(request_write)));

endmodule
