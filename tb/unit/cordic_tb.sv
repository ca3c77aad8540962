// CORDIC unit testbench

`timescale 1ns / 1ps

module cordic_tb;

  localparam logic [1:0] TAG_WINDOW = 2'd1;
  localparam logic [1:0] TAG_FIRST = 2'd2;
  localparam logic [1:0] TAG_HEADER = 2'd3;

  // Edges from a word at the inputs to its result, and to its header flag
  localparam int LATENCY = 17;
  localparam int AHEAD = 15;

  localparam int RESET_CYCLES = 3;
  localparam int DRAIN_CYCLES = LATENCY + 8;
  localparam int FAILS_SHOWN = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [1:0]  in_tag = '0;
  logic [27:0] in_i = '0;
  logic [27:0] in_q = '0;
  logic [1:0]  out_tag;
  logic [15:0] out_phase;
  logic [27:0] out_magnitude;
  logic        header_ahead;

  ssw_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tag        (in_tag),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_tag       (out_tag),
    .out_phase     (out_phase),
    .out_magnitude (out_magnitude),
    .header_ahead  (header_ahead)
  );

  // Stimulus rows and expected results by row
  string       dir;
  logic [1:0]  row_tag [$];
  logic [27:0] row_i [$];
  logic [27:0] row_q [$];
  logic [15:0] expect_phase [int];
  logic [27:0] expect_magnitude [int];
  bit          row_checked [int];

  task automatic load;
    int fd;
    logic [31:0] tag;
    logic [31:0] word_i;
    logic [31:0] word_q;
    int row;
    logic [31:0] phase;
    logic [31:0] magnitude;
    int windows;

    fd = $fopen({dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/stimulus.txt", dir);
    while ($fscanf(fd, "%h %h %h\n", tag, word_i, word_q) == 3) begin
      row_tag.push_back(tag[1:0]);
      row_i.push_back(word_i[27:0]);
      row_q.push_back(word_q[27:0]);
    end
    $fclose(fd);

    fd = $fopen({dir, "/expected.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/expected.txt", dir);
    while ($fscanf(fd, "%h %h %h\n", row, phase, magnitude) == 3) begin
      if (row < 0 || row >= row_tag.size() || !(row_tag[row] inside {TAG_WINDOW, TAG_FIRST})) begin
        $fatal(1, "FAIL: expected result for row %0d, which is no window", row);
      end
      expect_phase[row] = phase[15:0];
      expect_magnitude[row] = magnitude[27:0];
    end
    $fclose(fd);

    if (row_tag.size() == 0 || expect_phase.num() == 0) begin
      $fatal(1, "FAIL: empty stimulus or expected results in %s", dir);
    end
    windows = 0;
    foreach (row_tag[k]) begin
      if (row_tag[k] inside {TAG_WINDOW, TAG_FIRST}) windows++;
    end
    if (windows != expect_phase.num()) begin
      $fatal(1, "FAIL: %0d windows in the stimulus, %0d expected results", windows, expect_phase.num());
    end
    $display("cordic_tb: loaded %0d rows and %0d expected windows", row_tag.size(), expect_phase.num());
  endtask

  // Failures, the first few in full
  int errors = 0;
  int phase_errors = 0;
  int magnitude_errors = 0;
  int tag_errors = 0;
  int ahead_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAILS_SHOWN) $display("FAIL %s", message);
  endfunction

  // Row on the inputs at each edge, -1 for none
  int     current_row = -1;
  int     row_at_edge [$];
  logic [1:0] tag_at_edge [$];

  // Check the outputs at every edge against the words of earlier edges
  int phase_checks = 0;
  int magnitude_checks = 0;
  int tag_checks = 0;
  int ahead_checks = 0;

  always @(posedge clk) begin
    int edge_number;
    int row;
    logic [1:0] expected_tag;
    logic expected_ahead;

    edge_number = row_at_edge.size();
    row_at_edge.push_back(rst_n ? current_row : -1);
    tag_at_edge.push_back(rst_n ? in_tag : 2'd0);

    if (rst_n) begin
      expected_tag = edge_number >= LATENCY ? tag_at_edge[edge_number - LATENCY] : 2'd0;
      expected_ahead = edge_number >= AHEAD && tag_at_edge[edge_number - AHEAD] == TAG_HEADER;

      tag_checks++;
      if (out_tag !== expected_tag) begin
        tag_errors++;
        fail($sformatf("edge %0d: out_tag %0d, expected %0d", edge_number, out_tag, expected_tag));
      end
      ahead_checks++;
      if (header_ahead !== expected_ahead) begin
        ahead_errors++;
        fail($sformatf("edge %0d: header_ahead %0d, expected %0d", edge_number, header_ahead, expected_ahead));
      end

      row = edge_number >= LATENCY ? row_at_edge[edge_number - LATENCY] : -1;
      if (row >= 0 && expect_phase.exists(row)) begin
        row_checked[row] = 1'b1;
        phase_checks++;
        magnitude_checks++;
        if (out_phase !== expect_phase[row]) phase_errors++;
        if (out_magnitude !== expect_magnitude[row]) magnitude_errors++;
        if (out_phase !== expect_phase[row] || out_magnitude !== expect_magnitude[row]) begin
          fail($sformatf("row %0d (I %07x Q %07x): phase %04x magnitude %07x, expected %04x %07x",
                         row, row_i[row], row_q[row], out_phase, out_magnitude,
                         expect_phase[row], expect_magnitude[row]));
        end
      end
    end
  end

  // Drive one row per cycle between falling edges
  initial begin
    int total;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL: missing +dir=");
    load();

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("cordic_tb: reset released");

    for (int row = 0; row < row_tag.size(); row++) begin
      @(negedge clk);
      current_row = row;
      in_tag = row_tag[row];
      in_i = row_i[row];
      in_q = row_q[row];
      if ((row + 1) % 2000 == 0) begin
        $display("cordic_tb: row %0d, %0d windows checked, %0d failures", row + 1, phase_checks, errors);
      end
    end

    @(negedge clk);
    current_row = -1;
    in_tag = '0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Every expected window must have been compared once
    foreach (expect_phase[row]) begin
      if (!row_checked.exists(row)) fail($sformatf("row %0d: window never compared", row));
    end

    total = phase_checks + magnitude_checks + tag_checks + ahead_checks;
    $display("cordic_tb: %0d phase, %0d magnitude, %0d out_tag and %0d header_ahead checks",
             phase_checks, magnitude_checks, tag_checks, ahead_checks);
    if (errors != 0 || total == 0 || phase_checks != expect_phase.num()) begin
      $display("FAIL: %0d failures in %0d checks (phase %0d, magnitude %0d, out_tag %0d, header_ahead %0d), %0d of %0d windows compared",
               errors, total, phase_errors, magnitude_errors, tag_errors, ahead_errors,
               phase_checks, expect_phase.num());
      $fatal(1);
    end
    $display("PASS: %0d checks, %0d windows", total, phase_checks);
    $finish;
  end

endmodule
