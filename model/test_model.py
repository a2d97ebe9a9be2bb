# Akita-IQ reference model tests

import itertools
import random
import unittest

from rules import (
    ALU, BRANCH, MULDIV, MEM, FAST, TILES, TILE_ENTRIES, FAST_ENTRIES, ISSUE_WIDTH,
    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE, CONFIG_TILE_ENABLE,
    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET, TILE_ENABLE_RESET,
    DISPATCH_LATENCY, WAKEUP_LATENCY,
    ConfigPacket, MicroOp,
    age_flushed, age_older, allocate_ports, announces_on_issue, choose_tiles, class_places, credit_groups,
    decode_config, dispatch_credit, dispatch_room, enabled_room, group_source_readiness, issue_limit,
    steer_group,
)
from scheduler import PinInputs, Scheduler, SlowTile, inputs_from_vectors, outputs_to_vectors

NEVER = 255


def announce(text):
    print(f"\n    check: {text}", flush=True)


def uop(age, dst=None, src1=None, src2=None, long1=False, long2=False, op_class=ALU, payload=0):
    return MicroOp(
        src1_valid=src1 is not None, src1_tag=src1 or 0, src1_long=long1,
        src2_valid=src2 is not None, src2_tag=src2 or 0, src2_long=long2,
        dst_valid=dst is not None, dst_tag=dst or 0,
        op_class=op_class, age=age % 512, payload=payload)


def config(register, value):
    return ConfigPacket(payload=register | value << 8)


def group(*slots):
    return tuple(slots) + (None,) * (4 - len(slots))


class Bench:
    def __init__(self, tile_entries=TILE_ENTRIES):
        self.model = Scheduler(tile_entries)
        self.pending = []
        self.accepted = {}
        self.issued = {}
        self.ports = {}
        self.ready_trace = []
        self.issue_trace = []
        self.returns = {}
        self.flushes = {}
        self.resets = set()
        self.return_latency = None

    @property
    def cycle(self):
        return self.model.cycle

    def dispatch(self, *groups, earliest=0):
        for entry in groups:
            self.pending.append((earliest, entry))

    def give_return(self, cycle, tag):
        self.returns.setdefault(cycle, []).append(tag)

    def withdraw(self, keep):
        self.pending = [(earliest, entry) for earliest, entry in self.pending if keep(entry)]

    def step(self):
        now = self.cycle
        offered = None
        if self.pending and self.pending[0][0] <= now:
            offered = self.pending[0][1]
        tags = tuple(self.returns.get(now, ()))
        if len(tags) > 2:
            raise AssertionError("more than two return tags in one cycle")
        tags = tags + (None,) * (2 - len(tags))
        pins = PinInputs(group=offered or group(), returns=tags,
                         flush_age=self.flushes.get(now), rst_n=now not in self.resets)
        outputs = self.model.step(pins)
        self.ready_trace.append(outputs.disp_ready)
        self.issue_trace.append(outputs.issue)
        if offered is not None and outputs.disp_ready:
            self.pending.pop(0)
            for slot in offered:
                if isinstance(slot, MicroOp):
                    self.accepted[slot.age] = now
        for port, operation in enumerate(outputs.issue):
            if operation is None:
                continue
            self.issued.setdefault(operation.age, []).append(now)
            self.ports.setdefault(operation.age, []).append(port)
            if self.return_latency and operation.dst_valid and operation.op_class in (MULDIV, MEM):
                self.give_return(now + self.return_latency, operation.dst_tag)
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.step()

    def issue_cycle(self, age):
        cycles = self.issued.get(age % 512, [])
        if len(cycles) != 1:
            raise AssertionError(f"age {age} issued {len(cycles)} times")
        return cycles[0]

    def issue_count(self, cycle):
        return sum(1 for operation in self.issue_trace[cycle] if operation is not None)


# rules

class TestAges(unittest.TestCase):
    def test_age_order_with_wrap(self):
        announce("age order within one wrap half and across the wrap bit")
        self.assertTrue(age_older(3, 4))
        self.assertFalse(age_older(4, 3))
        self.assertFalse(age_older(7, 7))
        self.assertTrue(age_older(250, 256 + 2))
        self.assertFalse(age_older(256 + 2, 250))
        self.assertTrue(age_older(256 + 250, 2))
        self.assertFalse(age_older(2, 256 + 250))

    def test_flush_compare(self):
        announce("flush removes the flush age and younger, keeps older, across the wrap")
        self.assertTrue(age_flushed(100, 100))
        self.assertTrue(age_flushed(101, 100))
        self.assertFalse(age_flushed(99, 100))
        self.assertTrue(age_flushed(3, 256 + 250))
        self.assertFalse(age_flushed(256 + 249, 256 + 250))


class TestConfigRule(unittest.TestCase):
    def test_legal_ranges(self):
        announce("throttle 1..6, enables need port 2 and one of 0/1 and one of 4/5, threshold 0..8")
        self.assertEqual(decode_config([config(CONFIG_THROTTLE, 1).payload]), {CONFIG_THROTTLE: 1})
        self.assertEqual(decode_config([config(CONFIG_THROTTLE, 6).payload]), {CONFIG_THROTTLE: 6})
        self.assertEqual(decode_config([config(CONFIG_THROTTLE, 0).payload]), {})
        self.assertEqual(decode_config([config(CONFIG_THROTTLE, 7).payload]), {})
        self.assertEqual(decode_config([config(CONFIG_PORT_ENABLE, 0b010101).payload]),
                         {CONFIG_PORT_ENABLE: 0b010101})
        self.assertEqual(decode_config([config(CONFIG_PORT_ENABLE, 0b111011).payload]), {})
        self.assertEqual(decode_config([config(CONFIG_PORT_ENABLE, 0b111100).payload]), {})
        self.assertEqual(decode_config([config(CONFIG_PORT_ENABLE, 0b001111).payload]), {})
        self.assertEqual(decode_config([config(CONFIG_THRESHOLD, 0).payload]), {CONFIG_THRESHOLD: 0})
        self.assertEqual(decode_config([config(CONFIG_THRESHOLD, 8).payload]), {CONFIG_THRESHOLD: 8})
        self.assertEqual(decode_config([config(CONFIG_THRESHOLD, 9).payload]), {})
        self.assertEqual(decode_config([config(3, 5).payload]), {})

    def test_field_width(self):
        announce("only the named value bits are read: throttle bits 2:0 of payload[15:8]")
        self.assertEqual(decode_config([config(CONFIG_THROTTLE, 0b11111010).payload]),
                         {CONFIG_THROTTLE: 2})
        self.assertEqual(decode_config([config(CONFIG_THRESHOLD, 0xF4).payload | 0xFFFF0000]),
                         {CONFIG_THRESHOLD: 4})

    def test_highest_legal_slot_wins(self):
        announce("several packets to one register: the highest legal slot wins")
        payloads = [config(CONFIG_THROTTLE, 1).payload, config(CONFIG_THROTTLE, 3).payload,
                    config(CONFIG_THROTTLE, 0).payload, config(CONFIG_THRESHOLD, 2).payload]
        self.assertEqual(decode_config(payloads), {CONFIG_THROTTLE: 3, CONFIG_THRESHOLD: 2})

    def test_tile_enables(self):
        announce("tile enables: legal with four or more of bits 7:0 set, the highest legal slot wins")
        for value in (0b00001111, 0b11110000, 0b01010101, 0b10010011, 0b11111110, 0b11111111):
            self.assertEqual(decode_config([config(CONFIG_TILE_ENABLE, value).payload]),
                             {CONFIG_TILE_ENABLE: value}, bin(value))
        for value in (0, 0b00000001, 0b00000111, 0b10000011, 0b11100000):
            self.assertEqual(decode_config([config(CONFIG_TILE_ENABLE, value).payload]), {}, bin(value))
        payloads = [config(CONFIG_TILE_ENABLE, 0b00001111).payload, config(CONFIG_TILE_ENABLE, 0b11110000).payload,
                    config(CONFIG_TILE_ENABLE, 0b00000111).payload, None]
        self.assertEqual(decode_config(payloads), {CONFIG_TILE_ENABLE: 0b11110000})
        payloads = [config(CONFIG_THROTTLE, 2).payload, config(CONFIG_TILE_ENABLE, 0b00111100).payload,
                    config(CONFIG_TILE_ENABLE, 0b11100000).payload, config(CONFIG_TILE_ENABLE, 0b11000011).payload]
        self.assertEqual(decode_config(payloads), {CONFIG_THROTTLE: 2, CONFIG_TILE_ENABLE: 0b11000011})
        self.assertEqual(TILE_ENABLE_RESET, 0b11111111)


class TestSteeringRule(unittest.TestCase):
    def steer(self, operations, ready_tags, fast_count=0, threshold=8, avail=None, pointer=0):
        ready, _ = group_source_readiness(list(operations), lambda tag: tag in ready_tags)
        avail = avail if avail is not None else [TILE_ENTRIES] * TILES
        return steer_group(list(operations), ready, fast_count, threshold, avail, pointer)

    def test_ready_table_and_group_dependence(self):
        announce("a source written by an older slot is not ready whatever the table says")
        operations = [uop(1, dst=7), uop(2, src1=7, src2=8), None, uop(3, src1=8, dst=9)]
        ready, in_group = group_source_readiness(operations, lambda tag: True)
        self.assertEqual(ready[1], [False, True])
        self.assertEqual(in_group[1], [True, False])
        self.assertEqual(ready[3], [True, True])
        self.assertIsNone(ready[2])

    def test_long_prediction(self):
        announce("a not-ready long source sends a micro-op to a tile, a ready one does not")
        operations = [uop(1, src1=5, long1=True), uop(2, src1=6, long1=True), uop(3, src2=5)]
        targets, _ = self.steer(operations, ready_tags={6})
        self.assertEqual(targets[:3], [0, FAST, FAST])

    def test_group_dependence_counts_for_steering(self):
        announce("R1: a long source written in the same group steers to a tile")
        operations = [uop(1, dst=7, op_class=MEM), uop(2, src1=7, long1=True), uop(3, src1=7)]
        targets, _ = self.steer(operations, ready_tags=set(range(256)))
        self.assertEqual(targets[:3], [FAST, 0, FAST])

    def test_threshold_counts_older_fast_picks(self):
        announce("R12: queue at 5 of 8 with threshold 8 takes three of four, the fourth goes slow")
        operations = [uop(age) for age in range(4)]
        targets, pointer = self.steer(operations, set(), fast_count=5, threshold=8, pointer=6)
        self.assertEqual(targets, [FAST, FAST, FAST, 6])
        self.assertEqual(pointer, 7)

    def test_threshold_below_queue_size(self):
        announce("threshold 2 with one entry: one fast pick then slow, threshold 0 sends all slow")
        operations = [uop(age) for age in range(4)]
        targets, _ = self.steer(operations, set(), fast_count=1, threshold=2)
        self.assertEqual(targets, [FAST, 0, 1, 2])
        targets, _ = self.steer(operations, set(), fast_count=0, threshold=0)
        self.assertEqual(targets, [0, 1, 2, 3])

    def test_full_queue(self):
        announce("a full fast queue steers to tiles even below the threshold test")
        operations = [uop(age) for age in range(2)]
        targets, _ = self.steer(operations, set(), fast_count=FAST_ENTRIES, threshold=8)
        self.assertEqual(targets[:2], [0, 1])

    def test_most_free_first(self):
        announce("slow micro-ops take the tiles with most free entries, four or more alike, ties from the pointer")
        operations = [uop(age, src1=9, long1=True) for age in range(4)]
        avail = [1, 0, 3, 0, 0, 0, 2, 1]
        targets, pointer = self.steer(operations, set(), avail=avail, pointer=5)
        self.assertEqual(targets, [2, 6, 7, 0])
        self.assertEqual(pointer, 1)
        targets, pointer = self.steer(operations[:3], set(), avail=[9, 25, 5, 1, 0, 0, 0, 6], pointer=1)
        self.assertEqual(targets[:3], [1, 2, 7])
        self.assertEqual(pointer, 4)
        targets, pointer = self.steer([uop(1)], set(), avail=avail, pointer=5)
        self.assertEqual(targets[0], FAST)
        self.assertEqual(pointer, 5)

    def test_level_tiles_rotate(self):
        announce("on level tiles, eight slow micro-ops in a row take every tile once from the pointer")
        for pointer in range(TILES):
            avail = [6] * TILES
            for first in range(pointer, pointer + 3):
                avail[first % TILES] = 7
            taken = []
            for count in (3, 4, 1):
                tiles, pointer_after = choose_tiles(count, avail, pointer)
                for tile in tiles:
                    avail[tile] -= 1
                taken += tiles
                pointer = pointer_after
            self.assertEqual(sorted(taken), list(range(TILES)))
            self.assertEqual(taken[0], (pointer - 8) % TILES)

    def test_no_tile_is_an_error(self):
        announce("a slow micro-op without a tile is reported, never dropped")
        with self.assertRaises(RuntimeError):
            self.steer([uop(1, src1=9, long1=True)] * 2, set(), avail=[0] * 7 + [1])


class TestIssueRule(unittest.TestCase):
    def test_priority_and_ports(self):
        announce("class ports: BRANCH on 0/1, MULDIV on 2, MEM on 4/5, ALU on the rest in order")
        classes = [ALU, BRANCH, MEM, ALU, MULDIV, MEM]
        self.assertEqual(allocate_ports(classes, 6, PORT_ENABLE_RESET), [1, 0, 4, 3, 2, 5])

    def test_restricted_places(self):
        announce("a third BRANCH and a second MULDIV are not admitted, a later ALU still issues")
        classes = [BRANCH, BRANCH, BRANCH, MULDIV, MULDIV, ALU, ALU]
        self.assertEqual(allocate_ports(classes, 6, PORT_ENABLE_RESET),
                         [0, 1, None, 2, None, 3, 4])

    def test_throttle(self):
        announce("N is min(throttle, enabled ports), the first N admitted issue")
        classes = [ALU, MULDIV, MULDIV, ALU, ALU]
        self.assertEqual(allocate_ports(classes, 2, PORT_ENABLE_RESET), [0, 2, None, None, None])
        self.assertEqual(issue_limit(6, 0b010101), 3)
        self.assertEqual(issue_limit(2, 0b010101), 2)

    def test_enables(self):
        announce("enables 0b100110: BRANCH on 1, MEM on 5, ALU on 2 only after MULDIV")
        self.assertEqual(class_places(0b100110), {BRANCH: 1, MULDIV: 1, MEM: 1})
        classes = [BRANCH, BRANCH, ALU, MEM, ALU, ALU]
        self.assertEqual(allocate_ports(classes, 6, 0b100110), [1, None, 2, 5, None, None])
        classes = [ALU, MULDIV, ALU]
        self.assertEqual(allocate_ports(classes, 6, 0b100110), [1, 2, 5])

    def test_wakeup_buses(self):
        announce("only ALU and BRANCH with a destination announce on their issue port")
        self.assertTrue(announces_on_issue(ALU, True))
        self.assertTrue(announces_on_issue(BRANCH, True))
        self.assertFalse(announces_on_issue(MULDIV, True))
        self.assertFalse(announces_on_issue(MEM, True))
        self.assertFalse(announces_on_issue(ALU, False))


class TestReadinessRule(unittest.TestCase):
    def test_credit(self):
        announce("disp_ready needs the free entries, each tile counted up to k, to reach 4k")
        self.assertEqual(credit_groups(True, True, True), 4)
        self.assertEqual(credit_groups(False, False, False), 1)
        self.assertTrue(dispatch_credit([4, 4, 4, 4, 0, 0, 0, 0], 4))
        self.assertTrue(dispatch_credit([2] * TILES, 4))
        self.assertFalse(dispatch_credit([2] * 7 + [1], 4))
        self.assertTrue(dispatch_credit([25, 25, 25, 1, 0, 0, 0, 0], 1))
        self.assertFalse(dispatch_credit([25, 25, 25, 1, 0, 0, 0, 0], 2))
        self.assertFalse(dispatch_credit([25, 25, 25, 0, 0, 0, 0, 0], 1))
        self.assertEqual(dispatch_room([9, 3, 0, 1, 2, 0, 5, 4], 3), 3 + 3 + 0 + 1 + 2 + 0 + 3 + 3)

    def test_disabled_tiles_give_no_room(self):
        announce("a disabled tile counts no room for the credit and ranks last for steering")
        self.assertEqual(enabled_room([25, 3, 0, 7, 25, 3, 0, 7], 0b00001111), [25, 3, 0, 7, 0, 0, 0, 0])
        self.assertTrue(dispatch_credit(enabled_room([25] * TILES, 0b00001111), 4))
        self.assertFalse(dispatch_credit(enabled_room([0] + [25] * 7, 0b00001111), 1))
        self.assertFalse(dispatch_credit(enabled_room([3] * 4 + [25] * 4, 0b00001111), 4))
        tiles, pointer = choose_tiles(4, enabled_room([25] * 4 + [1] * 4, 0b11110000), 0)
        self.assertEqual(sorted(tiles), [4, 5, 6, 7])
        self.assertEqual(pointer, 4)
        tiles, _ = choose_tiles(4, enabled_room([25] * TILES, 0b01010101), 3)
        self.assertEqual(tiles, [4, 6, 0, 2])
        with self.assertRaises(RuntimeError):
            choose_tiles(4, enabled_room([25] * TILES, 0b10000011), 0)

    def place(self, avail, sizes, pointer=0):
        avail = list(avail)
        for size in sizes:
            tiles, pointer = choose_tiles(size, avail, pointer)
            self.assertEqual(len(set(tiles)), size)
            for tile in tiles:
                avail[tile] -= 1
        return avail

    def test_four_tiles_with_one_free(self):
        announce("four slow micro-ops and exactly four tiles with one free entry: one group, then stall")
        avail = [0, 1, 0, 1, 1, 0, 1, 0]
        self.assertTrue(dispatch_credit(avail, 1))
        self.assertFalse(dispatch_credit(avail, 2))
        tiles, _ = choose_tiles(4, avail, 6)
        self.assertEqual(sorted(tiles), [1, 3, 4, 6])
        self.assertEqual(self.place(avail, [4]), [0] * TILES)
        with self.assertRaises(RuntimeError):
            self.place(avail, [4, 1])

    def test_three_tiles_full(self):
        announce("three tiles full: every group needs one of the other five, which bound the groups in flight")
        avail = [0, 0, 0, 1, 1, 0, 1, 0]
        self.assertFalse(dispatch_credit(avail, 1))
        avail = [25, 25, 25, 1, 1, 0, 1, 0]
        self.assertTrue(dispatch_credit(avail, 3))
        self.assertFalse(dispatch_credit(avail, 4))
        self.assertEqual(self.place(avail, [4, 4, 4]), [22, 22, 22, 0, 0, 0, 0, 0])
        with self.assertRaises(RuntimeError):
            self.place(avail, [4, 4, 4, 4])
        avail = [0, 0, 0, 4, 4, 4, 4, 4]
        self.assertTrue(dispatch_credit(avail, 4))
        self.place(avail, [4, 4, 4, 4], pointer=3)

    def test_groups_in_flight(self):
        announce("k groups in flight: most-free-first places any k groups of up to four exactly when "
                 "the rule allows them, for every tile state with up to six free entries a tile")
        generator = random.Random(5)
        checked = 0
        for state in itertools.combinations_with_replacement(range(7), TILES):
            avail = list(state)
            generator.shuffle(avail)
            for groups in range(1, 5):
                if dispatch_credit(avail, groups):
                    for sizes in ([4] * groups, [generator.randint(1, 4) for _ in range(groups)]):
                        self.place(avail, sizes, pointer=generator.randrange(TILES))
                    checked += 1
                else:
                    # No order places them, since each tile offers at most k of the 4k places.
                    with self.assertRaises(RuntimeError):
                        self.place(avail, [4] * groups)
        print(f"    {checked} tile states and group counts placed")

    def test_latency_table(self):
        announce("wakeup latencies table: I+1, I+2, R+3, I+5, R+6, A+4, A+7")
        self.assertEqual(WAKEUP_LATENCY[("fast", "fast issue")], ("I", 1))
        self.assertEqual(WAKEUP_LATENCY[("fast", "tile issue")], ("I", 2))
        self.assertEqual(WAKEUP_LATENCY[("fast", "return")], ("R", 3))
        self.assertEqual(WAKEUP_LATENCY[("tile", "fast issue")], ("I", 5))
        self.assertEqual(WAKEUP_LATENCY[("tile", "tile issue")], ("I", 5))
        self.assertEqual(WAKEUP_LATENCY[("tile", "return")], ("R", 6))
        self.assertEqual(DISPATCH_LATENCY, {"fast": 4, "tile": 7})


class TestSlowTile(unittest.TestCase):
    def clock(self, tile, write=None, wake=(), flush_age=None, grant=None, rst_n=True):
        tile.clock(rst_n, write, frozenset(wake), flush_age, grant)
        return tile.candidates, tile.free

    def test_offer_grant_and_credit(self):
        announce("tile: write fills at end of w, cr_free next cycle, two oldest offered, grant at P+3")
        tile = SlowTile()
        self.clock(tile, write=(uop(30, src1=9), (False, True)))
        self.assertEqual(tile.free, TILE_ENTRIES - 1)
        self.clock(tile, write=(uop(20, src1=9), (False, True)))
        self.clock(tile, write=(uop(10, src1=9), (False, True)))
        candidates, _ = self.clock(tile, wake={9})
        self.assertEqual(candidates, (None, None))
        candidates, _ = self.clock(tile)
        self.assertEqual([operation.age for operation in candidates], [10, 20])
        candidates, _ = self.clock(tile)
        self.assertEqual([operation and operation.age for operation in candidates], [30, None])
        candidates, _ = self.clock(tile)
        self.assertEqual(candidates, (None, None))
        candidates, free = self.clock(tile, grant=(True, (False, True)))
        self.assertEqual(free, TILE_ENTRIES - 2)
        self.assertEqual(candidates, (None, None))
        candidates, free = self.clock(tile, grant=(True, (True, False)))
        self.assertEqual(free, TILE_ENTRIES - 1)
        self.assertEqual([operation and operation.age for operation in candidates], [10, None])

    def test_wakeup_then_offer(self):
        announce("tile: wakeup compared in one cycle, offered in the next")
        tile = SlowTile()
        self.clock(tile, write=(uop(5, src1=40), (False, True)))
        candidates, _ = self.clock(tile, wake={40})
        self.assertEqual(candidates, (None, None))
        candidates, _ = self.clock(tile)
        self.assertEqual(candidates[0].age, 5)

    def test_flush_masks_and_wins(self):
        announce("tile: flush masks the pre-select, beats a grant, and drops a late grant")
        tile = SlowTile()
        self.clock(tile, write=(uop(50, src1=9), (False, True)))
        self.clock(tile, write=(uop(60, src1=9), (False, True)), wake={9})
        candidates, _ = self.clock(tile, flush_age=55)
        self.assertEqual([operation and operation.age for operation in candidates], [50, None])
        self.assertEqual(tile.free, TILE_ENTRIES - 1)
        self.clock(tile)
        self.clock(tile)
        candidates, free = self.clock(tile, grant=(True, (True, False)), flush_age=40)
        self.assertEqual(free, TILE_ENTRIES)
        self.clock(tile, write=(uop(70), (True, True)))
        candidates, free = self.clock(tile, grant=(True, (True, True)))
        self.assertEqual(free, TILE_ENTRIES - 1)
        self.assertEqual(candidates[0].age, 70)

    def test_full_tile_write_is_an_error(self):
        announce("tile: a write into a full tile is reported")
        tile = SlowTile(entries=2)
        self.clock(tile, write=(uop(1, src1=9), (False, True)))
        self.clock(tile, write=(uop(2, src1=9), (False, True)))
        with self.assertRaises(RuntimeError):
            self.clock(tile, write=(uop(3, src1=9), (False, True)))

    def test_reset_clears_one_cycle_later(self):
        announce("tile: rst_n low in t clears the tile at the end of t+1")
        tile = SlowTile()
        self.clock(tile, write=(uop(1, src1=9), (False, True)))
        self.clock(tile, rst_n=False, write=(uop(2, src1=9), (False, True)))
        self.assertEqual(tile.free, TILE_ENTRIES - 2)
        self.clock(tile)
        self.assertEqual(tile.free, TILE_ENTRIES)


# latencies at the pins

class TestLatency(unittest.TestCase):
    def test_dispatch_to_issue_fast(self):
        announce("a ready micro-op accepted in A issues from the fast queue in A+4")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=10)))
        bench.run(10)
        self.assertEqual(bench.accepted[1], 0)
        self.assertEqual(bench.issue_cycle(1), 4)

    def test_dispatch_to_issue_tile(self):
        announce("a ready micro-op steered to a tile (threshold 0) issues in A+7")
        bench = Bench()
        bench.dispatch(group(config(CONFIG_THRESHOLD, 0)), group(uop(1, dst=10)))
        bench.run(12)
        self.assertEqual(bench.accepted[1], 1)
        self.assertEqual(bench.issue_cycle(1), 1 + 7)

    def test_fast_back_to_back(self):
        announce("fast consumer of a fast ALU producer issues in I+1 (matrix), in and across groups")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=10), uop(2, src1=10, dst=11)), group(uop(3, src1=11, src2=10)))
        bench.run(12)
        self.assertEqual(bench.issue_cycle(1), 4)
        self.assertEqual(bench.issue_cycle(2), 5)
        self.assertEqual(bench.issue_cycle(3), 6)

    def test_fast_matrix_on_waiting_producer(self):
        announce("fast consumer linked to a waiting fast producer issues in I+1")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MEM)), group(uop(2, src1=50, dst=51)),
                       group(uop(3, src1=51)))
        bench.run(8)
        bench.give_return(10, 50)
        bench.run(10)
        self.assertEqual(bench.issue_cycle(2), 10 + 3)
        self.assertEqual(bench.issue_cycle(3), bench.issue_cycle(2) + 1)

    def test_fast_from_tile(self):
        announce("fast consumer of a tile ALU producer issues in I+2")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MEM)),
                       group(uop(2, src1=50, long1=True, dst=60), uop(3, src1=60)))
        bench.run(8)
        bench.give_return(10, 50)
        bench.run(15)
        producer = bench.issue_cycle(2)
        self.assertEqual(producer, 10 + 6)
        self.assertEqual(bench.issue_cycle(3), producer + 2)

    def test_fast_from_return(self):
        announce("fast consumer of a return tag issues in R+3")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MULDIV)), group(uop(2, src1=50)))
        bench.run(8)
        bench.give_return(9, 50)
        bench.run(10)
        self.assertEqual(bench.issue_cycle(2), 9 + 3)

    def test_tile_from_issue(self):
        announce("tile consumer of an ALU producer issues in I+5 (fast and tile producers)")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MEM)),
                       group(uop(2, src1=50, dst=60), uop(3, src1=60, long1=True)),
                       group(uop(4, src1=50, long1=True, dst=61), uop(5, src1=61, long1=True)))
        bench.run(8)
        bench.give_return(10, 50)
        bench.run(25)
        self.assertEqual(bench.issue_cycle(2), 13)
        self.assertEqual(bench.issue_cycle(3), 13 + 5)
        self.assertEqual(bench.issue_cycle(4), 16)
        self.assertEqual(bench.issue_cycle(5), 16 + 5)

    def test_tile_from_return(self):
        announce("tile consumer of a return tag issues in R+6 and both return ports wake it")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MEM), uop(2, dst=51, op_class=MEM)),
                       group(uop(3, src1=50, src2=51, long1=True, long2=True)))
        bench.run(8)
        bench.give_return(11, 50)
        bench.give_return(11, 51)
        bench.run(12)
        self.assertEqual(bench.issue_cycle(3), 11 + 6)

    def test_same_tag_on_both_returns(self):
        announce("one tag on both return ports is one set and wakes every consumer")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MEM)),
                       group(uop(2, src1=50), uop(3, src1=50, long1=True)))
        bench.run(8)
        bench.give_return(10, 50)
        bench.give_return(10, 50)
        bench.run(12)
        self.assertEqual(bench.issue_cycle(2), 13)
        self.assertEqual(bench.issue_cycle(3), 16)

    def test_clear_beats_set(self):
        announce("a destination dispatched while its old tag is on a wakeup bus ends clear")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=70)))
        bench.dispatch(group(uop(2, dst=70, op_class=MEM)), earliest=3)
        bench.dispatch(group(uop(3, src1=70)), earliest=4)
        bench.run(12)
        self.assertEqual(bench.issue_cycle(1), 4)
        self.assertEqual(bench.accepted[2], 3)
        self.assertNotIn(3, bench.issued)
        bench.give_return(12, 70)
        bench.run(6)
        self.assertEqual(bench.issue_cycle(3), 15)


# dispatch credit at the pins

class TestCredit(unittest.TestCase):
    def fill_by_tile(self):
        # Each tile's waiters read one load, since slow micro-op i of a level fill lands in tile i mod 8.
        bench = Bench()
        loads = [uop(index, dst=200 + index, op_class=MEM) for index in range(TILES)]
        bench.dispatch(group(*loads[:4]), group(*loads[4:]))
        total = TILES * TILE_ENTRIES
        for index in range(total // 4):
            bench.dispatch(group(*[uop(10 + index * 4 + slot, src1=200 + (index * 4 + slot) % TILES, long1=True)
                                   for slot in range(4)]))
        bench.dispatch(group(*[uop(10 + total + slot, src1=200, long1=True) for slot in range(4)]))
        bench.run(total // 4 + 20)
        self.assertFalse(bench.ready_trace[-1])
        self.assertEqual(len([age for age in bench.accepted if age >= 10]), total)

        # Level tiles keep room for k groups of four until their last 4k entries, so the fill never stalls.
        cycles = sorted({bench.accepted[age] for age in bench.accepted if age >= 10})
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + total // 4)))
        return bench, total

    def test_level_fill_and_four_tiles(self):
        announce("a level fill of every entry never stalls; then three draining tiles keep disp_ready low, "
                 "and a fourth opens it the cycle after its first issue")
        bench, total = self.fill_by_tile()
        release = bench.cycle + 2
        for tile in range(3):
            bench.give_return(release + tile // 2, 200 + tile)
        bench.run(40)
        self.assertFalse(any(bench.ready_trace[release:]))
        self.assertEqual(len([age for age in bench.issued if age >= 10]), 3 * TILE_ENTRIES)
        release = bench.cycle + 2
        bench.give_return(release, 200 + 3)
        bench.run(15)
        first = min(cycle for index in range(3, total, TILES) for cycle in bench.issued.get(10 + index, []))
        self.assertEqual(first, release + 6)
        self.assertFalse(any(bench.ready_trace[release:first + 1]))
        self.assertTrue(bench.ready_trace[first + 1])
        self.assertEqual(bench.accepted[10 + total], first + 1)
        print(f"    return in {release}, first issue of the fourth tile in {first}, disp_ready high in {first + 1}")


# design review cases

class TestReviewCases(unittest.TestCase):
    def test_r1_dependence_inside_group(self):
        announce("R1: load and its consumer in one group, the consumer waits for the return tag")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=7, op_class=MEM), uop(2, src1=7, long1=True),
                             uop(3, src1=7), uop(4, dst=8)))
        bench.run(10)
        self.assertNotIn(2, bench.issued)
        self.assertNotIn(3, bench.issued)
        bench.give_return(10, 7)
        bench.run(10)
        self.assertEqual(bench.issue_cycle(2), 16)
        self.assertEqual(bench.issue_cycle(3), 13)

    def test_r2_chains_across_groups(self):
        announce("R2: four dependent chains across back-to-back groups issue one step a cycle")
        bench = Bench()
        groups = 60
        for index in range(groups):
            slots = []
            for chain in range(4):
                age = index * 4 + chain
                source = 100 + ((index - 1) % 2) * 4 + chain if index else None
                slots.append(uop(age, dst=100 + (index % 2) * 4 + chain, src1=source))
            bench.dispatch(group(*slots))
        bench.run(groups + 10)
        for index in range(1, groups):
            for chain in range(4):
                age = index * 4 + chain
                self.assertEqual(bench.issue_cycle(age), bench.issue_cycle(age - 4) + 1)
        self.assertTrue(all(bench.ready_trace[:groups]))
        window = range(10, groups)
        rate = sum(bench.issue_count(cycle) for cycle in window) / len(window)
        print(f"    chains: {rate:.2f} micro-ops a cycle")
        self.assertEqual(rate, 4.0)

    def test_r3_credit_counts_current_group(self):
        announce("R3: all-slow dispatch into full tiles never writes a full tile, loses nothing")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM), config(CONFIG_THRESHOLD, 0)))
        total = 60 * 4
        for index in range(60):
            bench.dispatch(group(*[uop(1 + index * 4 + slot, src1=90, long1=True) for slot in range(4)]))
        bench.run(120)
        waiting = [age for age in range(1, total + 1) if age in bench.accepted]
        self.assertEqual(len(waiting), TILES * TILE_ENTRIES)
        self.assertFalse(bench.ready_trace[-1])
        self.assertEqual(sum(len(bench.issued.get(age, [])) for age in range(1, total + 1)), 0)
        bench.give_return(bench.cycle, 90)
        bench.run(150)
        for age in range(1, total + 1):
            bench.issue_cycle(age)
        print(f"    accepted {len(waiting)} before the tiles filled, all {total} issued once")

    def test_r4_matrix_ignores_return_producers(self):
        announce("R4: mul and dependent add in the fast queue, add issues at R+3, not I+1")
        bench = Bench()
        bench.dispatch(group(uop(1, dst=50, op_class=MULDIV), uop(2, src1=50, dst=51)),
                       group(uop(3, dst=52, op_class=MEM)), group(uop(4, src1=52)))
        bench.run(12)
        self.assertEqual(bench.issue_cycle(1), 4)
        self.assertEqual(bench.issue_cycle(3), 5)
        self.assertNotIn(2, bench.issued)
        self.assertNotIn(4, bench.issued)
        bench.give_return(12, 50)
        bench.give_return(13, 52)
        bench.run(8)
        self.assertEqual(bench.issue_cycle(2), 15)
        self.assertEqual(bench.issue_cycle(4), 16)

    def test_r11_oldest_first_per_decision(self):
        announce("R11: a rejected candidate is hidden three cycles, a younger one of its tile passes")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM)))
        slow = []
        for index in range(17):
            if index == 0:
                slow.append(uop(10, src1=90, long1=True, op_class=MULDIV))
            elif index == 8:
                slow.append(uop(18, src1=90, long1=True, op_class=MULDIV))
            elif index == 16:
                slow.append(uop(26, src1=90, long1=True))
            else:
                slow.append(uop(10 + index, src1=91, long1=True))
        for start in range(0, 17, 4):
            bench.dispatch(group(*slow[start:start + 4]))
        bench.run(15)
        bench.give_return(15, 90)
        bench.run(15)
        self.assertEqual(bench.issue_cycle(10), 15 + 6)
        self.assertEqual(bench.issue_cycle(26), 15 + 7)
        self.assertEqual(bench.issue_cycle(18), 15 + 10)
        print("    ages 10, 26, 18 issue in cycles R+6, R+7, R+10")

    def test_r12_threshold_with_full_group(self):
        announce("R12: five queued, threshold 8, a group of four ready: three fast, one to a tile")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM)),
                       group(*[uop(1 + index, src1=90) for index in range(4)]),
                       group(uop(5, src1=90)),
                       group(*[uop(6 + index) for index in range(4)]))
        bench.run(15)
        accepted = bench.accepted[6]
        self.assertEqual([bench.issue_cycle(age) for age in (6, 7, 8)], [accepted + 4] * 3)
        self.assertEqual(bench.issue_cycle(9), accepted + 7)

    def test_r7_configuration_cannot_hang(self):
        announce("R7: packets that would leave MULDIV with no port or throttle 0 are ignored")
        bench = Bench()
        bench.dispatch(group(config(CONFIG_PORT_ENABLE, 0b111011), config(CONFIG_THROTTLE, 0),
                             uop(1, dst=5, op_class=MULDIV)))
        bench.run(10)
        self.assertEqual(bench.issue_cycle(1), 4)
        self.assertEqual(bench.ports[1], [2])
        self.assertEqual(bench.model.port_enable, PORT_ENABLE_RESET)
        self.assertEqual(bench.model.throttle, THROTTLE_RESET)


# configuration timing

class TestConfiguration(unittest.TestCase):
    def stream(self, bench, first_age, groups, extra=None, extra_at=None):
        for index in range(groups):
            ages = range(first_age + index * 4, first_age + index * 4 + 4)
            slots = [uop(age) for age in ages]
            if extra is not None and index == extra_at:
                slots[3] = extra
            bench.dispatch(group(*slots))

    def test_throttle_from_a_plus_3(self):
        announce("throttle 2 in a group with micro-ops applies on the ports from A+3")
        bench = Bench()
        self.stream(bench, 0, 12, extra=config(CONFIG_THROTTLE, 2), extra_at=4)
        bench.run(40)
        accepted = 4
        self.assertEqual(bench.accepted[16], accepted)
        counts = [bench.issue_count(cycle) for cycle in range(accepted, accepted + 8)]
        print(f"    issues per cycle from A: {counts}")
        self.assertGreater(counts[2], 2)
        self.assertTrue(all(count <= 2 for count in counts[3:]))
        self.assertEqual(counts[3], 2)

    def test_enables_from_a_plus_3(self):
        announce("port enables 0b010101 apply on the ports from A+3")
        bench = Bench()
        self.stream(bench, 0, 12, extra=config(CONFIG_PORT_ENABLE, 0b010101), extra_at=4)
        bench.run(40)
        accepted = 4
        used_before = {port for port, operation in enumerate(bench.issue_trace[accepted + 2]) if operation}
        self.assertTrue(used_before - {0, 2, 4})
        for cycle in range(accepted + 3, 40):
            used = {port for port, operation in enumerate(bench.issue_trace[cycle]) if operation}
            self.assertTrue(used <= {0, 2, 4}, f"cycle {cycle} used {used}")
        for age in range(48):
            if age != 19:
                bench.issue_cycle(age)

    def test_threshold_from_next_group(self):
        announce("threshold 0: own group steered with the old value, next group goes to the tiles")
        bench = Bench()
        bench.dispatch(group(uop(1), uop(2), config(CONFIG_THRESHOLD, 0), uop(3)),
                       group(uop(4), uop(5)))
        bench.run(15)
        self.assertEqual([bench.issue_cycle(age) for age in (1, 2, 3)], [4, 4, 4])
        self.assertEqual([bench.issue_cycle(age) for age in (4, 5)], [1 + 7, 1 + 7])

    def test_highest_legal_slot_on_the_pins(self):
        announce("several throttle packets in one group: highest legal slot (3) wins, illegal 7 ignored")
        bench = Bench()
        bench.dispatch(group(config(CONFIG_THROTTLE, 1), config(CONFIG_THROTTLE, 3),
                             config(CONFIG_THROTTLE, 7)))
        self.stream(bench, 0, 8)
        bench.run(20)
        self.assertEqual(max(bench.issue_count(cycle) for cycle in range(20)), 3)


# flush

class TestFlush(unittest.TestCase):
    def busy_bench(self):
        bench = Bench()
        bench.dispatch(group(uop(0, dst=200, op_class=MEM), uop(1, dst=201, op_class=MEM)))
        for index in range(6):
            base = 2 + index * 4
            bench.dispatch(group(uop(base, src1=200, long1=True), uop(base + 1, src1=201),
                                 uop(base + 2), uop(base + 3, src1=201, long1=True)))
        for index in range(20):
            base = 26 + index * 4
            bench.dispatch(group(*[uop(base + slot) for slot in range(4)]))
        return bench

    def test_flush_timing(self):
        announce("flush in F: no flushed micro-op on a port from F+2, disp_ready low F+1..F+3")
        bench = self.busy_bench()
        flush_cycle = 14
        flush_age = 40
        bench.flushes[flush_cycle] = flush_age
        bench.give_return(flush_cycle - 1, 200)
        bench.give_return(flush_cycle, 201)
        bench.run_to(flush_cycle + 1)
        bench.withdraw(lambda entry: False)
        bench.run_to(flush_cycle + 4)
        bench.dispatch(group(*[uop(40 + slot) for slot in range(4)]))
        bench.run(30)
        self.assertEqual(bench.ready_trace[flush_cycle + 1:flush_cycle + 4], [False] * 3)
        self.assertTrue(bench.ready_trace[flush_cycle + 4])
        late = [(cycle, operation.age) for cycle in range(flush_cycle + 2, bench.cycle)
                for operation in bench.issue_trace[cycle]
                if operation is not None and age_flushed(operation.age, flush_age)
                and bench.accepted[operation.age] <= flush_cycle]
        self.assertEqual(late, [])
        for age in range(2, flush_age):
            bench.issue_cycle(age)
        self.assertEqual(bench.issue_cycle(40), flush_cycle + 4 + 4)
        flushed_at_f1 = [operation.age for operation in bench.issue_trace[flush_cycle + 1]
                         if operation is not None and age_flushed(operation.age, flush_age)]
        print(f"    flushed micro-ops still on a port in F+1: {flushed_at_f1}")

    def test_group_accepted_in_flush_cycle(self):
        announce("a group accepted in F is filtered by age, its older slots still issue")
        bench = Bench()
        bench.dispatch(group(uop(10), uop(11), uop(12), uop(13)))
        bench.flushes[0] = 12
        bench.run(10)
        self.assertEqual(bench.accepted[12], 0)
        self.assertEqual(bench.issue_cycle(10), 4)
        self.assertEqual(bench.issue_cycle(11), 4)
        self.assertNotIn(12, bench.issued)
        self.assertNotIn(13, bench.issued)

    def test_r5_never_offered_entry_in_f_plus_2(self):
        announce("R5: a tile entry younger than the flush that turns ready for a pre-select in F+2 never issues")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM)),
                       group(uop(1, src1=90, long1=True), uop(2, src1=90, long1=True)))
        bench.run(10)
        flush_cycle = 12
        bench.give_return(flush_cycle - 1, 90)
        bench.flushes[flush_cycle] = 2
        bench.run(20)
        self.assertEqual(bench.issue_cycle(1), flush_cycle - 1 + 6)
        self.assertNotIn(2, bench.issued)

    def test_offered_candidates_and_grants_in_flight(self):
        announce("R5: flush with candidates offered in F-1..F+1: none younger than the flush issues")
        for lead in range(-3, 3):
            bench = Bench()
            bench.dispatch(group(uop(0, dst=90, op_class=MEM)),
                           group(*[uop(1 + slot, src1=90, long1=True) for slot in range(4)]))
            bench.run(6)
            flush_cycle = 14
            bench.give_return(flush_cycle - 3 + lead, 90)
            bench.flushes[flush_cycle] = 3
            bench.run(20)
            late = [age for age in (3, 4) if any(cycle >= flush_cycle + 2 for cycle in bench.issued.get(age, []))]
            self.assertEqual(late, [], f"return offset {lead}")
            bench.issue_cycle(1)
            bench.issue_cycle(2)

    def test_second_flush_younger(self):
        announce("second flush in F+1 with a younger age keeps the older age and restarts the window")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM)),
                       group(*[uop(90 + slot, src1=90, long1=True) for slot in range(4)]),
                       group(*[uop(94 + slot, src1=90, long1=True) for slot in range(4)]))
        bench.run(8)
        bench.give_return(8, 90)
        flush_cycle = 11
        bench.flushes[flush_cycle] = 91
        bench.flushes[flush_cycle + 1] = 96
        bench.run(20)
        self.assertEqual(bench.issue_cycle(90), 14)
        for age in range(91, 98):
            self.assertNotIn(age, bench.issued, f"age {age}")
        self.assertEqual(bench.ready_trace[flush_cycle + 1:flush_cycle + 6], [False] * 4 + [True])

    def test_second_flush_older(self):
        announce("second flush in F+2 with an older age removes the ages between the two")
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM)),
                       group(*[uop(90 + slot, src1=90, long1=True) for slot in range(4)]),
                       group(*[uop(94 + slot, src1=90, long1=True) for slot in range(4)]))
        bench.run(8)
        bench.give_return(12, 90)
        flush_cycle = 11
        bench.flushes[flush_cycle] = 96
        bench.flushes[flush_cycle + 2] = 91
        bench.run(20)
        self.assertEqual(bench.issue_cycle(90), 18)
        for age in range(91, 98):
            self.assertNotIn(age, bench.issued, f"age {age}")
        self.assertEqual(bench.ready_trace[flush_cycle + 1:flush_cycle + 7], [False] * 5 + [True])

    def test_flush_across_wrap(self):
        announce("flush at age 510 removes 510, 511, 0, 1 and keeps 508, 509")
        bench = Bench()
        bench.dispatch(group(uop(500, dst=90, op_class=MEM)),
                       group(*[uop(age, src1=90) for age in (508, 509, 510, 511)]),
                       group(*[uop(age, src1=90, long1=True) for age in (512, 513)]))
        bench.run(8)
        bench.flushes[8] = 510
        bench.give_return(9, 90)
        bench.run(20)
        self.assertEqual(bench.issue_cycle(508), 12)
        self.assertEqual(bench.issue_cycle(509), 12)
        for age in (510, 511, 0, 1):
            self.assertNotIn(age, bench.issued)


# reset

class TestReset(unittest.TestCase):
    def reset_run(self, length):
        bench = Bench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM)))
        for index in range(10):
            bench.dispatch(group(*[uop(1 + index * 4 + slot, src1=90 if slot == 3 else None,
                                       long1=slot == 3) for slot in range(4)]))
        start = 6
        bench.resets = set(range(start, start + length + 1))
        bench.run_to(start + 1)
        bench.withdraw(lambda entry: False)
        bench.run_to(start + length + 5)
        bench.dispatch(group(uop(100), uop(101, dst=7), uop(102, src1=7)))
        bench.run(15)
        return bench, start

    def check_reset(self, length):
        bench, start = self.reset_run(length)
        print(f"    disp_ready R-1..R+k+6: {bench.ready_trace[start - 1:start + length + 7]}")
        self.assertTrue(bench.ready_trace[start - 1])
        self.assertEqual(bench.ready_trace[start:start + length + 5], [False] * (length + 5))
        self.assertTrue(bench.ready_trace[start + length + 5])
        late = [age for age, cycles in bench.issued.items()
                if age < 100 and any(cycle > start + 1 for cycle in cycles)]
        self.assertEqual(late, [])
        first = start + length + 5
        self.assertEqual(bench.accepted[100], first)
        self.assertEqual(bench.issue_cycle(100), first + 4)
        self.assertEqual(bench.issue_cycle(102), first + 5)

    def test_one_cycle_reset(self):
        announce("rst_n low one cycle R: disp_ready low from R, high in R+5, old micro-ops gone")
        self.check_reset(0)

    def test_long_reset(self):
        announce("rst_n low R..R+3: disp_ready high in R+8, first group after it issues normally")
        self.check_reset(3)

    def test_group_offered_in_reset(self):
        announce("a group offered in R after disp_ready was high in R-1 is not taken, and none of it issues")
        for length in (0, 2):
            bench, start = self.reset_run(length)
            offered = [age for age in range(1, 41) if age not in bench.accepted]
            print(f"    k = {length}: last age taken {max(age for age in bench.accepted if age < 100)}, "
                  f"disp_ready in R-1 and R: {bench.ready_trace[start - 1:start + 1]}")
            self.assertTrue(bench.ready_trace[start - 1])
            self.assertFalse(bench.ready_trace[start])
            self.assertNotIn(start, bench.accepted.values())
            self.assertTrue(offered)
            self.assertEqual([age for age in offered if age in bench.issued], [])

    def test_flush_ignored_while_settling(self):
        announce("flush_valid in R+k+4 is ignored, in R+k+5 it is taken")
        for offset, taken in ((4, False), (5, True)):
            bench = Bench()
            bench.resets = {3, 4}
            bench.flushes[4 + offset] = 0
            bench.run(15)
            self.assertTrue(bench.ready_trace[9])
            self.assertEqual(bench.ready_trace[4 + offset + 1], not taken)

    def test_configuration_reset(self):
        announce("reset returns throttle, enables and threshold to their reset values")
        bench = Bench()
        bench.dispatch(group(config(CONFIG_THROTTLE, 2), config(CONFIG_PORT_ENABLE, 0b010101),
                             config(CONFIG_THRESHOLD, 1)))
        bench.run(4)
        self.assertEqual((bench.model.throttle, bench.model.port_enable, bench.model.threshold),
                         (2, 0b010101, 1))
        bench.resets = {4}
        bench.run(6)
        self.assertEqual((bench.model.throttle, bench.model.port_enable, bench.model.threshold),
                         (THROTTLE_RESET, PORT_ENABLE_RESET, THRESHOLD_RESET))


# tile enables

def slow_group(first_age, source):
    return group(*[uop(first_age + slot, src1=source, long1=True) for slot in range(4)])


class EnableBench(Bench):
    def __init__(self, tile_entries=TILE_ENTRIES):
        super().__init__(tile_entries)
        self.accept_cycles = set()
        self.enable_trace = []
        self.tile_of = {}

    def step(self):
        now = self.cycle
        waiting = len(self.pending)
        outputs = super().step()
        if len(self.pending) < waiting:
            self.accept_cycles.add(now)

        # enables loaded at the end of this cycle and the tile writes steered in it
        self.enable_trace.append(self.model.tile_enable)
        for tile, write in enumerate(self.model.writes):
            if write is not None:
                self.tile_of[write[0].age] = tile
        return outputs

    def enable_cycle(self, accepted):
        # first cycle from A+2 with disp_ready low and no group accepted in the cycle before
        cycle = accepted + 2
        while self.ready_trace[cycle] or cycle - 1 in self.accept_cycles:
            cycle += 1
        return cycle

    def enable_changes(self):
        changes = []
        previous = TILE_ENABLE_RESET
        for cycle, value in enumerate(self.enable_trace):
            if value != previous:
                changes.append((cycle, value))
            previous = value
        return changes

    def tiles_of(self, ages):
        return {self.tile_of[age] for age in ages}


def tiles_in(value):
    return {tile for tile in range(TILES) if value >> tile & 1}


def ready_string(trace):
    return "".join(str(int(ready)) for ready in trace)


class TestTileEnables(unittest.TestCase):
    def test_idle_link(self):
        announce("tile-enable write alone on an idle link: E = A+3, disp_ready low in A+3 and A+4")
        bench = EnableBench()
        bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
        bench.run(8)
        print(f"    disp_ready from A: {ready_string(bench.ready_trace)}")
        self.assertEqual(bench.enable_cycle(0), 3)
        self.assertEqual(bench.enable_changes(), [(3, 0b00001111)])
        self.assertEqual(bench.ready_trace, [True] * 3 + [False] * 2 + [True] * 3)

    def test_groups_behind_the_write(self):
        announce("groups accepted in A+1 and A+2: E = A+4 and disp_ready low in A+3 to A+5, "
                 "also for a value that changes nothing; an illegal value holds nothing")
        for value in (0b00000111, TILE_ENABLE_RESET, 0b11110000):
            bench = EnableBench()
            for index in range(12):
                slots = [uop(index * 4 + slot) for slot in range(4)]
                if index == 4:
                    slots[3] = config(CONFIG_TILE_ENABLE, value)
                bench.dispatch(group(*slots))
            bench.run(20)
            accepted = 4
            trace = bench.ready_trace[:16]
            print(f"    value {value:08b}: disp_ready {ready_string(trace)}")
            self.assertEqual(bench.accepted[16], accepted)
            for age in range(48):
                if age != 19:
                    bench.issue_cycle(age)
            if value == 0b00000111:
                self.assertEqual(trace, [True] * 16)
                self.assertEqual(bench.enable_changes(), [])
                continue
            enable = bench.enable_cycle(accepted)
            self.assertEqual(enable, accepted + 4)
            self.assertEqual(trace, [True] * (accepted + 3) + [False] * 3 + [True] * 6)
            self.assertEqual(bench.enable_changes(), [] if value == TILE_ENABLE_RESET else [(enable, value)])

    def test_write_in_a_room_stall(self):
        announce("disp_ready low in A+1 and A+2 for room: E = A+2, and the write keeps it low "
                 "in A+3, where room alone would raise it")
        for value in (0b00000111, 0b11110000):
            # Two-entry tiles stall after the packet, and the return of tag 90 frees entries in time
            # for room alone to raise disp_ready in A+3.
            bench = EnableBench(tile_entries=2)
            bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM)),
                           slow_group(2, 90), slow_group(6, 91), slow_group(10, 90),
                           group(config(CONFIG_TILE_ENABLE, value)))
            bench.dispatch(*[slow_group(14 + index * 4, 91) for index in range(5)])
            bench.give_return(3, 90)
            bench.run(16)
            accepted = 4
            print(f"    value {value:08b}: disp_ready {ready_string(bench.ready_trace)}")
            self.assertEqual(sorted(bench.accept_cycles)[:5], list(range(accepted + 1)))
            if value == 0b00000111:
                self.assertEqual(bench.ready_trace[accepted + 1:accepted + 4], [False, False, True])
                continue
            enable = bench.enable_cycle(accepted)
            self.assertEqual(enable, accepted + 2)
            self.assertEqual(bench.enable_changes(), [(enable, value)])
            self.assertEqual(bench.ready_trace[accepted + 1:accepted + 5], [False] * 3 + [True])
            later = [age for age in bench.tile_of if bench.accepted[age] > enable]
            self.assertTrue(later)
            self.assertEqual(bench.tiles_of(later), tiles_in(value))

    def test_disable_with_groups_in_flight(self):
        announce("disable T4-T7 while T0-T3 are full: the groups counted with T4-T7 enter them by E, "
                 "later groups never do, and T4-T7 drain by grants and a flush")
        bench = EnableBench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM),
                             uop(2, dst=92, op_class=MEM)))

        # fill T0-T3 with waiters of tag 90 and T4-T7 with waiters of tag 91
        fill = TILES * TILE_ENTRIES // 4
        bench.dispatch(*[slow_group(10 + index * 4, 90 if index % 2 == 0 else 91) for index in range(fill)])
        bench.run(fill + 8)
        self.assertFalse(bench.ready_trace[-1])
        for parity, tiles in ((0, {0, 1, 2, 3}), (1, {4, 5, 6, 7})):
            ages = [10 + index * 4 + slot for index in range(parity, fill, 2) for slot in range(4)]
            self.assertEqual(bench.tiles_of(ages), tiles)

        # drain T4-T7
        bench.give_return(bench.cycle, 91)
        bench.run(40)
        for index in range(1, fill, 2):
            for slot in range(4):
                bench.issue_cycle(10 + index * 4 + slot)

        # the packet's group and two more, all counted with T4-T7
        first = 10 + fill * 4
        bench.dispatch(group(*[uop(first + slot, src1=92, long1=True) for slot in range(3)],
                             config(CONFIG_TILE_ENABLE, 0b00001111)),
                       slow_group(first + 3, 92), slow_group(first + 7, 92))
        bench.run(12)
        accepted = bench.accepted[first]
        self.assertEqual([bench.accepted[first + 3], bench.accepted[first + 7]], [accepted + 1, accepted + 2])
        enable = bench.enable_cycle(accepted)
        self.assertEqual(enable, accepted + 4)
        self.assertEqual(bench.enable_changes(), [(enable, 0b00001111)])
        self.assertEqual(bench.tiles_of(range(first, first + 11)), {4, 5, 6, 7})
        print(f"    A {accepted}, E {enable}, ages {first} to {first + 10} in T4-T7")

        # flush the youngest group inside the disabled tiles
        flush_cycle = bench.cycle
        bench.flushes[flush_cycle] = first + 7
        bench.run(6)

        # T0-T3 drain, and the groups after E take only T0-T3
        later = first + 12
        bench.dispatch(*[slow_group(later + index * 4, 92) for index in range(6)])
        release = bench.cycle + 2
        bench.give_return(release, 90)
        bench.run(30)
        self.assertFalse(any(bench.ready_trace[accepted + 3:release + 1]))
        self.assertGreater(bench.accepted[later], release)
        self.assertEqual(bench.tiles_of(range(later, later + 24)), {0, 1, 2, 3})
        for age in range(first + 7, first + 11):
            self.assertNotIn(age, bench.issued)

        # every waiter of tag 92 issues once, the ones in T4-T7 too
        bench.give_return(bench.cycle, 92)
        bench.run(30)
        for age in list(range(first, first + 7)) + list(range(later, later + 24)):
            bench.issue_cycle(age)
        for index in range(0, fill, 2):
            for slot in range(4):
                bench.issue_cycle(10 + index * 4 + slot)

    def test_reenable(self):
        announce("T4-T7 drained while disabled, then enabled again: the groups counted before E stay "
                 "in T0-T3, and the groups after E fill every entry of the eight tiles")
        bench = EnableBench()
        bench.dispatch(group(uop(0, dst=90, op_class=MEM), uop(1, dst=91, op_class=MEM)))
        bench.dispatch(*[slow_group(10 + index * 4, 91) for index in range(4)])
        bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
        bench.dispatch(*[slow_group(26 + index * 4, 90) for index in range(6)])
        bench.run(20)
        disable = bench.enable_changes()[0][0]
        self.assertEqual(bench.tiles_of(range(10, 26)), set(range(TILES)))
        self.assertEqual(bench.tiles_of([age for age in range(26, 50) if bench.accepted[age] > disable]),
                         {0, 1, 2, 3})

        # drain the waiters of tag 91, half of them from disabled tiles
        bench.give_return(bench.cycle, 91)
        bench.run(20)
        for age in range(10, 26):
            bench.issue_cycle(age)

        # enable every tile and fill to the last entry
        start = bench.cycle
        bench.dispatch(group(config(CONFIG_TILE_ENABLE, TILE_ENABLE_RESET)))
        bench.dispatch(*[slow_group(50 + index * 4, 90) for index in range(46)])
        bench.run(70)
        accepted = min(cycle for cycle in bench.accept_cycles if cycle >= start)
        enable = bench.enable_cycle(accepted)
        self.assertEqual(bench.enable_changes()[-1], (enable, TILE_ENABLE_RESET))
        waiting = [age for age in range(50, 234) if age in bench.accepted]
        print(f"    enabled again at the end of {enable}, {len(waiting)} more waiters accepted")
        self.assertFalse(bench.ready_trace[-1])
        self.assertEqual(len(waiting), TILES * TILE_ENTRIES - 24)
        before = [age for age in waiting if bench.accepted[age] < enable]
        after = [age for age in waiting if bench.accepted[age] > enable]
        self.assertEqual(len(before), 8)
        self.assertEqual(bench.tiles_of(before), {0, 1, 2, 3})
        self.assertEqual(bench.tiles_of(after), set(range(TILES)))

        bench.give_return(bench.cycle, 90)
        bench.run(60)
        for age in range(26, 50):
            bench.issue_cycle(age)
        for age in waiting:
            bench.issue_cycle(age)

    def test_flush_during_the_wait(self):
        announce("flush in A to A+3 with the packet's micro-ops flushed: the write applies at E, "
                 "disp_ready rises in the later of F+4 and E+2")
        for offset, expected in ((0, 2), (1, 2), (2, 3), (3, 3)):
            bench = EnableBench()
            bench.dispatch(group(uop(5, dst=90, op_class=MEM), uop(10), uop(11),
                                 config(CONFIG_TILE_ENABLE, 0b00001111)))
            bench.flushes[offset] = 10
            bench.run_to(offset + 4)
            bench.dispatch(slow_group(20, 90), slow_group(24, 90))
            bench.run(16)
            enable = bench.enable_cycle(0)
            rise = max(offset + 4, enable + 2)
            print(f"    F = A+{offset}: E = A+{enable}, disp_ready {ready_string(bench.ready_trace[:rise + 2])}")
            self.assertEqual(enable, expected)
            self.assertEqual(bench.enable_changes(), [(enable, 0b00001111)])
            self.assertFalse(any(bench.ready_trace[offset + 1:rise]))
            self.assertTrue(bench.ready_trace[rise])
            self.assertEqual(bench.accepted[20], rise)
            self.assertEqual(bench.issue_cycle(5), 4)
            for age in (10, 11):
                self.assertTrue(all(cycle < offset + 2 for cycle in bench.issued.get(age, [])))
            self.assertEqual(bench.tiles_of(range(20, 28)), {0, 1, 2, 3})

    def test_reset_drops_the_wait(self):
        announce("rst_n low in one cycle from A+1 to E (A+1 to A+3): the write is dropped, every tile is enabled, "
                 "and disp_ready follows the reset alone")
        for reset in range(1, 4):
            bench = EnableBench()
            bench.dispatch(group(config(CONFIG_TILE_ENABLE, 0b00001111)))
            bench.resets = {reset}
            bench.run_to(reset + 2)
            bench.dispatch(group(uop(19, dst=90, op_class=MEM)), slow_group(20, 90), slow_group(24, 90))
            bench.run(16)
            print(f"    R = A+{reset}: disp_ready {ready_string(bench.ready_trace[:reset + 7])}")
            self.assertLessEqual(reset, bench.enable_cycle(0))
            self.assertEqual(bench.ready_trace[reset + 1:reset + 6], [False] * 4 + [True])
            self.assertEqual(bench.accepted[19], reset + 5)
            self.assertTrue(all(value == TILE_ENABLE_RESET for value in bench.enable_trace[reset + 1:]))
            if reset < 3:
                self.assertEqual(bench.enable_changes(), [])
            self.assertEqual(bench.tiles_of(range(20, 28)), set(range(TILES)))

    def test_second_write_replaces(self):
        announce("a second legal write before E replaces the waiting value, which applies once at E; "
                 "an illegal second write changes nothing")
        for gap, second, expected in ((1, 0b11110000, 0b11110000), (2, 0b11110000, 0b11110000),
                                      (1, 0b00110000, 0b00001111)):
            bench = EnableBench()
            bench.dispatch(group(uop(5, dst=90, op_class=MEM), config(CONFIG_TILE_ENABLE, 0b00001111)))
            bench.dispatch(group(config(CONFIG_TILE_ENABLE, second)), earliest=gap)
            bench.run_to(8)
            bench.dispatch(slow_group(20, 90), slow_group(24, 90))
            bench.run(12)
            enable = bench.enable_cycle(0)
            print(f"    second write in A+{gap}, value {second:08b}: E = A+{enable}, "
                  f"disp_ready {ready_string(bench.ready_trace[:enable + 3])}")
            self.assertEqual(sorted(bench.accept_cycles)[:2], [0, gap])
            self.assertEqual(enable, 3 if gap == 1 else 4)
            self.assertEqual(bench.enable_changes(), [(enable, expected)])
            self.assertFalse(any(bench.ready_trace[3:enable + 2]))
            self.assertTrue(bench.ready_trace[enable + 2])
            self.assertEqual(bench.tiles_of(range(20, 28)), tiles_in(expected))

    def test_illegal_writes_change_nothing(self):
        announce("illegal tile-enable packets leave disp_ready and every issue port as without them")
        generator = random.Random(11)
        groups = []
        producers = []
        age = 0
        for _ in range(45):
            slots = []
            for _ in range(4):
                if generator.random() < 0.2:
                    slots.append(generator.choice((0, 0b1, 0b111, 0b10100100, 0b11000001, 0b00010110)))
                    continue
                sources = [generator.choice(producers[-12:]) if producers and generator.random() < 0.6 else None
                           for _ in range(2)]
                op_class = generator.choice((ALU, ALU, ALU, BRANCH, MEM, MEM))
                slots.append(uop(age, dst=20 + age,
                                 src1=sources[0] and sources[0][0], long1=bool(sources[0] and sources[0][1]),
                                 src2=sources[1] and sources[1][0], long2=bool(sources[1] and sources[1][1]),
                                 op_class=op_class))
                producers.append((20 + age, op_class == MEM))
                age += 1
            if all(isinstance(slot, int) for slot in slots):
                slots[0] = None
            groups.append(slots)

        benches = []
        for with_packets in (True, False):
            bench = Bench()
            bench.return_latency = 5
            for slots in groups:
                bench.dispatch(tuple(config(CONFIG_TILE_ENABLE, slot) if isinstance(slot, int) and with_packets
                                     else None if isinstance(slot, int) else slot for slot in slots))
            bench.run(250)
            for operation_age in range(age):
                bench.issue_cycle(operation_age)
            benches.append(bench)
        packets = sum(isinstance(slot, int) for slots in groups for slot in slots)
        print(f"    {age} micro-ops and {packets} illegal packets, {len(benches[0].ready_trace)} cycles compared")
        self.assertEqual(benches[0].ready_trace, benches[1].ready_trace)
        self.assertEqual(benches[0].issue_trace, benches[1].issue_trace)


# throughput

class TestThroughput(unittest.TestCase):
    def test_four_independent_a_cycle(self):
        announce("four independent micro-ops a cycle are dispatched and issued without a stall")
        bench = Bench()
        groups = 1000
        for index in range(groups):
            bench.dispatch(group(*[uop(index * 4 + slot, dst=(index * 4 + slot) % 256)
                                   for slot in range(4)]))
        bench.run(groups + 10)
        self.assertTrue(all(bench.ready_trace[:groups]))
        window = range(10, groups)
        rate = sum(bench.issue_count(cycle) for cycle in window) / len(window)
        print(f"    sustained {rate:.2f} micro-ops a cycle over {len(window)} cycles")
        self.assertEqual(rate, 4.0)
        self.assertEqual(sum(len(cycles) for cycles in bench.issued.values()), groups * 4)


# packed pin vectors

class TestPinVectors(unittest.TestCase):
    def test_vectors(self):
        announce("packed pin vectors: slot s at [W*s +: W], port p at [W*p +: W], packet reads payload[15:0]")
        pins = {name: 0 for name in (
            "disp_valid", "disp_cfg", "disp_src1_valid", "disp_src1_tag", "disp_src1_long",
            "disp_src2_valid", "disp_src2_tag", "disp_src2_long", "disp_dst_valid", "disp_dst_tag",
            "disp_class", "disp_age", "disp_payload", "ld_valid", "ld_tag", "flush_valid", "flush_age")}
        pins["rst_n"] = 1
        pins["disp_valid"] = 0b1010
        pins["disp_cfg"] = 0b1000
        pins["disp_src1_valid"] = 0b0010
        pins["disp_src1_tag"] = 0x33 << 8
        pins["disp_dst_valid"] = 0b0010
        pins["disp_dst_tag"] = 0x44 << 8
        pins["disp_class"] = MEM << 2
        pins["disp_age"] = 300 << 9
        pins["disp_payload"] = (0xABCD << 64) | (0xFFFF0102 << 192)
        pins["ld_valid"] = 0b10
        pins["ld_tag"] = 0x55 << 8
        inputs = inputs_from_vectors(pins)
        self.assertIsNone(inputs.group[0])
        self.assertEqual(inputs.group[1], uop(300, dst=0x44, src1=0x33, op_class=MEM, payload=0xABCD))
        self.assertEqual(inputs.group[3], ConfigPacket(payload=0x0102))
        self.assertEqual(inputs.returns, (None, 0x55))
        self.assertIsNone(inputs.flush_age)
        model = Scheduler()
        for _ in range(5):
            vectors = outputs_to_vectors(model.step(inputs))
            inputs = PinInputs()
        self.assertEqual(vectors["iss_valid"], 0b010000)
        self.assertEqual(vectors["iss_age"], 300 << 36)
        self.assertEqual(vectors["iss_class"], MEM << 8)
        self.assertEqual(vectors["iss_payload"], 0xABCD << 256)


# random traffic against a scoreboard

class Rename:
    def __init__(self, generator):
        self.generator = generator
        self.serial = 0
        self.free_tags = list(range(16, 256))
        self.live_tags = []
        self.retired_tags = []
        self.producer = {}
        self.consumers = {}
        self.announced = {}
        self.operations = {}

    def make_op(self):
        generator = self.generator
        sources = []
        for _ in range(2):
            if self.live_tags and generator.random() < 0.6:
                sources.append(generator.choice(self.live_tags))
            elif generator.random() < 0.5:
                sources.append(generator.randrange(16))
            else:
                sources.append(None)
        op_class = generator.choices([ALU, BRANCH, MULDIV, MEM], [6, 1, 1, 2])[0]
        longs = [source in self.producer and self.producer[source].op_class in (MULDIV, MEM)
                 and generator.random() < 0.8 for source in sources]
        dst = None
        if self.free_tags and generator.random() < 0.8:
            dst = self.free_tags.pop(0)
        operation = uop(self.serial, dst=dst, src1=sources[0], src2=sources[1],
                        long1=longs[0], long2=longs[1], op_class=op_class, payload=self.serial)
        self.operations[self.serial] = operation
        self.serial += 1
        if dst is not None:
            self.producer[dst] = operation
            self.announced.pop(dst, None)
            self.live_tags.append(dst)
            if len(self.live_tags) > 24:
                self.retired_tags.append(self.live_tags.pop(0))
        for source in sources:
            if source is not None and source >= 16:
                self.consumers.setdefault(source, set()).add(operation.payload)
        return operation

    def release(self, finished):
        for tag in list(self.retired_tags):
            operation = self.producer[tag]
            waiting = [serial for serial in self.consumers.get(tag, ()) if serial not in finished]
            if operation.payload in finished and tag in self.announced and not waiting:
                self.retired_tags.remove(tag)
                del self.producer[tag]
                self.consumers.pop(tag, None)
                self.free_tags.append(tag)

    def flush(self, first_serial):
        for tag in list(self.live_tags):
            if self.producer[tag].payload >= first_serial:
                self.live_tags.remove(tag)
                self.retired_tags.append(tag)


class TestRandomTraffic(unittest.TestCase):
    def run_traffic(self, seed, cycles=3000, tile_writes=False):
        generator = random.Random(seed)
        bench = Bench()
        rename = Rename(generator)
        settings = {"throttle": THROTTLE_RESET, "enable": PORT_ENABLE_RESET}
        setting_changes = {}
        issue_of = {}
        accepted = set()
        flushed = set()
        flush_cycles = []
        waiting_returns = []
        errors = []
        next_flush = generator.randrange(100, 300)
        withdraw_at = None
        hold_until_low = False
        tile_enable = TILE_ENABLE_RESET
        waiting_enable = None
        applied_at = None
        accepted_last = False
        self.applied_enables = 0

        while bench.cycle < cycles:
            now = bench.cycle

            # offer a group while the window has room
            unfinished = [serial for serial in accepted if serial not in issue_of and serial not in flushed]
            oldest = min(unfinished, default=rename.serial)
            room = rename.serial - oldest < 160
            if not bench.pending and now < cycles - 300 and not hold_until_low and room:
                slots = []
                for _ in range(4):
                    roll = generator.random()
                    if roll < 0.03:
                        register = generator.randrange(4 if tile_writes else 3)
                        value = generator.randrange(256 if register == CONFIG_TILE_ENABLE else 16)
                        slots.append(config(register, value))
                    elif roll < 0.85:
                        slots.append(rename.make_op())
                    else:
                        slots.append(None)
                if any(slot is not None for slot in slots):
                    bench.dispatch(tuple(slots))

            # return tags, two a cycle
            due = [item for item in waiting_returns if item[0] <= now][:2]
            for item in due:
                waiting_returns.remove(item)
                bench.give_return(now, item[1])
                rename.announced.setdefault(item[1], now)

            # flush an unissued micro-op now and then
            flush_serial = None
            if now == next_flush and now < cycles - 300:
                choices = sorted(serial for serial in unfinished)
                if choices:
                    flush_serial = generator.choice(choices)
                    bench.flushes[now] = flush_serial % 512
                    flush_cycles.append(now)
                next_flush = now + generator.randrange(100, 300)

            offered = bench.pending[0][1] if bench.pending else None
            ready = bench.model.disp_ready
            outputs = bench.step()

            # acceptance and the settings it carries
            if offered is not None and ready:
                for slot in offered:
                    if isinstance(slot, MicroOp):
                        accepted.add(slot.payload)
                writes = decode_config([slot.payload if isinstance(slot, ConfigPacket) else None
                                        for slot in offered])
                if writes:
                    setting_changes[now + 3] = writes
            if now in setting_changes:
                writes = setting_changes.pop(now)
                settings["throttle"] = writes.get(CONFIG_THROTTLE, settings["throttle"])
                settings["enable"] = writes.get(CONFIG_PORT_ENABLE, settings["enable"])

            # tile enables, with E found from the pins
            if tile_writes:
                for tile, write in enumerate(bench.model.writes):
                    if write is not None and not tile_enable >> tile & 1:
                        errors.append(f"cycle {now}: serial {write[0].payload} steered to disabled tile {tile}")
                holding = waiting_enable is not None and now >= waiting_enable[1] + 3
                if ready and (holding or now == applied_at):
                    errors.append(f"cycle {now}: disp_ready high while tile enables wait")
                if waiting_enable is not None and now >= waiting_enable[1] + 2 and not ready and not accepted_last:
                    tile_enable = waiting_enable[0]
                    waiting_enable = None
                    applied_at = now + 1
                    self.applied_enables += 1
                if offered is not None and ready:
                    value = decode_config([slot.payload if isinstance(slot, ConfigPacket) else None
                                           for slot in offered]).get(CONFIG_TILE_ENABLE)
                    if value is not None:
                        # A later write replaces the value, and the wait runs from the first.
                        first = waiting_enable[1] if waiting_enable is not None else now
                        waiting_enable = (value, first)
                accepted_last = offered is not None and ready

            # rename side of a flush
            if flush_serial is not None:
                for serial in range(flush_serial, rename.serial):
                    flushed.add(serial)
                rename.flush(flush_serial)
                waiting_returns[:] = [item for item in waiting_returns
                                      if rename.producer[item[1]].payload < flush_serial]
                withdraw_at = now + 1
                hold_until_low = True
            if withdraw_at == now:
                bench.withdraw(lambda entry: False)
            if hold_until_low and withdraw_at is not None and now >= withdraw_at and not outputs.disp_ready:
                hold_until_low = False
                withdraw_at = None

            # check the issue ports
            issued_now = [(port, operation) for port, operation in enumerate(outputs.issue)
                          if operation is not None]
            limit = min(settings["throttle"], bin(settings["enable"]).count("1"))
            if len(issued_now) > limit:
                errors.append(f"cycle {now}: {len(issued_now)} issued over the limit {limit}")
            for port, operation in issued_now:
                serial = operation.payload
                if not settings["enable"] >> port & 1:
                    errors.append(f"cycle {now}: port {port} disabled")
                allowed = {ALU: range(6), BRANCH: (0, 1), MULDIV: (2,), MEM: (4, 5)}[operation.op_class]
                if port not in allowed:
                    errors.append(f"cycle {now}: class {operation.op_class} on port {port}")
                if serial in issue_of:
                    errors.append(f"cycle {now}: serial {serial} issued twice")
                if serial not in accepted:
                    errors.append(f"cycle {now}: serial {serial} never accepted")
                if serial in flushed and flush_cycles and now >= flush_cycles[-1] + 2:
                    errors.append(f"cycle {now}: flushed serial {serial} issued")
                for valid, tag, _ in operation.sources():
                    if valid and tag >= 16 and not rename.announced.get(tag, now) < now:
                        errors.append(f"cycle {now}: serial {serial} issued before source {tag}")
                issue_of[serial] = now
            for port, operation in issued_now:
                if not operation.dst_valid or operation.payload in flushed:
                    continue
                if operation.op_class in (ALU, BRANCH):
                    rename.announced[operation.dst_tag] = now
                else:
                    waiting_returns.append((now + generator.randrange(2, 12), operation.dst_tag))
            rename.release(set(issue_of) | flushed)

        missing = sorted(serial for serial in accepted if serial not in issue_of and serial not in flushed)
        return len(accepted), len(issue_of), len(flushed), len(flush_cycles), missing, errors

    def test_random_traffic(self):
        announce("random traffic with packets, returns and flushes: every micro-op issues once, "
                 "never early, within class, enables and throttle")
        for seed in (1, 2, 3):
            accepted, issued, flushed, flushes, missing, errors = self.run_traffic(seed)
            print(f"    seed {seed}: accepted {accepted}, issued {issued}, flushes {flushes}, "
                  f"flushed {flushed}, missing {len(missing)}, errors {len(errors)}")
            self.assertEqual(errors[:5], [])
            self.assertEqual(missing[:5], [])
            self.assertGreater(issued, 3000)

    def test_random_traffic_with_tile_enables(self):
        announce("random traffic with tile-enable writes among the packets: no micro-op steered to a tile "
                 "disabled in its steering cycle, disp_ready low from A+3 to E+1, every micro-op issues once")
        for seed in (4, 5):
            accepted, issued, flushed, flushes, missing, errors = self.run_traffic(seed, tile_writes=True)
            print(f"    seed {seed}: accepted {accepted}, issued {issued}, flushes {flushes}, flushed {flushed}, "
                  f"writes applied {self.applied_enables}, missing {len(missing)}, errors {len(errors)}")
            self.assertEqual(errors[:5], [])
            self.assertEqual(missing[:5], [])
            self.assertGreater(self.applied_enables, 10)
            self.assertGreater(issued, 2500)


if __name__ == "__main__":
    unittest.main()
