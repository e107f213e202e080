// ============================================================================
// exm_core_scanner.sv : aging scanner and scrub writes
// ============================================================================

module exm_core_scanner
  import exm_pkg::WAYS;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [31:0]          cfg_scan_interval,
  input  logic                 stop,

  // Arbiter
  output logic                 read_request,
  output logic                 read_urgent,
  input  logic                 read_grant,
  output logic [7:0]           position_bucket,
  output logic [2:0]           position_way,

  // Operand for the issue register
  output logic [127:0]         write_word,

  // Merge of the scanner read
  input  logic                 c_scan_read,
  input  logic                 merge_locked,
  input  logic                 lock_full,
  input  logic [3:0][WAYS-1:0] c_valid,
  input  logic [3:0][WAYS-1:0] c_corrected,
  input  logic [3:0][WAYS-1:0] c_uncorrectable,
  input  logic [3:0][127:0]    c_rdata,
  input  logic [3:0]           c_expired,
  output logic                 take,
  output logic [1:0]           take_bank,

  output logic                 ev_expired
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FLIGHT  = 2'd2;

  logic [1:0] state;

  // --------------------------------------------------------------------------
  // Interval timer
  // --------------------------------------------------------------------------

  // The timer runs while a read is in flight, so one read starts every
  // interval unless a read takes longer than that
  logic [31:0] timer;
  logic        due;
  logic        expire;

  assign expire = cfg_scan_interval != 32'd0 && !stop && timer + 32'd1 >= cfg_scan_interval;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 32'd0;
      due   <= 1'b0;
    end else begin
      if (expire)
        timer <= 32'd0;
      else if (cfg_scan_interval != 32'd0 && !stop)
        timer <= timer + 32'd1;
      if (expire)
        due <= 1'b1;
      else if (state == IDLE && !stop)
        due <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------

  logic [4*WAYS-1:0] valid_bits;
  logic [4*WAYS-1:0] corrected_bits;
  logic [4*WAYS-1:0] uncorrectable_bits;
  logic [511:0]      rdata_bits;

  assign valid_bits         = c_valid;
  assign corrected_bits     = c_corrected;
  assign uncorrectable_bits = c_uncorrectable;
  assign rdata_bits         = c_rdata;

  logic [3:0] way_valid;
  logic [3:0] way_corrected;
  logic [3:0] way_uncorrectable;
  logic [3:0] expired;
  logic [3:0] needs_write;
  logic       any_needs;
  logic       retry;

  // A scan read reports flags only for the way it reads
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      way_valid[bank]         = |valid_bits[bank * WAYS +: WAYS];
      way_corrected[bank]     = |corrected_bits[bank * WAYS +: WAYS];
      way_uncorrectable[bank] = |uncorrectable_bits[bank * WAYS +: WAYS];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      expired[bank]     = way_valid[bank] && c_expired[bank];
      needs_write[bank] = expired[bank] || way_corrected[bank] || way_uncorrectable[bank];
    end
  end

  assign any_needs = |needs_write;

  // Lowest bank that needs a write
  logic [3:0]   take_select;
  logic [127:0] take_word;

  always_comb begin
    take_select = 4'd0;
    take_bank   = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (needs_write[bank]) begin
        take_select = 4'd0;
        take_select[bank] = 1'b1;
        take_bank = 2'(bank);
      end
    end
  end

  // Expired entries and double errors are replaced by the invalid word
  always_comb begin
    take_word = 128'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (take_select[bank] && !expired[bank] && !way_uncorrectable[bank])
        take_word = take_word | rdata_bits[bank * 128 +: 128];
    end
  end

  assign retry = merge_locked || (any_needs && lock_full);
  assign take  = c_scan_read && !retry && any_needs;

  always_ff @(posedge clk) begin
    if (take)
      write_word <= take_word;
  end

  // --------------------------------------------------------------------------
  // Position and control
  // --------------------------------------------------------------------------

  logic       advance;
  logic [3:0] wait_count;

  assign advance = c_scan_read && !retry && !any_needs;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      position_bucket <= 8'd0;
      position_way    <= 3'd0;
      wait_count      <= 4'd0;
      ev_expired      <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (due && !stop)
            state <= PENDING;
        PENDING:
          if (read_grant)
            state <= FLIGHT;
        default:
          if (c_scan_read)
            state <= advance ? IDLE : PENDING;
      endcase
      if (advance) begin
        if (position_way == 3'(WAYS - 1)) begin
          position_way    <= 3'd0;
          position_bucket <= position_bucket + 8'd1;
        end else begin
          position_way <= position_way + 3'd1;
        end
      end
      if (state != PENDING || read_grant)
        wait_count <= 4'd0;
      else if (!wait_count[3] && !stop)
        wait_count <= wait_count + 4'd1;
      ev_expired <= take && expired[take_bank];
    end
  end

  assign read_request = state == PENDING && !stop;
  assign read_urgent  = wait_count[3];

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

  a_scan_read_in_flight: assert property (@(posedge clk)
    !reset_seen || rst || !c_scan_read || state == FLIGHT);
  a_grant_when_requested: assert property (@(posedge clk)
    !reset_seen || rst || !read_grant || read_request);

endmodule
