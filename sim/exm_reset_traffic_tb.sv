// ============================================================================
// exm_reset_traffic_tb.sv : each reset alone in mid-traffic
// ============================================================================

`timescale 1ps/1ps

module exm_reset_traffic_tb;

  import exm_pkg::*;

  localparam int FILL_ENTRIES = 40;
  localparam int ANSWER_LIMIT = 2000;
  localparam int WAIT_LIMIT   = 5000;
  localparam int RING_DELAY   = 10;
  localparam int LOG_CYCLES   = 40000;
  localparam int MAX_ENTRIES  = 4096;
  localparam int PRINT_LIMIT  = 30;

  // The synchronized core reset acts at the fourth edge after rst_n falls
  // and is released three or four edges after it rises. The readies rise in
  // cycle 268 of the sweep that follows.
  localparam int RESET_ACTS       = 4;
  localparam int READY_EDGE_FIRST = 271;
  localparam int READY_EDGE_LAST  = 272;
  localparam int STORED_DONE      = 21;

  `include "exm_bench_registers.svh"

  // Reset values and the age unit written
  localparam logic [15:0] AGE_UNIT_RESET   = 16'h03E8;
  localparam logic [15:0] MASK_RESET       = 16'hFFFF;
  localparam logic [15:0] AGE_UNIT_WRITTEN = 16'h0005;

  localparam logic [1:0] RING_READ  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;

`ifdef NETLIST
  localparam string LEVEL = "final netlists, two-state";
`else
  localparam string LEVEL = "RTL, four-state";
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
  // Faults
  // ==========================================================================

  int failures = 0;
  int printed  = 0;

  task automatic fault(input string text);
    failures++;
    if (printed < PRINT_LIMIT)
      $display("FAULT at clk edge %0d, ring edge %0d: %s", edge_count, ring_edge, text);
    printed++;
  endtask

  // ==========================================================================
  // Model of the table
  // ==========================================================================

  logic [KEY_W-1:0] stored_key    [MAX_ENTRIES];
  logic [31:0]      stored_result [MAX_ENTRIES];
  int               stored_count = 0;

  // xorshift32, so that Icarus and Verilator draw the same keys. Each word
  // is drawn in its own statement, because the order in which operands of
  // a concatenation are evaluated differs between them, and the lookup
  // driver, the insert driver and the sequence draw from streams of their
  // own, since the order of blocks at one edge differs too.
  localparam int STREAM_LOOKUP   = 0;
  localparam int STREAM_INSERT   = 1;
  localparam int STREAM_SEQUENCE = 2;

  logic [31:0] random_state [3] = '{32'h5eed_0003, 32'h5eed_0004, 32'h5eed_0005};

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] value;
    value                = random_state[stream];
    value                = value ^ (value << 13);
    value                = value ^ (value >> 17);
    value                = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic logic [KEY_W-1:0] random_key(input int stream);
    logic [KEY_W-1:0] key;
    key[103:72] = next_random(stream);
    key[71:40]  = next_random(stream);
    key[39:8]   = next_random(stream);
    key[7:0]    = 8'd17;
    return key;
  endfunction

  // ==========================================================================
  // Lookup port
  // ==========================================================================

  // Modes of both request drivers
  localparam int MODE_IDLE    = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_HOLD    = 2;

  int mode = MODE_IDLE;

  // One entry per tag. Tags are never reused, so a response for a lookup
  // that a reset dropped cannot be mistaken for a new one.
  localparam int TAGS = 65536;

  byte         tag_state  [TAGS];
  bit          tag_hit    [TAGS];
  logic [31:0] tag_result [TAGS];
  longint      tag_accept [TAGS];
  longint      tag_answer [TAGS];
  int          next_tag = 1;
  int          lookups_open = 0;
  int          lookups_answered = 0;

  localparam byte TAG_FREE    = 0;
  localparam byte TAG_OPEN    = 1;
  localparam byte TAG_DROPPED = 2;
  localparam byte TAG_DONE    = 3;

  logic [KEY_W-1:0] hold_lookup_key;
  bit               hold_lookup_hit;
  logic [31:0]      hold_lookup_result;
  int               hold_lookup_tag = -1;

  // From the edge at which a core reset acts until a transfer is accepted
  // again, no response or ins_done may leave, and the readies stay low
  // until the sweep ends. Transfers accepted from the fall of rst_n up to
  // that edge are dropped.
  longint quiet_from        = -1;
  bit     quiet             = 1'b0;
  longint rise_base         = -1;
  longint ready_lookup_edge = -1;
  longint ready_insert_edge = -1;
  bit     readies_low       = 1'b0;
  longint outputs_judged    = 0;
  longint unknown_samples   = 0;
  longint drop_first        = -1;
  longint drop_last         = -1;
  int     window_responses  = 0;
  int     dropped_lookups   = 0;
  int     dropped_inserts   = 0;

  bit lookup_ready_seen = 1'b0;

  // Only the driver blocks below write the request ports, at falling edges.
  // The sequence asks for a transfer through these, since a port written
  // from another block at the same edge could race the driver.
  bit               lookup_request = 1'b0;
  logic [KEY_W-1:0] lookup_request_key;
  bit               lookup_request_hit;
  logic [31:0]      lookup_request_result;

  task automatic present_lookup(input logic [KEY_W-1:0] key, input bit hit, input logic [31:0] result);
    int tag;
    tag             = next_tag++;
    tag_hit[tag]    = hit;
    tag_result[tag] = result;
    lkp_req_key     = key;
    lkp_req_tag     = 16'(tag);
    lkp_req_valid   = 1'b1;
  endtask

  always @(negedge clk) begin
    if (lkp_req_valid && lookup_ready_seen) begin
      int tag;
      tag = int'(lkp_req_tag);
      tag_accept[tag] = edge_count;
      if (edge_count >= drop_first && edge_count <= drop_last) begin
        tag_state[tag] = TAG_DROPPED;
        dropped_lookups++;
      end else begin
        tag_state[tag] = TAG_OPEN;
        lookups_open++;
      end
      lkp_req_valid = 1'b0;
      if (quiet && rise_base >= 0)
        quiet = 1'b0;
    end

    // Once the reset acts, the held request replaces one still waiting
    if (mode == MODE_HOLD && hold_lookup_tag < 0 && edge_count >= quiet_from) begin
      hold_lookup_tag = next_tag;
      present_lookup(hold_lookup_key, hold_lookup_hit, hold_lookup_result);
    end

    if (!lkp_req_valid && lookup_request) begin
      lookup_request = 1'b0;
      present_lookup(lookup_request_key, lookup_request_hit, lookup_request_result);
    end

    if (!lkp_req_valid) begin
      if (mode == MODE_TRAFFIC) begin
        if (stored_count > 0 && next_random(STREAM_LOOKUP) % 2 == 0) begin
          int entry;
          entry = int'(next_random(STREAM_LOOKUP) % stored_count);
          present_lookup(stored_key[entry], 1'b1, stored_result[entry]);
        end else begin
          present_lookup(random_key(STREAM_LOOKUP), 1'b0, 32'd0);
        end
      end
    end

    lookup_ready_seen = lkp_req_ready === 1'b1;
  end

  // Responses
  always @(negedge clk) begin
    if (lkp_rsp_valid === 1'b1 && edge_count > CORE_RESET_CYCLES + RESET_ACTS) begin
      int tag;
      tag = int'(lkp_rsp_tag);
      if (tag_state[tag] == TAG_DROPPED) begin
        fault($sformatf("response for tag %0d, a lookup that the core reset dropped", tag));
      end else if (tag_state[tag] != TAG_OPEN) begin
        fault($sformatf("response for tag %0d, which is not in flight", tag));
      end else begin
        tag_state[tag]  = TAG_DONE;
        tag_answer[tag] = edge_count;
        if (edge_count >= drop_first && edge_count < quiet_from)
          window_responses++;
        lookups_open--;
        lookups_answered++;
        if (lkp_rsp_hit !== tag_hit[tag]
            || lkp_rsp_pattern !== 3'd0
            || lkp_rsp_result !== (tag_hit[tag] ? tag_result[tag] : 32'd0))
          fault($sformatf("tag %0d answered hit %b pattern %0d result %h, expected hit %b result %h", tag,
                          lkp_rsp_hit, lkp_rsp_pattern, lkp_rsp_result, tag_hit[tag], tag_result[tag]));
      end
    end
  end

  // ==========================================================================
  // Insert port
  // ==========================================================================

  bit               insert_open = 1'b0;
  bit               insert_dropped = 1'b0;
  logic [KEY_W-1:0] insert_key;
  logic [31:0]      insert_result;
  longint           insert_accept;
  longint           insert_cycles;
  int               inserts_done = 0;
  int               inserts_full = 0;
  bit               insert_ready_seen = 1'b0;
  logic [KEY_W-1:0] hold_insert_key;
  bit               hold_insert_presented = 1'b0;
  bit               hold_insert_done = 1'b0;
  int               insert_count = 0;
  bit               insert_request = 1'b0;
  logic [KEY_W-1:0] insert_request_key;

  task automatic present_insert(input logic [KEY_W-1:0] key);
    insert_key    = key;
    insert_result = 32'hC000_0000 | 32'(insert_count++);
    ins_data      = {key, insert_result, 3'd0, 1'b0, 8'd255};
    ins_valid     = 1'b1;
  endtask

  always @(negedge clk) begin
    if (ins_valid && insert_ready_seen) begin
      insert_accept  = edge_count;
      insert_dropped = edge_count >= drop_first && edge_count <= drop_last;
      insert_open    = !insert_dropped;
      ins_valid      = 1'b0;
      if (quiet && rise_base >= 0)
        quiet = 1'b0;
    end

    if (ins_done === 1'b1 && edge_count > CORE_RESET_CYCLES + RESET_ACTS) begin
      if (!insert_open) begin
        fault(insert_dropped ? "ins_done for an insert that the core reset dropped"
                             : "ins_done with no insert in flight");
      end else begin
        insert_open   = 1'b0;
        insert_cycles = edge_count - insert_accept;
        inserts_done++;
        if (ins_full !== 1'b0) begin
          inserts_full++;
        end else if (stored_count < MAX_ENTRIES) begin
          stored_key[stored_count]    = insert_key;
          stored_result[stored_count] = insert_result;
          stored_count++;
        end
        if (hold_insert_presented && insert_key == hold_insert_key)
          hold_insert_done = 1'b1;
      end
    end

    if (mode == MODE_HOLD && !hold_insert_presented && !insert_open && edge_count >= quiet_from) begin
      hold_insert_presented = 1'b1;
      present_insert(hold_insert_key);
    end

    if (!ins_valid && !insert_open && insert_request) begin
      insert_request = 1'b0;
      present_insert(insert_request_key);
    end

    if (!ins_valid && !insert_open && mode == MODE_TRAFFIC)
      present_insert(random_key(STREAM_INSERT));

    insert_ready_seen = ins_ready === 1'b1;
  end

  // ==========================================================================
  // Outputs during and after a core reset
  // ==========================================================================

  always @(negedge clk) begin
    if (quiet_from >= 0 && edge_count >= quiet_from && readies_low) begin
      if (rise_base < 0 || edge_count - rise_base < READY_EDGE_FIRST) begin
        if (lkp_req_ready !== 1'b0 || ins_ready !== 1'b0)
          fault($sformatf("readies %b and %b during the core reset or its sweep, %0d edges after rst_n fell",
                          lkp_req_ready, ins_ready, edge_count - quiet_from + RESET_ACTS));
      end else begin
        if (lkp_req_ready === 1'b1 && ready_lookup_edge < 0)
          ready_lookup_edge = edge_count - rise_base;
        if (ins_ready === 1'b1 && ready_insert_edge < 0)
          ready_insert_edge = edge_count - rise_base;
      end
      outputs_judged++;
    end

    if (quiet_from >= 0 && edge_count >= quiet_from && quiet) begin
      if (lkp_rsp_valid !== 1'b0)
        fault($sformatf("lkp_rsp_valid is %b after the core reset acted", lkp_rsp_valid));
      if (ins_done !== 1'b0)
        fault($sformatf("ins_done is %b after the core reset acted", ins_done));
    end
  end

  // Every control output, and the response fields with their valid, must
  // be known once the first reset has acted. The reduction XOR is used
  // because $isunknown of a concatenation reads 1 in Icarus 13.
  always @(negedge clk) begin
    if (edge_count > 8) begin
      if ((^{lkp_req_ready, ins_ready, lkp_rsp_valid, ins_done, ins_full}) === 1'bx) begin
        unknown_samples++;
        fault($sformatf("unknown control output: lkp_req_ready %b ins_ready %b lkp_rsp_valid %b ins_done %b ins_full %b",
                        lkp_req_ready, ins_ready, lkp_rsp_valid, ins_done, ins_full));
      end
      if (lkp_rsp_valid === 1'b1 && (^{lkp_rsp_tag, lkp_rsp_hit, lkp_rsp_pattern, lkp_rsp_result}) === 1'bx) begin
        unknown_samples++;
        fault("unknown response field with lkp_rsp_valid");
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit          out_valid_log [LOG_CYCLES];
  logic [15:0] out_data_log  [LOG_CYCLES];

  always @(negedge ring_clk) begin
    if (ring_edge < LOG_CYCLES) begin
      out_valid_log[ring_edge] = ring_out_valid === 1'b1;
      out_data_log[ring_edge]  = ring_out_data;
    end
    if (ring_edge > 8 && (^{ring_out_valid, ring_out_data}) === 1'bx) begin
      unknown_samples++;
      fault($sformatf("unknown ring output: valid %b data %h", ring_out_valid, ring_out_data));
    end
  end

  function automatic logic [15:0] header(input logic [7:0] hop, input logic [1:0] operation,
                                         input logic [1:0] status);
    return {hop, operation, status, 4'd0};
  endfunction

  // Drives one word in the next ring cycle and returns the edge that samples it
  task automatic ring_word(input bit valid, input logic [15:0] data, output longint sample_edge);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = data;
    sample_edge   = ring_edge + 1;
  endtask

  task automatic ring_frame(input logic [7:0] hop, input logic [1:0] operation, input logic [15:0] address,
                            input logic [15:0] data, output longint header_edge);
    longint unused;
    ring_word(1'b1, header(hop, operation, 2'd0), header_edge);
    ring_word(1'b1, address, unused);
    ring_word(1'b1, data, unused);
    ring_word(1'b0, 16'd0, unused);
  endtask

  // A word sampled at edge s is on the input in cycle s - 1 and leaves in
  // cycle s - 1 + RING_DELAY, from a register loaded at that edge
  function automatic longint out_cycle(input longint sample_edge);
    return sample_edge - 1 + RING_DELAY;
  endfunction

  task automatic wait_ring(input longint count);
    while (ring_edge < count + 1)
      @(negedge ring_clk);
  endtask

  // Checks the frame that left for a header sampled at header_edge
  task automatic check_frame(input string name, input longint header_edge, input logic [15:0] expect_header,
                             input logic [15:0] expect_address, input logic [15:0] expect_data,
                             input bit any_data, output logic [15:0] data);
    longint first;
    first = out_cycle(header_edge);
    wait_ring(first + 2);
    data = out_data_log[first + 2];
    if (!out_valid_log[first] || !out_valid_log[first + 1] || !out_valid_log[first + 2] || out_valid_log[first - 1])
      fault($sformatf("frame %s did not leave as three words in ring cycles %0d to %0d", name, first, first + 2));
    else if (out_data_log[first] !== expect_header || out_data_log[first + 1] !== expect_address
             || (!any_data && out_data_log[first + 2] !== expect_data))
      fault($sformatf("frame %s left as %04h %04h %04h, expected %04h %04h %04h", name, out_data_log[first],
                      out_data_log[first + 1], out_data_log[first + 2], expect_header, expect_address,
                      expect_data));
    $display("frame %-2s header in at ring edge %0d, out in cycles %0d to %0d: %04h %04h %04h", name, header_edge,
             first, first + 2, out_data_log[first], out_data_log[first + 1], out_data_log[first + 2]);
  endtask

  task automatic register_write(input string name, input logic [15:0] address, input logic [15:0] data);
    longint      header_edge;
    logic [15:0] returned;
    ring_frame(8'd0, RING_WRITE, address, data, header_edge);
    check_frame(name, header_edge, header(8'd0, RING_WRITE, 2'd1), address, data, 1'b0, returned);
  endtask

  task automatic register_read(input string name, input logic [15:0] address, input logic [15:0] expect_data);
    longint      header_edge;
    logic [15:0] returned;
    ring_frame(8'd0, RING_READ, address, 16'd0, header_edge);
    check_frame(name, header_edge, header(8'd0, RING_READ, 2'd1), address, expect_data, 1'b0, returned);
  endtask

  // Headers must be at least 16 ring cycles apart
  task automatic ring_gap();
    repeat (16) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(input string phase);
    int cycles;
    cycles = 0;
    mode   = MODE_IDLE;
    while ((lookups_open > 0 || insert_open || lkp_req_valid || ins_valid || lookup_request || insert_request)
           && cycles < ANSWER_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (lookups_open > 0 || insert_open)
      fault($sformatf("%s: %0d lookups and %0d inserts unanswered after %0d cycles", phase, lookups_open,
                      int'(insert_open), ANSWER_LIMIT));
  endtask

  // Waits for a lookup or insert in flight with others queued behind it
  task automatic wait_busy();
    int cycles;
    cycles = 0;
    while (!(insert_open && lookups_open >= 3 && edge_count - insert_accept >= 3) && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= WAIT_LIMIT)
      fault("traffic never had an insert and three lookups in flight");
  endtask

  // Lowers rst_n a quarter cycle after a falling edge of clk
  task automatic core_reset_fall(output longint fall_base, output int open_lookups, output bit open_insert);
    @(negedge clk);
    #(CLK_PERIOD / 4);
    rst_n        = 1'b0;
    fall_base    = edge_count;
    open_lookups = lookups_open;
    open_insert  = insert_open;
    drop_first   = fall_base + 1;
    drop_last    = fall_base + RESET_ACTS;
    quiet_from   = fall_base + RESET_ACTS;
    quiet        = 1'b1;
    readies_low  = 1'b1;
    rise_base    = -1;
    window_responses = 0;
    dropped_lookups  = 0;
    dropped_inserts  = 0;
    ready_lookup_edge = -1;
    ready_insert_edge = -1;

    // The first access after the reset: a key stored before it, which the
    // sweep removes, and a new insert
    hold_lookup_key       = stored_key[0];
    hold_lookup_hit       = 1'b0;
    hold_lookup_result    = 32'd0;
    hold_lookup_tag       = -1;
    hold_insert_key       = random_key(STREAM_SEQUENCE);
    hold_insert_presented = 1'b0;
    hold_insert_done      = 1'b0;
    mode                  = MODE_HOLD;
  endtask

  // Every lookup and insert still open when the reset acts is dropped
  always @(negedge clk) begin
    if (quiet_from >= 0 && edge_count == quiet_from) begin
      for (int tag = 0; tag < TAGS; tag++)
        if (tag_state[tag] == TAG_OPEN) begin
          tag_state[tag] = TAG_DROPPED;
          lookups_open--;
          dropped_lookups++;
        end
      if (insert_open) begin
        insert_open    = 1'b0;
        insert_dropped = 1'b1;
      end
      if (insert_dropped)
        dropped_inserts++;
    end
  end

  task automatic core_reset_rise();
    rst_n        = 1'b1;
    rise_base    = edge_count;
    stored_count = 0;
  endtask

  // After the sweep the held lookup and insert are taken, the lookup
  // misses, the insert is stored and a lookup of it hits
  task automatic after_core_reset(input string name);
    int     cycles;
    longint lookup_taken;
    longint insert_taken;
    int     new_tag;

    cycles = 0;
    while (!(hold_lookup_tag >= 0 && tag_state[hold_lookup_tag] == TAG_DONE && hold_insert_done)
           && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    readies_low = 1'b0;
    $display("%s: %0d responses at the %0d edges before the reset acted, %0d lookups and %0d insert dropped",
             name, window_responses, RESET_ACTS - 1, dropped_lookups, dropped_inserts);
    lookup_taken = hold_lookup_tag >= 0 ? tag_accept[hold_lookup_tag] - rise_base : -1;
    insert_taken = insert_accept - rise_base;
    $display("%s: readies first high at edges %0d (lookup) and %0d (insert) after rst_n rose", name,
             ready_lookup_edge, ready_insert_edge);
    if (ready_lookup_edge < READY_EDGE_FIRST || ready_lookup_edge > READY_EDGE_LAST
        || ready_insert_edge != ready_lookup_edge)
      fault($sformatf("%s: readies rose at edges %0d and %0d after rst_n, expected one edge of %0d to %0d", name,
                      ready_lookup_edge, ready_insert_edge, READY_EDGE_FIRST, READY_EDGE_LAST));
    if (!(hold_lookup_tag >= 0 && tag_state[hold_lookup_tag] == TAG_DONE) || !hold_insert_done) begin
      fault($sformatf("%s: the first lookup or insert after the reset was not answered", name));
    end else begin
      $display("%s: first lookup taken at edge %0d, answered %0d cycles later, hit %b", name, lookup_taken,
               tag_answer[hold_lookup_tag] - tag_accept[hold_lookup_tag], tag_hit[hold_lookup_tag]);
      $display("%s: first insert taken at edge %0d, ins_done in cycle %0d, stored %0d", name, insert_taken,
               insert_cycles, stored_count);
      if (lookup_taken != ready_lookup_edge + 1 || insert_taken != ready_insert_edge + 1)
        fault($sformatf("%s: the held requests were taken at edges %0d and %0d, not the first edge with ready",
                        name, lookup_taken, insert_taken));
      if (insert_cycles != STORED_DONE || stored_count != 1)
        fault($sformatf("%s: the first insert gave ins_done in cycle %0d (stored %0d), expected cycle %0d", name,
                        insert_cycles, stored_count, STORED_DONE));
    end

    // The new entry hits
    new_tag               = next_tag;
    mode                  = MODE_IDLE;
    lookup_request_key    = hold_insert_key;
    lookup_request_hit    = 1'b1;
    lookup_request_result = insert_result;
    lookup_request        = 1'b1;
    while (lookup_request)
      @(negedge clk);
    wait_idle({name, " lookup of the new entry"});
    if (tag_state[new_tag] != TAG_DONE)
      fault($sformatf("%s: the new entry was not looked up", name));
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  longint fall_base;
  int     open_lookups;
  bit     open_insert;
  longint frame_edge;
  longint frame_edge_second;
  logic [15:0] returned;
  longint unused;
  int     answered_before;

  initial begin
    foreach (tag_state[tag])
      tag_state[tag] = TAG_FREE;

    release_resets();
    wait (lkp_req_ready === 1'b1 && ins_ready === 1'b1);
    $display("Each reset alone in mid-traffic, on the %s", LEVEL);
    $display("");

    // Fill
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      insert_request_key = random_key(STREAM_SEQUENCE);
      insert_request     = 1'b1;
      @(negedge clk);
      while (insert_request || ins_valid || insert_open)
        @(negedge clk);
    end
    $display("%0d entries stored, %0d refused as full", stored_count, inserts_full);

    // ------------------------------------------------------------------------
    // Core reset with frames during it and one in the first ring cycle after
    // ------------------------------------------------------------------------

    register_write("W1", REG_AGE_UNIT, AGE_UNIT_WRITTEN);
    ring_gap();
    register_read("R1", REG_AGE_UNIT, AGE_UNIT_WRITTEN);
    ring_gap();

    mode = MODE_TRAFFIC;
    wait_clk(200);
    wait_busy();
    core_reset_fall(fall_base, open_lookups, open_insert);
    $display("core reset 1: rst_n low after clk edge %0d with %0d lookups and %0d insert in flight", fall_base,
             open_lookups, int'(open_insert));

    // A read during the reset gets status 2 and 0, and a frame for the
    // next node passes unchanged but for its hop count
    repeat (2) @(negedge ring_clk);
    ring_frame(8'd0, RING_READ, REG_AGE_UNIT, 16'h5A5A, frame_edge);
    ring_gap();
    ring_frame(8'd1, RING_WRITE, REG_AGE_UNIT, 16'hBEEF, frame_edge_second);
    check_frame("A", frame_edge, header(8'd0, RING_READ, 2'd2), REG_AGE_UNIT, 16'd0, 1'b0, returned);
    check_frame("E", frame_edge_second, header(8'd0, RING_WRITE, 2'd0), REG_AGE_UNIT, 16'hBEEF, 1'b0,
                returned);
    ring_gap();

    // rst_n rises as the header of C goes onto the ring input, which the
    // next ring edge samples
    @(negedge ring_clk);
    #(RING_PERIOD / 4);
    core_reset_rise();
    ring_in_valid = 1'b1;
    ring_in_data  = header(8'd0, RING_READ, 2'd0);
    frame_edge    = ring_edge + 1;
    ring_word(1'b1, REG_STATUS, unused);
    ring_word(1'b1, 16'd0, unused);
    ring_word(1'b0, 16'd0, unused);
    $display("core reset 1: rst_n high after clk edge %0d, %0d clk cycles low", rise_base, rise_base - fall_base);
    check_frame("C", frame_edge, header(8'd0, RING_READ, 2'd1), REG_STATUS, 16'h0001, 1'b0, returned);
    ring_gap();
    register_read("D", REG_AGE_UNIT, AGE_UNIT_RESET);
    ring_gap();
    register_read("D2", REG_CONTROL, 16'h0000);
    after_core_reset("core reset 1");

    // ------------------------------------------------------------------------
    // Core reset that ends while a ring request is up
    // ------------------------------------------------------------------------

    register_write("W2", REG_AGE_UNIT, AGE_UNIT_WRITTEN);
    ring_gap();
    mode = MODE_TRAFFIC;
    wait_clk(300);
    wait_busy();
    core_reset_fall(fall_base, open_lookups, open_insert);
    $display("core reset 2: rst_n low after clk edge %0d with %0d lookups and %0d insert in flight", fall_base,
             open_lookups, int'(open_insert));

    // B's request rises at its ring edge 4 and the status is chosen at edge
    // 8, so rst_n rising between edges 5 and 6 leaves the request up
    repeat (4) @(negedge ring_clk);
    ring_frame(8'd0, RING_WRITE, REG_AGE_UNIT, 16'h0007, frame_edge);
    wait_ring(frame_edge + 4);
    core_reset_rise();
    $display("core reset 2: rst_n high after clk edge %0d, ring edge %0d, header of B at ring edge %0d", rise_base,
             ring_edge, frame_edge);
    check_frame("B", frame_edge, header(8'd0, RING_WRITE, 2'd2), REG_AGE_UNIT, 16'h0007, 1'b0, returned);
    ring_gap();
    register_read("R2", REG_AGE_UNIT, AGE_UNIT_RESET);
    after_core_reset("core reset 2");

    // ------------------------------------------------------------------------
    // Ring reset during a stream of words, a frame in the first cycle after
    // ------------------------------------------------------------------------

    register_write("W3", REG_AGE_UNIT, AGE_UNIT_WRITTEN);
    ring_gap();
    mode = MODE_TRAFFIC;
    wait_clk(100);
    answered_before = lookups_answered;

    // A frame for the next node that runs on as a stream of words
    ring_word(1'b1, header(8'd1, RING_READ, 2'd0), frame_edge);
    ring_word(1'b1, REG_PATTERN_EN, unused);
    for (int word = 0; word < 20; word++)
      ring_word(1'b1, 16'hA500 | 16'(word), unused);
    #(RING_PERIOD / 4);
    ring_reset_fall();
    fall_base = ring_edge;
    for (int word = 0; word < 6; word++)
      ring_word(1'b1, 16'h5A00 | 16'(word), unused);
    #(RING_PERIOD / 4);
    ring_rst_n    = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = header(8'd0, RING_READ, 2'd0);
    frame_edge_second = ring_edge + 1;
    ring_word(1'b1, REG_AGE_UNIT, unused);
    ring_word(1'b1, 16'd0, unused);
    ring_word(1'b0, 16'd0, unused);
    $display("ring reset 1: ring_rst_n low after ring edge %0d, high after ring edge %0d", fall_base,
             frame_edge_second - 1);

    check_frame("V", frame_edge, header(8'd0, RING_READ, 2'd0), REG_PATTERN_EN, 16'hA500, 1'b0, returned);
    check_frame("G", frame_edge_second, header(8'd0, RING_READ, 2'd1), REG_AGE_UNIT, AGE_UNIT_WRITTEN, 1'b0,
                returned);
    if (!out_valid_log[fall_base + 1] || !out_valid_log[fall_base + 2])
      fault("ring_out_valid fell before the third ring cycle after ring_rst_n went low");
    for (longint cycle = fall_base + 3; cycle < out_cycle(frame_edge_second); cycle++)
      if (out_valid_log[cycle])
        fault($sformatf("ring_out_valid high in ring cycle %0d, %0d after ring_rst_n went low", cycle,
                        cycle - fall_base));
    if (out_valid_log[out_cycle(frame_edge_second) + 3])
      fault("a word followed frame G out of the node");
    ring_gap();
    if (lookups_answered == answered_before)
      fault("no lookup was answered while the ring was reset");

    // ------------------------------------------------------------------------
    // Ring reset while an access is passed to the clk domain
    // ------------------------------------------------------------------------

    ring_frame(8'd0, RING_WRITE, REG_MASK1_0, 16'h1234, frame_edge);
    wait_ring(frame_edge + 4);
    ring_reset_fall();
    fall_base = ring_edge;
    repeat (5) @(negedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    $display("ring reset 2: ring_rst_n low after ring edge %0d, header of the write at ring edge %0d", fall_base,
             frame_edge);
    for (longint cycle = fall_base + 3; cycle < fall_base + 12; cycle++)
      if (cycle < LOG_CYCLES && out_valid_log[cycle])
        fault($sformatf("ring_out_valid high in ring cycle %0d during ring reset 2", cycle));
    ring_gap();
    ring_frame(8'd0, RING_READ, REG_MASK1_0, 16'd0, frame_edge);
    check_frame("M", frame_edge, header(8'd0, RING_READ, 2'd1), REG_MASK1_0, 16'd0, 1'b1, returned);
    if (returned !== MASK_RESET && returned !== 16'h1234)
      fault($sformatf("MASK1_0 reads %h after the write in flight, expected %h or 1234", returned, MASK_RESET));
    if (returned === 16'h1234)
      $display("ring reset 2: the write in flight was performed");
    else
      $display("ring reset 2: the write in flight was not performed");
    ring_gap();
    register_read("R3", REG_AGE_UNIT, AGE_UNIT_WRITTEN);
    wait_idle("ring resets");

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    $display("");
    $display("%0d lookups answered, %0d inserts done, %0d refused as full, %0d entries in the model at the end",
             lookups_answered, inserts_done, inserts_full, stored_count);
    $display("%0d clk samples judged during core resets and sweeps, %0d unknown samples", outputs_judged,
             unknown_samples);
    if (failures == 0) begin
      $display("SIM RESET TRAFFIC PASS: core reset and ring reset each alone in traffic, first access after each");
      $finish;
    end else begin
      $display("SIM RESET TRAFFIC FAIL: %0d faults", failures);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(64'd60_000 * CLK_PERIOD);
    $display("SIM RESET TRAFFIC FAIL: watchdog");
    $fatal(1);
  end

endmodule
