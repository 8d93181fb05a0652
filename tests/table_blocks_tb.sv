// Case replay testbench
module bega_bse_table_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_LIMIT    = 1 << 18;
  localparam int REPEAT_LIMIT  = 1 << 22;   // beats that a case may play, unless +beat_limit=N sets it
  localparam int NEST_LIMIT    = 8;
  localparam int REPORT_LIMIT  = 1 << 16;
  localparam int SEGMENT_LIMIT = 1024;
  localparam int RESET_EDGES   = 4;
  localparam int QUIET_CYCLES  = 200;
  localparam int GAP_PERCENT   = 5;
  localparam int STALL_PERCENT = 3;
  localparam int REPORT_DEPTH  = 16;
  localparam int HOLD_CYCLES   = 128;

  // design ports
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [79:0] s_axis_tdata  = '0;
  logic [19:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] scan_out;

  bega_bse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // case contents
  logic [103:0] stimulus [BEAT_LIMIT];
  logic [79:0]  expected [REPORT_LIMIT];
  logic [31:0]  count    [2];
  int           segment_first [SEGMENT_LIMIT];
  int           segment_size  [SEGMENT_LIMIT];
  int           nesting       [BEAT_LIMIT];

  // run state
  string       test_name    = "";
  real         period_ns    = 1.0;
  int          lines        = 0;
  int          beats        = 0;
  int          reports      = 0;
  int          segments     = 1;
  longint      budget       = 0;
  longint      cycle        = 0;
  bit          running      = 1'b0;
  bit          judging      = 1'b0;
  bit          resetting    = 1'b1;
  bit          was_in_reset = 1'b1;
  int          low_edges    = 0;
  int          reset_beat   = -1;
  int          next_beat    = 0;
  int          next_line    = 0;
  int          loop_depth   = 0;
  int          loop_line [NEST_LIMIT];
  int          loop_left [NEST_LIMIT];
  bit          offering     = 1'b0;
  int          segment      = 0;
  int          observed     = 0;
  int          checked      = 0;
  int          quiet        = 0;
  int          stall_left   = 0;
  int          next_progress = 0;
  int unsigned random_state = 32'h2545_f491;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data  = '0;
  int          hold_after     = 0;
  bit          holding        = 1'b0;
  int          ready_low      = 0;
  int          ends_taken     = 0;
  longint      beat_limit     = REPEAT_LIMIT;

  // step the random stream
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // decode a report
  function automatic string describe(input logic [63:0] word);
    return $sformatf("user %0d group %0d ranks %0d %0d %0d %0d power0 %0d power1[15:4] %0d",
                     word[63:58], word[57:52], word[51:46], word[45:40], word[39:34],
                     word[33:28], word[27:12], word[11:0]);
  endfunction

  // check a repeat line and record its nesting
  // A repeat line has bits 102:101 at 01, K in bits 31:0 and N in bits 63:32, and plays
  // the K lines above it N more times. Repeats inside those K lines must end there.
  function automatic bit repeat_ok(input int index);
    int first;
    if (stimulus[index][103] || stimulus[index][100:64] != '0) return 1'b0;
    if (stimulus[index][31:0] == 0 || stimulus[index][31:0] > index || stimulus[index][63:32] == 0) return 1'b0;
    first = index - int'(stimulus[index][31:0]);
    nesting[index] = 1;
    for (int i = first; i < index; i++) begin
      if (stimulus[i][101]) begin
        if (i - int'(stimulus[i][31:0]) < first) return 1'b0;
        if (nesting[i] + 1 > nesting[index]) nesting[index] = nesting[i] + 1;
      end
    end
    return nesting[index] <= NEST_LIMIT;
  endfunction

  // move past repeat lines to the line of the next beat
  task automatic follow_repeats();
    while (next_line < lines && stimulus[next_line][101]) begin
      if (loop_depth == 0 || loop_line[loop_depth - 1] != next_line) begin
        loop_line[loop_depth] = next_line;
        loop_left[loop_depth] = int'(stimulus[next_line][63:32]);
        loop_depth++;
      end
      if (loop_left[loop_depth - 1] > 0) begin
        loop_left[loop_depth - 1]--;
        next_line -= int'(stimulus[next_line][31:0]);
      end else begin
        loop_depth--;
        next_line++;
      end
    end
  endtask

  // report a failure and stop
  task automatic fail(input string message);
    running = 1'b0;
    $display("BENCH FAIL %s: %s (cycle %0d, %0d of %0d beats taken, %0d of %0d reports checked)",
             test_name, message, cycle, next_beat, beats, checked, reports);
    $error("%s", message);
    $finish(0);
  endtask

  // read and index the case
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no +test=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!(period_ns > 0.0)) begin
      $display("BENCH FAIL %s: period_ns %0f is not positive", test_name, period_ns);
      $fatal(1, "bad period_ns");
    end

    // read the sink option
    if ($value$plusargs("hold_until_full=%d", hold_after) && hold_after < 1) begin
      $display("BENCH FAIL %s: hold_until_full %0d is not positive", test_name, hold_after);
      $fatal(1, "bad hold_until_full");
    end

    // read the beat limit, which only a long run raises
    if ($value$plusargs("beat_limit=%d", beat_limit) && (beat_limit < 1 || beat_limit > 64'h7fff_ffff)) begin
      $display("BENCH FAIL %s: beat_limit %0d is not in 1 to %0d", test_name, beat_limit, 64'h7fff_ffff);
      $fatal(1, "bad beat_limit");
    end

    // load the three files
    folder = {"tests/cases/", test_name, "/"};
    count[0] = '1;
    count[1] = '1;
    $readmemh({folder, "count.hex"}, count);
    if ($isunknown(count[0]) || $isunknown(count[1]) || count[0] == 0 || count[0] > BEAT_LIMIT
        || count[1] > REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %scount.hex is missing or out of range", test_name, folder);
      $fatal(1, "bad count.hex");
    end
    lines   = int'(count[0]);
    reports = int'(count[1]);

    // Fill both arrays with marks that no written line carries, because the simulator keeps
    // two states and leaves the lines of a short file at their old values.
    for (int i = 0; i < lines; i++) stimulus[i] = {1'b0, 2'b11, 101'd0};
    for (int i = 0; i < reports; i++) expected[i] = {16'hffff, 64'd0};
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, lines - 1);
    if (reports > 0) $readmemh({folder, "expected.hex"}, expected, 0, reports - 1);

    // check the lines
    for (int i = 0; i < lines; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][102] || (stimulus[i][101] && !repeat_ok(i))) begin
        $display("BENCH FAIL %s: stimulus.hex line %0d is missing or unreadable", test_name, i + 1);
        $fatal(1, "bad stimulus.hex");
      end
    end

    // count the beats and segments with the repeats played
    follow_repeats();
    while (next_line < lines) begin
      if (stimulus[next_line][103]) segments++;
      beats++;
      if (beats > beat_limit) begin
        $display("BENCH FAIL %s: stimulus.hex plays more than %0d beats", test_name, beat_limit);
        $fatal(1, "too many beats");
      end
      next_line++;
      follow_repeats();
    end
    next_line = 0;
    follow_repeats();
    if (segments > SEGMENT_LIMIT) begin
      $display("BENCH FAIL %s: %0d segments, at most %0d", test_name, segments, SEGMENT_LIMIT);
      $fatal(1, "too many segments");
    end

    // index the reports by segment
    for (int s = 0; s < SEGMENT_LIMIT; s++) begin
      segment_first[s] = 0;
      segment_size[s]  = 0;
    end
    for (int i = 0; i < reports; i++) begin
      int s;
      s = int'(expected[i][79:64]);
      if ($isunknown(expected[i]) || s >= segments || (i > 0 && expected[i][79:64] < expected[i-1][79:64])) begin
        $display("BENCH FAIL %s: expected.hex line %0d is missing or has a bad segment", test_name, i + 1);
        $fatal(1, "bad expected.hex");
      end
      if (segment_size[s] == 0) segment_first[s] = i;
      segment_size[s]++;
    end

    if (hold_after > reports) begin
      $display("BENCH FAIL %s: hold_until_full %0d exceeds the %0d reports", test_name, hold_after, reports);
      $fatal(1, "bad hold_until_full");
    end

    budget = 20000 + 4 * longint'(beats) + 16 * longint'(reports) + 64 * longint'(segments);
    if (lines != beats) $display("%s: %0d stimulus lines play %0d beats", test_name, lines, beats);
    $display("%s: %0d beats, %0d reports in %0d segments, period %0.3f ns, watchdog %0d cycles",
             test_name, beats, reports, segments, period_ns, budget);

    // start the clock
    running = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // compare a report with the next one of its segment
  task automatic check_report(input logic [63:0] word);
    int line;
    line = segment_first[segment] + observed;
    if (observed >= segment_size[segment]) begin
      $display("EXTRA report in segment %0d: %s (%016h)", segment, describe(word), word);
      fail($sformatf("extra report in segment %0d", segment));
    end else if (word !== expected[line][63:0]) begin
      $display("MISMATCH segment %0d report %0d (expected.hex line %0d)", segment, observed, line + 1);
      $display("  expected: %s (%016h)", describe(expected[line][63:0]), expected[line][63:0]);
      $display("  observed: %s (%016h)", describe(word), word);
      fail($sformatf("report mismatch in segment %0d, report %0d", segment, observed));
    end
    observed++;
    checked++;
  endtask

  // run one cycle of source, sink and checks
  always @(posedge clk) begin
    if (running) begin
      bit          in_reset;
      logic [95:0] noise;
      cycle++;
      in_reset = rst_n == 1'b0;

      // check the ports around reset
      if (in_reset && s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while rst_n is low");
      if (judging && !in_reset && ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)))
        fail("m_axis_tvalid or s_axis_tready is unknown after reset");
      if (judging && in_reset && low_edges > 0 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is not low at edge r+%0d of a reset", low_edges));

      // hold a waiting report
      if (judging && !in_reset && !was_in_reset && previous_valid && !previous_ready
          && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data))
        fail("a waiting report changed or left m_axis before it was taken");

      // take a report, at most up to the first reset edge
      if (running && judging && m_axis_tvalid === 1'b1 && m_axis_tready && !(in_reset && low_edges > 0)) begin
        check_report(m_axis_tdata);
        if (checked == hold_after) begin
          holding = 1'b1;
          $display("%s: holding m_axis_tready low after report %0d", test_name, checked);
        end
      end
      previous_valid = m_axis_tvalid === 1'b1;
      previous_ready = m_axis_tready;
      previous_data  = m_axis_tdata;
      was_in_reset   = in_reset;

      // count the occasion ends since the last reset
      if (in_reset) ends_taken = 0;

      // take a beat
      if (offering && s_axis_tready === 1'b1 && !in_reset) begin
        offering = 1'b0;
        if (s_axis_tlast && s_axis_tuser[1:0] == 2'd0 && s_axis_tuser[19]) ends_taken++;
        next_beat++;
        next_line++;
        follow_repeats();
        if (next_beat >= next_progress) begin
          $display("%s: %0d of %0d beats taken, %0d reports checked", test_name, next_beat, beats, checked);
          next_progress += (beats + 7) / 8;
        end
      end

      // release the reset after its minimum length
      if (in_reset) begin
        low_edges++;
        if (low_edges == RESET_EDGES) begin
          rst_n <= 1'b1;
          resetting = 1'b0;
          low_edges = 0;
          if (judging) begin
            segment++;
            observed = 0;
          end
          judging = 1'b1;
        end
      end

      // drive the source
      if (!offering && !resetting) begin
        if (next_beat < beats && stimulus[next_line][103] && reset_beat != next_beat) begin
          reset_beat = next_beat;
          resetting  = 1'b1;
          rst_n <= 1'b0;
          s_axis_tvalid <= 1'b0;
        end else if (next_beat < beats && (in_reset || draw() % 100 >= GAP_PERCENT)) begin
          // Present the beat in the first cycle after a reset, since that access is a case of its own.
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= stimulus[next_line][79:0];
          s_axis_tuser  <= stimulus[next_line][99:80];
          s_axis_tlast  <= stimulus[next_line][100];
          offering = 1'b1;
        end else begin
          noise = {draw(), draw(), draw()};
          s_axis_tvalid <= 1'b0;
          s_axis_tdata  <= noise[79:0];
          s_axis_tuser  <= noise[95:76];
          s_axis_tlast  <= noise[0];
        end
      end

      // Hold the sink until s_axis_tready has stayed low for longer than the latency from an
      // occasion end to its report, so that every report that took a credit is in the FIFO.
      if (holding) begin
        ready_low = (!in_reset && s_axis_tready === 1'b0) ? ready_low + 1 : 0;
        if (ready_low == HOLD_CYCLES) begin
          int waiting;
          int fill;
          holding = 1'b0;
          waiting = int'(m_axis_tvalid === 1'b1);
          fill = ends_taken - observed - waiting;
          $display("%s: s_axis_tready low for %0d cycles at cycle %0d, %0d occasion ends taken, %0d reports taken, %0d waiting, so the report FIFO holds %0d with write pointer %0d and read pointer %0d",
                   test_name, HOLD_CYCLES, cycle, ends_taken, observed, waiting, fill,
                   ends_taken % REPORT_DEPTH, (observed + waiting) % REPORT_DEPTH);
          if (fill != REPORT_DEPTH)
            fail($sformatf("the report FIFO holds %0d, not %0d, when the hold ends", fill, REPORT_DEPTH));
        end
      end

      // drive the sink with short random stalls
      if (!judging || holding) begin
        m_axis_tready <= 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        m_axis_tready <= 1'b0;
      end else if (draw() % 100 < STALL_PERCENT) begin
        stall_left = draw() % 16;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= 1'b1;
      end

      // finish once every report has come and the output stays quiet
      if (running && next_beat == beats && !resetting && observed == segment_size[segment]) begin
        quiet++;
        if (quiet == QUIET_CYCLES) begin
          running = 1'b0;
          $display("%s: %0d beats taken, %0d of %0d reports checked in %0d cycles", test_name, next_beat,
                   checked, reports, cycle);
          $display("BENCH PASS");
          $finish(0);
        end
      end

      // stop a run that hangs
      if (running && cycle >= budget) begin
        if (next_beat < beats)
          fail($sformatf("watchdog after %0d cycles, beat %0d not taken", budget, next_beat));
        else
          fail($sformatf("watchdog after %0d cycles, %0d of %0d reports of segment %0d arrived", budget,
                         observed, segment_size[segment], segment));
      end
    end
  end

endmodule
