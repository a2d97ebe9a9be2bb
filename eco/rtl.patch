--- a/rtl/akita_iq.sv
+++ b/rtl/akita_iq.sv
@@ -64,6 +64,9 @@
   logic [2:0]                           throttle;
   logic [ISSUE_W-1:0]                   port_enable;
   logic [3:0]                           steer_threshold;
+  logic [TILES-1:0]                     tile_enable;
+  logic                                 enables_pending;
+  logic                                 enables_idle;
 
   // ready table and wakeup
   logic [DISPATCH_W-1:0]                clear_valid;
@@ -161,9 +164,12 @@
     .rst             (rst),
     .cfg_write       (cfg_write),
     .cfg_data        (cfg_data),
+    .enables_idle    (enables_idle),
     .throttle        (throttle),
     .port_enable     (port_enable),
-    .steer_threshold (steer_threshold)
+    .steer_threshold (steer_threshold),
+    .tile_enable     (tile_enable),
+    .enables_pending (enables_pending)
   );
 
   // Ready table
@@ -201,6 +207,8 @@
     .wake_tag         (wake_tag),
     .read_ready       (read_ready),
     .steer_threshold  (steer_threshold),
+    .tile_enable      (tile_enable),
+    .enables_pending  (enables_pending),
     .fq_count         (fq_count),
     .flush_filter     (flush_filter),
     .flush_filter_age (flush_filter_age),
@@ -210,6 +218,7 @@
     .gr_valid         (gr_valid),
     .gr_accept        (gr_accept),
     .disp_ready       (disp_ready),
+    .enables_idle     (enables_idle),
     .read_tag         (read_tag),
     .clear_valid      (clear_valid),
     .clear_tag        (clear_tag),
--- a/rtl/akita_pkg.sv
+++ b/rtl/akita_pkg.sv
@@ -93,9 +93,11 @@
   localparam logic [1:0] CFG_THROTTLE = 2'd0;
   localparam logic [1:0] CFG_PORT_ENABLE = 2'd1;
   localparam logic [1:0] CFG_THRESHOLD = 2'd2;
+  localparam logic [1:0] CFG_TILE_ENABLE = 2'd3;
   localparam logic [2:0] THROTTLE_RESET = 3'd6;
   localparam logic [5:0] PORT_ENABLE_RESET = 6'b111111;
   localparam logic [3:0] THRESHOLD_RESET = 4'd8;
+  localparam logic [TILES-1:0] TILE_ENABLE_RESET = '1;
 
   // Ages compare modulo the wrap bit, which is exact while the window holds
   // fewer than 256 micro-ops.
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -6,13 +6,16 @@
   input  logic                     clk,
   input  logic                     rst,
   input  logic [DISPATCH_W-1:0]    cfg_write,
-  // Bits 7:2 and 15:14 of each packet carry nothing
+  input  logic                     enables_idle,
+  // Bits 7:2 of each packet carry nothing
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [DISPATCH_W*16-1:0] cfg_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [2:0]               throttle,
   output logic [ISSUE_W-1:0]       port_enable,
-  output logic [3:0]               steer_threshold
+  output logic [3:0]               steer_threshold,
+  output logic [TILES-1:0]         tile_enable,
+  output logic                     enables_pending
 );
 
   logic       throttle_write;
@@ -23,6 +26,9 @@
   logic [3:0] threshold_value;
   logic       threshold_pending;
   logic [3:0] threshold_pending_value;
+  logic             tile_enable_write;
+  logic [TILES-1:0] tile_enable_value;
+  logic [TILES-1:0] enables_pending_value;
 
   // Decode packets
   // Later slots overwrite earlier ones, so the highest legal slot wins.
@@ -33,11 +39,20 @@
     enable_value = port_enable;
     threshold_write = 1'b0;
     threshold_value = steer_threshold;
+    tile_enable_write = 1'b0;
+    tile_enable_value = tile_enable;
     for (int slot = 0; slot < DISPATCH_W; slot++) begin
       logic [1:0] register_select;
       logic [5:0] value;
+      logic [TILES-1:0] enables;
+      logic [3:0] enabled_tiles;
       register_select = cfg_data[16*slot +: 2];
       value = cfg_data[16*slot+8 +: 6];
+      enables = cfg_data[16*slot+8 +: TILES];
+      enabled_tiles = 4'd0;
+      for (int tile = 0; tile < TILES; tile++) begin
+        enabled_tiles = enabled_tiles + {3'd0, enables[tile]};
+      end
       if (cfg_write[slot] && register_select == CFG_THROTTLE && value[2:0] != 3'd0 && value[2:0] != 3'd7) begin
         throttle_write = 1'b1;
         throttle_value = value[2:0];
@@ -50,6 +65,10 @@
         threshold_write = 1'b1;
         threshold_value = value[3:0];
       end
+      if (cfg_write[slot] && register_select == CFG_TILE_ENABLE && enabled_tiles >= 4'd4) begin
+        tile_enable_write = 1'b1;
+        tile_enable_value = enables;
+      end
     end
   end
 
@@ -89,4 +108,29 @@
     end
   end
 
+  // Hold tile enables until dispatch is idle
+  // A legal write waits at the end of D1 and holds disp_ready low. The new
+  // enables load at the end of the first cycle with no group in D1 and none
+  // accepted, so that every group counted with the old enables is steered
+  // with them.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      enables_pending <= 1'b0;
+      tile_enable <= TILE_ENABLE_RESET;
+    end else begin
+      if (tile_enable_write) begin
+        enables_pending <= 1'b1;
+      end else if (enables_pending && enables_idle) begin
+        enables_pending <= 1'b0;
+        tile_enable <= enables_pending_value;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (tile_enable_write) begin
+      enables_pending_value <= tile_enable_value;
+    end
+  end
+
 endmodule
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -24,6 +24,8 @@
   input  logic [WAKE_W*TAG_W-1:0]           wake_tag,
   input  logic [2*DISPATCH_W-1:0]           read_ready,
   input  logic [3:0]                        steer_threshold,
+  input  logic [TILES-1:0]                  tile_enable,
+  input  logic                              enables_pending,
   input  logic [3:0]                        fq_count,
   input  logic                              flush_filter,
   input  logic [AGE_W-1:0]                  flush_filter_age,
@@ -33,6 +35,7 @@
   input  logic [TILES-1:0]                  gr_valid,
   input  logic [2*TILES-1:0]                gr_accept,
   output logic                              disp_ready,
+  output logic                              enables_idle,
   output logic [2*DISPATCH_W*TAG_W-1:0]     read_tag,
   output logic [DISPATCH_W-1:0]             clear_valid,
   output logic [DISPATCH_W*TAG_W-1:0]       clear_tag,
@@ -157,6 +160,7 @@
   logic [TILES-1:0][1:0]                             grant_now;
   logic [TILES-1:0][1:0]                             last_change;
   logic [TILES-1:0][DISPATCH_W-1:0]                  room;
+  logic [TILES-1:0][DISPATCH_W-1:0]                  room_enabled;
   logic [TILES-1:0]                                  tile_open;
   logic [TILES-1:0][DISPATCH_W:0]                    tile_rank;
   logic [TILES-1:0][DISPATCH_W-1:0]                  tile_slot;
@@ -409,16 +413,23 @@
       level = grant_now[tile][0] ? {level[DISPATCH_W+7:0], 1'b1} : level;
       level = grant_now[tile][1] ? {level[DISPATCH_W+7:0], 1'b1} : level;
       room[tile] = level[DISPATCH_W+8:9];
-      tile_open[tile] = room[tile][0];
+    end
+  end
+
+  // Give disabled tiles no room
+  always_comb begin
+    for (int tile = 0; tile < TILES; tile++) begin
+      room_enabled[tile] = room[tile] & {DISPATCH_W{tile_enable[tile]}};
+      tile_open[tile] = room_enabled[tile][0];
     end
   end
 
   // Rank tiles by room
   // Ties go in rotation order from the pointer, so that tiles with four or
-  // more free entries take turns and level tiles fill evenly. Full tiles
-  // rank last and are never reached, because the credit rule leaves four
-  // tiles with a free entry for every group in D2. Only ranks 0 to 3 are
-  // used.
+  // more free entries take turns and level tiles fill evenly. Full and
+  // disabled tiles rank last and are never reached, because the credit rule
+  // leaves four tiles with a free entry for every group in D2. Only ranks 0
+  // to 3 are used.
   always_comb begin
     for (int tile = 0; tile < TILES; tile++) begin
       logic [TILES-1:0] ahead;
@@ -427,8 +438,8 @@
         logic more;
         logic same;
         logic sooner;
-        more = |(room[other] & ~room[tile]);
-        same = room[other] == room[tile];
+        more = |(room_enabled[other] & ~room_enabled[tile]);
+        same = room_enabled[other] == room_enabled[tile];
         sooner = 3'(other) - rotation < 3'(tile) - rotation;
         ahead[other] = more | (same & sooner);
       end
@@ -579,7 +590,7 @@
   always_comb begin
     for (int step = 0; step < DISPATCH_W; step++) begin
       for (int tile = 0; tile < TILES; tile++) begin
-        credit_more[step][tile] = room[tile][step];
+        credit_more[step][tile] = room_enabled[tile][step];
       end
     end
   end
@@ -621,9 +632,12 @@
   // it low until the tiles have cleared and their free counts are registered.
   always_ff @(posedge clk) begin
     rst_delay <= {rst_delay[0], rst};
-    disp_ready <= rst_n & ~rst & ~(|rst_delay) & ~flush_hold_next & credit_ok;
+    disp_ready <= rst_n & ~rst & ~(|rst_delay) & ~flush_hold_next & ~enables_pending & credit_ok;
   end
 
+  // New tile enables wait for an empty D1 and no acceptance
+  assign enables_idle = ~d1_group & ~disp_ready;
+
   // Checks
   // An unknown state before the first reset is not judged.
 
