// ============================================================================
// exm_core_queue.sv : queue of sixteen context numbers
// ============================================================================

module exm_core_queue #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entry         [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;

  assign head_valid = write_pointer != read_pointer;
  assign head_data  = entry[read_pointer[3:0]];

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer[3:0]] <= push_data;
  end

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  // Each context is queued at most once, so sixteen places never overflow
  a_no_overflow: assert property (@(posedge clk)
    !reset_seen || rst || !push || pop || (write_pointer - read_pointer) != 5'd16);
  a_no_underflow: assert property (@(posedge clk)
    !reset_seen || rst || !pop || head_valid);

endmodule
