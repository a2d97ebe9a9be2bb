# Akita-IQ cycle model

from dataclasses import dataclass

from rules import (
    FAST, FAST_ENTRIES, ISSUE_WIDTH, REGISTERS, TILES, TILE_ENTRIES,
    CONFIG_PORT_ENABLE, CONFIG_THRESHOLD, CONFIG_THROTTLE, CONFIG_TILE_ENABLE,
    PORT_ENABLE_RESET, THRESHOLD_RESET, THROTTLE_RESET, TILE_ENABLE_RESET,
    ConfigPacket, MicroOp,
    age_flushed, allocate_ports, announces_on_issue, credit_groups, decode_config,
    dispatch_credit, enabled_room, group_source_readiness, older_age, oldest_first, steer_group,
)

SETTLE_CYCLES = 4
FLUSH_WINDOW = 3


@dataclass(frozen=True)
class PinInputs:
    group: tuple = (None, None, None, None)
    returns: tuple = (None, None)
    flush_age: object = None
    rst_n: bool = True


@dataclass(frozen=True)
class PinOutputs:
    disp_ready: bool
    issue: tuple


# in-flight and queued micro-ops
class InFlight:
    __slots__ = ("op", "ready", "in_group")

    def __init__(self, op, ready, in_group):
        self.op = op
        self.ready = list(ready)
        self.in_group = list(in_group)


class FastEntry:
    __slots__ = ("op", "ready", "producers")

    def __init__(self, op, ready):
        self.op = op
        self.ready = list(ready)
        self.producers = set()

    def requests(self):
        return all(self.ready) and not self.producers


class TileEntry:
    __slots__ = ("op", "ready", "offered")

    def __init__(self, op, ready):
        self.op = op
        self.ready = list(ready)
        self.offered = False


def granted(grant):
    if grant is None or not grant[0]:
        return 0
    return sum(grant[1])


def wake_sources(entry, wake):
    for index, (valid, tag, _) in enumerate(entry.op.sources()):
        if valid and tag in wake:
            entry.ready[index] = True


class SlowTile:
    def __init__(self, entries=TILE_ENTRIES):
        self.size = entries
        self._clear()
        self.reset = False

    def _clear(self):
        self.entries = []
        self.offers = [(), (), ()]
        self.candidates = (None, None)
        self.free = self.size

    def clock(self, rst_n, write, wake, flush_age, grant):
        if self.reset:
            self._clear()
            self.reset = not rst_n
            return

        # flush compare
        flushed = set()
        if flush_age is not None:
            flushed = {entry for entry in self.entries if age_flushed(entry.op.age, flush_age)}

        # pre-select two oldest ready entries
        eligible = [entry for entry in self.entries
                    if all(entry.ready) and not entry.offered and entry not in flushed]
        offer = tuple(oldest_first(eligible, lambda entry: entry.op.age)[:2])

        # compare sources with the wakeup buses
        for entry in self.entries:
            wake_sources(entry, wake)

        # Answer the offer of three cycles ago. An offer answered with gr_valid low returns to
        # eligible, so that no entry stays offered.
        accepted = set()
        grant_valid, grant_accept = grant if grant is not None else (False, (False, False))
        for slot, entry in enumerate(self.offers[0]):
            if entry not in self.entries:
                continue
            if grant_valid and grant_accept[slot]:
                accepted.add(entry)
            else:
                entry.offered = False

        # free, mark and write
        if write is not None and len(self.entries) >= self.size:
            raise RuntimeError("write into a full tile")
        self.entries = [entry for entry in self.entries
                        if entry not in flushed and entry not in accepted]
        for entry in offer:
            entry.offered = True
        if write is not None:
            operation, ready = write
            self.entries.append(TileEntry(operation, ready))

        self.offers = [self.offers[1], self.offers[2], offer]
        self.candidates = tuple(entry.op for entry in offer) + (None,) * (2 - len(offer))
        self.free = self.size - len(self.entries)
        self.reset = not rst_n


class Scheduler:
    def __init__(self, tile_entries=TILE_ENTRIES):
        self.tiles = [SlowTile(tile_entries) for _ in range(TILES)]
        self.cycle = 0
        self._clear_top()
        self.disp_ready = True
        self.rst = False
        self.settle = 0
        self.tile_rst_n = True
        self.free_counts = [tile_entries] * TILES

    def _clear_top(self):
        self.group_d1 = None
        self.group_d2 = None
        self.ready = [True] * REGISTERS
        self.throttle = THROTTLE_RESET
        self.port_enable = PORT_ENABLE_RESET
        self.threshold = THRESHOLD_RESET
        self.tile_enable = TILE_ENABLE_RESET
        self.waiting_tile_enable = TILE_ENABLE_RESET
        self.tile_wait = False
        self.fast = []
        self.candidates = []
        self.issue = [None] * ISSUE_WIDTH
        self.returns = (None, None)
        self.window = 0
        self.window_age = 0
        self.wake_copy = frozenset()
        self.tile_flush = None
        self.grants = [None] * TILES
        self.grants_last = [None] * TILES
        self.writes = [None] * TILES
        self.history = ([0] * TILES, [0] * TILES)
        self.pointer = 0

    def wakeup_buses(self):
        tags = set()
        for operation in self.issue:
            if operation is not None and announces_on_issue(operation.op_class, operation.dst_valid):
                tags.add(operation.dst_tag)
        for tag in self.returns:
            if tag is not None:
                tags.add(tag)
        return frozenset(tags)

    def tile_avail(self):
        # Writes of the two previous cycles are not yet counted, nor are the grants on the tile pins
        # in this cycle and the last, which free their entries before a write steered now lands.
        return [self.free_counts[tile] - self.history[0][tile] - self.history[1][tile]
                + granted(self.grants[tile]) + granted(self.grants_last[tile])
                for tile in range(TILES)]

    def step(self, pins):
        # The rst_n pin closes the port in the first cycle of a reset
        ready = self.disp_ready and pins.rst_n
        outputs = PinOutputs(ready, tuple(self.issue))
        group_present = any(slot is not None for slot in pins.group)
        accepted = ready and group_present
        wake = self.wakeup_buses()
        live = pins.rst_n and self.settle == 0
        filtering = self.window > 0
        filter_age = self.window_age

        def removed(age):
            return filtering and age_flushed(age, filter_age)

        # Apply waiting tile enables only once D1 is empty and disp_ready is low, because every group
        # accepted before was counted with the old enables and must also be steered with them.
        apply_tile_enable = self.tile_wait and self.group_d1 is None and not self.disp_ready

        # sample tile outputs
        tile_candidates = [tile.candidates for tile in self.tiles]
        tile_free = [tile.free for tile in self.tiles]

        # global select
        requests = oldest_first([entry for entry in self.fast
                                 if entry.requests() and not removed(entry.op.age)],
                                lambda entry: entry.op.age)
        offered = oldest_first([candidate for candidate in self.candidates
                                if not removed(candidate[2].age)],
                               lambda candidate: candidate[2].age)
        classes = [entry.op.op_class for entry in requests]
        classes += [candidate[2].op_class for candidate in offered]
        ports = allocate_ports(classes, self.throttle, self.port_enable)
        next_issue = [None] * ISSUE_WIDTH
        fast_issued = set()
        accept = [[False, False] for _ in range(TILES)]
        for index, port in enumerate(ports):
            if port is None:
                continue
            if index < len(requests):
                fast_issued.add(requests[index])
                next_issue[port] = requests[index].op
            else:
                tile, slot, operation = offered[index - len(requests)]
                accept[tile][slot] = True
                next_issue[port] = operation

        # dispatch D1
        config_writes = {}
        clears = []
        next_group_d2 = None
        if self.group_d1 is not None:
            group = [slot if isinstance(slot, ConfigPacket) or slot is None or not removed(slot.age)
                     else None for slot in self.group_d1]
            config_writes = decode_config([slot.payload if isinstance(slot, ConfigPacket) else None
                                           for slot in group])
            operations = [slot if isinstance(slot, MicroOp) else None for slot in group]
            ready, in_group = group_source_readiness(
                operations, lambda tag: self.ready[tag] or tag in wake)
            records = [InFlight(operation, ready[slot], in_group[slot]) if operation is not None else None
                       for slot, operation in enumerate(operations)]
            clears = [operation.dst_tag for operation in operations
                      if operation is not None and operation.dst_valid]
            next_group_d2 = (records, config_writes.get(CONFIG_THRESHOLD))

        # dispatch D2
        avail = enabled_room(self.tile_avail(), self.tile_enable)
        fast_writes = []
        tile_writes = [None] * TILES
        written = [0] * TILES
        next_threshold = self.threshold
        next_pointer = self.pointer
        if self.group_d2 is not None:
            records, threshold_write = self.group_d2
            if threshold_write is not None:
                next_threshold = threshold_write
            records = [record if record is not None and not removed(record.op.age) else None
                       for record in records]

            # compare with this cycle's wakeup buses
            for record in records:
                if record is None:
                    continue
                for index, (valid, tag, _) in enumerate(record.op.sources()):
                    if valid and not record.in_group[index] and tag in wake:
                        record.ready[index] = True

            targets, next_pointer = steer_group(
                [record.op if record is not None else None for record in records],
                [record.ready if record is not None else None for record in records],
                len(self.fast), self.threshold, avail, self.pointer)

            new_entries = {}
            for slot, record in enumerate(records):
                if record is None:
                    continue
                if targets[slot] == FAST:
                    entry = FastEntry(record.op, record.ready)
                    self._link_producers(entry, record, slot, records, new_entries, fast_issued)
                    new_entries[slot] = entry
                    fast_writes.append(entry)
                else:
                    tile = targets[slot]
                    tile_writes[tile] = (record.op, tuple(record.ready))
                    written[tile] += 1

        # disp_ready register input
        # Count this cycle as a group whenever disp_ready is high, so that the register never
        # depends on disp_valid.
        groups = credit_groups(self.group_d2 is not None, self.group_d1 is not None, self.disp_ready)
        credit = dispatch_credit(avail, groups)
        flush_taken = live and pins.flush_age is not None
        flush_hold = flush_taken or self.window > 1
        next_settle = SETTLE_CYCLES if not pins.rst_n else max(self.settle - 1, 0)
        next_disp_ready = (pins.rst_n and not self.rst and next_settle == 0
                           and not flush_hold and not self.tile_wait and credit)

        # clock the tiles with the top's registers
        for index, tile in enumerate(self.tiles):
            tile.clock(self.tile_rst_n, self.writes[index], self.wake_copy,
                       self.tile_flush, self.grants[index])

        # fast queue
        survivors = [entry for entry in self.fast
                     if entry not in fast_issued and not removed(entry.op.age)]
        for entry in survivors:
            entry.producers -= fast_issued
            wake_sources(entry, wake)
        self.fast = survivors + fast_writes
        if len(self.fast) > FAST_ENTRIES:
            raise RuntimeError("fast queue overflow")

        # ready table, set before clear
        for tag in wake:
            self.ready[tag] = True
        for tag in clears:
            self.ready[tag] = False

        # configuration
        if CONFIG_THROTTLE in config_writes:
            self.throttle = config_writes[CONFIG_THROTTLE]
        if CONFIG_PORT_ENABLE in config_writes:
            self.port_enable = config_writes[CONFIG_PORT_ENABLE]
        self.threshold = next_threshold
        if apply_tile_enable:
            self.tile_enable = self.waiting_tile_enable
            self.tile_wait = False
        if CONFIG_TILE_ENABLE in config_writes:
            self.waiting_tile_enable = config_writes[CONFIG_TILE_ENABLE]
            self.tile_wait = True

        # candidate stage
        self.candidates = []
        if not self.settle:
            for tile, pair in enumerate(tile_candidates):
                for slot, operation in enumerate(pair):
                    if operation is not None and not removed(operation.age):
                        self.candidates.append((tile, slot, operation))

        # issue, grant and write registers
        self.issue = next_issue
        self.grants_last = self.grants
        self.grants = [(True, tuple(accept[tile])) for tile in range(TILES)]
        self.writes = tile_writes
        self.history = (written, self.history[0])
        self.pointer = next_pointer
        self.free_counts = tile_free
        self.wake_copy = wake
        # Drive fl_* for the whole window. The repeated removal finds nothing new.
        self.tile_flush = filter_age if filtering else None
        self.tile_rst_n = pins.rst_n
        self.returns = tuple(pins.returns) if live else (None, None)

        # flush window
        if flush_taken:
            self.window_age = older_age(filter_age, pins.flush_age) if filtering else pins.flush_age
            self.window = FLUSH_WINDOW
        elif self.window:
            self.window -= 1

        # dispatch stages
        self.group_d1 = tuple(pins.group) if accepted else None
        self.group_d2 = next_group_d2
        self.disp_ready = next_disp_ready

        # reset
        if self.rst:
            self._clear_top()
        self.rst = not pins.rst_n
        self.settle = next_settle
        self.cycle += 1
        return outputs

    def _link_producers(self, entry, record, slot, records, new_entries, fast_issued):
        for index, (valid, tag, _) in enumerate(record.op.sources()):
            if not valid or entry.ready[index]:
                continue

            # producer in an older slot of this group
            if record.in_group[index]:
                for older_slot in range(slot):
                    older = records[older_slot]
                    if older is None or not older.op.dst_valid or older.op.dst_tag != tag:
                        continue
                    if older_slot in new_entries and announces_on_issue(older.op.op_class, True):
                        entry.producers.add(new_entries[older_slot])
                        entry.ready[index] = True
                continue

            # Link only ALU and BRANCH producers, because MULDIV and MEM results come by return tag.
            # A producer issued in this cycle links nothing, since its column clears at this edge.
            for producer in self.fast:
                if not announces_on_issue(producer.op.op_class, producer.op.dst_valid):
                    continue
                if producer.op.dst_tag != tag:
                    continue
                if producer not in fast_issued:
                    entry.producers.add(producer)
                entry.ready[index] = True


# packed pin vectors
def field(vector, index, width):
    return vector >> (width * index) & ((1 << width) - 1)


def inputs_from_vectors(pins):
    slots = []
    for slot in range(4):
        if not field(pins["disp_valid"], slot, 1):
            slots.append(None)
        elif field(pins["disp_cfg"], slot, 1):
            slots.append(ConfigPacket(payload=field(pins["disp_payload"], slot, 64) & 0xFFFF))
        else:
            slots.append(MicroOp(
                src1_valid=bool(field(pins["disp_src1_valid"], slot, 1)),
                src1_tag=field(pins["disp_src1_tag"], slot, 8),
                src1_long=bool(field(pins["disp_src1_long"], slot, 1)),
                src2_valid=bool(field(pins["disp_src2_valid"], slot, 1)),
                src2_tag=field(pins["disp_src2_tag"], slot, 8),
                src2_long=bool(field(pins["disp_src2_long"], slot, 1)),
                dst_valid=bool(field(pins["disp_dst_valid"], slot, 1)),
                dst_tag=field(pins["disp_dst_tag"], slot, 8),
                op_class=field(pins["disp_class"], slot, 2),
                age=field(pins["disp_age"], slot, 9),
                payload=field(pins["disp_payload"], slot, 64)))
    returns = tuple(field(pins["ld_tag"], port, 8) if field(pins["ld_valid"], port, 1) else None
                    for port in range(2))
    flush_age = pins["flush_age"] if pins["flush_valid"] else None
    return PinInputs(group=tuple(slots), returns=returns, flush_age=flush_age,
                     rst_n=bool(pins["rst_n"]))


def outputs_to_vectors(outputs):
    layout = (("iss_valid", 1, lambda operation: 1),
              ("iss_src1_tag", 8, lambda operation: operation.src1_tag),
              ("iss_src2_tag", 8, lambda operation: operation.src2_tag),
              ("iss_dst_valid", 1, lambda operation: int(operation.dst_valid)),
              ("iss_dst_tag", 8, lambda operation: operation.dst_tag),
              ("iss_class", 2, lambda operation: operation.op_class),
              ("iss_age", 9, lambda operation: operation.age),
              ("iss_payload", 64, lambda operation: operation.payload))
    vectors = {"disp_ready": int(outputs.disp_ready)}
    for name, width, value in layout:
        vectors[name] = 0
        for port, operation in enumerate(outputs.issue):
            if operation is not None:
                vectors[name] |= value(operation) << (width * port)
    return vectors
