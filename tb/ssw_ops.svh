// Testbench op codes

localparam logic [7:0] OP_END        = 8'h00;
localparam logic [7:0] OP_XING       = 8'h01;
localparam logic [7:0] OP_IDLE       = 8'h02;
localparam logic [7:0] OP_STOP_BEGIN = 8'h03;
localparam logic [7:0] OP_STOP_END   = 8'h04;
localparam logic [7:0] OP_SIG        = 8'h05;
localparam logic [7:0] OP_WAIT       = 8'h06;
localparam logic [7:0] OP_PERIOD     = 8'h07;
localparam logic [7:0] OP_ARG        = 8'h0F;
localparam logic [7:0] OP_DELAY      = 8'h10;
localparam logic [7:0] OP_GATE       = 8'h11;
localparam logic [7:0] OP_CLOCK      = 8'h12;
localparam logic [7:0] OP_RESET      = 8'h13;
localparam logic [7:0] OP_LATENCY    = 8'h14;
localparam logic [7:0] OP_GATEREC    = 8'h15;
localparam logic [7:0] OP_WR         = 8'h20;
localparam logic [7:0] OP_RD         = 8'h21;
localparam logic [7:0] OP_APPLY      = 8'h22;
localparam logic [7:0] OP_POLL       = 8'h23;
localparam logic [7:0] OP_WREC       = 8'h24;
localparam logic [7:0] OP_FRAME      = 8'h25;
localparam logic [7:0] OP_PARTIAL    = 8'h26;
localparam logic [7:0] OP_BURST      = 8'h27;
localparam logic [7:0] OP_SNAPCHK    = 8'h28;
localparam logic [7:0] OP_RDELAY     = 8'h29;
localparam logic [7:0] OP_RFRAME     = 8'h2A;
localparam logic [7:0] OP_RALIGN     = 8'h2B;
localparam logic [7:0] OP_CASE       = 8'h2C;
localparam logic [7:0] OP_CANCEL     = 8'h2D;
localparam logic [7:0] OP_EITHER     = 8'h2E;
localparam logic [7:0] OP_RCASE      = 8'h2F;

localparam logic [3:0] ST_DONE  = 4'd1;
localparam logic [3:0] ST_BUSY  = 4'd2;
localparam logic [3:0] ST_ERROR = 4'd3;
