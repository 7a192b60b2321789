// Disposition codes, descriptor layout and register map of the replay engine.
package rpl_pkg;

  // DISPOSITIONS
  localparam logic [2:0] DISP_PASS            = 3'd0;
  localparam logic [2:0] DISP_REPLAY          = 3'd1;
  localparam logic [2:0] DISP_DUPLICATE       = 3'd2;
  localparam logic [2:0] DISP_ICV_FAIL        = 3'd3;
  localparam logic [2:0] DISP_LATE_REPLAY     = 3'd4;
  localparam logic [2:0] DISP_SA_INIT         = 3'd5;
  localparam logic [2:0] DISP_RESULT_CONFLICT = 3'd6;

  // ROB DESCRIPTOR WORD
  localparam int DESC_HANDLE_MSB   = 86;
  localparam int DESC_ESN_HIGH_LSB = 87;
  localparam int DESC_ESN_HIGH_MSB = 118;
  localparam int DESC_SA_LSB       = 119;
  localparam int DESC_SA_MSB       = 127;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_SA_INIT   = 16'h000C;
  localparam logic [15:0] ADDR_DROP_LO   = 16'h0010;
  localparam logic [15:0] ADDR_DROP_HI   = 16'h0014;
  localparam logic [15:0] ADDR_REPLAY_LO = 16'h0018;
  localparam logic [15:0] ADDR_REPLAY_HI = 16'h001C;

  localparam logic [31:0] ENGINE_ID = 32'h52504C01;

endpackage
