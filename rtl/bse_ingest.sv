// Stream ingest
module bse_ingest
  import bse_pkg::*;
#(
  parameter int COLUMNS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             s_tvalid,
  input  logic [79:0]      s_tdata,
  input  logic [19:0]      s_tuser,
  input  logic             s_tlast,
  input  logic             report_pop,
  output logic             ready_reg,
  output logic             beat_valid,
  output logic [2:0]       beat_index,
  output logic [79:0]      beat_sample,
  output logic [5:0]       beat_group,
  output logic             beat_vector_end,
  output bse_vector_meta_t beat_meta,
  output logic             cb_write_valid,
  output logic             cb_write_macro,
  output logic [5:0]       cb_write_address,
  output logic [255:0]     cb_write_data
);

  localparam int GROUPS       = BEAMS / COLUMNS;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int CREDIT_BITS  = $clog2(REPORT_DEPTH + 1);
  localparam int GATE_WIDTH   = 32;
  localparam int TABLE_BLOCKS = 8;
  localparam int BLOCK_USERS  = USERS / TABLE_BLOCKS;

  localparam logic [1:0] TYPE_VECTOR   = 2'd0;
  localparam logic [1:0] TYPE_CODEBOOK = 2'd1;
  localparam logic [1:0] TYPE_CONFIG   = 2'd2;

  typedef struct packed {
    logic [5:0]            user;
    logic [GROUP_BITS-1:0] group;
    logic [9:0]            phase;
    logic                  prb_first;
    logic                  open;
    logic                  has_sum;
    logic                  cleared;
    logic [3:0]            filter_shift;
    logic [5:0]            norm_shift;
  } held_t;

  // register the local reset
  (* keep *) logic                    reset_local;
  (* keep *) logic [TABLE_BLOCKS-1:0] reset_table_copy;

  always_ff @(posedge clk) begin
    reset_local <= reset;
    reset_table_copy <= {TABLE_BLOCKS{reset}};
  end

  // register the port
  localparam int PORT_WIDTH  = 101;
  localparam int PORT_SLICES = (PORT_WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  (* keep *) logic       valid_port;
  (* keep *) logic [1:0] valid_port_copy;
  logic [PORT_WIDTH-1:0] port_next;
  logic [PORT_WIDTH-1:0] port_beat;
  logic [79:0]           tdata_port;
  logic [19:0]           tuser_port;
  logic                  tlast_port;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_port <= 1'b0;
      valid_port_copy <= '0;
    end else begin
      valid_port <= s_tvalid;
      valid_port_copy <= {2{s_tvalid}};
    end
  end

  assign port_next = {s_tlast, s_tuser, s_tdata};

  for (genvar slice = 0; slice < PORT_SLICES; slice++) begin : g_port_bank
    localparam int LOW   = slice * GATE_WIDTH;
    localparam int WIDTH = (PORT_WIDTH - LOW < GATE_WIDTH) ? PORT_WIDTH - LOW : GATE_WIDTH;
    logic             gated_clk;
    logic [WIDTH-1:0] bits;
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (s_tvalid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );
    always_ff @(posedge gated_clk) begin
      bits <= port_next[LOW +: WIDTH];
    end
    assign port_beat[LOW +: WIDTH] = bits;
  end

  assign tdata_port = port_beat[79:0];
  assign tuser_port = port_beat[99:80];
  assign tlast_port = port_beat[100];

  // decode the packet position
  logic       expect_first;
  logic       discarding;
  logic [2:0] position;
  logic [1:0] packet_type;
  logic [1:0] beat_type;
  logic [2:0] beat_position;
  logic [2:0] last_position;
  logic       at_last;
  logic       good_end;
  logic       vector_commit;
  logic       config_commit;
  logic       write_commit;
  logic       prb_close;
  logic       occasion_end;

  assign beat_type = expect_first ? tuser_port[1:0] : packet_type;
  assign beat_position = expect_first ? 3'd0 : position;

  always_comb begin
    case (beat_type)
      TYPE_VECTOR:   last_position = 3'd7;
      TYPE_CODEBOOK: last_position = 3'd3;
      default:       last_position = 3'd0;
    endcase
  end

  assign at_last = beat_position == last_position;
  assign good_end = valid_port & !discarding & tlast_port & at_last;
  assign vector_commit = good_end & (beat_type == TYPE_VECTOR);
  assign config_commit = good_end & (beat_type == TYPE_CONFIG);
  assign write_commit = good_end & (beat_type == TYPE_CODEBOOK);
  assign occasion_end = tuser_port[19];
  assign prb_close = tuser_port[18] | tuser_port[19];

  // A beat past the last position of its type starts the discard, which ends
  // with the next TLAST.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      expect_first <= 1'b1;
      discarding <= 1'b0;
      position <= '0;
      packet_type <= '0;
    end else if (valid_port) begin
      expect_first <= tlast_port;
      discarding <= !tlast_port & (discarding | at_last);
      position <= beat_position + 3'd1;
      packet_type <= beat_type;
    end
  end

  // derive the load enables
  logic       beat_forward;
  logic       beat_load;
  logic       held_load;
  logic [3:0] word_load;

  assign beat_forward = valid_port & !discarding & (beat_type == TYPE_VECTOR);
  assign beat_load = valid_port_copy[0] & !discarding & (beat_type == TYPE_VECTOR);
  assign held_load = valid_port_copy[0] & expect_first & (tuser_port[1:0] == TYPE_VECTOR);

  for (genvar part = 0; part < 4; part++) begin : g_word_load
    assign word_load[part] = valid_port_copy[1] & !discarding & (beat_type == TYPE_CODEBOOK) & (beat_position == 3'(part));
  end

  // commit to the per-user table
  wire [GROUP_BITS-1:0]  table_pointer      [USERS];
  wire [GROUP_BITS-1:0]  table_group        [USERS];
  wire [3:0]             table_filter_shift [USERS];
  wire [5:0]             table_norm_shift   [USERS];
  wire [GROUPS-1:0]      table_measured     [USERS];
  wire [USERS-1:0]       table_open;
  wire [USERS-1:0]       table_has_sum;
  wire [USERS-1:0]       table_cleared;
  logic                  prb_open;
  logic [5:0]            prb_user;
  held_t                 held;
  logic [5:0]            config_user;

  assign config_user = tuser_port[7:2];

  // Each block of users takes a clock of its own, open in reset and for a commit to one of its users
  // The table holds its value in every other cycle, so its idle blocks spend no clock-pin energy. The enable
  // decodes the same users as the next state: the configured user, and the effective user of the vector.
  for (genvar block = 0; block < TABLE_BLOCKS; block++) begin : g_table_block
    localparam int FIRST = block * BLOCK_USERS;
    logic                   block_clock;
    logic                   block_write;
    logic [GROUP_BITS-1:0]  pointer      [BLOCK_USERS];
    logic [GROUP_BITS-1:0]  group        [BLOCK_USERS];
    logic [3:0]             filter_shift [BLOCK_USERS];
    logic [5:0]             norm_shift   [BLOCK_USERS];
    logic [GROUPS-1:0]      measured     [BLOCK_USERS];
    logic [BLOCK_USERS-1:0] occasion_open;
    logic [BLOCK_USERS-1:0] has_sum;
    logic [BLOCK_USERS-1:0] cleared;

    assign block_write = reset_table_copy[block]
                       | (config_commit & (config_user / 6'(BLOCK_USERS) == 6'(block)))
                       | (vector_commit & (held.user / 6'(BLOCK_USERS) == 6'(block)));

    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (block_write),
      .test_enable (scan_en),
      .gated_clk   (block_clock)
    );

    always_ff @(posedge block_clock) begin
      for (int slot = 0; slot < BLOCK_USERS; slot++) begin
        if (reset_table_copy[block]) begin
          pointer[slot] <= '0;
          group[slot] <= '0;
          filter_shift[slot] <= '0;
          norm_shift[slot] <= '0;
          measured[slot] <= '0;
          occasion_open[slot] <= 1'b0;
          has_sum[slot] <= 1'b0;
          cleared[slot] <= 1'b1;
        end else if (config_commit && config_user == 6'(FIRST + slot)) begin
          pointer[slot] <= tdata_port[GROUP_BITS-1:0];
          filter_shift[slot] <= tdata_port[9:6];
          norm_shift[slot] <= tdata_port[15:10];
          if (tdata_port[16]) begin
            cleared[slot] <= 1'b1;
            measured[slot] <= '0;
          end
        end else if (vector_commit && held.user == 6'(FIRST + slot)) begin
          occasion_open[slot] <= !occasion_end;
          group[slot] <= held.group;
          if (!held.open) begin
            pointer[slot] <= held.group + GROUP_BITS'(1);
          end
          if (prb_close) begin
            has_sum[slot] <= !occasion_end;
          end
          if (occasion_end) begin
            cleared[slot] <= 1'b0;
            measured[slot][held.group] <= 1'b1;
          end
        end
      end
    end

    // Check that a closed gate drops no commit
    // The gated registers hold whenever the enable is low, so a commit that the enable misses would be lost.
    for (genvar slot = 0; slot < BLOCK_USERS; slot++) begin : g_hold
      closed_gate_holds: assert property (@(posedge clk)
        (reset_table_copy[block]
         || (config_commit && config_user == 6'(FIRST + slot))
         || (vector_commit && held.user == 6'(FIRST + slot))) |-> block_write)
        else $error("table block %0d is closed for a commit to user %0d", block, FIRST + slot);
    end

    for (genvar slot = 0; slot < BLOCK_USERS; slot++) begin : g_slot
      assign table_pointer[FIRST + slot] = pointer[slot];
      assign table_group[FIRST + slot] = group[slot];
      assign table_filter_shift[FIRST + slot] = filter_shift[slot];
      assign table_norm_shift[FIRST + slot] = norm_shift[slot];
      assign table_measured[FIRST + slot] = measured[slot];
      assign table_open[FIRST + slot] = occasion_open[slot];
      assign table_has_sum[FIRST + slot] = has_sum[slot];
      assign table_cleared[FIRST + slot] = cleared[slot];
    end
  end

  // track the open PRB
  always_ff @(posedge clk) begin
    if (reset_local) begin
      prb_open <= 1'b0;
      prb_user <= '0;
    end else if (vector_commit) begin
      prb_open <= !prb_close;
      prb_user <= held.user;
    end
  end

  // read the table at position 0
  localparam int HELD_WIDTH  = $bits(held_t);
  localparam int HELD_SLICES = (HELD_WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  logic [5:0] read_user;
  held_t      held_next;

  assign read_user = prb_open ? prb_user : tuser_port[7:2];

  always_comb begin
    held_next.user = read_user;
    held_next.open = table_open[read_user];
    held_next.group = table_open[read_user] ? table_group[read_user] : table_pointer[read_user];
    held_next.phase = tuser_port[17:8];
    held_next.prb_first = !prb_open;
    held_next.has_sum = table_has_sum[read_user];
    held_next.cleared = table_cleared[read_user];
    held_next.filter_shift = table_filter_shift[read_user];
    held_next.norm_shift = table_norm_shift[read_user];
  end

  for (genvar slice = 0; slice < HELD_SLICES; slice++) begin : g_held_bank
    localparam int LOW   = slice * GATE_WIDTH;
    localparam int WIDTH = (HELD_WIDTH - LOW < GATE_WIDTH) ? HELD_WIDTH - LOW : GATE_WIDTH;
    logic             gated_clk;
    logic [WIDTH-1:0] bits;
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );
    always_ff @(posedge gated_clk) begin
      bits <= held_next[LOW +: WIDTH];
    end
    assign held[LOW +: WIDTH] = bits;
  end

  // Read the measured bit one cycle after position 0 to keep it off the
  // table read path. No commit can fall between the two reads, since both
  // belong to one packet.
  logic first_pending;
  logic held_first;
  logic first_clock;

  bse_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_pending),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    held_first <= !table_measured[held.user][held.group];
  end

  // count the report credit
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;
  logic                   report_take;

  assign report_take = vector_commit & occasion_end;
  assign credit_next = credit - CREDIT_BITS'(report_take) + CREDIT_BITS'(report_pop);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      credit <= CREDIT_BITS'(REPORT_DEPTH);
      ready_reg <= 1'b0;
    end else begin
      credit <= credit_next;
      ready_reg <= credit_next != '0;
    end
  end

  // pass the beat on
  localparam int BEAT_WIDTH  = 85;
  localparam int BEAT_SLICES = (BEAT_WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  logic [BEAT_WIDTH-1:0] beat_next;
  logic [BEAT_WIDTH-1:0] beat_bank;
  logic                  beat_prb_end;
  logic                  beat_occasion_end;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      beat_valid <= 1'b0;
      beat_vector_end <= 1'b0;
      cb_write_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      beat_valid <= beat_forward;
      beat_vector_end <= vector_commit;
      cb_write_valid <= write_commit;
      first_pending <= held_load;
    end
  end

  assign beat_next = {occasion_end, prb_close, beat_position, tdata_port};

  for (genvar slice = 0; slice < BEAT_SLICES; slice++) begin : g_beat_bank
    localparam int LOW   = slice * GATE_WIDTH;
    localparam int WIDTH = (BEAT_WIDTH - LOW < GATE_WIDTH) ? BEAT_WIDTH - LOW : GATE_WIDTH;
    logic             gated_clk;
    logic [WIDTH-1:0] bits;
    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );
    always_ff @(posedge gated_clk) begin
      bits <= beat_next[LOW +: WIDTH];
    end
    assign beat_bank[LOW +: WIDTH] = bits;
  end

  assign beat_sample = beat_bank[79:0];
  assign beat_index = beat_bank[82:80];
  assign beat_prb_end = beat_bank[83];
  assign beat_occasion_end = beat_bank[84];
  assign beat_group = 6'(held.group);

  // collect the vector metadata
  assign beat_meta.user = held.user;
  assign beat_meta.group = 6'(held.group);
  assign beat_meta.phase = held.phase;
  assign beat_meta.prb_first = held.prb_first;
  assign beat_meta.prb_end = beat_prb_end;
  assign beat_meta.occasion_end = beat_occasion_end;
  assign beat_meta.add = held.has_sum;
  assign beat_meta.cleared = held.cleared;
  assign beat_meta.first = held_first;
  assign beat_meta.filter_shift = held.filter_shift;
  assign beat_meta.norm_shift = held.norm_shift;

  // assemble the codebook word
  localparam int PART_SLICES = 64 / GATE_WIDTH;

  logic address_clock;

  for (genvar part = 0; part < 4; part++) begin : g_word_part
    for (genvar slice = 0; slice < PART_SLICES; slice++) begin : g_slice
      localparam int LOW = slice * GATE_WIDTH;
      logic                  gated_clk;
      logic [GATE_WIDTH-1:0] bits;
      bse_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_load[part]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );
      always_ff @(posedge gated_clk) begin
        bits <= tdata_port[LOW +: GATE_WIDTH];
      end
      assign cb_write_data[part * 64 + LOW +: GATE_WIDTH] = bits;
    end
  end

  bse_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_load[0]),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    cb_write_macro <= tdata_port[70];
    cb_write_address <= tdata_port[69:64];
  end

endmodule
