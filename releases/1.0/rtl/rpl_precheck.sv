// Pre-check pipeline from parser descriptor to dispatch or drop mark.
module rpl_precheck
  import rpl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         traffic_on,

  // parser
  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [127:0] pd_data,

  // dispatch
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [127:0] dsp_data,

  // pre-check copy of the window store
  output logic         store_read,
  output logic [8:0]   store_read_sa,
  input  logic [511:0] store_window,
  input  logic [63:0]  store_top,

  // reorder buffer
  output logic         alloc,
  output logic [7:0][40:0] alloc_key,       // one copy for each group of 16 entries
  output logic         alloc_flush,
  input  logic [6:0]   alloc_tag,
  input  logic         rob_full,
  input  logic         pending_hit,
  output logic         verdict,
  output logic [6:0]   verdict_tag,
  output logic         verdict_pass,
  output logic [2:0]   verdict_code,
  output logic         desc_write,
  output logic [6:0]   desc_tag,
  output logic [127:0] desc_data,

  // SA init
  input  logic         init_start,
  input  logic         init_window,
  input  logic [8:0]   init_sa
);

  // PIPELINE VALIDS
  logic in_valid;
  logic p2_valid;
  logic p3_valid;
  logic p4_valid;
  logic p4_pass;
  logic accept;
  logic p1_go;
  logic pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p4_pass  <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~p1_go);
      p2_valid <= p1_go;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p4_pass  <= p3_valid & pass;
    end
  end

  // P0 INPUT REGISTER
  logic             in_clk;
  logic [8:0]       in_sa;
  logic [31:0]      in_seq;
  logic [86:0]      in_handle;
  logic [7:0][40:0] in_key;
  logic             in_flush;

  // A tag stays in use until its packet's release, so the intake stops while
  // all 128 are taken. A descriptor in this register always finds a tag in P1.
  assign pd_ready = ~in_valid & ~rob_full & traffic_on & ~rst;
  assign accept   = pd_valid & pd_ready;

  rpl_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  // The search key (SA and sequence number) is held once for each group of
  // 16 ROB entries, so that no flop drives all 128 comparators.
  always_ff @(posedge in_clk) begin
    in_sa     <= pd_data[8:0];
    in_seq    <= pd_data[40:9];
    in_handle <= pd_data[127:41];
    for (int g = 0; g < 8; g++) begin
      in_key[g] <= pd_data[40:0];
    end
  end

  // An init also flushes the descriptor waiting here, which could otherwise
  // be held past the init's Cw and read the new top.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flush <= 1'b0;
    end else begin
      in_flush <= ~accept & (in_flush | (init_start & in_valid & (in_sa == init_sa)));
    end
  end

  // P1 ALLOCATE AND SEARCH
  logic [1:0]  queue_count;
  logic [8:0]  p3_sa;
  logic [31:0] p3_seq;
  logic        credit;
  logic        ahead_match;

  // The dispatch queue holds two words. A descriptor enters P1 only if its own
  // word and that of the descriptor in P3 both fit, so P3 never waits.
  assign credit = (queue_count == 2'd0) | ((queue_count == 2'd1) & ~p3_valid);
  assign p1_go  = in_valid & ~write_slot & credit;

  assign alloc         = p1_go;
  assign alloc_key     = in_key;
  assign alloc_flush   = in_flush | (init_window & (in_sa == init_sa));
  assign store_read    = p1_go;
  assign store_read_sa = in_sa;

  // the descriptor in P3 sets its pending flag only at the end of this cycle
  assign ahead_match = p3_valid & (p3_sa == in_sa) & (p3_seq == in_seq);

  logic        p2_clk;
  logic [8:0]  p2_sa;
  logic [31:0] p2_seq;
  logic [22:0] p2_block_next;
  logic [86:0] p2_handle;
  logic [6:0]  p2_tag;
  logic        p2_ahead;
  logic        p2_flushed;

  rpl_clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (p1_go),
    .test_enable(scan_en),
    .gated_clk  (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_sa         <= in_sa;
    p2_seq        <= in_seq;
    p2_block_next <= in_seq[31:9] + 23'd1;
    p2_handle     <= in_handle;
    p2_tag        <= alloc_tag;
    p2_ahead      <= ahead_match;
    p2_flushed    <= alloc_flush;
  end

  // P2 ESN INFERENCE
  logic [22:0] top_block;
  logic        offset_borrow;
  logic [8:0]  offset;
  logic        block_equal;
  logic        block_next;
  logic        block_below;
  logic        low_near;
  logic        low_borrow;
  logic [31:0] top_high;
  logic        top_wide;
  logic        epoch_previous;
  logic        epoch_next;
  logic        duplicate;

  // Every case of the inference derives from the difference of the top's low
  // half and the sequence number. Instead of a 32-bit subtraction P2 compares
  // their upper 23 bits, equal or one apart, beside a 9-bit subtraction, and
  // the epoch follows from them. P3 only forms the high half.
  assign top_block               = store_top[31:9];
  assign {offset_borrow, offset} = {1'b0, store_top[8:0]} - {1'b0, p2_seq[8:0]};
  assign block_equal             = top_block == p2_seq[31:9];
  assign block_next              = top_block == p2_block_next;
  assign block_below             = top_block < p2_seq[31:9];
  assign low_near                = offset_borrow ? block_next : block_equal;
  assign low_borrow              = block_below | (block_equal & offset_borrow);
  assign top_high                = store_top[63:32];
  assign top_wide                = (top_block != 23'd0) | (&store_top[8:0]);
  assign epoch_previous          = ~top_wide & low_borrow & low_near;
  assign epoch_next              = top_wide & ~low_borrow & ~low_near;

  // The pending search of P1 is reduced here. The descriptor that was in P3
  // during P1 is now in P4 with its verdict.
  assign duplicate = pending_hit | (p2_ahead & p4_pass);

  logic         p3_clk;
  logic [511:0] p3_window;
  logic [31:0]  p3_top_high;
  logic         p3_half_ones;
  logic         p3_half_zero;
  logic         p3_epoch_previous;
  logic         p3_epoch_next;
  logic         p3_in_window;
  logic         p3_out_of_range;
  logic [8:0]   p3_offset;
  logic         p3_duplicate;
  logic [86:0]  p3_handle;
  logic [6:0]   p3_tag;
  logic         p3_flushed;

  rpl_clock_gate u_p3_gate (
    .clk        (clk),
    .enable     (p2_valid),
    .test_enable(scan_en),
    .gated_clk  (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_window     <= store_window;
    p3_top_high       <= top_high;
    p3_half_ones      <= &top_high[15:0];
    p3_half_zero      <= top_high[15:0] == 16'd0;
    p3_epoch_previous <= epoch_previous;
    p3_epoch_next     <= epoch_next;
    p3_in_window      <= top_wide ? (~low_borrow & low_near) : (epoch_previous | ~low_borrow);
    p3_out_of_range   <= (epoch_previous & (top_high == 32'd0)) | (epoch_next & (&top_high));
    p3_offset     <= offset;
    p3_duplicate  <= duplicate;
    p3_sa         <= p2_sa;
    p3_seq        <= p2_seq;
    p3_handle     <= p2_handle;
    p3_tag        <= p2_tag;
    p3_flushed    <= p2_flushed;
  end

  // P3 EPOCH
  logic [31:0] next_high;
  logic [31:0] previous_high;
  logic [31:0] esn_high;

  // The upper 16 bits take their carry or borrow from flags that P2 formed,
  // so no 32-bit chain follows the epoch select.
  assign next_high     = {p3_top_high[31:16] + 16'(p3_half_ones), p3_top_high[15:0] + 16'd1};
  assign previous_high = {p3_top_high[31:16] - 16'(p3_half_zero), p3_top_high[15:0] - 16'd1};
  assign esn_high      = p3_epoch_next ? next_high : (p3_epoch_previous ? previous_high : p3_top_high);

  // P3 VERDICT
  logic replay;
  logic flushed;

  // an init that starts in this read slot still stops the dispatch
  assign flushed = p3_flushed | (init_start & (p3_sa == init_sa));
  assign replay  = p3_out_of_range | (p3_in_window & p3_window[p3_offset]);
  assign pass    = ~replay & ~p3_duplicate & ~flushed;

  // DISPATCH QUEUE
  logic              queue_head;
  logic              queue_tail;
  logic              queue_push;
  logic              queue_take;
  logic [1:0][127:0] queue_word;

  // Every P3 descriptor writes the tail word, so P4 can take the descriptor
  // from it. Only a pass advances the tail.
  for (genvar s = 0; s < 2; s++) begin : g_queue
    logic         word_clk;
    logic [127:0] word_q;

    rpl_clock_gate u_gate (
      .clk        (clk),
      .enable     (p3_valid & (queue_tail == 1'(s))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {p3_handle[47:0], esn_high, p3_seq, p3_sa, p3_tag};
    end

    assign queue_word[s] = word_q;
  end

  assign queue_push = p3_valid & pass;
  assign queue_take = dsp_valid & dsp_ready;
  assign dsp_valid  = (queue_count != 2'd0) & ~rst;
  assign dsp_data   = queue_word[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head  <= queue_head ^ queue_take;
      queue_tail  <= queue_tail ^ queue_push;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_take);
    end
  end

  // P4 VERDICT AND DESCRIPTOR WRITE
  logic         p4_clk;
  logic [38:0]  p4_handle_high;
  logic [6:0]   p4_tag;
  logic [2:0]   p4_code;
  logic         p4_word;

  rpl_clock_gate u_p4_gate (
    .clk        (clk),
    .enable     (p3_valid),
    .test_enable(scan_en),
    .gated_clk  (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_handle_high <= p3_handle[86:48];
    p4_tag         <= p3_tag;
    p4_code        <= flushed ? DISP_SA_INIT : (replay ? DISP_REPLAY : DISP_DUPLICATE);
    p4_word        <= queue_tail;
  end

  // The entry takes its verdict from the P4 register. P4 is a write slot, so
  // the next pending search, in the read slot after it, sees the flag.
  assign verdict      = p4_valid;
  assign verdict_tag  = p4_tag;
  assign verdict_pass = p4_pass;
  assign verdict_code = p4_code;

  // descriptor word: SA, ESN high half, handle
  assign desc_write = p4_valid;
  assign desc_tag   = p4_tag;
  assign desc_data  = {queue_word[p4_word][15:7], queue_word[p4_word][79:48], p4_handle_high, queue_word[p4_word][127:80]};

endmodule
