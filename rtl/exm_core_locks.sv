// ============================================================================
// exm_core_locks.sv : bucket-lock table and queue of locked writes
// ============================================================================

module exm_core_locks (
  input  logic            clk,
  input  logic            rst,

  // Lock requests from the merge, at most one per cycle
  input  logic            consume_take,
  input  logic [1:0]      consume_bank,
  input  logic [7:0]      consume_bucket,
  input  logic [2:0]      consume_way,
  input  logic            insert_take,
  input  logic [1:0]      insert_bank,
  input  logic [7:0]      insert_bucket,
  input  logic [2:0]      insert_way,
  input  logic            scanner_take,
  input  logic [1:0]      scanner_bank,
  input  logic [7:0]      scanner_bucket,
  input  logic [2:0]      scanner_way,
  output logic            full,
  output logic            empty,

  // Write issue, in lock order
  output logic            write_request,
  output logic [1:0]      write_bank,
  output logic [7:0]      write_bucket,
  output logic [2:0]      write_way,
  output logic            write_source_insert,
  output logic            write_source_scanner,
  output logic [2:0]      write_lock,
  input  logic            write_grant,

  // Stage B5 record, entering C
  input  logic            b5_read,
  input  logic            b5_write,
  input  logic [2:0]      b5_lock,
  input  logic [3:0][7:0] res_bucket,

  // Compare results for the merge
  output logic            c_locked,
  output logic            last_valid,
  output logic [1:0]      last_bank,
  output logic [7:0]      last_bucket
);

  localparam int ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Locks are released in the order they are taken, because their writes
  // issue in lock order and reach stage C a fixed time later. The table is
  // therefore kept as a ring with head (oldest lock), issue and tail.
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_bank           [ENTRIES];
  logic [7:0]         entry_bucket         [ENTRIES];
  logic [2:0]         entry_way            [ENTRIES];
  logic               entry_source_insert  [ENTRIES];
  logic               entry_source_scanner [ENTRIES];

  logic [3:0] head;
  logic [3:0] issue;
  logic [3:0] tail;

  logic       take;
  logic [1:0] take_bank;
  logic [7:0] take_bucket;
  logic [2:0] take_way;

  assign take = consume_take || insert_take || scanner_take;

  always_comb begin
    take_bank   = consume_bank;
    take_bucket = consume_bucket;
    take_way    = consume_way;
    if (insert_take) begin
      take_bank   = insert_bank;
      take_bucket = insert_bucket;
      take_way    = insert_way;
    end else if (scanner_take) begin
      take_bank   = scanner_bank;
      take_bucket = scanner_bucket;
      take_way    = scanner_way;
    end
  end

  assign full  = &entry_valid;
  assign empty = !(|entry_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= '0;
      issue       <= '0;
      tail        <= '0;
      entry_valid <= '0;
    end else begin
      if (take) begin
        tail                   <= tail + 4'd1;
        entry_valid[tail[2:0]] <= 1'b1;
      end
      if (write_grant)
        issue <= issue + 4'd1;
      if (b5_write) begin
        head                   <= head + 4'd1;
        entry_valid[head[2:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_bank[tail[2:0]]           <= take_bank;
      entry_bucket[tail[2:0]]         <= take_bucket;
      entry_way[tail[2:0]]            <= take_way;
      entry_source_insert[tail[2:0]]  <= insert_take;
      entry_source_scanner[tail[2:0]] <= scanner_take;
    end
  end

  // --------------------------------------------------------------------------
  // Write issue
  // --------------------------------------------------------------------------

  assign write_request        = issue != tail;
  assign write_bank           = entry_bank[issue[2:0]];
  assign write_bucket         = entry_bucket[issue[2:0]];
  assign write_way            = entry_way[issue[2:0]];
  assign write_source_insert  = entry_source_insert[issue[2:0]];
  assign write_source_scanner = entry_source_scanner[issue[2:0]];
  assign write_lock           = issue[2:0];

  // --------------------------------------------------------------------------
  // Compare at stage C
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_match;
  logic [31:0]        bucket_bits;

  assign bucket_bits = res_bucket;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++)
      entry_match[index] = entry_valid[index] && bucket_bits[entry_bank[index] * 8 +: 8] == entry_bucket[index];
  end

  always_ff @(posedge clk) begin
    if (rst)
      c_locked <= 1'b0;
    else if (b5_read)
      c_locked <= |entry_match;
  end

  // Lock taken at this edge, which the read one slot behind cannot see in C
  always_ff @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_bank   <= take_bank;
      last_bucket <= take_bucket;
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

  a_single_take: assert property (@(posedge clk)
    !reset_seen || rst || 2'(consume_take) + 2'(insert_take) + 2'(scanner_take) <= 2'd1);
  a_take_not_full: assert property (@(posedge clk)
    !reset_seen || rst || !take || !full);
  a_issue_in_table: assert property (@(posedge clk)
    !reset_seen || rst || !write_grant || write_request);
  a_release_in_order: assert property (@(posedge clk)
    !reset_seen || rst || !b5_write || (b5_lock == head[2:0] && entry_valid[head[2:0]] && head != issue));
  a_pointer_order: assert property (@(posedge clk)
    !reset_seen || rst || ((issue - head) <= 4'd8 && (tail - issue) <= 4'd8 && (tail - head) <= 4'd8));

endmodule
