--- a/model/rules.py
+++ b/model/rules.py
@@ -30,9 +30,11 @@
 CONFIG_THROTTLE = 0
 CONFIG_PORT_ENABLE = 1
 CONFIG_THRESHOLD = 2
+CONFIG_TILE_ENABLE = 3
 THROTTLE_RESET = 6
 PORT_ENABLE_RESET = 0b111111
 THRESHOLD_RESET = 8
+TILE_ENABLE_RESET = 0b11111111
 
 # steering targets other than a tile number
 FAST = "fast"
@@ -99,7 +101,7 @@
         return register, byte & 0b111111
     if register == CONFIG_THRESHOLD:
         return register, byte & 0b1111
-    return None, None
+    return register, byte
 
 
 def config_legal(register, value):
@@ -112,6 +114,9 @@
         return bool(port2) and branch_port != 0 and memory_port != 0
     if register == CONFIG_THRESHOLD:
         return 0 <= value <= 8
+    if register == CONFIG_TILE_ENABLE:
+        # The slow micro-ops of one group need four different tiles.
+        return bin(value).count("1") >= DISPATCH_WIDTH
     return False
 
 
@@ -246,6 +251,11 @@
 
 
 # dispatch readiness
+def enabled_room(tile_avail, tile_enable):
+    # A disabled tile keeps its count, so that its room is right again once it is enabled.
+    return [avail if tile_enable >> tile & 1 else 0 for tile, avail in enumerate(tile_avail)]
+
+
 def credit_groups(d2_holds_group, d1_holds_group, ready_now):
     return int(d2_holds_group) + int(d1_holds_group) + int(ready_now) + 1
 
--- a/model/scheduler.py
+++ b/model/scheduler.py
@@ -4,11 +4,11 @@
 
 from rules import (
     FAST, FAST_ENTRIES, ISSUE_WIDTH, REGISTERS, TILES, TILE_ENTRIES,
-    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE,
-    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET,
+    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE, CONFIG_TILE_ENABLE,
+    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET, TILE_ENABLE_RESET,
     ConfigPacket, MicroOp,
     age_flushed, allocate_ports, announces_on_issue, credit_groups, decode_config,
-    dispatch_credit, group_source_readiness, older_age, oldest_first, steer_group,
+    dispatch_credit, enabled_room, group_source_readiness, older_age, oldest_first, steer_group,
 )
 
 SETTLE_CYCLES = 4
@@ -151,6 +151,9 @@
         self.throttle = THROTTLE_RESET
         self.port_enable = PORT_ENABLE_RESET
         self.threshold = THRESHOLD_RESET
+        self.tile_enable = TILE_ENABLE_RESET
+        self.waiting_tile_enable = TILE_ENABLE_RESET
+        self.tile_wait = False
         self.fast = []
         self.candidates = []
         self.issue = [None] * ISSUE_WIDTH
@@ -194,6 +197,10 @@
         def removed(age):
             return filtering and age_flushed(age, filter_age)
 
+        # Apply waiting tile enables only once D1 is empty and disp_ready is low, because every group
+        # accepted before was counted with the old enables and must also be steered with them.
+        apply_tile_enable = self.tile_wait and self.group_d1 is None and not self.disp_ready
+
         # sample tile outputs
         tile_candidates = [tile.candidates for tile in self.tiles]
         tile_free = [tile.free for tile in self.tiles]
@@ -241,7 +248,7 @@
             next_group_d2 = (records, config_writes.get(CONFIG_THRESHOLD))
 
         # dispatch D2
-        avail = self.tile_avail()
+        avail = enabled_room(self.tile_avail(), self.tile_enable)
         fast_writes = []
         tile_writes = [None] * TILES
         written = [0] * TILES
@@ -290,7 +297,7 @@
         flush_hold = flush_taken or self.window > 1
         next_settle = SETTLE_CYCLES if not pins.rst_n else max(self.settle - 1, 0)
         next_disp_ready = (pins.rst_n and not self.rst and next_settle == 0
-                           and not flush_hold and credit)
+                           and not flush_hold and not self.tile_wait and credit)
 
         # clock the tiles with the top's registers
         for index, tile in enumerate(self.tiles):
@@ -319,6 +326,12 @@
         if CONFIG_PORT_ENABLE in config_writes:
             self.port_enable = config_writes[CONFIG_PORT_ENABLE]
         self.threshold = next_threshold
+        if apply_tile_enable:
+            self.tile_enable = self.waiting_tile_enable
+            self.tile_wait = False
+        if CONFIG_TILE_ENABLE in config_writes:
+            self.waiting_tile_enable = config_writes[CONFIG_TILE_ENABLE]
+            self.tile_wait = True
 
         # candidate stage
         self.candidates = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,12 +6,13 @@
 
 from rules import (
     ALU, BRANCH, MULDIV, MEM, FAST, TILES, TILE_ENTRIES, FAST_ENTRIES, ISSUE_WIDTH,
-    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE,
-    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET,
+    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE, CONFIG_TILE_ENABLE,
+    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET, TILE_ENABLE_RESET,
     DISPATCH_LATENCY, WAKEUP_LATENCY,
     ConfigPacket, MicroOp,
     age_flushed, age_older, allocate_ports, announces_on_issue, choose_tiles, class_places, credit_groups,
-    decode_config, dispatch_credit, dispatch_room, group_source_readiness, issue_limit, steer_group,
+    decode_config, dispatch_credit, dispatch_room, enabled_room, group_source_readiness, issue_limit,
+    steer_group,
 )
 from scheduler import PinInputs, Scheduler, SlowTile, inputs_from_vectors, outputs_to_vectors
 
@@ -164,6 +165,21 @@
                     config(CONFIG_THROTTLE, 0).payload, config(CONFIG_THRESHOLD, 2).payload]
         self.assertEqual(decode_config(payloads), {CONFIG_THROTTLE: 3, CONFIG_THRESHOLD: 2})
 
+    def test_tile_enables(self):
+        announce("tile enables: legal with four or more of bits 7:0 set, the highest legal slot wins")
+        for value in (0b00001111, 0b11110000, 0b01010101, 0b10010011, 0b11111110, 0b11111111):
+            self.assertEqual(decode_config([config(CONFIG_TILE_ENABLE, value).payload]),
+                             {CONFIG_TILE_ENABLE: value}, bin(value))
+        for value in (0, 0b00000001, 0b00000111, 0b10000011, 0b11100000):
+            self.assertEqual(decode_config([config(CONFIG_TILE_ENABLE, value).payload]), {}, bin(value))
+        payloads = [config(CONFIG_TILE_ENABLE, 0b00001111).payload, config(CONFIG_TILE_ENABLE, 0b11110000).payload,
+                    config(CONFIG_TILE_ENABLE, 0b00000111).payload, None]
+        self.assertEqual(decode_config(payloads), {CONFIG_TILE_ENABLE: 0b11110000})
+        payloads = [config(CONFIG_THROTTLE, 2).payload, config(CONFIG_TILE_ENABLE, 0b00111100).payload,
+                    config(CONFIG_TILE_ENABLE, 0b11100000).payload, config(CONFIG_TILE_ENABLE, 0b11000011).payload]
+        self.assertEqual(decode_config(payloads), {CONFIG_THROTTLE: 2, CONFIG_TILE_ENABLE: 0b11000011})
+        self.assertEqual(TILE_ENABLE_RESET, 0b11111111)
+
 
 class TestSteeringRule(unittest.TestCase):
     def steer(self, operations, ready_tags, fast_count=0, threshold=8, avail=None, pointer=0):
@@ -298,6 +314,20 @@
         self.assertFalse(dispatch_credit([25, 25, 25, 0, 0, 0, 0, 0], 1))
         self.assertEqual(dispatch_room([9, 3, 0, 1, 2, 0, 5, 4], 3), 3 + 3 + 0 + 1 + 2 + 0 + 3 + 3)
 
+    def test_disabled_tiles_give_no_room(self):
+        announce("a disabled tile counts no room for the credit and ranks last for steering")
+        self.assertEqual(enabled_room([25, 3, 0, 7, 25, 3, 0, 7], 0b00001111), [25, 3, 0, 7, 0, 0, 0, 0])
+        self.assertTrue(dispatch_credit(enabled_room([25] * TILES, 0b00001111), 4))
+        self.assertFalse(dispatch_credit(enabled_room([0] + [25] * 7, 0b00001111), 1))
+        self.assertFalse(dispatch_credit(enabled_room([3] * 4 + [25] * 4, 0b00001111), 4))
+        tiles, pointer = choose_tiles(4, enabled_room([25] * 4 + [1] * 4, 0b11110000), 0)
+        self.assertEqual(sorted(tiles), [4, 5, 6, 7])
+        self.assertEqual(pointer, 4)
+        tiles, _ = choose_tiles(4, enabled_room([25] * TILES, 0b01010101), 3)
+        self.assertEqual(tiles, [4, 6, 0, 2])
+        with self.assertRaises(RuntimeError):
+            choose_tiles(4, enabled_room([25] * TILES, 0b10000011), 0)
+
     def place(self, avail, sizes, pointer=0):
         avail = list(avail)
         for size in sizes:
@@ -963,6 +993,340 @@
                          (THROTTLE_RESET, PORT_ENABLE_RESET, THRESHOLD_RESET))
 
 
+# tile enables
+
+def slow_group(first_age, source):
+    return group(*[uop(first_age + slot, src1=source, long1=True) for slot in range(4)])
+
+
+class EnableBench(Bench):
+    def __init__(self, tile_entries=TILE_ENTRIES):
+        super().__init__(tile_entries)
+        self.accept_cycles = set()
+        self.enable_trace = []
+        self.tile_of = {}
+
+    def step(self):
+        now = self.cycle
+        waiting = len(self.pending)
+        outputs = super().step()
+        if len(self.pending) < waiting:
+            self.accept_cycles.add(now)
+
+        # enables loaded at the end of this cycle and the tile writes steered in it
+        self.enable_trace.append(self.model.tile_enable)
+        for tile, write in enumerate(self.model.writes):
+            if write is not None:
+                self.tile_of[write[0].age] = tile
+        return outputs
+
+    def enable_cycle(self, accepted):
+        # first cycle from A+2 with disp_ready low and no group accepted in the cycle before
+        cycle = accepted + 2
+        while self.ready_trace[cycle] or cycle - 1 in self.accept_cycles:
+            cycle += 1
+        return cycle
+
+    def enable_changes(self):
+        changes = []
+        previous = TILE_ENABLE_RESET
+        for cycle, value in enumerate(self.enable_trace):
+            if value != previous:
+                changes.append((cycle, value))
+            previous = value
+        return changes
+
+    def tiles_of(self, ages):
+        return {self.tile_of[age] for age in ages}
+
+
+def tiles_in(value):
+    return {tile for tile in range(TILES) if value >> tile & 1}
+
+
+def ready_string(trace):
+    return "".join(str(int(ready)) for ready in trace)
+
+
+class TestTileEnables(unittest.TestCase):
+    def test_idle_link(self):
+        announce("tile-enable write alone on an idle link: E = A+3, disp_ready low in A+3 and A+4")
+        bench = EnableBench()
+        bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
+        bench.run(8)
+        print(f"    disp_ready from A: {ready_string(bench.ready_trace)}")
+        self.assertEqual(bench.enable_cycle(0), 3)
+        self.assertEqual(bench.enable_changes(), [(3, 0b00001111)])
+        self.assertEqual(bench.ready_trace, [True] * 3 + [False] * 2 + [True] * 3)
+
+    def test_groups_behind_the_write(self):
+        announce("groups accepted in A+1 and A+2: E = A+4 and disp_ready low in A+3 to A+5, "
+                 "also for a value that changes nothing; an illegal value holds nothing")
+        for value in (0b00000111, TILE_ENABLE_RESET, 0b11110000):
+            bench = EnableBench()
+            for index in range(12):
+                slots = [uop(index * 4 + slot) for slot in range(4)]
+                if index == 4:
+                    slots[3] = config(CONFIG_TILE_ENABLE, value)
+                bench.dispatch(group(*slots))
+            bench.run(20)
+            accepted = 4
+            trace = bench.ready_trace[:16]
+            print(f"    value {value:08b}: disp_ready {ready_string(trace)}")
+            self.assertEqual(bench.accepted[16], accepted)
+            for age in range(48):
+                if age != 19:
+                    bench.issue_cycle(age)
+            if value == 0b00000111:
+                self.assertEqual(trace, [True] * 16)
+                self.assertEqual(bench.enable_changes(), [])
+                continue
+            enable = bench.enable_cycle(accepted)
+            self.assertEqual(enable, accepted + 4)
+            self.assertEqual(trace, [True] * (accepted + 3) + [False] * 3 + [True] * 6)
+            self.assertEqual(bench.enable_changes(), [] if value == TILE_ENABLE_RESET else [(enable, value)])
+
+    def test_write_in_a_room_stall(self):
+        announce("disp_ready low in A+1 and A+2 for room: E = A+2, and the write keeps it low "
+                 "in A+3, where room alone would raise it")
+        for value in (0b00000111, 0b11110000):
+            # Two-entry tiles stall after the packet, and the return of tag 90 frees entries in time
+            # for room alone to raise disp_ready in A+3.
+            bench = EnableBench(tile_entries=2)
+            bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM)),
+                           slow_group(2, 90), slow_group(6, 91), slow_group(10, 90),
+                           group(config(CONFIG_TILE_ENABLE, value)))
+            bench.dispatch(*[slow_group(14 + index * 4, 91) for index in range(5)])
+            bench.give_return(3, 90)
+            bench.run(16)
+            accepted = 4
+            print(f"    value {value:08b}: disp_ready {ready_string(bench.ready_trace)}")
+            self.assertEqual(sorted(bench.accept_cycles)[:5], list(range(accepted + 1)))
+            if value == 0b00000111:
+                self.assertEqual(bench.ready_trace[accepted + 1:accepted + 4], [False, False, True])
+                continue
+            enable = bench.enable_cycle(accepted)
+            self.assertEqual(enable, accepted + 2)
+            self.assertEqual(bench.enable_changes(), [(enable, value)])
+            self.assertEqual(bench.ready_trace[accepted + 1:accepted + 5], [False] * 3 + [True])
+            later = [age for age in bench.tile_of if bench.accepted[age] > enable]
+            self.assertTrue(later)
+            self.assertEqual(bench.tiles_of(later), tiles_in(value))
+
+    def test_disable_with_groups_in_flight(self):
+        announce("disable T4-T7 while T0-T3 are full: the groups counted with T4-T7 enter them by E, "
+                 "later groups never do, and T4-T7 drain by grants and a flush")
+        bench = EnableBench()
+        bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM),
+                             uop(2, dst=92, op_class=MEM)))
+
+        # fill T0-T3 with waiters of tag 90 and T4-T7 with waiters of tag 91
+        fill = TILES * TILE_ENTRIES // 4
+        bench.dispatch(*[slow_group(10 + index * 4, 90 if index % 2 == 0 else 91) for index in range(fill)])
+        bench.run(fill + 8)
+        self.assertFalse(bench.ready_trace[-1])
+        for parity, tiles in ((0, {0, 1, 2, 3}), (1, {4, 5, 6, 7})):
+            ages = [10 + index * 4 + slot for index in range(parity, fill, 2) for slot in range(4)]
+            self.assertEqual(bench.tiles_of(ages), tiles)
+
+        # drain T4-T7
+        bench.give_return(bench.cycle, 91)
+        bench.run(40)
+        for index in range(1, fill, 2):
+            for slot in range(4):
+                bench.issue_cycle(10 + index * 4 + slot)
+
+        # the packet's group and two more, all counted with T4-T7
+        first = 10 + fill * 4
+        bench.dispatch(group(*[uop(first + slot, src1=92, long1=True) for slot in range(3)],
+                             config(CONFIG_TILE_ENABLE, 0b00001111)),
+                       slow_group(first + 3, 92), slow_group(first + 7, 92))
+        bench.run(12)
+        accepted = bench.accepted[first]
+        self.assertEqual([bench.accepted[first + 3], bench.accepted[first + 7]], [accepted + 1, accepted + 2])
+        enable = bench.enable_cycle(accepted)
+        self.assertEqual(enable, accepted + 4)
+        self.assertEqual(bench.enable_changes(), [(enable, 0b00001111)])
+        self.assertEqual(bench.tiles_of(range(first, first + 11)), {4, 5, 6, 7})
+        print(f"    A {accepted}, E {enable}, ages {first} to {first + 10} in T4-T7")
+
+        # flush the youngest group inside the disabled tiles
+        flush_cycle = bench.cycle
+        bench.flushes[flush_cycle] = first + 7
+        bench.run(6)
+
+        # T0-T3 drain, and the groups after E take only T0-T3
+        later = first + 12
+        bench.dispatch(*[slow_group(later + index * 4, 92) for index in range(6)])
+        release = bench.cycle + 2
+        bench.give_return(release, 90)
+        bench.run(30)
+        self.assertFalse(any(bench.ready_trace[accepted + 3:release + 1]))
+        self.assertGreater(bench.accepted[later], release)
+        self.assertEqual(bench.tiles_of(range(later, later + 24)), {0, 1, 2, 3})
+        for age in range(first + 7, first + 11):
+            self.assertNotIn(age, bench.issued)
+
+        # every waiter of tag 92 issues once, the ones in T4-T7 too
+        bench.give_return(bench.cycle, 92)
+        bench.run(30)
+        for age in list(range(first, first + 7)) + list(range(later, later + 24)):
+            bench.issue_cycle(age)
+        for index in range(0, fill, 2):
+            for slot in range(4):
+                bench.issue_cycle(10 + index * 4 + slot)
+
+    def test_reenable(self):
+        announce("T4-T7 drained while disabled, then enabled again: the groups counted before E stay "
+                 "in T0-T3, and the groups after E fill every entry of the eight tiles")
+        bench = EnableBench()
+        bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM)))
+        bench.dispatch(*[slow_group(10 + index * 4, 91) for index in range(4)])
+        bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
+        bench.dispatch(*[slow_group(26 + index * 4, 90) for index in range(6)])
+        bench.run(20)
+        disable = bench.enable_changes()[0][0]
+        self.assertEqual(bench.tiles_of(range(10, 26)), set(range(TILES)))
+        self.assertEqual(bench.tiles_of([age for age in range(26, 50) if bench.accepted[age] > disable]),
+                         {0, 1, 2, 3})
+
+        # drain the waiters of tag 91, half of them from disabled tiles
+        bench.give_return(bench.cycle, 91)
+        bench.run(20)
+        for age in range(10, 26):
+            bench.issue_cycle(age)
+
+        # enable every tile and fill to the last entry
+        start = bench.cycle
+        bench.dispatch(group(config(CONFIG_TILE_ENABLE, TILE_ENABLE_RESET)))
+        bench.dispatch(*[slow_group(50 + index * 4, 90) for index in range(46)])
+        bench.run(70)
+        accepted = min(cycle for cycle in bench.accept_cycles if cycle >= start)
+        enable = bench.enable_cycle(accepted)
+        self.assertEqual(bench.enable_changes()[-1], (enable, TILE_ENABLE_RESET))
+        waiting = [age for age in range(50, 234) if age in bench.accepted]
+        print(f"    enabled again at the end of {enable}, {len(waiting)} more waiters accepted")
+        self.assertFalse(bench.ready_trace[-1])
+        self.assertEqual(len(waiting), TILES * TILE_ENTRIES - 24)
+        before = [age for age in waiting if bench.accepted[age] < enable]
+        after = [age for age in waiting if bench.accepted[age] > enable]
+        self.assertEqual(len(before), 8)
+        self.assertEqual(bench.tiles_of(before), {0, 1, 2, 3})
+        self.assertEqual(bench.tiles_of(after), set(range(TILES)))
+
+        bench.give_return(bench.cycle, 90)
+        bench.run(60)
+        for age in range(26, 50):
+            bench.issue_cycle(age)
+        for age in waiting:
+            bench.issue_cycle(age)
+
+    def test_flush_during_the_wait(self):
+        announce("flush in A to A+3 with the packet's micro-ops flushed: the write applies at E, "
+                 "disp_ready rises in the later of F+4 and E+2")
+        for offset, expected in ((0, 2), (1, 2), (2, 3), (3, 3)):
+            bench = EnableBench()
+            bench.dispatch(group(uop(5, dst=90, op_class=MEM), uop(10), uop(11),
+                                 config(CONFIG_TILE_ENABLE, 0b00001111)))
+            bench.flushes[offset] = 10
+            bench.run_to(offset + 4)
+            bench.dispatch(slow_group(20, 90), slow_group(24, 90))
+            bench.run(16)
+            enable = bench.enable_cycle(0)
+            rise = max(offset + 4, enable + 2)
+            print(f"    F = A+{offset}: E = A+{enable}, disp_ready {ready_string(bench.ready_trace[:rise + 2])}")
+            self.assertEqual(enable, expected)
+            self.assertEqual(bench.enable_changes(), [(enable, 0b00001111)])
+            self.assertFalse(any(bench.ready_trace[offset + 1:rise]))
+            self.assertTrue(bench.ready_trace[rise])
+            self.assertEqual(bench.accepted[20], rise)
+            self.assertEqual(bench.issue_cycle(5), 4)
+            for age in (10, 11):
+                self.assertTrue(all(cycle < offset + 2 for cycle in bench.issued.get(age, [])))
+            self.assertEqual(bench.tiles_of(range(20, 28)), {0, 1, 2, 3})
+
+    def test_reset_drops_the_wait(self):
+        announce("rst_n low in one cycle from A to E (A to A+3): the write is dropped, every tile is enabled, "
+                 "and disp_ready follows the reset alone")
+        for reset in range(4):
+            bench = EnableBench()
+            bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
+            bench.resets = {reset}
+            bench.run_to(reset + 2)
+            bench.dispatch(group(uop(19, dst=90, op_class=MEM)), slow_group(20, 90), slow_group(24, 90))
+            bench.run(16)
+            print(f"    R = A+{reset}: disp_ready {ready_string(bench.ready_trace[:reset + 7])}")
+            self.assertLessEqual(reset, bench.enable_cycle(0))
+            self.assertEqual(bench.ready_trace[reset + 1:reset + 6], [False] * 4 + [True])
+            self.assertEqual(bench.accepted[19], reset + 5)
+            self.assertTrue(all(value == TILE_ENABLE_RESET for value in bench.enable_trace[reset + 1:]))
+            if reset < 3:
+                self.assertEqual(bench.enable_changes(), [])
+            self.assertEqual(bench.tiles_of(range(20, 28)), set(range(TILES)))
+
+    def test_second_write_replaces(self):
+        announce("a second legal write before E replaces the waiting value, which applies once at E; "
+                 "an illegal second write changes nothing")
+        for gap, second, expected in ((1, 0b11110000, 0b11110000), (2, 0b11110000, 0b11110000),
+                                      (1, 0b00110000, 0b00001111)):
+            bench = EnableBench()
+            bench.dispatch(group(uop(5, dst=90, op_class=MEM), config(CONFIG_TILE_ENABLE, 0b00001111)))
+            bench.dispatch(group(config(CONFIG_TILE_ENABLE, second)), earliest=gap)
+            bench.run_to(8)
+            bench.dispatch(slow_group(20, 90), slow_group(24, 90))
+            bench.run(12)
+            enable = bench.enable_cycle(0)
+            print(f"    second write in A+{gap}, value {second:08b}: E = A+{enable}, "
+                  f"disp_ready {ready_string(bench.ready_trace[:enable + 3])}")
+            self.assertEqual(sorted(bench.accept_cycles)[:2], [0, gap])
+            self.assertEqual(enable, 3 if gap == 1 else 4)
+            self.assertEqual(bench.enable_changes(), [(enable, expected)])
+            self.assertFalse(any(bench.ready_trace[3:enable + 2]))
+            self.assertTrue(bench.ready_trace[enable + 2])
+            self.assertEqual(bench.tiles_of(range(20, 28)), tiles_in(expected))
+
+    def test_illegal_writes_change_nothing(self):
+        announce("illegal tile-enable packets leave disp_ready and every issue port as without them")
+        generator = random.Random(11)
+        groups = []
+        producers = []
+        age = 0
+        for _ in range(45):
+            slots = []
+            for _ in range(4):
+                if generator.random() < 0.2:
+                    slots.append(generator.choice((0, 0b1, 0b111, 0b10100100, 0b11000001, 0b00010110)))
+                    continue
+                sources = [generator.choice(producers[-12:]) if producers and generator.random() < 0.6 else None
+                           for _ in range(2)]
+                op_class = generator.choice((ALU, ALU, ALU, BRANCH, MEM, MEM))
+                slots.append(uop(age, dst=20 + age,
+                                 src1=sources[0] and sources[0][0], long1=bool(sources[0] and sources[0][1]),
+                                 src2=sources[1] and sources[1][0], long2=bool(sources[1] and sources[1][1]),
+                                 op_class=op_class))
+                producers.append((20 + age, op_class == MEM))
+                age += 1
+            if all(isinstance(slot, int) for slot in slots):
+                slots[0] = None
+            groups.append(slots)
+
+        benches = []
+        for with_packets in (True, False):
+            bench = Bench()
+            bench.return_latency = 5
+            for slots in groups:
+                bench.dispatch(tuple(config(CONFIG_TILE_ENABLE, slot) if isinstance(slot, int) and with_packets
+                                     else None if isinstance(slot, int) else slot for slot in slots))
+            bench.run(250)
+            for operation_age in range(age):
+                bench.issue_cycle(operation_age)
+            benches.append(bench)
+        packets = sum(isinstance(slot, int) for slots in groups for slot in slots)
+        print(f"    {age} micro-ops and {packets} illegal packets, {len(benches[0].ready_trace)} cycles compared")
+        self.assertEqual(benches[0].ready_trace, benches[1].ready_trace)
+        self.assertEqual(benches[0].issue_trace, benches[1].issue_trace)
+
+
 # throughput
 
 class TestThroughput(unittest.TestCase):
@@ -1082,7 +1446,7 @@
 
 
 class TestRandomTraffic(unittest.TestCase):
-    def run_traffic(self, seed, cycles=3000):
+    def run_traffic(self, seed, cycles=3000, tile_writes=False):
         generator = random.Random(seed)
         bench = Bench()
         rename = Rename(generator)
@@ -1097,6 +1461,11 @@
         next_flush = generator.randrange(100, 300)
         withdraw_at = None
         hold_until_low = False
+        tile_enable = TILE_ENABLE_RESET
+        waiting_enable = None
+        applied_at = None
+        accepted_last = False
+        self.applied_enables = 0
 
         while bench.cycle < cycles:
             now = bench.cycle
@@ -1110,7 +1479,9 @@
                 for _ in range(4):
                     roll = generator.random()
                     if roll < 0.03:
-                        slots.append(config(generator.randrange(3), generator.randrange(16)))
+                        register = generator.randrange(4 if tile_writes else 3)
+                        value = generator.randrange(256 if register == CONFIG_TILE_ENABLE else 16)
+                        slots.append(config(register, value))
                     elif roll < 0.85:
                         slots.append(rename.make_op())
                     else:
@@ -1153,6 +1524,28 @@
                 settings["throttle"] = writes.get(CONFIG_THROTTLE, settings["throttle"])
                 settings["enable"] = writes.get(CONFIG_PORT_ENABLE, settings["enable"])
 
+            # tile enables, with E found from the pins
+            if tile_writes:
+                for tile, write in enumerate(bench.model.writes):
+                    if write is not None and not tile_enable >> tile & 1:
+                        errors.append(f"cycle {now}: serial {write[0].payload} steered to disabled tile {tile}")
+                holding = waiting_enable is not None and now >= waiting_enable[1] + 3
+                if ready and (holding or now == applied_at):
+                    errors.append(f"cycle {now}: disp_ready high while tile enables wait")
+                if waiting_enable is not None and now >= waiting_enable[1] + 2 and not ready and not accepted_last:
+                    tile_enable = waiting_enable[0]
+                    waiting_enable = None
+                    applied_at = now + 1
+                    self.applied_enables += 1
+                if offered is not None and ready:
+                    value = decode_config([slot.payload if isinstance(slot, ConfigPacket) else None
+                                           for slot in offered]).get(CONFIG_TILE_ENABLE)
+                    if value is not None:
+                        # A later write replaces the value, and the wait runs from the first.
+                        first = waiting_enable[1] if waiting_enable is not None else now
+                        waiting_enable = (value, first)
+                accepted_last = offered is not None and ready
+
             # rename side of a flush
             if flush_serial is not None:
                 for serial in range(flush_serial, rename.serial):
@@ -1214,6 +1607,18 @@
             self.assertEqual(missing[:5], [])
             self.assertGreater(issued, 3000)
 
+    def test_random_traffic_with_tile_enables(self):
+        announce("random traffic with tile-enable writes among the packets: no micro-op steered to a tile "
+                 "disabled in its steering cycle, disp_ready low from A+3 to E+1, every micro-op issues once")
+        for seed in (4, 5):
+            accepted, issued, flushed, flushes, missing, errors = self.run_traffic(seed, tile_writes=True)
+            print(f"    seed {seed}: accepted {accepted}, issued {issued}, flushes {flushes}, flushed {flushed}, "
+                  f"writes applied {self.applied_enables}, missing {len(missing)}, errors {len(errors)}")
+            self.assertEqual(errors[:5], [])
+            self.assertEqual(missing[:5], [])
+            self.assertGreater(self.applied_enables, 10)
+            self.assertGreater(issued, 2500)
+
 
 if __name__ == "__main__":
     unittest.main()
