diff -ruN a/tb/akita_iq_tb.sv b/tb/akita_iq_tb.sv
--- a/tb/akita_iq_tb.sv
+++ b/tb/akita_iq_tb.sv
@@ -105,7 +105,7 @@
   int flush_ignored_count;
   int stall_cycles;
   int offer_cycles;
-  int credit_floor;
+  int credit_kind;
   string credit_rule;
   int accept_history[16];
 
@@ -346,7 +346,7 @@
         accept_history[cycle & 15] = sb.accepted_count - count_before;
       end else begin
         stall_cycles++;
-        if (credit_floor > 0) sb.check_credit_stall(cycle, credit_floor, credit_rule);
+        if (credit_kind != CREDIT_NONE) sb.check_credit_stall(cycle, credit_kind == CREDIT_LEVEL, credit_rule);
       end
     end
 
@@ -585,9 +585,9 @@
 
     // Put a configuration packet with junk fields before a ready micro-op
     g = rn.begin_group();
-    rn.add_cfg(g, 0, CFG_NONE, 0);
+    rn.add_cfg(g, 0, CFG_TILES, 0);
     u[1] = op(g, 1, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
-    rn.add_cfg(g, 2, CFG_NONE, 255);
+    rn.add_cfg(g, 2, CFG_TILES, 255);
     u[3] = op(g, 3, ALU, pool(), 0, of(u[1]), 0, QUEUE_FAST);
     rn.push(g, cycle + 1);
     wait_quiet();
@@ -835,7 +835,7 @@
     credit_stalls = stall_cycles;
 
     // Fill the empty tiles with both loads held, so that most-free-first steering keeps them level
-    credit_floor = LEVEL_STALL_FLOOR;
+    credit_kind = CREDIT_LEVEL;
     credit_rule = "a level fill of the tiles";
     fill_until_stalled(500, stalled);
     level_held = sb.tile_held;
@@ -848,7 +848,7 @@
     first_held = waiting_on(first_anchor);
     three_free = 3 * TILE_ENTRIES - first_held;
     rn.half_anchor[0] = -1;
-    credit_floor = STALL_FLOOR;
+    credit_kind = CREDIT_ANY;
     credit_rule = "the credit rule";
     rn.accepted_log.delete();
     rn.log_accepted = 1;
@@ -925,7 +925,7 @@
     $display("test full_tiles: %0d micro-ops held at most, %0d of them in the tiles, %0d offer cycles stalled, %0d stalls of 12 cycles or more, longest %0d",
              most_live, sb.tile_held_most, credit_stalls, full_events, longest_low);
     if (credit_stalls == 0) sb.error("dispatch never stalled on the tiles");
-    credit_floor = 0;
+    credit_kind = CREDIT_NONE;
     drain(6000);
     four_tiles_case();
   endtask
@@ -1535,7 +1535,7 @@
     probe_rate(3);
     push_config(CFG_THROTTLE, 7);
     probe_rate(3);
-    push_config(CFG_NONE, 1);
+    push_config(CFG_TILES, 1);
     probe_rate(3);
     restore_config();
     push_config(CFG_ENABLES, 6'b111011);
@@ -1579,7 +1579,7 @@
     rn.add_cfg(g, 0, CFG_THROTTLE, 3);
     rn.add_cfg(g, 1, CFG_ENABLES, 6'b110111);
     rn.add_cfg(g, 2, CFG_THRESHOLD, 1);
-    rn.add_cfg(g, 3, CFG_NONE, 77);
+    rn.add_cfg(g, 3, CFG_TILES, 77);
     rn.push(g, cycle + 1);
     wait_accepted(g);
     probe_threshold(1);
@@ -2241,11 +2241,13 @@
     drain();
   endtask
 
+  `include "iq_tile_tests.svh"
+
   // run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 60000;
+    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = test_name.substr(0, 4) == "tile_" ? 25000 : 60000;
     verbose = $test$plusargs("trace");
     rng = new(seed);
     sb = new();
@@ -2258,7 +2260,7 @@
     reset_at = 0;
     reset_left = 0;
     reset_cycle = -1;
-    credit_floor = 0;
+    credit_kind = CREDIT_NONE;
     credit_rule = "";
     foreach (accept_history[i]) accept_history[i] = 0;
     flush_request = 0;
@@ -2308,6 +2310,13 @@
       "steering": test_steering();
       "random": test_random();
       "workload": test_workload();
+      "tile_write": test_tile_write();
+      "tile_illegal": test_tile_illegal();
+      "tile_disabled": test_tile_disabled();
+      "tile_flush_reset": test_tile_flush_reset();
+      "tile_after_reset": test_tile_after_reset();
+      "tile_workload": test_tile_workload();
+      "tile_random": test_tile_random();
       default: sb.error($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2319,6 +2328,8 @@
     $display("bench: %0d flushes (%0d ignored in reset), %0d groups withdrawn, %0d offer cycles stalled of %0d",
              flush_count, flush_ignored_count, rn.withdrawn_groups, stall_cycles, offer_cycles);
     $display("bench: %0d issue cycles checked against their uncontended value", sb.exact_checked);
+    $display("bench: %0d cycles with disp_ready due high by the credit rule, %0d legal tile-enables writes, %0d applied",
+             sb.open_checked, sb.tile_write_count, sb.tile_apply_count);
     $display("FIGURE cycles %0d", cycle);
     if (sb.errors == 0) $display("BENCH PASS");
     else begin
diff -ruN a/tb/akita_tb_pkg.sv b/tb/akita_tb_pkg.sv
--- a/tb/akita_tb_pkg.sv
+++ b/tb/akita_tb_pkg.sv
@@ -16,12 +16,10 @@
   // A group is steered by A + 3, so at most four groups wait unsteered and k is at most five
   localparam int CREDIT_K_MAX = 5;
 
-  // least micro-ops held at a stall, with at most three tiles keeping k free entries and fewer than k free in the
-  // other five together
-  localparam int STALL_FLOOR = TILE_TOTAL - 3 * TILE_ENTRIES - (CREDIT_K_MAX - 1);
-
-  // least micro-ops held at the first stall of a level fill, with fewer than 4k free entries in all
-  localparam int LEVEL_STALL_FLOOR = TILE_TOTAL + 1 - 4 * CREDIT_K_MAX;
+  // stall rules checked when a group waits
+  localparam int CREDIT_NONE = 0;
+  localparam int CREDIT_ANY = 1;
+  localparam int CREDIT_LEVEL = 2;
 
   // port classes
   localparam int ALU = 0;
@@ -43,7 +41,8 @@
   localparam int CFG_THROTTLE = 0;
   localparam int CFG_ENABLES = 1;
   localparam int CFG_THRESHOLD = 2;
-  localparam int CFG_NONE = 3;
+  localparam int CFG_TILES = 3;
+  localparam int ALL_TILES = 255;
 
   // tag states
   localparam int TAG_FREE = 0;
@@ -82,6 +81,7 @@
     bit starved;
     int steer;
     bit tile_counted;
+    int tile_set;
   } uop_t;
 
   typedef struct {
@@ -149,10 +149,22 @@
       CFG_THROTTLE: return value >= 1 && value <= 6;
       CFG_ENABLES: return value < 64 && ((value >> 2) & 1) == 1 && (value & 3) != 0 && (value & 48) != 0;
       CFG_THRESHOLD: return value <= 8;
+      CFG_TILES: return value < 256 && popcount8(value) >= 4;
       default: return 0;
     endcase
   endfunction
 
+  // Least micro-ops held at a stall, with at most three of the enabled tiles keeping k free entries and fewer than k
+  // free in the others together
+  function automatic int stall_floor(int tiles);
+    return (tiles - 3) * TILE_ENTRIES - (CREDIT_K_MAX - 1);
+  endfunction
+
+  // Least micro-ops held at the first stall of a level fill, with fewer than 4k free entries in the enabled tiles
+  function automatic int level_stall_floor(int tiles);
+    return tiles * TILE_ENTRIES + 1 - 4 * CREDIT_K_MAX;
+  endfunction
+
   `include "iq_random.svh"
   `include "iq_group.svh"
   `include "iq_scoreboard.svh"
diff -ruN a/tb/iq_rename.svh b/tb/iq_rename.svh
--- a/tb/iq_rename.svh
+++ b/tb/iq_rename.svh
@@ -30,6 +30,7 @@
   int group_percent;
   int full_percent;
   int cfg_percent;
+  int tile_cfg_percent;
   int illegal_percent;
   int weight[4];
   int intra_percent;
@@ -50,6 +51,7 @@
   localparam int MODE_SLOW = 3;
   localparam int MODE_STREAM = 4;
   localparam int MODE_FILLER = 5;
+  localparam int MODE_SLOW_STREAM = 6;
 
   function new(iq_scoreboard scoreboard, iq_random random);
     sb = scoreboard;
@@ -66,6 +68,7 @@
     group_percent = 70;
     full_percent = 60;
     cfg_percent = 0;
+    tile_cfg_percent = 0;
     illegal_percent = 30;
     weight[ALU] = 55;
     weight[BRANCH] = 12;
@@ -444,6 +447,7 @@
     int register_index;
     int value;
     register_index = rng.range(0, 3);
+    if (tile_cfg_percent > 0 && rng.chance(tile_cfg_percent)) register_index = CFG_TILES;
     if (rng.chance(illegal_percent)) begin
       case (register_index)
         CFG_THROTTLE: value = rng.chance(50) ? 0 : 7;
@@ -531,6 +535,16 @@
         if (workload_loads.size() > 4) void'(workload_loads.pop_front());
         push(g);
       end
+      MODE_SLOW_STREAM: begin
+        int load;
+
+        // One load and three tile consumers of it
+        if (!can_build(4)) return;
+        g = begin_group();
+        load = add_uop(g, 0, MEM, source_pool(), 0, source_none(), 0, 1, QUEUE_FAST);
+        for (int s = 1; s < 4; s++) void'(add_uop(g, s, ALU, source_of(load), 1, source_pool(), 0, 0, QUEUE_SLOW));
+        push(g);
+      end
       MODE_FILLER: begin
         int room;
         room = AGE_SPAN - age_distance(sb.oldest_age(), next_age);
diff -ruN a/tb/iq_scoreboard.svh b/tb/iq_scoreboard.svh
--- a/tb/iq_scoreboard.svh
+++ b/tb/iq_scoreboard.svh
@@ -27,12 +27,35 @@
   int pending_register[$];
   int pending_value[$];
 
-  // tile micro-ops known from the steering rule
+  // tile micro-ops known from the steering rule, also counted by the tile enables they were steered with
   int steer_queue[$];
   int tile_held;
   int tile_held_most;
+  int held_in_set[int];
   int issue_history[16];
 
+  // tile enables in force for the credit count and the steering, and a legal write that waits
+  int tile_enables;
+  bit tile_waiting;
+  int tile_wait_accept;
+  int tile_wait_value;
+  int tile_write_count;
+  int tile_apply_count;
+  int tile_apply_cycle;
+  int tile_apply_accept;
+  int tile_drop_count;
+
+  // history of the dispatch link for the credit rule
+  int accept_stamp[16];
+  int ready_stamp[16];
+  bit ready_value[16];
+  int room_stamp[16];
+  int room_used[16];
+  int room_tiles[16];
+  int flush_stamp[16];
+  int flush_removed[16];
+  int open_checked;
+
   // disp_ready expectations
   bit checking;
   int check_from;
@@ -61,6 +84,26 @@
     tile_held = 0;
     tile_held_most = 0;
     foreach (issue_history[i]) issue_history[i] = 0;
+    tile_enables = ALL_TILES;
+    tile_waiting = 0;
+    tile_wait_accept = -1;
+    tile_wait_value = ALL_TILES;
+    tile_write_count = 0;
+    tile_apply_count = 0;
+    tile_apply_cycle = -1;
+    tile_apply_accept = -1;
+    tile_drop_count = 0;
+    for (int i = 0; i < 16; i++) begin
+      accept_stamp[i] = -100;
+      ready_stamp[i] = -100;
+      ready_value[i] = 0;
+      room_stamp[i] = -100;
+      room_used[i] = 0;
+      room_tiles[i] = TILES;
+      flush_stamp[i] = -100;
+      flush_removed[i] = 0;
+    end
+    open_checked = 0;
     checking = 0;
     check_from = 0;
     low_until = -1;
@@ -120,6 +163,7 @@
     u.starved = 0;
     u.steer = STEER_UNKNOWN;
     u.tile_counted = 0;
+    u.tile_set = ALL_TILES;
     uops[u.uid] = u;
     return u.uid;
   endfunction
@@ -135,6 +179,7 @@
     for (int r = 0; r < 4; r++) new_value[r] = -1;
     last_age = -1;
     group.accepted = c;
+    accept_stamp[c & 15] = c;
     for (int s = 0; s < 4; s++) begin
       if (!group.valid[s]) continue;
       if (group.cfg[s]) begin
@@ -146,6 +191,7 @@
         continue;
       end
       uops[group.uid[s]].accepted = c;
+      uops[group.uid[s]].tile_set = tile_enables;
       order.push_back(group.uid[s]);
       steer_queue.push_back(group.uid[s]);
       live_count++;
@@ -164,6 +210,51 @@
       pending_value.push_back(new_value[CFG_ENABLES]);
     end
     if (new_value[CFG_THRESHOLD] >= 0) threshold = new_value[CFG_THRESHOLD];
+
+    // A second legal write before the first applies replaces the waiting value
+    if (new_value[CFG_TILES] >= 0) begin
+      if (!tile_waiting) tile_wait_accept = c;
+      tile_waiting = 1;
+      tile_wait_value = new_value[CFG_TILES];
+      tile_write_count++;
+    end
+  endfunction
+
+  // Miscount the enabled tiles on request, to show that the checks fire
+  function int enabled_tiles();
+    if (inject == 9) return popcount8(tile_enables) - 1;
+    return popcount8(tile_enables);
+  endfunction
+
+  function bit accepted_in(int c);
+    return accept_stamp[c & 15] == c;
+  endfunction
+
+  // Bound the credit that tiles give when used entries are placed to give the least
+  function int room_lower(int used, int tiles, int k);
+    int full;
+    int rest;
+    int lost;
+    full = used / TILE_ENTRIES;
+    if (full >= tiles) return 0;
+    rest = used - full * TILE_ENTRIES;
+    lost = rest - (TILE_ENTRIES - k);
+    if (lost < 0) lost = 0;
+    return (tiles - full) * k - lost;
+  endfunction
+
+  // Apply a waiting tile-enables write at the end of cycle c, its cycle E, and hold disp_ready through E + 1. On
+  // request the hold is taken to end one cycle early, to show that the checks fire.
+  function void apply_tiles(int c);
+    tile_enables = tile_wait_value;
+    tile_waiting = 0;
+    tile_apply_count++;
+    tile_apply_cycle = c;
+    tile_apply_accept = tile_wait_accept;
+    if (c + 1 - (inject == 10) > low_until) begin
+      low_until = c + 1 - (inject == 10);
+      low_reason = $sformatf("tile-enables write accepted in cycle %0d, applied in %0d", tile_wait_accept, c);
+    end
   endfunction
 
   // Apply configuration changes that take effect in cycle c
@@ -179,14 +270,49 @@
 
   // Check disp_ready against the flush and reset windows
   function void check_ready(int c, logic ready);
+    int used;
+
+    // Keep what the credit rule of the next cycle reads. Flushed micro-ops stop waiting only in F + 4.
+    ready_stamp[c & 15] = c;
+    ready_value[c & 15] = ready !== 1'b0;
+    used = live_count;
+    for (int i = 1; i <= 3; i++) if (flush_stamp[(c - i) & 15] == c - i) used += flush_removed[(c - i) & 15];
+    room_stamp[c & 15] = c;
+    room_used[c & 15] = used;
+    room_tiles[c & 15] = enabled_tiles();
+
     if (!checking || c < check_from) return;
     if ($isunknown(ready)) begin
       error("disp_ready is unknown");
       return;
     end
+
+    // The write applies in the first cycle from A + 2 with disp_ready low and no group accepted the cycle before
+    if (tile_waiting && c >= tile_wait_accept + 2 && !ready && !accepted_in(c - 1)) apply_tiles(c);
+    if (tile_waiting && c >= tile_wait_accept + 3 && ready)
+      error($sformatf("disp_ready is high while the tile-enables write accepted in cycle %0d waits", tile_wait_accept));
+
     if (c <= low_until && ready) error($sformatf("disp_ready is high, must stay low through cycle %0d (%s)", low_until,
                                                  low_reason));
     if (c == high_at && !ready) error($sformatf("disp_ready is low, must rise in cycle %0d after the reset", high_at));
+    check_open(c, ready);
+  endfunction
+
+  // Check that disp_ready is high whenever the enabled tiles surely have room for k groups and nothing else holds it
+  function void check_open(int c, logic ready);
+    int t;
+    int k;
+    int room;
+    t = c - 1;
+    if (c <= low_until || (tile_waiting && c >= tile_wait_accept + 3)) return;
+    if (room_stamp[t & 15] != t || ready_stamp[t & 15] != t) return;
+    k = accepted_in(t - 2) + accepted_in(t - 1) + ready_value[t & 15] + 1;
+    room = room_lower(room_used[t & 15], room_tiles[t & 15], k);
+    if (room < 4 * k) return;
+    open_checked++;
+    if (!ready)
+      error($sformatf("disp_ready is low, but in cycle %0d the %0d enabled tiles had room for k = %0d groups with at most %0d micro-ops held",
+                      t, room_tiles[t & 15], k, room_used[t & 15]));
   endfunction
 
   // Tell whether a source counts as ready for the steering of its group
@@ -224,12 +350,30 @@
       if (uops[uid].steer == STEER_TILE && uops[uid].issued < 0) begin
         uops[uid].tile_counted = 1;
         tile_held++;
+        if (!held_in_set.exists(uops[uid].tile_set)) held_in_set[uops[uid].tile_set] = 0;
+        held_in_set[uops[uid].tile_set]++;
       end
     end
     if (tile_held > tile_held_most) tile_held_most = tile_held;
-    if (tile_held > TILE_TOTAL)
-      error($sformatf("%0d micro-ops that the steering rule sends to the tiles are held, the tiles have %0d entries",
-                      tile_held, TILE_TOTAL));
+    check_tile_room();
+  endfunction
+
+  // Micro-ops steered with enables inside a set of tiles can only be held by those tiles
+  function void check_tile_room();
+    int sets[$];
+    foreach (held_in_set[key]) if (held_in_set[key] > 0) sets.push_back(key);
+    sets.push_back(tile_enables);
+    foreach (sets[i]) begin
+      int held;
+      int room;
+      held = 0;
+      foreach (held_in_set[key]) if ((key & ~sets[i] & ALL_TILES) == 0) held += held_in_set[key];
+      room = TILE_ENTRIES * popcount8(sets[i]);
+      if (inject == 9 && sets[i] == tile_enables) room -= TILE_ENTRIES;
+      if (held > room)
+        error($sformatf("%0d micro-ops that the steering rule sends to tiles %b are held, those tiles have %0d entries",
+                        held, 8'(sets[i]), room));
+    end
   endfunction
 
   // Drop a micro-op from the tile count when it leaves the block
@@ -237,6 +381,7 @@
     if (!uops[uid].tile_counted) return;
     uops[uid].tile_counted = 0;
     tile_held--;
+    held_in_set[uops[uid].tile_set]--;
   endfunction
 
   // Sum the issues of the last n cycles up to c
@@ -248,8 +393,11 @@
   endfunction
 
   // Check that a group waits on the tile credits only while the tiles are nearly full
-  function void check_credit_stall(int c, int floor, string rule);
+  function void check_credit_stall(int c, bit level, string rule);
     int held;
+    int floor;
+    if (c <= low_until || tile_waiting) return;
+    floor = level ? level_stall_floor(enabled_tiles()) : stall_floor(enabled_tiles());
     held = live_count + recent_issues(c, 10);
     if (inject == 6) held = held / 2;
     if (held < floor)
@@ -479,6 +627,8 @@
   function void flush(int c, int flush_age);
     int keep[$];
     last_flushed.delete();
+    if (flush_stamp[c & 15] != c) flush_removed[c & 15] = 0;
+    flush_stamp[c & 15] = c;
     foreach (order[i]) begin
       int uid;
       uid = order[i];
@@ -486,7 +636,10 @@
         uops[uid].flushed = c;
         flushed_count++;
         tile_leave(uid);
-        if (uops[uid].issued < 0) live_count--;
+        if (uops[uid].issued < 0) begin
+          live_count--;
+          flush_removed[c & 15]++;
+        end
         last_flushed.push_back(uid);
       end else begin
         keep.push_back(uid);
@@ -530,6 +683,11 @@
       pending_value = keep_value;
     end
 
+    // Drop a waiting tile-enables write and enable every tile
+    if (tile_waiting) tile_drop_count++;
+    tile_waiting = 0;
+    tile_enables = ALL_TILES;
+
     // Return to the reset values from R + 2, or keep the old ones on request to show that the checks fire
     if (inject != 7) begin
       pending_cycle.push_back(c + 2);
diff -ruN a/tb/iq_tile_tests.svh b/tb/iq_tile_tests.svh
--- a/tb/iq_tile_tests.svh
+++ b/tb/iq_tile_tests.svh
@@ -0,0 +1,648 @@
+// Tile-enable tests
+
+  // Load latency of the slow-heavy workload, chosen so that eight tiles keep up and four cannot
+  localparam int SLOW_STREAM_LATENCY = 40;
+
+  // shorthands for the tile tests
+  function automatic int slow_op(iq_group g, int s, int load);
+    return rn.add_uop(g, s, ALU, of(load), 1, none(), 0, 0, QUEUE_SLOW);
+  endfunction
+
+  function automatic iq_group fast_group();
+    iq_group g;
+    g = rn.begin_group();
+    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+    return g;
+  endfunction
+
+  function automatic iq_group slow_group(int load);
+    iq_group g;
+    g = rn.begin_group();
+    for (int s = 0; s < 4; s++) void'(slow_op(g, s, load));
+    return g;
+  endfunction
+
+  // Leave the queue open for a group that can be accepted after its load returns
+  function automatic void queue_unknown(iq_group g);
+    for (int s = 0; s < 4; s++) if (g.valid[s] && !g.cfg[s]) sb.uops[g.uid[s]].queue = QUEUE_UNKNOWN;
+  endfunction
+
+  // Put a tile-enables write in slot 0 and ready ALU micro-ops in the other slots
+  function automatic iq_group write_group(int value, bit with_uops);
+    iq_group g;
+    g = rn.begin_group();
+    rn.add_cfg(g, 0, CFG_TILES, value);
+    if (with_uops) for (int s = 1; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+    return g;
+  endfunction
+
+  task automatic hold_one(output int load);
+    iq_group g;
+    g = rn.begin_group();
+    load = held_load(g, 0);
+    rn.push(g, cycle + 1);
+    wait_issued(load);
+  endtask
+
+  task automatic fill_tiles(int load, int groups);
+    iq_group g;
+    for (int n = 0; n < groups; n++) begin
+      g = slow_group(load);
+      rn.push(g, cycle + 1);
+    end
+    wait_accepted(g);
+    wait_cycles(6);
+  endtask
+
+  // Write the tile enables alone and wait until a legal value applies
+  task automatic write_tiles(int value);
+    iq_group g;
+    g = write_group(value, 0);
+    rn.push(g, cycle + 1);
+    wait_accepted(g);
+    while (sb.tile_waiting) @(posedge clk);
+    wait_cycles(2);
+  endtask
+
+  // Wait for a group due by a given cycle, so that a group held too long fails its own check
+  task automatic wait_accepted_by(iq_group g, int limit);
+    while (g.accepted < 0 && cycle < limit) @(posedge clk);
+  endtask
+
+  // Flush in cycle c, which must still lie ahead
+  task automatic flush_at(int c, int age);
+    if (cycle >= c - 1) sb.error($sformatf("testbench setup: flush planned for cycle %0d in cycle %0d", c, cycle));
+    while (cycle < c - 1) @(posedge clk);
+    request_flush(age);
+    if (flush_cycle != c) sb.error($sformatf("testbench setup: flush in cycle %0d, planned %0d", flush_cycle, c));
+  endtask
+
+  function automatic void expect_accepted(iq_group g, int planned, string what);
+    if (g.accepted != planned)
+      sb.error($sformatf("%s accepted in cycle %0d, expected %0d", what, g.accepted, planned));
+  endfunction
+
+  function automatic void expect_applied(int a, int e, string what);
+    if (sb.tile_apply_accept != a || sb.tile_apply_cycle != e)
+      sb.error($sformatf("%s: the write accepted in %0d applied in cycle E = %0d, expected the write of %0d in %0d",
+                         what, sb.tile_apply_accept, sb.tile_apply_cycle, a, e));
+  endfunction
+
+  // Fill empty tiles behind one held load and check that exactly the room of the enabled tiles is taken. A level
+  // fill leaves fewer than four tiles with room, which is none when the room is a multiple of four.
+  task automatic capacity_probe(int room, string what);
+    iq_group groups[$];
+    int load;
+    int count;
+    int taken;
+    int limit;
+    count = room / 4;
+    hold_one(load);
+    for (int n = 0; n <= count; n++) begin
+      groups.push_back(slow_group(load));
+      rn.push(groups[n], cycle + 1);
+    end
+    queue_unknown(groups[count]);
+    limit = cycle + count + 60;
+    while (groups[count - 1].accepted < 0 && cycle < limit) @(posedge clk);
+    wait_cycles(30);
+    taken = 0;
+    foreach (groups[i]) if (groups[i].accepted >= 0) taken += 4;
+    $display("test %s: %0d tile micro-ops taken before dispatch stopped, %0d expected (%s)", test_name, taken, room,
+             what);
+    if (taken != room || disp_ready !== 1'b0)
+      sb.error($sformatf("%0d tile micro-ops taken and disp_ready %b with the tiles full, expected %0d (%s)", taken,
+                         disp_ready, room, what));
+    void'(lu.schedule(load, cycle + 1));
+    foreach (groups[i]) for (int s = 0; s < 4; s++) wait_issued(groups[i].uid[s]);
+    wait_cycles(4);
+  endtask
+
+  // Run 1: writes in a stream of groups
+  // Write in cycle A amid ready groups, with groups in A + 1 and A + 2 as follow gives (bit 0 and bit 1), tile
+  // micro-ops among them, and check E and the first group after the wait
+  task automatic stream_case(int value, int follow, int e_offset);
+    iq_group pre[3];
+    iq_group written;
+    iq_group follower[2];
+    iq_group post[3];
+    int load;
+    int base;
+    int a;
+    int e;
+    hold_one(load);
+    base = cycle + 2;
+    for (int i = 0; i < 3; i++) begin
+      pre[i] = fast_group();
+      rn.push(pre[i], base + i);
+    end
+    a = base + 3;
+    written = write_group(value, 1);
+    rn.push(written, a);
+    for (int i = 0; i < 2; i++) begin
+      follower[i] = null;
+      if (!((follow >> i) & 1)) continue;
+      follower[i] = rn.begin_group();
+      for (int s = 0; s < 4; s++)
+        if (s < 2 + 2 * (1 - i)) void'(slow_op(follower[i], s, load));
+        else void'(op(follower[i], s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+      rn.push(follower[i], a + 1 + i);
+    end
+    for (int i = 0; i < 3; i++) begin
+      post[i] = fast_group();
+      rn.push(post[i], a + 3);
+    end
+    wait_accepted_by(post[2], a + 12);
+    e = a + e_offset;
+    $display("test tile_write: write of %b accepted in %0d, groups after it %0b, E = %0d, next group in %0d", 8'(value),
+             written.accepted, 2'(follow), sb.tile_apply_cycle, post[0].accepted);
+    for (int i = 0; i < 3; i++) expect_accepted(pre[i], base + i, "group before the write");
+    expect_accepted(written, a, "write group");
+    for (int i = 0; i < 2; i++) if (follower[i] != null) expect_accepted(follower[i], a + 1 + i, "group after the write");
+    expect_applied(a, e, "stream");
+    for (int i = 0; i < 3; i++) expect_accepted(post[i], e + 2 + i, "group behind the wait");
+    void'(lu.schedule(load, cycle + 1));
+    wait_quiet();
+  endtask
+
+  task automatic test_tile_write();
+    int disable_values[4] = '{8'h0F, 8'hF0, 8'h3C, 8'hC3};
+    int follows[4] = '{3, 1, 2, 0};
+    int offsets[4] = '{4, 3, 4, 3};
+    iq_group written;
+    iq_group second;
+    iq_group flight[2];
+    iq_group post[3];
+    int kept_load;
+    int flight_load;
+    int a;
+    int applied;
+
+    // Disable four tiles and enable them again in a stream, for each set of groups in A + 1 and A + 2
+    $display("test tile_write: writes in a stream, both directions, with groups in A + 1 and A + 2");
+    for (int i = 0; i < 4; i++) begin
+      stream_case(disable_values[i], follows[i], offsets[i]);
+      stream_case(ALL_TILES, follows[i], offsets[i]);
+    end
+
+    // Count a write-only group, so that disp_ready is low in A + 2 and E is A + 2
+    $display("test tile_write: tiles short of room in A + 2, so that E is A + 2");
+    write_tiles(8'h0F);
+    hold_one(kept_load);
+    fill_tiles(kept_load, 23);
+    a = cycle + 2;
+    written = write_group(8'h0F, 0);
+    rn.push(written, a);
+    post[0] = fast_group();
+    rn.push(post[0], a + 3);
+    wait_accepted_by(post[0], a + 10);
+    expect_accepted(written, a, "write group");
+    expect_applied(a, a + 2, "credit stall in A + 2");
+    expect_accepted(post[0], a + 4, "group behind the wait");
+
+    // Disable four tiles while two groups counted with all eight are in flight. They go to the four tiles that are
+    // disabled, and the four enabled ones keep two free entries each for the two groups after the wait.
+    $display("test tile_write: four tiles disabled with groups counted over eight in A + 1 and A + 2");
+    write_tiles(ALL_TILES);
+    hold_one(flight_load);
+    wait_cycles(4);
+    a = cycle + 2;
+    written = write_group(8'h0F, 0);
+    rn.push(written, a);
+    for (int i = 0; i < 2; i++) begin
+      flight[i] = slow_group(flight_load);
+      rn.push(flight[i], a + 1 + i);
+    end
+    for (int i = 0; i < 3; i++) begin
+      post[i] = slow_group(kept_load);
+      rn.push(post[i], a + 3);
+    end
+    queue_unknown(post[2]);
+    wait_accepted_by(post[1], a + 12);
+    wait_cycles(30);
+    expect_accepted(written, a, "write group");
+    for (int i = 0; i < 2; i++) expect_accepted(flight[i], a + 1 + i, "group in flight");
+    expect_applied(a, a + 4, "disable with groups in flight");
+    expect_accepted(post[0], a + 6, "first group behind the wait");
+    expect_accepted(post[1], a + 7, "second group behind the wait");
+    if (post[2].accepted >= 0 || disp_ready !== 1'b0)
+      sb.error($sformatf("a third group was taken in cycle %0d with the four enabled tiles full", post[2].accepted));
+
+    // Drain the disabled tiles, which must not open dispatch while the enabled ones are full
+    void'(lu.schedule(flight_load, cycle + 1));
+    for (int i = 0; i < 2; i++) for (int s = 0; s < 4; s++) wait_issued(flight[i].uid[s]);
+    wait_cycles(10);
+    if (post[2].accepted >= 0)
+      sb.error($sformatf("a group was taken in cycle %0d when only disabled tiles had drained", post[2].accepted));
+    void'(lu.schedule(kept_load, cycle + 1));
+    wait_quiet();
+    capacity_probe(4 * TILE_ENTRIES, "four tiles enabled");
+
+    // Enable all tiles while three groups counted with the four full ones are in flight. Only the new room of the
+    // enabled tiles takes the group behind the wait in E + 2.
+    $display("test tile_write: all tiles enabled with groups counted over four in A, A + 1 and A + 2");
+    hold_one(kept_load);
+    fill_tiles(kept_load, 22);
+    hold_one(flight_load);
+    wait_cycles(4);
+    a = cycle + 2;
+    written = write_group(ALL_TILES, 0);
+    for (int s = 1; s < 4; s++) void'(slow_op(written, s, flight_load));
+    rn.push(written, a);
+    for (int i = 0; i < 2; i++) begin
+      flight[i] = slow_group(flight_load);
+      rn.push(flight[i], a + 1 + i);
+    end
+    post[0] = slow_group(flight_load);
+    rn.push(post[0], a + 3);
+    wait_accepted_by(post[0], a + 12);
+    expect_accepted(written, a, "write group");
+    for (int i = 0; i < 2; i++) expect_accepted(flight[i], a + 1 + i, "group in flight");
+    expect_applied(a, a + 4, "enable with groups in flight");
+    expect_accepted(post[0], a + 6, "group behind the wait");
+    void'(lu.schedule(flight_load, cycle + 1));
+    void'(lu.schedule(kept_load, cycle + 2));
+    wait_quiet();
+    capacity_probe(TILE_TOTAL, "all tiles enabled");
+
+    // Two writes before the first applies, the later in A + 1 and then in A + 2
+    $display("test tile_write: a second write before E replaces the first");
+    for (int gap = 1; gap <= 2; gap++) begin
+      applied = sb.tile_apply_count;
+      a = cycle + 2;
+      written = write_group(gap == 1 ? ALL_TILES : 8'h0F, 1);
+      rn.push(written, a);
+      second = write_group(gap == 1 ? 8'h0F : ALL_TILES, 1);
+      rn.push(second, a + gap);
+      post[0] = fast_group();
+      rn.push(post[0], a + 3);
+      wait_accepted_by(post[0], a + 12);
+      expect_accepted(written, a, "first write");
+      expect_accepted(second, a + gap, "second write");
+      expect_applied(a, a + 3 + gap - 1, "two writes");
+      expect_accepted(post[0], a + 3 + gap + 1, "group behind the wait");
+      if (sb.tile_apply_count != applied + 1)
+        sb.error($sformatf("two writes applied %0d times", sb.tile_apply_count - applied));
+      wait_quiet();
+      capacity_probe(gap == 1 ? 4 * TILE_ENTRIES : TILE_TOTAL, "the later of two writes");
+    end
+  endtask
+
+  // Run 2: illegal values
+  task automatic test_tile_illegal();
+    int illegal[8] = '{8'h00, 8'h01, 8'h80, 8'h07, 8'hE0, 8'h13, 8'h0B, 8'hA8};
+    iq_group pre;
+    iq_group written;
+    iq_group post[4];
+    int writes;
+    int kept_load;
+    int a;
+
+    // Illegal values alone, beside micro-ops, and beside a legal throttle write, in a stream that must not stop
+    $display("test tile_illegal: values with fewer than four bits set in a stream of groups");
+    for (int i = 0; i < 8; i++) begin
+      writes = sb.tile_write_count;
+      a = cycle + 3;
+      pre = fast_group();
+      rn.push(pre, a - 1);
+      written = rn.begin_group();
+      case (i % 3)
+        0: rn.add_cfg(written, 0, CFG_TILES, illegal[i]);
+        1: begin
+          void'(op(written, 0, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+          void'(op(written, 1, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+          rn.add_cfg(written, 2, CFG_TILES, illegal[i]);
+          void'(op(written, 3, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+        end
+        default: begin
+          rn.add_cfg(written, 0, CFG_THROTTLE, 6);
+          rn.add_cfg(written, 1, CFG_TILES, illegal[i]);
+          rn.add_cfg(written, 2, CFG_TILES, illegal[(i + 3) % 8]);
+        end
+      endcase
+      rn.push(written, a);
+      for (int j = 0; j < 4; j++) begin
+        post[j] = fast_group();
+        rn.push(post[j], a + 1);
+      end
+      wait_accepted_by(post[3], a + 10);
+      expect_accepted(written, a, "illegal write group");
+      for (int j = 0; j < 4; j++) expect_accepted(post[j], a + 1 + j, "group after an illegal write");
+      if (sb.tile_write_count != writes) sb.error("testbench setup: an illegal value counted as a legal write");
+      wait_quiet();
+    end
+    capacity_probe(TILE_TOTAL, "after illegal writes");
+
+    // An illegal value in A + 1 leaves the waiting legal value alone
+    $display("test tile_illegal: an illegal value in the group after a legal write");
+    a = cycle + 2;
+    written = write_group(8'h0F, 0);
+    rn.push(written, a);
+    pre = write_group(8'h07, 1);
+    rn.push(pre, a + 1);
+    wait_accepted(pre);
+    wait_cycles(8);
+    expect_applied(a, a + 3, "illegal value in A + 1");
+    wait_quiet();
+    capacity_probe(4 * TILE_ENTRIES, "legal write followed by an illegal one");
+
+    // The highest legal slot wins, seen through which four tiles have room. Tiles 0 to 3 keep two free entries each,
+    // so that two groups pass behind the wait when they win and three when tiles 4 to 7 win.
+    $display("test tile_illegal: legal and illegal values in one group, the highest legal slot wins");
+    for (int order_case = 0; order_case < 2; order_case++) begin
+      hold_one(kept_load);
+      fill_tiles(kept_load, 23);
+      a = cycle + 2;
+      written = rn.begin_group();
+      if (order_case == 0) begin
+        rn.add_cfg(written, 0, CFG_TILES, 8'hF0);
+        rn.add_cfg(written, 1, CFG_TILES, 8'h0F);
+        rn.add_cfg(written, 2, CFG_TILES, 8'h07);
+        rn.add_cfg(written, 3, CFG_TILES, 8'h00);
+      end else begin
+        rn.add_cfg(written, 0, CFG_TILES, 8'h0F);
+        rn.add_cfg(written, 1, CFG_TILES, 8'h01);
+        rn.add_cfg(written, 2, CFG_TILES, 8'hF0);
+        rn.add_cfg(written, 3, CFG_TILES, 8'h0E);
+      end
+      rn.push(written, a);
+      for (int j = 0; j < 3; j++) begin
+        post[j] = slow_group(kept_load);
+        rn.push(post[j], a + 3);
+      end
+      queue_unknown(post[2]);
+      wait_accepted_by(post[1], a + 10);
+      wait_cycles(30);
+      expect_accepted(written, a, "write group");
+      expect_applied(a, a + 2, "highest legal slot");
+      expect_accepted(post[0], a + 4, "first group behind the wait");
+      expect_accepted(post[1], a + 5, "second group behind the wait");
+      if (order_case == 0 && post[2].accepted >= 0)
+        sb.error($sformatf("slot 1 enables tiles 0 to 3, which are full, yet a group was taken in cycle %0d",
+                           post[2].accepted));
+      if (order_case == 1) expect_accepted(post[2], a + 6, "third group, which tiles 4 to 7 take");
+      void'(lu.schedule(kept_load, cycle + 1));
+      wait_quiet();
+    end
+    write_tiles(ALL_TILES);
+    capacity_probe(TILE_TOTAL, "all tiles enabled again");
+  endtask
+
+  // Run 3: micro-ops waiting in disabled tiles
+  task automatic test_tile_disabled();
+    iq_group g;
+    int load;
+    int loads[$];
+    int u[8];
+    int waiters[$];
+    int count;
+    $display("test tile_disabled: one micro-op in each tile, four tiles disabled, then woken together");
+
+    // Two groups in empty tiles take one tile each, so four of the eight micro-ops wait in disabled tiles
+    hold_one(load);
+    for (int n = 0; n < 2; n++) begin
+      g = rn.begin_group();
+      for (int s = 0; s < 4; s++) u[4 * n + s] = op(g, s, ALU, of(load), 1, none(), 0, QUEUE_SLOW);
+      rn.push(g, cycle + 1);
+    end
+    wait_accepted(g);
+    write_tiles(8'h0F);
+
+    // Expect six issues, then two rejected candidates four cycles later, in age order
+    for (int i = 0; i < 8; i++) sb.uops[u[i]].extra = 4 * (i / 6);
+    void'(lu.schedule(load, cycle + 2));
+    wait_quiet();
+
+    // Flush five of eight, at least one of them in a disabled tile, and wake the other three
+    $display("test tile_disabled: a flush of micro-ops in disabled tiles");
+    write_tiles(ALL_TILES);
+    hold_one(load);
+    for (int n = 0; n < 2; n++) begin
+      g = rn.begin_group();
+      for (int s = 0; s < 4; s++) u[4 * n + s] = op(g, s, ALU, of(load), 1, none(), 0, QUEUE_SLOW);
+      rn.push(g, cycle + 1);
+    end
+    wait_accepted(g);
+    write_tiles(8'hF0);
+    request_flush(sb.uops[u[3]].age);
+    wait_cycles(6);
+    void'(lu.schedule(load, cycle + 2));
+    wait_quiet();
+
+    // Fill 196 entries, one load for each tile, disable four tiles, flush the younger half and wake the rest
+    $display("test tile_disabled: 196 entries held, four tiles disabled, the younger half flushed");
+    write_tiles(ALL_TILES);
+    hold_loads(TILES, loads);
+    for (int n = 0; n < TILE_TOTAL - 4; n += 4) begin
+      g = rn.begin_group();
+      for (int s = 0; s < 4; s++) waiters.push_back(slow_op(g, s, loads[(n + s) % TILES]));
+      rn.push(g, cycle + 1);
+    end
+    wait_accepted(g);
+    wait_cycles(6);
+    write_tiles(8'h5A);
+    request_flush(sb.uops[waiters[waiters.size() / 2]].age);
+    wait_cycles(6);
+    for (int i = 0; i < TILES; i++) void'(lu.schedule(loads[i], cycle + 1 + i));
+    wait_quiet();
+    count = 0;
+    foreach (waiters[i]) if (sb.uops[waiters[i]].issued >= 0) count++;
+    $display("test tile_disabled: %0d of %0d micro-ops issued after the flush", count, waiters.size());
+    if (count != waiters.size() / 2)
+      sb.error($sformatf("%0d micro-ops issued, the flush kept %0d", count, waiters.size() / 2));
+    capacity_probe(4 * TILE_ENTRIES, "four tiles enabled after the drain");
+    write_tiles(ALL_TILES);
+    capacity_probe(TILE_TOTAL, "every entry free again");
+
+    // Enable four tiles again while they hold micro-ops, whose entries must still count as used
+    $display("test tile_disabled: tiles enabled again while they hold micro-ops");
+    hold_one(load);
+    fill_tiles(load, 10);
+    write_tiles(8'hF0);
+    write_tiles(ALL_TILES);
+    capacity_probe(TILE_TOTAL - 40, "five entries held in every tile");
+    void'(lu.schedule(load, cycle + 1));
+    wait_quiet();
+  endtask
+
+  // Run 4: flushes and resets around the write
+  // Write in A with a group of tile micro-ops planned in A + 1 and A + 2, and flush or reset at the given offsets
+  task automatic interrupted_case(int value, int flush_offset, int second_flush, int reset_offset, int reset_length,
+                                  int e_offset, int room);
+    iq_group written;
+    iq_group follower[2];
+    int load;
+    int a;
+    int age;
+    int resets;
+    hold_one(load);
+    wait_cycles(2);
+    resets = sb.tile_drop_count;
+    a = cycle + 4;
+    written = write_group(value, 1);
+    rn.push(written, a);
+    for (int i = 0; i < 2; i++) begin
+      follower[i] = slow_group(load);
+      rn.push(follower[i], a + 1 + i);
+    end
+    age = flush_offset == 0 ? sb.uops[written.uid[1]].age : sb.uops[follower[0].uid[2]].age;
+    fork
+      if (flush_offset >= 0) begin
+        flush_at(a + flush_offset, age);
+        if (second_flush > 0) flush_at(a + flush_offset + second_flush, age_add(age, 3));
+      end
+      if (reset_offset >= 0) request_reset(reset_length, a + reset_offset);
+    join
+    wait_cycles(12);
+    $display("test tile_flush_reset: write of %b accepted in %0d, flush %0d, reset %0d, E = %0d", 8'(value),
+             written.accepted, flush_offset >= 0 ? a + flush_offset : -1, reset_offset >= 0 ? reset_cycle : -1,
+             sb.tile_apply_cycle);
+    expect_accepted(written, a, "write group");
+    if (reset_offset < 0) begin
+      expect_applied(a, a + e_offset, "write beside a flush");
+      void'(lu.schedule(load, cycle + 1));
+    end
+    wait_quiet();
+    capacity_probe(room, reset_offset >= 0 ? "the reset enables every tile" : "the write applies beside the flush");
+  endtask
+
+  task automatic test_tile_flush_reset();
+    $display("test tile_flush_reset: flushes in the cycle of the write and while it waits");
+    interrupted_case(8'h0F, 0, 0, -1, 0, 2, 4 * TILE_ENTRIES);
+    interrupted_case(ALL_TILES, 1, 0, -1, 0, 3, TILE_TOTAL);
+    interrupted_case(8'hF0, 2, 0, -1, 0, 4, 4 * TILE_ENTRIES);
+    interrupted_case(ALL_TILES, 3, 0, -1, 0, 4, TILE_TOTAL);
+    interrupted_case(8'h3C, 4, 0, -1, 0, 4, 4 * TILE_ENTRIES);
+    interrupted_case(ALL_TILES, 1, 2, -1, 0, 3, TILE_TOTAL);
+
+    $display("test tile_flush_reset: resets in the cycle of the write and while it waits");
+    write_tiles(8'h0F);
+    interrupted_case(8'hF0, -1, 0, 0, 0, 4, TILE_TOTAL);
+    interrupted_case(8'h0F, -1, 0, 1, 2, 4, TILE_TOTAL);
+    interrupted_case(8'h0F, -1, 0, 2, 0, 4, TILE_TOTAL);
+    interrupted_case(8'h0F, -1, 0, 4, 1, 4, TILE_TOTAL);
+    interrupted_case(8'h0F, 0, 0, 0, 3, 4, TILE_TOTAL);
+    if (sb.tile_drop_count < 4) sb.error($sformatf("only %0d waiting writes were dropped by a reset", sb.tile_drop_count));
+  endtask
+
+  // Run 5: a write in the first group after a reset
+  task automatic test_tile_after_reset();
+    int lengths[3] = '{0, 3, 1};
+    int values[3] = '{8'h0F, ALL_TILES, 8'hC3};
+    int follows[3] = '{3, 0, 1};
+    int offsets[3] = '{4, 3, 3};
+    iq_group written;
+    iq_group follower[2];
+    iq_group post;
+    int load;
+    int start;
+    int a;
+    $display("test tile_after_reset: resets in traffic, each followed by a write in the first group taken");
+    for (int i = 0; i < 3; i++) begin
+      run_traffic(iq_rename::MODE_MIXED, 200);
+      $display("test tile_after_reset: reset of %0d cycles with %0d micro-ops waiting", lengths[i] + 1, sb.live_count);
+      request_reset(lengths[i]);
+      start = reset_cycle;
+      a = start + lengths[i] + 5;
+
+      // The load in the write group feeds tile micro-ops in A + 1
+      written = rn.begin_group();
+      rn.add_cfg(written, 0, CFG_TILES, values[i]);
+      load = held_load(written, 1);
+      void'(op(written, 2, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
+      void'(op(written, 3, BRANCH, pool(), 0, pool(), 0, QUEUE_FAST));
+      rn.push(written, start + lengths[i] + 1);
+      for (int j = 0; j < 2; j++) begin
+        follower[j] = null;
+        if (!((follows[i] >> j) & 1)) continue;
+        follower[j] = slow_group(load);
+        rn.push(follower[j], a + 1 + j);
+      end
+      post = fast_group();
+      rn.push(post, a + 3);
+      wait_accepted_by(post, a + 12);
+      $display("test tile_after_reset: write of %b accepted in %0d, E = %0d", 8'(values[i]), written.accepted,
+               sb.tile_apply_cycle);
+      expect_accepted(written, a, "first group after the reset");
+      for (int j = 0; j < 2; j++) if (follower[j] != null) expect_accepted(follower[j], a + 1 + j, "group after the write");
+      expect_applied(a, a + offsets[i], "write in the first group");
+      expect_accepted(post, a + offsets[i] + 2, "group behind the wait");
+      release_return(load, cycle + 2);
+      wait_quiet();
+      capacity_probe(values[i] == ALL_TILES ? TILE_TOTAL : 4 * TILE_ENTRIES, "written in the first group");
+    end
+    write_tiles(ALL_TILES);
+  endtask
+
+  // Run 6: slow-heavy throughput
+  // Stream groups of one load and three tile micro-ops, and return the lower of the dispatch and issue rates
+  task automatic slow_stream(int cycles, output real figure, output int measured);
+    int start_cycle;
+    int start_accepted;
+    int start_issued;
+    real dispatch_rate;
+    real issue_rate;
+    rn.mode = iq_rename::MODE_SLOW_STREAM;
+    wait_cycles(400);
+    start_cycle = cycle;
+    start_accepted = sb.accepted_count;
+    start_issued = sb.issued_count;
+    wait_cycles(cycles);
+    measured = cycle - start_cycle;
+    dispatch_rate = real'(sb.accepted_count - start_accepted) / real'(measured);
+    issue_rate = real'(sb.issued_count - start_issued) / real'(measured);
+    figure = dispatch_rate < issue_rate ? dispatch_rate : issue_rate;
+    $display("test tile_workload: %0d tiles enabled, %0d cycles, dispatched %.3f and issued %.3f micro-ops a cycle, %0d tile micro-ops held at most",
+             popcount8(sb.tile_enables), measured, dispatch_rate, issue_rate, sb.tile_held_most);
+    rn.mode = iq_rename::MODE_OFF;
+    drain();
+  endtask
+
+  task automatic test_tile_workload();
+    real figure_8;
+    real figure_4;
+    real bound_4;
+    int measured;
+    $display("test tile_workload: one load and three tile consumers a group, loads returning after %0d cycles",
+             SLOW_STREAM_LATENCY);
+    lu.mem_min = SLOW_STREAM_LATENCY;
+    lu.mem_max = SLOW_STREAM_LATENCY;
+    sb.tile_held_most = 0;
+    slow_stream(2000, figure_8, measured);
+    $display("FIGURE uops_per_cycle_8_tiles %.2f", figure_8);
+    write_tiles(8'h0F);
+    sb.tile_held_most = 0;
+    slow_stream(2000, figure_4, measured);
+    $display("FIGURE uops_per_cycle_4_tiles %.2f", figure_4);
+    write_tiles(ALL_TILES);
+
+    // Each consumer holds a tile entry from A + 3 for at least the latency less one, since its load issues after A
+    // and the consumer after the return, so 100 entries bound the rate with four tiles
+    bound_4 = 4.0 / 3.0 * 4.0 * TILE_ENTRIES * real'(measured + SLOW_STREAM_LATENCY - 1) /
+              (real'(measured) * real'(SLOW_STREAM_LATENCY - 1));
+    $display("test tile_workload: four tiles can carry at most %.3f micro-ops a cycle", bound_4);
+    if (figure_8 < 3.995) sb.error($sformatf("%.3f micro-ops a cycle with eight tiles, below four", figure_8));
+    if (figure_4 > bound_4)
+      sb.error($sformatf("%.3f micro-ops a cycle with four tiles, more than their entries can carry", figure_4));
+  endtask
+
+  // Run 7: random traffic with frequent tile-enables writes
+  task automatic test_tile_random();
+    $display("test tile_random: mixed traffic with tile-enables writes, flushes and a reset");
+    rn.weight[MEM] = 30;
+    rn.weight[MULDIV] = 10;
+    rn.mispredict_percent = 20;
+    rn.tile_cfg_percent = 75;
+    lu.mem_max = 30;
+    run_traffic(iq_rename::MODE_MIXED, 2000, 70, 3);
+    rn.mode = iq_rename::MODE_MIXED;
+    rn.cfg_percent = 3;
+    wait_cycles(40);
+    request_reset(rng.range(0, 4));
+    run_traffic(iq_rename::MODE_MIXED, 1500, 70, 3);
+    drain();
+    $display("test tile_random: %0d legal tile-enables writes, %0d applied, %0d dropped by the reset", sb.tile_write_count,
+             sb.tile_apply_count, sb.tile_drop_count);
+    if (sb.tile_apply_count < 10) sb.error($sformatf("only %0d tile-enables writes applied", sb.tile_apply_count));
+    write_tiles(ALL_TILES);
+  endtask
