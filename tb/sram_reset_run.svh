// SRAM reset sweep

  // Last rising edge of each clock
  realtime sram_smp_edge_at = 0.0;
  realtime sram_core_edge_at = 0.0;

  always @(posedge clk_smp) sram_smp_edge_at = $realtime;
  always @(posedge clk_core) sram_core_edge_at = $realtime;

  // Sweep totals
  int sram_resets [2] = '{0, 0};
  int sram_setup_hits [2] = '{0, 0};
  int sram_hold_hits [2] = '{0, 0};
  int sram_clear_points [2] = '{0, 0};
  int sram_words_spoiled = 0;
  int sram_reads_spoiled = 0;
  int sram_table_writes [6] = '{0, 0, 0, 0, 0, 0};
  int sram_header_writes = 0;
  int sram_offset_min = 0;
  int sram_offset_max = 0;
  int sram_offset_count [int];

`ifdef SRAM_WINDOW_MODELS

  typedef struct {
    int setup_hits;
    int hold_hits;
    int words_spoiled;
    int reads_spoiled;
  } sram_counts_t;

  // Counts of the SRAM models: the burst buffer (domain 0) or the tables (1)
  function automatic sram_counts_t sram_counts(input int domain);
    sram_counts_t counts;
    if (domain == 0) begin
      counts.setup_hits = dut.u_burst.u_ram_i.u_macro.u_array.setup_hits
                        + dut.u_burst.u_ram_q.u_macro.u_array.setup_hits;
      counts.hold_hits = dut.u_burst.u_ram_i.u_macro.u_array.hold_hits
                       + dut.u_burst.u_ram_q.u_macro.u_array.hold_hits;
      counts.words_spoiled = dut.u_burst.u_ram_i.u_macro.u_array.words_spoiled
                           + dut.u_burst.u_ram_q.u_macro.u_array.words_spoiled;
      counts.reads_spoiled = dut.u_burst.u_ram_i.u_macro.u_array.reads_spoiled
                           + dut.u_burst.u_ram_q.u_macro.u_array.reads_spoiled;
    end else begin
      counts.setup_hits = dut.u_tables.u_hist0.u_macro.u_array.setup_hits
                        + dut.u_tables.u_hist1.u_macro.u_array.setup_hits
                        + dut.u_tables.u_hist2.u_macro.u_array.setup_hits
                        + dut.u_tables.u_hist3.u_macro.u_array.setup_hits
                        + dut.u_tables.u_rpt.u_macro.u_array.setup_hits
                        + dut.u_tables.u_applied.u_macro.u_array.setup_hits;
      counts.hold_hits = dut.u_tables.u_hist0.u_macro.u_array.hold_hits
                       + dut.u_tables.u_hist1.u_macro.u_array.hold_hits
                       + dut.u_tables.u_hist2.u_macro.u_array.hold_hits
                       + dut.u_tables.u_hist3.u_macro.u_array.hold_hits
                       + dut.u_tables.u_rpt.u_macro.u_array.hold_hits
                       + dut.u_tables.u_applied.u_macro.u_array.hold_hits;
      counts.words_spoiled = dut.u_tables.u_hist0.u_macro.u_array.words_spoiled
                           + dut.u_tables.u_hist1.u_macro.u_array.words_spoiled
                           + dut.u_tables.u_hist2.u_macro.u_array.words_spoiled
                           + dut.u_tables.u_hist3.u_macro.u_array.words_spoiled
                           + dut.u_tables.u_rpt.u_macro.u_array.words_spoiled
                           + dut.u_tables.u_applied.u_macro.u_array.words_spoiled;
      counts.reads_spoiled = dut.u_tables.u_hist0.u_macro.u_array.reads_spoiled
                           + dut.u_tables.u_hist1.u_macro.u_array.reads_spoiled
                           + dut.u_tables.u_hist2.u_macro.u_array.reads_spoiled
                           + dut.u_tables.u_hist3.u_macro.u_array.reads_spoiled
                           + dut.u_tables.u_rpt.u_macro.u_array.reads_spoiled
                           + dut.u_tables.u_applied.u_macro.u_array.reads_spoiled;
    end
    return counts;
  endfunction

  // Write enables that the next edge of the tables takes
  function automatic logic [5:0] table_writes_pending();
    return {dut.u_tables.u_applied.u_macro.A_MEN & dut.u_tables.u_applied.u_macro.A_WEN,
            dut.u_tables.u_rpt.u_macro.A_MEN & dut.u_tables.u_rpt.u_macro.A_WEN,
            dut.u_tables.u_hist3.u_macro.A_MEN & dut.u_tables.u_hist3.u_macro.A_WEN,
            dut.u_tables.u_hist2.u_macro.A_MEN & dut.u_tables.u_hist2.u_macro.A_WEN,
            dut.u_tables.u_hist1.u_macro.A_MEN & dut.u_tables.u_hist1.u_macro.A_WEN,
            dut.u_tables.u_hist0.u_macro.A_MEN & dut.u_tables.u_hist0.u_macro.A_WEN};
  endfunction

  function automatic string table_names(input logic [5:0] mask);
    string names [6] = '{"u_hist0", "u_hist1", "u_hist2", "u_hist3", "u_rpt", "u_applied"};
    string text = "";
    for (int t = 0; t < 6; t++) begin
      if (mask[t]) text = {text, text == "" ? "" : " ", names[t]};
    end
    return text;
  endfunction

  // Wait for the next SRAM write of the domain, then assert its reset at
  // offset_ps from that write's clock edge and check where the edge fell
  task automatic sram_edge_reset(input int domain, input bit header, input int offset_ps);
    realtime edge_at, write_at;
    logic [5:0] tables;
    string target;
    sram_counts_t start, finish;
    int setup_ps, hold_ps, hits;
    bit found;

    found = 1'b0;
    tables = '0;
    for (int edges = 0; edges < 400 && !found; edges++) begin
      if (domain == 0) @(posedge clk_smp);
      else @(posedge clk_core);
      edge_at = $realtime;
      #0.001;
      if (domain == 0) begin
        found = dut.u_burst.u_ram_i.u_macro.A_MEN === 1'b1
                && (!header || dut.u_burst.u_ram_i.u_macro.A_DIN[31] === 1'b1);
      end else begin
        tables = table_writes_pending();
        found = tables[4] === 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no %s write in flight for the reset at %0d ps",
                     domain == 0 ? "burst buffer" : "table", offset_ps));
      return;
    end
    write_at = edge_at + (domain == 0 ? smp_period : core_period);
    target = domain == 0 ? (header ? "u_ram_i u_ram_q header" : "u_ram_i u_ram_q window")
                         : table_names(tables);
    if (domain == 0) begin
      if (header) sram_header_writes++;
    end else begin
      for (int t = 0; t < 6; t++) if (tables[t]) sram_table_writes[t]++;
    end

    // Assert the reset
    start = sram_counts(domain);
    #(write_at + real'(offset_ps) * 0.001 - $realtime);
    if (domain == 0) rst_smp_n = 1'b0;
    else rst_core_n = 1'b0;
    #2.0;
    if ((domain == 0 ? sram_smp_edge_at : sram_core_edge_at) - write_at > 0.0005
        || write_at - (domain == 0 ? sram_smp_edge_at : sram_core_edge_at) > 0.0005) begin
      fail($sformatf("write edge expected at %0.3f ns came at %0.3f ns", write_at,
                     domain == 0 ? sram_smp_edge_at : sram_core_edge_at));
    end
    finish = sram_counts(domain);

    // The model must flag exactly the writes inside its window
    setup_ps = dut.u_burst.u_ram_i.u_macro.u_array.SETUP_PS;
    hold_ps = dut.u_burst.u_ram_i.u_macro.u_array.HOLD_PS;
    hits = (finish.setup_hits - start.setup_hits) + (finish.hold_hits - start.hold_hits);
    if (offset_ps > -setup_ps && offset_ps < 0 && finish.setup_hits == start.setup_hits) begin
      fail($sformatf("reset %0d ps before the write edge not flagged by the SRAM model", -offset_ps));
    end
    if (offset_ps > 0 && offset_ps < hold_ps && finish.hold_hits == start.hold_hits) begin
      fail($sformatf("reset %0d ps after the write edge not flagged by the SRAM model", offset_ps));
    end
    if ((offset_ps <= -setup_ps || offset_ps >= hold_ps) && hits != 0) begin
      fail($sformatf("reset at %0d ps flagged by the SRAM model outside its window", offset_ps));
    end
    if (hits == 0) sram_clear_points[domain]++;
    sram_setup_hits[domain] += finish.setup_hits - start.setup_hits;
    sram_hold_hits[domain] += finish.hold_hits - start.hold_hits;
    sram_words_spoiled += finish.words_spoiled - start.words_spoiled;
    sram_reads_spoiled += finish.reads_spoiled - start.reads_spoiled;
    sram_resets[domain]++;
    if (sram_resets[0] + sram_resets[1] == 1 || offset_ps < sram_offset_min) sram_offset_min = offset_ps;
    if (sram_resets[0] + sram_resets[1] == 1 || offset_ps > sram_offset_max) sram_offset_max = offset_ps;
    sram_offset_count[offset_ps] = 1;
    $display("BENCH %0t sram_reset %0d: %s at %0d ps from the write edge of %s; model: %0d setup, %0d hold, %0d words spoiled",
             $time, sram_resets[0] + sram_resets[1], domain == 0 ? "rst_smp_n" : "rst_core_n",
             offset_ps, target, finish.setup_hits - start.setup_hits,
             finish.hold_hits - start.hold_hits, finish.words_spoiled - start.words_spoiled);
  endtask

`endif

  // Core thread of the sram_reset run
  task automatic sram_reset_core();
`ifndef SRAM_WINDOW_MODELS
    fail("the sram_reset run needs the SRAM models with a timing window (make sram-reset)");
    threads_done++;
`else
    int pc;
    pc = 0;
    forever begin
      logic [63:0] op;
      op = ops_core[pc];
      if (trace) $display("BENCH %0t core op %0d: %016x", $time, pc, op);
      pc++;
      case (op[63:56])
        OP_END: break;
        OP_SIG: events[op[43:32]] = 1'b1;
        OP_WAIT: wait (events[op[43:32]]);
        OP_DELAY: #(op[31:0]);
        OP_RESET: begin
          if (op[31:28] == 4'd4) begin
            sram_edge_reset(int'(op[55:48]), op[33], int'($signed(op[27:0])));
          end else begin
            do_reset(op[55:48], op[47:32], op[31:0]);
          end
        end
        default: fail($sformatf("core op %016x", op));
      endcase
    end

    // Summary
    $display("FIGURE sram_reset_offsets %0d", sram_offset_count.size());
    $display("FIGURE sram_reset_offset_min_ps %0d", sram_offset_min);
    $display("FIGURE sram_reset_offset_max_ps %0d", sram_offset_max);
    $display("FIGURE sram_reset_smp_resets %0d", sram_resets[0]);
    $display("FIGURE sram_reset_core_resets %0d", sram_resets[1]);
    $display("FIGURE sram_reset_smp_writes_hit %0d", sram_resets[0] - sram_clear_points[0]);
    $display("FIGURE sram_reset_core_writes_hit %0d", sram_resets[1] - sram_clear_points[1]);
    $display("FIGURE sram_reset_setup_hits %0d", sram_setup_hits[0] + sram_setup_hits[1]);
    $display("FIGURE sram_reset_hold_hits %0d", sram_hold_hits[0] + sram_hold_hits[1]);
    $display("FIGURE sram_reset_words_spoiled %0d", sram_words_spoiled);
    $display("FIGURE sram_reset_reads_spoiled %0d", sram_reads_spoiled);
    $display("FIGURE sram_reset_header_writes %0d", sram_header_writes);
    $display("FIGURE sram_reset_hist_writes %0d %0d %0d %0d", sram_table_writes[0],
             sram_table_writes[1], sram_table_writes[2], sram_table_writes[3]);
    $display("FIGURE sram_reset_rpt_writes %0d", sram_table_writes[4]);
    $display("FIGURE sram_reset_applied_writes %0d", sram_table_writes[5]);
    $display("FIGURE sram_reset_records %0d", rec_index);
    $display("FIGURE sram_reset_freq_words %0d", freq_index);
    threads_done++;
`endif
  endtask
