// Reference correlator and PRB power
module bse_correlator
  import bse_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sum_valid,
  input  logic [15:0]      sum_re,
  input  logic [15:0]      sum_im,
  input  logic             reference_valid,
  input  logic [9:0]       reference_cos,
  input  logic [9:0]       reference_sin,
  input  bse_vector_meta_t reference_meta,
  output logic             power_valid,
  output logic [31:0]      power,
  output bse_vector_meta_t power_meta
);

  // register the reset locally
  (* keep *) logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // step through the slot
  // Cycle 0 is the input cycle. The squares run only for a vector that closes
  // its PRB, and the sine register is negated in place after its first use.
  //   cycle  multiplier  adder
  //   1      yi * rc
  //   2      yq * rs     partial = (first ? 0 : c_re) + p
  //   3      yq * rc     c_re = sat32(partial + p)
  //   4      yi * -rs    partial = (first ? 0 : c_im) + p
  //   5      si * si     c_im = sat32(partial + p)
  //   6                  partial = p
  //   7      sq * sq
  //   8                  power = partial + p
  (* keep *) logic [8:1] step_copy;
  (* keep *) logic       closing_copy;
  logic                  product_load;
  logic                  partial_load;
  logic                  square_load;
  logic                  power_load;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      step_copy <= '0;
      closing_copy <= 1'b0;
      product_load <= 1'b0;
      partial_load <= 1'b0;
      square_load <= 1'b0;
      power_load <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      step_copy <= {step_copy[7:1], sum_valid};
      if (sum_valid) begin
        closing_copy <= reference_meta.prb_end;
      end
      product_load <= sum_valid | step_copy[1] | step_copy[2] | step_copy[3]
                    | (closing_copy & (step_copy[4] | step_copy[6]));
      partial_load <= step_copy[1] | step_copy[3] | (closing_copy & step_copy[5]);
      square_load <= closing_copy & (step_copy[3] | step_copy[5]);
      power_load <= closing_copy & step_copy[7];
      power_valid <= power_load;
    end
  end

  // capture the beam sum and the reference
  logic                    capture_clock;
  logic                    sine_clock;
  logic signed [15:0]      beam_re;
  logic signed [15:0]      beam_im;
  (* keep *) logic [9:0]   cosine_copy;
  (* keep *) logic [9:0]   sine_copy;
  bse_vector_meta_t        meta;

  bse_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  bse_clock_gate u_sine_gate (
    .clk        (clk),
    .enable     (sum_valid | step_copy[2]),
    .test_enable(scan_en),
    .gated_clk  (sine_clock)
  );

  always_ff @(posedge capture_clock) begin
    beam_re <= sum_re;
    beam_im <= sum_im;
    cosine_copy <= reference_cos;
    meta <= reference_meta;
  end

  always_ff @(posedge sine_clock) begin
    if (sum_valid) begin
      sine_copy <= reference_sin;
    end else begin
      sine_copy <= -sine_copy;
    end
  end

  // select the operands
  logic               select_beam_re;
  logic               select_beam_im;
  logic               select_cosine;
  logic               select_sine;
  logic signed [15:0] square_operand;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;

  assign select_beam_re = step_copy[1] | step_copy[4];
  assign select_beam_im = step_copy[2] | step_copy[3];
  assign select_cosine = step_copy[1] | step_copy[3];
  assign select_sine = step_copy[2] | step_copy[4];

  always_comb begin
    operand_a = square_operand;
    if (select_beam_re) begin
      operand_a = beam_re;
    end
    if (select_beam_im) begin
      operand_a = beam_im;
    end
  end

  always_comb begin
    operand_b = square_operand;
    if (select_cosine) begin
      operand_b = 16'(signed'(cosine_copy));
    end
    if (select_sine) begin
      operand_b = 16'(signed'(sine_copy));
    end
  end

  // multiply by the high and low bytes of operand b
  // The two 16 x 8 products are summed inside the accumulator adder of the next
  // cycle, so no path holds more than one long carry chain.
  logic               product_clock;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;

  bse_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_high <= operand_a * signed'(operand_b[15:8]);
    product_low <= operand_a * signed'({1'b0, operand_b[7:0]});
  end

  // accumulate
  logic               partial_clock;
  logic               coherent_re_clock;
  logic               coherent_im_clock;
  logic signed [32:0] partial;
  logic signed [31:0] coherent_re;
  logic signed [31:0] coherent_im;
  logic signed [32:0] base;
  logic signed [32:0] total;
  logic signed [31:0] total_saturated;

  always_comb begin
    base = '0;
    if (step_copy[3] | step_copy[5] | step_copy[8]) begin
      base = partial;
    end
    if (step_copy[2] & !meta.prb_first) begin
      base = 33'(coherent_re);
    end
    if (step_copy[4] & !meta.prb_first) begin
      base = 33'(coherent_im);
    end
  end

  assign total = base + (33'(product_high) <<< 8) + 33'(product_low);

  always_comb begin
    total_saturated = total[31:0];
    if (total[32] != total[31]) begin
      total_saturated = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

  bse_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (partial_load),
    .test_enable(scan_en),
    .gated_clk  (partial_clock)
  );

  bse_clock_gate u_coherent_re_gate (
    .clk        (clk),
    .enable     (step_copy[3]),
    .test_enable(scan_en),
    .gated_clk  (coherent_re_clock)
  );

  bse_clock_gate u_coherent_im_gate (
    .clk        (clk),
    .enable     (step_copy[5]),
    .test_enable(scan_en),
    .gated_clk  (coherent_im_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= total;
  end

  always_ff @(posedge coherent_re_clock) begin
    coherent_re <= total_saturated;
  end

  always_ff @(posedge coherent_im_clock) begin
    coherent_im <= total_saturated;
  end

  // scale the coherent sum to 16 bits with floor and saturation
  logic               square_clock;
  logic [18:0]        coherent_scaled;

  assign coherent_scaled = step_copy[4] ? coherent_re[31:13] : coherent_im[31:13];

  bse_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (square_load),
    .test_enable(scan_en),
    .gated_clk  (square_clock)
  );

  always_ff @(posedge square_clock) begin
    if (coherent_scaled[18:15] == {4{coherent_scaled[18]}}) begin
      square_operand <= coherent_scaled[15:0];
    end else begin
      square_operand <= coherent_scaled[18] ? 16'h8000 : 16'h7fff;
    end
  end

  // hold the power and the metadata of the closing vector
  // The power is unsigned and reaches exactly 2^31 when both parts are -32768.
  logic power_clock;

  bse_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (power_load),
    .test_enable(scan_en),
    .gated_clk  (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power <= total[31:0];
    power_meta <= meta;
  end

  // check the input spacing and that the beam sum and the reference arrive together
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset_local) begin
      assert (reference_valid == sum_valid)
        else $error("reference and beam sum out of step");
      assert (!(sum_valid & |step_copy[7:1]))
        else $error("beam sum within 8 cycles of the previous one");
    end
  end
`endif

endmodule
