// Phase and correction tables

module ssw_tables (
  input  logic            clk,
  input  logic [5:0]      read_en,
  input  logic [5:0]      write_en,
  input  logic [7:0]      addr,
  input  logic [63:0]     hist_wdata,
  input  logic [63:0]     rpt_wdata,
  input  logic [31:0]     applied_wdata,
  output logic [3:0][63:0] hist_rdata,
  output logic [63:0]     rpt_rdata,
  output logic [31:0]     applied_rdata
);

  ssw_sram_1p_256x64 u_hist0 (
    .clk        (clk),
    .read_en    (read_en[0]),
    .write_en   (write_en[0]),
    .addr       (addr),
    .write_data (hist_wdata),
    .read_data  (hist_rdata[0])
  );

  ssw_sram_1p_256x64 u_hist1 (
    .clk        (clk),
    .read_en    (read_en[1]),
    .write_en   (write_en[1]),
    .addr       (addr),
    .write_data (hist_wdata),
    .read_data  (hist_rdata[1])
  );

  ssw_sram_1p_256x64 u_hist2 (
    .clk        (clk),
    .read_en    (read_en[2]),
    .write_en   (write_en[2]),
    .addr       (addr),
    .write_data (hist_wdata),
    .read_data  (hist_rdata[2])
  );

  ssw_sram_1p_256x64 u_hist3 (
    .clk        (clk),
    .read_en    (read_en[3]),
    .write_en   (write_en[3]),
    .addr       (addr),
    .write_data (hist_wdata),
    .read_data  (hist_rdata[3])
  );

  ssw_sram_1p_256x64 u_rpt (
    .clk        (clk),
    .read_en    (read_en[4]),
    .write_en   (write_en[4]),
    .addr       (addr),
    .write_data (rpt_wdata),
    .read_data  (rpt_rdata)
  );

  ssw_sram_1p_256x32 u_applied (
    .clk        (clk),
    .read_en    (read_en[5]),
    .write_en   (write_en[5]),
    .addr       (addr),
    .write_data (applied_wdata),
    .read_data  (applied_rdata)
  );

endmodule
