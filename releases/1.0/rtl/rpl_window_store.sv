// Committed windows and tops in two copies, with the slot phase and the reset sweep.
module rpl_window_store (
  input  logic         clk,
  input  logic         rst,
  output logic         write_slot,
  output logic         sweep_done,

  // pre-check copy, read in P1
  input  logic         pre_read,
  input  logic [8:0]   pre_sa,
  output logic [511:0] pre_window,
  output logic [63:0]  pre_top,

  // commit copy, read in C0
  input  logic         cmt_read,
  input  logic [8:0]   cmt_sa,
  output logic [511:0] cmt_window,
  output logic [63:0]  cmt_top,

  // both copies, written in Cw
  input  logic         write,
  input  logic [8:0]   write_sa,
  input  logic [511:0] write_window,
  input  logic [63:0]  write_top
);

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // RESET SWEEP
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping & write_slot) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweeping;

  // ADDRESSES
  logic       sweep_write;
  logic [7:0] write_address;
  logic [7:0] pre_address;
  logic [7:0] cmt_address;
  logic [4:0] pre_bank;
  logic [4:0] cmt_bank;

  // The sweep takes the commit's idle write data, which is zero.
  assign sweep_write   = sweeping & write_slot;
  assign write_address = sweeping ? sweep_address : write_sa[7:0];
  assign pre_address   = write_slot ? write_address : pre_sa[7:0];
  assign cmt_address   = write_slot ? write_address : cmt_sa[7:0];

  // Bank of each read, for the mux in the following cycle. One copy selects
  // each 128-bit slice and one the top, which starts the ESN inference.
  always_ff @(posedge clk) begin
    pre_bank <= {5{pre_sa[8]}};
    cmt_bank <= {5{cmt_sa[8]}};
  end

  // MACROS
  logic [1:0][511:0] pre_bank_window;
  logic [1:0][511:0] cmt_bank_window;
  logic [1:0][63:0]  pre_bank_top;
  logic [1:0][63:0]  cmt_bank_top;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic pre_enable;
    logic cmt_enable;

    assign bank_write = sweep_write | (write & (write_sa[8] == 1'(b)));
    assign pre_enable = bank_write | (pre_read & (pre_sa[8] == 1'(b)));
    assign cmt_enable = bank_write | (cmt_read & (cmt_sa[8] == 1'(b)));

    for (genvar s = 0; s < 4; s++) begin : g_slice
      rpl_sram_256x128 u_pre_win (
        .clk       (clk),
        .enable    (pre_enable),
        .write     (bank_write),
        .address   (pre_address),
        .write_data(write_window[128*s +: 128]),
        .read_data (pre_bank_window[b][128*s +: 128])
      );

      rpl_sram_256x128 u_cmt_win (
        .clk       (clk),
        .enable    (cmt_enable),
        .write     (bank_write),
        .address   (cmt_address),
        .write_data(write_window[128*s +: 128]),
        .read_data (cmt_bank_window[b][128*s +: 128])
      );
    end

    rpl_sram_256x64 u_pre_top (
      .clk       (clk),
      .enable    (pre_enable),
      .write     (bank_write),
      .address   (pre_address),
      .write_data(write_top),
      .read_data (pre_bank_top[b])
    );

    rpl_sram_256x64 u_cmt_top (
      .clk       (clk),
      .enable    (cmt_enable),
      .write     (bank_write),
      .address   (cmt_address),
      .write_data(write_top),
      .read_data (cmt_bank_top[b])
    );
  end

  // BANK MUX
  for (genvar s = 0; s < 4; s++) begin : g_bank_mux
    assign pre_window[128*s +: 128] = pre_bank_window[pre_bank[s]][128*s +: 128];
    assign cmt_window[128*s +: 128] = cmt_bank_window[cmt_bank[s]][128*s +: 128];
  end

  assign pre_top = pre_bank_top[pre_bank[4]];
  assign cmt_top = cmt_bank_top[cmt_bank[4]];

endmodule
