// Top-four beam ranker
module bse_ranker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              rank_valid,
  input  logic [1:0]        rank_word,
  input  logic [15:0][15:0] rank_values,
  input  logic [5:0]        rank_user,
  input  logic [5:0]        rank_group,
  output logic              result_valid,
  output logic [63:0]       result_report
);

  // rank by the key {P, 63 - b}, so equal powers put the lower beam first
  typedef logic [21:0] key_t;
  typedef logic [3:0][21:0] list_t;

  // Stage registers keep only the key bits that vary at their stage. The
  // others are known from the bank and the word number, and are put back.
  // Every stage holds one level of compare and select.
  typedef logic [67:0] pair_lane_list_t;
  typedef logic [69:0] lane_list_t;
  typedef logic [3:0][17:0] macro_list_t;
  typedef logic [3:0][18:0] half_list_t;
  typedef logic [3:0][19:0] word_list_t;
  typedef logic [3:0][20:0] pair_list_t;

  localparam logic [1:0] LAST_WORD = 2'd3;

  (* keep *) logic reset_local;

  // keys of the incoming word, four lists of one macro each
  list_t [3:0] word_key;

  // stage registers, entry 0 the largest
  logic             lane_valid;
  logic [1:0]       lane_word;
  logic [3:0]       lane_clk;
  list_t [3:0]      lane_list;
  logic             sort_valid;
  logic [1:0]       sort_word;
  logic [3:0]       sort_clk;
  list_t [3:0]      sort_list;
  logic             macro_valid;
  logic [1:0]       macro_word;
  logic [3:0]       macro_clk;
  list_t [3:0]      macro_list;
  logic             half_valid;
  logic [1:0]       half_word;
  logic [1:0]       half_clk;
  list_t [1:0]      half_list;
  logic             clean_valid;
  logic [1:0]       clean_word;
  logic [1:0]       clean_clk;
  list_t [1:0]      clean_list;
  logic             octet_valid;
  logic [1:0]       octet_word;
  logic [1:0]       octet_clk;
  list_t [1:0]      octet_list;
  logic             quad_merge_valid;
  logic [1:0]       quad_merge_word;
  logic             quad_merge_clk;
  word_list_t       quad_merge_stored;
  list_t            quad_merge_list;
  logic             quad_valid;
  logic [1:0]       quad_word;
  logic             quad_clk;
  word_list_t       quad_stored;
  list_t            quad_list;
  logic             word_valid;
  logic [1:0]       word_index;
  logic             word_clk;
  word_list_t       word_stored;
  list_t            word_list;
  logic             word_hold_clk;
  word_list_t       word_hold_stored;
  list_t            word_hold;
  logic             pair_merge_valid;
  logic             pair_merge_high;
  logic             pair_merge_clk;
  pair_list_t       pair_merge_stored;
  list_t            pair_merge_list;
  logic             pair_clean_valid;
  logic             pair_clean_high;
  logic             pair_clean_clk;
  pair_list_t       pair_clean_stored;
  list_t            pair_clean_list;
  logic             pair_valid;
  logic             pair_high;
  logic             pair_clk;
  pair_list_t       pair_stored;
  list_t            pair_list;
  logic             pair_hold_clk;
  pair_list_t       pair_hold_stored;
  list_t            pair_hold;
  logic             final_merge_load;
  logic             final_merge_valid;
  logic             final_merge_clk;
  list_t            final_merge_list;
  logic             final_valid;
  logic             final_clk;
  list_t            final_list;
  list_t            final_sorted;
  logic             tag_load;
  logic             tag_clk;
  logic [5:0]       tag_user;
  logic [5:0]       tag_group;
  logic             tag_hold_load;
  logic             tag_hold_clk;
  logic [5:0]       tag_hold_user;
  logic [5:0]       tag_hold_group;
  logic             report_clk;

  // larger key first
  function automatic logic [1:0][21:0] order(input key_t first, input key_t second);
    logic swap;
    swap = second > first;
    order[0] = swap ? second : first;
    order[1] = swap ? first : second;
  endfunction

  // last level of a four-key sort
  function automatic list_t sort_back(input list_t list);
    logic [1:0][21:0] middle;
    middle = order(list[1], list[2]);
    sort_back = {list[3], middle[1], middle[0], list[0]};
  endfunction

  // four largest of two sorted lists, in bitonic order
  function automatic list_t merge_top(input list_t first, input list_t second);
    for (int i = 0; i < 4; i++) begin
      merge_top[i] = (second[3-i] > first[i]) ? second[3-i] : first[i];
    end
  endfunction

  // first level of a bitonic sort, also the second level of a four-key sort
  function automatic list_t clean_front(input list_t list);
    logic [1:0][21:0] even;
    logic [1:0][21:0] odd;
    even = order(list[0], list[2]);
    odd = order(list[1], list[3]);
    clean_front = {odd[1], even[1], odd[0], even[0]};
  endfunction

  // second level of a bitonic sort, also the first level of a four-key sort
  function automatic list_t clean_back(input list_t list);
    logic [1:0][21:0] top;
    logic [1:0][21:0] bottom;
    top = order(list[0], list[1]);
    bottom = order(list[2], list[3]);
    clean_back = {bottom[1], bottom[0], top[1], top[0]};
  endfunction

  // keep power and the low lane bit
  // After the first level, entries 0 and 1 hold lanes 0 and 1, entries 2 and 3 lanes 2 and 3.
  function automatic pair_lane_list_t pair_lane_bits(input list_t list);
    pair_lane_bits = {list[3][21:6], list[3][0], list[2][21:6], list[2][0], list[1][21:6], list[1][0],
                      list[0][21:6], list[0][0]};
  endfunction

  function automatic list_t from_pair_lane(input pair_lane_list_t list, input logic [1:0] macro,
                                           input logic [1:0] word);
    from_pair_lane[0] = {list[16:1], ~macro, ~word, 1'b1, list[0]};
    from_pair_lane[1] = {list[33:18], ~macro, ~word, 1'b1, list[17]};
    from_pair_lane[2] = {list[50:35], ~macro, ~word, 1'b0, list[34]};
    from_pair_lane[3] = {list[67:52], ~macro, ~word, 1'b0, list[51]};
  endfunction

  // keep power and lane
  // After the first two levels, entries 2 and 3 come from the other lane pair
  // than entries 0 and 1, so their high lane bits are complements and are not stored.
  function automatic lane_list_t lane_bits(input list_t list);
    lane_bits = {list[3][21:6], list[3][0], list[2][21:6], list[2][0], list[1][21:6], list[1][1:0], list[0][21:6],
                 list[0][1:0]};
  endfunction

  function automatic list_t from_lane(input lane_list_t list, input logic [1:0] macro, input logic [1:0] word);
    from_lane[0] = {list[17:2], ~macro, ~word, list[1:0]};
    from_lane[1] = {list[35:20], ~macro, ~word, list[19:18]};
    from_lane[2] = {list[52:37], ~macro, ~word, ~list[1], list[36]};
    from_lane[3] = {list[69:54], ~macro, ~word, ~list[19], list[53]};
  endfunction

  // keep power and lane
  function automatic macro_list_t macro_bits(input list_t list);
    for (int i = 0; i < 4; i++) begin
      macro_bits[i] = {list[i][21:6], list[i][1:0]};
    end
  endfunction

  function automatic list_t from_macro(input macro_list_t list, input logic [1:0] macro, input logic [1:0] word);
    for (int i = 0; i < 4; i++) begin
      from_macro[i] = {list[i][17:2], ~macro, ~word, list[i][1:0]};
    end
  endfunction

  // keep power, low macro bit and lane
  function automatic half_list_t half_bits(input list_t list);
    for (int i = 0; i < 4; i++) begin
      half_bits[i] = {list[i][21:6], list[i][4], list[i][1:0]};
    end
  endfunction

  function automatic list_t from_half(input half_list_t list, input logic macro_high, input logic [1:0] word);
    for (int i = 0; i < 4; i++) begin
      from_half[i] = {list[i][18:3], ~macro_high, list[i][2], ~word, list[i][1:0]};
    end
  endfunction

  // keep power, macro and lane
  function automatic word_list_t word_bits(input list_t list);
    for (int i = 0; i < 4; i++) begin
      word_bits[i] = {list[i][21:4], list[i][1:0]};
    end
  endfunction

  function automatic list_t from_word(input word_list_t list, input logic [1:0] word);
    for (int i = 0; i < 4; i++) begin
      from_word[i] = {list[i][19:2], ~word, list[i][1:0]};
    end
  endfunction

  // keep all but the high word bit
  function automatic pair_list_t pair_bits(input list_t list);
    for (int i = 0; i < 4; i++) begin
      pair_bits[i] = {list[i][21:4], list[i][2:0]};
    end
  endfunction

  function automatic list_t from_pair(input pair_list_t list, input logic word_high);
    for (int i = 0; i < 4; i++) begin
      from_pair[i] = {list[i][20:3], ~word_high, list[i][2:0]};
    end
  endfunction

  // register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // form the keys, beam 16m + 4w + l
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        word_key[m][l] = {rank_values[m*4+l], ~2'(m), ~rank_word, ~2'(l)};
      end
    end
  end

  // move the valid bits along
  always_ff @(posedge clk) begin
    if (reset_local) begin
      lane_valid <= 1'b0;
      sort_valid <= 1'b0;
      macro_valid <= 1'b0;
      half_valid <= 1'b0;
      clean_valid <= 1'b0;
      octet_valid <= 1'b0;
      quad_merge_valid <= 1'b0;
      quad_valid <= 1'b0;
      word_valid <= 1'b0;
      pair_merge_valid <= 1'b0;
      pair_clean_valid <= 1'b0;
      pair_valid <= 1'b0;
      final_merge_valid <= 1'b0;
      final_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lane_valid <= rank_valid;
      sort_valid <= lane_valid;
      macro_valid <= sort_valid;
      half_valid <= macro_valid;
      clean_valid <= half_valid;
      octet_valid <= clean_valid;
      quad_merge_valid <= octet_valid;
      quad_valid <= quad_merge_valid;
      word_valid <= quad_valid;
      pair_merge_valid <= word_valid & word_index[0];
      pair_clean_valid <= pair_merge_valid;
      pair_valid <= pair_clean_valid;
      final_merge_valid <= final_merge_load;
      final_valid <= final_merge_valid;
      result_valid <= final_valid;
    end
  end

  // sort each macro's four values, one level a stage
  for (genvar m = 0; m < 4; m++) begin : lane_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[m])
    );

    pair_lane_list_t stored;

    always_ff @(posedge lane_clk[m]) begin
      stored <= pair_lane_bits(clean_back(word_key[m]));
    end

    assign lane_list[m] = from_pair_lane(stored, 2'(m), lane_word);
  end

  always_ff @(posedge lane_clk[0]) begin
    lane_word <= rank_word;
  end

  for (genvar m = 0; m < 4; m++) begin : sort_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .test_enable (scan_en),
      .gated_clk   (sort_clk[m])
    );

    lane_list_t stored;

    always_ff @(posedge sort_clk[m]) begin
      stored <= lane_bits(clean_front(lane_list[m]));
    end

    assign sort_list[m] = from_lane(stored, 2'(m), sort_word);
  end

  always_ff @(posedge sort_clk[0]) begin
    sort_word <= lane_word;
  end

  for (genvar m = 0; m < 4; m++) begin : macro_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (sort_valid),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[m])
    );

    macro_list_t stored;

    always_ff @(posedge macro_clk[m]) begin
      stored <= macro_bits(sort_back(sort_list[m]));
    end

    assign macro_list[m] = from_macro(stored, 2'(m), macro_word);
  end

  always_ff @(posedge macro_clk[0]) begin
    macro_word <= sort_word;
  end

  // merge macros 0 with 1 and 2 with 3
  for (genvar h = 0; h < 2; h++) begin : half_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );

    half_list_t stored;

    always_ff @(posedge half_clk[h]) begin
      stored <= half_bits(merge_top(macro_list[2*h], macro_list[2*h+1]));
    end

    assign half_list[h] = from_half(stored, 1'(h), half_word);
  end

  always_ff @(posedge half_clk[0]) begin
    half_word <= macro_word;
  end

  // sort both halves
  for (genvar h = 0; h < 2; h++) begin : clean_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_valid),
      .test_enable (scan_en),
      .gated_clk   (clean_clk[h])
    );

    half_list_t stored;

    always_ff @(posedge clean_clk[h]) begin
      stored <= half_bits(clean_front(half_list[h]));
    end

    assign clean_list[h] = from_half(stored, 1'(h), clean_word);
  end

  always_ff @(posedge clean_clk[0]) begin
    clean_word <= half_word;
  end

  for (genvar h = 0; h < 2; h++) begin : octet_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (clean_valid),
      .test_enable (scan_en),
      .gated_clk   (octet_clk[h])
    );

    half_list_t stored;

    always_ff @(posedge octet_clk[h]) begin
      stored <= half_bits(clean_back(clean_list[h]));
    end

    assign octet_list[h] = from_half(stored, 1'(h), octet_word);
  end

  always_ff @(posedge octet_clk[0]) begin
    octet_word <= clean_word;
  end

  // merge the halves and sort the word
  bse_clock_gate u_quad_merge_gate (
    .clk         (clk),
    .enable      (octet_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_merge_clk)
  );

  always_ff @(posedge quad_merge_clk) begin
    quad_merge_stored <= word_bits(merge_top(octet_list[0], octet_list[1]));
    quad_merge_word <= octet_word;
  end

  assign quad_merge_list = from_word(quad_merge_stored, quad_merge_word);

  bse_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_merge_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_stored <= word_bits(clean_front(quad_merge_list));
    quad_word <= quad_merge_word;
  end

  assign quad_list = from_word(quad_stored, quad_word);

  bse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_stored <= word_bits(clean_back(quad_list));
    word_index <= quad_word;
  end

  assign word_list = from_word(word_stored, word_index);

  // keep even words, merge each odd word with the one before it
  bse_clock_gate u_word_hold_gate (
    .clk         (clk),
    .enable      (word_valid & !word_index[0]),
    .test_enable (scan_en),
    .gated_clk   (word_hold_clk)
  );

  always_ff @(posedge word_hold_clk) begin
    word_hold_stored <= word_stored;
  end

  assign word_hold = from_word(word_hold_stored, {word_index[1], 1'b0});

  bse_clock_gate u_pair_merge_gate (
    .clk         (clk),
    .enable      (word_valid & word_index[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_merge_clk)
  );

  always_ff @(posedge pair_merge_clk) begin
    pair_merge_stored <= pair_bits(merge_top(word_hold, word_list));
    pair_merge_high <= word_index[1];
  end

  assign pair_merge_list = from_pair(pair_merge_stored, pair_merge_high);

  // sort each pair of words
  bse_clock_gate u_pair_clean_gate (
    .clk         (clk),
    .enable      (pair_merge_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clean_clk)
  );

  always_ff @(posedge pair_clean_clk) begin
    pair_clean_stored <= pair_bits(clean_front(pair_merge_list));
    pair_clean_high <= pair_merge_high;
  end

  assign pair_clean_list = from_pair(pair_clean_stored, pair_clean_high);

  bse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_clean_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_stored <= pair_bits(clean_back(pair_clean_list));
    pair_high <= pair_clean_high;
  end

  assign pair_list = from_pair(pair_stored, pair_high);

  // hold words 0 and 1, merge them with words 2 and 3
  assign final_merge_load = pair_valid & pair_high;

  bse_clock_gate u_pair_hold_gate (
    .clk         (clk),
    .enable      (pair_valid & !pair_high),
    .test_enable (scan_en),
    .gated_clk   (pair_hold_clk)
  );

  always_ff @(posedge pair_hold_clk) begin
    pair_hold_stored <= pair_stored;
  end

  assign pair_hold = from_pair(pair_hold_stored, 1'b0);

  bse_clock_gate u_final_merge_gate (
    .clk         (clk),
    .enable      (final_merge_load),
    .test_enable (scan_en),
    .gated_clk   (final_merge_clk)
  );

  always_ff @(posedge final_merge_clk) begin
    final_merge_list <= merge_top(pair_hold, pair_list);
  end

  bse_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_merge_valid),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_list <= clean_front(final_merge_list);
  end

  // take user and group with the last word
  // The next occasion reloads them 8 cycles later, before this one reaches
  // the report, so a second copy is taken as the last word merges its halves.
  assign tag_load = rank_valid & (rank_word == LAST_WORD);
  assign tag_hold_load = octet_valid & (octet_word == LAST_WORD);

  bse_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_user <= rank_user;
    tag_group <= rank_group;
  end

  bse_clock_gate u_tag_hold_gate (
    .clk         (clk),
    .enable      (tag_hold_load),
    .test_enable (scan_en),
    .gated_clk   (tag_hold_clk)
  );

  always_ff @(posedge tag_hold_clk) begin
    tag_hold_user <= tag_user;
    tag_hold_group <= tag_group;
  end

  // pack the report
  assign final_sorted = clean_back(final_list);

  bse_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    result_report[63:58] <= tag_hold_user;
    result_report[57:52] <= tag_hold_group;
    result_report[51:46] <= ~final_sorted[0][5:0];
    result_report[45:40] <= ~final_sorted[1][5:0];
    result_report[39:34] <= ~final_sorted[2][5:0];
    result_report[33:28] <= ~final_sorted[3][5:0];
    result_report[27:12] <= final_sorted[0][21:6];
    result_report[11:0] <= final_sorted[1][21:10];
  end

  // check the word order and the occasion spacing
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
      assert (!(rank_valid & (rank_word == 2'd0) & (lane_valid | sort_valid | macro_valid | half_valid)))
        else $error("occasion within 8 cycles of the previous one");
      assert (!(rank_valid & (rank_word != 2'd0)) | (lane_valid & (lane_word + 2'd1 == rank_word)))
        else $error("rank words out of order");
    end
  end
`endif

endmodule
