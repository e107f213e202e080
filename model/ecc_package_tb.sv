// ============================================================================
// ecc_package_tb.sv : prints exm_pkg check bits for the model
// ============================================================================

module ecc_package_tb;
  import exm_pkg::*;

  logic [119:0] way_data;
  logic [31:0]  result_data;
  int           seed;

  initial begin
    seed = 7;

    // way words
    for (int count = 0; count < 200; count++) begin
      way_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      if (count < 120)
        way_data = 120'(1) << count;
      $display("WAY %030h %02h", way_data, way_check(way_data));
    end

    // result words
    for (int count = 0; count < 100; count++) begin
      result_data = $random(seed);
      if (count < 32)
        result_data = 32'(1) << count;
      $display("RESULT %08h %02h", result_data, result_check(result_data));
    end

    // position maps
    for (int position = 0; position < 128; position++)
      $display("WAYPOS %0d %0d", position, way_position_bit(position));
    for (int position = 0; position < 64; position++)
      $display("RESPOS %0d %0d", position, result_position_bit(position));
    $finish(0);
  end
endmodule
