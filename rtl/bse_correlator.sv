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

  // radix-4 digit of a multiplier, as the selects of its row
  typedef struct packed {
    logic negate;
    logic two;
    logic one;
  } digit_t;

  function automatic digit_t recode(input logic [2:0] bits);
    recode.negate = bits[2];
    recode.two = (bits == 3'b011) | (bits == 3'b100);
    recode.one = bits[1] ^ bits[0];
  endfunction

  // add three words in carry-save form
  function automatic logic [1:0][23:0] compress(input logic [23:0] first, input logic [23:0] second,
                                                input logic [23:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // recode nine bits of a multiplier into four digits
  function automatic digit_t [3:0] recode_digits(input logic [8:0] bits);
    for (int k = 0; k < 4; k++) begin
      recode_digits[k] = recode(bits[2*k+2 -: 3]);
    end
  endfunction

  // multiply by four digits and leave the sum in carry-save form
  // A negative row is inverted here and gets its carry in from the last word.
  function automatic logic [1:0][23:0] digit_product(input logic signed [15:0] multiplicand,
                                                     input digit_t [3:0] digits);
    logic signed [16:0] row;
    logic [3:0][23:0]   rows;
    logic [23:0]        negates;
    logic [1:0][23:0]   first;
    logic [1:0][23:0]   second;
    negates = '0;
    for (int k = 0; k < 4; k++) begin
      row = '0;
      if (digits[k].one) begin
        row = 17'(multiplicand);
      end
      if (digits[k].two) begin
        row = 17'(multiplicand) <<< 1;
      end
      if (digits[k].negate) begin
        row = ~row;
      end
      rows[k] = 24'(row) << (2 * k);
      negates[2*k] = digits[k].negate;
    end
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(first[0], first[1], rows[3]);
    digit_product = compress(second[0], second[1], negates);
  endfunction

  // step through the slot
  // Cycle 0 is the input cycle. The multiplier takes two stages, rows in
  // carry-save form and then the products, and its operands are registered
  // in the cycle before. The squares run only for a vector that closes its
  // PRB, and the sine register is negated in place after its first use.
  //   cycle  operands  rows      products  adder
  //   0      yi, rc
  //   1      yq, rs    yi * rc
  //   2      yq, rc    yq * rs   yi * rc
  //   3      yi, -rs   yq * rc   yq * rs   partial = (first ? 0 : c_re) + p
  //   4                yi * -rs  yq * rc   c_re = sat32(partial + p)
  //   5      si, si              yi * -rs  partial = (first ? 0 : c_im) + p
  //   6                si * si             c_im = sat32(partial + p)
  //   7      sq, sq              si * si
  //   8                sq * sq             partial = p
  //   9                          sq * sq
  //   10                                   power = partial + p
  // The next vector can start in cycle 8, so the closing bit and the metadata
  // are taken over for the power before its capture overwrites them.
  (* keep *) logic [10:1] step_copy;
  (* keep *) logic        closing_copy;
  logic                   operand_load;
  logic                   row_load;
  logic                   product_load;
  logic                   partial_load;
  logic                   power_pending;
  logic                   power_load;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      step_copy <= '0;
      closing_copy <= 1'b0;
      operand_load <= 1'b0;
      row_load <= 1'b0;
      product_load <= 1'b0;
      partial_load <= 1'b0;
      power_pending <= 1'b0;
      power_load <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      step_copy <= {step_copy[9:1], sum_valid};
      if (sum_valid) begin
        closing_copy <= reference_meta.prb_end;
      end
      operand_load <= sum_valid | step_copy[1] | step_copy[2]
                    | (closing_copy & (step_copy[4] | step_copy[6]));
      row_load <= sum_valid | step_copy[1] | step_copy[2] | step_copy[3]
                | (closing_copy & (step_copy[5] | step_copy[7]));
      product_load <= step_copy[1] | step_copy[2] | step_copy[3] | step_copy[4]
                    | (closing_copy & (step_copy[6] | step_copy[8]));
      partial_load <= step_copy[2] | step_copy[4] | (closing_copy & step_copy[7]);
      power_pending <= closing_copy & step_copy[8];
      power_load <= power_pending;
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

  // select the operands for the next cycle and register b as its digits
  // Each product gets its own copy of operand a to halve the load on its bits.
  logic               select_beam_re;
  logic               select_beam_im;
  logic               select_cosine;
  logic               select_sine;
  logic signed [15:0] square_operand;
  logic signed [15:0] operand_a_next;
  logic signed [15:0] operand_b_next;
  logic               operand_clock;
  logic signed [15:0] high_multiplicand;
  logic signed [15:0] low_multiplicand;
  digit_t [3:0]       high_digits;
  digit_t [3:0]       low_digits;

  assign select_beam_re = step_copy[3];
  assign select_beam_im = step_copy[1] | step_copy[2];
  assign select_cosine = step_copy[2];
  assign select_sine = step_copy[1] | step_copy[3];

  always_comb begin
    operand_a_next = square_operand;
    if (select_beam_re) begin
      operand_a_next = beam_re;
    end
    if (select_beam_im) begin
      operand_a_next = beam_im;
    end
    if (sum_valid) begin
      operand_a_next = sum_re;
    end
  end

  always_comb begin
    operand_b_next = square_operand;
    if (select_cosine) begin
      operand_b_next = 16'(signed'(cosine_copy));
    end
    if (select_sine) begin
      operand_b_next = 16'(signed'(sine_copy));
    end
    if (sum_valid) begin
      operand_b_next = 16'(signed'(reference_cos));
    end
  end

  bse_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (sum_valid | operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    high_multiplicand <= operand_a_next;
    low_multiplicand <= operand_a_next;
    high_digits <= recode_digits(operand_b_next[15:7]);
    low_digits <= recode_digits({operand_b_next[7:0], 1'b0});
  end

  // multiply by the low and high four digits of operand b
  // The low digits weight the low byte as signed and the high digits the high
  // byte plus the low byte's sign, so high * 256 + low is the whole product.
  logic                   row_clock;
  logic [1:0][23:0]       high_rows;
  logic [1:0][23:0]       low_rows;

  bse_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_load),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  always_ff @(posedge row_clock) begin
    high_rows <= digit_product(high_multiplicand, high_digits);
    low_rows <= digit_product(low_multiplicand, low_digits);
  end

  // add the rows
  // The two products are summed inside the accumulator adder of the next
  // cycle, so no path holds more than one long carry chain.
  logic                   product_clock;
  logic signed [23:0]     product_high;
  logic signed [23:0]     product_low;

  bse_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_high <= high_rows[0] + high_rows[1];
    product_low <= low_rows[0] + low_rows[1];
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
    if (step_copy[4] | step_copy[6] | step_copy[10]) begin
      base = partial;
    end
    if (step_copy[3] & !meta.prb_first) begin
      base = 33'(coherent_re);
    end
    if (step_copy[5] & !meta.prb_first) begin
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
    .enable     (step_copy[4]),
    .test_enable(scan_en),
    .gated_clk  (coherent_re_clock)
  );

  bse_clock_gate u_coherent_im_gate (
    .clk        (clk),
    .enable     (step_copy[6]),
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
  logic [18:0]        coherent_scaled;

  assign coherent_scaled = step_copy[7] ? coherent_im[31:13] : coherent_re[31:13];

  always_comb begin
    square_operand = coherent_scaled[15:0];
    if (coherent_scaled[18:15] != {4{coherent_scaled[18]}}) begin
      square_operand = coherent_scaled[18] ? 16'h8000 : 16'h7fff;
    end
  end

  // hold the power and the metadata of the closing vector
  // The power is unsigned and reaches exactly 2^31 when both parts are -32768.
  logic power_clock;
  logic power_meta_clock;

  bse_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (power_load),
    .test_enable(scan_en),
    .gated_clk  (power_clock)
  );

  bse_clock_gate u_power_meta_gate (
    .clk        (clk),
    .enable     (closing_copy & step_copy[8]),
    .test_enable(scan_en),
    .gated_clk  (power_meta_clock)
  );

  always_ff @(posedge power_clock) begin
    power <= total[31:0];
  end

  always_ff @(posedge power_meta_clock) begin
    power_meta <= meta;
  end

  // check the input spacing and that the beam sum and the reference arrive together
`ifndef SYNTHESIS
  // hold the checks until a full reset has ended
  // The state before it is random. So are the reset flops, which can pass a
  // short pulse to this unit alone, so only four reset cycles in a row count.
  logic [1:0] reset_cycles;
  logic       checking;

  initial begin
    reset_cycles = '0;
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_local) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !reset_local) begin
      assert (reference_valid == sum_valid)
        else $error("reference and beam sum out of step");
      assert (!(sum_valid & |step_copy[7:1]))
        else $error("beam sum within 8 cycles of the previous one");
    end
  end
`endif

endmodule
