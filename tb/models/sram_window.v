// SRAM models with a timing window

`timescale 1ns/1ps

// One SRAM array with up to two ports. An input that changes inside the
// window around a clock edge spoils that edge's access: a write that may have
// happened fills the old and the new address with X, and a read returns X.
// A change at the edge itself is taken as the register that drives the pin,
// which the layout times, and is not flagged.
module sram_window_array #(
  parameter integer WIDTH = 32,
  parameter integer PORTS = 1,
  parameter integer SETUP_PS = 974,
  parameter integer HOLD_PS = 1380
) (
  input  wire             a_clk,
  input  wire             a_men,
  input  wire             a_wen,
  input  wire             a_ren,
  input  wire [7:0]       a_addr,
  input  wire [WIDTH-1:0] a_din,
  input  wire [WIDTH-1:0] a_bm,
  output reg  [WIDTH-1:0] a_dout,
  input  wire             b_clk,
  input  wire             b_men,
  input  wire             b_wen,
  input  wire             b_ren,
  input  wire [7:0]       b_addr,
  input  wire [WIDTH-1:0] b_din,
  input  wire [WIDTH-1:0] b_bm,
  output reg  [WIDTH-1:0] b_dout
);

  reg [WIDTH-1:0] memory [0:255];

  // Counts that the testbench reads
  integer setup_hits = 0;
  integer hold_hits = 0;
  integer words_spoiled = 0;
  integer reads_spoiled = 0;
  reg [7:0] last_old_addr;
  reg [7:0] last_new_addr;

  // Input state of each port: [0] is A, [1] is B
  reg             men_now [0:1];
  reg             wen_now [0:1];
  reg             ren_now [0:1];
  reg [7:0]       addr_now [0:1];
  reg             men_settled [0:1];
  reg             wen_settled [0:1];
  reg             ren_settled [0:1];
  reg [7:0]       addr_settled [0:1];
  realtime        change_time [0:1];
  realtime        edge_time [0:1];
  reg             edge_write [0:1];
  reg             edge_read [0:1];
  reg [7:0]       edge_addr [0:1];
  reg             hold_seen [0:1];

  integer i;
  initial begin
    for (i = 0; i < 2; i = i + 1) begin
      change_time[i] = -1.0e6;
      edge_time[i] = -1.0e6;
      edge_write[i] = 1'b0;
      edge_read[i] = 1'b0;
      hold_seen[i] = 1'b1;
    end
  end

  function may_write(input men, input wen);
    may_write = (men & wen) !== 1'b0;
  endfunction

  function may_read(input men, input ren);
    may_read = (men & ren) !== 1'b0;
  endfunction

  // Fill one word with X, or all of them for an unknown address
  task spoil(input [7:0] addr);
    integer k;
    begin
      if (^addr === 1'bx) begin
        for (k = 0; k < 256; k = k + 1) memory[k] = {WIDTH{1'bx}};
        words_spoiled = words_spoiled + 256;
      end else begin
        memory[addr] = {WIDTH{1'bx}};
        words_spoiled = words_spoiled + 1;
      end
    end
  endtask

  task spoil_write(input [7:0] old_addr, input [7:0] new_addr);
    begin
      last_old_addr = old_addr;
      last_new_addr = new_addr;
      spoil(old_addr);
      if (new_addr !== old_addr) spoil(new_addr);
    end
  endtask

  // Track input changes. The settled values are those held for a whole
  // window before the first change of a burst of changes.
  task note_change(input integer port, input men, input wen, input ren, input [7:0] addr);
    begin
      if ($realtime - change_time[port] >= SETUP_PS * 0.001) begin
        men_settled[port] = men_now[port];
        wen_settled[port] = wen_now[port];
        ren_settled[port] = ren_now[port];
        addr_settled[port] = addr_now[port];
      end
      change_time[port] = $realtime;
      men_now[port] = men;
      wen_now[port] = wen;
      ren_now[port] = ren;
      addr_now[port] = addr;

      // Hold check against the last edge of this port
      if ($realtime > edge_time[port] && $realtime - edge_time[port] < HOLD_PS * 0.001
          && !hold_seen[port]) begin
        hold_seen[port] = 1'b1;
        if (edge_write[port] || may_write(men, wen)) begin
          hold_hits = hold_hits + 1;
          spoil_write(edge_addr[port], addr);
        end
        if (edge_read[port]) begin
          reads_spoiled = reads_spoiled + 1;
          if (port == 0) a_dout = {WIDTH{1'bx}};
          else b_dout = {WIDTH{1'bx}};
        end
      end
    end
  endtask

  always @(a_men or a_wen or a_ren or a_addr or a_din or a_bm)
    note_change(0, a_men, a_wen, a_ren, a_addr);

  always @(b_men or b_wen or b_ren or b_addr or b_din or b_bm)
    if (PORTS > 1) note_change(1, b_men, b_wen, b_ren, b_addr);

  // Access at an edge, spoiled when an input moved inside the setup window
  task access(input integer port, input men, input wen, input ren, input [7:0] addr,
              input [WIDTH-1:0] din, input [WIDTH-1:0] bm, inout [WIDTH-1:0] dout);
    reg spoiled;
    begin
      spoiled = $realtime - change_time[port] < SETUP_PS * 0.001;
      edge_time[port] = $realtime;
      edge_addr[port] = addr;
      edge_write[port] = may_write(men, wen);
      edge_read[port] = may_read(men, ren);
      hold_seen[port] = 1'b0;
      if (spoiled && (may_write(men_settled[port], wen_settled[port]) || may_write(men, wen))) begin
        setup_hits = setup_hits + 1;
        spoil_write(addr_settled[port], addr);
        edge_write[port] = 1'b1;
      end else if (may_write(men, wen)) begin
        if (^addr === 1'bx || (men & wen) === 1'bx) begin
          spoil(addr);
        end else begin
          memory[addr] = (memory[addr] & ~bm) | (din & bm);
        end
      end
      if (spoiled && (may_read(men_settled[port], ren_settled[port]) || may_read(men, ren))) begin
        reads_spoiled = reads_spoiled + 1;
        dout = {WIDTH{1'bx}};
      end else if (may_read(men, ren)) begin
        dout = ^addr === 1'bx ? {WIDTH{1'bx}} : memory[addr];
      end
    end
  endtask

  always @(posedge a_clk) access(0, a_men, a_wen, a_ren, a_addr, a_din, a_bm, a_dout);

  always @(posedge b_clk) if (PORTS > 1) access(1, b_men, b_wen, b_ren, b_addr, b_din, b_bm, b_dout);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  sram_window_array #(.WIDTH(32), .PORTS(2)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dout (A_DOUT),
    .b_clk (B_CLK), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN), .b_addr (B_ADDR),
    .b_din (B_DIN), .b_bm (B_BM), .b_dout (B_DOUT)
  );

  // The project never uses the test ports
  always @(A_BIST_EN or B_BIST_EN)
    if (A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0) $display("SRAM %m: test port enabled");

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] unused_b_dout;

  sram_window_array #(.WIDTH(64), .PORTS(1)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'h00),
    .b_din (64'h0), .b_bm (64'h0), .b_dout (unused_b_dout)
  );

  always @(A_BIST_EN)
    if (A_BIST_EN !== 1'b0) $display("SRAM %m: test port enabled");

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] unused_b_dout;

  sram_window_array #(.WIDTH(32), .PORTS(1)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'h00),
    .b_din (32'h0), .b_bm (32'h0), .b_dout (unused_b_dout)
  );

  always @(A_BIST_EN)
    if (A_BIST_EN !== 1'b0) $display("SRAM %m: test port enabled");

endmodule
