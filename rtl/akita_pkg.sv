// Akita-IQ parameters

package akita_pkg;

  localparam int TAG_W = 8;
  localparam int AGE_W = 9;
  localparam int PAYLOAD_W = 64;
  localparam int CLASS_W = 2;
  localparam int DISPATCH_W = 4;
  localparam int ISSUE_W = 6;
  localparam int RETURN_W = 2;
  localparam int WAKE_W = ISSUE_W + RETURN_W;
  localparam int TILES = 8;
  localparam int FAST_ENTRIES = 8;
  localparam int REGS = 1 << TAG_W;

  // Arms of the L
  // The tiles of one arm share one copy of the wakeup, flush and reset
  // registers, so that each of these buses runs once along the arm. The first
  // and last tiles stand in the short arm beside the top, the others in the
  // long arm.
  localparam int ARMS = 2;

  function automatic int tile_arm(input int tile);
    tile_arm = (tile == 0 || tile == TILES - 1) ? 0 : 1;
  endfunction

  // Rows of the long arm
  // The shared inputs reach the first tile of each row from the top and pass
  // from tile to tile along the row through each tile's forwarded copies.
  // The tile before a tile in its row also carries that tile's per-tile nets
  // through its feedthroughs. The function gives the tile that feeds a tile,
  // or -1 for the top.
  localparam int ROW_TILES = 3;

  function automatic int tile_feed(input int tile);
    if (tile_arm(tile) == 0 || (tile - 1) % ROW_TILES == 0) begin
      tile_feed = -1;
    end else begin
      tile_feed = tile - 1;
    end
  endfunction

  // The tile whose per-tile nets a tile carries, or -1 for none
  function automatic int tile_carried(input int tile);
    tile_carried = -1;
    if (tile + 1 < TILES) begin
      if (tile_feed(tile + 1) == tile) begin
        tile_carried = tile + 1;
      end
    end
  endfunction

  // Per-tile nets
  // The inputs that the top drives for one tile alone, and the outputs that it
  // receives from one tile alone, in the order of the tile's ports.
  typedef struct packed {
    logic                   wr_valid;
    logic                   wr_src1_valid;
    logic [TAG_W-1:0]       wr_src1_tag;
    logic                   wr_src1_ready;
    logic                   wr_src2_valid;
    logic [TAG_W-1:0]       wr_src2_tag;
    logic                   wr_src2_ready;
    logic                   wr_dst_valid;
    logic [TAG_W-1:0]       wr_dst_tag;
    logic [CLASS_W-1:0]     wr_class;
    logic [AGE_W-1:0]       wr_age;
    logic [PAYLOAD_W-1:0]   wr_payload;
    logic                   gr_valid;
    logic [1:0]             gr_accept;
  } tile_nets_in_t;

  typedef struct packed {
    logic [1:0]             cd_valid;
    logic [2*TAG_W-1:0]     cd_src1_tag;
    logic [2*TAG_W-1:0]     cd_src2_tag;
    logic [1:0]             cd_dst_valid;
    logic [2*TAG_W-1:0]     cd_dst_tag;
    logic [2*CLASS_W-1:0]   cd_class;
    logic [2*AGE_W-1:0]     cd_age;
    logic [2*PAYLOAD_W-1:0] cd_payload;
    logic [4:0]             cr_free;
  } tile_nets_out_t;

  // port classes
  localparam logic [CLASS_W-1:0] CLASS_ALU = 2'd0;
  localparam logic [CLASS_W-1:0] CLASS_BRANCH = 2'd1;
  localparam logic [CLASS_W-1:0] CLASS_MULDIV = 2'd2;
  localparam logic [CLASS_W-1:0] CLASS_MEM = 2'd3;

  // configuration registers
  localparam logic [1:0] CFG_THROTTLE = 2'd0;
  localparam logic [1:0] CFG_PORT_ENABLE = 2'd1;
  localparam logic [1:0] CFG_THRESHOLD = 2'd2;
  localparam logic [1:0] CFG_TILE_ENABLE = 2'd3;
  localparam logic [2:0] THROTTLE_RESET = 3'd6;
  localparam logic [5:0] PORT_ENABLE_RESET = 6'b111111;
  localparam logic [3:0] THRESHOLD_RESET = 4'd8;
  localparam logic [TILES-1:0] TILE_ENABLE_RESET = '1;

  // Ages compare modulo the wrap bit, which is exact while the window holds
  // fewer than 256 micro-ops.
  function automatic logic age_older(input logic [AGE_W-1:0] a, input logic [AGE_W-1:0] b);
    logic same_wrap;
    same_wrap = a[AGE_W-1] == b[AGE_W-1];
    age_older = same_wrap ? (a[AGE_W-2:0] < b[AGE_W-2:0]) : (a[AGE_W-2:0] > b[AGE_W-2:0]);
  endfunction

  // at or younger than a flush age
  function automatic logic age_flushed(input logic [AGE_W-1:0] age, input logic [AGE_W-1:0] flush_age);
    age_flushed = !age_older(age, flush_age);
  endfunction

endpackage
