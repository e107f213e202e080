// ============================================================================
// exm_core_arbiter.sv : slot arbitration and the A register
// ============================================================================

module exm_core_arbiter (
  input  logic        clk,
  input  logic        rst,

  // Clearing writes
  input  logic        clear_request,
  input  logic [7:0]  clear_bucket,
  output logic        clear_grant,

  // Writes that hold a lock
  input  logic        write_request,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_bucket,
  input  logic [2:0]  write_way,
  input  logic        write_source_insert,
  input  logic        write_source_scanner,
  input  logic [2:0]  write_lock,
  output logic        write_grant,

  // Replays
  input  logic        replay_valid,
  input  logic [3:0]  replay_context,
  input  logic [2:0]  replay_pattern,
  output logic        replay_pop,

  // New lookups
  input  logic        new_valid,
  input  logic [3:0]  new_context,
  output logic        new_pop,
  input  logic        request_valid,
  input  logic [3:0]  request_context,
  output logic        request_direct,

  // Insert reads
  input  logic        insert_request,
  input  logic        insert_urgent,
  output logic        insert_grant,

  // Scanner reads
  input  logic        scan_request,
  input  logic        scan_urgent,
  input  logic [7:0]  scan_bucket,
  input  logic [2:0]  scan_way,
  output logic        scan_grant,

  // A register
  output logic        a_valid,
  output logic        a_lookup,
  output logic        a_insert_read,
  output logic        a_scan_read,
  output logic        a_write,
  output logic        a_clear,
  output logic [3:0]  a_context,
  output logic [15:0] a_context_select,
  output logic [2:0]  a_pattern,
  output logic [4:0]  a_pattern_select,
  output logic [1:0]  a_bank,
  output logic [7:0]  a_bucket,
  output logic [2:0]  a_way,
  output logic        a_source_insert,
  output logic        a_source_scanner,
  output logic [2:0]  a_lock
);

  // --------------------------------------------------------------------------
  // Priorities
  // --------------------------------------------------------------------------

  logic insert_urgent_grant;
  logic scan_urgent_grant;
  logic new_grant;
  logic insert_plain_grant;
  logic scan_plain_grant;
  logic taken;

  always_comb begin
    clear_grant         = 1'b0;
    write_grant         = 1'b0;
    insert_urgent_grant = 1'b0;
    scan_urgent_grant   = 1'b0;
    replay_pop          = 1'b0;
    new_grant           = 1'b0;
    insert_plain_grant  = 1'b0;
    scan_plain_grant    = 1'b0;
    taken               = 1'b1;
    if (clear_request)
      clear_grant = 1'b1;
    else if (write_request)
      write_grant = 1'b1;
    else if (insert_request && insert_urgent)
      insert_urgent_grant = 1'b1;
    else if (scan_request && scan_urgent)
      scan_urgent_grant = 1'b1;
    else if (replay_valid)
      replay_pop = 1'b1;
    else if (new_valid || request_valid)
      new_grant = 1'b1;
    else if (insert_request)
      insert_plain_grant = 1'b1;
    else if (scan_request)
      scan_plain_grant = 1'b1;
    else
      taken = 1'b0;
  end

  assign insert_grant = insert_urgent_grant || insert_plain_grant;
  assign scan_grant   = scan_urgent_grant || scan_plain_grant;

  // The request register goes straight to A only when no older lookup waits
  assign new_pop        = new_grant && new_valid;
  assign request_direct = new_grant && !new_valid;

  // --------------------------------------------------------------------------
  // A register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid       <= 1'b0;
      a_lookup      <= 1'b0;
      a_insert_read <= 1'b0;
      a_scan_read   <= 1'b0;
      a_write       <= 1'b0;
      a_clear       <= 1'b0;
    end else begin
      a_valid       <= taken;
      a_lookup      <= replay_pop || new_grant;
      a_insert_read <= insert_grant;
      a_scan_read   <= scan_grant;
      a_write       <= write_grant;
      a_clear       <= clear_grant;
    end
  end

  logic [3:0] lookup_context;
  logic [2:0] lookup_pattern;

  assign lookup_context = replay_pop ? replay_context : (new_valid ? new_context : request_context);
  assign lookup_pattern = replay_pop ? replay_pattern : 3'd0;

  // One-hot copies cut the fanout of the context and mask selects at issue
  always_ff @(posedge clk) begin
    if (replay_pop || new_grant) begin
      a_context <= lookup_context;
      a_pattern <= lookup_pattern;
      for (int index = 0; index < 16; index++)
        a_context_select[index] <= lookup_context == 4'(index);
      for (int index = 0; index < 5; index++)
        a_pattern_select[index] <= lookup_pattern == 3'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      a_bank           <= write_bank;
      a_source_insert  <= write_source_insert;
      a_source_scanner <= write_source_scanner;
      a_lock           <= write_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_grant || write_grant || scan_grant) begin
      a_bucket <= clear_grant ? clear_bucket : (write_grant ? write_bucket : scan_bucket);
      a_way    <= write_grant ? write_way : scan_way;
    end
  end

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

  // A clearing write never shares the pipeline with other traffic
  a_clear_alone: assert property (@(posedge clk)
    !reset_seen || rst || !clear_request || !(write_request || replay_valid || new_valid || request_valid || insert_request));
  a_one_kind: assert property (@(posedge clk)
    !reset_seen || rst || !a_valid || 3'(a_lookup) + 3'(a_insert_read) + 3'(a_scan_read) + 3'(a_write) + 3'(a_clear) == 3'd1);

endmodule
