// Bega-BSE beam-sweep engine
module bega_bse
  import bse_pkg::*;
#(
  parameter int COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [79:0] s_axis_tdata,
  input  logic [19:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  input  logic        scan_en,
  // Scan chains are stitched in the layout, so the RTL leaves the inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // distribute the reset
  (* keep *) logic               reset_port;
  (* keep *) logic               reset_ingest;
  (* keep *) logic               reset_codebook;
  (* keep *) logic [COLUMNS-1:0] reset_column;
  (* keep *) logic               reset_reference;
  (* keep *) logic [COLUMNS-1:0] reset_correlator;
  (* keep *) logic               reset_accumulate;
  (* keep *) logic               reset_filter;
  (* keep *) logic               reset_ranker;
  (* keep *) logic               reset_report;

  always_ff @(posedge clk) begin
    reset_port <= !rst_n;
  end

  always_ff @(posedge clk) begin
    reset_ingest <= reset_port;
    reset_codebook <= reset_port;
    reset_column <= {COLUMNS{reset_port}};
    reset_reference <= reset_port;
    reset_correlator <= {COLUMNS{reset_port}};
    reset_accumulate <= reset_port;
    reset_filter <= reset_port;
    reset_ranker <= reset_port;
    reset_report <= reset_port;
  end

  assign scan_out = '0;

  // ingest
  logic             ready_reg;
  logic             ingest_accept;
  logic             report_pop;
  logic             beat_valid;
  logic [2:0]       beat_index;
  logic [79:0]      beat_sample;
  logic [5:0]       beat_group;
  logic             beat_vector_end;
  bse_vector_meta_t beat_meta;
  logic             cb_write_valid;
  logic             cb_write_macro;
  logic [5:0]       cb_write_address;
  logic [255:0]     cb_write_data;

  // Gate the ready with rst_n so that no beat is taken while rst_n is low.
  assign s_axis_tready = ready_reg & rst_n;
  assign ingest_accept = s_axis_tvalid & s_axis_tready;

  bse_ingest #(
    .COLUMNS (COLUMNS)
  ) u_ingest (
    .clk              (clk),
    .reset            (reset_ingest),
    .scan_en          (scan_en),
    .s_tvalid         (ingest_accept),
    .s_tdata          (s_axis_tdata),
    .s_tuser          (s_axis_tuser),
    .s_tlast          (s_axis_tlast),
    .report_pop       (report_pop),
    .ready_reg        (ready_reg),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_sample      (beat_sample),
    .beat_group       (beat_group),
    .beat_vector_end  (beat_vector_end),
    .beat_meta        (beat_meta),
    .cb_write_valid   (cb_write_valid),
    .cb_write_macro   (cb_write_macro),
    .cb_write_address (cb_write_address),
    .cb_write_data    (cb_write_data)
  );

  // codebook
  logic                      array_valid;
  logic [2:0]                array_index;
  logic [79:0]               array_sample;
  logic                      array_vector_end;
  logic [COLUMNS-1:0][255:0] column_weights;

  bse_codebook #(
    .COLUMNS (COLUMNS)
  ) u_codebook (
    .clk              (clk),
    .reset            (reset_codebook),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_sample      (beat_sample),
    .beat_group       (beat_group),
    .beat_vector_end  (beat_vector_end),
    .cb_write_valid   (cb_write_valid),
    .cb_write_macro   (cb_write_macro),
    .cb_write_address (cb_write_address),
    .cb_write_data    (cb_write_data),
    .array_valid      (array_valid),
    .array_index      (array_index),
    .array_sample     (array_sample),
    .array_vector_end (array_vector_end),
    .column_weights   (column_weights)
  );

  // reference table
  logic             vector_valid;
  logic             reference_valid;
  logic [9:0]       reference_cos;
  logic [9:0]       reference_sin;
  bse_vector_meta_t reference_meta;

  assign vector_valid = beat_valid & beat_vector_end;

  bse_reference_table u_reference_table (
    .clk             (clk),
    .reset           (reset_reference),
    .scan_en         (scan_en),
    .vector_valid    (vector_valid),
    .vector_meta     (beat_meta),
    .reference_valid (reference_valid),
    .reference_cos   (reference_cos),
    .reference_sin   (reference_sin),
    .reference_meta  (reference_meta)
  );

  // array columns and correlators
  logic [COLUMNS-1:0]             sum_valid;
  logic [COLUMNS-1:0][15:0]       sum_re;
  logic [COLUMNS-1:0][15:0]       sum_im;
  logic [COLUMNS-1:0][31:0]       power;
  // Every correlator carries the same valid and metadata, and the
  // accumulate takes those of column 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS-1:0]             power_valid;
  bse_vector_meta_t [COLUMNS-1:0] power_meta;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    bse_array_column u_array_column (
      .clk              (clk),
      .reset            (reset_column[column]),
      .scan_en          (scan_en),
      .array_valid      (array_valid),
      .array_index      (array_index),
      .array_sample     (array_sample),
      .array_vector_end (array_vector_end),
      .weights          (column_weights[column]),
      .sum_valid        (sum_valid[column]),
      .sum_re           (sum_re[column]),
      .sum_im           (sum_im[column])
    );

    bse_correlator u_correlator (
      .clk             (clk),
      .reset           (reset_correlator[column]),
      .scan_en         (scan_en),
      .sum_valid       (sum_valid[column]),
      .sum_re          (sum_re[column]),
      .sum_im          (sum_im[column]),
      .reference_valid (reference_valid),
      .reference_cos   (reference_cos),
      .reference_sin   (reference_sin),
      .reference_meta  (reference_meta),
      .power_valid     (power_valid[column]),
      .power           (power[column]),
      .power_meta      (power_meta[column])
    );
  end

  // accumulate
  logic                     occasion_valid;
  logic [COLUMNS-1:0][15:0] occasion_power;
  logic [5:0]               occasion_user;
  logic [5:0]               occasion_group;
  logic                     occasion_cleared;
  logic                     occasion_first;
  logic [3:0]               occasion_filter_shift;

  bse_accumulate #(
    .COLUMNS (COLUMNS)
  ) u_accumulate (
    .clk                   (clk),
    .reset                 (reset_accumulate),
    .scan_en               (scan_en),
    .power_valid           (power_valid[0]),
    .power                 (power),
    .power_meta            (power_meta[0]),
    .occasion_valid        (occasion_valid),
    .occasion_power        (occasion_power),
    .occasion_user         (occasion_user),
    .occasion_group        (occasion_group),
    .occasion_cleared      (occasion_cleared),
    .occasion_first        (occasion_first),
    .occasion_filter_shift (occasion_filter_shift)
  );

  // filter
  logic              rank_valid;
  logic [1:0]        rank_word;
  logic [15:0][15:0] rank_values;
  logic [5:0]        rank_user;
  logic [5:0]        rank_group;

  bse_filter #(
    .COLUMNS (COLUMNS)
  ) u_filter (
    .clk                   (clk),
    .reset                 (reset_filter),
    .scan_en               (scan_en),
    .occasion_valid        (occasion_valid),
    .occasion_power        (occasion_power),
    .occasion_user         (occasion_user),
    .occasion_group        (occasion_group),
    .occasion_cleared      (occasion_cleared),
    .occasion_first        (occasion_first),
    .occasion_filter_shift (occasion_filter_shift),
    .rank_valid            (rank_valid),
    .rank_word             (rank_word),
    .rank_values           (rank_values),
    .rank_user             (rank_user),
    .rank_group            (rank_group)
  );

  // ranker
  logic        result_valid;
  logic [63:0] result_report;

  bse_ranker u_ranker (
    .clk           (clk),
    .reset         (reset_ranker),
    .scan_en       (scan_en),
    .rank_valid    (rank_valid),
    .rank_word     (rank_word),
    .rank_values   (rank_values),
    .rank_user     (rank_user),
    .rank_group    (rank_group),
    .result_valid  (result_valid),
    .result_report (result_report)
  );

  // report
  bse_report u_report (
    .clk           (clk),
    .reset         (reset_report),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_report (result_report),
    .m_tready      (m_axis_tready),
    .m_tvalid      (m_axis_tvalid),
    .m_tdata       (m_axis_tdata),
    .report_pop    (report_pop)
  );

endmodule
