// Inbound ESP anti-replay and commit engine.
module rpl_engine #(
  parameter int BYPASS_ENTRIES = 2
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // parser descriptors
  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [127:0] pd_data,

  // dispatch
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [127:0] dsp_data,

  // lane results
  input  logic         lr0_valid,
  input  logic [47:0]  lr0_data,
  input  logic         lr1_valid,
  input  logic [47:0]  lr1_data,
  input  logic         lr2_valid,
  input  logic [47:0]  lr2_data,
  input  logic         lr3_valid,
  input  logic [47:0]  lr3_data,
  input  logic         lr4_valid,
  input  logic [47:0]  lr4_data,
  input  logic         lr5_valid,
  input  logic [47:0]  lr5_data,
  input  logic         lr6_valid,
  input  logic [47:0]  lr6_data,
  input  logic         lr7_valid,
  input  logic [47:0]  lr7_data,

  // commit descriptors
  output logic         cd_valid,
  input  logic         cd_ready,
  output logic [127:0] cd_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst;
  logic reg_rst;

  rpl_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  rpl_reset_sync u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign reg_rst  = ~reg_rst_n_sync;

  // INTERCONNECT
  logic             write_slot;
  logic             sweep_done;
  logic             traffic_enable;
  logic             pre_read;
  logic [8:0]       pre_sa;
  logic [511:0]     pre_window;
  logic [63:0]      pre_top;
  logic             cmt_read;
  logic [8:0]       cmt_sa;
  logic [511:0]     cmt_window;
  logic [63:0]      cmt_top;
  logic             store_write;
  logic [8:0]       store_write_sa;
  logic [511:0]     store_write_window;
  logic [63:0]      store_write_top;
  logic             alloc;
  logic [7:0][40:0] alloc_key;
  logic             alloc_flush;
  logic [6:0]       alloc_tag;
  logic             rob_full;
  logic             pending_hit;
  logic             verdict;
  logic [6:0]       verdict_tag;
  logic             verdict_pass;
  logic [2:0]       verdict_code;
  logic             desc_write;
  logic [6:0]       desc_tag;
  logic [127:0]     desc_data;
  logic [7:0][15:0] lane_decode;
  logic [7:0]       lane_waiting;
  logic [7:0][39:0] lane_echo;
  logic [7:0]       result_write;
  logic [7:0][6:0]  result_tag;
  logic [7:0]       result_pass;
  logic [7:0]       result_conflict;
  logic             result_error;
  logic             result_clash;
  logic             head_valid;
  logic             head_done;
  logic [2:0]       head_code;
  logic             head_flush;
  logic [8:0]       head_sa;
  logic [31:0]      head_seq;
  logic             head_start;
  logic [127:0]     head_desc;
  logic             retire;
  logic             init_req;
  logic [8:0]       init_sa;
  logic             init_start;
  logic             init_window;
  logic             init_done;
  logic             count_drop;
  logic             count_replay;

  // PRE-CHECK
  rpl_precheck u_precheck (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .traffic_on   (sweep_done & traffic_enable),
    .pd_valid     (pd_valid),
    .pd_ready     (pd_ready),
    .pd_data      (pd_data),
    .dsp_valid    (dsp_valid),
    .dsp_ready    (dsp_ready),
    .dsp_data     (dsp_data),
    .store_read   (pre_read),
    .store_read_sa(pre_sa),
    .store_window (pre_window),
    .store_top    (pre_top),
    .alloc        (alloc),
    .alloc_key    (alloc_key),
    .alloc_flush  (alloc_flush),
    .alloc_tag    (alloc_tag),
    .rob_full     (rob_full),
    .pending_hit  (pending_hit),
    .verdict      (verdict),
    .verdict_tag  (verdict_tag),
    .verdict_pass (verdict_pass),
    .verdict_code (verdict_code),
    .desc_write   (desc_write),
    .desc_tag     (desc_tag),
    .desc_data    (desc_data),
    .init_start   (init_start),
    .init_window  (init_window),
    .init_sa      (init_sa)
  );

  // REORDER BUFFER
  rpl_rob u_rob (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .write_slot     (write_slot),
    .alloc          (alloc),
    .alloc_key      (alloc_key),
    .alloc_flush    (alloc_flush),
    .alloc_tag      (alloc_tag),
    .full           (rob_full),
    .pending_hit    (pending_hit),
    .verdict        (verdict),
    .verdict_tag    (verdict_tag),
    .verdict_pass   (verdict_pass),
    .verdict_code   (verdict_code),
    .desc_write     (desc_write),
    .desc_tag       (desc_tag),
    .desc_data      (desc_data),
    .lane_decode    (lane_decode),
    .lane_waiting   (lane_waiting),
    .lane_echo      (lane_echo),
    .result_write   (result_write),
    .result_tag     (result_tag),
    .result_pass    (result_pass),
    .result_conflict(result_conflict),
    .flush          (init_start),
    .flush_sa       (init_sa),
    .head_valid     (head_valid),
    .head_done      (head_done),
    .head_code      (head_code),
    .head_flush     (head_flush),
    .head_sa        (head_sa),
    .head_seq       (head_seq),
    .head_start     (head_start),
    .head_desc      (head_desc),
    .retire         (retire)
  );

  // LANE RESULTS
  rpl_result_ingress u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_valid     ({lr7_valid, lr6_valid, lr5_valid, lr4_valid, lr3_valid, lr2_valid, lr1_valid, lr0_valid}),
    .lane_data      ({lr7_data, lr6_data, lr5_data, lr4_data, lr3_data, lr2_data, lr1_data, lr0_data}),
    .lane_decode    (lane_decode),
    .lane_waiting   (lane_waiting),
    .lane_echo      (lane_echo),
    .result_write   (result_write),
    .result_tag     (result_tag),
    .result_pass    (result_pass),
    .result_conflict(result_conflict),
    .result_error   (result_error),
    .result_clash   (result_clash)
  );

  // COMMIT
  rpl_commit #(
    .BYPASS_ENTRIES(BYPASS_ENTRIES)
  ) u_commit (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .write_slot        (write_slot),
    .sweep_done        (sweep_done),
    .head_valid        (head_valid),
    .head_done         (head_done),
    .head_code         (head_code),
    .head_flush        (head_flush),
    .head_sa           (head_sa),
    .head_seq          (head_seq),
    .head_start        (head_start),
    .head_desc         (head_desc),
    .retire            (retire),
    .store_read        (cmt_read),
    .store_read_sa     (cmt_sa),
    .store_window      (cmt_window),
    .store_top         (cmt_top),
    .store_write       (store_write),
    .store_write_sa    (store_write_sa),
    .store_write_window(store_write_window),
    .store_write_top   (store_write_top),
    .init_req          (init_req),
    .init_sa           (init_sa),
    .init_start        (init_start),
    .init_window       (init_window),
    .init_done         (init_done),
    .cd_valid          (cd_valid),
    .cd_ready          (cd_ready),
    .cd_data           (cd_data),
    .count_drop        (count_drop),
    .count_replay      (count_replay)
  );

  // WINDOW STORE
  rpl_window_store u_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .write_slot  (write_slot),
    .sweep_done  (sweep_done),
    .pre_read    (pre_read),
    .pre_sa      (pre_sa),
    .pre_window  (pre_window),
    .pre_top     (pre_top),
    .cmt_read    (cmt_read),
    .cmt_sa      (cmt_sa),
    .cmt_window  (cmt_window),
    .cmt_top     (cmt_top),
    .write       (store_write),
    .write_sa    (store_write_sa),
    .write_window(store_write_window),
    .write_top   (store_write_top)
  );

  // REGISTER PORT
  rpl_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sweep_done    (sweep_done),
    .result_error  (result_error),
    .result_clash  (result_clash),
    .count_drop    (count_drop),
    .count_replay  (count_replay),
    .init_done     (init_done),
    .traffic_enable(traffic_enable),
    .init_req      (init_req),
    .init_sa       (init_sa)
  );

endmodule
