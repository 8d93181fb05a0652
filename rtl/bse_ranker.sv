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
  typedef logic [69:0] lane_list_t;
  typedef logic [3:0][18:0] half_list_t;
  typedef logic [3:0][19:0] word_list_t;
  typedef logic [3:0][20:0] pair_list_t;

  localparam logic [1:0] LAST_WORD = 2'd3;

  (* keep *) logic reset_local;

  // keys of the incoming word, four lists of one macro each
  list_t [3:0] word_key;

  // stage registers, entry 0 the largest
  logic             sort_valid;
  logic [1:0]       sort_word;
  logic [3:0]       sort_clk;
  list_t [3:0]      sort_list;
  logic             half_valid;
  logic [1:0]       half_word;
  logic [1:0]       half_clk;
  list_t [1:0]      half_list;
  logic             octet_valid;
  logic [1:0]       octet_word;
  logic [1:0]       octet_clk;
  list_t [1:0]      octet_list;
  logic             quad_valid;
  logic [1:0]       quad_word;
  logic             quad_clk;
  word_list_t       quad_stored;
  list_t            quad_list;
  list_t            word_sorted;
  logic             word_hold_clk;
  word_list_t       word_hold_stored;
  list_t            word_hold;
  logic             pair_merge_valid;
  logic             pair_merge_high;
  logic             pair_merge_clk;
  pair_list_t       pair_merge_stored;
  list_t            pair_merge_list;
  logic             pair_valid;
  logic             pair_high;
  logic             pair_clk;
  pair_list_t       pair_stored;
  list_t            pair_list;
  logic             pair_hold_clk;
  pair_list_t       pair_hold_stored;
  list_t            pair_hold;
  logic             final_load;
  logic             final_valid;
  logic             final_clk;
  list_t            final_list;
  list_t            final_sorted;
  logic             tag_load;
  logic             tag_clk;
  logic [5:0]       tag_user;
  logic [5:0]       tag_group;
  logic             report_clk;

  // larger key first
  function automatic logic [1:0][21:0] order(input key_t first, input key_t second);
    logic swap;
    swap = second > first;
    order[0] = swap ? second : first;
    order[1] = swap ? first : second;
  endfunction

  // first two levels of a four-key sort
  function automatic list_t sort_front(input list_t list);
    logic [1:0][21:0] low;
    logic [1:0][21:0] high;
    logic [1:0][21:0] top;
    logic [1:0][21:0] bottom;
    low = order(list[0], list[1]);
    high = order(list[2], list[3]);
    top = order(low[0], high[0]);
    bottom = order(low[1], high[1]);
    sort_front = {bottom[1], top[1], bottom[0], top[0]};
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

  // first level of a bitonic sort
  function automatic list_t clean_front(input list_t list);
    logic [1:0][21:0] even;
    logic [1:0][21:0] odd;
    even = order(list[0], list[2]);
    odd = order(list[1], list[3]);
    clean_front = {odd[1], even[1], odd[0], even[0]};
  endfunction

  // second level of a bitonic sort
  function automatic list_t clean_back(input list_t list);
    logic [1:0][21:0] top;
    logic [1:0][21:0] bottom;
    top = order(list[0], list[1]);
    bottom = order(list[2], list[3]);
    clean_back = {bottom[1], bottom[0], top[1], top[0]};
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

  // move the valid bits and word numbers along
  always_ff @(posedge clk) begin
    if (reset_local) begin
      sort_valid <= 1'b0;
      half_valid <= 1'b0;
      octet_valid <= 1'b0;
      quad_valid <= 1'b0;
      pair_merge_valid <= 1'b0;
      pair_valid <= 1'b0;
      final_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sort_valid <= rank_valid;
      half_valid <= sort_valid;
      octet_valid <= half_valid;
      quad_valid <= octet_valid;
      pair_merge_valid <= quad_valid & quad_word[0];
      pair_valid <= pair_merge_valid;
      final_valid <= final_load;
      result_valid <= final_valid;
    end
  end

  // sort each macro's four values, first two levels
  for (genvar m = 0; m < 4; m++) begin : sort_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_valid),
      .test_enable (scan_en),
      .gated_clk   (sort_clk[m])
    );

    lane_list_t stored;

    always_ff @(posedge sort_clk[m]) begin
      stored <= lane_bits(sort_front(word_key[m]));
    end

    assign sort_list[m] = from_lane(stored, 2'(m), sort_word);
  end

  always_ff @(posedge sort_clk[0]) begin
    sort_word <= rank_word;
  end

  // finish the sorts and merge macros 0 with 1 and 2 with 3
  for (genvar h = 0; h < 2; h++) begin : half_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (sort_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );

    half_list_t stored;

    always_ff @(posedge half_clk[h]) begin
      stored <= half_bits(merge_top(sort_back(sort_list[2*h]), sort_back(sort_list[2*h+1])));
    end

    assign half_list[h] = from_half(stored, 1'(h), half_word);
  end

  always_ff @(posedge half_clk[0]) begin
    half_word <= sort_word;
  end

  // sort both halves
  for (genvar h = 0; h < 2; h++) begin : octet_bank
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_valid),
      .test_enable (scan_en),
      .gated_clk   (octet_clk[h])
    );

    half_list_t stored;

    always_ff @(posedge octet_clk[h]) begin
      stored <= half_bits(clean_back(clean_front(half_list[h])));
    end

    assign octet_list[h] = from_half(stored, 1'(h), octet_word);
  end

  always_ff @(posedge octet_clk[0]) begin
    octet_word <= half_word;
  end

  // merge the halves
  bse_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (octet_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_stored <= word_bits(clean_front(merge_top(octet_list[0], octet_list[1])));
    quad_word <= octet_word;
  end

  assign quad_list = from_word(quad_stored, quad_word);

  // keep even words, merge each odd word with the one before it
  assign word_sorted = clean_back(quad_list);

  bse_clock_gate u_word_hold_gate (
    .clk         (clk),
    .enable      (quad_valid & !quad_word[0]),
    .test_enable (scan_en),
    .gated_clk   (word_hold_clk)
  );

  always_ff @(posedge word_hold_clk) begin
    word_hold_stored <= word_bits(word_sorted);
  end

  assign word_hold = from_word(word_hold_stored, {quad_word[1], 1'b0});

  bse_clock_gate u_pair_merge_gate (
    .clk         (clk),
    .enable      (quad_valid & quad_word[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_merge_clk)
  );

  always_ff @(posedge pair_merge_clk) begin
    pair_merge_stored <= pair_bits(merge_top(word_hold, word_sorted));
    pair_merge_high <= quad_word[1];
  end

  assign pair_merge_list = from_pair(pair_merge_stored, pair_merge_high);

  // sort each pair of words
  bse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_merge_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_stored <= pair_bits(clean_back(clean_front(pair_merge_list)));
    pair_high <= pair_merge_high;
  end

  assign pair_list = from_pair(pair_stored, pair_high);

  // hold words 0 and 1, merge them with words 2 and 3
  assign final_load = pair_valid & pair_high;

  bse_clock_gate u_pair_hold_gate (
    .clk         (clk),
    .enable      (pair_valid & !pair_high),
    .test_enable (scan_en),
    .gated_clk   (pair_hold_clk)
  );

  always_ff @(posedge pair_hold_clk) begin
    pair_hold_stored <= pair_bits(pair_list);
  end

  assign pair_hold = from_pair(pair_hold_stored, 1'b0);

  bse_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_list <= clean_front(merge_top(pair_hold, pair_list));
  end

  // take user and group with the last word, before the next occasion can arrive
  assign tag_load = rank_valid & (rank_word == LAST_WORD);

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

  // pack the report
  assign final_sorted = clean_back(final_list);

  bse_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    result_report[63:58] <= tag_user;
    result_report[57:52] <= tag_group;
    result_report[51:46] <= ~final_sorted[0][5:0];
    result_report[45:40] <= ~final_sorted[1][5:0];
    result_report[39:34] <= ~final_sorted[2][5:0];
    result_report[33:28] <= ~final_sorted[3][5:0];
    result_report[27:12] <= final_sorted[0][21:6];
    result_report[11:0] <= final_sorted[1][21:10];
  end

  // check the word order and the occasion spacing
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset_local) begin
      assert (!(rank_valid & (rank_word == 2'd0) & (sort_valid | half_valid | octet_valid | quad_valid)))
        else $error("occasion within 8 cycles of the previous one");
      assert (!(rank_valid & (rank_word != 2'd0)) | (sort_valid & (sort_word + 2'd1 == rank_word)))
        else $error("rank words out of order");
    end
  end
`endif

endmodule
