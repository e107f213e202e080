// ============================================================================
// exm_bench_drivers.svh : fault count, lookup and insert drivers
// ============================================================================

int failures = 0;

function automatic void fail(input string message);
  $display("FAIL: %s", message);
  failures++;
endfunction

// Lookups queue up with their tags and are presented back to back
logic [KEY_W-1:0] lookup_keys [$];
logic [TAG_W-1:0] lookup_tags [$];
logic [TAG_W-1:0] next_tag = '0;
int               responses = 0;
int               response_hits = 0;
logic             last_hit;
logic [2:0]       last_pattern;
logic [31:0]      last_result;

always @(posedge clk) begin
  if (lkp_req_valid && lkp_req_ready) begin
    void'(lookup_keys.pop_front());
    void'(lookup_tags.pop_front());
  end
  if (lookup_keys.size() > 0) begin
    lkp_req_valid <= 1'b1;
    lkp_req_key   <= lookup_keys[0];
    lkp_req_tag   <= lookup_tags[0];
  end else begin
    lkp_req_valid <= 1'b0;
  end
  if (lkp_rsp_valid === 1'b1) begin
    responses++;
    response_hits += int'(lkp_rsp_hit === 1'b1);
    last_hit     = lkp_rsp_hit;
    last_pattern = lkp_rsp_pattern;
    last_result  = lkp_rsp_result;
  end
end

task automatic push_lookup(input logic [KEY_W-1:0] key);
  lookup_keys.push_back(key);
  lookup_tags.push_back(next_tag);
  next_tag++;
endtask

task automatic wait_responses(input int count);
  for (int cycle = 0; cycle < WAIT_LIMIT && responses < count; cycle++)
    @(negedge clk);
  if (responses < count)
    fail($sformatf("%0d of %0d lookups answered", responses, count));
endtask

task automatic lookup_one(input logic [KEY_W-1:0] key, output logic hit, output logic [2:0] pattern,
                          output logic [31:0] result);
  int answered;
  answered = responses;
  push_lookup(key);
  wait_responses(answered + 1);
  hit     = last_hit;
  pattern = last_pattern;
  result  = last_result;
endtask

// Returns in the cycle of ins_done, where ins_full is still valid, or with
// done low after WAIT_LIMIT cycles
task automatic insert_entry(input logic [KEY_W-1:0] key, input logic [31:0] result, input logic [2:0] pattern,
                            input logic one_shot, input logic [7:0] lifetime, output bit done);
  @(negedge clk);
  ins_data  = {key, result, pattern, one_shot, lifetime};
  ins_valid = 1'b1;
  do
    @(posedge clk);
  while (ins_ready !== 1'b1);
  @(negedge clk);
  ins_valid = 1'b0;
  for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
    if (ins_done === 1'b1) begin
      done = 1'b1;
      return;
    end
    @(negedge clk);
  end
  fail($sformatf("insert of %h gave no ins_done", key));
  done = 1'b0;
endtask
