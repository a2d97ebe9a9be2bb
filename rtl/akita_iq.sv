// Akita-IQ issue scheduler top

module akita_iq
  import akita_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  // Leave scan_in[3:0] unread because the top's chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]                       scan_out,
  input  logic [DISPATCH_W-1:0]             disp_valid,
  output logic                              disp_ready,
  input  logic [DISPATCH_W-1:0]             disp_cfg,
  input  logic [DISPATCH_W-1:0]             disp_src1_valid,
  input  logic [DISPATCH_W-1:0]             disp_src2_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_src1_tag,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_src2_tag,
  input  logic [DISPATCH_W-1:0]             disp_src1_long,
  input  logic [DISPATCH_W-1:0]             disp_src2_long,
  input  logic [DISPATCH_W-1:0]             disp_dst_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]       disp_dst_tag,
  input  logic [DISPATCH_W*CLASS_W-1:0]     disp_class,
  input  logic [DISPATCH_W*AGE_W-1:0]       disp_age,
  input  logic [DISPATCH_W*PAYLOAD_W-1:0]   disp_payload,
  input  logic [RETURN_W-1:0]               ld_valid,
  input  logic [RETURN_W*TAG_W-1:0]         ld_tag,
  input  logic                              flush_valid,
  input  logic [AGE_W-1:0]                  flush_age,
  output logic [ISSUE_W-1:0]                iss_valid,
  output logic [ISSUE_W*TAG_W-1:0]          iss_src1_tag,
  output logic [ISSUE_W*TAG_W-1:0]          iss_src2_tag,
  output logic [ISSUE_W-1:0]                iss_dst_valid,
  output logic [ISSUE_W*TAG_W-1:0]          iss_dst_tag,
  output logic [ISSUE_W*CLASS_W-1:0]        iss_class,
  output logic [ISSUE_W*AGE_W-1:0]          iss_age,
  output logic [ISSUE_W*PAYLOAD_W-1:0]      iss_payload
);

  // clock and reset
  logic                                 clk_root;
  logic                                 rst;
  logic                                 settle;
  logic                                 inputs_live;
  logic [TILES-1:0]                     tile_rst_n;

  // flush
  logic                                 flush_filter;
  logic [AGE_W-1:0]                     flush_filter_age;
  logic                                 flush_hold_next;
  logic                                 flush_next_filter;
  logic                                 flush_next_from_pin;
  logic [AGE_W-1:0]                     flush_pin_age;
  logic [TILES-1:0]                     fl_valid;
  logic [TILES*AGE_W-1:0]               fl_age;

  // configuration
  logic [DISPATCH_W-1:0]                cfg_write;
  logic [DISPATCH_W*16-1:0]             cfg_data;
  logic [2:0]                           throttle;
  logic [ISSUE_W-1:0]                   port_enable;
  logic [3:0]                           steer_threshold;
  logic [TILES-1:0]                     tile_enable;
  logic                                 enables_pending;
  logic                                 enables_idle;

  // ready table and wakeup
  logic [DISPATCH_W-1:0]                clear_valid;
  logic [DISPATCH_W*TAG_W-1:0]          clear_tag;
  logic [2*DISPATCH_W*TAG_W-1:0]        read_tag;
  logic [2*DISPATCH_W-1:0]              read_ready;
  logic [WAKE_W-1:0]                    wake_valid;
  logic [WAKE_W*TAG_W-1:0]              wake_tag;

  // fast queue
  logic [DISPATCH_W-1:0]                fq_write;
  logic [DISPATCH_W-1:0]                fq_wr_src1_valid;
  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_src1_tag;
  logic [DISPATCH_W-1:0]                fq_wr_src1_ready;
  logic [DISPATCH_W-1:0]                fq_wr_src2_valid;
  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_src2_tag;
  logic [DISPATCH_W-1:0]                fq_wr_src2_ready;
  logic [DISPATCH_W-1:0]                fq_wr_dst_valid;
  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_dst_tag;
  logic [DISPATCH_W*CLASS_W-1:0]        fq_wr_class;
  logic [DISPATCH_W*AGE_W-1:0]          fq_wr_age;
  logic [DISPATCH_W*PAYLOAD_W-1:0]      fq_wr_payload;
  logic [3:0]                           fq_count;
  logic [FAST_ENTRIES-1:0]              fq_issue;
  logic [FAST_ENTRIES-1:0]              fq_request;
  logic [FAST_ENTRIES*FAST_ENTRIES-1:0] fq_older;
  logic [FAST_ENTRIES*TAG_W-1:0]        fq_src1_tag;
  logic [FAST_ENTRIES*TAG_W-1:0]        fq_src2_tag;
  logic [FAST_ENTRIES-1:0]              fq_dst_valid;
  logic [FAST_ENTRIES*TAG_W-1:0]        fq_dst_tag;
  logic [FAST_ENTRIES*CLASS_W-1:0]      fq_class;
  logic [FAST_ENTRIES*AGE_W-1:0]        fq_age;
  logic [FAST_ENTRIES*PAYLOAD_W-1:0]    fq_payload;

  // tile writes
  logic [TILES-1:0]                     wr_valid;
  logic [TILES-1:0]                     wr_src1_valid;
  logic [TILES*TAG_W-1:0]               wr_src1_tag;
  logic [TILES-1:0]                     wr_src1_ready;
  logic [TILES-1:0]                     wr_src2_valid;
  logic [TILES*TAG_W-1:0]               wr_src2_tag;
  logic [TILES-1:0]                     wr_src2_ready;
  logic [TILES-1:0]                     wr_dst_valid;
  logic [TILES*TAG_W-1:0]               wr_dst_tag;
  logic [TILES*CLASS_W-1:0]             wr_class;
  logic [TILES*AGE_W-1:0]               wr_age;
  logic [TILES*PAYLOAD_W-1:0]           wr_payload;
  logic [TILES*5-1:0]                   cr_free;

  // tile wakeup, grants and candidates
  logic [TILES*WAKE_W-1:0]              wk_valid;
  logic [TILES*WAKE_W*TAG_W-1:0]        wk_tag;
  logic [TILES-1:0]                     gr_valid;
  logic [2*TILES-1:0]                   gr_accept;
  logic [2*TILES-1:0]                   cd_valid;
  logic [2*TILES*TAG_W-1:0]             cd_src1_tag;
  logic [2*TILES*TAG_W-1:0]             cd_src2_tag;
  logic [2*TILES-1:0]                   cd_dst_valid;
  logic [2*TILES*TAG_W-1:0]             cd_dst_tag;
  logic [2*TILES*CLASS_W-1:0]           cd_class;
  logic [2*TILES*AGE_W-1:0]             cd_age;
  logic [2*TILES*PAYLOAD_W-1:0]         cd_payload;

  // Clock root
  clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  // Reset and flush
  flush_control u_flush_control (
    .clk              (clk_root),
    .rst_n            (rst_n),
    .flush_valid      (flush_valid),
    .flush_age        (flush_age),
    .rst              (rst),
    .settle           (settle),
    .inputs_live      (inputs_live),
    .tile_rst_n       (tile_rst_n),
    .flush_filter     (flush_filter),
    .flush_filter_age (flush_filter_age),
    .flush_hold_next  (flush_hold_next),
    .flush_next_filter   (flush_next_filter),
    .flush_next_from_pin (flush_next_from_pin),
    .flush_pin_age       (flush_pin_age),
    .fl_valid         (fl_valid),
    .fl_age           (fl_age)
  );

  // Configuration
  config_regs u_config_regs (
    .clk             (clk_root),
    .rst             (rst),
    .cfg_write       (cfg_write),
    .cfg_data        (cfg_data),
    .enables_idle    (enables_idle),
    .throttle        (throttle),
    .port_enable     (port_enable),
    .steer_threshold (steer_threshold),
    .tile_enable     (tile_enable),
    .enables_pending (enables_pending)
  );

  // Ready table
  ready_table u_ready_table (
    .clk         (clk_root),
    .rst         (rst),
    .clear_valid (clear_valid),
    .clear_tag   (clear_tag),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .read_tag    (read_tag),
    .read_ready  (read_ready)
  );

  // Dispatch
  dispatch u_dispatch (
    .clk              (clk_root),
    .rst              (rst),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_cfg         (disp_cfg),
    .disp_src1_valid  (disp_src1_valid),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src1_long   (disp_src1_long),
    .disp_src2_valid  (disp_src2_valid),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src2_long   (disp_src2_long),
    .disp_dst_valid   (disp_dst_valid),
    .disp_dst_tag     (disp_dst_tag),
    .disp_class       (disp_class),
    .disp_age         (disp_age),
    .disp_payload     (disp_payload),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .read_ready       (read_ready),
    .steer_threshold  (steer_threshold),
    .tile_enable      (tile_enable),
    .enables_pending  (enables_pending),
    .fq_count         (fq_count),
    .flush_filter     (flush_filter),
    .flush_filter_age (flush_filter_age),
    .flush_hold_next  (flush_hold_next),
    .settle           (settle),
    .cr_free          (cr_free),
    .gr_valid         (gr_valid),
    .gr_accept        (gr_accept),
    .disp_ready       (disp_ready),
    .enables_idle     (enables_idle),
    .read_tag         (read_tag),
    .clear_valid      (clear_valid),
    .clear_tag        (clear_tag),
    .cfg_write        (cfg_write),
    .cfg_data         (cfg_data),
    .fq_write         (fq_write),
    .fq_wr_src1_valid (fq_wr_src1_valid),
    .fq_wr_src1_tag   (fq_wr_src1_tag),
    .fq_wr_src1_ready (fq_wr_src1_ready),
    .fq_wr_src2_valid (fq_wr_src2_valid),
    .fq_wr_src2_tag   (fq_wr_src2_tag),
    .fq_wr_src2_ready (fq_wr_src2_ready),
    .fq_wr_dst_valid  (fq_wr_dst_valid),
    .fq_wr_dst_tag    (fq_wr_dst_tag),
    .fq_wr_class      (fq_wr_class),
    .fq_wr_age        (fq_wr_age),
    .fq_wr_payload    (fq_wr_payload),
    .wr_valid         (wr_valid),
    .wr_src1_valid    (wr_src1_valid),
    .wr_src1_tag      (wr_src1_tag),
    .wr_src1_ready    (wr_src1_ready),
    .wr_src2_valid    (wr_src2_valid),
    .wr_src2_tag      (wr_src2_tag),
    .wr_src2_ready    (wr_src2_ready),
    .wr_dst_valid     (wr_dst_valid),
    .wr_dst_tag       (wr_dst_tag),
    .wr_class         (wr_class),
    .wr_age           (wr_age),
    .wr_payload       (wr_payload)
  );

  // Fast queue
  fast_queue u_fast_queue (
    .clk              (clk_root),
    .rst              (rst),
    .scan_en          (scan_en),
    .flush_filter_age (flush_filter_age),
    .flush_next_filter   (flush_next_filter),
    .flush_next_from_pin (flush_next_from_pin),
    .flush_pin_age       (flush_pin_age),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .fq_write         (fq_write),
    .fq_wr_src1_valid (fq_wr_src1_valid),
    .fq_wr_src1_tag   (fq_wr_src1_tag),
    .fq_wr_src1_ready (fq_wr_src1_ready),
    .fq_wr_src2_valid (fq_wr_src2_valid),
    .fq_wr_src2_tag   (fq_wr_src2_tag),
    .fq_wr_src2_ready (fq_wr_src2_ready),
    .fq_wr_dst_valid  (fq_wr_dst_valid),
    .fq_wr_dst_tag    (fq_wr_dst_tag),
    .fq_wr_class      (fq_wr_class),
    .fq_wr_age        (fq_wr_age),
    .fq_wr_payload    (fq_wr_payload),
    .fq_issue         (fq_issue),
    .fq_count         (fq_count),
    .fq_request       (fq_request),
    .fq_older         (fq_older),
    .fq_src1_tag      (fq_src1_tag),
    .fq_src2_tag      (fq_src2_tag),
    .fq_dst_valid     (fq_dst_valid),
    .fq_dst_tag       (fq_dst_tag),
    .fq_class         (fq_class),
    .fq_age           (fq_age),
    .fq_payload       (fq_payload)
  );

  // Global select and issue
  global_select u_global_select (
    .clk              (clk_root),
    .rst              (rst),
    .scan_en          (scan_en),
    .settle           (settle),
    .inputs_live      (inputs_live),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .throttle         (throttle),
    .port_enable      (port_enable),
    .flush_filter     (flush_filter),
    .flush_filter_age (flush_filter_age),
    .flush_next_filter   (flush_next_filter),
    .flush_next_from_pin (flush_next_from_pin),
    .flush_pin_age       (flush_pin_age),
    .fq_request       (fq_request),
    .fq_older         (fq_older),
    .fq_src1_tag      (fq_src1_tag),
    .fq_src2_tag      (fq_src2_tag),
    .fq_dst_valid     (fq_dst_valid),
    .fq_dst_tag       (fq_dst_tag),
    .fq_class         (fq_class),
    .fq_age           (fq_age),
    .fq_payload       (fq_payload),
    .cd_valid         (cd_valid),
    .cd_src1_tag      (cd_src1_tag),
    .cd_src2_tag      (cd_src2_tag),
    .cd_dst_valid     (cd_dst_valid),
    .cd_dst_tag       (cd_dst_tag),
    .cd_class         (cd_class),
    .cd_age           (cd_age),
    .cd_payload       (cd_payload),
    .fq_issue         (fq_issue),
    .iss_valid        (iss_valid),
    .iss_src1_tag     (iss_src1_tag),
    .iss_src2_tag     (iss_src2_tag),
    .iss_dst_valid    (iss_dst_valid),
    .iss_dst_tag      (iss_dst_tag),
    .iss_class        (iss_class),
    .iss_age          (iss_age),
    .iss_payload      (iss_payload),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .gr_valid         (gr_valid),
    .gr_accept        (gr_accept)
  );

  // Top scan chains are stitched in layout
  assign scan_out[3:0] = 4'd0;

  // Shared tile inputs, from the top or from the tile before in the row
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0]                     row_rst_n;
  logic [TILES-1:0]                     row_scan_en;
  logic [TILES*WAKE_W-1:0]              row_wk_valid;
  logic [TILES*WAKE_W*TAG_W-1:0]        row_wk_tag;
  logic [TILES-1:0]                     row_fl_valid;
  logic [TILES*AGE_W-1:0]               row_fl_age;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES-1:0]                     feed_rst_n;
  logic [TILES-1:0]                     feed_scan_en;
  logic [TILES*WAKE_W-1:0]              feed_wk_valid;
  logic [TILES*WAKE_W*TAG_W-1:0]        feed_wk_tag;
  logic [TILES-1:0]                     feed_fl_valid;
  logic [TILES*AGE_W-1:0]               feed_fl_age;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_feed
    if (tile_feed(tile) < 0) begin : gen_from_top
      assign feed_rst_n[tile] = tile_rst_n[tile];
      assign feed_scan_en[tile] = scan_en;
      assign feed_wk_valid[WAKE_W*tile +: WAKE_W] = wk_valid[WAKE_W*tile +: WAKE_W];
      assign feed_wk_tag[WAKE_W*TAG_W*tile +: WAKE_W*TAG_W] = wk_tag[WAKE_W*TAG_W*tile +: WAKE_W*TAG_W];
      assign feed_fl_valid[tile] = fl_valid[tile];
      assign feed_fl_age[AGE_W*tile +: AGE_W] = fl_age[AGE_W*tile +: AGE_W];
    end else begin : gen_from_tile
      localparam int FEED = tile_feed(tile);
      assign feed_rst_n[tile] = row_rst_n[FEED];
      assign feed_scan_en[tile] = row_scan_en[FEED];
      assign feed_wk_valid[WAKE_W*tile +: WAKE_W] = row_wk_valid[WAKE_W*FEED +: WAKE_W];
      assign feed_wk_tag[WAKE_W*TAG_W*tile +: WAKE_W*TAG_W] = row_wk_tag[WAKE_W*TAG_W*FEED +: WAKE_W*TAG_W];
      assign feed_fl_valid[tile] = row_fl_valid[FEED];
      assign feed_fl_age[AGE_W*tile +: AGE_W] = row_fl_age[AGE_W*FEED +: AGE_W];
    end
  end

  // Per-tile nets, straight between the top and a tile or through the
  // feedthroughs of the tile before it in its row
  // verilator lint_off UNUSEDSIGNAL
  tile_nets_in_t [TILES-1:0]            carried_inputs_east;
  tile_nets_out_t [TILES-1:0]           carried_outputs_west;
  // verilator lint_on UNUSEDSIGNAL
  tile_nets_in_t [TILES-1:0]            top_nets_in;
  tile_nets_in_t [TILES-1:0]            pin_nets_in;
  tile_nets_out_t [TILES-1:0]           pin_nets_out;
  tile_nets_out_t [TILES-1:0]           top_nets_out;
  tile_nets_in_t [TILES-1:0]            carried_inputs_west;
  tile_nets_out_t [TILES-1:0]           carried_outputs_east;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_nets
    // Gather the top's per-tile registers of the tile
    assign top_nets_in[tile].wr_valid = wr_valid[tile];
    assign top_nets_in[tile].wr_src1_valid = wr_src1_valid[tile];
    assign top_nets_in[tile].wr_src1_tag = wr_src1_tag[TAG_W*tile +: TAG_W];
    assign top_nets_in[tile].wr_src1_ready = wr_src1_ready[tile];
    assign top_nets_in[tile].wr_src2_valid = wr_src2_valid[tile];
    assign top_nets_in[tile].wr_src2_tag = wr_src2_tag[TAG_W*tile +: TAG_W];
    assign top_nets_in[tile].wr_src2_ready = wr_src2_ready[tile];
    assign top_nets_in[tile].wr_dst_valid = wr_dst_valid[tile];
    assign top_nets_in[tile].wr_dst_tag = wr_dst_tag[TAG_W*tile +: TAG_W];
    assign top_nets_in[tile].wr_class = wr_class[CLASS_W*tile +: CLASS_W];
    assign top_nets_in[tile].wr_age = wr_age[AGE_W*tile +: AGE_W];
    assign top_nets_in[tile].wr_payload = wr_payload[PAYLOAD_W*tile +: PAYLOAD_W];
    assign top_nets_in[tile].gr_valid = gr_valid[tile];
    assign top_nets_in[tile].gr_accept = gr_accept[2*tile +: 2];

    // Spread the tile's outputs to the candidate stage and dispatch
    assign cd_valid[2*tile +: 2] = top_nets_out[tile].cd_valid;
    assign cd_src1_tag[2*TAG_W*tile +: 2*TAG_W] = top_nets_out[tile].cd_src1_tag;
    assign cd_src2_tag[2*TAG_W*tile +: 2*TAG_W] = top_nets_out[tile].cd_src2_tag;
    assign cd_dst_valid[2*tile +: 2] = top_nets_out[tile].cd_dst_valid;
    assign cd_dst_tag[2*TAG_W*tile +: 2*TAG_W] = top_nets_out[tile].cd_dst_tag;
    assign cd_class[2*CLASS_W*tile +: 2*CLASS_W] = top_nets_out[tile].cd_class;
    assign cd_age[2*AGE_W*tile +: 2*AGE_W] = top_nets_out[tile].cd_age;
    assign cd_payload[2*PAYLOAD_W*tile +: 2*PAYLOAD_W] = top_nets_out[tile].cd_payload;
    assign cr_free[5*tile +: 5] = top_nets_out[tile].cr_free;

    // Reach the tile straight or through the tile before it
    if (tile_feed(tile) < 0) begin : gen_straight
      assign pin_nets_in[tile] = top_nets_in[tile];
      assign top_nets_out[tile] = pin_nets_out[tile];
    end else begin : gen_carried
      localparam int CARRIER = tile_feed(tile);
      assign pin_nets_in[tile] = carried_inputs_east[CARRIER];
      assign top_nets_out[tile] = carried_outputs_west[CARRIER];
    end

    // Feed the tile's feedthroughs with the next tile's nets. The
    // feedthroughs of the last tile of a row and of the short arm carry
    // nothing. The last tile of a row takes its own per-tile inputs on its
    // west edge too, straight across the channel from the tile before it,
    // and a tile of the short arm takes tied inputs from the strip beside
    // it. The east edge of either faces the die's edge or the notch, where no
    // tie can stand, so its carried outputs enter from its carried inputs
    // that leave that edge. Their outputs on the west edge are left open.
    if (tile_carried(tile) < 0) begin : gen_unused
      if (tile_feed(tile) >= 0) begin : gen_last
        assign carried_inputs_west[tile] = pin_nets_in[tile];
      end else begin : gen_short_arm
        assign carried_inputs_west[tile] = '0;
      end
      for (genvar bit_index = 0; bit_index < $bits(tile_nets_out_t); bit_index++) begin : gen_spread
        assign carried_outputs_east[tile][bit_index] = carried_inputs_east[tile][bit_index / 2];
      end
    end else begin : gen_carrier
      localparam int CARRIED = tile_carried(tile);
      assign carried_inputs_west[tile] = top_nets_in[CARRIED];
      assign carried_outputs_east[tile] = pin_nets_out[CARRIED];
    end
  end

  // Slow tiles
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    slow_tile u_slow_tile (
      .clk                    (clk_root),
      .rst_n                  (feed_rst_n[tile]),
      .scan_en                (feed_scan_en[tile]),
      .scan_in                (scan_in[4*tile+4 +: 4]),
      .scan_out               (scan_out[4*tile+4 +: 4]),
      .wr_valid               (pin_nets_in[tile].wr_valid),
      .wr_src1_valid          (pin_nets_in[tile].wr_src1_valid),
      .wr_src1_tag            (pin_nets_in[tile].wr_src1_tag),
      .wr_src1_ready          (pin_nets_in[tile].wr_src1_ready),
      .wr_src2_valid          (pin_nets_in[tile].wr_src2_valid),
      .wr_src2_tag            (pin_nets_in[tile].wr_src2_tag),
      .wr_src2_ready          (pin_nets_in[tile].wr_src2_ready),
      .wr_dst_valid           (pin_nets_in[tile].wr_dst_valid),
      .wr_dst_tag             (pin_nets_in[tile].wr_dst_tag),
      .wr_class               (pin_nets_in[tile].wr_class),
      .wr_age                 (pin_nets_in[tile].wr_age),
      .wr_payload             (pin_nets_in[tile].wr_payload),
      .wk_valid               (feed_wk_valid[WAKE_W*tile +: WAKE_W]),
      .wk_tag                 (feed_wk_tag[WAKE_W*TAG_W*tile +: WAKE_W*TAG_W]),
      .fl_valid               (feed_fl_valid[tile]),
      .fl_age                 (feed_fl_age[AGE_W*tile +: AGE_W]),
      .gr_valid               (pin_nets_in[tile].gr_valid),
      .gr_accept              (pin_nets_in[tile].gr_accept),
      .rst_n_out              (row_rst_n[tile]),
      .scan_en_out            (row_scan_en[tile]),
      .wk_valid_out           (row_wk_valid[WAKE_W*tile +: WAKE_W]),
      .wk_tag_out             (row_wk_tag[WAKE_W*TAG_W*tile +: WAKE_W*TAG_W]),
      .fl_valid_out           (row_fl_valid[tile]),
      .fl_age_out             (row_fl_age[AGE_W*tile +: AGE_W]),
      .cd_valid               (pin_nets_out[tile].cd_valid),
      .cd_src1_tag            (pin_nets_out[tile].cd_src1_tag),
      .cd_src2_tag            (pin_nets_out[tile].cd_src2_tag),
      .cd_dst_valid           (pin_nets_out[tile].cd_dst_valid),
      .cd_dst_tag             (pin_nets_out[tile].cd_dst_tag),
      .cd_class               (pin_nets_out[tile].cd_class),
      .cd_age                 (pin_nets_out[tile].cd_age),
      .cd_payload             (pin_nets_out[tile].cd_payload),
      .cr_free                (pin_nets_out[tile].cr_free),
      .next_wr_valid          (carried_inputs_west[tile].wr_valid),
      .next_wr_src1_valid     (carried_inputs_west[tile].wr_src1_valid),
      .next_wr_src1_tag       (carried_inputs_west[tile].wr_src1_tag),
      .next_wr_src1_ready     (carried_inputs_west[tile].wr_src1_ready),
      .next_wr_src2_valid     (carried_inputs_west[tile].wr_src2_valid),
      .next_wr_src2_tag       (carried_inputs_west[tile].wr_src2_tag),
      .next_wr_src2_ready     (carried_inputs_west[tile].wr_src2_ready),
      .next_wr_dst_valid      (carried_inputs_west[tile].wr_dst_valid),
      .next_wr_dst_tag        (carried_inputs_west[tile].wr_dst_tag),
      .next_wr_class          (carried_inputs_west[tile].wr_class),
      .next_wr_age            (carried_inputs_west[tile].wr_age),
      .next_wr_payload        (carried_inputs_west[tile].wr_payload),
      .next_gr_valid          (carried_inputs_west[tile].gr_valid),
      .next_gr_accept         (carried_inputs_west[tile].gr_accept),
      .next_wr_valid_out      (carried_inputs_east[tile].wr_valid),
      .next_wr_src1_valid_out (carried_inputs_east[tile].wr_src1_valid),
      .next_wr_src1_tag_out   (carried_inputs_east[tile].wr_src1_tag),
      .next_wr_src1_ready_out (carried_inputs_east[tile].wr_src1_ready),
      .next_wr_src2_valid_out (carried_inputs_east[tile].wr_src2_valid),
      .next_wr_src2_tag_out   (carried_inputs_east[tile].wr_src2_tag),
      .next_wr_src2_ready_out (carried_inputs_east[tile].wr_src2_ready),
      .next_wr_dst_valid_out  (carried_inputs_east[tile].wr_dst_valid),
      .next_wr_dst_tag_out    (carried_inputs_east[tile].wr_dst_tag),
      .next_wr_class_out      (carried_inputs_east[tile].wr_class),
      .next_wr_age_out        (carried_inputs_east[tile].wr_age),
      .next_wr_payload_out    (carried_inputs_east[tile].wr_payload),
      .next_gr_valid_out      (carried_inputs_east[tile].gr_valid),
      .next_gr_accept_out     (carried_inputs_east[tile].gr_accept),
      .next_cd_valid          (carried_outputs_east[tile].cd_valid),
      .next_cd_src1_tag       (carried_outputs_east[tile].cd_src1_tag),
      .next_cd_src2_tag       (carried_outputs_east[tile].cd_src2_tag),
      .next_cd_dst_valid      (carried_outputs_east[tile].cd_dst_valid),
      .next_cd_dst_tag        (carried_outputs_east[tile].cd_dst_tag),
      .next_cd_class          (carried_outputs_east[tile].cd_class),
      .next_cd_age            (carried_outputs_east[tile].cd_age),
      .next_cd_payload        (carried_outputs_east[tile].cd_payload),
      .next_cr_free           (carried_outputs_east[tile].cr_free),
      .next_cd_valid_out      (carried_outputs_west[tile].cd_valid),
      .next_cd_src1_tag_out   (carried_outputs_west[tile].cd_src1_tag),
      .next_cd_src2_tag_out   (carried_outputs_west[tile].cd_src2_tag),
      .next_cd_dst_valid_out  (carried_outputs_west[tile].cd_dst_valid),
      .next_cd_dst_tag_out    (carried_outputs_west[tile].cd_dst_tag),
      .next_cd_class_out      (carried_outputs_west[tile].cd_class),
      .next_cd_age_out        (carried_outputs_west[tile].cd_age),
      .next_cd_payload_out    (carried_outputs_west[tile].cd_payload),
      .next_cr_free_out       (carried_outputs_west[tile].cr_free)
    );
  end

  // Checks

  // A carried tile sees its own nets, bit for bit
  // The case equality lets a four-state run pass an unknown value through a
  // feedthrough before the first reset.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_carry_check
    if (tile_feed(tile) >= 0) begin : gen_carried
      assert property (@(posedge clk_root) pin_nets_in[tile] === top_nets_in[tile]);
      assert property (@(posedge clk_root) top_nets_out[tile] === pin_nets_out[tile]);
    end
  end

endmodule
