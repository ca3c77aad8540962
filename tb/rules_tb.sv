// Rule checks on the top-level testbench

`include "gallego_ssw_tb.sv"

module gallego_ssw_rules (
  input logic        clk_smp,
  input logic        clk_core,
  input logic        clk_ring,
  input logic        rst_smp_n,
  input logic        rst_core_n,
  input logic        rst_ring_n,
  input logic        smp_gate,
  input logic        smp_valid,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        ring_out_valid,
  input logic [7:0]  ring_out_data,
  input logic        rec_valid,
  input logic [63:0] rec_data
);

  localparam logic [7:0] TAKE_AFTER_END    = 8'h50;
  localparam logic [7:0] ADMIT_AFTER_ABORT = 8'h51;
  localparam logic [7:0] SNAPSHOT_RESET    = 8'h52;
  localparam logic [7:0] TAKE_AFTER_SHORT_END = 8'h53;
  localparam logic [7:0] MARK_THRESHOLD = 8'h54;
  localparam int MAX_LINES = 2048;

  // Check roles of the take-after-end intent
  localparam int OWN_SET         = 0;
  localparam int FIRST_UNDER_NEW = 1;
  localparam int HELD_UNDER_OLD  = 2;
  localparam int APPLY_READS     = 3;

  // Check roles of the take-after-short-end intent
  localparam int SHORT_OWN    = 0;
  localparam int SHORT_NEW    = 1;
  localparam int SHORT_UNREAD = 4;

  // Snapshot intent: the line that measures the rate again, and the swept group
  localparam int RATE_LINE = 2;
  localparam int SWEPT     = 0;

  localparam logic [15:0] ADDR_APPLY      = 16'h0002;
  localparam logic [15:0] ADDR_SMP_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SMP_DROPS  = 16'h0011;
  localparam logic [15:0] ADDR_SNAPSHOTS  = 16'h0014;

  // Intent of the run, eight 32-bit fields a line:
  //   take after end: role, trial, ending, gate-low words, record, spiral, other spiral,
  //     or for the APPLY reads: role, APPLY write, bound in clk_ring cycles, reads,
  //     crossings, gate-low words, words a crossing, the APPLY's crossing
  //   take after short end: role, trial with the last window's tail in words, its
  //     mark's sample and the mark layout, record, record's high and low half, spiral
  //     and other spiral, old and new set's window length and holdoff;
  //     for a drawn trial: role, trial, the old set's APPLY write, C1's record,
  //     admissions and records expected, old and new spiral, lead words and holdoff;
  //     APPLY reads as for take after end
  //   admission after abort: trial, windows of the aborted crossing, free words,
  //     dropped and aborted counts, record expected, record
  //   mark threshold: the marks' sample, SYNC_THRESHOLD, records expected
  //   snapshot after reset: domain, step, phase and width in ps, SMP_STATUS after it,
  //     steps of the sweep or trials of the draw, clk_smp period in ps, swept or drawn;
  //     a line of domain 2 measures the rate again at a new clk_smp period
  logic [255:0] intent [MAX_LINES];
  logic [7:0]   code = 8'h00;
  int           lines = 0;
  int           windows = 0;
  bit           loaded = 1'b0;
  int           short_lines [5] = '{0, 0, 0, 0, 0};

  task automatic fail(input string message);
    gallego_ssw_tb.fail(message);
  endtask

  function automatic logic [31:0] field(input int line, input int index);
    return intent[line][255 - 32 * index -: 32];
  endfunction

  initial begin
    string file;
    #1;
    file = {gallego_ssw_tb.case_dir, gallego_ssw_tb.test_name, "_intent.hex"};
    intent[0] = 'x;
    $readmemh(file, intent);
    if ($isunknown(intent[0])) begin
      fail($sformatf("no intent in %s", file));
    end else begin
      code = field(0, 0)[31:24];
      windows = int'(field(0, 0)[23:16]);
      lines = int'(field(0, 1));
      loaded = 1'b1;
      case (code)
        TAKE_AFTER_END: $display("BENCH rule run take after end: %0d checks of the crossing after an APPLY seen while a crossing is open, and APPLY read under crossings a few gate-low words apart",
                                 lines);
        TAKE_AFTER_SHORT_END: begin
          for (int line = 1; line <= lines; line++) begin
            int role;
            role = int'(field(line, 0));
            if (role == SHORT_OWN || role == SHORT_NEW || role == APPLY_READS
                || role == SHORT_UNREAD) begin
              short_lines[role]++;
            end else begin
              fail($sformatf("Take after short end check: unknown role %0d in intent line %0d",
                             role, line));
            end
          end
          $display("BENCH rule run take after short end: %0d trials of a crossing started on edge T+2 after a crossing whose last window closes within three words of its mark word, %0d drawn trials with SMP_ENABLE 0 in the new set, %0d series of APPLY reads under crossings one gate-low word apart",
                   short_lines[SHORT_NEW], short_lines[SHORT_UNREAD], short_lines[APPLY_READS]);
        end
        MARK_THRESHOLD: begin
          int unread;
          unread = 0;
          for (int line = 1; line <= lines; line++) begin
            if (field(line, 2) == 0) unread++;
          end
          $display("BENCH rule run mark threshold: %0d crossings of marks that reach the threshold exactly on each sample of a word, %0d under a threshold one above them that must give no record",
                   lines - unread, unread);
        end
        ADMIT_AFTER_ABORT: $display("BENCH rule run admission after abort: %0d trials of a start on the edge after the gate-low word of an abort, with W + 1 or W words free",
                                    lines);
        SNAPSHOT_RESET: begin
          int rates;
          rates = 0;
          for (int line = 1; line <= lines; line++) begin
            if (int'(field(line, 0)) == RATE_LINE) rates++;
          end
          $display("BENCH rule run snapshot after reset: %0d fast-domain resets at phases over a snapshot handshake, each followed by the SNAPSHOTS rate, at %0d clk_smp period%s",
                   lines - rates, rates + 1, rates > 0 ? "s" : "");
        end
        default: begin
          fail($sformatf("unknown run code %02x in %s", code, file));
          loaded = 1'b0;
        end
      endcase
    end
  end

  // Ring frames to the node: each request with the clk_ring edge that takes its
  // byte 7, paired in order with its answer
  typedef struct {
    logic [15:0] address;
    bit          write;
    logic [31:0] data;
    int          edge_number;
    realtime     taken;
  } request_t;

  request_t   requests [$];
  logic [7:0] in_bytes [8];
  logic [7:0] out_bytes [8];
  int         in_count = 0;
  int         out_count = 0;
  int         ring_edge = 0;

  always @(posedge clk_ring) begin
    ring_edge++;
    if (!rst_ring_n) begin
      requests.delete();
      in_count = 0;
      out_count = 0;
    end else begin
      if (ring_in_valid === 1'b1) begin
        in_bytes[in_count] = ring_in_data;
        in_count++;
        if (in_count == 8) begin
          in_count = 0;
          if (in_bytes[0] == 8'h53) begin
            request_t request;
            request.address = {in_bytes[3], in_bytes[2]};
            request.write = in_bytes[1][0];
            request.data = {in_bytes[7], in_bytes[6], in_bytes[5], in_bytes[4]};
            request.edge_number = ring_edge;
            request.taken = $realtime;
            requests.push_back(request);
            if (loaded) take_request(request);
          end
        end
      end else begin
        in_count = 0;
      end
      if (ring_out_valid === 1'b1) begin
        out_bytes[out_count] = ring_out_data;
        out_count++;
        if (out_count == 8) begin
          out_count = 0;
          if (out_bytes[0] == 8'h53) begin
            if (requests.size() == 0) begin
              fail("rule check: an answer without a request");
            end else begin
              request_t request;
              request = requests.pop_front();
              if (loaded && !request.write && out_bytes[1][7:4] == 4'd1) begin
                take_answer(request, {out_bytes[7], out_bytes[6], out_bytes[5], out_bytes[4]});
              end
            end
          end
        end
      end else begin
        out_count = 0;
      end
    end
  end

  task automatic take_request(input request_t request);
    if ((code == TAKE_AFTER_END || code == TAKE_AFTER_SHORT_END) && request.write
        && request.address == ADDR_APPLY && request.data[0]) begin
      apply_written(request);
    end
  endtask

  task automatic take_answer(input request_t request, input logic [31:0] value);
    case (code)
      TAKE_AFTER_END: if (request.address == ADDR_APPLY) apply_read(request, value);
      TAKE_AFTER_SHORT_END: begin
        if (request.address == ADDR_APPLY) apply_read(request, value);
        if (request.address == ADDR_SMP_STATUS) unread_status(value);
      end
      ADMIT_AFTER_ABORT: if (request.address == ADDR_SMP_DROPS) drops_read(value);
      SNAPSHOT_RESET: begin
        if (request.address == ADDR_SNAPSHOTS) snapshots_read(request, value);
        if (request.address == ADDR_SMP_STATUS) status_read(value);
      end
      default: ;
    endcase
  endtask

  // Records at the east port, numbered from 0
  int rec_count = 0;

  always @(posedge clk_core) begin
    if (loaded && gallego_ssw_tb.started && rst_core_n && rec_valid === 1'b1) begin
      case (code)
        TAKE_AFTER_END: check_record(rec_count, rec_data);
        TAKE_AFTER_SHORT_END: check_short_record(rec_count, rec_data);
        ADMIT_AFTER_ABORT: watch_record(rec_data);
        default: ;
      endcase
      rec_count++;
    end
  end

  // Take after end, case A: the spiral of each record that the intent names
  int record_checks = 0;
  int held_checks = 0;
  int held_failed = 0;
  int new_checks = 0;
  int new_failed = 0;
  int own_failed = 0;

  function automatic string ending_text(input int variant, input int gap);
    case (variant)
      0: return $sformatf("C1 complete on its last gate-high word on edge T, C2's start taken on edge T+%0d",
                          gap + 1);
      1: return $sformatf("C1 aborted by the gate-low word of edge T, C2's start taken on edge T+%0d",
                          gap);
      default: return $sformatf("C1 aborted by the gate-low word of edge T, C2's start taken on edge T+1, C3's %0d gate-low words after C2",
                                gap);
    endcase
  endfunction

  task automatic check_record(input int number, input logic [63:0] record);
    for (int line = 1; line <= lines; line++) begin
      int role, trial, variant, gap;
      logic [7:0] wanted, other, spiral;
      role = int'(field(line, 0));
      if (role == APPLY_READS || int'(field(line, 4)) != number) continue;
      trial = int'(field(line, 1));
      variant = int'(field(line, 2));
      gap = int'(field(line, 3));
      wanted = field(line, 5)[7:0];
      other = field(line, 6)[7:0];
      spiral = record[63:56];
      record_checks++;
      case (role)
        OWN_SET: begin
          $display("BENCH %0t take after end trial %0d: C1's record carries spiral %0d, its own set's %0d",
                   $time, trial, spiral, wanted);
          if (spiral !== wanted) begin
            own_failed++;
            fail($sformatf("Take after end: trial %0d (%s), C1's record carries spiral %0d, not %0d of its own set; the crossing that ends must keep its set while it is in the detector",
                           trial, ending_text(variant, gap), spiral, wanted));
          end
        end
        FIRST_UNDER_NEW: begin
          new_checks++;
          $display("BENCH %0t take after end trial %0d (%s): the first crossing after the end carries spiral %0d, SPIRAL_NEXT %0d",
                   $time, trial, ending_text(variant, gap), spiral, wanted);
          if (spiral !== wanted) begin
            new_failed++;
            fail($sformatf("Take after end: trial %0d (%s), the record of %s carries spiral %0d, not %0d from SPIRAL_NEXT (%0d is the old counter); the set must be taken at the end of the cycle that ends on edge T+1",
                           trial, ending_text(variant, gap), variant == 2 ? "C3" : "C2", spiral,
                           wanted, other));
          end
        end
        HELD_UNDER_OLD: begin
          held_checks++;
          $display("BENCH %0t take after end trial %0d (%s): C2 carries spiral %0d of the old counter",
                   $time, trial, ending_text(variant, gap), spiral);
          if (spiral !== wanted) begin
            held_failed++;
            fail($sformatf("Take after end: trial %0d (%s), the record of C2 carries spiral %0d, not %0d of the old counter; its start word was at the pins in the first cycle after the abort, so C2 must be read under the old set",
                           trial, ending_text(variant, gap), spiral, wanted));
          end
        end
        default: fail($sformatf("Take after end check: unknown role %0d in intent line %0d", role,
                                line));
      endcase
    end
  endtask

  // Take after end, case B: APPLY reads after the APPLY write under close crossings
  int      apply_writes = 0;
  int      b_line = 0;
  bit      b_armed = 1'b0;
  bit      b_done = 1'b0;
  int      b_write_edge = 0;
  int      b_reads = 0;
  int      b_checked = 0;
  int      b_pending = 0;
  int      b_first_pending = -1;
  realtime b_last_read = 0.0;
  realtime last_gate_rise = 0.0;
  bit      last_gate = 1'b0;

  always @(posedge clk_smp) begin
    if (rst_smp_n && smp_valid === 1'b1) begin
      if (smp_gate === 1'b1 && !last_gate) last_gate_rise = $realtime;
      last_gate = smp_gate === 1'b1;
    end
  end

  // Name of the rule of the run, which case B shares
  function automatic string rule_name(input bit capital);
    if (code == TAKE_AFTER_SHORT_END) return capital ? "Take after short end" : "take after short end";
    return capital ? "Take after end" : "take after end";
  endfunction

  task automatic apply_written(input request_t request);
    apply_writes++;
    for (int line = 1; line <= lines; line++) begin
      if (int'(field(line, 0)) == APPLY_READS && int'(field(line, 1)) == apply_writes) begin
        b_line = line;
        b_armed = 1'b1;
        b_write_edge = request.edge_number;
        $display("BENCH %0t %s (case B): APPLY written under crossings %0d gate-low word%s apart, %0d reads follow",
                 $time, rule_name(0), field(line, 5), field(line, 5) == 1 ? "" : "s", field(line, 3));
      end
    end
  endtask

  task automatic apply_read(input request_t request, input logic [31:0] value);
    int bound, reads, age;
    if (!b_armed || b_done) return;
    bound = int'(field(b_line, 2));
    reads = int'(field(b_line, 3));
    age = request.edge_number - b_write_edge;
    b_reads++;
    b_last_read = request.taken;
    if (age >= bound) begin
      b_checked++;
      if (value[0]) begin
        b_pending++;
        if (b_first_pending < 0) b_first_pending = age;
      end
    end
    if (b_reads == reads) begin
      b_done = 1'b1;
      $display("BENCH %0t %s (case B): APPLY read 1 in %0d of %0d reads taken %0d to %0d clk_ring cycles after the write",
               $time, rule_name(0), b_pending, b_checked, bound, age);
      if (b_checked < reads / 2) begin
        fail($sformatf("%s check (case B): only %0d of %0d APPLY reads came %0d or more clk_ring cycles after the write",
                       rule_name(1), b_checked, reads, bound));
      end
      if (last_gate_rise <= b_last_read) begin
        fail($sformatf("%s check (case B): the crossings stopped at %0.3f ns, before the last APPLY read at %0.3f ns",
                       rule_name(1), last_gate_rise, b_last_read));
      end
      if (b_pending > 0) begin
        fail($sformatf("%s: case B, APPLY still reads 1 in %0d of %0d reads from %0d to %0d clk_ring cycles after the write (first at %0d), under complete crossings with %0d gate-low word%s between them; the set must be taken between two such crossings",
                       rule_name(1), b_pending, b_checked, bound, age, b_first_pending,
                       field(b_line, 5), field(b_line, 5) == 1 ? "" : "s"));
      end
    end
  endtask

  // Take after short end: C1's and C2's records of each trial, and SMP_STATUS
  // around the drawn trials. Failures past the first few are listed without
  // failing again, so that the run reaches its summary.
  localparam int SHORT_REPORTED = 4;

  int          short_checked = 0;
  int          short_trials = 0;
  int          old_set_reads = 0;
  int          new_set_wrong = 0;
  int          own_set_wrong = 0;
  int          short_reported = 0;
  int          unread_line = 0;
  logic [15:0] unread_admitted = '0;
  int          unread_records = 0;
  int          unread_checked = 0;
  int          unread_failed = 0;

  task automatic short_failure(input string message);
    if (short_reported < SHORT_REPORTED) begin
      short_reported++;
      fail(message);
    end else begin
      $display("BENCH %0t also failing: %s", $time, message);
    end
  endtask

  function automatic string tail_text(input int tail);
    case (tail)
      0: return "in its mark's own word";
      1: return "one word after its mark word";
      default: return $sformatf("%0d words after its mark word", tail);
    endcase
  endfunction

  function automatic string layout_text(input int layout);
    case (layout)
      0: return "marks as close as the holdoff allows";
      1: return "marks one word further apart than the holdoff allows";
      default: return "drawn mark positions";
    endcase
  endfunction

  function automatic string short_text(input int line);
    int info, old_length, old_holdoff, new_length, new_holdoff;
    string text;
    info = int'(field(line, 1));
    old_length = int'(field(line, 6)[15:0]);
    old_holdoff = int'(field(line, 6)[31:16]);
    new_length = int'(field(line, 7)[15:0]);
    new_holdoff = int'(field(line, 7)[31:16]);
    text = $sformatf("C1's last window of %0d sample%s from a mark on sample %0d closes %s, holdoff %0d, %s",
                     old_length, old_length == 1 ? "" : "s", (info >> 12) & 7,
                     tail_text((info >> 8) & 15), old_holdoff, layout_text((info >> 16) & 3));
    if (old_length != new_length || old_holdoff != new_holdoff) begin
      text = {text, $sformatf("; the new set has window length %0d and holdoff %0d", new_length,
                              new_holdoff)};
    end
    return text;
  endfunction

  task automatic check_short_record(input int number, input logic [63:0] record);
    for (int line = 1; line <= lines; line++) begin
      int role, trial;
      logic [63:0] wanted;
      logic [7:0] spiral, wanted_spiral, other;
      role = int'(field(line, 0));
      if ((role != SHORT_OWN && role != SHORT_NEW) || int'(field(line, 2)) != number) continue;
      trial = int'(field(line, 1)) & 255;
      wanted = {field(line, 3), field(line, 4)};
      spiral = record[63:56];
      wanted_spiral = field(line, 5)[7:0];
      other = field(line, 5)[15:8];
      short_checked++;
      if (role == SHORT_OWN) begin
        $display("BENCH %0t take after short end trial %0d: C1's record carries spiral %0d of its own set",
                 $time, trial, spiral);
        if (record !== wanted) begin
          own_set_wrong++;
          short_failure($sformatf("Take after short end: trial %0d (%s), C1's record is %016x, not %016x under its own set; C1 keeps its set in its last words, also once the new set is taken on edge T+1",
                                  trial, short_text(line), record, wanted));
        end
      end else begin
        short_trials++;
        $display("BENCH %0t take after short end trial %0d (%s): C2, started on edge T+2, carries spiral %0d, SPIRAL_NEXT %0d",
                 $time, trial, short_text(line), spiral, wanted_spiral);
        if (spiral === other) begin
          old_set_reads++;
          short_failure($sformatf("Take after short end: trial %0d (%s), C2's start was taken on edge T+2 and its record carries spiral %0d, the old counter, not %0d from SPIRAL_NEXT; the set must be taken on edge T+1, after the word that closes C1's last window on edge T",
                                  trial, short_text(line), spiral, wanted_spiral));
        end else if (record !== wanted) begin
          new_set_wrong++;
          short_failure($sformatf("Take after short end: trial %0d (%s), C2's record is %016x, not %016x under the new set taken on edge T+1",
                                  trial, short_text(line), record, wanted));
        end
      end
    end
  endtask

  // A drawn trial reads SMP_STATUS after the old set's APPLY and again after C2
  task automatic unread_status(input logic [31:0] value);
    for (int line = 1; line <= lines; line++) begin
      int trial, records, wanted_records;
      logic [15:0] admitted, wanted_admitted;
      if (int'(field(line, 0)) != SHORT_UNREAD) continue;
      if (int'(field(line, 2)) == apply_writes && unread_line != line) begin
        unread_line = line;
        unread_admitted = value[31:16];
        unread_records = rec_count;
        return;
      end
      if (int'(field(line, 2)) + 1 != apply_writes || unread_line != line) continue;
      unread_line = 0;
      unread_checked++;
      trial = int'(field(line, 1));
      admitted = value[31:16] - unread_admitted;
      records = rec_count - unread_records;
      wanted_admitted = field(line, 4)[15:0];
      wanted_records = int'(field(line, 5));
      if (admitted != wanted_admitted || records != wanted_records) unread_failed++;
      $display("BENCH %0t take after short end drawn trial %0d: %0d records and %0d admitted crossings since the old set's APPLY, %0d and %0d expected; C2 read in %0d of %0d trials so far",
               $time, trial, records, admitted, wanted_records, wanted_admitted, unread_failed,
               unread_checked);
      if (admitted != wanted_admitted || records != wanted_records) begin
        short_failure($sformatf("Take after short end: drawn trial %0d (%0d gate-high words before C1's first mark, holdoff %0d), %0d records and %0d admitted crossings since the old set's APPLY where C1's %0d and %0d are right; C2's start, taken on edge T+3 after one gate-high and one gate-low word, was read although the new set, with SMP_ENABLE 0, must be taken on edge T+1",
                                trial, field(line, 7)[15:0], field(line, 7)[31:16], records,
                                admitted, wanted_records, wanted_admitted));
      end
      return;
    end
  endtask

  // Admission after abort: SMP_DROPS of each trial, then its last record
  int          trial = -1;
  int          drops_reads = 0;
  bit          record_due = 1'b0;
  bit          record_seen = 1'b0;
  logic [63:0] record_wanted = '0;
  int          admit_failed = 0;
  bit          trial_failed = 1'b0;

  task automatic drops_read(input logic [31:0] value);
    int line, abort_windows, free;
    logic [15:0] dropped, aborted;
    line = ++drops_reads;
    if (line > lines) begin
      fail($sformatf("Admission after abort check: SMP_DROPS read %0d beyond the %0d trials",
                     line, lines));
      return;
    end
    trial = int'(field(line, 0));
    abort_windows = int'(field(line, 1));
    free = int'(field(line, 2));
    dropped = field(line, 3)[15:0];
    aborted = field(line, 4)[15:0];
    record_due = field(line, 5)[0];
    record_seen = 1'b0;
    trial_failed = 1'b0;
    record_wanted = {field(line, 6), field(line, 7)};
    $display("BENCH %0t admission after abort trial %0d: %0d free words after a crossing aborted with %0d windows, start on the edge after the abort; SMP_DROPS %0d dropped, %0d aborted",
             $time, trial, free, abort_windows, value[15:0], value[31:16]);
    if (value[15:0] !== dropped) begin
      trial_failed = 1'b1;
      if (free > windows) begin
        fail($sformatf("Admission after abort: trial %0d, SMP_DROPS shows %0d dropped where %0d is right; the start taken on the edge after the gate-low word that aborted a crossing with %0d windows closed had %0d free words beyond those owed, W + 1 = %0d needed",
                       trial, value[15:0], dropped, abort_windows, free, windows + 1));
      end else begin
        fail($sformatf("Admission after abort: trial %0d, SMP_DROPS shows %0d dropped where %0d is right; the start after the abort had only %0d free words beyond those owed, W + 1 = %0d needed",
                       trial, value[15:0], dropped, free, windows + 1));
      end
    end
    if (value[31:16] !== aborted) begin
      fail($sformatf("Admission after abort check: trial %0d, SMP_DROPS shows %0d aborted where %0d is right",
                     trial, value[31:16], aborted));
    end
  endtask

  task automatic watch_record(input logic [63:0] record);
    if (record_due && !record_seen && record === record_wanted) begin
      record_seen = 1'b1;
      $display("BENCH %0t admission after abort trial %0d: record of the start after the abort, spiral %0d",
               $time, trial, record[63:56]);
    end
  endtask

  task automatic close_admission_trial();
    if (record_due && !record_seen) begin
      trial_failed = 1'b1;
      fail($sformatf("Admission after abort: trial %0d, no record %016x of the crossing whose start was taken on the edge after the abort",
                     trial, record_wanted));
    end
    record_due = 1'b0;
    if (trial_failed) admit_failed++;
    trial_failed = 1'b0;
  endtask

  always @(negedge rst_smp_n) begin
    if (loaded && code == ADMIT_AFTER_ABORT && gallego_ssw_tb.started) close_admission_trial();
  end

  // Snapshot after reset: the SNAPSHOTS rate of the first two reads, then of
  // the two reads after each fast-domain reset, and SMP_STATUS after a sample reset
  int          snap_trial = -1;
  int          snap_reads = 0;
  logic [31:0] snap_first = '0;
  int          snap_first_edge = 0;
  real         base_rate [2];
  bit          base_known = 1'b0;
  bit          status_done = 1'b0;
  int          trials_checked = 0;
  int          status_checked = 0;
  int          status_missed = 0;
  int          out_of_step [2] = '{0, 0};
  int          stalled [2] = '{0, 0};
  int          domain_trials [2] = '{0, 0};
  int          rates_checked = 0;
  int          group_trials [longint];
  int          group_missed [longint];
  int          group_shortest [longint];
  int          group_longest [longint];
  int          reported = 0;

  localparam int REPORTED_FAILURES = 8;

  // Trials are summed by group, clk_smp period, width when swept, and domain
  function automatic longint group_key(input int group, input int smp_ps, input int width_ns,
                                       input int domain);
    return ((longint'(group) * 65536 + longint'(smp_ps)) * 65536
            + longint'(group == SWEPT ? width_ns : 0)) * 2 + longint'(domain);
  endfunction

  function automatic string domain_name(input int domain);
    return domain == 0 ? "sample" : "core";
  endfunction

  always @(negedge rst_ring_n) begin
    if (loaded && code == SNAPSHOT_RESET && gallego_ssw_tb.started) begin
      snap_trial++;
      snap_reads = 0;
      status_done = 1'b0;
    end
  end

  task automatic snapshots_read(input request_t request, input logic [31:0] value);
    int cycles, line, domain, step, phase, width, steps, smp_ps, group;
    longint key;
    bit fast, slow;
    snap_reads++;
    if (snap_reads == 1) begin
      snap_first = value;
      snap_first_edge = request.edge_number;
      return;
    end
    if (snap_reads != 2) return;
    cycles = request.edge_number - snap_first_edge;
    if (snap_trial < 0) begin
      for (int half = 0; half < 2; half++) begin
        base_rate[half] = real'(16'(value[16 * half +: 16] - snap_first[16 * half +: 16]))
                          / real'(cycles);
      end
      base_known = 1'b1;
      $display("BENCH %0t snapshot rate before the resets: %0d sample and %0d core snapshots in %0d clk_ring cycles",
               $time, 16'(value[15:0] - snap_first[15:0]), 16'(value[31:16] - snap_first[31:16]),
               cycles);
      if (base_rate[0] <= 0.0 || base_rate[1] <= 0.0) begin
        fail("Snapshot after reset check: no snapshot counted before the resets");
      end
      return;
    end
    line = snap_trial + 1;
    if (line > lines || !base_known) begin
      fail($sformatf("Snapshot after reset check: trial %0d beyond the %0d of the intent or before the rate",
                     snap_trial, lines));
      return;
    end
    domain = int'(field(line, 0));
    step = int'(field(line, 1));
    phase = int'(field(line, 2));
    width = int'(field(line, 3));
    steps = int'(field(line, 5));
    smp_ps = int'(field(line, 6));
    group = int'(field(line, 7));

    // Take the rate again at a new clk_smp period
    if (domain == RATE_LINE) begin
      rates_checked++;
      for (int half = 0; half < 2; half++) begin
        base_rate[half] = real'(16'(value[16 * half +: 16] - snap_first[16 * half +: 16]))
                          / real'(cycles);
      end
      $display("BENCH %0t snapshot rate at clk_smp %0d ps: %0d sample and %0d core snapshots in %0d clk_ring cycles",
               $time, smp_ps, 16'(value[15:0] - snap_first[15:0]),
               16'(value[31:16] - snap_first[31:16]), cycles);
      if (base_rate[0] <= 0.0 || base_rate[1] <= 0.0) begin
        fail($sformatf("Snapshot after reset check: no snapshot counted at clk_smp %0d ps",
                       smp_ps));
      end
      return;
    end
    if (domain > 1) begin
      fail($sformatf("Snapshot after reset check: domain %0d in intent line %0d", domain, line));
      return;
    end

    trials_checked++;
    domain_trials[domain]++;
    key = group_key(group, smp_ps, width / 1000, domain);
    if (!group_trials.exists(key)) begin
      group_trials[key] = 0;
      group_missed[key] = 0;
      group_shortest[key] = width;
      group_longest[key] = width;
    end
    group_trials[key]++;
    if (width < group_shortest[key]) group_shortest[key] = width;
    if (width > group_longest[key]) group_longest[key] = width;
    fast = 1'b0;
    slow = 1'b0;
    for (int half = 0; half < 2; half++) begin
      int counted;
      real expected;
      counted = int'(16'(value[16 * half +: 16] - snap_first[16 * half +: 16]));
      expected = base_rate[half] * real'(cycles);
      if (counted > expected + 1.5 || counted < expected - 1.5) begin
        if (counted > expected) fast = 1'b1;
        else slow = 1'b1;
        $display("BENCH %0t snapshot trial %0d: %s reset of %0d ns %0d ps after the clk_ring edge, clk_smp %0d ps, %s half counts %0d in %0d cycles, %0.1f expected",
                 $time, snap_trial, domain_name(domain), width / 1000, phase, smp_ps,
                 domain_name(half), counted, cycles, expected);
        if (reported < REPORTED_FAILURES) begin
          reported++;
          fail($sformatf("Snapshot after reset: trial %0d, %s reset of %0d ns starting %0d ps after a clk_ring edge, clk_smp %0d ps: the %s half of SNAPSHOTS counts %0d in %0d clk_ring cycles, %0.1f at the rate before the resets; the handshake must run one snapshot at a time at its own rate",
                         snap_trial, domain_name(domain), width / 1000, phase, smp_ps,
                         domain_name(half), counted, cycles, expected));
        end
      end
    end
    if (fast) out_of_step[domain]++;
    else if (slow) stalled[domain]++;
    if (fast || slow) group_missed[key]++;
    if (group == SWEPT && (step % 40 == 39 || step + 1 == steps)) begin
      $display("BENCH %0t snapshot after reset: %s resets of %0d ns at clk_smp %0d ps swept to step %0d of %0d, %0d out of step and %0d stalled so far",
               $time, domain_name(domain), width / 1000, smp_ps, step + 1, steps,
               out_of_step[domain], stalled[domain]);
    end
    if (group != SWEPT && (step % 100 == 99 || step + 1 == steps)) begin
      $display("BENCH %0t snapshot after reset: %s resets at clk_smp %0d ps drawn to trial %0d of %0d, %0d out of step and %0d stalled so far",
               $time, domain_name(domain), smp_ps, step + 1, steps, out_of_step[domain],
               stalled[domain]);
    end
  endtask

  task automatic status_read(input logic [31:0] value);
    int line;
    logic [31:0] wanted;
    if (snap_trial < 0 || status_done || snap_reads < 2) return;
    status_done = 1'b1;
    line = snap_trial + 1;
    if (line > lines) return;
    wanted = field(line, 4);
    if (wanted === 32'hffff_ffff) return;
    status_checked++;
    if (value !== wanted) begin
      status_missed++;
      $display("BENCH %0t snapshot trial %0d: SMP_STATUS %08x after the sample reset, %08x expected",
               $time, snap_trial, value, wanted);
      if (reported < REPORTED_FAILURES) begin
        reported++;
        fail($sformatf("Snapshot after reset: trial %0d, SMP_STATUS reads %08x after the sample reset, not %08x; a snapshot must follow the status after the reset",
                       snap_trial, value, wanted));
      end
    end
  endtask

`ifdef RULES_RTL
  // Count the acknowledge rises under each snapshot request, which the ports
  // cannot show: a second rise under one request means a capture under a
  // handshake that the ring may already be closing. RTL runs only, because
  // the netlist has no such names.
  int ack_rises [2] = '{0, 0};
  int snap_requests [2] = '{0, 0};
  int extra_rises [2] = '{0, 0};

  always @(posedge gallego_ssw_tb.dut.smp_snap_req) begin
    snap_requests[0]++;
    ack_rises[0] = 0;
  end

  always @(posedge gallego_ssw_tb.dut.smp_snap_ack) begin
    if (gallego_ssw_tb.dut.smp_snap_req) begin
      ack_rises[0]++;
      if (ack_rises[0] > 1) extra_rises[0]++;
    end
  end

  always @(posedge gallego_ssw_tb.dut.core_snap_req) begin
    snap_requests[1]++;
    ack_rises[1] = 0;
  end

  always @(posedge gallego_ssw_tb.dut.core_snap_ack) begin
    if (gallego_ssw_tb.dut.core_snap_req) begin
      ack_rises[1]++;
      if (ack_rises[1] > 1) extra_rises[1]++;
    end
  end
`endif

  // Close the checks once the case traffic is done
  initial begin
    realtime limit;
    #2;
    wait (gallego_ssw_tb.threads_done == 3);
    limit = $realtime + 30000.0;
    while ((gallego_ssw_tb.rec_index < gallego_ssw_tb.rec_expected
            || gallego_ssw_tb.freq_index < gallego_ssw_tb.freq_expected) && $realtime < limit) begin
      @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);
    if (loaded && code == TAKE_AFTER_END) begin
      $display("BENCH take after end (case A): %0d of %0d first crossings after an end read under the old set, %0d of %0d held crossings read under the new one, %0d of C1's records under another set",
               new_failed, new_checks, held_failed, held_checks, own_failed);
      if (record_checks + 1 != lines) begin
        fail($sformatf("Take after end check: %0d records checked, the intent has %0d", record_checks,
                       lines - 1));
      end
      if (!b_done) fail("Take after end check (case B): the APPLY reads did not all come");
    end
    if (loaded && code == TAKE_AFTER_SHORT_END) begin
      int failed;
      failed = old_set_reads + new_set_wrong + own_set_wrong + unread_failed;
      if (short_lines[SHORT_NEW] > 0) begin
        $display("BENCH take after short end (case A): C2 read under the old set in %0d of %0d trials, C2's record wrong under the new set in %0d, C1's record wrong in %0d",
                 old_set_reads, short_trials, new_set_wrong, own_set_wrong);
      end
      if (short_lines[SHORT_UNREAD] > 0) begin
        $display("BENCH take after short end (drawn trials): C2 read in %0d of %0d trials whose new set has SMP_ENABLE 0",
                 unread_failed, unread_checked);
      end
      if (short_checked != short_lines[SHORT_OWN] + short_lines[SHORT_NEW]) begin
        fail($sformatf("Take after short end check: %0d records checked, the intent names %0d",
                       short_checked, short_lines[SHORT_OWN] + short_lines[SHORT_NEW]));
      end
      if (unread_checked != short_lines[SHORT_UNREAD]) begin
        fail($sformatf("Take after short end check: SMP_STATUS checked in %0d of %0d drawn trials",
                       unread_checked, short_lines[SHORT_UNREAD]));
      end
      if (short_lines[APPLY_READS] > 0 && !b_done) begin
        fail("Take after short end check (case B): the APPLY reads did not all come");
      end
      if (failed > 0) begin
        fail($sformatf("Take after short end: C2 read under the old set in %0d of %0d trials and C2's record wrong in %0d, C1's record wrong in %0d, C2 read under a set with SMP_ENABLE 0 in %0d of %0d drawn trials",
                       old_set_reads, short_trials, new_set_wrong, own_set_wrong, unread_failed,
                       unread_checked));
      end
    end
    if (loaded && code == ADMIT_AFTER_ABORT) begin
      close_admission_trial();
      $display("BENCH admission after abort: %0d of %0d trials failed", admit_failed, lines);
      if (drops_reads != lines) begin
        fail($sformatf("Admission after abort check: %0d SMP_DROPS reads, %0d trials", drops_reads,
                       lines));
      end
    end
    if (loaded && code == SNAPSHOT_RESET) begin
      foreach (group_trials[key]) begin
        int smp_ps;
        smp_ps = int'((key / 131072) % 65536);
        if (key / (longint'(131072) * 65536) == SWEPT) begin
          $display("BENCH snapshot after reset: %s resets of %0d ns at clk_smp %0d ps, %0d of %0d off the rate",
                   domain_name(int'(key % 2)), group_shortest[key] / 1000, smp_ps,
                   group_missed[key], group_trials[key]);
        end else begin
          $display("BENCH snapshot after reset: %s resets of %0d to %0d ns at drawn phases, clk_smp %0d ps, %0d of %0d off the rate",
                   domain_name(int'(key % 2)), group_shortest[key] / 1000,
                   group_longest[key] / 1000, smp_ps, group_missed[key], group_trials[key]);
        end
      end
      for (int domain = 0; domain < 2; domain++) begin
        $display("BENCH snapshot after reset: %0d of %0d %s resets left the handshake out of step, %0d stalled it",
                 out_of_step[domain], domain_trials[domain], domain_name(domain),
                 stalled[domain]);
      end
      if (trials_checked + rates_checked != lines) begin
        fail($sformatf("Snapshot after reset check: %0d trials and %0d rates checked, the intent has %0d lines",
                       trials_checked, rates_checked, lines));
      end
      if (status_checked != domain_trials[0]) begin
        fail($sformatf("Snapshot after reset check: SMP_STATUS checked after %0d of %0d sample resets",
                       status_checked, domain_trials[0]));
      end
      $display("BENCH snapshot after reset: SMP_STATUS wrong after %0d of %0d sample resets",
               status_missed, status_checked);
`ifdef RULES_RTL
      for (int domain = 0; domain < 2; domain++) begin
        $display("BENCH snapshot after reset: %0d of %0d %s requests saw a second acknowledge rise",
                 extra_rises[domain], snap_requests[domain], domain_name(domain));
        if (extra_rises[domain] != 0) begin
          fail($sformatf("Snapshot after reset: %0d %s requests saw a second acknowledge rise; the domain must answer each request once",
                         extra_rises[domain], domain_name(domain)));
        end
      end
`endif
      if (reported >= REPORTED_FAILURES) begin
        fail($sformatf("Snapshot after reset: %0d sample and %0d core resets of %0d left SNAPSHOTS off its rate, and SMP_STATUS was wrong after %0d",
                       out_of_step[0] + stalled[0], out_of_step[1] + stalled[1], trials_checked,
                       status_missed));
      end
    end
  end

endmodule

// Bind the checks into the top-level testbench, which is used unchanged
bind gallego_ssw_tb gallego_ssw_rules rules (
  .clk_smp        (clk_smp),
  .clk_core       (clk_core),
  .clk_ring       (clk_ring),
  .rst_smp_n      (rst_smp_n),
  .rst_core_n     (rst_core_n),
  .rst_ring_n     (rst_ring_n),
  .smp_gate       (smp_gate),
  .smp_valid      (smp_valid),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .rec_valid      (rec_valid),
  .rec_data       (rec_data)
);
