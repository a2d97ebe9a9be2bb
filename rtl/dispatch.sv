// Dispatch and steering

module dispatch
  import akita_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [DISPATCH_W-1:0]             disp_valid,
  input  logic [DISPATCH_W-1:0]             disp_cfg,
  input  logic [DISPATCH_W-1:0]             disp_src1_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_src1_tag,
  input  logic [DISPATCH_W-1:0]             disp_src1_long,
  input  logic [DISPATCH_W-1:0]             disp_src2_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_src2_tag,
  input  logic [DISPATCH_W-1:0]             disp_src2_long,
  input  logic [DISPATCH_W-1:0]             disp_dst_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_dst_tag,
  input  logic [DISPATCH_W*CLASS_W-1:0]     disp_class,
  input  logic [DISPATCH_W*AGE_W-1:0]       disp_age,
  input  logic [DISPATCH_W*PAYLOAD_W-1:0]   disp_payload,
  input  logic [WAKE_W-1:0]                 wake_valid,
  input  logic [WAKE_W*TAG_W-1:0]           wake_tag,
  input  logic [2*DISPATCH_W-1:0]           read_ready,
  input  logic [3:0]                        steer_threshold,
  input  logic [TILES-1:0]                  tile_enable,
  input  logic                              enables_pending,
  input  logic [3:0]                        fq_count,
  input  logic                              flush_filter,
  input  logic [AGE_W-1:0]                  flush_filter_age,
  input  logic                              flush_hold_next,
  input  logic                              settle,
  input  logic [TILES*5-1:0]                cr_free,
  input  logic [TILES-1:0]                  gr_valid,
  input  logic [2*TILES-1:0]                gr_accept,
  output logic                              disp_ready,
  output logic                              enables_idle,
  output logic [2*DISPATCH_W*TAG_W-1:0]     read_tag,
  output logic [DISPATCH_W-1:0]             clear_valid,
  output logic [DISPATCH_W*TAG_W-1:0]       clear_tag,
  output logic [DISPATCH_W-1:0]             cfg_write,
  output logic [DISPATCH_W*16-1:0]          cfg_data,
  output logic [DISPATCH_W-1:0]             fq_write,
  output logic [DISPATCH_W-1:0]             fq_wr_src1_valid,
  output logic [DISPATCH_W*TAG_W-1:0]       fq_wr_src1_tag,
  output logic [DISPATCH_W-1:0]             fq_wr_src1_ready,
  output logic [DISPATCH_W-1:0]             fq_wr_src2_valid,
  output logic [DISPATCH_W*TAG_W-1:0]       fq_wr_src2_tag,
  output logic [DISPATCH_W-1:0]             fq_wr_src2_ready,
  output logic [DISPATCH_W-1:0]             fq_wr_dst_valid,
  output logic [DISPATCH_W*TAG_W-1:0]       fq_wr_dst_tag,
  output logic [DISPATCH_W*CLASS_W-1:0]     fq_wr_class,
  output logic [DISPATCH_W*AGE_W-1:0]       fq_wr_age,
  output logic [DISPATCH_W*PAYLOAD_W-1:0]   fq_wr_payload,
  output logic [TILES-1:0]                  wr_valid,
  output logic [TILES-1:0]                  wr_src1_valid,
  output logic [TILES*TAG_W-1:0]            wr_src1_tag,
  output logic [TILES-1:0]                  wr_src1_ready,
  output logic [TILES-1:0]                  wr_src2_valid,
  output logic [TILES*TAG_W-1:0]            wr_src2_tag,
  output logic [TILES-1:0]                  wr_src2_ready,
  output logic [TILES-1:0]                  wr_dst_valid,
  output logic [TILES*TAG_W-1:0]            wr_dst_tag,
  output logic [TILES*CLASS_W-1:0]          wr_class,
  output logic [TILES*AGE_W-1:0]            wr_age,
  output logic [TILES*PAYLOAD_W-1:0]        wr_payload
);

  localparam int SOURCES = 2;
  localparam int COUNT_W = 5;
  localparam int UNARY_W = 2 * TILES + 1;

  // Unary counts
  // Bit n of a unary count is set when the count is at least n. Counts are
  // found by sorting and added by an AND-OR, with no carry chain, which keeps
  // the ready and steering paths short.

  // Sort eight flags, set ones first, with Batcher's odd-even merge network
  function automatic logic [TILES-1:0] sort_flags(input logic [TILES-1:0] flags);
    int unsigned pairs [19][2] = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{0, 2}, '{1, 3}, '{4, 6}, '{5, 7},
                                   '{1, 2}, '{5, 6}, '{0, 4}, '{1, 5}, '{2, 6}, '{3, 7}, '{2, 4}, '{3, 5},
                                   '{1, 2}, '{3, 4}, '{5, 6}};
    sort_flags = flags;
    for (int pair = 0; pair < 19; pair++) begin
      logic high;
      logic low;
      high = sort_flags[pairs[pair][0]] | sort_flags[pairs[pair][1]];
      low = sort_flags[pairs[pair][0]] & sort_flags[pairs[pair][1]];
      sort_flags[pairs[pair][0]] = high;
      sort_flags[pairs[pair][1]] = low;
    end
  endfunction

  // Count set flags in unary
  function automatic logic [UNARY_W-1:0] unary_count(input logic [TILES-1:0] flags);
    unary_count = {{(UNARY_W - TILES - 1){1'b0}}, sort_flags(flags), 1'b1};
  endfunction

  // Add two unary counts
  function automatic logic [UNARY_W-1:0] unary_add(input logic [UNARY_W-1:0] a, input logic [UNARY_W-1:0] b);
    for (int total = 0; total < UNARY_W; total++) begin
      unary_add[total] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        unary_add[total] = unary_add[total] | (a[part] & b[total - part]);
      end
    end
  endfunction

  // input registers, read in D1
  logic                                              accept;
  logic                                              input_clk;
  logic [DISPATCH_W-1:0]                             d0_valid;
  logic [DISPATCH_W-1:0]                             d0_cfg;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d0_src_valid;
  logic [DISPATCH_W-1:0][SOURCES-1:0][TAG_W-1:0]     d0_src_tag;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d0_src_long;
  logic [DISPATCH_W-1:0]                             d0_dst_valid;
  logic [DISPATCH_W-1:0][TAG_W-1:0]                  d0_dst_tag;
  logic [DISPATCH_W-1:0][CLASS_W-1:0]                d0_class;
  logic [DISPATCH_W-1:0][AGE_W-1:0]                  d0_age;
  logic [DISPATCH_W-1:0][PAYLOAD_W-1:0]              d0_payload;

  // D1 results
  logic                                              d1_group;
  logic [DISPATCH_W-1:0]                             d1_micro_op;
  logic [DISPATCH_W-1:0]                             d1_live;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d1_in_group;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d1_ready;

  // stage registers, read in D2
  logic                                              stage_clk;
  logic                                              d2_group;
  logic [DISPATCH_W-1:0]                             d2_valid;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d2_src_valid;
  logic [DISPATCH_W-1:0][SOURCES-1:0][TAG_W-1:0]     d2_src_tag;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d2_src_long;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d2_src_ready;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d2_src_in_group;
  logic [DISPATCH_W-1:0]                             d2_dst_valid;
  logic [DISPATCH_W-1:0][TAG_W-1:0]                  d2_dst_tag;
  logic [DISPATCH_W-1:0][CLASS_W-1:0]                d2_class;
  logic [DISPATCH_W-1:0][AGE_W-1:0]                  d2_age;
  logic [DISPATCH_W-1:0][PAYLOAD_W-1:0]              d2_payload;

  // D2 results
  logic [DISPATCH_W-1:0]                             d2_live;
  logic [DISPATCH_W-1:0][SOURCES-1:0]                d2_ready;
  logic [DISPATCH_W-1:0]                             waits_long;
  logic [3:0]                                        fast_limit;
  logic [3:0]                                        fast_room;
  logic [DISPATCH_W-1:0]                             fast_eligible;
  logic [DISPATCH_W-1:0]                             fast;
  logic [DISPATCH_W-1:0]                             slow;
  logic [DISPATCH_W-1:0][1:0]                        slow_rank;
  logic [2:0]                                        slow_total;

  // tile credits and rotation
  logic [TILES-1:0][COUNT_W-1:0]                     free_count;
  logic [TILES-1:0][1:0]                             grant_now;
  logic [TILES-1:0][1:0]                             last_change;
  logic [TILES-1:0][DISPATCH_W-1:0]                  room;
  logic [TILES-1:0][DISPATCH_W-1:0]                  room_enabled;
  logic [TILES-1:0]                                  tile_open;
  logic [TILES-1:0][DISPATCH_W:0]                    tile_rank;
  logic [TILES-1:0][DISPATCH_W-1:0]                  tile_slot;
  logic [TILES-1:0]                                  tile_write;
  logic [2:0]                                        rotation;
  logic [2:0]                                        rotation_next;
  logic [2:0]                                        credit_need;
  logic [DISPATCH_W-1:0][TILES-1:0]                  credit_more;
  logic [DISPATCH_W-1:0][UNARY_W-1:0]                credit_tiles;
  logic [UNARY_W-1:0]                                credit_low;
  logic [UNARY_W-1:0]                                credit_high;
  logic [UNARY_W-1:0]                                credit_three;
  logic [UNARY_W-1:0]                                credit_four;
  logic [DISPATCH_W-1:0]                             credit_room;
  logic                                              credit_ok;
  logic [1:0]                                        rst_delay;
  logic                                              ready_register;

  // D0 input registers

  assign accept = disp_ready & (|disp_valid);

  // Gate the wide input fields on acceptance
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || !accept) begin
      d0_valid <= '0;
    end else begin
      d0_valid <= disp_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    d0_cfg <= disp_cfg;
    d0_dst_valid <= disp_dst_valid;
    d0_dst_tag <= disp_dst_tag;
    d0_class <= disp_class;
    d0_age <= disp_age;
    d0_payload <= disp_payload;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      d0_src_valid[slot] <= {disp_src2_valid[slot], disp_src1_valid[slot]};
      d0_src_long[slot] <= {disp_src2_long[slot], disp_src1_long[slot]};
      d0_src_tag[slot][0] <= disp_src1_tag[TAG_W*slot +: TAG_W];
      d0_src_tag[slot][1] <= disp_src2_tag[TAG_W*slot +: TAG_W];
    end
  end

  // D1 ready-table read, bypass and packet decode

  assign d1_group = |d0_valid;
  assign d1_micro_op = d0_valid & ~d0_cfg;

  // Read ports are numbered slot times two plus source
  assign read_tag = d0_src_tag;

  // Clear the destinations of the group
  assign clear_valid = d1_micro_op & d0_dst_valid;
  assign clear_tag = d0_dst_tag;

  // Pass packets to the configuration registers
  // Packets are not removed by a flush, so they skip the flush filter.
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      cfg_write[slot] = d0_valid[slot] & d0_cfg[slot];
      cfg_data[16*slot +: 16] = d0_payload[slot][15:0];
    end
  end

  // Filter the group by the flush
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      d1_live[slot] = d1_micro_op[slot] & ~(flush_filter & age_flushed(d0_age[slot], flush_filter_age));
    end
  end

  // Find sources written inside the group
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      for (int source = 0; source < SOURCES; source++) begin
        d1_in_group[slot][source] = 1'b0;
        for (int older = 0; older < slot; older++) begin
          if (d1_micro_op[older] && d0_dst_valid[older] && d0_dst_tag[older] == d0_src_tag[slot][source]) begin
            d1_in_group[slot][source] = 1'b1;
          end
        end
      end
    end
  end

  // Merge the table with W[D1]
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      for (int source = 0; source < SOURCES; source++) begin
        logic hit;
        hit = 1'b0;
        for (int bus = 0; bus < WAKE_W; bus++) begin
          if (wake_valid[bus] && wake_tag[TAG_W*bus +: TAG_W] == d0_src_tag[slot][source]) begin
            hit = 1'b1;
          end
        end
        d1_ready[slot][source] = ~d1_in_group[slot][source] & (read_ready[SOURCES*slot+source] | hit);
      end
    end
  end

  // D2 stage registers

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (d1_group),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_group <= 1'b0;
      d2_valid <= '0;
    end else begin
      d2_group <= d1_group;
      d2_valid <= d1_live;
    end
  end

  always_ff @(posedge stage_clk) begin
    d2_src_valid <= d0_src_valid;
    d2_src_tag <= d0_src_tag;
    d2_src_long <= d0_src_long;
    d2_src_ready <= d1_ready;
    d2_src_in_group <= d1_in_group;
    d2_dst_valid <= d0_dst_valid;
    d2_dst_tag <= d0_dst_tag;
    d2_class <= d0_class;
    d2_age <= d0_age;
    d2_payload <= d0_payload;
  end

  // D2 bypass and steering

  // Filter the group by the flush
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      d2_live[slot] = d2_valid[slot] & ~(flush_filter & age_flushed(d2_age[slot], flush_filter_age));
    end
  end

  // Merge W[D2] and find long waits
  // A source written inside the group ignores the buses, since any match
  // belongs to the register's previous producer.
  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      waits_long[slot] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        logic hit;
        hit = 1'b0;
        for (int bus = 0; bus < WAKE_W; bus++) begin
          if (wake_valid[bus] && wake_tag[TAG_W*bus +: TAG_W] == d2_src_tag[slot][source]) begin
            hit = 1'b1;
          end
        end
        d2_ready[slot][source] = d2_src_ready[slot][source] | (hit & ~d2_src_in_group[slot][source]);
        if (d2_src_valid[slot][source] && !d2_ready[slot][source] && d2_src_long[slot][source]) begin
          waits_long[slot] = 1'b1;
        end
      end
    end
  end

  // Room left under the threshold
  assign fast_limit = (steer_threshold > 4'(FAST_ENTRIES)) ? 4'(FAST_ENTRIES) : steer_threshold;
  assign fast_room = (fq_count >= fast_limit) ? 4'd0 : fast_limit - fq_count;

  // Pick fast micro-ops in slot order
  // Each older fast pick adds one to the queue count, so the first eligible
  // slots up to the room go fast and the rest go to tiles.
  always_comb begin
    logic [2:0] older_eligible;
    older_eligible = 3'd0;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      fast_eligible[slot] = d2_live[slot] & ~waits_long[slot];
      fast[slot] = fast_eligible[slot] & ({1'b0, older_eligible} < fast_room);
      slow[slot] = d2_live[slot] & ~fast[slot];
      older_eligible = older_eligible + {2'd0, fast_eligible[slot]};
    end
  end

  // Number slow micro-ops in slot order
  always_comb begin
    slow_total = 3'd0;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      slow_rank[slot] = slow_total[1:0];
      slow_total = slow_total + {2'd0, slow[slot]};
    end
  end

  // Tile credits

  // Register the tile free counts
  always_ff @(posedge clk) begin
    free_count <= cr_free;
  end

  // Changes not yet in the counts
  // A write steered in D2 fills its entry at the end of the next cycle, and
  // a grant on the tile pins frees its entry at the end of its cycle. Each
  // shows in the registered count two cycles after that. The top filters
  // candidates by the flush age, so no grant meets an entry that a flush
  // has freed.

  // Take the grants on the tile pins
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      grant_now[tile] = gr_accept[2*tile +: 2] & {2{gr_valid[tile]}};
    end
  end

  // Keep last cycle's grants less its writes, plus one
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
      last_change <= {TILES{2'd1}};
    end else begin
      wr_valid <= tile_write;
      for (int tile = 0; tile < TILES; tile++) begin
        last_change[tile] <= 2'd1 + 2'(grant_now[tile][0]) + 2'(grant_now[tile][1]) - 2'(wr_valid[tile]);
      end
    end
  end

  // Find the room of each tile
  // Bit n of a tile's room is set when more than n entries are free after
  // the changes. A tile gives at most one entry to each of the four groups
  // that the credit counts, so the room stops at four. Bit b of a level is
  // set when its value exceeds b - 7. Each change moves the level up by one
  // or leaves it, which is shorter than adding and comparing counts, and
  // bit 9 takes back the bias of two in the changes.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      logic [DISPATCH_W+8:0] level;
      for (int bound = 0; bound < DISPATCH_W + 9; bound++) begin
        level[bound] = (bound < 7) || free_count[tile] > COUNT_W'(bound - 7);
      end
      level = (level << last_change[tile]) | (DISPATCH_W + 9)'(~({(DISPATCH_W + 9){1'b1}} << last_change[tile]));
      level = wr_valid[tile] ? level : {level[DISPATCH_W+7:0], 1'b1};
      level = grant_now[tile][0] ? {level[DISPATCH_W+7:0], 1'b1} : level;
      level = grant_now[tile][1] ? {level[DISPATCH_W+7:0], 1'b1} : level;
      room[tile] = level[DISPATCH_W+8:9];
    end
  end

  // Give disabled tiles no room
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      room_enabled[tile] = room[tile] & {DISPATCH_W{tile_enable[tile]}};
      tile_open[tile] = room_enabled[tile][0];
    end
  end

  // Rank tiles by room
  // Ties go in rotation order from the pointer, so that tiles with four or
  // more free entries take turns and level tiles fill evenly. Full and
  // disabled tiles rank last and are never reached, because the credit rule
  // leaves four tiles with a free entry for every group in D2. Only ranks 0
  // to 3 are used.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      logic [TILES-1:0] ahead;
      logic [TILES-1:0] sorted;
      for (int other = 0; other < TILES; other++) begin
        logic more;
        logic same;
        logic sooner;
        more = |(room_enabled[other] & ~room_enabled[tile]);
        same = room_enabled[other] == room_enabled[tile];
        sooner = 3'(other) - rotation < 3'(tile) - rotation;
        ahead[other] = more | (same & sooner);
      end
      sorted = sort_flags(ahead);
      tile_rank[tile] = {sorted[DISPATCH_W-1:0], 1'b1};
    end
  end

  // Match slow ranks to tile ranks
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < DISPATCH_W; slot++) begin
        tile_slot[tile][slot] = slow[slot] & tile_rank[tile][3'(slow_rank[slot])] & ~tile_rank[tile][3'(slow_rank[slot]) + 3'd1];
      end
      tile_write[tile] = (|tile_slot[tile]) & ~rst;
    end
  end

  // Advance the pointer by the slow micro-ops steered
  assign rotation_next = rotation + slow_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= 3'd0;
    end else begin
      rotation <= rotation_next;
    end
  end

  // Fast-queue writes in D2

  always_comb begin
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      fq_write[slot] = fast[slot] & ~rst;
      fq_wr_src1_valid[slot] = d2_src_valid[slot][0];
      fq_wr_src1_tag[TAG_W*slot +: TAG_W] = d2_src_tag[slot][0];
      fq_wr_src1_ready[slot] = d2_ready[slot][0] | ~d2_src_valid[slot][0];
      fq_wr_src2_valid[slot] = d2_src_valid[slot][1];
      fq_wr_src2_tag[TAG_W*slot +: TAG_W] = d2_src_tag[slot][1];
      fq_wr_src2_ready[slot] = d2_ready[slot][1] | ~d2_src_valid[slot][1];
    end
  end

  assign fq_wr_dst_valid = d2_dst_valid;
  assign fq_wr_dst_tag = d2_dst_tag;
  assign fq_wr_class = d2_class;
  assign fq_wr_age = d2_age;
  assign fq_wr_payload = d2_payload;

  // Tile write registers, loaded at end of D2

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile_write
    logic                 write_clk;
    logic                 src1_valid;
    logic [TAG_W-1:0]     src1_tag;
    logic                 src1_ready;
    logic                 src2_valid;
    logic [TAG_W-1:0]     src2_tag;
    logic                 src2_ready;
    logic                 dst_valid;
    logic [TAG_W-1:0]     dst_tag;
    logic [CLASS_W-1:0]   op_class;
    logic [AGE_W-1:0]     age;
    logic [PAYLOAD_W-1:0] payload;
    logic                 next_src1_valid;
    logic [TAG_W-1:0]     next_src1_tag;
    logic                 next_src1_ready;
    logic                 next_src2_valid;
    logic [TAG_W-1:0]     next_src2_tag;
    logic                 next_src2_ready;
    logic                 next_dst_valid;
    logic [TAG_W-1:0]     next_dst_tag;
    logic [CLASS_W-1:0]   next_class;
    logic [AGE_W-1:0]     next_age;
    logic [PAYLOAD_W-1:0] next_payload;

    // Gate the write fields of this tile
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (tile_write[tile]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // Select the slot steered to this tile
    always_comb begin
      next_src1_valid = 1'b0;
      next_src1_tag = '0;
      next_src1_ready = 1'b0;
      next_src2_valid = 1'b0;
      next_src2_tag = '0;
      next_src2_ready = 1'b0;
      next_dst_valid = 1'b0;
      next_dst_tag = '0;
      next_class = '0;
      next_age = '0;
      next_payload = '0;
      for (int slot = 0; slot < DISPATCH_W; slot++) begin
        logic pick;
        pick = tile_slot[tile][slot];
        next_src1_valid = next_src1_valid | (pick & d2_src_valid[slot][0]);
        next_src1_tag = next_src1_tag | ({TAG_W{pick}} & d2_src_tag[slot][0]);
        next_src1_ready = next_src1_ready | (pick & (d2_ready[slot][0] | ~d2_src_valid[slot][0]));
        next_src2_valid = next_src2_valid | (pick & d2_src_valid[slot][1]);
        next_src2_tag = next_src2_tag | ({TAG_W{pick}} & d2_src_tag[slot][1]);
        next_src2_ready = next_src2_ready | (pick & (d2_ready[slot][1] | ~d2_src_valid[slot][1]));
        next_dst_valid = next_dst_valid | (pick & d2_dst_valid[slot]);
        next_dst_tag = next_dst_tag | ({TAG_W{pick}} & d2_dst_tag[slot]);
        next_class = next_class | ({CLASS_W{pick}} & d2_class[slot]);
        next_age = next_age | ({AGE_W{pick}} & d2_age[slot]);
        next_payload = next_payload | ({PAYLOAD_W{pick}} & d2_payload[slot]);
      end
    end

    always_ff @(posedge write_clk) begin
      src1_valid <= next_src1_valid;
      src1_tag <= next_src1_tag;
      src1_ready <= next_src1_ready;
      src2_valid <= next_src2_valid;
      src2_tag <= next_src2_tag;
      src2_ready <= next_src2_ready;
      dst_valid <= next_dst_valid;
      dst_tag <= next_dst_tag;
      op_class <= next_class;
      age <= next_age;
      payload <= next_payload;
    end

    assign wr_src1_valid[tile] = src1_valid;
    assign wr_src1_tag[TAG_W*tile +: TAG_W] = src1_tag;
    assign wr_src1_ready[tile] = src1_ready;
    assign wr_src2_valid[tile] = src2_valid;
    assign wr_src2_tag[TAG_W*tile +: TAG_W] = src2_tag;
    assign wr_src2_ready[tile] = src2_ready;
    assign wr_dst_valid[tile] = dst_valid;
    assign wr_dst_tag[TAG_W*tile +: TAG_W] = dst_tag;
    assign wr_class[CLASS_W*tile +: CLASS_W] = op_class;
    assign wr_age[AGE_W*tile +: AGE_W] = age;
    assign wr_payload[PAYLOAD_W*tile +: PAYLOAD_W] = payload;
  end

  // Dispatch ready

  // Count groups that may still write before the next one
  assign credit_need = 3'd1 + {2'd0, d2_group} + {2'd0, d1_group} + {2'd0, ready_register};

  // Find tiles with more than 0, 1, 2 and 3 entries free
  always_comb begin
    for (int step = 0; step < DISPATCH_W; step++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit_more[step][tile] = room_enabled[tile][step];
      end
    end
  end

  // Count those tiles
  always_comb begin
    for (int step = 0; step < DISPATCH_W; step++) begin
      credit_tiles[step] = unary_count(credit_more[step]);
    end
  end

  // Check the room for one to four groups
  // A tile takes at most one micro-op of a group, so for g groups it offers
  // the smaller of its free entries and g, and the room for g groups is the
  // sum of the first g counts. Steering by room places every group whenever
  // that room reaches four entries a group.
  assign credit_low = unary_add(credit_tiles[0], credit_tiles[1]);
  assign credit_high = unary_add(credit_tiles[2], credit_tiles[3]);
  assign credit_three = unary_add(credit_low, credit_tiles[2]);
  assign credit_four = unary_add(credit_low, credit_high);
  assign credit_room[0] = credit_tiles[0][DISPATCH_W];
  assign credit_room[1] = credit_low[2 * DISPATCH_W];
  assign credit_room[2] = credit_three[3 * DISPATCH_W];
  assign credit_room[3] = credit_four[4 * DISPATCH_W];

  // Select by the groups that may still write
  always_comb begin
    credit_ok = 1'b0;
    for (int groups = 1; groups <= DISPATCH_W; groups++) begin
      if (credit_need == 3'(groups)) begin
        credit_ok = credit_room[groups - 1];
      end
    end
  end

  // Load the ready register
  // The rst_n pin and the flush pin reach this register directly, so that
  // dispatch stops in the cycle after either is seen. The reset delay keeps
  // it low until the tiles have cleared and their free counts are registered.
  always_ff @(posedge clk) begin
    rst_delay <= {rst_delay[0], rst};
    ready_register <= rst_n & ~rst & ~(|rst_delay) & ~flush_hold_next & ~enables_pending & credit_ok;
  end

  // Close the port in the first cycle of a reset
  // The register was loaded before the rst_n pin fell, so the pin itself
  // closes the port in that cycle.
  assign disp_ready = ready_register & rst_n;

  // New tile enables wait for an empty D1 and no acceptance
  assign enables_idle = ~d1_group & ~ready_register;

  // Checks
  // An unknown state before the first reset is not judged.

  // Every write finds room because the credit rule reserved it
  assert property (@(posedge clk) rst !== 1'b0 || $isunknown(tile_write & ~tile_open) || (tile_write & ~tile_open) == '0);

  // Dispatch stays closed while the tiles settle
  assert property (@(posedge clk) rst !== 1'b0 || $isunknown({settle, disp_ready}) || !(settle && disp_ready));

endmodule
