// ============================================================================
// exm_bench_ports.svh : exm instance and its port signals
// ============================================================================

logic                clk;
logic                ring_clk = 1'b0;
logic                rst_n = 1'b0;
logic                ring_rst_n = 1'b0;
logic                scan_en = 1'b0;
logic [20:0]         scan_in = '0;
logic [20:0]         scan_out;
logic                lkp_req_valid = 1'b0;
logic                lkp_req_ready;
logic [KEY_W-1:0]    lkp_req_key = '0;
logic [TAG_W-1:0]    lkp_req_tag = '0;
logic                lkp_rsp_valid;
logic [TAG_W-1:0]    lkp_rsp_tag;
logic                lkp_rsp_hit;
logic [2:0]          lkp_rsp_pattern;
logic [RESULT_W-1:0] lkp_rsp_result;
logic                ins_valid = 1'b0;
logic                ins_ready;
logic [INSERT_W-1:0] ins_data = '0;
logic                ins_done;
logic                ins_full;
logic                age_tick = 1'b0;
logic                ring_in_valid = 1'b0;
logic [15:0]         ring_in_data = '0;
logic                ring_out_valid;
logic [15:0]         ring_out_data;

exm dut (.*);
