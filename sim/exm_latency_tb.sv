// ============================================================================
// exm_latency_tb.sv : issue-to-hit latency of an exact hit per bank
// ============================================================================

`timescale 1ps/1ps

module exm_latency_tb;

  import exm_pkg::*;

  localparam int HIT_BOUND    = 8;
  localparam int ANSWER_BOUND = 14;
  localparam int BANK_DEPTH   = 5;
  localparam int FILL_LIMIT   = 1000;
  localparam int WAIT_LIMIT   = 400;
  localparam int QUIET_CYCLES = 16;

`ifdef NETLIST
  localparam string LEVEL = "final netlists";
`else
  localparam string LEVEL = "RTL";
`endif

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "exm_bench_ports.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  `include "exm_bench_clocks.svh"

  // ==========================================================================
  // Pipeline points that both levels keep
  // ==========================================================================

  // Partition ports. cmd_* come from the issue register (stage I) and res_*
  // from the partition's own B5 registers, so both are register outputs.
  wire [BANKS-1:0][2:0]       bank_op      = {dut.u_bank3.cmd_op, dut.u_bank2.cmd_op,
                                              dut.u_bank1.cmd_op, dut.u_bank0.cmd_op};
  wire [BANKS-1:0][2:0]       bank_pattern = {dut.u_bank3.cmd_pattern, dut.u_bank2.cmd_pattern,
                                              dut.u_bank1.cmd_pattern, dut.u_bank0.cmd_pattern};
  wire [BANKS-1:0][KEY_W-1:0] bank_key     = {dut.u_bank3.cmd_key, dut.u_bank2.cmd_key,
                                              dut.u_bank1.cmd_key, dut.u_bank0.cmd_key};
  wire [BANKS-1:0][WAYS-1:0]  bank_hit     = {dut.u_bank3.res_hit, dut.u_bank2.res_hit,
                                              dut.u_bank1.res_hit, dut.u_bank0.res_hit};

  // Result macro pins. The merge decision of stage M drives the address
  // that the macro samples at the M edge, so a read sampled there is the
  // merged hit. The address is {way[0], bank, bucket}.
  wire [2:0]       result_enable;
  wire [2:0]       result_write;
  wire [2:0][10:0] result_address;

`ifdef NETLIST
  assign result_enable  = {dut.\u_core.u_result_ram.gen_macro[2].u_macro .ce_in ,
                           dut.\u_core.u_result_ram.gen_macro[1].u_macro .ce_in ,
                           dut.\u_core.u_result_ram.gen_macro[0].u_macro .ce_in };
  assign result_write   = {dut.\u_core.u_result_ram.gen_macro[2].u_macro .we_in ,
                           dut.\u_core.u_result_ram.gen_macro[1].u_macro .we_in ,
                           dut.\u_core.u_result_ram.gen_macro[0].u_macro .we_in };
  assign result_address = {dut.\u_core.u_result_ram.gen_macro[2].u_macro .addr_in ,
                           dut.\u_core.u_result_ram.gen_macro[1].u_macro .addr_in ,
                           dut.\u_core.u_result_ram.gen_macro[0].u_macro .addr_in };
`else
  assign result_enable  = {dut.u_core.u_result_ram.gen_macro[2].u_macro.ce_in,
                           dut.u_core.u_result_ram.gen_macro[1].u_macro.ce_in,
                           dut.u_core.u_result_ram.gen_macro[0].u_macro.ce_in};
  assign result_write   = {dut.u_core.u_result_ram.gen_macro[2].u_macro.we_in,
                           dut.u_core.u_result_ram.gen_macro[1].u_macro.we_in,
                           dut.u_core.u_result_ram.gen_macro[0].u_macro.we_in};
  assign result_address = {dut.u_core.u_result_ram.gen_macro[2].u_macro.addr_in,
                           dut.u_core.u_result_ram.gen_macro[1].u_macro.addr_in,
                           dut.u_core.u_result_ram.gen_macro[0].u_macro.addr_in};
`endif

  // ==========================================================================
  // Pipeline registers of the RTL
  // ==========================================================================

  // Synthesis renames these, so the RTL run reads them to tie the partition
  // ports and the result macro to stages I and M of the pipeline table.
`ifndef NETLIST
  wire                    issue_lookup  = dut.u_core.u_issue.i_lookup;
  wire [3:0]              issue_context = dut.u_core.u_issue.i_context;
  wire [2:0]              issue_pattern = dut.u_core.u_issue.i_pattern;
  wire [KEY_W-1:0]        issue_key     = dut.u_core.u_issue.cmd_key;
  wire [BANKS-1:0][2:0]   issue_op      = dut.u_core.u_issue.cmd_op;
  wire                    merge_answer  = dut.u_core.u_merge.m_answer;
  wire                    merge_hit     = dut.u_core.u_merge.m_hit;
  wire [3:0]              merge_context = dut.u_core.u_merge.m_context;
`endif

  // ==========================================================================
  // Insert and lookup
  // ==========================================================================

  // Inputs change at falling edges. In the netlists the registers take
  // their clock through buffers, and an input changed at the rising edge of
  // clk could reach them before that edge does.

  // The bank of an insert is the one that takes a write while the insert is
  // in flight. With no age tick and no ECC fault the scanner writes nothing.
  int insert_bank;

  task automatic insert_entry(input logic [KEY_W-1:0] key, input logic [31:0] result, output bit full);
    @(negedge clk);
    ins_data  = {key, result, 3'd0, 1'b0, 8'd255};
    ins_valid = 1'b1;
    while (ins_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ins_valid   = 1'b0;
    insert_bank = -1;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_op[bank] == OP_WRITE)
        insert_bank = bank;
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_op[bank] == OP_WRITE)
          insert_bank = bank;
      if (ins_done === 1'b1) begin
        full = ins_full;
        return;
      end
    end
    $display("insert of %h gave no ins_done", key);
    full = 1'b1;
  endtask

  longint      issue_edge    [BANKS];
  bit          issue_apart   [BANKS];
  int          hit_bank      [BANKS];
  longint      hit_edge      [BANKS];
  longint      merge_edge    [BANKS];
  int          merge_bank    [BANKS];
  longint      response_edge [BANKS];
  bit          answered      [BANKS];
  bit          response_hit  [BANKS];
  logic [2:0]  response_pattern [BANKS];
  logic [31:0] response_result  [BANKS];
  longint      stage_i_edge  [BANKS];
  longint      stage_m_edge  [BANKS];

  task automatic lookup(input int bank, input logic [KEY_W-1:0] key, input logic [15:0] tag);
    longint     accept_edge;
    logic [3:0] context_number;
    bit         issued;
    bit         stage_i_seen;

    issue_edge[bank]    = -1;
    issue_apart[bank]   = 1'b0;
    hit_bank[bank]      = -1;
    hit_edge[bank]      = -1;
    merge_edge[bank]    = -1;
    merge_bank[bank]    = -1;
    response_edge[bank] = -1;
    answered[bank]      = 1'b0;
    stage_i_edge[bank]  = -1;
    stage_m_edge[bank]  = -1;

    @(negedge clk);
    lkp_req_key   = key;
    lkp_req_tag   = tag;
    lkp_req_valid = 1'b1;
    while (lkp_req_ready !== 1'b1)
      @(negedge clk);

    // The count is read at falling edges only, away from its own update
    @(negedge clk);
    lkp_req_valid = 1'b0;
    accept_edge   = edge_count;

    issued       = 1'b0;
    stage_i_seen = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !answered[bank]; cycle++) begin
      @(negedge clk);

      // Issue: the exact probe on cmd_* of every partition
      if (!issued) begin
        int probes;
        probes = 0;
        for (int other = 0; other < BANKS; other++)
          if (bank_op[other] == OP_PROBE && bank_key[other] == key && bank_pattern[other] == 3'd0)
            probes++;
        if (probes > 0) begin
          issued           = 1'b1;
          issue_edge[bank] = edge_count - accept_edge;
          issue_apart[bank] = probes != BANKS;
        end
      end

      // Bank answer: res_hit of the partition that holds the key
      if (issued && hit_bank[bank] < 0 && edge_count - accept_edge == issue_edge[bank] + BANK_DEPTH) begin
        for (int other = BANKS - 1; other >= 0; other--)
          if (bank_hit[other] != '0)
            hit_bank[bank] = other;
        if (hit_bank[bank] >= 0)
          hit_edge[bank] = edge_count - accept_edge;
      end

      // Merged hit: a result read, sampled at the next edge
      if (issued && merge_edge[bank] < 0) begin
        for (int macro = 0; macro < 3; macro++)
          if (result_enable[macro] === 1'b1 && result_write[macro] === 1'b0) begin
            logic [10:0] address;
            address          = 11'(result_address >> (11 * macro));
            merge_edge[bank] = edge_count - accept_edge + 1;
            merge_bank[bank] = int'(address[9:8]);
          end
      end

`ifndef NETLIST
      if (!stage_i_seen && issue_lookup && issue_key == key && issue_pattern == 3'd0
          && issue_op[0] == OP_PROBE) begin
        stage_i_seen       = 1'b1;
        context_number     = issue_context;
        stage_i_edge[bank] = edge_count - accept_edge;
      end
      if (stage_i_seen && merge_answer && merge_hit && merge_context == context_number
          && stage_m_edge[bank] < 0)
        stage_m_edge[bank] = edge_count - accept_edge;
`endif

      // Response at the port
      if (lkp_rsp_valid === 1'b1 && lkp_rsp_tag == tag) begin
        answered[bank]         = 1'b1;
        response_edge[bank]    = edge_count - accept_edge;
        response_hit[bank]     = lkp_rsp_hit;
        response_pattern[bank] = lkp_rsp_pattern;
        response_result[bank]  = lkp_rsp_result;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [KEY_W-1:0] entry_key    [BANKS];
  logic [31:0]      entry_result [BANKS];
  int               entry_insert [BANKS];
  bit               entry_filled [BANKS];
  int               filled;
  int               inserts;
  int               failures;

  // xorshift32, so that Icarus and Verilator draw the same keys. Each word
  // is drawn in its own statement, because the order in which operands of
  // a concatenation are evaluated differs between them.
  logic [31:0] random_state = 32'h5eed_0001;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string edge_text(longint count);
    if (count < 0)
      return "none";
    return $sformatf("%0d", count);
  endfunction

  initial begin
    if (RESULT_RAMS != 3) begin
      $display("SIM LATENCY FAIL: the bench reads 3 result macros, the design has %0d", RESULT_RAMS);
      $fatal(1);
    end

    release_resets();

    // Clearing sweep after reset
    wait (lkp_req_ready === 1'b1 && ins_ready === 1'b1);
    @(posedge clk);

    // Fill until every bank holds an entry. Each new key goes to the bank
    // with the fewest valid ways in its buckets, the lowest on ties, so the
    // later banks fill only as the earlier buckets take entries.
    filled  = 0;
    inserts = 0;
    foreach (entry_filled[bank])
      entry_filled[bank] = 1'b0;
    while (filled < BANKS && inserts < FILL_LIMIT) begin
      logic [KEY_W-1:0] key;
      logic [31:0]      result;
      bit               full;
      key[103:72] = next_random();
      key[71:40]  = next_random();
      key[39:8]   = next_random();
      key[7:0]    = 8'd6;
      result  = 32'hA000_0000 | 32'(inserts);
      insert_entry(key, result, full);
      inserts++;
      if (full || insert_bank < 0) begin
        $display("insert %0d of %h was not stored (full %b, bank %0d)", inserts, key, full, insert_bank);
        failures++;
      end else if (!entry_filled[insert_bank]) begin
        entry_filled[insert_bank] = 1'b1;
        entry_key[insert_bank]    = key;
        entry_result[insert_bank] = result;
        entry_insert[insert_bank] = inserts;
        filled++;
        $display("insert %0d went to bank %0d, the first there", inserts, insert_bank);
      end
    end

    if (filled < BANKS) begin
      $display("SIM LATENCY FAIL: after %0d inserts only %0d banks hold an entry", inserts, filled);
      $fatal(1);
    end

    // One uncontended exact lookup per bank
    for (int bank = 0; bank < BANKS; bank++) begin
      repeat (QUIET_CYCLES) @(posedge clk);
      lookup(bank, entry_key[bank], 16'(16'h1000 + bank));
    end

    // Report
    $display("");
    $display("Latency on the %s", LEVEL);
    $display("");
    $display("%-5s %-7s %-9s %-6s %-9s %-6s %-14s %-20s %s", "bank", "entry", "hit from", "issue",
             "bank hit", "merge", "issue-to-merge", "request-to-response", "response");
    for (int bank = 0; bank < BANKS; bank++) begin
      string response;
      string latency;
      response = "none";
      if (answered[bank] && !response_hit[bank])
        response = "miss";
      else if (answered[bank])
        response = $sformatf("hit, pattern %0d, result %h", response_pattern[bank], response_result[bank]);
      latency = "no hit";
      if (merge_edge[bank] >= 0 && issue_edge[bank] >= 0)
        latency = $sformatf("%0d", merge_edge[bank] - issue_edge[bank]);
      $display("%-5d %-7d %-9d %-6s %-9s %-6s %-14s %-20s %s", bank, entry_insert[bank], hit_bank[bank],
               edge_text(issue_edge[bank]), edge_text(hit_edge[bank]), edge_text(merge_edge[bank]), latency,
               edge_text(response_edge[bank]), response);
    end
    $display("");
    $display("edges counted from the edge that accepts the request; %0d inserts filled every bank", inserts);
    $display("issue: cmd_op, cmd_key and cmd_pattern at u_bank0 to u_bank3");
    $display("bank hit: res_hit at u_bank0 to u_bank3, %0d edges after issue", BANK_DEPTH);
    $display("merge: read of u_core.u_result_ram.gen_macro[*].u_macro, sampled at the edge given");
    $display("response: lkp_rsp_valid with the request's tag");
`ifndef NETLIST
    $display("");
    $display("%-5s %-18s %-18s", "bank", "stage I register", "stage M register");
    for (int bank = 0; bank < BANKS; bank++)
      $display("%-5d %-18s %-18s", bank, edge_text(stage_i_edge[bank]), edge_text(stage_m_edge[bank]));
`endif
    $display("");

    for (int bank = 0; bank < BANKS; bank++) begin
      if (issue_edge[bank] >= 0 && issue_apart[bank]) begin
        $display("bank %0d: the probe reached some partitions in another cycle", bank);
        failures++;
      end
      if (merge_edge[bank] < 0 || issue_edge[bank] < 0) begin
        $display("bank %0d: no merged hit", bank);
        failures++;
      end else begin
        if (merge_edge[bank] - issue_edge[bank] > HIT_BOUND) begin
          $display("bank %0d: issue to hit %0d cycles, above %0d", bank, merge_edge[bank] - issue_edge[bank],
                   HIT_BOUND);
          failures++;
        end
        if (merge_edge[0] < 0 || issue_edge[0] < 0
            || merge_edge[bank] - issue_edge[bank] != merge_edge[0] - issue_edge[0]) begin
          $display("bank %0d: issue to hit differs from bank 0", bank);
          failures++;
        end
        if (merge_bank[bank] != bank) begin
          $display("bank %0d: the merged hit read the result of bank %0d", bank, merge_bank[bank]);
          failures++;
        end
      end
      if (hit_bank[bank] != bank) begin
        $display("bank %0d: the hit was answered by bank %0d", bank, hit_bank[bank]);
        failures++;
      end
`ifndef NETLIST
      if (stage_i_edge[bank] != issue_edge[bank] || stage_m_edge[bank] != merge_edge[bank]) begin
        $display("bank %0d: the ports give issue %0d and merge %0d, stages I and M load at %0d and %0d",
                 bank, issue_edge[bank], merge_edge[bank], stage_i_edge[bank], stage_m_edge[bank]);
        failures++;
      end
`endif
      if (!answered[bank] || !response_hit[bank] || response_pattern[bank] != 3'd0
          || response_result[bank] != entry_result[bank]) begin
        $display("bank %0d: the response is not the exact hit with result %h", bank, entry_result[bank]);
        failures++;
      end else begin
        if (response_edge[bank] > ANSWER_BOUND) begin
          $display("bank %0d: request to response %0d cycles, above %0d", bank, response_edge[bank],
                   ANSWER_BOUND);
          failures++;
        end
        if (response_edge[bank] != response_edge[0]) begin
          $display("bank %0d: request to response differs from bank 0", bank);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("SIM LATENCY PASS: issue to hit %0d cycles and request to response %0d cycles in every bank",
               merge_edge[0] - issue_edge[0], response_edge[0]);
      $finish;
    end else begin
      $display("SIM LATENCY FAIL: %0d faults", failures);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(64'd100_000 * CLK_PERIOD);
    $display("SIM LATENCY FAIL: watchdog");
    $fatal(1);
  end

endmodule
