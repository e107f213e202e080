// ============================================================================
// exm_bench_ring.svh : register access frames over the ring
// ============================================================================

localparam int RING_HEADER_GAP = 16;
localparam int ALIGN_PHASE     = 300;

function automatic longint edge_time(input longint edge_number);
  return CLK_LOW + (edge_number - 1) * CLK_PERIOD;
endfunction

logic [15:0] returned_words [$];
logic        output_before = 1'b0;
longint      last_header_edge = -100;
int          header_gap;

always @(posedge ring_clk) begin
  if (ring_out_valid === 1'b1 && output_before !== 1'b1)
    returned_words.delete();
  if (ring_out_valid === 1'b1)
    returned_words.push_back(ring_out_data);
  output_before = ring_out_valid;
end

// Sends one frame and waits for it to come back. With align_edge at 0 or
// above, the node samples the header ALIGN_PHASE after that clk edge.
task automatic ring_frame(input logic [1:0] operation, input logic [15:0] address, input logic [15:0] data,
                          input longint align_edge, output logic [1:0] status, output logic [15:0] value);
  longint sample_time;
  longint header_edge;
  @(negedge ring_clk);
  while (ring_edge + 1 - last_header_edge < RING_HEADER_GAP)
    @(negedge ring_clk);

  if (align_edge >= 0) begin
    sample_time = edge_time(align_edge) + ALIGN_PHASE;
    while ($time + RING_PERIOD / 2 + 2 * RING_PERIOD <= sample_time)
      @(negedge ring_clk);
    if (sample_time - RING_PERIOD < $time + RING_PERIOD / 2)
      fail($sformatf("bench: header for edge %0d asked for too late", align_edge));
    ring_resume = sample_time - RING_PERIOD;
  end

  // Header, address and data on three edges, then idle
  @(posedge ring_clk);
  ring_in_valid <= 1'b1;
  ring_in_data  <= {8'h00, operation, 2'd0, 4'h0};
  @(posedge ring_clk);
  header_edge = ring_edge;
  header_gap = int'(header_edge - last_header_edge);
  if (header_edge - last_header_edge < RING_HEADER_GAP)
    fail($sformatf("bench: headers %0d ring cycles apart", header_edge - last_header_edge));
  last_header_edge = header_edge;
  if (align_edge >= 0 && $time != sample_time)
    fail($sformatf("bench: header sampled at %0d ps, meant %0d ps", $time, sample_time));
  ring_in_data  <= address;
  @(posedge ring_clk);
  ring_in_data  <= data;
  @(posedge ring_clk);
  ring_in_valid <= 1'b0;
  ring_in_data  <= '0;

  while (ring_edge < header_edge + 14)
    @(posedge ring_clk);
  if (returned_words.size() != 3) begin
    fail($sformatf("ring frame to %h came back with %0d words", address, returned_words.size()));
    status = 2'd0;
    value  = '0;
  end else begin
    logic [15:0] header_word;
    header_word = returned_words[0];
    status = header_word[5:4];
    value  = returned_words[2];
  end
endtask

task automatic reg_write(input logic [15:0] address, input logic [15:0] data);
  logic [1:0]  status;
  logic [15:0] value;
  ring_frame(2'd1, address, data, -1, status, value);
  if (status !== 2'd1)
    fail($sformatf("write of %h to %h: status %0d", data, address, status));
endtask

task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
  logic [1:0] status;
  ring_frame(2'd0, address, 16'h0000, -1, status, value);
  if (status !== 2'd1)
    fail($sformatf("read of %h: status %0d", address, status));
endtask
