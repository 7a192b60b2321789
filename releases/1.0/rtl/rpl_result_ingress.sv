// Lane result capture and check against each other and against the reorder buffer entries.
module rpl_result_ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // lanes
  input  logic [7:0]        lane_valid,
  input  logic [7:0][47:0]  lane_data,

  // reorder buffer check, I2
  output logic [7:0][15:0]  lane_decode,
  input  logic [7:0]        lane_waiting,
  input  logic [7:0][39:0]  lane_echo,

  // reorder buffer write, I3
  output logic [7:0]        result_write,
  output logic [7:0][6:0]   result_tag,
  output logic [7:0]        result_pass,
  output logic [7:0]        result_conflict,

  // sticky status events
  output logic              result_error,
  output logic              result_clash
);

  // I1 CAPTURE
  logic [7:0]       held_valid;
  logic [7:0][47:0] held_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= lane_valid;
    end
  end

  // The tag is also captured in three one-hot groups (bits 1:0, 3:2 and 6:4),
  // so the entry select of I2 is a single gate behind these flops.
  for (genvar l = 0; l < 8; l++) begin : g_capture
    logic        lane_clk;
    logic [47:0] data_q;
    logic [15:0] decode_q;

    rpl_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_valid[l]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q   <= lane_data[l];
      decode_q <= {8'd1 << lane_data[l][6:4], 4'd1 << lane_data[l][3:2], 4'd1 << lane_data[l][1:0]};
    end

    assign held_data[l]   = data_q;
    assign lane_decode[l] = decode_q;
  end

  // I2 SAME TAG ON TWO LANES
  logic [7:0] clash;

  always_comb begin
    clash = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i != j) begin
          clash[i] = clash[i] | (held_valid[j] & (held_data[j][6:0] == held_data[i][6:0]));
        end
      end
    end
  end

  // I2 ENTRY CHECK
  logic [7:0] written;
  logic [7:0] waiting;
  logic [7:0] echo_match;
  logic [7:0] conflict;
  logic [7:0] accepted;
  logic [7:0] refused;

  // An entry completed by a result now in I3 has not yet left its waiting
  // state, so a later result for its tag is refused here.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      written[l] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        written[l] = written[l] | (result_write[m] & (result_tag[m] == held_data[l][6:0]));
      end
    end
  end

  // A clash completes a waiting entry as a conflict whatever the echoes say.
  for (genvar l = 0; l < 8; l++) begin : g_check
    assign waiting[l]    = lane_waiting[l] & ~written[l];
    assign echo_match[l] = lane_echo[l] == held_data[l][47:8];
    assign conflict[l]   = held_valid[l] & clash[l];
    assign accepted[l]   = held_valid[l] & ~clash[l] & waiting[l] & echo_match[l];
    assign refused[l]    = held_valid[l] & (~waiting[l] | (~clash[l] & ~echo_match[l]));
  end


  // I3 WRITE
  logic write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_error <= 1'b0;
      result_clash <= 1'b0;
    end else begin
      result_write <= accepted | (conflict & waiting);
      result_error <= |refused;
      result_clash <= |conflict;
    end
  end

  rpl_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (|held_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int l = 0; l < 8; l++) begin
      result_tag[l]      <= held_data[l][6:0];
      result_pass[l]     <= held_data[l][7];
      result_conflict[l] <= conflict[l];
    end
  end

endmodule
