// ============================================================================
// exm_reset_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ps/1ps

module exm_reset_tb;

  import exm_pkg::*;

  localparam int CHECK_CYCLES = 300;
  localparam int RING_CHECKS  = 40;

  // The readies rise 268 cycles after the synchronized reset is released,
  // which is three or four edges after rst_n rises, so they are first
  // sampled high at edge 272 or 273.
  localparam int READY_EDGE_FIRST = 272;
  localparam int READY_EDGE_LAST  = 273;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "exm_bench_ports.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  `include "exm_bench_clocks.svh"

  // ==========================================================================
  // Bank registers by hierarchical reference
  // ==========================================================================

  logic [BANKS-1:0][2:0]      op_b1;
  logic [BANKS-1:0]           probe_b2;
  logic [BANKS-1:0]           scan_b2;
  logic [BANKS-1:0]           ram_we_b2;
  logic [BANKS-1:0][WAYS-1:0] ram_ce_b2;
  logic [BANKS-1:0]           probe_b3;
  logic [BANKS-1:0]           scan_b3;
  logic [BANKS-1:0]           probe_b4;
  logic [BANKS-1:0]           scan_b4;
  logic [BANKS-1:0][WAYS-1:0] way_read_b3;
  logic [BANKS-1:0][WAYS-1:0] way_read_b4;
  logic [BANKS-1:0][WAYS-1:0] res_hit;
  logic [BANKS-1:0][WAYS-1:0] res_valid;
  logic [BANKS-1:0][WAYS-1:0] res_corrected;
  logic [BANKS-1:0][WAYS-1:0] res_uncorrectable;
  logic [BANKS-1:0][7:0]      res_bucket;
  logic [BANKS-1:0][127:0]    res_rdata;

  `define BANK_PROBES(BANK) \
    assign op_b1[BANK]             = dut.u_bank``BANK.op_b1; \
    assign probe_b2[BANK]          = dut.u_bank``BANK.probe_b2; \
    assign scan_b2[BANK]           = dut.u_bank``BANK.scan_b2; \
    assign ram_we_b2[BANK]         = dut.u_bank``BANK.ram_we_b2; \
    assign ram_ce_b2[BANK]         = dut.u_bank``BANK.ram_ce_b2; \
    assign probe_b3[BANK]          = dut.u_bank``BANK.probe_b3; \
    assign scan_b3[BANK]           = dut.u_bank``BANK.scan_b3; \
    assign probe_b4[BANK]          = dut.u_bank``BANK.probe_b4; \
    assign scan_b4[BANK]           = dut.u_bank``BANK.scan_b4; \
    assign res_hit[BANK]           = dut.u_bank``BANK.res_hit; \
    assign res_valid[BANK]         = dut.u_bank``BANK.res_valid; \
    assign res_corrected[BANK]     = dut.u_bank``BANK.res_corrected; \
    assign res_uncorrectable[BANK] = dut.u_bank``BANK.res_uncorrectable; \
    assign res_bucket[BANK]        = dut.u_bank``BANK.res_bucket; \
    assign res_rdata[BANK]         = dut.u_bank``BANK.res_rdata; \
    for (genvar way = 0; way < WAYS; way++) begin : g_bank``BANK \
      assign way_read_b3[BANK][way] = dut.u_bank``BANK.g_way[way].u_way.read_b3; \
      assign way_read_b4[BANK][way] = dut.u_bank``BANK.g_way[way].u_way.read_b4; \
    end

  `BANK_PROBES(0)
  `BANK_PROBES(1)
  `BANK_PROBES(2)
  `BANK_PROBES(3)

  // ==========================================================================
  // Record of unknown samples
  // ==========================================================================

  string   signal_name  [$];
  string   signal_group [$];
  bit      signal_judged[$];
  int      unknown_count[$];
  longint  first_unknown[$];
  int      samples      [$];
  int      next_signal;

  // Icarus misreads $isunknown on an element of a packed array, so the
  // test is made by reduction: the XOR of the bits is X if any bit is X or Z.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void note(string group, string name, bit judged, bit is_unknown);
    if (next_signal == signal_name.size()) begin
      signal_name.push_back(name);
      signal_group.push_back(group);
      signal_judged.push_back(judged);
      unknown_count.push_back(0);
      first_unknown.push_back(-1);
      samples.push_back(0);
    end
    samples[next_signal]++;
    if (is_unknown) begin
      if (unknown_count[next_signal] == 0)
        first_unknown[next_signal] = $time;
      unknown_count[next_signal]++;
    end
    next_signal++;
  endfunction

  function automatic void note_bank(int bank, string name, bit is_unknown);
    note("bank", $sformatf("u_bank%0d.%s", bank, name), 1'b1, is_unknown);
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  // Both domains are sampled at their falling edges, and the ring outputs
  // come after the clk outputs in the table.
  int ring_first;

  always @(negedge clk) begin
    if (core_checking) begin
      next_signal = 0;
      note("control", "lkp_req_ready", 1'b1, unknown(lkp_req_ready));
      note("control", "lkp_rsp_valid", 1'b1, unknown(lkp_rsp_valid));
      note("control", "ins_ready", 1'b1, unknown(ins_ready));
      note("control", "ins_done", 1'b1, unknown(ins_done));
      note("control", "ins_full", 1'b1, unknown(ins_full));
      note("data", "lkp_rsp_tag", 1'b0, unknown(lkp_rsp_tag));
      note("data", "lkp_rsp_hit", 1'b0, unknown(lkp_rsp_hit));
      note("data", "lkp_rsp_pattern", 1'b0, unknown(lkp_rsp_pattern));
      note("data", "lkp_rsp_result", 1'b0, unknown(lkp_rsp_result));
      note("data", "scan_out", 1'b0, unknown(scan_out));
      for (int bank = 0; bank < BANKS; bank++) begin
        note("bank", $sformatf("bank_rst_n[%0d]", bank), 1'b1, unknown(dut.bank_rst_n[bank]));
        note("bank", $sformatf("bank_gate_enable[%0d]", bank), 1'b1, unknown(dut.bank_gate_enable[bank]));
        note("bank", $sformatf("u_core.u_issue.cmd_op[%0d]", bank), 1'b1, unknown(dut.u_core.u_issue.cmd_op[bank]));
        note_bank(bank, "op_b1", unknown(op_b1[bank]));
        note_bank(bank, "probe_b2", unknown(probe_b2[bank]));
        note_bank(bank, "scan_b2", unknown(scan_b2[bank]));
        note_bank(bank, "ram_we_b2", unknown(ram_we_b2[bank]));
        note_bank(bank, "ram_ce_b2", unknown(ram_ce_b2[bank]));
        note_bank(bank, "probe_b3", unknown(probe_b3[bank]));
        note_bank(bank, "scan_b3", unknown(scan_b3[bank]));
        note_bank(bank, "g_way[*].u_way.read_b3", unknown(way_read_b3[bank]));
        note_bank(bank, "probe_b4", unknown(probe_b4[bank]));
        note_bank(bank, "scan_b4", unknown(scan_b4[bank]));
        note_bank(bank, "g_way[*].u_way.read_b4", unknown(way_read_b4[bank]));
        note_bank(bank, "res_hit", unknown(res_hit[bank]));
        note_bank(bank, "res_valid", unknown(res_valid[bank]));
        note_bank(bank, "res_corrected", unknown(res_corrected[bank]));
        note_bank(bank, "res_uncorrectable", unknown(res_uncorrectable[bank]));
        note_bank(bank, "res_bucket", unknown(res_bucket[bank]));
        note_bank(bank, "res_rdata", unknown(res_rdata[bank]));
      end
      ring_first = next_signal;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && core_checking && ring_first > 0) begin
      next_signal = ring_first;
      note("control", "ring_out_valid", 1'b1, unknown(ring_out_valid));
      note("control", "ring_out_data", 1'b1, unknown(ring_out_data));
    end
  end

  // ==========================================================================
  // Readies after the sweep
  // ==========================================================================

  int core_cycle         = 0;
  int ready_cycle        = -1;
  int insert_ready_cycle = -1;

  always @(posedge clk) begin
    if (core_checking) begin
      core_cycle++;
      if (ready_cycle < 0 && lkp_req_ready === 1'b1)
        ready_cycle = core_cycle;
      if (insert_ready_cycle < 0 && ins_ready === 1'b1)
        insert_ready_cycle = core_cycle;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int    failures;
  int    judged;
  string first_text;
  time   release_time;
  int    ready_edges[2];
  string ready_names[2] = '{"lkp_req_ready", "ins_ready"};

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        release_time  = $time;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    repeat (CHECK_CYCLES) @(posedge clk);

    // Report
    failures = 0;
    judged   = 0;
    $display("");
    $display("%-36s %-8s %-6s %8s %8s  %s", "signal", "group", "judged", "samples", "unknown", "first unknown");
    for (int index = 0; index < signal_name.size(); index++) begin
      first_text = "-";
      if (unknown_count[index] > 0)
        first_text = $sformatf("%0d ps after rst_n rose", first_unknown[index] - release_time);
      $display("%-36s %-8s %-6s %8d %8d  %s", signal_name[index], signal_group[index],
               signal_judged[index] ? "yes" : "no", samples[index], unknown_count[index], first_text);
      judged += signal_judged[index];
      if (signal_judged[index] && unknown_count[index] > 0)
        failures++;
    end
    $display("");
    $display("reset held for %0d clk and %0d ring_clk cycles, sampled from the release of rst_n and ring_rst_n",
             CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("lkp_req_ready first sampled high at clk edge %0d after rst_n rose, ins_ready at edge %0d",
             ready_cycle, insert_ready_cycle);
    ready_edges = '{ready_cycle, insert_ready_cycle};

    foreach (ready_edges[index]) begin
      if (ready_edges[index] < READY_EDGE_FIRST || ready_edges[index] > READY_EDGE_LAST) begin
        $display("%s first sampled high at edge %0d, outside edges %0d to %0d", ready_names[index],
                 ready_edges[index], READY_EDGE_FIRST, READY_EDGE_LAST);
        failures++;
      end
    end

    if (signal_name.size() <= ring_first || samples[ring_first] < RING_CHECKS) begin
      $display("ring outputs sampled fewer than %0d times", RING_CHECKS);
      failures++;
    end

    if (failures == 0) begin
      $display("SIM RESET PASS: %0d judged signals known at every sample, readies on time", judged);
      $finish;
    end else begin
      $display("SIM RESET FAIL: %0d faults", failures);
      $fatal(1);
    end
  end

endmodule
