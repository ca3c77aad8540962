// Burst buffer unit test

`timescale 1ps / 1ps

module burst_fifo_tb;

  localparam int WINDOWS = 8;
  localparam logic [30:0] SCRAMBLE = 31'h2aaa_5555;

  // Clocks
  int  smp_half  = 3759;
  int  core_half = 3759;
  bit  smp_run   = 1'b1;
  bit  core_run  = 1'b1;
  logic clk_smp  = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always begin
    #(smp_half);
    if (smp_run || clk_smp) clk_smp = ~clk_smp;
  end

  always begin
    #(core_half);
    if (core_run || clk_core) clk_core = ~clk_core;
  end

  always #20000 clk_ring = ~clk_ring;

  // Resets and gate
  logic rst_smp_n   = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_ring_n  = 1'b0;
  logic core_clk_en = 1'b1;
  logic smp_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_gclk;
  logic core_tick;

  ssw_clocks u_clocks (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .core_clk_en (core_clk_en),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .smp_rst_n   (smp_rst_n),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .core_gclk   (core_gclk),
    .core_tick   (core_tick)
  );

  // Device under test
  logic        write_en;
  logic [31:0] write_i;
  logic [31:0] write_q;
  logic [8:0]  free_words;
  logic        reader_ready;
  logic        tables_clear_done;
  logic        word_valid;
  logic [31:0] word_i;
  logic [31:0] word_q;
  logic        writer_ready;
  logic        core_ready;

  ssw_burst_fifo dut (
    .clk_smp           (clk_smp),
    .smp_rst_n         (smp_rst_n),
    .write_en          (write_en),
    .write_i           (write_i),
    .write_q           (write_q),
    .free_words        (free_words),
    .reader_ready      (reader_ready),
    .clk_core          (core_gclk),
    .core_rst_n        (core_rst_n),
    .core_tick         (core_tick),
    .tables_clear_done (tables_clear_done),
    .word_valid        (word_valid),
    .word_i            (word_i),
    .word_q            (word_q),
    .writer_ready      (writer_ready),
    .core_ready        (core_ready)
  );

  // Skew the crossing buses
  // Each bit of the three pointers reaches its synchronizer after its own
  // delay of up to 7.4 ns, the limit that the max delay constraint allows,
  // so that a synchronizer can sample a mix of old and new bits.
  logic [8:0] skewed_write_gray;
  logic [8:0] skewed_boundary;
  logic [8:0] skewed_read_gray;

  for (genvar i = 0; i < 9; i++) begin : g_skew
    localparam int DELAY = ((i * 4) % 9 + 1) * 820;
    always @(dut.write_gray[i]) skewed_write_gray[i] <= #(DELAY) dut.write_gray[i];
    always @(dut.boundary[i]) skewed_boundary[i] <= #(DELAY) dut.boundary[i];
    always @(dut.read_gray[i]) skewed_read_gray[i] <= #(DELAY) dut.read_gray[i];
  end

  // Force again at every change, because the simulator does not follow a
  // forced expression that changes through a delayed assignment
  always @(skewed_write_gray) force dut.u_write_sync.d = skewed_write_gray;
  always @(skewed_boundary) force dut.u_boundary_sync.d = skewed_boundary;
  always @(skewed_read_gray) force dut.u_read_sync.d = skewed_read_gray;

  initial begin
    skewed_write_gray = '0;
    skewed_boundary = '0;
    skewed_read_gray = '0;
  end

  // Bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic int ones(input logic [8:0] value);
    int count = 0;
    for (int i = 0; i < 9; i++) count += int'(value[i]);
    return count;
  endfunction

  // Every word carries its serial number in the Q half and a scrambled
  // copy in the I half, so that a word read from the wrong place or a
  // stale word is recognized.
  int  next_serial = 0;
  int  written = 0;
  int  epoch = 0;
  int  epoch_first [int];
  bit  is_header [int];
  int  epoch_of [int];
  int  pointer_of [int];
  int  boundary_serial = 0;

  // Clear tables in the core
  bit  clear_allow = 1'b1;
  int  clear_length = 256;
  int  clear_count;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= 0;
    end else if (clear_count < clear_length) begin
      clear_count <= clear_count + 1;
    end
  end

  assign tables_clear_done = (clear_count >= clear_length) && clear_allow;

  // Writer
  typedef enum int {MODE_IDLE, MODE_CROSSINGS, MODE_FILL, MODE_FORCED} mode_t;
  mode_t mode = MODE_IDLE;
  int  spacing = 0;
  int  gap = 2;
  int  abort_percent = 10;
  int  forced_limit = 0;
  bit  forced_header = 1'b1;
  int  crossings_admitted = 0;
  int  crossings_dropped = 0;
  int  forced_words = 0;
  bit  writer_busy;
  int  windows_left;
  int  windows_done;
  int  wait_count;

  task automatic emit(input bit header);
    write_en <= 1'b1;
    write_i <= {header, 31'(next_serial) ^ SCRAMBLE};
    write_q <= 32'(next_serial);
    is_header[next_serial] = header;
    epoch_of[next_serial] = epoch;
    next_serial++;
  endtask

  always @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_en <= 1'b0;
      write_i <= '0;
      write_q <= '0;
      writer_busy <= 1'b0;
      windows_left <= 0;
      windows_done <= 0;
      wait_count <= 0;
    end else begin
      write_en <= 1'b0;
      if (wait_count > 0) begin
        wait_count <= wait_count - 1;
      end else if (writer_busy) begin
        if (windows_left > 0) begin
          emit(1'b0);
          windows_left <= windows_left - 1;
          windows_done <= windows_done + 1;
          wait_count <= spacing;
        end else begin
          emit(1'b1);
          writer_busy <= 1'b0;
          wait_count <= gap;
        end
      end else begin
        case (mode)
          MODE_CROSSINGS: begin
            // Admit a crossing only with room for all of its words
            if (reader_ready && (free_words >= 9'(WINDOWS + 1)) && !write_en) begin
              crossings_admitted++;
              windows_left <= ($urandom_range(99) < abort_percent) ? $urandom_range(WINDOWS - 1) : WINDOWS;
              windows_done <= 0;
              writer_busy <= 1'b1;
              wait_count <= spacing;
            end else begin
              crossings_dropped++;
              wait_count <= gap;
            end
          end
          MODE_FILL: begin
            // Write single words up to the last free one
            if (reader_ready && (free_words > 9'(write_en))) begin
              emit(($urandom_range(7) == 0));
            end
          end
          MODE_FORCED: begin
            // Write without admission, to move the boundary or to feed a
            // core that is not ready yet
            if (forced_words < forced_limit) begin
              emit(forced_header);
              forced_words++;
              wait_count <= spacing;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Log every word at its write edge
  always @(posedge clk_smp) begin
    if (smp_rst_n && write_en) begin
      if (write_q != 32'(written)) fail($sformatf("writer order broken at %0d", written));
      pointer_of[written] = int'(dut.write_pointer);
      if (write_i[31]) boundary_serial = written + 1;
      written++;
    end
  end

  // Checker
  int  last_serial = -1;
  bit  core_jump_pending = 1'b0;
  int  core_jump_floor = 0;
  int  take_pointer = -1;
  bit  writer_fell = 1'b1;
  bit  allow_skip = 1'b0;
  int  delivered = 0;
  int  skipped = 0;
  int  takes = 0;

  // Keep the recent pointer values
  int boundary_history [$];
  int write_history [$];

  always @(dut.write_pointer) begin
    write_history.push_back(int'(dut.write_pointer));
    if (write_history.size() > 64) void'(write_history.pop_front());
  end

  always @(dut.boundary) begin
    boundary_history.push_back(int'(dut.boundary));
    if (boundary_history.size() > 64) void'(boundary_history.pop_front());
  end

  always @(posedge core_gclk) begin
    if (core_rst_n && dut.core_load) begin
      take_pointer = int'(dut.boundary_copy);
      // Take only a value that the boundary really held
      if (!(take_pointer inside {boundary_history})) begin
        fail($sformatf("core took boundary %0d, a mix of bits", take_pointer));
      end
      takes++;
    end
    if (core_rst_n && !writer_ready) begin
      writer_fell = 1'b1;
    end
    if (core_rst_n && word_valid) begin
      check_word();
    end
    if ($test$plusargs("trace")) begin
      $display("trace %0t: rd %0d copy %0d flag %0d seen %0d stale %0d issue %0d en %0d tick %0d",
               $time, dut.read_pointer, dut.write_copy, dut.reader_flag, dut.writer_seen, dut.stale, dut.issue, dut.read_en, core_tick);
    end
  end

  task automatic check_word();
    int serial;
    serial = int'(word_q);
    checks++;
    delivered++;
    if (serial < 0 || serial >= written) begin
      fail($sformatf("word %0d was never written", serial));
      return;
    end
    if (word_i != {is_header[serial], 31'(serial) ^ SCRAMBLE}) begin
      fail($sformatf("word %0d has a wrong I half %h", serial, word_i));
    end
    if (epoch_of[serial] != epoch && writer_fell) begin
      fail($sformatf("phantom word %0d from before the sample reset", serial));
    end
    if (core_jump_pending) begin
      // Restart exactly at the boundary that the core took
      if (!(serial == 0 || is_header[serial-1] || serial == epoch_first[epoch_of[serial]])) begin
        fail($sformatf("core restarts at %0d, which is not a crossing start", serial));
      end
      if (serial < core_jump_floor) begin
        fail($sformatf("core restarts at %0d, before the boundary %0d at its reset", serial, core_jump_floor));
      end
      if (pointer_of[serial] != take_pointer) begin
        fail($sformatf("core restarts at pointer %0d, took %0d", pointer_of[serial], take_pointer));
      end
      core_jump_pending = 1'b0;
    end else if (serial != last_serial + 1) begin
      if (last_serial >= 0 && serial == epoch_first[epoch_of[serial]] && epoch_of[serial] > epoch_of[last_serial]) begin
        // Unread words before a sample reset are discarded
      end else if (allow_skip && serial > last_serial && epoch_of[serial] == epoch) begin
        skipped += serial - ((last_serial + 1 > epoch_first[epoch]) ? last_serial + 1 : epoch_first[epoch]);
      end else begin
        fail($sformatf("word %0d follows %0d", serial, last_serial));
      end
    end
    last_serial = serial;
  endtask

  // Pointer checks
  logic [8:0] last_write_gray;
  logic       last_writer_flag = 1'b0;
  logic [8:0] last_read_copy;
  logic       last_reader_seen = 1'b0;
  int         free_checks = 0;

  always @(posedge clk_smp) begin
    if (smp_rst_n) begin
      if (dut.write_gray != to_gray(dut.write_pointer)) fail("write Gray pointer does not match");
      if (last_writer_flag && dut.writer_flag && ones(dut.write_gray ^ last_write_gray) > 1) begin
        fail($sformatf("write Gray pointer steps %h to %h", last_write_gray, dut.write_gray));
      end
      // See the read copy move only forward while the reader flag is seen
      if (last_reader_seen && dut.reader_seen && (9'(dut.read_copy - last_read_copy) > 9'd256)) begin
        fail($sformatf("read copy jumps %0d to %0d under a raised flag", last_read_copy, dut.read_copy));
      end
      // Never promise more room than there is
      if (reader_ready && core_ready && !allow_skip && (int'(free_words) > 256 - int'(9'(dut.write_pointer - dut.read_pointer)))) begin
        fail($sformatf("free count %0d above the real %0d", free_words, 256 - int'(9'(dut.write_pointer - dut.read_pointer))));
      end
      if (reader_ready) free_checks++;
      last_write_gray = dut.write_gray;
      last_writer_flag = dut.writer_flag;
      last_read_copy = dut.read_copy;
      last_reader_seen = dut.reader_seen;
    end else begin
      last_writer_flag = 1'b0;
      last_reader_seen = 1'b0;
    end
  end

  logic [8:0] last_read_gray;
  logic       last_reader_flag = 1'b0;
  logic       last_clear_done = 1'b0;
  logic [8:0] last_write_copy;
  logic       last_writer_seen = 1'b0;

  always @(posedge core_gclk) begin
    if (core_rst_n) begin
      if (dut.read_gray != to_gray(dut.read_pointer)) fail("read Gray pointer does not match");
      if (last_reader_flag && dut.reader_flag && ones(dut.read_gray ^ last_read_gray) > 1) begin
        fail($sformatf("read Gray pointer steps %h to %h", last_read_gray, dut.read_gray));
      end
      // See the write copy move only forward while the writer flag is seen
      if (last_writer_seen && dut.writer_seen && (9'(dut.write_copy - last_write_copy) > 9'd256)) begin
        fail($sformatf("write copy jumps %0d to %0d under a raised flag", last_write_copy, dut.write_copy));
      end
      if (dut.writer_seen && dut.write_copy != last_write_copy && !(int'(dut.write_copy) inside {write_history})) begin
        fail($sformatf("write copy %0d is a mix of bits", dut.write_copy));
      end
      // Raise the reader flag only once the tables are clear
      if (!last_reader_flag && dut.reader_flag && !last_clear_done) begin
        fail("reader flag raised before the tables were clear");
      end
      last_read_gray = dut.read_gray;
      last_reader_flag = dut.reader_flag;
      last_clear_done = tables_clear_done;
      last_write_copy = dut.write_copy;
      last_writer_seen = dut.writer_seen;
    end else begin
      last_reader_flag = 1'b0;
      last_writer_seen = 1'b0;
    end
  end

  // Sequence helpers
  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_writer_idle();
    mode = MODE_IDLE;
    smp_cycles(2);
    while (writer_busy || write_en || wait_count > 0) @(posedge clk_smp);
    smp_cycles(2);
  endtask

  task automatic wait_ready(input string context_name);
    int guard = 0;
    while (!(core_ready && writer_ready && reader_ready)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("%s: handover does not complete", context_name));
        return;
      end
    end
  endtask

  task automatic expect_drained(input string context_name);
    wait_writer_idle();
    for (int guard = 0; guard < 1000 && last_serial != written - 1; guard++) @(posedge clk_core);
    core_cycles(10);
    if (last_serial != written - 1) begin
      fail($sformatf("%s: last word read %0d, last written %0d", context_name, last_serial, written - 1));
    end
    if (dut.read_pointer != dut.write_copy) fail($sformatf("%s: core not empty", context_name));
    $display("test %s: %0d words written, %0d read, last %0d", context_name, written, delivered, last_serial);
  endtask

  // Assert a reset away from the clock edges so that the bookkeeping
  // of the word in flight is not raced
  task automatic sample_reset(input int length);
    #100;
    rst_smp_n = 1'b0;
    next_serial = written;
    epoch++;
    epoch_first[epoch] = next_serial;
    writer_fell = 1'b0;
    #(length);
    rst_smp_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    #100;
    rst_core_n = 1'b0;
    core_jump_pending = 1'b1;
    core_jump_floor = boundary_serial;
    take_pointer = -1;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic stream(input int crossings, input string context_name);
    int target;
    target = crossings_admitted + crossings;
    mode = MODE_CROSSINGS;
    while (crossings_admitted < target) @(posedge clk_smp);
    expect_drained(context_name);
  endtask

  // Hold the gate closed with a reader that is about to read
  // The reader flag rises at the last gated edge, when the write copy is
  // already ahead of the read pointer, so the core holds unread words.
  task automatic freeze_reader(input bit stop_root, input int words);
    // Bring the pointers to 37
    wait_writer_idle();
    forced_words = 0;
    forced_limit = int'(9'(9'd37 - dut.write_pointer));
    forced_header = 1'b1;
    spacing = 0;
    mode = MODE_FORCED;
    while (forced_words < forced_limit) @(posedge clk_smp);
    expect_drained("pointer alignment");
    clear_length = 16;
    clear_allow = 1'b0;
    core_reset(20000);
    wait (dut.core_step == 4'd12);
    core_jump_pending = 1'b0;
    last_serial = written - 1;
    // Write words that the core has not read yet
    forced_words = 0;
    forced_limit = words;
    forced_header = 1'b0;
    spacing = 0;
    mode = MODE_FORCED;
    while (forced_words < words) @(posedge clk_smp);
    wait_writer_idle();
    core_cycles(6);
    @(negedge clk_core);
    if (stop_root) begin
      clear_allow = 1'b1;
      @(posedge clk_core);
      core_run = 1'b0;
    end else begin
      core_clk_en = 1'b0;
      @(posedge clk_core);
      @(posedge clk_core);
      @(negedge clk_core);
      clear_allow = 1'b1;
      @(posedge clk_core);
    end
    #20000;
    if (!dut.reader_flag || dut.read_pointer == dut.write_copy || dut.read_en) begin
      fail("reader not frozen in the ready state");
    end
    $display("test frozen reader: read %0d, write copy %0d, reader flag %0d",
             dut.read_pointer, dut.write_copy, dut.reader_flag);
  endtask

  // Sequence
  initial begin
    $display("burst_fifo_tb: start");
    epoch_first[0] = 0;
    #50000;
    rst_ring_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    core_jump_pending = 1'b1;
    core_jump_floor = 0;
    writer_fell = 1'b0;
    wait_ready("power up");
    $display("test power up: ready after %0t ps", $time);

    // Stream crossings at equal clocks
    spacing = 1;
    gap = 2;
    stream(40, "stream 133/133");

    // Stream crossings at 80 MHz samples
    smp_half = 6250;
    spacing = 0;
    gap = 1;
    stream(40, "stream 80/133");
    smp_half = 3761;

    // Fill the buffer with the gate closed
    core_clk_en = 1'b0;
    core_cycles(6);
    mode = MODE_FILL;
    smp_cycles(400);
    mode = MODE_IDLE;
    smp_cycles(10);
    if (free_words != 0) fail($sformatf("full buffer shows %0d free words", free_words));
    if (9'(dut.write_pointer - dut.read_pointer) != 9'd256) fail("full buffer does not hold 256 words");
    $display("test full: free %0d, held %0d", free_words, 9'(dut.write_pointer - dut.read_pointer));
    core_clk_en = 1'b1;
    expect_drained("full drain");
    smp_cycles(10);
    if (free_words != 9'd256) fail($sformatf("empty buffer shows %0d free words", free_words));

    // Gate the core at random while streaming
    fork
      begin
        repeat (60) begin
          core_cycles($urandom_range(1, 20));
          core_clk_en = ~core_clk_en;
        end
        core_clk_en = 1'b1;
      end
      begin
        spacing = 0;
        gap = 1;
        mode = MODE_CROSSINGS;
        core_cycles(1300);
      end
    join
    expect_drained("random gating");

    // Reset the sample side while the core runs
    for (int trial = 0; trial < 12; trial++) begin
      mode = MODE_CROSSINGS;
      spacing = trial % 3;
      smp_cycles($urandom_range(5, 60));
      sample_reset($urandom_range(1000, 60000));
      wait_ready("sample reset");
      stream(3, $sformatf("sample reset %0d", trial));
    end

    // Reset the sample side with the pointers in the upper half
    // A stale write copy of 0 then looks like a full buffer to the core, so
    // a writer flag that rose before the copy settled would read old words.
    for (int trial = 0; trial < 24; trial++) begin
      core_half = 3759 + (trial * 7) % 23;
      wait_writer_idle();
      forced_words = 0;
      forced_limit = int'(9'(9'(260 + 10 * trial) - dut.write_pointer));
      forced_header = 1'b1;
      spacing = 0;
      mode = MODE_FORCED;
      while (forced_words < forced_limit) @(posedge clk_smp);
      expect_drained($sformatf("upper half alignment %0d", trial));
      sample_reset($urandom_range(1000, 30000));
      wait_ready("upper half sample reset");
      spacing = 1;
      stream(1, $sformatf("sample reset at pointer %0d", 260 + 10 * trial));
    end
    core_half = 3759;

    // Reset the core at every window of a crossing
    for (int clear = 0; clear < 2; clear++) begin
      clear_length = clear ? 256 : 4;
      for (int k = 0; k <= WINDOWS; k++) begin
        int start;
        spacing = 2;
        gap = 3;
        abort_percent = 0;
        wait_writer_idle();
        start = crossings_admitted;
        mode = MODE_CROSSINGS;
        while (crossings_admitted == start) @(posedge clk_smp);
        mode = MODE_IDLE;
        while (windows_done < k && writer_busy) @(posedge clk_smp);
        core_reset($urandom_range(2000, 30000));
        wait_ready("core reset");
        stream(3, $sformatf("core reset at window %0d, clear %0d", k, clear_length));
      end
    end
    abort_percent = 10;

    // Reset the core while the sample clock is stopped
    wait_writer_idle();
    smp_run = 1'b0;
    core_reset(20000);
    core_cycles(400);
    if (!core_ready) fail("core not ready while the sample clock is stopped");
    smp_run = 1'b1;
    wait_ready("core reset, sample stopped");
    stream(5, "core reset with sample clock stopped");

    // Reset the sample side while the core is gated
    freeze_reader(1'b0, 5);
    sample_reset(20000);
    smp_cycles(40);
    mode = MODE_CROSSINGS;
    smp_cycles(60);
    core_clk_en = 1'b1;
    wait_ready("gated sample reset");
    allow_skip = 1'b0;
    stream(5, "sample reset while gated");

    // Reset the sample side while the core clock is stopped
    // The core cannot tell a stopped root from a running one, so it may
    // read twice on stale copies after the restart. The words it skips
    // are counted, and none may be a word from before the reset.
    for (int trial = 0; trial < 2; trial++) begin
      freeze_reader(1'b1, 5);
      allow_skip = 1'b1;
      skipped = 0;
      sample_reset(20000);
      smp_cycles(40);
      if (trial == 0) begin
        mode = MODE_CROSSINGS;
        smp_cycles(60);
      end
      core_run = 1'b1;
      core_cycles(20);
      if (9'(dut.write_copy - dut.read_pointer) > 9'd256) begin
        $display("test stopped core clock: read pointer %0d ahead of the write copy %0d", dut.read_pointer, dut.write_copy);
      end
      wait_ready("stopped sample reset");
      stream(5, $sformatf("sample reset while the core clock is stopped, trial %0d", trial));
      $display("test stopped core clock, trial %0d: %0d words skipped", trial, skipped);
      allow_skip = 1'b0;
    end

    // Reset the sample side while the core waits to take the boundary
    wait_writer_idle();
    clear_length = 16;
    core_reset(20000);
    wait (dut.core_step == 4'd5);
    @(negedge clk_core);
    core_clk_en = 1'b0;
    core_cycles(6);
    if (dut.core_step != 4'd8 || !dut.writer_seen || dut.boundary_sync != dut.boundary_copy) begin
      fail("reader not frozen before its take");
    end
    sample_reset(20000);
    smp_cycles(40);
    core_clk_en = 1'b1;
    wait_ready("gated take");
    if (dut.read_pointer != dut.write_copy) begin
      fail($sformatf("read pointer %0d differs from the reloaded write pointer %0d", dut.read_pointer, dut.write_copy));
    end
    stream(3, "sample reset while the core waits to take the boundary");

    // Move the boundary while the core takes it
    for (int trial = 0; trial < 16; trial++) begin
      realtime take_time;
      realtime last_header_time;
      clear_length = 4;
      smp_half = (trial < 8) ? 3761 : 6250;
      core_half = 3759 + trial;
      wait_writer_idle();
      spacing = trial % 2;
      forced_words = 0;
      forced_limit = 60;
      forced_header = 1'b1;
      mode = MODE_FORCED;
      smp_cycles(2 + trial);
      core_reset($urandom_range(2000, 20000));
      fork
        begin
          wait (dut.core_load);
          take_time = $realtime;
        end
        begin
          while (forced_words < forced_limit) @(posedge clk_smp);
          last_header_time = $realtime;
        end
      join
      wait_ready("boundary");
      spacing = 1;
      stream(2, $sformatf("boundary moving, trial %0d", trial));
      $display("test boundary trial %0d: taken %0s the last header", trial,
               (take_time < last_header_time) ? "before" : "after");
    end
    smp_half = 3761;
    core_half = 3759;

    // Stop and restart the sample clock without reset
    mode = MODE_CROSSINGS;
    smp_cycles(30);
    wait_writer_idle();
    smp_run = 1'b0;
    core_cycles(100);
    smp_run = 1'b1;
    stream(5, "sample clock restart");

    $display("burst_fifo_tb: %0d words checked, %0d free count checks, %0d boundary takes, %0d crossings admitted, %0d dropped",
             checks, free_checks, takes, crossings_admitted, crossings_dropped);
    if (errors == 0) begin
      $display("PASS burst_fifo_tb");
    end else begin
      $display("FAIL burst_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("FAIL burst_fifo_tb: time-out");
    $finish;
  end

endmodule
