// Reorder buffer with entry tags and state in flops and descriptors in two macros.
module rpl_rob
  import rpl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              write_slot,

  // allocation and pending search, P1 and P2
  input  logic              alloc,
  input  logic [7:0][40:0]  alloc_key,
  input  logic              alloc_flush,
  output logic [6:0]        alloc_tag,
  output logic              full,
  output logic              pending_hit,

  // verdict, P3
  input  logic              verdict,
  input  logic [6:0]        verdict_tag,
  input  logic              verdict_pass,
  input  logic [2:0]        verdict_code,

  // descriptor write, P4
  input  logic              desc_write,
  input  logic [6:0]        desc_tag,
  input  logic [127:0]      desc_data,

  // lane result check, I2, tags in one-hot groups of bits 1:0, 3:2 and 6:4
  input  logic [7:0][15:0]  lane_decode,
  output logic [7:0]        lane_waiting,
  output logic [7:0][39:0]  lane_echo,

  // lane result write, I3
  input  logic [7:0]        result_write,
  input  logic [7:0][6:0]   result_tag,
  input  logic [7:0]        result_pass,
  input  logic [7:0]        result_conflict,

  // SA init flush
  input  logic              flush,
  input  logic [8:0]        flush_sa,

  // head, C0 and C1
  output logic              head_valid,
  output logic              head_done,
  output logic [2:0]        head_code,
  output logic              head_flush,
  output logic [8:0]        head_sa,
  output logic [31:0]       head_seq,
  input  logic              head_start,
  output logic [127:0]      head_desc,

  // free, at the release
  input  logic              retire
);

  // POINTERS
  logic [7:0] tail;
  logic [7:0] head;
  logic [7:0] free;

  // Releases leave in order, so the entry retired at a release is always the
  // one at the free pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 8'd0;
      head <= 8'd0;
      free <= 8'd0;
    end else begin
      tail <= tail + 8'(alloc);
      head <= head + 8'(head_start);
      free <= free + 8'(retire);
    end
  end

  assign alloc_tag  = tail[6:0];
  assign full       = (tail[6:0] == free[6:0]) & (tail[7] != free[7]);
  assign head_valid = head != tail;

  // ENTRIES
  logic [127:0][8:0]  entry_sa;
  logic [127:0][31:0] entry_seq;
  logic [127:0]       entry_waiting;
  logic [127:0]       entry_done;
  logic [127:0]       entry_flush;
  logic [127:0][2:0]  entry_code;
  logic [127:0]       pending_match;

  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic        tag_clk;
    logic        state_clk;
    logic        alloc_here;
    logic        verdict_here;
    logic        flush_here;
    logic        retire_here;
    logic [7:0]  lane_here;
    logic        result_here;
    logic [2:0]  result_code;
    logic [8:0]  sa_q;
    logic [31:0] seq_q;
    logic        pending_q;
    logic        waiting_q;
    logic        done_q;
    logic        flush_q;
    logic [2:0]  code_q;
    logic [40:0] key;

    // the search key copy of this entry's group
    assign key = alloc_key[e / 16];

    assign alloc_here   = alloc & (tail[6:0] == 7'(e));
    assign verdict_here = verdict & (verdict_tag == 7'(e));
    assign flush_here   = flush & (sa_q == flush_sa);
    assign retire_here  = retire & (free[6:0] == 7'(e));

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign lane_here[l] = result_write[l] & (result_tag[l] == 7'(e));
    end

    assign result_here = |lane_here;
    assign result_code = (|(lane_here & result_conflict)) ? DISP_RESULT_CONFLICT : ((|(lane_here & result_pass)) ? DISP_PASS : DISP_ICV_FAIL);

    // tags
    rpl_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (alloc_here),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      sa_q  <= key[8:0];
      seq_q <= key[40:9];
    end

    // State events never meet on one entry, except a flush, which may meet any
    // of them. A flushed packet no longer counts as pending, and a packet that
    // P3 finds flushed does not pass.
    rpl_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (rst | alloc_here | verdict_here | flush_here | retire_here | result_here),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        pending_q <= 1'b0;
        waiting_q <= 1'b0;
        done_q    <= 1'b0;
        flush_q   <= 1'b0;
      end else begin
        pending_q <= (verdict_here & verdict_pass) | (pending_q & ~alloc_here & ~flush_here & ~retire_here);
        waiting_q <= (verdict_here & verdict_pass) | (waiting_q & ~alloc_here & ~result_here);
        done_q    <= (verdict_here & ~verdict_pass) | result_here | (done_q & ~alloc_here);
        flush_q   <= alloc_here ? alloc_flush : (flush_q | flush_here);
      end
      code_q <= result_here ? result_code : ((verdict_here & ~verdict_pass) ? verdict_code : code_q);
    end

    // pending search
    assign pending_match[e] = pending_q & ({seq_q, sa_q} == key);

    assign entry_sa[e]      = sa_q;
    assign entry_seq[e]     = seq_q;
    assign entry_waiting[e] = waiting_q;
    assign entry_done[e]    = done_q;
    assign entry_flush[e]   = flush_q;
    assign entry_code[e]    = code_q;
  end

  // The per-entry matches of P1 are registered and reduced in P2, which keeps
  // the fan-out of the searched SA and sequence number out of the reduction.
  logic         match_clk;
  logic [127:0] match_q;

  rpl_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (alloc),
    .test_enable(scan_en),
    .gated_clk  (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_q <= pending_match;
  end

  assign pending_hit = |match_q;

  // LANE READ PORTS
  logic [7:0][127:0] lane_select;

  for (genvar l = 0; l < 8; l++) begin : g_lane_read
    for (genvar e = 0; e < 128; e++) begin : g_select
      assign lane_select[l][e] = lane_decode[l][e % 4] & lane_decode[l][4 + (e / 4) % 4] & lane_decode[l][8 + e / 16];
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_waiting[l] = |(lane_select[l] & entry_waiting);
      lane_echo[l]    = '0;
      for (int e = 0; e < 128; e++) begin
        lane_echo[l] = lane_echo[l] | ({40{lane_select[l][e]}} & {entry_seq[e][30:0], entry_sa[e]});
      end
    end
  end

  // HEAD
  logic [8:0] head_sa_q;

  // The head and its entry's SA change only at the end of read slots, so a
  // copy taken in each write slot addresses the commit copy in C0 from a flop.
  always_ff @(posedge clk) begin
    if (write_slot) begin
      head_sa_q <= entry_sa[head[6:0]];
    end
  end

  assign head_done  = entry_done[head[6:0]];
  assign head_code  = entry_code[head[6:0]];
  assign head_flush = entry_flush[head[6:0]];
  assign head_sa    = head_sa_q;
  assign head_seq   = entry_seq[head[6:0]];

  // DESCRIPTORS
  logic [6:0] desc_address;

  // written in P4, a write slot, and read in C0, a read slot
  assign desc_address = desc_write ? desc_tag : head[6:0];

  rpl_sram_128x64 u_desc_lo (
    .clk       (clk),
    .enable    (desc_write | head_start),
    .write     (desc_write),
    .address   (desc_address),
    .write_data(desc_data[63:0]),
    .read_data (head_desc[63:0])
  );

  rpl_sram_128x64 u_desc_hi (
    .clk       (clk),
    .enable    (desc_write | head_start),
    .write     (desc_write),
    .address   (desc_address),
    .write_data(desc_data[127:64]),
    .read_data (head_desc[127:64])
  );

endmodule
