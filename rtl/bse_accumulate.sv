// Occasion sum accumulation
module bse_accumulate #(
  parameter int COLUMNS = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      power_valid,
  input  logic [COLUMNS-1:0][31:0]  power,
  // verilator lint_off UNUSEDSIGNAL
  input  bse_pkg::bse_vector_meta_t power_meta,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      occasion_valid,
  output logic [COLUMNS-1:0][15:0]  occasion_power,
  output logic [5:0]                occasion_user,
  output logic [5:0]                occasion_group,
  output logic                      occasion_cleared,
  output logic                      occasion_first,
  output logic [3:0]                occasion_filter_shift
);

  localparam int LAST_COLUMN = COLUMNS - 1;
  localparam int STEPS = COLUMNS + 3;

  (* keep *) logic reset_local;

  // PRB result held for the whole read-add-write
  logic                     input_clk;
  logic [COLUMNS-1:0][31:0] held_power;
  logic [5:0]               held_user;
  logic [5:0]               held_group;
  logic                     held_add;
  logic                     held_occasion_end;
  logic                     held_cleared;
  logic                     held_first;
  logic [3:0]               held_filter_shift;
  logic [5:0]               held_norm_shift;

  // one bit per cycle after the input, each column one cycle behind the one before
  logic [STEPS-1:0]   step;
  logic [STEPS:0]     chain;
  logic [COLUMNS-1:0] request_step;
  logic [COLUMNS-1:0] read_step;
  logic [COLUMNS-1:0] data_step;
  logic [COLUMNS-1:0] sum_step;
  logic [COLUMNS-1:0] write_step;

  // read port
  logic        read_request;
  logic [5:0]  read_user;
  logic        read_column;
  logic [5:0]  request_user;
  logic        read_address_clk;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  // add stage
  logic        sum_clk;
  logic [31:0] data_power;
  logic [63:0] sum_previous;
  logic [31:0] sum_addend;
  logic [63:0] sum_next;

  // write port
  logic        write_clk;
  logic        write_enable;
  logic [5:0]  write_user;
  logic        write_column;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // normalization
  logic [63:0]        normalized;
  logic [15:0]        scaled;
  logic [COLUMNS-1:0] result_load;
  logic [COLUMNS-1:0] result_clk;

  // register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // capture the PRB result
  bse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    held_power <= power;
    held_user <= power_meta.user;
    held_group <= power_meta.group;
    held_add <= power_meta.add;
    held_occasion_end <= power_meta.occasion_end;
    held_cleared <= power_meta.cleared;
    held_first <= power_meta.first;
    held_filter_shift <= power_meta.filter_shift;
    held_norm_shift <= power_meta.norm_shift;
  end

  // step through the columns
  assign chain = {step, power_valid};
  assign request_step = chain[COLUMNS-1:0];
  assign read_step = chain[COLUMNS:1];
  assign data_step = chain[COLUMNS+1:2];
  assign sum_step = chain[COLUMNS+2:3];
  assign write_step = chain[COLUMNS+3:4];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      step <= '0;
    end else begin
      step <= chain[STEPS-1:0];
    end
  end

  assign read_enable = |read_step;
  assign write_enable = |write_step;

  // address word user * 2 + column
  assign read_request = |request_step;
  assign request_user = power_valid ? power_meta.user : held_user;

  bse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_user <= request_user;
  end

  // a single column uses the even words only
  if (COLUMNS > 1) begin : read_column_bank
    always_ff @(posedge read_address_clk) begin
      read_column <= request_step[LAST_COLUMN];
    end
  end else begin : read_column_tie
    assign read_column = 1'b0;
  end

  assign read_address = {read_user, read_column};

  bse_rf_occasion u_sums (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // pick the power of the column being read
  always_comb begin
    data_power = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (data_step[c]) begin
        data_power = data_power | held_power[c];
      end
    end
  end

  // register the old sum beside its addend
  bse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (|data_step),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_previous <= read_data;
    sum_addend <= data_power;
  end

  // add, or start a new sum
  assign sum_next = held_add ? sum_previous + {32'd0, sum_addend} : {32'd0, sum_addend};

  bse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|sum_step),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_user <= held_user;
    write_data <= sum_next;
  end

  if (COLUMNS > 1) begin : write_column_bank
    always_ff @(posedge write_clk) begin
      write_column <= sum_step[LAST_COLUMN];
    end
  end else begin : write_column_tie
    assign write_column = 1'b0;
  end

  assign write_address = {write_user, write_column};

  // normalize and saturate the sum being written
  assign normalized = write_data >> held_norm_shift;
  assign scaled = (|normalized[63:16]) ? 16'hffff : normalized[15:0];

  for (genvar c = 0; c < COLUMNS; c++) begin : result_bank
    assign result_load[c] = write_step[c] & held_occasion_end;

    bse_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load[c]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[c])
    );

    logic [15:0] result;

    always_ff @(posedge result_clk[c]) begin
      result <= scaled;
    end

    assign occasion_power[c] = result;
  end

  // signal the occasion once the last column is written
  always_ff @(posedge clk) begin
    if (reset_local) begin
      occasion_valid <= 1'b0;
    end else begin
      occasion_valid <= result_load[LAST_COLUMN];
    end
  end

  assign occasion_user = held_user;
  assign occasion_group = held_group;
  assign occasion_cleared = held_cleared;
  assign occasion_first = held_first;
  assign occasion_filter_shift = held_filter_shift;

  // check that a PRB arrives only after the previous one is written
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
      assert (!(power_valid & (|{read_step, data_step, sum_step, write_step})))
        else $error("PRB power before the previous one is written");
    end
  end
`endif

endmodule
