// Bega-BSE top-level testbench
module bega_bse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS    = 1 << 18;
  localparam int MAX_REPORTS  = 1 << 16;
  localparam int MAX_SEGMENTS = 1024;
  localparam int RESET_EDGES  = 4;
  localparam int STALL_CYCLES = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int DRAIN_LIMIT  = 5000;
  localparam int RESET_LEAD   = 16;
  localparam int HOLD_LIMIT   = 64;

  localparam int RUN_WORKLOAD     = 0;
  localparam int RUN_OCCASIONS    = 1;
  localparam int RUN_FULLSCALE    = 2;
  localparam int RUN_FRAMING      = 3;
  localparam int RUN_RESET_BEATS  = 4;
  localparam int RUN_RESET_RANDOM = 5;
  localparam int RUN_BACK_TO_BACK = 6;
  localparam int RUN_CODEBOOK     = 7;
  localparam int RUN_HAZARDS      = 8;
  localparam int RUN_SWEEPS       = 9;
  localparam int RUN_TIES         = 10;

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
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case contents
  logic [103:0] stimulus [MAX_BEATS];
  logic [79:0]  expected [MAX_REPORTS];
  logic [31:0]  count    [2];

  int segment_start    [MAX_SEGMENTS];
  int segment_expected [MAX_SEGMENTS];
  int segment_observed [MAX_SEGMENTS];

  // run settings
  string       test_name    = "";
  int          run          = -1;
  real         period_ns    = 1.0;
  int unsigned seed         = 1;
  int          beats        = 0;
  int          reports      = 0;
  int          segments     = 1;
  int          gap_percent  = 5;
  int          vector_beats = 0;
  int          stall_after_beats = 0;
  longint      budget       = 0;
  bit          running      = 1'b0;

  // source and sink state
  int unsigned source_random = 1;
  int unsigned sink_random   = 2;
  int          beat_index    = 0;
  bit          presenting    = 1'b0;
  int          reset_beat    = -1;
  int          reset_edges   = 0;
  bit          first_reset   = 1'b1;
  int          resets_done   = 0;
  bit          was_in_reset  = 1'b1;
  bit          judging       = 1'b0;
  bit          ready_seen    = 1'b0;
  int          stall_left    = 0;
  bit          reset_run     = 1'b0;
  bit          reset_asked   = 1'b0;
  bit          settling      = 1'b0;
  bit          hold_report   = 1'b0;
  bit          hold_next     = 1'b1;
  int          hold_cycles   = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data  = '0;

  // progress and figures
  longint      cycle          = 0;
  int          beats_taken    = 0;
  int          vector_taken   = 0;
  int          reports_checked = 0;
  int          next_progress  = 0;
  longint      vector_cycles  = 0;
  int          first_cycle_beats = 0;
  int          drain_cycles   = 0;
  int          quiet_cycles   = 0;
  int          failures       = 0;
  bit          stall_started  = 1'b0;
  bit          stall_done     = 1'b0;
  int          stall_throttled = 0;
  longint      steady_cycles  = 0;
  int          steady_vector_beats = 0;

  // port accounting
  int           offer_cycles    = 0;
  int           gap_cycles      = 0;
  int           wait_cycles     = 0;
  int           sink_cycles     = 0;
  int           sink_stalls     = 0;
  int           report_waits    = 0;
  int           reports_waited  = 0;
  int           reports_exact   = 0;
  int           beats_monitored = 0;
  int           dropped_beats   = 0;
  bit           offer_open      = 1'b0;
  logic [100:0] offer_beat      = '0;
  bit           report_held     = 1'b0;
  int           packet_position = 0;
  logic [1:0]   packet_type     = 2'd0;
  int           vectors_good    = 0;
  int           occasion_ends   = 0;
  int           segment_ends    = 0;
  int           resets_waiting  = 0;
  int           resets_ready    = 0;
  int           reports_at_reset = 0;

  // step the random streams
  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // decode a report word
  function automatic string describe(input logic [63:0] word);
    return $sformatf("user %0d group %0d ranks %0d %0d %0d %0d power0 %0d power1[15:4] %0d",
                     word[63:58], word[57:52], word[51:46], word[45:40], word[39:34],
                     word[33:28], word[27:12], word[11:0]);
  endfunction

  function automatic string status();
    return $sformatf("cycle %0d, %0d of %0d beats sent, %0d of %0d reports checked",
                     cycle, beats_taken, beats, reports_checked, reports);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (%s)", test_name, message, status());
    $error("%s", message);
  endtask

  // read the case and pick the run settings
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no +test=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test_name)
      "workload":     run = RUN_WORKLOAD;
      "occasions":    run = RUN_OCCASIONS;
      "fullscale":    run = RUN_FULLSCALE;
      "framing":      run = RUN_FRAMING;
      "reset_beats":  run = RUN_RESET_BEATS;
      "reset_random": run = RUN_RESET_RANDOM;
      "back_to_back": run = RUN_BACK_TO_BACK;
      "codebook":     run = RUN_CODEBOOK;
      "hazards":      run = RUN_HAZARDS;
      "sweeps":       run = RUN_SWEEPS;
      "ties":         run = RUN_TIES;
      default: begin
        $display("BENCH FAIL %s: unknown run", test_name);
        $fatal(1, "unknown run %s", test_name);
      end
    endcase
    seed = 32'h5eed_0001 + 32'h0101_0101 * run;
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    source_random = seed;
    sink_random   = seed ^ 32'h9e37_79b9;
    gap_percent   = (run == RUN_WORKLOAD) ? 10 : (run == RUN_BACK_TO_BACK || run == RUN_HAZARDS) ? 0 : 5;
    reset_run     = run == RUN_RESET_BEATS || run == RUN_RESET_RANDOM;
    if (!(period_ns > 0.0)) begin
      $display("BENCH FAIL %s: period_ns must be positive", test_name);
      $fatal(1, "bad period");
    end

    // load the three files
    folder = {"tests/cases/", test_name, "/"};
    count[0] = '1;
    count[1] = '1;
    $readmemh({folder, "count.hex"}, count);
    if ($isunknown(count[0]) || $isunknown(count[1]) || count[0] == 0 || count[0] > MAX_BEATS
        || count[1] > MAX_REPORTS) begin
      $display("BENCH FAIL %s: %scount.hex is missing or out of range", test_name, folder);
      $fatal(1, "bad count.hex");
    end
    beats   = int'(count[0]);
    reports = int'(count[1]);
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, beats - 1);
    if (reports > 0) $readmemh({folder, "expected.hex"}, expected, 0, reports - 1);

    // check the case and index it
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_start[s]    = 0;
      segment_expected[s] = 0;
      segment_observed[s] = 0;
    end
    segments = 1;
    for (int i = 0; i < beats; i++) begin
      if ($isunknown(stimulus[i])) begin
        $display("BENCH FAIL %s: stimulus line %0d is unreadable", test_name, i + 1);
        $fatal(1, "bad stimulus.hex");
      end
      if (stimulus[i][103]) segments++;
      if (stimulus[i][81:80] == 2'd0) vector_beats++;
    end
    if (segments > MAX_SEGMENTS) begin
      $display("BENCH FAIL %s: %0d segments, at most %0d", test_name, segments, MAX_SEGMENTS);
      $fatal(1, "too many segments");
    end
    for (int i = 0; i < reports; i++) begin
      int s;
      s = int'(expected[i][79:64]);
      if ($isunknown(expected[i]) || s >= segments || (i > 0 && s < int'(expected[i-1][79:64]))) begin
        $display("BENCH FAIL %s: expected line %0d has a bad segment number", test_name, i + 1);
        $fatal(1, "bad expected.hex");
      end
      if (segment_expected[s] == 0) segment_start[s] = i;
      segment_expected[s]++;
    end
    stall_after_beats = (vector_beats / 16) * 8;
    budget = 64'd20000 + 4 * longint'(beats) + 16 * longint'(reports) + longint'(STALL_CYCLES);
    $display("%s: %0d beats, %0d reports in %0d segments, period %0.3f ns, seed %08h",
             test_name, beats, reports, segments, period_ns, seed);

    // start the clock
    running = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // compare one report against its segment
  task automatic check_report(input logic [63:0] word);
    int s;
    int k;
    s = resets_done;
    k = segment_observed[s];
    reports_checked++;
    if (k >= segment_expected[s]) begin
      $display("EXTRA report in segment %0d after its %0d expected reports at cycle %0d",
               s, segment_expected[s], cycle);
      $display("  observed: %s (%016h)", describe(word), word);
      fail($sformatf("extra report in segment %0d", s));
    end else if (word !== expected[segment_start[s] + k][63:0]) begin
      $display("MISMATCH segment %0d report %0d (expected.hex line %0d) at cycle %0d",
               s, k, segment_start[s] + k + 1, cycle);
      $display("  expected: %s (%016h)", describe(expected[segment_start[s] + k][63:0]),
               expected[segment_start[s] + k][63:0]);
      $display("  observed: %s (%016h)", describe(word), word);
      fail($sformatf("report mismatch in segment %0d, report %0d", s, k));
    end else begin
      reports_exact++;
    end
    segment_observed[s] = k + 1;
  endtask

  // present a beat, or idle with random contents
  task automatic present(input int index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= stimulus[index][79:0];
    s_axis_tuser  <= stimulus[index][99:80];
    s_axis_tlast  <= stimulus[index][100];
    presenting     = 1'b1;
  endtask

  task automatic idle();
    logic [95:0] noise;
    noise = {xorshift(source_random), xorshift(source_random), xorshift(source_random)};
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= noise[79:0];
    s_axis_tuser  <= noise[95:76];
    s_axis_tlast  <= noise[0];
    presenting     = 1'b0;
  endtask

  // finish the run
  task automatic conclude();
    int seen;
    int kept;
    int last;
    real per_vector;
    last = resets_done;
    if (segment_observed[last] != segment_expected[last]) begin
      int k;
      k = segment_observed[last];
      $display("MISSING reports in segment %0d: %0d of %0d arrived", last, k, segment_expected[last]);
      $display("  next expected: %s", describe(expected[segment_start[last] + k][63:0]));
      fail($sformatf("missing reports in the last segment"));
    end
    seen = 0;
    kept = 0;
    for (int s = 0; s < last; s++) begin
      seen += segment_observed[s];
      kept += segment_expected[s];
    end
    if (last > 0)
      $display("%s: %0d of %0d reports arrived before the %0d resets, the rest were in flight",
               test_name, seen, kept, last);
    if (run == RUN_RESET_BEATS)
      $display("%s: %0d beats presented in the first cycle after a reset", test_name, first_cycle_beats);
    if (run == RUN_RESET_BEATS && first_cycle_beats == 0)
      fail("no beat was presented in the first cycle after a reset");

    // show that both sink states met a reset
    if (reset_run) begin
      $display("%s: at the first reset edge a report waited in %0d resets", test_name, resets_waiting);
      $display("%s: the consumer was ready with reports outstanding in %0d resets, %0d taken there",
               test_name, resets_ready, reports_at_reset);
      if (resets_waiting == 0)
        fail("no reset met a report waiting with m_axis_tready low");
      if (resets_ready == 0)
        fail("no reset met the consumer ready with reports outstanding");
    end

    // account for every beat and occasion end
    if (beats_monitored < beats) begin
      dropped_beats += beats - beats_monitored;
      fail($sformatf("%0d beats of the case were never taken", beats - beats_monitored));
    end
    if (segment_observed[last] < segment_ends)
      fail($sformatf("%0d occasion ends taken after the last reset gave %0d reports", segment_ends,
                     segment_observed[last]));

    if (run == RUN_WORKLOAD) begin
      $display("%s: input gaps in %0d of %0d cycles (%0.2f%%), %0d cycles waiting on s_axis_tready",
               test_name, gap_cycles, offer_cycles,
               100.0 * real'(gap_cycles) / real'(offer_cycles > 0 ? offer_cycles : 1), wait_cycles);
      $display("%s: m_axis_tready low in %0d of %0d cycles (%0.2f%%), %0d reports waited %0d cycles",
               test_name, sink_stalls, sink_cycles,
               100.0 * real'(sink_stalls) / real'(sink_cycles > 0 ? sink_cycles : 1), reports_waited,
               report_waits);
      $display("%s: %0d vectors and %0d occasion ends taken, %0d of %0d reports bit-exact", test_name,
               vectors_good, occasion_ends, reports_exact, reports);
      $display("%s: %0d beats dropped, %0d occasion ends without a report", test_name, dropped_beats,
               segment_ends - segment_observed[last]);
      if (gap_cycles == 0) fail("the source left no input gap");
      if (reports_waited == 0) fail("no report met m_axis_tready low");
      if (vector_beats < 8) begin
        fail("no sample vectors to measure");
      end else begin
        per_vector = real'(vector_cycles) / (real'(vector_beats) / 8.0);
        $display("FIGURE cycles_per_vector %0.2f", per_vector);
        if (per_vector > 8.0) fail($sformatf("%0.2f cycles per vector, above 8", per_vector));
      end
    end
    if (run == RUN_BACK_TO_BACK) begin
      if (steady_vector_beats >= 8)
        $display("%s: %0.2f cycles per vector with the consumer always ready", test_name,
                 real'(steady_cycles) / (real'(steady_vector_beats) / 8.0));
      $display("%s: s_axis_tready low for %0d of the %0d stalled cycles", test_name,
               stall_throttled, STALL_CYCLES);
      if (!stall_done) fail("the report stall never ran");
      else if (stall_throttled == 0) fail("s_axis_tready never fell during the report stall");
    end
    $display("%s: %0d beats sent, %0d reports checked in %0d cycles", test_name, beats_taken,
             reports_checked, cycle);
    running = 1'b0;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish(0);
  endtask

  // one clock cycle of source, sink and checks
  always @(posedge clk) begin
    if (running) begin
      bit in_reset;
      bit after_reset;
      bit beat_taken;
      bit report_taken;
      logic ready;
      bit approaching;

      cycle++;
      in_reset    = (rst_n == 1'b0);
      after_reset = was_in_reset && !in_reset;
      ready       = s_axis_tready;

      // check ready around reset
      if (in_reset && ready !== 1'b0)
        fail("s_axis_tready is not low while rst_n is low");
      if (after_reset && ready !== 1'b0)
        fail("s_axis_tready is not low in the first cycle after reset");
      if (!in_reset && $isunknown(ready))
        fail("s_axis_tready is unknown");
      if (after_reset && s_axis_tvalid)
        first_cycle_beats++;
      beat_taken = s_axis_tvalid && ready === 1'b1 && !in_reset;

      // hold every offered beat until it is taken, and take the beats in case order
      if (!in_reset && offer_open
          && (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== offer_beat)) begin
        dropped_beats++;
        fail($sformatf("beat %0d left s_axis before it was taken", beats_monitored));
      end
      if (beat_taken && (beats_monitored >= beats
          || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== stimulus[beats_monitored][100:0])) begin
        dropped_beats++;
        fail($sformatf("beat %0d of the case was not the next beat taken", beats_monitored));
      end
      if (beat_taken)
        beats_monitored++;
      offer_open = !in_reset && s_axis_tvalid === 1'b1 && !beat_taken;
      offer_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};

      // check the report master
      if (judging && !in_reset && !was_in_reset) begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        else if (previous_valid && !previous_ready) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before the report was taken");
          else if (m_axis_tdata !== previous_data)
            fail("m_axis_tdata changed while the report waited");
        end
      end
      if (judging && after_reset && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low in the first cycle after reset");

      // check that no report is offered after the first reset edge
      if (in_reset && reset_edges > 0 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %s at edge r+%0d of %s",
                       m_axis_tvalid === 1'b1 ? string'("high") : string'("unknown"), reset_edges,
                       reset_asked ? $sformatf("the reset before beat %0d", reset_beat)
                                   : "the power-on reset"));

      // count the sink state at the first reset edge
      if (judging && in_reset && reset_edges == 0) begin
        if (m_axis_tvalid === 1'b1 && !m_axis_tready)
          resets_waiting++;
        if (m_axis_tready && segment_observed[resets_done] < segment_expected[resets_done]) begin
          resets_ready++;
          if (m_axis_tvalid === 1'b1)
            reports_at_reset++;
        end
      end

      // take a report only up to the first reset edge
      report_taken = judging && m_axis_tready && m_axis_tvalid === 1'b1
                     && !(in_reset && reset_edges > 0);
      previous_valid = judging && m_axis_tvalid === 1'b1;
      previous_ready = m_axis_tready;
      previous_data  = m_axis_tdata;
      if (report_taken)
        check_report(m_axis_tdata);

      // measure the report back-pressure
      if (after_reset)
        report_held = 1'b0;
      if (judging && !in_reset) begin
        sink_cycles++;
        if (!m_axis_tready)
          sink_stalls++;
        if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
          report_waits++;
          report_held = 1'b1;
        end
      end
      if (report_taken) begin
        if (report_held)
          reports_waited++;
        report_held = 1'b0;
      end

      // measure input cycles per vector
      if (!in_reset && ready === 1'b1)
        ready_seen = 1'b1;
      if (presenting && s_axis_tvalid && ready_seen && !in_reset
          && stimulus[beat_index][81:80] == 2'd0) begin
        vector_cycles++;
        if (run == RUN_BACK_TO_BACK && ready_seen && !stall_started)
          steady_cycles++;
      end

      // measure the input gaps and waits
      if (!in_reset && ready_seen && beats_taken < beats) begin
        offer_cycles++;
        if (s_axis_tvalid !== 1'b1)
          gap_cycles++;
        else if (ready !== 1'b1)
          wait_cycles++;
      end

      // keep ready high while the consumer keeps up
      if (run == RUN_BACK_TO_BACK && ready_seen && !stall_started && !in_reset && !after_reset
          && beats_taken < beats && ready !== 1'b1)
        fail("s_axis_tready fell with the consumer always ready");
      if (stall_started && !stall_done && !in_reset && ready === 1'b0)
        stall_throttled++;

      // account for the beat taken
      if (beat_taken) begin
        if (stimulus[beat_index][81:80] == 2'd0) begin
          vector_taken++;
          if (run == RUN_BACK_TO_BACK && ready_seen && !stall_started)
            steady_vector_beats++;
        end
        beat_index++;
        beats_taken++;
        presenting = 1'b0;

        // frame the packet to count good vectors and their occasion ends
        if (packet_position == 0)
          packet_type = s_axis_tuser[1:0];
        if (s_axis_tlast) begin
          if (packet_type == 2'd0 && packet_position == 7) begin
            vectors_good++;
            if (s_axis_tuser[19]) begin
              occasion_ends++;
              segment_ends++;
            end
          end
          packet_position = 0;
        end else begin
          packet_position++;
        end

        if (beats_taken >= next_progress) begin
          $display("%s: %s", test_name, status());
          next_progress += (beats + 7) / 8;
        end
      end

      // count reset edges and release after the minimum length
      was_in_reset = in_reset;
      if (in_reset) begin
        reset_edges++;
        if (reset_edges == RESET_EDGES) begin
          rst_n <= 1'b1;
          reset_edges = 0;
          reset_asked = 1'b0;
          settling    = 1'b0;
          if (!first_reset || reset_beat == 0) resets_done++;
          first_reset = 1'b0;
          judging     = 1'b1;
          ready_seen  = 1'b0;
          packet_position = 0;
          segment_ends    = 0;
        end
      end

      // drive the source
      if (!presenting && beat_index < beats) begin
        if (stimulus[beat_index][103] && reset_beat != beat_index) begin
          reset_beat  = beat_index;
          reset_asked = 1'b1;
          rst_n <= 1'b0;
          present(beat_index);
        end else if (!in_reset && gap_percent > 0 && xorshift(source_random) % 100 < gap_percent) begin
          idle();
        end else begin
          present(beat_index);
        end
      end else if (!presenting) begin
        idle();
      end

      // settle the sink ahead of each reset, either holding a report or ready
      approaching = reset_run && reset_asked;
      for (int i = beat_index; reset_run && i < beats && i < beat_index + RESET_LEAD; i++)
        if (stimulus[i][103] && i != reset_beat)
          approaching = 1'b1;
      if (!approaching) begin
        settling = 1'b0;
      end else if (!settling) begin
        settling    = 1'b1;
        hold_cycles = 0;
        hold_report = 1'b0;
        if (segment_observed[resets_done] < segment_expected[resets_done]) begin
          hold_report = hold_next;
          hold_next   = !hold_next;
        end
      end

      // drive the sink
      if (!judging) begin
        m_axis_tready <= 1'b0;
      end else if (settling) begin
        // Hold the reports back until the reset is asked for, then either keep them waiting
        // or take one at the first reset edge. Give up a hold that keeps the source from its
        // reset beat, because a full report FIFO holds s_axis_tready low.
        if (hold_cycles >= HOLD_LIMIT)
          hold_report = 1'b0;
        hold_cycles++;
        m_axis_tready <= (reset_asked || hold_cycles > HOLD_LIMIT) && !hold_report;
      end else if (run == RUN_WORKLOAD) begin
        m_axis_tready <= xorshift(sink_random) % 100 < 60;
      end else if (run == RUN_BACK_TO_BACK) begin
        if (!stall_started && vector_taken >= stall_after_beats && stall_after_beats > 0) begin
          stall_started = 1'b1;
          stall_left    = STALL_CYCLES;
          $display("%s: report stall of %0d cycles after %0d vectors", test_name, STALL_CYCLES,
                   vector_taken / 8);
        end
        if (stall_started && stall_left > 0) begin
          stall_left--;
          if (stall_left == 0) stall_done = 1'b1;
        end
        m_axis_tready <= !(stall_started && !stall_done);
      end else if (stall_left > 0) begin
        stall_left--;
        m_axis_tready <= 1'b0;
      end else if (xorshift(sink_random) % 100 < 2) begin
        stall_left = 1 + xorshift(sink_random) % 16;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= 1'b1;
      end

      // wait for the last reports
      if (beats_taken == beats && !in_reset) begin
        drain_cycles++;
        if (segment_observed[resets_done] >= segment_expected[resets_done]) quiet_cycles++;
        if (quiet_cycles >= QUIET_CYCLES || drain_cycles >= DRAIN_LIMIT) conclude();
      end

      // stop a run that hangs or has failed
      if (running && cycle >= budget) begin
        fail($sformatf("watchdog after %0d cycles", budget));
        $fatal(1, "watchdog");
      end
      if (running && failures > 0) begin
        running = 1'b0;
        $display("BENCH FAIL %s: stopped after the first failure", test_name);
        $finish(0);
      end
    end
  end

endmodule
