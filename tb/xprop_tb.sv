// Four-state reset testbench
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS    = 1 << 14;
  localparam int RESET_EDGES  = 4;
  localparam int SETTLE_EDGES = 4;
  localparam int SHOW_LIMIT   = 8;
  localparam int STALL_LIMIT  = 2000;

  // design ports, all inputs known from the start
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

  logic [103:0] stimulus [MAX_BEATS];

  real         period_ns     = 1.0;
  string       stimulus_file = "tests/cases/occasions/stimulus.hex";
  int          beat_limit    = 0;
  int          drain_cycles  = 400;
  int unsigned sink_random   = 32'h0bad_5eed;

  int     beats          = 0;
  int     beat_index     = 0;
  longint cycle          = 0;
  int     reset_edges    = 0;
  int     unknown_start  = 0;
  int     settle_checks  = 0;
  int     reports        = 0;
  int     occasion_ends  = 0;
  int     unknown_cycles = 0;
  int     idle_cycles    = 0;
  int     failures       = 0;
  bit     running        = 1'b0;

  function automatic string status();
    return $sformatf("cycle %0d, %0d of %0d beats taken, %0d reports, %0d unknown cycles",
                     cycle, beat_index, beats, reports, unknown_cycles);
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= SHOW_LIMIT) $display("XPROP FAIL: %s (%s)", message, status());
  endtask

  // present the next beat of the case
  task automatic present();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= stimulus[beat_index][79:0];
    s_axis_tuser  <= stimulus[beat_index][99:80];
    s_axis_tlast  <= stimulus[beat_index][100];
  endtask

  // read the first beats of the case, up to its first reset
  initial begin
    int file;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("beats=%d", beat_limit));
    void'($value$plusargs("drain=%d", drain_cycles));
    if (beat_limit < 1 || beat_limit > MAX_BEATS) beat_limit = MAX_BEATS;
    file = $fopen(stimulus_file, "r");
    if (file != 0) begin
      while (beats < beat_limit && $fscanf(file, "%h", stimulus[beats]) == 1) begin
        if (beats > 0 && stimulus[beats][103]) break;
        if (stimulus[beats][81:80] == 2'd0 && stimulus[beats][99] && stimulus[beats][100])
          occasion_ends++;
        beats++;
      end
      $fclose(file);
    end
    if (beats == 0) begin
      $display("XPROP FAIL: no beats in %s", stimulus_file);
      $fatal(1, "no stimulus");
    end
    $display("xprop: %0d beats of %s with %0d occasion ends, reset for %0d edges, period %0.3f ns",
             beats, stimulus_file, occasion_ends, RESET_EDGES, period_ns);
    running = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // check the control outputs between the edges
  always @(negedge clk) begin
    if (running) begin
      bit unknown;
      unknown = 1'b0;
      if (cycle < SETTLE_EDGES) begin
        settle_checks++;
        // Count the unknown report data: release 1.1 clears the valid at the first edge of reset.
        if ($isunknown(m_axis_tdata)) unknown_start++;
      end else begin
        if ($isunknown(s_axis_tready)) begin
          unknown = 1'b1;
          fail($sformatf("s_axis_tready is %b", s_axis_tready));
        end
        if ($isunknown(m_axis_tvalid)) begin
          unknown = 1'b1;
          fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
        end
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
          unknown = 1'b1;
          fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is high", m_axis_tdata));
        end
        if (unknown) unknown_cycles++;
      end
    end
  end

  // hold reset, then send the beats and take the reports
  always @(posedge clk) begin
    if (running) begin
      cycle++;

      // release rst_n after the minimum length
      if (rst_n === 1'b0) begin
        reset_edges++;
        if (reset_edges == RESET_EDGES) rst_n <= 1'b1;
      end

      // count the transfers of this edge
      idle_cycles++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        reports++;
        idle_cycles = 0;
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        idle_cycles = 0;
        beat_index++;
        if (beat_index % ((beats + 7) / 8) == 0) $display("xprop: %s", status());
      end

      // drive the source without gaps and the sink with known random stalls
      if (rst_n === 1'b1 && beat_index < beats) begin
        present();
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= '0;
        s_axis_tuser  <= '0;
        s_axis_tlast  <= 1'b0;
      end
      sink_random ^= sink_random << 13;
      sink_random ^= sink_random >> 17;
      sink_random ^= sink_random << 5;
      m_axis_tready <= sink_random % 4 != 0;

      // stop after the drain
      if (beat_index >= beats) begin
        drain_cycles--;
        if (drain_cycles == 0) conclude();
      end
      if (running && beat_index < beats && idle_cycles >= STALL_LIMIT) begin
        fail($sformatf("no beat or report moved for %0d cycles", STALL_LIMIT));
        conclude();
      end
      if (running && failures >= SHOW_LIMIT) begin
        $display("xprop: stopping after %0d failed checks", failures);
        conclude();
      end
    end
  end

  task automatic conclude();
    running = 1'b0;
    $display("xprop: m_axis_tdata unknown in %0d of the %0d cycles before reset took effect",
             unknown_start, settle_checks);
    if (unknown_start == 0)
      fail("m_axis_tdata was known before reset took effect, so the start state was not unknown");
    if (reports == 0)
      fail("no report was sent, so m_axis_tdata went unchecked");
    $display("xprop: %s, %0d occasion ends in the beats sent or pending", status(), occasion_ends);
    if (failures == 0)
      $display("XPROP PASS: control outputs known from cycle %0d through %0d cycles", SETTLE_EDGES, cycle);
    else begin
      $display("XPROP FAIL: %0d failed checks", failures);
      $error("four-state check failed");
    end
    $finish(0);
  endtask

endmodule
