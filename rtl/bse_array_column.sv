// Beam combining column
module bse_array_column (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         array_valid,
  input  logic [2:0]   array_index,
  input  logic [79:0]  array_sample,
  input  logic         array_vector_end,
  input  logic [255:0] weights,
  output logic         sum_valid,
  output logic [15:0]  sum_re,
  output logic [15:0]  sum_im
);

  localparam int LANES = 4;

  // register the reset locally
  (* keep *) logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // stage valids
  (* keep *) logic valid_s4_copy;
  (* keep *) logic valid_s5_copy;
  (* keep *) logic valid_s6_copy;
  (* keep *) logic end_valid_s7_copy;
  (* keep *) logic sum_valid_copy;
  (* keep *) logic vector_end_s6_copy;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_s4_copy <= 1'b0;
      valid_s5_copy <= 1'b0;
      valid_s6_copy <= 1'b0;
      end_valid_s7_copy <= 1'b0;
      sum_valid_copy <= 1'b0;
    end else begin
      valid_s4_copy <= array_valid;
      valid_s5_copy <= valid_s4_copy;
      valid_s6_copy <= valid_s5_copy;
      end_valid_s7_copy <= valid_s6_copy & vector_end_s6_copy;
      sum_valid_copy <= end_valid_s7_copy;
    end
  end

  assign sum_valid = sum_valid_copy;

  // S4 gates, two lanes each
  logic [1:0] sample_clock_s4;

  for (genvar half = 0; half < 2; half++) begin : g_sample_gate
    bse_clock_gate u_gate (
      .clk        (clk),
      .enable     (array_valid),
      .test_enable(scan_en),
      .gated_clk  (sample_clock_s4[half])
    );
  end

  // register the beat flags
  // The S4 registers are this column's own copy of the broadcast beat. They and
  // the flags are kept, so that synthesis does not merge them across columns.
  (* keep *) logic first_s4_copy;
  (* keep *) logic vector_end_s4_copy;

  always_ff @(posedge sample_clock_s4[0]) begin
    first_s4_copy <= array_index == 3'd0;
    vector_end_s4_copy <= array_vector_end;
  end

  // S5 gates, real and imaginary pairs of each lane
  logic [LANES-1:0] product_clock_re_s5;
  logic [LANES-1:0] product_clock_im_s5;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product_gate
    bse_clock_gate u_gate_re (
      .clk        (clk),
      .enable     (valid_s4_copy),
      .test_enable(scan_en),
      .gated_clk  (product_clock_re_s5[lane])
    );

    bse_clock_gate u_gate_im (
      .clk        (clk),
      .enable     (valid_s4_copy),
      .test_enable(scan_en),
      .gated_clk  (product_clock_im_s5[lane])
    );
  end

  // carry the beat flags
  (* keep *) logic first_s5_copy;
  (* keep *) logic vector_end_s5_copy;

  always_ff @(posedge product_clock_re_s5[0]) begin
    first_s5_copy <= first_s4_copy;
    vector_end_s5_copy <= vector_end_s4_copy;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) logic [19:0] sample_s4_copy;
    (* keep *) logic [3:0]  select_s4_copy;
    logic [15:0]        weight;
    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic signed [7:0]  weight_i;
    logic signed [7:0]  weight_q;
    logic signed [17:0] product_ii;
    logic signed [17:0] product_qq;
    logic signed [17:0] product_iq;
    logic signed [17:0] product_qi;

    // register the lane's antenna and its own one-hot weight select
    always_ff @(posedge sample_clock_s4[lane / 2]) begin
      sample_s4_copy <= array_sample[20 * lane +: 20];
      select_s4_copy <= 4'b0001 << array_index[1:0];
    end

    // select the beat's weight for this lane
    assign weight = ({16{select_s4_copy[0]}} & weights[16 * lane +: 16])
                  | ({16{select_s4_copy[1]}} & weights[64 + 16 * lane +: 16])
                  | ({16{select_s4_copy[2]}} & weights[128 + 16 * lane +: 16])
                  | ({16{select_s4_copy[3]}} & weights[192 + 16 * lane +: 16]);
    assign weight_i = weight[7:0];
    assign weight_q = weight[15:8];
    assign sample_i = sample_s4_copy[9:0];
    assign sample_q = sample_s4_copy[19:10];

    // multiply
    always_ff @(posedge product_clock_re_s5[lane]) begin
      product_ii <= sample_i * weight_i;
      product_qq <= sample_q * weight_q;
    end

    always_ff @(posedge product_clock_im_s5[lane]) begin
      product_iq <= sample_i * weight_q;
      product_qi <= sample_q * weight_i;
    end
  end

  // S6 lane sums
  logic               lane_sum_clock_s6;
  logic signed [20:0] lane_sum_re;
  logic signed [20:0] lane_sum_im;
  (* keep *) logic    first_s6_copy;

  bse_clock_gate u_lane_sum_gate (
    .clk        (clk),
    .enable     (valid_s5_copy),
    .test_enable(scan_en),
    .gated_clk  (lane_sum_clock_s6)
  );

  always_ff @(posedge lane_sum_clock_s6) begin
    lane_sum_re <= 21'(g_lane[0].product_ii) - 21'(g_lane[0].product_qq)
                 + 21'(g_lane[1].product_ii) - 21'(g_lane[1].product_qq)
                 + 21'(g_lane[2].product_ii) - 21'(g_lane[2].product_qq)
                 + 21'(g_lane[3].product_ii) - 21'(g_lane[3].product_qq);
    lane_sum_im <= 21'(g_lane[0].product_iq) + 21'(g_lane[0].product_qi)
                 + 21'(g_lane[1].product_iq) + 21'(g_lane[1].product_qi)
                 + 21'(g_lane[2].product_iq) + 21'(g_lane[2].product_qi)
                 + 21'(g_lane[3].product_iq) + 21'(g_lane[3].product_qi);
    first_s6_copy <= first_s5_copy;
    vector_end_s6_copy <= vector_end_s5_copy;
  end

  // S7 accumulate over the eight beats
  logic               accumulator_clock_s7;
  logic signed [23:0] accumulator_re;
  logic signed [23:0] accumulator_im;

  bse_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (valid_s6_copy),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clock_s7)
  );

  always_ff @(posedge accumulator_clock_s7) begin
    if (first_s6_copy) begin
      accumulator_re <= 24'(lane_sum_re);
      accumulator_im <= 24'(lane_sum_im);
    end else begin
      accumulator_re <= accumulator_re + 24'(lane_sum_re);
      accumulator_im <= accumulator_im + 24'(lane_sum_im);
    end
  end

  // S8 round half up at bit 7 and saturate
  logic sum_clock_s8;

  function automatic logic [15:0] round_saturate(input logic signed [23:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 24'sd64) >>> 7);
    if (rounded[16] != rounded[15]) begin
      return rounded[16] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  bse_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (end_valid_s7_copy),
    .test_enable(scan_en),
    .gated_clk  (sum_clock_s8)
  );

  always_ff @(posedge sum_clock_s8) begin
    sum_re <= round_saturate(accumulator_re);
    sum_im <= round_saturate(accumulator_im);
  end

endmodule
