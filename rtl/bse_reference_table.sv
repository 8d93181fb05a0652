// Sounding reference table
module bse_reference_table
  import bse_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             vector_valid,
  input  bse_vector_meta_t vector_meta,
  output logic             reference_valid,
  output logic [9:0]       reference_cos,
  output logic [9:0]       reference_sin,
  output bse_vector_meta_t reference_meta
);

  `include "bse_reference_values.svh"

  // register the reset locally
  (* keep *) logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // delay the vector valid from S1 to S8
  (* keep *) logic [8:2] valid_copy;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_copy <= '0;
    end else begin
      valid_copy <= {valid_copy[7:2], vector_valid};
    end
  end

  assign reference_valid = valid_copy[8];

  // S2 capture of the metadata
  logic             meta_clock_s2;
  bse_vector_meta_t meta_s2;

  bse_clock_gate u_meta_gate (
    .clk        (clk),
    .enable     (vector_valid),
    .test_enable(scan_en),
    .gated_clk  (meta_clock_s2)
  );

  always_ff @(posedge meta_clock_s2) begin
    meta_s2 <= vector_meta;
  end

  // fold the phase onto the quarter wave
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [8:0] offset_mirror;
  logic [8:0] cos_address;
  logic [8:0] sin_address;

  assign quadrant = meta_s2.phase[9:8];
  assign offset = meta_s2.phase[7:0];
  assign offset_mirror = 9'd256 - 9'(offset);
  assign cos_address = quadrant[0] ? offset_mirror : 9'(offset);
  assign sin_address = quadrant[0] ? 9'(offset) : offset_mirror;

  // S3 look up the magnitudes
  logic       magnitude_clock_s3;
  logic [8:0] cos_magnitude;
  logic [8:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  bse_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (valid_copy[2]),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clock_s3)
  );

  always_ff @(posedge magnitude_clock_s3) begin
    cos_magnitude <= REFERENCE_QUARTER[cos_address];
    sin_magnitude <= REFERENCE_QUARTER[sin_address];
    cos_negative <= quadrant[1] ^ quadrant[0];
    sin_negative <= quadrant[1];
  end

  // S8 apply the signs and hand the metadata over
  // The S2 and S3 registers hold their vector until the next one, which comes
  // at least 8 cycles later, so the middle stages need no registers of their own.
  logic output_clock_s8;

  bse_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid_copy[7]),
    .test_enable(scan_en),
    .gated_clk  (output_clock_s8)
  );

  always_ff @(posedge output_clock_s8) begin
    reference_cos <= cos_negative ? -10'(cos_magnitude) : 10'(cos_magnitude);
    reference_sin <= sin_negative ? -10'(sin_magnitude) : 10'(sin_magnitude);
    reference_meta <= meta_s2;
  end

  // check the input spacing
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
      assert (!(vector_valid & |valid_copy[8:2]))
        else $error("vector within 8 cycles of the previous one");
    end
  end
`endif

endmodule
