// Register port with its request and acknowledge crossing, control and status, and the counters.
module rpl_reg_port
  import rpl_pkg::*;
(
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  // Registers are words, so address bits 1 and 0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  // Only the defined fields of a write are captured.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core_clk side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_done,
  input  logic        result_error,
  input  logic        result_clash,
  input  logic        count_drop,
  input  logic        count_replay,
  input  logic        init_done,
  output logic        traffic_enable,
  output logic        init_req,
  output logic [8:0]  init_sa
);

  // REG SIDE
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_ACKED,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  port_state_t next_state;
  logic        launch;
  logic        acknowledge;
  logic        withdraw;
  logic        drained;
  logic        req_level;
  logic        ack_level;
  logic        core_busy;
  logic        core_ack;
  logic        busy_seen;
  logic        ack_seen;
  logic        core_idle_seen;
  logic        capture;
  logic        capture_clk;
  logic        rdata_clk;
  logic [15:2] cap_addr;
  logic [8:0]  cap_wdata;
  logic        cap_write;
  logic [31:0] rdata_hold;

  rpl_sync u_busy_sync (
    .clk(reg_clk),
    .d  (core_busy),
    .q  (busy_seen)
  );

  rpl_sync u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_seen)
  );

  assign core_idle_seen = ~busy_seen & ~ack_seen;

  // A new request is taken only when the core is seen idle, which also covers
  // an access that the core still completes after a reset of this side alone.
  assign capture     = (port_state == PORT_IDLE) & reg_req & core_idle_seen;
  assign launch      = port_state == PORT_LAUNCH;
  assign acknowledge = (port_state == PORT_WAIT) & ack_seen;
  assign drained     = (port_state == PORT_DRAIN) & core_idle_seen;

  // The request is held until the core acknowledges again, so a core reset
  // in the acknowledged state repeats the access instead of losing it.
  assign withdraw = (port_state == PORT_ACKED) & ~reg_req & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      req_level  <= 1'b0;
      ack_level  <= 1'b0;
    end else begin
      req_level  <= launch | (req_level & ~withdraw);
      ack_level  <= acknowledge | (ack_level & ~drained);
      port_state <= next_state;
    end
  end

  always_comb begin
    case (port_state)
      PORT_IDLE:   next_state = capture ? PORT_LAUNCH : PORT_IDLE;
      PORT_LAUNCH: next_state = PORT_WAIT;
      PORT_WAIT:   next_state = acknowledge ? PORT_ACKED : PORT_WAIT;
      PORT_ACKED:  next_state = withdraw ? PORT_DRAIN : PORT_ACKED;
      PORT_DRAIN:  next_state = drained ? PORT_IDLE : PORT_DRAIN;
      default:     next_state = PORT_IDLE;
    endcase
  end

  assign reg_ack = ack_level & ~reg_rst;

  // request fields, held until the core is seen idle again
  rpl_clock_gate u_capture_gate (
    .clk        (reg_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_addr  <= reg_addr[15:2];
    cap_wdata <= reg_wdata[8:0];
    cap_write <= reg_write;
  end

  // read data, qualified by the acknowledge
  rpl_clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     (acknowledge),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= rdata_hold;
  end

  // CORE SIDE HANDSHAKE
  logic req_seen;
  logic is_sa_init;
  logic finish;
  logic take;
  logic request_gone;

  rpl_sync u_req_sync (
    .clk(clk),
    .d  (req_level),
    .q  (req_seen)
  );

  assign is_sa_init = cap_write & (cap_addr == ADDR_SA_INIT[15:2]);
  assign finish     = core_busy & ~core_ack & (~is_sa_init | init_done);
  assign init_req   = core_busy & ~core_ack & is_sa_init;
  assign init_sa    = cap_wdata;

  assign take    = ~core_busy & req_seen;
  assign request_gone = core_ack & ~req_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      core_busy <= take | (core_busy & ~request_gone);
      core_ack  <= finish | (core_ack & ~request_gone);
    end
  end

  // REGISTERS
  logic        write_now;
  logic        read_now;
  logic        enable_q;
  logic        error_q;
  logic        clash_q;
  logic [63:0] drop_count;
  logic [63:0] replay_count;
  logic [31:0] drop_snapshot;
  logic [31:0] replay_snapshot;
  logic [31:0] read_value;
  logic        clear_error;
  logic        clear_clash;
  logic        drop_snap_load;
  logic        replay_snap_load;

  assign write_now        = finish & cap_write;
  assign read_now         = finish & ~cap_write;
  assign clear_error      = write_now & (cap_addr == ADDR_STATUS[15:2]) & cap_wdata[1];
  assign clear_clash      = write_now & (cap_addr == ADDR_STATUS[15:2]) & cap_wdata[2];
  assign drop_snap_load   = read_now & (cap_addr == ADDR_DROP_LO[15:2]);
  assign replay_snap_load = read_now & (cap_addr == ADDR_REPLAY_LO[15:2]);
  assign traffic_enable   = enable_q;

  always_comb begin
    case (cap_addr)
      ADDR_ID[15:2]:        read_value = ENGINE_ID;
      ADDR_CONTROL[15:2]:   read_value = {31'd0, enable_q};
      ADDR_STATUS[15:2]:    read_value = {29'd0, clash_q, error_q, sweep_done};
      ADDR_DROP_LO[15:2]:   read_value = drop_count[31:0];
      ADDR_DROP_HI[15:2]:   read_value = drop_snapshot;
      ADDR_REPLAY_LO[15:2]: read_value = replay_count[31:0];
      ADDR_REPLAY_HI[15:2]: read_value = replay_snapshot;
      default:              read_value = 32'd0;
    endcase
  end

  // a new error in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      error_q  <= 1'b0;
      clash_q  <= 1'b0;
    end else begin
      if (write_now & (cap_addr == ADDR_CONTROL[15:2])) begin
        enable_q <= cap_wdata[0];
      end
      error_q <= (error_q & ~clear_error) | result_error;
      clash_q <= (clash_q & ~clear_clash) | result_clash;
    end
  end

  // read data held for the reg_clk side
  logic hold_clk;

  rpl_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rdata_hold <= read_value;
  end

  // COUNTERS
  logic drop_clk;
  logic replay_clk;
  logic drop_snap_clk;
  logic replay_snap_clk;
  logic [2:0] drop_steps;
  logic [2:0] replay_steps;

  rpl_clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (rst | count_drop),
    .test_enable(scan_en),
    .gated_clk  (drop_clk)
  );

  rpl_clock_gate u_replay_gate (
    .clk        (clk),
    .enable     (rst | count_replay),
    .test_enable(scan_en),
    .gated_clk  (replay_clk)
  );

  rpl_clock_gate u_drop_snap_gate (
    .clk        (clk),
    .enable     (rst | drop_snap_load),
    .test_enable(scan_en),
    .gated_clk  (drop_snap_clk)
  );

  rpl_clock_gate u_replay_snap_gate (
    .clk        (clk),
    .enable     (rst | replay_snap_load),
    .test_enable(scan_en),
    .gated_clk  (replay_snap_clk)
  );

  // Each counter steps in 16-bit chunks. A flag registered with the count
  // tells each upper chunk that all bits below it are ones, so it steps in
  // the same increment as they wrap and the 64-bit value is exact in every
  // cycle.
  always_ff @(posedge drop_clk) begin
    if (rst) begin
      drop_count <= 64'd0;
      drop_steps <= 3'd0;
    end else begin
      drop_count[15:0]  <= drop_count[15:0] + 16'd1;
      drop_count[31:16] <= drop_count[31:16] + 16'(drop_steps[0]);
      drop_count[47:32] <= drop_count[47:32] + 16'(drop_steps[1]);
      drop_count[63:48] <= drop_count[63:48] + 16'(drop_steps[2]);
      drop_steps[0]     <= drop_count[15:0] == 16'hFFFE;
      drop_steps[1]     <= drop_count[31:0] == 32'hFFFF_FFFE;
      drop_steps[2]     <= drop_count[47:0] == 48'hFFFF_FFFF_FFFE;
    end
  end

  always_ff @(posedge replay_clk) begin
    if (rst) begin
      replay_count <= 64'd0;
      replay_steps <= 3'd0;
    end else begin
      replay_count[15:0]  <= replay_count[15:0] + 16'd1;
      replay_count[31:16] <= replay_count[31:16] + 16'(replay_steps[0]);
      replay_count[47:32] <= replay_count[47:32] + 16'(replay_steps[1]);
      replay_count[63:48] <= replay_count[63:48] + 16'(replay_steps[2]);
      replay_steps[0]     <= replay_count[15:0] == 16'hFFFE;
      replay_steps[1]     <= replay_count[31:0] == 32'hFFFF_FFFE;
      replay_steps[2]     <= replay_count[47:0] == 48'hFFFF_FFFF_FFFE;
    end
  end

  // reading a low word takes the high word of the same count
  always_ff @(posedge drop_snap_clk) begin
    if (rst) begin
      drop_snapshot <= 32'd0;
    end else begin
      drop_snapshot <= drop_count[63:32];
    end
  end

  always_ff @(posedge replay_snap_clk) begin
    if (rst) begin
      replay_snapshot <= 32'd0;
    end else begin
      replay_snapshot <= replay_count[63:32];
    end
  end

endmodule
