// Root clock gate with the tree delay behind it

`timescale 1ns/1ps

// The sinks of the gated clock see an edge one tree delay after the gate
// has taken its enable. Delay the enable by that much so that an enable
// which falls inside an SRAM's setup window still lets that edge through,
// as on the layout (clk_core insertion delay 1.261 ns at the slow corner).
module sg13g2_slgcp_1 #(
  parameter integer TREE_PS = 1261
) (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_seen;
  reg enable_latch;

  always @(GATE or SCE) enable_seen <= #(TREE_PS * 0.001) GATE | SCE;

  always @* begin
    if (!CLK) begin
      enable_latch = enable_seen;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
