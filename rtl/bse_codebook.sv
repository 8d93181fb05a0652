// Codebook memories and column weights
module bse_codebook #(
  parameter int COLUMNS = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      beat_valid,
  input  logic [2:0]                beat_index,
  input  logic [79:0]               beat_sample,
  // The top group bit is unused with two columns.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                beat_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      beat_vector_end,
  input  logic                      cb_write_valid,
  input  logic                      cb_write_macro,
  input  logic [5:0]                cb_write_address,
  input  logic [255:0]              cb_write_data,
  output logic                      array_valid,
  output logic [2:0]                array_index,
  output logic [79:0]               array_sample,
  output logic                      array_vector_end,
  output logic [COLUMNS-1:0][255:0] column_weights
);

  localparam int MACROS       = 2;
  localparam int GATE_WIDTH   = 32;
  localparam int WORD_SLICES  = 256 / GATE_WIDTH;
  localparam int STAGE_WIDTH  = 83;
  localparam int STAGE_SLICES = (STAGE_WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  // register the local reset
  (* keep *) logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // delay the beat stream to S3
  logic                   valid_s2;
  (* keep *) logic        valid_s2_copy;
  logic                   vector_end_s2;
  logic [STAGE_WIDTH-1:0] stage_s1;
  logic [STAGE_WIDTH-1:0] stage_s2;
  logic [STAGE_WIDTH-1:0] stage_s3;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_s2 <= 1'b0;
      valid_s2_copy <= 1'b0;
      vector_end_s2 <= 1'b0;
      array_valid <= 1'b0;
      array_vector_end <= 1'b0;
    end else begin
      valid_s2 <= beat_valid;
      valid_s2_copy <= beat_valid;
      vector_end_s2 <= beat_valid & beat_vector_end;
      array_valid <= valid_s2;
      array_vector_end <= vector_end_s2;
    end
  end

  assign stage_s1 = {beat_index, beat_sample};

  for (genvar slice = 0; slice < STAGE_SLICES; slice++) begin : g_stage_bank
    localparam int LOW   = slice * GATE_WIDTH;
    localparam int WIDTH = (STAGE_WIDTH - LOW < GATE_WIDTH) ? STAGE_WIDTH - LOW : GATE_WIDTH;
    logic             clock_s2;
    logic             clock_s3;
    logic [WIDTH-1:0] bits_s2;
    logic [WIDTH-1:0] bits_s3;
    bse_clock_gate u_gate_s2 (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (clock_s2)
    );
    bse_clock_gate u_gate_s3 (
      .clk         (clk),
      .enable      (valid_s2_copy),
      .test_enable (scan_en),
      .gated_clk   (clock_s3)
    );
    always_ff @(posedge clock_s2) begin
      bits_s2 <= stage_s1[LOW +: WIDTH];
    end
    always_ff @(posedge clock_s3) begin
      bits_s3 <= stage_s2[LOW +: WIDTH];
    end
    assign stage_s2[LOW +: WIDTH] = bits_s2;
    assign stage_s3[LOW +: WIDTH] = bits_s3;
  end

  assign array_sample = stage_s3[79:0];
  assign array_index = stage_s3[82:80];

  // read at positions 0 and 4
  logic              read_slot;
  logic [5:0]        read_address;
  logic [MACROS-1:0] read_request;

  assign read_slot = beat_valid & (beat_index[1:0] == 2'd0);

  if (COLUMNS == 1) begin : g_read_one_column
    assign read_address = {beat_group[5:1], beat_index[2]};
    assign read_request[0] = read_slot & !beat_group[0];
    assign read_request[1] = read_slot & beat_group[0];
  end else begin : g_read_two_columns
    assign read_address = {beat_group[4:0], beat_index[2]};
    assign read_request = {MACROS{read_slot}};
  end

  // drive each macro and load its weights
  logic [MACROS-1:0][255:0] weight;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic         write_request;
    logic         access_request;
    logic         chip_enable;
    logic         write_enable;
    logic         address_clock;
    logic [5:0]   address;
    logic [255:0] write_data;
    logic [255:0] read_data;
    (* keep *) logic read_valid_copy;

    assign write_request = cb_write_valid & (cb_write_macro == 1'(macro));
    assign access_request = read_request[macro] | write_request;

    always_ff @(posedge clk) begin
      if (reset_local) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable <= access_request;
        write_enable <= write_request;
      end
    end

    bse_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (access_request),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      address <= write_request ? cb_write_address : read_address;
    end

    for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : g_write_bank
      localparam int LOW = slice * GATE_WIDTH;
      logic                  gated_clk;
      logic [GATE_WIDTH-1:0] bits;
      bse_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_request),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );
      always_ff @(posedge gated_clk) begin
        bits <= cb_write_data[LOW +: GATE_WIDTH];
      end
      assign write_data[LOW +: GATE_WIDTH] = bits;
    end

    bse_sram_codebook u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    // The read data is valid only in the cycle after a read, so the weight
    // register loads in that cycle alone, straight from the macro pins.
    always_ff @(posedge clk) begin
      if (reset_local) begin
        read_valid_copy <= 1'b0;
      end else begin
        read_valid_copy <= chip_enable & !write_enable;
      end
    end

    for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : g_weight_bank
      localparam int LOW = slice * GATE_WIDTH;
      logic                  gated_clk;
      logic [GATE_WIDTH-1:0] bits;
      bse_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid_copy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );
      always_ff @(posedge gated_clk) begin
        bits <= read_data[LOW +: GATE_WIDTH];
      end
      assign weight[macro][LOW +: GATE_WIDTH] = bits;
    end
  end

  // select the column weights
  if (COLUMNS == 1) begin : g_weights_one_column
    logic select_load;
    logic select_clock;
    logic weight_select;

    assign select_load = g_macro[0].read_valid_copy | g_macro[1].read_valid_copy;

    bse_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (select_load),
      .test_enable (scan_en),
      .gated_clk   (select_clock)
    );

    always_ff @(posedge select_clock) begin
      weight_select <= g_macro[1].read_valid_copy;
    end

    // One column takes both macros, so the select stands after the weight
    // registers and keeps the macro outputs free of logic.
    assign column_weights[0] = weight_select ? weight[1] : weight[0];
  end else begin : g_weights_two_columns
    assign column_weights = weight;
  end

endmodule
