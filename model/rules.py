# Akita-IQ scheduling rules

from dataclasses import dataclass

# sizes
TAG_WIDTH = 8
AGE_WIDTH = 9
DISPATCH_WIDTH = 4
ISSUE_WIDTH = 6
RETURN_WIDTH = 2
TILES = 8
TILE_ENTRIES = 24
FAST_ENTRIES = 8
REGISTERS = 1 << TAG_WIDTH

# port classes
ALU = 0
BRANCH = 1
MULDIV = 2
MEM = 3
RESTRICTED_CLASSES = (BRANCH, MULDIV, MEM)
CLASS_PORTS = {
    ALU: (0, 1, 2, 3, 4, 5),
    BRANCH: (0, 1),
    MULDIV: (2,),
    MEM: (4, 5),
}

# configuration registers
CONFIG_THROTTLE = 0
CONFIG_PORT_ENABLE = 1
CONFIG_THRESHOLD = 2
CONFIG_TILE_ENABLE = 3
THROTTLE_RESET = 6
PORT_ENABLE_RESET = 0b111111
THRESHOLD_RESET = 8
TILE_ENABLE_RESET = 0b11111111

# steering targets other than a tile number
FAST = "fast"


@dataclass(frozen=True)
class MicroOp:
    src1_valid: bool = False
    src1_tag: int = 0
    src1_long: bool = False
    src2_valid: bool = False
    src2_tag: int = 0
    src2_long: bool = False
    dst_valid: bool = False
    dst_tag: int = 0
    op_class: int = ALU
    age: int = 0
    payload: int = 0

    def sources(self):
        return ((self.src1_valid, self.src1_tag, self.src1_long),
                (self.src2_valid, self.src2_tag, self.src2_long))


@dataclass(frozen=True)
class ConfigPacket:
    payload: int = 0


# ages
def age_older(a, b):
    low_mask = (1 << (AGE_WIDTH - 1)) - 1
    same_wrap = (a >> (AGE_WIDTH - 1)) == (b >> (AGE_WIDTH - 1))
    if same_wrap:
        return (a & low_mask) < (b & low_mask)
    return (a & low_mask) > (b & low_mask)


def age_flushed(age, flush_age):
    return not age_older(age, flush_age)


def older_age(a, b):
    return a if age_older(a, b) else b


def oldest_first(items, age_of):
    ordered = []
    for item in items:
        position = 0
        while position < len(ordered) and age_older(age_of(ordered[position]), age_of(item)):
            position += 1
        ordered.insert(position, item)
    return ordered


# configuration packets
def config_write(payload):
    register = payload & 0b11
    byte = (payload >> 8) & 0xFF
    if register == CONFIG_THROTTLE:
        return register, byte & 0b111
    if register == CONFIG_PORT_ENABLE:
        return register, byte & 0b111111
    if register == CONFIG_THRESHOLD:
        return register, byte & 0b1111
    return register, byte


def config_legal(register, value):
    if register == CONFIG_THROTTLE:
        return 1 <= value <= 6
    if register == CONFIG_PORT_ENABLE:
        port2 = value >> 2 & 1
        branch_port = value & 0b11
        memory_port = value >> 4 & 0b11
        return bool(port2) and branch_port != 0 and memory_port != 0
    if register == CONFIG_THRESHOLD:
        return 0 <= value <= 8
    if register == CONFIG_TILE_ENABLE:
        # The slow micro-ops of one group need four different tiles.
        return bin(value).count("1") >= DISPATCH_WIDTH
    return False


def decode_config(payloads):
    writes = {}

    # Walk the slots upwards so that the highest legal slot overwrites the rest.
    for payload in payloads:
        if payload is None:
            continue
        register, value = config_write(payload)
        if register is None or not config_legal(register, value):
            continue
        writes[register] = value
    return writes


# source readiness within a group
def group_source_readiness(operations, register_ready):
    ready = []
    in_group = []
    for slot, operation in enumerate(operations):
        if operation is None:
            ready.append(None)
            in_group.append(None)
            continue
        slot_ready = []
        slot_in_group = []
        for valid, tag, _ in operation.sources():
            written = any(older is not None and older.dst_valid and older.dst_tag == tag
                          for older in operations[:slot])
            if not valid:
                slot_ready.append(True)
                slot_in_group.append(False)
            elif written:
                slot_ready.append(False)
                slot_in_group.append(True)
            else:
                slot_ready.append(bool(register_ready(tag)))
                slot_in_group.append(False)
        ready.append(slot_ready)
        in_group.append(slot_in_group)
    return ready, in_group


# steering
def waits_on_long_producer(operation, source_ready):
    return any(valid and long and not ready
               for (valid, _, long), ready in zip(operation.sources(), source_ready))


def choose_tiles(count, tile_avail, pointer):
    # Take the tiles with the most free entries, four or more counting alike, ties in rotation order
    # from the pointer. A tile gives at most one entry to each of the four groups that the credit counts.
    order = sorted(range(TILES), key=lambda tile: (-min(tile_avail[tile], DISPATCH_WIDTH),
                                                   (tile - pointer) % TILES))
    chosen = order[:count]
    if any(tile_avail[tile] <= 0 for tile in chosen):
        raise RuntimeError("slow micro-op finds no tile with a free entry")
    return chosen, (pointer + count) % TILES


def steer_group(operations, source_ready, fast_count, threshold, tile_avail, pointer):
    targets = [None] * len(operations)
    fast_picks = 0
    slow_slots = []

    # Decide fast or slow in slot order
    for slot, operation in enumerate(operations):
        if operation is None:
            continue
        occupancy = fast_count + fast_picks
        if waits_on_long_producer(operation, source_ready[slot]):
            slow_slots.append(slot)
        elif occupancy >= threshold or occupancy >= FAST_ENTRIES:
            slow_slots.append(slot)
        else:
            targets[slot] = FAST
            fast_picks += 1

    # Rotate slow micro-ops over the tiles
    tiles, pointer = choose_tiles(len(slow_slots), tile_avail, pointer)
    for slot, tile in zip(slow_slots, tiles):
        targets[slot] = tile
    return targets, pointer


# port allocation of one decision
def enabled_ports(port_enable):
    return [port for port in range(ISSUE_WIDTH) if port_enable >> port & 1]


def class_places(port_enable):
    enabled = enabled_ports(port_enable)
    return {op_class: sum(1 for port in CLASS_PORTS[op_class] if port in enabled)
            for op_class in RESTRICTED_CLASSES}


def issue_limit(throttle, port_enable):
    return min(throttle, len(enabled_ports(port_enable)))


def allocate_ports(classes, throttle, port_enable):
    enabled = enabled_ports(port_enable)
    places = class_places(port_enable)
    limit = issue_limit(throttle, port_enable)

    # Admit and issue in priority order
    seen = {op_class: 0 for op_class in RESTRICTED_CLASSES}
    issued = []
    for index, op_class in enumerate(classes):
        admitted = True
        if op_class != ALU:
            admitted = seen[op_class] < places[op_class]
            seen[op_class] += 1
        if admitted and len(issued) < limit:
            issued.append(index)

    # Bind restricted classes first, then ALU to what is left
    ports = [None] * len(classes)
    remaining = list(enabled)
    for op_class in RESTRICTED_CLASSES:
        class_ports = [port for port in CLASS_PORTS[op_class] if port in enabled]
        members = [index for index in issued if classes[index] == op_class]
        for index, port in zip(members, class_ports):
            ports[index] = port
            remaining.remove(port)
    alu_members = [index for index in issued if classes[index] == ALU]
    for index, port in zip(alu_members, remaining):
        ports[index] = port
    return ports


# dispatch readiness
def enabled_room(tile_avail, tile_enable):
    # A disabled tile keeps its count, so that its room is right again once it is enabled.
    return [avail if tile_enable >> tile & 1 else 0 for tile, avail in enumerate(tile_avail)]


def credit_groups(d2_holds_group, d1_holds_group, ready_now):
    return int(d2_holds_group) + int(d1_holds_group) + int(ready_now) + 1


def dispatch_room(tile_avail, groups):
    # A tile takes at most one micro-op of each group.
    return sum(min(max(avail, 0), groups) for avail in tile_avail)


def dispatch_credit(tile_avail, groups):
    return dispatch_room(tile_avail, groups) >= DISPATCH_WIDTH * groups


# wakeup
def announces_on_issue(op_class, dst_valid):
    return dst_valid and op_class in (ALU, BRANCH)


# Consumer issue cycle without contention, as an offset from the producer's
# issue cycle I or the return-tag cycle R.
WAKEUP_LATENCY = {
    ("fast", "fast issue"): ("I", 1),
    ("fast", "tile issue"): ("I", 2),
    ("fast", "return"): ("R", 3),
    ("tile", "fast issue"): ("I", 5),
    ("tile", "tile issue"): ("I", 5),
    ("tile", "return"): ("R", 6),
}
DISPATCH_LATENCY = {"fast": 4, "tile": 7}
