// Filtered-power update
module bse_filter #(
  parameter int COLUMNS = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     occasion_valid,
  input  logic [COLUMNS-1:0][15:0] occasion_power,
  input  logic [5:0]               occasion_user,
  input  logic [5:0]               occasion_group,
  input  logic                     occasion_cleared,
  input  logic                     occasion_first,
  input  logic [3:0]               occasion_filter_shift,
  output logic                     rank_valid,
  output logic [1:0]               rank_word,
  output logic [15:0][15:0]        rank_values,
  output logic [5:0]               rank_user,
  output logic [5:0]               rank_group
);

  localparam int MACROS = 4;
  localparam logic [1:0] LAST_WORD = 2'd3;

  (* keep *) logic reset_local;

  // occasion held until its last word is written
  logic                    input_clk;
  logic [COLUMNS-1:0][15:0] held_power;
  logic [5:0]              held_user;
  logic [5:0]              held_group;
  logic                    held_cleared;
  logic                    held_direct;
  logic [3:0]              held_shift;
  logic [5:0]              held_beam;
  logic [1:0]              held_macro;
  logic [1:0]              held_word;
  logic [COLUMNS-1:0][1:0] held_lane;

  // word sequence
  logic       issue_next;
  logic [1:0] issue_word_next;
  logic [5:0] issue_user;
  logic       issue_cleared;
  logic       read_next;
  logic       issue_valid;
  logic [1:0] issue_word;
  logic       fetch_valid;
  logic [1:0] fetch_word;
  logic       read_valid;
  logic [1:0] read_word;
  logic       delta_valid;
  logic [1:0] delta_word;
  logic       update_valid;
  logic [1:0] update_word;

  // macro ports
  logic [MACROS-1:0]           write_next;
`ifdef BSE_POWER_256X128
  // macro j holds halves 2j and 2j + 1 of every word
  localparam int PAIRS = MACROS / 2;
  logic [PAIRS-1:0]            pair_write_next;
  logic [PAIRS-1:0]            address_load;
  logic [PAIRS-1:0]            address_clk;
  logic [PAIRS-1:0]            macro_chip_enable;
  logic [PAIRS-1:0]            macro_write_enable;
  logic [PAIRS-1:0][7:0]       macro_address;
`else
  logic [MACROS-1:0]           address_load;
  logic [MACROS-1:0]           address_clk;
  logic [MACROS-1:0]           macro_chip_enable;
  logic [MACROS-1:0]           macro_write_enable;
  logic [MACROS-1:0][7:0]      macro_address;
`endif
  logic [MACROS-1:0][63:0]     macro_read_data;

  // data stages, lane l of macro m at [m][l]
  logic                              read_load;
  logic [MACROS-1:0]                 read_clk;
  logic [MACROS-1:0][3:0][15:0]      read_data;
  logic [MACROS-1:0]                 delta_clk;
  logic                              step_clk;
  logic [MACROS-1:0][3:0][15:0]      delta_data;
  logic [COLUMNS-1:0][15:0]          previous;
  logic [COLUMNS-1:0][16:0]          difference;
  logic [COLUMNS-1:0][16:0]          step;
  logic [COLUMNS-1:0][15:0]          delta_previous;
  logic [COLUMNS-1:0][15:0]          delta_step;
  logic [COLUMNS-1:0][15:0]          filtered;
  logic [MACROS-1:0][3:0][15:0]      update_next;
  logic [MACROS-1:0]                 update_clk;
  logic [MACROS-1:0][3:0][15:0]      update_data;

  // register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  bse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (occasion_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    held_power <= occasion_power;
    held_user <= occasion_user;
    held_group <= occasion_group;
    held_cleared <= occasion_cleared;
    held_direct <= occasion_cleared | occasion_first;
    held_shift <= occasion_filter_shift;
  end

  // locate the measured beams by macro, word and lane
  assign held_beam = 6'(held_group * 6'(COLUMNS));
  assign held_macro = held_beam[5:4];
  assign held_word = held_beam[3:2];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      held_lane[c] = held_beam[1:0] + 2'(c);
    end
  end

  // issue words 0 to 3, reading only when the history is kept
  assign issue_next = occasion_valid | (issue_valid & (issue_word != LAST_WORD));
  assign issue_word_next = occasion_valid ? 2'd0 : issue_word + 2'd1;
  assign issue_user = occasion_valid ? occasion_user : held_user;
  assign issue_cleared = occasion_valid ? occasion_cleared : held_cleared;
  assign read_next = issue_next & !issue_cleared;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      issue_valid <= 1'b0;
      issue_word <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_word <= 2'd0;
      read_valid <= 1'b0;
      read_word <= 2'd0;
      delta_valid <= 1'b0;
      delta_word <= 2'd0;
      update_valid <= 1'b0;
      update_word <= 2'd0;
    end else begin
      issue_valid <= issue_next;
      if (issue_next) begin
        issue_word <= issue_word_next;
      end
      fetch_valid <= issue_valid;
      fetch_word <= issue_word;
      read_valid <= fetch_valid;
      read_word <= fetch_word;
      delta_valid <= read_valid;
      delta_word <= read_word;
      update_valid <= delta_valid;
      update_word <= delta_word;
    end
  end

  // write back the measured word, or every word after a clear
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_next[m] = delta_valid & (held_cleared | ((delta_word == held_word) & (held_macro == 2'(m))));
`ifndef BSE_POWER_256X128
      address_load[m] = read_next | write_next[m];
`endif
    end
  end

`ifdef BSE_POWER_256X128
  // write both halves of a word, loading the pair's address for a read or for either half's write
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_write_next[j] = write_next[2 * j] | write_next[2 * j + 1];
      address_load[j] = read_next | pair_write_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      macro_chip_enable <= '0;
      macro_write_enable <= '0;
    end else begin
      macro_chip_enable <= {PAIRS{read_next}} | pair_write_next;
      macro_write_enable <= pair_write_next;
    end
  end

  for (genvar j = 0; j < PAIRS; j++) begin : power_pair
    bse_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load[j]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[j])
    );

    always_ff @(posedge address_clk[j]) begin
      if (pair_write_next[j]) begin
        macro_address[j] <= {held_user, delta_word};
      end else begin
        macro_address[j] <= {issue_user, issue_word_next};
      end
    end

    // The macro has no write mask. In a write cycle the update register of the other half holds that half's
    // word as it was read (or zero after a clear), so writing both halves leaves the other half unchanged.
    bse_sram_power_pair u_sram (
      .clk          (clk),
      .chip_enable  (macro_chip_enable[j]),
      .write_enable (macro_write_enable[j]),
      .address      (macro_address[j]),
      .write_data   ({update_data[2 * j + 1], update_data[2 * j]}),
      .read_data    ({macro_read_data[2 * j + 1], macro_read_data[2 * j]})
    );
  end
`else
  always_ff @(posedge clk) begin
    if (reset_local) begin
      macro_chip_enable <= '0;
      macro_write_enable <= '0;
    end else begin
      macro_chip_enable <= {MACROS{read_next}} | write_next;
      macro_write_enable <= write_next;
    end
  end
`endif

  for (genvar m = 0; m < MACROS; m++) begin : power_bank
`ifndef BSE_POWER_256X128
    bse_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load[m]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[m])
    );

    always_ff @(posedge address_clk[m]) begin
      if (write_next[m]) begin
        macro_address[m] <= {held_user, delta_word};
      end else begin
        macro_address[m] <= {issue_user, issue_word_next};
      end
    end

    bse_sram_power u_sram (
      .clk          (clk),
      .chip_enable  (macro_chip_enable[m]),
      .write_enable (macro_write_enable[m]),
      .address      (macro_address[m]),
      .write_data   (update_data[m]),
      .read_data    (macro_read_data[m])
    );

`endif
    // register the macro output
    bse_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk[m])
    );

    logic [63:0] read_stored;

    always_ff @(posedge read_clk[m]) begin
      read_stored <= macro_read_data[m];
    end

    assign read_data[m] = read_stored;

    // clear the history or pass the word on
    bse_clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (delta_clk[m])
    );

    logic [63:0] delta_stored;

    always_ff @(posedge delta_clk[m]) begin
      if (held_cleared) begin
        delta_stored <= '0;
      end else begin
        delta_stored <= read_data[m];
      end
    end

    assign delta_data[m] = delta_stored;

    // hold the updated word for the ranker and the write
    bse_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (delta_valid),
      .test_enable (scan_en),
      .gated_clk   (update_clk[m])
    );

    logic [63:0] update_stored;

    always_ff @(posedge update_clk[m]) begin
      update_stored <= update_next[m];
    end

    assign update_data[m] = update_stored;
  end

  assign read_load = fetch_valid & !held_cleared;

  // take S - P as 17-bit signed and shift it with floor
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      previous[c] = read_data[held_macro][held_lane[c]];
      difference[c] = {1'b0, held_power[c]} - {1'b0, previous[c]};
      step[c] = $signed(difference[c]) >>> held_shift;
    end
  end

  bse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // the new power lies between P and S, so 16 bits of the sum are exact
  always_ff @(posedge step_clk) begin
    delta_previous <= previous;
    for (int c = 0; c < COLUMNS; c++) begin
      delta_step[c] <= step[c][15:0];
    end
  end

  // put the new powers into the measured lanes
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      filtered[c] = held_direct ? held_power[c] : delta_previous[c] + delta_step[c];
    end
    update_next = delta_data;
    for (int c = 0; c < COLUMNS; c++) begin
      if (delta_word == held_word) begin
        update_next[held_macro][held_lane[c]] = filtered[c];
      end
    end
  end

  assign rank_valid = update_valid;
  assign rank_word = update_word;
  assign rank_values = update_data;
  assign rank_user = held_user;
  assign rank_group = held_group;

  // check that an occasion arrives only after the previous one has written its last word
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
      assert (!(occasion_valid & (issue_valid | fetch_valid | read_valid | delta_valid)))
        else $error("occasion within 8 cycles of the previous one");
    end
  end
`endif

endmodule
