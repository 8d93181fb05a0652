// Scan shift testbench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN     = 16;
  localparam int SHOW_LIMIT = 4;
  localparam int PROBE_CYCLES = 32;

  // design ports
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [79:0] s_axis_tdata  = '0;
  logic [19:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [63:0] m_axis_tdata;
  logic        scan_en       = 1'b1;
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

  real         period_ns = 10.0;
  int unsigned seed      = 32'h5ca0_0001;
  string       chain_file = "";
  int          failures  = 0;
  longint      cycle     = 0;

  int          probe_cycle = 0;
  int          position_checks = 0;
  int          position_errors [CHAINS];
  int          listed_length   [CHAINS];
  int          measured_length [CHAINS];
  logic        zero_flush      [CHAINS];
  bit          pattern         [CHAINS][MAX_LENGTH * 3];

  task automatic fail(input string message);
    failures++;
    $display("SCAN FAIL: %s", message);
  endtask

  // advance one shift cycle: sample scan_out, then drive the next scan_in
  task automatic shift(input logic [15:0] value, output logic [15:0] sampled);
    @(negedge clk);
    sampled = scan_out;
    scan_in = value;
    cycle++;
  endtask

  // read the chain lengths from the list that the layout flow writes
  task automatic read_chain_file();
    int    file;
    int    index;
    int    count;
    string token;
    bit    seen [CHAINS];
    index = -1;
    count = 0;
    foreach (seen[i]) seen[i] = 1'b0;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the chain list %s", chain_file));
      return;
    end
    while ($fscanf(file, "%s", token) == 1) begin
      int number;
      if ($sscanf(token, "scan_in[%d]", number) == 1) begin
        index = number;
        count = 0;
      end else if ($sscanf(token, "scan_out[%d]", number) == 1) begin
        if (index < 0 || number != index || number >= CHAINS) begin
          fail($sformatf("chain list: %s closes chain %0d", token, index));
        end else begin
          listed_length[index] = count;
          seen[index] = 1'b1;
        end
        index = -1;
      end else if (index >= 0) begin
        count++;
      end
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (!seen[i]) fail($sformatf("chain list: no chain %0d", i));
    end
  endtask

  // compare one flop of the chain list with the bit that should have reached it
  task automatic check_position(input int chain, input int position, input logic value, input string name);
    logic wanted;
    if (probe_cycle < position) return;
    wanted = pattern[chain][probe_cycle - position] ^ 1'(position % 2);
    position_checks++;
    if (value !== wanted) begin
      position_errors[chain]++;
      if (position_errors[chain] <= SHOW_LIMIT)
        $display("scan: chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value, wanted);
    end
  endtask

`ifdef SCAN_POSITIONS
  `include "scan_positions.svh"
`endif

  function automatic int shortest_measured();
    int shortest;
    shortest = measured_length[0];
    foreach (measured_length[i]) begin
      if (measured_length[i] < shortest) shortest = measured_length[i];
    end
    return shortest;
  endfunction

  initial begin
    logic [15:0] sampled;
    int          longest;
    int          flush;
    int          pattern_cycles;
    int unsigned state;
    longint      checked;
    int          mismatches [CHAINS];

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chains=%s", chain_file));
    if (seed == 0) seed = 1;
    foreach (listed_length[i]) begin
      listed_length[i]   = 0;
      measured_length[i] = 0;
      mismatches[i]      = 0;
      position_errors[i] = 0;
    end

    // take the lengths from the list, or measure them against the longest allowed
    longest = 0;
    if (chain_file != "") begin
      read_chain_file();
      foreach (listed_length[i]) begin
        if (listed_length[i] > longest) longest = listed_length[i];
      end
      $display("scan: %0d chains listed in %s, longest %0d flops", CHAINS, chain_file, longest);
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      if (chain_file != "") fail($sformatf("chain list gives a longest chain of %0d flops", longest));
      longest = MAX_LENGTH;
    end
    flush = longest + MARGIN;

    // start the shift clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // flush zeros through every chain
    $display("scan: shifting %0d zeros, scan_en high, period %0.1f ns", flush, period_ns);
    repeat (flush) shift(16'h0000, sampled);
    shift(16'hffff, sampled);
    foreach (zero_flush[i]) begin
      zero_flush[i] = sampled[i];
      if ($isunknown(sampled[i]))
        fail($sformatf("scan_out[%0d] is unknown after %0d zeros", i, flush));
    end

    // flush ones and time the edge at each scan_out
    $display("scan: shifting %0d ones", flush);
    for (int k = 1; k <= flush; k++) begin
      shift(16'hffff, sampled);
      foreach (measured_length[i]) begin
        if (measured_length[i] == 0 && sampled[i] !== zero_flush[i]) measured_length[i] = k;
        else if (measured_length[i] != 0 && sampled[i] !== ~zero_flush[i])
          fail($sformatf("scan_out[%0d] is %b, %0d cycles after the ones reached it", i,
                         sampled[i], k - measured_length[i]));
      end
    end

    // check the length and the parity of each chain
    foreach (measured_length[i]) begin
      if (measured_length[i] == 0) begin
        fail($sformatf("chain %0d: the ones never reached scan_out[%0d]", i, i));
      end else begin
        $display("scan: chain %0d measures %0d flops%s", i, measured_length[i],
                 chain_file == "" ? "" : $sformatf(", listed %0d", listed_length[i]));
        if (chain_file != "" && measured_length[i] != listed_length[i])
          fail($sformatf("chain %0d measures %0d flops, the list gives %0d", i,
                         measured_length[i], listed_length[i]));
        if (!$isunknown(zero_flush[i]) && zero_flush[i] !== 1'(measured_length[i] % 2))
          fail($sformatf("chain %0d of %0d flops gives %b after zeros, not one inversion a flop", i,
                         measured_length[i], zero_flush[i]));
      end
    end

    // shift an own pseudo-random pattern into each chain and compare every scan_out bit
    pattern_cycles = 2 * longest + MARGIN;
    state = seed * 32'h9e37_79b9 ^ 32'h5ca0_1e5d;
    if (state == 0) state = 1;
    checked = 0;
    $display("scan: shifting %0d cycles of a pseudo-random pattern, seed %0d", pattern_cycles, seed);
    for (int k = 0; k < pattern_cycles; k++) begin
      logic [15:0] value;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      value = state[23:8];
      foreach (pattern[i]) pattern[i][k] = value[i];
      shift(value, sampled);
      foreach (pattern[i]) begin
        int length;
        logic wanted;
        length = chain_file != "" ? listed_length[i] : measured_length[i];
        if (length == 0 || k < length) continue;
        wanted = pattern[i][k - length] ^ 1'(length % 2);
        checked++;
        if (sampled[i] !== wanted) begin
          mismatches[i]++;
          if (mismatches[i] <= SHOW_LIMIT)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", i, k, sampled[i], wanted);
        end
      end
`ifdef SCAN_POSITIONS
      if (chain_file != "" && k >= pattern_cycles - PROBE_CYCLES) begin
        probe_cycle = k;
        probe_positions();
      end
`endif
      if ((k + 1) % longest == 0)
        $display("scan: %0d of %0d pattern cycles, %0d bits compared", k + 1, pattern_cycles, checked);
    end
    foreach (mismatches[i]) begin
      if (mismatches[i] > 0)
        fail($sformatf("chain %0d: %0d of the pattern bits differ at scan_out[%0d]", i, mismatches[i], i));
    end

    // check that each listed flop holds its bit, so that the list matches the netlist
    if (chain_file != "") begin
      $display("scan: %0d flop positions compared with the chain list over the last %0d cycles",
               position_checks, PROBE_CYCLES);
      if (position_checks == 0) fail("no flop position of the chain list was compared");
      foreach (position_errors[i]) begin
        if (position_errors[i] > 0)
          fail($sformatf("chain %0d: %0d flop positions disagree with the chain list", i, position_errors[i]));
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits compared in %0d shift cycles",
               CHAINS, shortest_measured(), longest, checked, cycle);
    else begin
      $display("SCAN FAIL: %0d failed checks in %0d shift cycles", failures, cycle);
      $error("scan shift failed");
    end
    $finish(0);
  end

endmodule
