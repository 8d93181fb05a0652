// Filtered-power macro access testbench

package pair_access_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    realtime      at;
    bit           write;
    logic [7:0]   address;
    logic [127:0] data;
  } access_t;

  typedef struct {
    realtime    at;
    logic [7:0] old_address;
    logic [7:0] new_address;
  } address_change_t;

  // what the monitors saw at the pins of macro 0 and macro 1
  int              monitors [2] = '{0, 0};
  string           monitor_fault = "";
  access_t         accesses [2][$];
  address_change_t idle_changes [2][$];
  realtime         unknown_pins [2][$];
  logic [127:0]    shadow [2][256];
  realtime         written_at [2][256];

endpackage


// Filtered-power macro pin monitor
module pair_access_monitor (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  timeunit 1ns;
  timeprecision 1ps;

  string      path;
  int         index = -1;
  bit         sampled = 1'b0;
  logic [7:0] previous_address;

  // find power_pair[0] or power_pair[1] in the instance path
  function automatic int pair_index(input string name);
    string key;
    int    found;
    key   = "power_pair[";
    found = -1;
    for (int i = 0; i + key.len() + 1 < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key && name[i + key.len() + 1] == "]") begin
        int digit;
        digit = int'(name[i + key.len()]) - int'("0");
        if (digit < 0 || digit > 1 || (found >= 0 && found != digit)) return -1;
        found = digit;
      end
    end
    return found;
  endfunction

  initial begin
    path  = $sformatf("%m");
    index = pair_index(path);
    if (index < 0) begin
      pair_access_pkg::monitor_fault = path;
      $display("BENCH FAIL pair monitor %s cannot tell its macro: no single power_pair[0] or power_pair[1] in the path",
               path);
      $error("pair monitor without a macro index");
      $finish(0);
    end else begin
      pair_access_pkg::monitors[index]++;
      $display("pair monitor on macro %0d: %s", index, path);
    end
  end

  // record each access, each idle address change and each written word
  // The records are filled field by field, because Verilator rounds a real in an assignment pattern.
  always @(posedge clk) begin
    if (index >= 0) begin
      pair_access_pkg::access_t         access;
      pair_access_pkg::address_change_t change;
      if ($isunknown({ce_in, we_in}) || (ce_in === 1'b1 && $isunknown(addr_in)))
        pair_access_pkg::unknown_pins[index].push_back($realtime);
      if (ce_in === 1'b1) begin
        access.at      = $realtime;
        access.write   = we_in === 1'b1;
        access.address = addr_in;
        access.data    = wd_in;
        pair_access_pkg::accesses[index].push_back(access);
        if (we_in === 1'b1 && !$isunknown(addr_in)) begin
          pair_access_pkg::shadow[index][addr_in]     = wd_in;
          pair_access_pkg::written_at[index][addr_in] = $realtime;
        end
      end else if (sampled && addr_in !== previous_address) begin
        change.at          = $realtime;
        change.old_address = previous_address;
        change.new_address = addr_in;
        pair_access_pkg::idle_changes[index].push_back(change);
      end
      previous_address = addr_in;
      sampled          = 1'b1;
    end
  end

endmodule


bind fakeram_256x128 pair_access_monitor u_pair_access_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);


// Case replay testbench with the filtered-power macro checks
module bega_bse_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pair_access_pkg::*;

  localparam int BEAT_LIMIT    = 1 << 18;
  localparam int REPORT_LIMIT  = 1 << 16;
  localparam int SEGMENT_LIMIT = 1024;
  localparam int RESET_EDGES   = 4;
  localparam int QUIET_CYCLES  = 200;
  localparam int GAP_PERCENT   = 5;
  localparam int STALL_PERCENT = 3;
  localparam int USERS         = 64;
  localparam int SHOW_LIMIT    = 5;

  // checks of the macro accesses
  localparam int CHECK_SEQUENCE = 0;
  localparam int CHECK_COUNTS   = 1;
  localparam int CHECK_IDLE     = 2;
  localparam int CHECK_RESET    = 3;
  localparam int CHECK_CONTENTS = 4;
  localparam int CHECK_UNKNOWN  = 5;
  localparam int CHECKS         = 6;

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
  logic [103:0]  stimulus [BEAT_LIMIT];
  logic [79:0]   expected [REPORT_LIMIT];
  logic [35:0]   occasion_ends [REPORT_LIMIT];
  logic [1027:0] final_power [USERS];
  logic [31:0]   count    [2];
  int            segment_first   [SEGMENT_LIMIT];
  int            segment_size    [SEGMENT_LIMIT];
  int            segment_reports [SEGMENT_LIMIT];

  // run state
  string       test_name    = "";
  real         period_ns    = 1.0;
  int          beats        = 0;
  int          reports      = 0;
  int          segments     = 1;
  longint      budget       = 0;
  longint      cycle        = 0;
  bit          running      = 1'b0;
  bit          concluding   = 1'b0;
  bit          judging      = 1'b0;
  bit          resetting    = 1'b1;
  bit          was_in_reset = 1'b1;
  int          low_edges    = 0;
  int          reset_beat   = -1;
  int          next_beat    = 0;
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

  // edges of rst_n as sampled: r is the first edge sampled low, h the first sampled high again
  realtime     edge_time      = 0.0;
  int          edge_segment   = 0;
  bit          sampled_low    = 1'b0;
  longint      reset_low      = 0;
  longint      reset_high     = 0;
  bit          reset_open     = 1'b0;
  int          resets_seen    = 0;
  longint      judge_from     = 64'h7fff_ffff_ffff_ffff;
  realtime     cut_time       = 0.0;

  // access matching, per macro
  typedef struct {
    int         line;
    bit         write;
    logic [7:0] address;
    bit         last;
  } planned_t;

  planned_t    planned [2][$];
  longint      read_edges [2][$];
  bit          started      = 1'b0;
  int          access_segment = 0;
  int          ends_done  [2];
  int          steps_done [2];
  bit          broken     [2];
  int          enabled_edges [2];
  int          write_edges   [2];
  int          read_edges_seen [2];
  int          model_low  [2][3];
  int          model_high [2][3];
  int          failures   [CHECKS];
  string       check_names [CHECKS] = '{"access sequence", "access counts", "idle address changes",
                                        "accesses in reset", "macro contents", "unknown macro pins"};
  // Loop bounds held in variables keep the simulator from unrolling the large loop bodies.
  int          macros       = 2;
  int          beams        = 64;
  int          users        = USERS;
  int          cut_prefix   = 0;
  int          cut_none     = 0;
  int          idle_changes_seen = 0;
  int          reset_accesses    = 0;
  int          reset_loads       = 0;
  int          last_edge_accesses = 0;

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

  // report a failure and stop
  task automatic fail(input string message);
    running = 1'b0;
    $display("BENCH FAIL %s: %s (cycle %0d, %0d of %0d beats taken, %0d of %0d reports checked)",
             test_name, message, cycle, next_beat, beats, checked, reports);
    $error("%s", message);
    $finish(0);
  endtask

  // count a broken access rule, show the first few and go on
  task automatic rule_fail(input int check, input string message);
    failures[check]++;
    if (failures[check] <= SHOW_LIMIT)
      $display("ACCESS FAIL %s: %s", check_names[check], message);
    if (failures[check] == SHOW_LIMIT + 1)
      $display("ACCESS FAIL %s: further failures are counted only", check_names[check]);
  endtask

  // stop on a case file that is missing or unreadable
  task automatic bad_case(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $fatal(1, "%s", message);
  endtask

  function automatic string access_text(input bit write, input logic [7:0] address);
    return $sformatf("%s of word %0d (user %0d, word %0d)", write ? string'("write") : string'("read"), address,
                     address[7:2], address[1:0]);
  endfunction

  // read and index the case
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no +test=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!(period_ns > 0.0))
      bad_case($sformatf("period_ns %0f is not positive", period_ns));

    // clear what the monitors fill
    for (int j = 0; j < 2; j++) begin
      for (int w = 0; w < 256; w++) begin
        shadow[j][w]     = '0;
        written_at[j][w] = -1.0;
      end
      ends_done[j]       = 0;
      steps_done[j]      = 0;
      broken[j]          = 1'b0;
      enabled_edges[j]   = 0;
      write_edges[j]     = 0;
      read_edges_seen[j] = 0;
      for (int k = 0; k < 3; k++) begin
        model_low[j][k]  = 0;
        model_high[j][k] = 0;
      end
    end
    for (int c = 0; c < CHECKS; c++) failures[c] = 0;

    // load the three files of the case
    folder = {"tests/cases/", test_name, "/"};
    count[0] = '1;
    count[1] = '1;
    $readmemh({folder, "count.hex"}, count);
    if ($isunknown(count[0]) || $isunknown(count[1]) || count[0] == 0 || count[0] > BEAT_LIMIT
        || count[1] > REPORT_LIMIT)
      bad_case($sformatf("%scount.hex is missing or out of range", folder));
    beats   = int'(count[0]);
    reports = int'(count[1]);

    // Fill the arrays with marks that no written line carries, because the simulator keeps
    // two states and leaves the lines of a short file at their old values.
    for (int i = 0; i < beats; i++) stimulus[i] = {1'b0, 2'b11, 101'd0};
    for (int i = 0; i < reports; i++) expected[i] = {16'hffff, 64'd0};
    for (int i = 0; i < reports; i++) occasion_ends[i] = {16'hffff, 4'hf, 16'h0};
    for (int u = 0; u < USERS; u++) final_power[u] = {4'hf, 1024'd0};
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, beats - 1);
    if (reports > 0) $readmemh({folder, "expected.hex"}, expected, 0, reports - 1);

    // load the model's macro accesses and final powers
    if (reports > 0) $readmemh({folder, "macro_accesses.hex"}, occasion_ends, 0, reports - 1);
    $readmemh({folder, "filtered_power.hex"}, final_power, 0, USERS - 1);

    // count the segments
    for (int i = 0; i < beats; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][102:101] != 2'b00)
        bad_case($sformatf("stimulus.hex line %0d is missing or unreadable", i + 1));
      if (stimulus[i][103]) segments++;
    end
    if (segments > SEGMENT_LIMIT)
      bad_case($sformatf("%0d segments, at most %0d", segments, SEGMENT_LIMIT));

    // index the reports and occasion ends by segment
    for (int s = 0; s < SEGMENT_LIMIT; s++) begin
      segment_first[s]   = 0;
      segment_size[s]    = 0;
      segment_reports[s] = 0;
    end
    for (int i = 0; i < reports; i++) begin
      int s;
      s = int'(expected[i][79:64]);
      if ($isunknown(expected[i]) || s >= segments || (i > 0 && expected[i][79:64] < expected[i-1][79:64]))
        bad_case($sformatf("expected.hex line %0d is missing or has a bad segment", i + 1));
      if (segment_size[s] == 0) segment_first[s] = i;
      segment_size[s]++;
    end

    // Check each occasion end against its report, whose group gives the measured beams 2g and 2g + 1.
    for (int i = 0; i < reports; i++) begin
      logic [35:0] line;
      int          beam;
      line = occasion_ends[i];
      beam = 2 * int'(expected[i][57:52]);
      if ($isunknown(line) || line[35:20] != expected[i][79:64] || line[19:16] > 1 || line[15:12] > 1
          || line[11:4] != {2'b00, expected[i][63:58]} || line[3:0] > 3)
        bad_case($sformatf("entry %0d of macro_accesses.hex is missing or does not match its report", i + 1));
      if (line[15:12] != 4'(beam / 32) || line[3:0] != 4'((beam / 4) % 4))
        bad_case($sformatf("entry %0d of macro_accesses.hex puts group %0d in macro %0d word %0d", i + 1,
                           expected[i][57:52], line[15:12], line[3:0]));
    end
    for (int u = 0; u < USERS; u++)
      if ($isunknown(final_power[u]) || final_power[u][1027:1024] > 1)
        bad_case($sformatf("entry %0d of filtered_power.hex is missing or unreadable", u + 1));

    budget = 20000 + 4 * longint'(beats) + 16 * longint'(reports) + 64 * longint'(segments);
    $display("%s: %0d beats, %0d reports and occasion ends in %0d segments, period %0.3f ns, watchdog %0d cycles",
             test_name, beats, reports, segments, period_ns, budget);

    // start the clock
    running = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // plan the accesses of every occasion end of a segment, per macro
  task automatic plan_segment(input int s);
    for (int j = 0; j < 2; j++) begin
      planned[j].delete();
      read_edges[j].delete();
      ends_done[j]  = 0;
      steps_done[j] = 0;
      broken[j]     = 1'b0;
    end
    for (int i = segment_first[s]; i < segment_first[s] + segment_size[s]; i++) begin
      bit         cleared;
      int         measured;
      logic [5:0] user;
      logic [1:0] word;
      cleared  = occasion_ends[i][16];
      measured = int'(occasion_ends[i][12]);
      user     = occasion_ends[i][9:4];
      word     = occasion_ends[i][1:0];
      // read words 0 to 3, or write them after a clear, then write the measured word
      for (int j = 0; j < 2; j++) begin
        bit kept_write;
        kept_write = !cleared && j == measured;
        for (int w = 0; w < 4; w++)
          planned[j].push_back('{i, cleared, {user, 2'(w)}, w == 3 && !kept_write});
        if (kept_write)
          planned[j].push_back('{i, 1'b1, {user, word}, 1'b1});
      end
    end
  endtask

  // add the model's counts of occasion ends first to first + ends - 1 to one bound
  task automatic add_counts(input int first, input int ends, input bit high);
    for (int i = first; i < first + ends; i++) begin
      for (int j = 0; j < 2; j++) begin
        int writes;
        int reads;
        writes = occasion_ends[i][16] ? 4 : (int'(occasion_ends[i][12]) == j ? 1 : 0);
        reads  = occasion_ends[i][16] ? 0 : 4;
        if (high) begin
          model_high[j][0] += writes + reads;
          model_high[j][1] += writes;
          model_high[j][2] += reads;
        end else begin
          model_low[j][0] += writes + reads;
          model_low[j][1] += writes;
          model_low[j][2] += reads;
        end
      end
    end
  endtask

  // close the accesses of a segment, at a reset or at the end of the run
  task automatic close_segment(input int s, input bit last);
    int done;
    int first;
    first = segment_first[s];
    done  = ends_done[0] < ends_done[1] ? ends_done[0] : ends_done[1];
    if (last) begin
      for (int j = 0; j < 2; j++)
        if (!broken[j] && planned[j].size() > 0)
          rule_fail(CHECK_SEQUENCE, $sformatf("segment %0d: macro %0d did %0d of the accesses of its %0d occasion ends, the %s for the occasion end of expected.hex line %0d never happened",
                                              s, j, ends_done[j], segment_size[s],
                                              access_text(planned[j][0].write, planned[j][0].address),
                                              planned[j][0].line + 1));
      add_counts(first, segment_size[s], 1'b0);
    end else begin
      // An occasion end whose report came out was not discarded, so its accesses were complete.
      if (!broken[0] && !broken[1] && done < segment_reports[s])
        rule_fail(CHECK_SEQUENCE, $sformatf("segment %0d: %0d reports came out before the reset, but only %0d occasion ends did all their accesses",
                                            s, segment_reports[s], done));
      add_counts(first, segment_reports[s], 1'b0);
      if (done < segment_size[s]) begin
        if (steps_done[0] > 0 || steps_done[1] > 0) cut_prefix++;
        else cut_none++;
      end
    end
    add_counts(first, segment_size[s], 1'b1);
  endtask

  // match one access of macro j against the plan of its segment
  task automatic match_access(input int j, input longint at_edge, input access_t access);
    planned_t next;
    if (broken[j]) return;
    if (planned[j].size() == 0) begin
      rule_fail(CHECK_SEQUENCE, $sformatf("macro %0d at edge %0d: %s after the last occasion end of segment %0d",
                                          j, at_edge, access_text(access.write, access.address), access_segment));
      broken[j] = 1'b1;
      return;
    end
    next = planned[j].pop_front();
    if (access.write != next.write || access.address !== next.address) begin
      logic [35:0] line;
      line = occasion_ends[next.line];
      rule_fail(CHECK_SEQUENCE, $sformatf("macro %0d at edge %0d: %s, the model expects the %s for the %s occasion end of user %0d (segment %0d, expected.hex line %0d)",
                                          j, at_edge, access_text(access.write, access.address),
                                          access_text(next.write, next.address),
                                          line[16] ? string'("cleared") : string'("kept-history"), line[9:4], access_segment,
                                          next.line + 1));
      broken[j] = 1'b1;
      return;
    end
    steps_done[j]++;
    if (next.last) begin
      ends_done[j]++;
      steps_done[j] = 0;
    end

    // pair the reads of both macros, which must fall on one edge
    if (!access.write) begin
      read_edges[j].push_back(at_edge);
      while (read_edges[0].size() > 0 && read_edges[1].size() > 0) begin
        longint first;
        longint second;
        first  = read_edges[0].pop_front();
        second = read_edges[1].pop_front();
        if (first != second)
          rule_fail(CHECK_SEQUENCE, $sformatf("segment %0d: macro 0 reads at edge %0d and macro 1 at edge %0d",
                                              access_segment, first, second));
      end
    end
  endtask

  // finish the run: the last segment, the counts and the contents
  task automatic conclude();
    int total;
    string range;
    close_segment(access_segment, 1'b1);
    if (access_segment != segments - 1)
      rule_fail(CHECK_SEQUENCE, $sformatf("the accesses reached segment %0d of %0d", access_segment, segments));

    // compare the counts of each macro with the model's
    for (int j = 0; j < macros; j++) begin
      int seen [3];
      seen = '{enabled_edges[j], write_edges[j], read_edges_seen[j]};
      range = model_low[j][0] == model_high[j][0] ? $sformatf("%0d", model_low[j][0])
                                                   : $sformatf("%0d to %0d", model_low[j][0], model_high[j][0]);
      $display("%s: macro %0d enabled at %0d edges (%0d writes, %0d reads), the model gives %s (%0d to %0d writes, %0d to %0d reads)",
               test_name, j, enabled_edges[j], write_edges[j], read_edges_seen[j], range,
               model_low[j][1], model_high[j][1], model_low[j][2], model_high[j][2]);
      for (int k = 0; k < 3; k++)
        if (seen[k] < model_low[j][k] || seen[k] > model_high[j][k])
          rule_fail(CHECK_COUNTS, $sformatf("macro %0d: %0d %s, the model gives %0d to %0d", j, seen[k],
                                            k == 0 ? string'("enabled edges") : k == 1 ? string'("write edges") : string'("read edges"),
                                            model_low[j][k], model_high[j][k]));
    end
    if (segments > 1)
      $display("%s: at %0d resets an occasion end was left unfinished, %0d after a prefix of its accesses and %0d before any",
               test_name, cut_prefix + cut_none, cut_prefix, cut_none);
    $display("%s: %0d accesses at edge r+3 of a reset and %0d in its window, %0d idle address changes, %0d address loads at edge r+3",
             test_name, last_edge_accesses, reset_accesses, idle_changes_seen, reset_loads);

    // compare every word of the users written since the last reset with the model
    total = 0;
    for (int u = 0; u < users; u++) begin
      if (final_power[u][1024]) begin
        total++;
        for (int b = 0; b < beams; b++) begin
          int          macro;
          int          word;
          int          lane;
          logic [15:0] power;
          logic [15:0] held;
          macro = b / 32;
          word  = u * 4 + (b / 4) % 4;
          lane  = 4 * ((b / 16) % 2) + b % 4;
          power = final_power[u][16 * b +: 16];
          held  = shadow[macro][word][16 * lane +: 16];
          if (written_at[macro][word] <= cut_time)
            rule_fail(CHECK_CONTENTS, $sformatf("user %0d beam %0d: word %0d of macro %0d was not written since the last reset",
                                                u, b, word, macro));
          else if (held !== power)
            rule_fail(CHECK_CONTENTS, $sformatf("user %0d beam %0d: macro %0d word %0d lane %0d holds %0d, the model gives %0d",
                                                u, b, macro, word, lane, held, power));
        end
      end
    end
    $display("%s: %0d users with an occasion end since the last reset, %0d of their powers compared", test_name,
             total, 64 * total);

    // give the verdict
    total = 0;
    for (int c = 0; c < CHECKS; c++) begin
      if (failures[c] > 0) $display("%s: %s failed %0d times", test_name, check_names[c], failures[c]);
      total += failures[c];
    end
    running = 1'b0;
    if (total > 0) begin
      $display("BENCH FAIL %s: %0d macro access failures", test_name, total);
      $error("macro access failures");
    end else begin
      $display("%s: %0d beats taken, %0d of %0d reports checked in %0d cycles", test_name, next_beat,
               checked, reports, cycle);
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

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
    if (running && !concluding) begin
      bit          in_reset;
      logic [95:0] noise;
      cycle++;
      edge_time    = $realtime;
      edge_segment = segment;
      in_reset     = rst_n == 1'b0;

      // note the edges r and h of each reset
      if (in_reset && !sampled_low) begin
        reset_low  = cycle;
        reset_open = 1'b1;
        resets_seen++;
      end
      if (!in_reset && sampled_low) begin
        reset_high = cycle;
        reset_open = 1'b0;
        if (resets_seen == 1) judge_from = cycle + 5;
      end
      sampled_low = in_reset;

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
      if (running && judging && m_axis_tvalid === 1'b1 && m_axis_tready && !(in_reset && low_edges > 0))
        check_report(m_axis_tdata);
      previous_valid = m_axis_tvalid === 1'b1;
      previous_ready = m_axis_tready;
      previous_data  = m_axis_tdata;
      was_in_reset   = in_reset;

      // take a beat
      if (offering && s_axis_tready === 1'b1 && !in_reset) begin
        offering = 1'b0;
        next_beat++;
        if (next_beat >= next_progress) begin
          $display("%s: %0d of %0d beats taken, %0d reports checked, segment %0d, %0d and %0d macro accesses",
                   test_name, next_beat, beats, checked, segment, enabled_edges[0], enabled_edges[1]);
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
            segment_reports[segment] = observed;
            segment++;
            observed = 0;
          end
          judging = 1'b1;
        end
      end

      // drive the source
      if (!offering && !resetting) begin
        if (next_beat < beats && stimulus[next_beat][103] && reset_beat != next_beat) begin
          reset_beat = next_beat;
          resetting  = 1'b1;
          rst_n <= 1'b0;
          s_axis_tvalid <= 1'b0;
        end else if (next_beat < beats && (in_reset || draw() % 100 >= GAP_PERCENT)) begin
          // Present the beat in the first cycle after a reset, since that access is a case of its own.
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= stimulus[next_beat][79:0];
          s_axis_tuser  <= stimulus[next_beat][99:80];
          s_axis_tlast  <= stimulus[next_beat][100];
          offering = 1'b1;
        end else begin
          noise = {draw(), draw(), draw()};
          s_axis_tvalid <= 1'b0;
          s_axis_tdata  <= noise[79:0];
          s_axis_tuser  <= noise[95:76];
          s_axis_tlast  <= noise[0];
        end
      end

      // drive the sink with short random stalls
      if (!judging) begin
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
        if (quiet == QUIET_CYCLES) concluding = 1'b1;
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

  // judge what the monitors saw at the last edge, once every register of that edge has settled
  always @(negedge clk) begin
    if (running) begin
      bit judged;
      bit in_window;
      judged    = cycle >= judge_from;
      in_window = resets_seen > 0 && cycle >= reset_low + 4 && (reset_open || cycle <= reset_high + 4);
      if (resets_seen > 0 && cycle == reset_low + 3) cut_time = edge_time;

      // check that both macros have their monitor
      if (judged && !started) begin
        if (monitor_fault != "" || monitors[0] != 1 || monitors[1] != 1)
          fail($sformatf("%0d monitors on macro 0 and %0d on macro 1, one each expected", monitors[0],
                         monitors[1]));
        started        = 1'b1;
        access_segment = edge_segment;
        plan_segment(access_segment);
      end

      // move to the segment of this edge
      while (started && access_segment < edge_segment) begin
        close_segment(access_segment, 1'b0);
        access_segment++;
        plan_segment(access_segment);
      end

      for (int j = 0; j < macros; j++) begin
        // check the pins for unknown values
        while (unknown_pins[j].size() > 0) begin
          realtime at;
          at = unknown_pins[j].pop_front();
          if (judged)
            rule_fail(CHECK_UNKNOWN, $sformatf("macro %0d at edge %0d: ce_in, we_in or addr_in unknown", j, cycle));
        end

        // check that the address moves only for an access
        while (idle_changes[j].size() > 0) begin
          address_change_t change;
          change = idle_changes[j].pop_front();
          if (judged && change.at != edge_time)
            fail($sformatf("monitor of macro %0d sampled at %0.3f ns, not at the edge of clk at %0.3f ns", j, change.at, edge_time));
          // The address register has no reset, so at edge r+3 it can still load for an access whose
          // enable the reset clears at that same edge. Count such a load apart.
          if (judged && cycle - 1 == reset_low + 3) begin
            reset_loads++;
          end else if (judged) begin
            idle_changes_seen++;
            rule_fail(CHECK_IDLE, $sformatf("macro %0d: addr_in changed from %0d to %0d at edge %0d, and ce_in is low after it",
                                            j, change.old_address, change.new_address, cycle - 1));
          end
        end

        // check each access against the reset window and the plan
        while (accesses[j].size() > 0) begin
          access_t access;
          access = accesses[j].pop_front();
          if (judged && access.at != edge_time)
            fail($sformatf("monitor of macro %0d sampled at %0.3f ns, not at the edge of clk at %0.3f ns", j, access.at, edge_time));
          if (judged) begin
            enabled_edges[j]++;
            if (access.write) write_edges[j]++;
            else read_edges_seen[j]++;
          end
          if (judged && in_window) begin
            reset_accesses++;
            rule_fail(CHECK_RESET, $sformatf("macro %0d: %s at edge r+%0d of the reset at edge %0d",
                                             j, access_text(access.write, access.address), cycle - reset_low,
                                             reset_low));
          end else if (judged) begin
            if (cycle == reset_low + 3) last_edge_accesses++;
            match_access(j, cycle, access);
          end
        end
      end

      if (concluding) conclude();
    end
  end

endmodule
