// Commit pipeline that re-tests, slides and writes back the window at the reorder buffer head.
module rpl_commit
  import rpl_pkg::*;
#(
  parameter int BYPASS_ENTRIES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         sweep_done,

  // reorder buffer head
  input  logic         head_valid,
  input  logic         head_done,
  input  logic [2:0]   head_code,
  input  logic         head_flush,
  input  logic [8:0]   head_sa,
  input  logic [31:0]  head_seq,
  output logic         head_start,
  input  logic [127:0] head_desc,
  output logic         retire,

  // commit copy of the window store
  output logic         store_read,
  output logic [8:0]   store_read_sa,
  input  logic [511:0] store_window,
  input  logic [63:0]  store_top,
  output logic         store_write,
  output logic [8:0]   store_write_sa,
  output logic [511:0] store_write_window,
  output logic [63:0]  store_write_top,

  // SA init
  input  logic         init_req,
  input  logic [8:0]   init_sa,
  output logic         init_start,
  output logic         init_window,
  output logic         init_done,

  // release
  output logic         cd_valid,
  input  logic         cd_ready,
  output logic [127:0] cd_data,
  output logic         count_drop,
  output logic         count_replay
);

  localparam int ENTRIES     = BYPASS_ENTRIES;
  localparam int ENTRY_BITS  = (ENTRIES > 2) ? 2 : 1;
  localparam int WRITE_STAGE = (ENTRIES > 1) ? 2 * ENTRIES + 1 : 5;
  localparam int SLOTS       = (WRITE_STAGE + 1) / 2;
  localparam int SLOT_BITS   = (SLOTS > 4) ? 3 : 2;

  localparam logic [ENTRY_BITS-1:0] ENTRY_LAST = ENTRY_BITS'(ENTRIES - 1);
  localparam logic [SLOT_BITS-1:0]  SLOT_LAST  = SLOT_BITS'(SLOTS - 1);
  localparam logic [SLOT_BITS:0]    SLOT_LIMIT = (SLOT_BITS + 1)'(SLOTS);

  // C0 ADMISSION
  logic                  init_busy;
  logic                  init_waiting;
  logic                  fill_ready;
  logic                  head_fills;
  logic                  fill_start;
  logic                  c0_start;
  logic [ENTRY_BITS-1:0] fill_next;
  logic [SLOT_BITS-1:0]  slot_tail;
  logic [SLOT_BITS-1:0]  slot_head;
  logic [SLOT_BITS:0]    slot_count;
  logic                  c1_valid;
  logic                  c2_valid;
  logic                  c3_valid;

  assign head_fills   = (head_code == DISP_PASS) & ~head_flush;
  assign init_waiting = init_req & ~init_busy & sweep_done;
  assign init_start   = ~write_slot & init_waiting & fill_ready;
  assign head_start   = ~write_slot & ~init_waiting & head_valid & head_done & (slot_count != SLOT_LIMIT) & (fill_ready | ~head_fills);
  assign fill_start   = init_start | (head_start & head_fills);
  assign c0_start     = init_start | head_start;
  assign init_window  = init_start | init_busy;

  assign store_read    = head_start & head_fills;
  assign store_read_sa = head_sa;

  // A filling commit may start only if the bypass entry that its C3 fills is no
  // longer needed. With two or more entries round robin guarantees it at one
  // commit every two cycles. With one entry fills are spaced four cycles apart.
  if (ENTRIES == 1) begin : g_fill_spacing
    logic [1:0] fill_hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_hold <= 2'd0;
      end else begin
        fill_hold <= fill_start ? 2'd3 : fill_hold - 2'(fill_hold != 2'd0);
      end
    end

    assign fill_ready = (fill_hold == 2'd0);
  end else begin : g_fill_free
    assign fill_ready = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      fill_next <= '0;
      c1_valid  <= 1'b0;
      c2_valid  <= 1'b0;
      c3_valid  <= 1'b0;
    end else begin
      c1_valid <= c0_start;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      init_busy <= init_start | (init_busy & ~init_done);
      if (fill_start) begin
        fill_next <= (fill_next == ENTRY_LAST) ? '0 : fill_next + 1'b1;
      end
    end
  end

  // C1 CONTROL
  logic                  c1_clk;
  logic                  c1_init;
  logic                  c1_fill;
  logic [8:0]            c1_sa;
  logic [31:0]           c1_seq;
  logic [2:0]            c1_disp;
  logic [SLOT_BITS-1:0]  c1_slot;
  logic [ENTRY_BITS-1:0] c1_entry;

  rpl_clock_gate u_c1_gate (
    .clk        (clk),
    .enable     (c0_start),
    .test_enable(scan_en),
    .gated_clk  (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_init  <= init_start;
    c1_fill  <= fill_start;
    c1_sa    <= init_start ? init_sa : head_sa;
    c1_seq   <= head_seq;
    c1_disp  <= head_flush ? DISP_SA_INIT : head_code;
    c1_slot  <= slot_tail;
    c1_entry <= fill_next;
  end

  // C1 GATHER
  logic [86:0]           desc_handle;
  logic [31:0]           desc_esn_high;
  logic [8:0]            desc_sa;
  logic                  c2_control_clk;
  logic                  c2_data_clk;
  logic                  c2_init;
  logic                  c2_fill;
  logic [8:0]            c2_sa;
  logic [2:0]            c2_disp;
  logic [SLOT_BITS-1:0]  c2_slot;
  logic [ENTRY_BITS-1:0] c2_entry;
  logic [511:0]          c2_window;
  logic [63:0]           c2_top;
  logic [63:0]           c2_esn;

  assign desc_handle   = head_desc[DESC_HANDLE_MSB:0];
  assign desc_esn_high = head_desc[DESC_ESN_HIGH_MSB:DESC_ESN_HIGH_LSB];
  assign desc_sa       = head_desc[DESC_SA_MSB:DESC_SA_LSB];

  rpl_clock_gate u_c2_control_gate (
    .clk        (clk),
    .enable     (c1_valid),
    .test_enable(scan_en),
    .gated_clk  (c2_control_clk)
  );

  rpl_clock_gate u_c2_data_gate (
    .clk        (clk),
    .enable     (c1_valid & c1_fill & ~c1_init),
    .test_enable(scan_en),
    .gated_clk  (c2_data_clk)
  );

  always_ff @(posedge c2_control_clk) begin
    c2_init  <= c1_init;
    c2_fill  <= c1_fill;
    c2_sa    <= c1_sa;
    c2_disp  <= c1_disp;
    c2_slot  <= c1_slot;
    c2_entry <= c1_entry;
  end

  always_ff @(posedge c2_data_clk) begin
    c2_window <= store_window;
    c2_top    <= store_top;
    c2_esn    <= {desc_esn_high, c1_seq};
  end

  // C2 NEWEST WINDOW
  logic [ENTRIES-1:0]         bypass_valid;
  logic [ENTRIES-1:0][8:0]    bypass_sa;
  logic [ENTRIES-1:0][511:0]  bypass_window;
  logic [ENTRIES-1:0][63:0]   bypass_top;
  logic [3:0][ENTRIES-1:0]    c2_hit_slice;
  logic [3:0]                 c2_gathered_slice;
  logic [ENTRIES-1:0]         c2_hit_top;
  logic                       c2_gathered_top;
  logic [511:0]               newest_window;
  logic [63:0]                newest_top;

  // The hits come registered from C1, one copy for each 128-bit slice and
  // one for the top, so the select fans out from flops.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      newest_window[128*s +: 128] = {128{c2_gathered_slice[s]}} & c2_window[128*s +: 128];
      for (int i = 0; i < ENTRIES; i++) begin
        newest_window[128*s +: 128] = newest_window[128*s +: 128] | ({128{c2_hit_slice[s][i]}} & bypass_window[i][128*s +: 128]);
      end
    end
    newest_top = {64{c2_gathered_top}} & c2_top;
    for (int i = 0; i < ENTRIES; i++) begin
      newest_top = newest_top | ({64{c2_hit_top[i]}} & bypass_top[i]);
    end
  end

  // C2 AUTHORITATIVE TEST
  logic [ENTRIES:0][63:0] candidate_top;
  logic [ENTRIES:0]       candidate_hit;
  logic [ENTRIES:0]       candidate_ahead;
  logic [ENTRIES:0]       candidate_far;
  logic [ENTRIES:0]       candidate_old;
  logic [ENTRIES:0][8:0]  candidate_low;
  logic                   ahead;
  logic                   far;
  logic                   too_old;
  logic [8:0]             delta_low;
  logic [8:0]             shift_amount;
  logic [8:0]             offset;

  assign candidate_top[0] = c2_top;
  assign candidate_hit[0] = c2_gathered_top;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
    assign candidate_top[i+1] = bypass_top[i];
    assign candidate_hit[i+1] = c2_hit_top[i];
  end

  // The ESN is compared with every candidate top at once (the gathered one and
  // each bypass entry's), and the registered hit picks the result, so the
  // 64-bit select stays out of the delta. delta[64] is the borrow, set when
  // the ESN lies below the top.
  for (genvar k = 0; k <= ENTRIES; k++) begin : g_delta
    logic [64:0] delta;

    assign delta              = {1'b0, c2_esn} - {1'b0, candidate_top[k]};
    assign candidate_ahead[k] = ~delta[64] & (delta[63:0] != 64'd0);
    assign candidate_far[k]   = ~delta[64] & (delta[63:9] != 55'd0);
    assign candidate_old[k]   = delta[64] & ~((&delta[63:9]) & (delta[8:0] != 9'd0));
    assign candidate_low[k]   = delta[8:0];
  end

  always_comb begin
    ahead     = 1'b0;
    far       = 1'b0;
    too_old   = 1'b0;
    delta_low = 9'd0;
    for (int k = 0; k <= ENTRIES; k++) begin
      ahead     = ahead | (candidate_hit[k] & candidate_ahead[k]);
      far       = far | (candidate_hit[k] & candidate_far[k]);
      too_old   = too_old | (candidate_hit[k] & candidate_old[k]);
      delta_low = delta_low | ({9{candidate_hit[k]}} & candidate_low[k]);
    end
  end

  assign shift_amount = ahead ? delta_low : 9'd0;
  assign offset       = 9'd0 - delta_low;

  // C2 TO C3
  logic                  c3_control_clk;
  logic                  c3_data_clk;
  logic                  c3_init;
  logic                  c3_fill;
  logic [8:0]            c3_sa;
  logic [2:0]            c3_disp;
  logic [SLOT_BITS-1:0]  c3_slot;
  logic [ENTRY_BITS-1:0] c3_entry;
  logic [63:0]           c3_top;
  logic                  c3_clear;
  logic                  c3_set;
  logic [8:0]            c3_set_index;
  logic                  c3_test;
  logic                  c3_late;
  logic [511:0]          middle_window;
  logic [511:0]          shifted_window;

  rpl_window_shift u_shift (
    .clk    (clk),
    .scan_en(scan_en),
    .advance(c2_valid & c2_fill & ~c2_init),
    .window (newest_window),
    .amount (shift_amount),
    .middle (middle_window),
    .shifted(shifted_window)
  );

  rpl_clock_gate u_c3_control_gate (
    .clk        (clk),
    .enable     (c2_valid),
    .test_enable(scan_en),
    .gated_clk  (c3_control_clk)
  );

  rpl_clock_gate u_c3_data_gate (
    .clk        (clk),
    .enable     (c2_valid & c2_fill),
    .test_enable(scan_en),
    .gated_clk  (c3_data_clk)
  );

  always_ff @(posedge c3_control_clk) begin
    c3_init  <= c2_init;
    c3_fill  <= c2_fill;
    c3_sa    <= c2_sa;
    c3_disp  <= c2_disp;
    c3_slot  <= c2_slot;
    c3_entry <= c2_entry;
  end

  // an SA init leaves a zero window and top
  always_ff @(posedge c3_data_clk) begin
    c3_top       <= c2_init ? 64'd0 : (ahead ? c2_esn : newest_top);
    c3_clear     <= c2_init | far;
    c3_set       <= ~c2_init & (ahead | ~too_old);
    c3_set_index <= ahead ? 9'd0 : offset;
    c3_test      <= ~ahead & ~too_old;
    c3_late      <= ~ahead & too_old;
  end

  // C3 RESULT
  logic [511:0] set_mask;
  logic [511:0] fill_window;
  logic         late;
  logic [2:0]   c3_result;
  logic         fill_now;

  assign set_mask    = c3_set ? (512'd1 << c3_set_index) : 512'd0;
  assign fill_window = (c3_clear ? 512'd0 : shifted_window) | set_mask;

  // with no advance the middle image is the newest window itself
  assign late      = c3_late | (c3_test & middle_window[c3_set_index]);
  assign c3_result = (c3_fill & ~c3_init) ? (late ? DISP_LATE_REPLAY : DISP_PASS) : c3_disp;
  assign fill_now  = c3_valid & c3_fill;

  // BYPASS ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_bypass
    logic         entry_clk;
    logic [8:0]   entry_sa;
    logic [511:0] entry_window;
    logic [63:0]  entry_top;

    rpl_clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_now & (c3_entry == ENTRY_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sa     <= c3_sa;
      entry_window <= fill_window;
      entry_top    <= c3_top;
    end

    assign bypass_sa[i]     = entry_sa;
    assign bypass_window[i] = entry_window;
    assign bypass_top[i]    = entry_top;
  end

  // An entry stays valid until a fill of the same SA supersedes it or its own
  // refill. Past its write it matches the macro, so a later hit is harmless,
  // and round robin never refills it before the last commit that read the
  // macro ahead of its write has passed C2.
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= '0;
    end else if (fill_now) begin
      for (int i = 0; i < ENTRIES; i++) begin
        bypass_valid[i] <= (c3_entry == ENTRY_BITS'(i)) | (bypass_valid[i] & (bypass_sa[i] != c3_sa));
      end
    end
  end

  // C1 BYPASS SEARCH
  logic               fill_same;
  logic [ENTRIES-1:0] next_hit;

  // The commit in C3 fills its entry at the end of this cycle and supersedes
  // any entry of its SA, so the search for C2 takes that fill into account.
  assign fill_same = fill_now & (c3_sa == c1_sa);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_search
    assign next_hit[i] = (fill_now & (c3_entry == ENTRY_BITS'(i))) ? fill_same : (bypass_valid[i] & (bypass_sa[i] == c1_sa) & ~fill_same);
  end

  always_ff @(posedge c2_control_clk) begin
    for (int s = 0; s < 4; s++) begin
      c2_hit_slice[s]      <= next_hit;
      c2_gathered_slice[s] <= ~|next_hit;
    end
    c2_hit_top      <= next_hit;
    c2_gathered_top <= ~|next_hit;
  end

  // C4 TO CW
  logic [WRITE_STAGE:3]                  late_valid;
  logic [WRITE_STAGE:3]                  late_init;
  logic [WRITE_STAGE:3]                  late_fill;
  logic [WRITE_STAGE:3][8:0]             late_sa;
  logic [WRITE_STAGE:3][ENTRY_BITS-1:0]  late_entry;
  logic [WRITE_STAGE-1:3][SLOT_BITS-1:0] late_slot;
  logic [WRITE_STAGE-1:3][2:0]           late_disp;

  assign late_valid[3] = c3_valid;
  assign late_init[3]  = c3_init;
  assign late_fill[3]  = c3_fill;
  assign late_sa[3]    = c3_sa;
  assign late_entry[3] = c3_entry;
  assign late_slot[3]  = c3_slot;
  assign late_disp[3]  = c3_result;

  for (genvar k = 4; k <= WRITE_STAGE; k++) begin : g_late
    logic                  stage_clk;
    logic                  valid_q;
    logic                  init_q;
    logic                  fill_q;
    logic [8:0]            sa_q;
    logic [ENTRY_BITS-1:0] entry_q;

    rpl_clock_gate u_gate (
      .clk        (clk),
      .enable     (late_valid[k-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= late_valid[k-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      init_q  <= late_init[k-1];
      fill_q  <= late_fill[k-1];
      sa_q    <= late_sa[k-1];
      entry_q <= late_entry[k-1];
    end

    assign late_valid[k] = valid_q;
    assign late_init[k]  = init_q;
    assign late_fill[k]  = fill_q;
    assign late_sa[k]    = sa_q;
    assign late_entry[k] = entry_q;

    if (k < WRITE_STAGE) begin : g_release
      logic [SLOT_BITS-1:0] slot_q;
      logic [2:0]           disp_q;

      always_ff @(posedge stage_clk) begin
        slot_q <= late_slot[k-1];
        disp_q <= late_disp[k-1];
      end

      assign late_slot[k] = slot_q;
      assign late_disp[k] = disp_q;
    end
  end

  // CW WRITE BACK
  logic [ENTRIES-1:0] write_select;

  assign store_write    = late_valid[WRITE_STAGE] & late_fill[WRITE_STAGE];
  assign store_write_sa = late_sa[WRITE_STAGE];
  assign init_done      = late_valid[WRITE_STAGE] & late_init[WRITE_STAGE];

  // The bypass entry still holds the result at Cw. The write data is zero while
  // no write is selected, which is what the reset sweep writes.
  always_comb begin
    store_write_window = '0;
    store_write_top    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_select[i]    = store_write & (late_entry[WRITE_STAGE] == ENTRY_BITS'(i));
      store_write_window = store_write_window | ({512{write_select[i]}} & bypass_window[i]);
      store_write_top    = store_write_top | ({64{write_select[i]}} & bypass_top[i]);
    end
  end

  // RELEASE SLOTS
  logic                            slot_fill;
  logic                            slot_final;
  logic                            release_taken;
  logic [SLOTS-1:0]                slot_ready;
  logic [SLOTS-1:0][86:0]          slot_handle;
  logic [SLOTS-1:0][8:0]           slot_sa;
  logic [SLOTS-1:0][2:0]           slot_disp;
  logic [2:0]                      release_disp;

  assign slot_fill  = c1_valid & ~c1_init;
  assign slot_final = late_valid[WRITE_STAGE-1] & ~late_init[WRITE_STAGE-1];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        descriptor_clk;
    logic        disposition_clk;
    logic [86:0] handle_q;
    logic [8:0]  sa_q;
    logic [2:0]  disp_q;

    rpl_clock_gate u_descriptor_gate (
      .clk        (clk),
      .enable     (slot_fill & (c1_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk  (descriptor_clk)
    );

    rpl_clock_gate u_disposition_gate (
      .clk        (clk),
      .enable     (slot_final & (late_slot[WRITE_STAGE-1] == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk  (disposition_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      handle_q <= desc_handle;
      sa_q     <= desc_sa;
    end

    always_ff @(posedge disposition_clk) begin
      disp_q <= late_disp[WRITE_STAGE-1];
    end

    assign slot_handle[s] = handle_q;
    assign slot_sa[s]     = sa_q;
    assign slot_disp[s]   = disp_q;
  end

  // the disposition lands at the end of C(w-1), so cd_valid rises in Cw
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready <= '0;
      slot_tail  <= '0;
      slot_head  <= '0;
      slot_count <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_final & (late_slot[WRITE_STAGE-1] == SLOT_BITS'(s))) begin
          slot_ready[s] <= 1'b1;
        end else if (release_taken & (slot_head == SLOT_BITS'(s))) begin
          slot_ready[s] <= 1'b0;
        end
      end
      if (head_start) begin
        slot_tail <= (slot_tail == SLOT_LAST) ? '0 : slot_tail + 1'b1;
      end
      if (release_taken) begin
        slot_head <= (slot_head == SLOT_LAST) ? '0 : slot_head + 1'b1;
      end
      slot_count <= slot_count + (SLOT_BITS + 1)'(head_start) - (SLOT_BITS + 1)'(release_taken);
    end
  end

  // EAST PORT
  logic        release_ready;
  logic [86:0] release_handle;
  logic [8:0]  release_sa;

  always_comb begin
    release_ready  = 1'b0;
    release_handle = '0;
    release_sa     = '0;
    release_disp   = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_head == SLOT_BITS'(s)) begin
        release_ready  = slot_ready[s];
        release_handle = slot_handle[s];
        release_sa     = slot_sa[s];
        release_disp   = slot_disp[s];
      end
    end
  end

  assign cd_valid      = release_ready & ~rst;
  assign cd_data       = {release_handle, 29'd0, release_sa, release_disp};
  assign release_taken = cd_valid & cd_ready;

  // a tag and its pending flag are held until the release itself
  assign retire = release_taken;

  // COUNTER EVENTS
  assign count_drop   = release_taken & (release_disp != DISP_PASS);
  assign count_replay = release_taken & ((release_disp == DISP_REPLAY) | (release_disp == DISP_DUPLICATE) | (release_disp == DISP_LATE_REPLAY));

endmodule
