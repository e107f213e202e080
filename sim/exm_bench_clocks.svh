// ============================================================================
// exm_bench_clocks.svh : clk, ring_clk, edge counts and reset release
// ============================================================================

localparam int CLK_PERIOD   = 941;
localparam int CLK_LOW      = CLK_PERIOD - CLK_PERIOD / 2;
localparam int RING_PERIOD  = 5000;
localparam int CORE_RESET_CYCLES = 5;
localparam int RING_RESET_CYCLES = 4;

// The odd period of clk is split 471 ps low and 470 ps high. Edge n of clk
// (n from 1) is at CLK_LOW + (n - 1) * CLK_PERIOD.
initial begin
  forever begin
    clk = 1'b0;
    #(CLK_LOW);
    clk = 1'b1;
    #(CLK_PERIOD / 2);
  end
end

// The ring clock starts with an offset, since it is asynchronous to clk. It
// is held low until ring_resume when a bench must have a header sampled at a
// chosen phase of clk, and a held cycle is only longer than 5 ns.
longint ring_resume = 0;

initial begin
  #1300;
  forever begin
    #(RING_PERIOD / 2);
    if (ring_resume > $time)
      #(ring_resume - $time);
    ring_clk = 1'b1;
    #(RING_PERIOD / 2);
    ring_clk = 1'b0;
  end
end

// Both counts are read at falling edges, where a register loaded at edge n
// is seen with the count at n
longint edge_count = 0;
longint ring_edge  = 0;

always @(posedge clk)
  edge_count++;

always @(posedge ring_clk)
  ring_edge++;

// Releases each reset a quarter period after its minimum length
task automatic release_resets();
  fork
    begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD / 4) rst_n = 1'b1;
    end
    begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      #(RING_PERIOD / 4) ring_rst_n = 1'b1;
    end
  join
endtask
