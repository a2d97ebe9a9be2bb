# Switching activity of a time window, from VCD to SAIF

import re
import time
from pathlib import Path

SAIF_SPECIAL = re.compile(r"([\[\]\\])")


class WindowError(Exception):
    pass


class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = []

    def path(self):
        names = []
        scope = self
        while scope is not None:
            names.append(scope.name)
            scope = scope.parent
        return list(reversed(names))


# Header

def read_header(stream):
    root = Scope(None, None)
    scope = root
    widths = {}
    timescale_ps = None
    words = []
    for line in stream:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            if words and words[0] == "$enddefinitions":
                break
            continue
        keyword = words[0]
        if keyword == "$scope":
            name = words[2]
            child = scope.children.get(name)
            if child is None:
                child = Scope(name, scope)
                scope.children[name] = child
            scope = child
        elif keyword == "$upscope":
            scope = scope.parent
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 else ""
            scope.variables.append((name, code, width, bits))
            widths[code] = width
        elif keyword == "$timescale":
            text = "".join(words[1:-1])
            found = re.fullmatch(r"(\d+)(fs|ps|ns|us)", text)
            if not found:
                raise WindowError(f"timescale {text} not understood")
            timescale_ps = int(found[1]) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[found[2]]
        elif keyword == "$enddefinitions":
            break
        words = []
    if timescale_ps is None:
        raise WindowError("the VCD has no timescale")
    return root, widths, timescale_ps


# Value changes inside the window

class Activity:
    """Per bit: time at 0, at 1 and unknown, and the count of 0-1 toggles."""

    def __init__(self, widths):
        self.index = {}
        self.width = []
        for code, width in widths.items():
            self.index[code] = len(self.width)
            self.width.append(width)
        count = len(self.width)
        self.value = [None] * count
        self.since = [0] * count
        self.high = [[0] * width for width in self.width]
        self.low = [[0] * width for width in self.width]
        self.unknown = [[0] * width for width in self.width]
        self.toggles = [[0] * width for width in self.width]

    def settle(self, slot, value, now, counting):
        old = self.value[slot]
        if counting and old is not None:
            span = now - self.since[slot]
            high, low, unknown, toggles = self.high[slot], self.low[slot], self.unknown[slot], self.toggles[slot]
            for bit, level in enumerate(old):
                if level == "1":
                    high[bit] += span
                elif level == "0":
                    low[bit] += span
                else:
                    unknown[bit] += span
            for bit, (before, after) in enumerate(zip(old, value)):
                if before != after and before in "01" and after in "01":
                    toggles[bit] += 1
        self.value[slot] = value
        self.since[slot] = now


def widen(value, width):
    # Left-extend a vector value as VCD does: with 0 after a 1, else with its first digit
    if len(value) >= width:
        return value[-width:]
    fill = "0" if value[0] == "1" else value[0]
    return fill * (width - len(value)) + value


def read_window(stream, activity, start, stop):
    now = 0
    counting = False
    index = activity.index
    widths = activity.width
    entered = False
    for line in stream:
        if not line or line[0] in " \n$":
            continue
        head = line[0]
        if head == "#":
            now = int(line[1:])
            if now > stop:
                break
            if not counting and now >= start:
                # Open the window with the values held at its start
                for slot in range(len(widths)):
                    activity.since[slot] = start
                counting = True
                entered = True
            continue
        if head in "01xXzZ":
            code = line[1:].strip()
            value = head.lower()
        elif head in "bB":
            digits, code = line[1:].split()
            value = digits.lower()
        else:
            continue
        slot = index.get(code)
        if slot is None:
            raise WindowError(f"value change of an undeclared code {code}")
        width = widths[slot]
        if width > 1 or head in "bB":
            value = widen(value, width)
        value = value.replace("z", "x")
        if counting and now > start:
            activity.settle(slot, value, now, True)
        else:
            activity.value[slot] = value
            activity.since[slot] = max(now, start)
    if not entered:
        raise WindowError(f"the VCD holds no time inside the window {start} to {stop}")
    # Close the window at its end
    for slot in range(len(widths)):
        if activity.value[slot] is not None:
            activity.settle(slot, activity.value[slot], stop, True)
    return now


# SAIF

def saif_name(name):
    return SAIF_SPECIAL.sub(r"\\\1", name)


def bit_names(name, width, bits):
    if width == 1 and not bits:
        return [name]
    found = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", bits)
    if not found:
        raise WindowError(f"range {bits} of {name} not understood")
    msb, lsb = int(found[1]), int(found[2])
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def write_saif(path, root_scope, keep_scope, keep_variable, activity, duration, timescale_ps, program):
    # Write the chain of instances from the VCD's root down to the kept scope
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{root_scope.path()[-1]}")',
             f'(DATE "{time.strftime("%a %b %d %H:%M:%S %Y")}")', '(VENDOR "Akita-IQ")', f'(PROGRAM_NAME "{program}")',
             '(VERSION "1")', "(DIVIDER / )", f"(TIMESCALE {timescale_ps:g} ps)", f"(DURATION {duration})"]
    chain = root_scope.path()[1:]
    depth = 0
    for name in chain[:-1]:
        lines.append("  " * depth + f"(INSTANCE {saif_name(name)}")
        depth += 1
    counts = {"nets": 0, "toggles": 0}

    def emit(scope, level):
        pad = "  " * level
        lines.append(pad + f"(INSTANCE {saif_name(scope.name)}")
        entries = []
        for name, code, width, bits in scope.variables:
            if not keep_variable(scope, name):
                continue
            slot = activity.index[code]
            for bit, full in enumerate(bit_names(name, width, bits)):
                # Names list the most significant bit first, as the value digits do
                low, high = activity.low[slot][bit], activity.high[slot][bit]
                unknown, toggles = activity.unknown[slot][bit], activity.toggles[slot][bit]
                entries.append(f"{pad}    ({saif_name(full)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}) (IG 0))")
                counts["nets"] += 1
                counts["toggles"] += toggles
        if entries:
            lines.append(pad + "  (NET")
            lines.extend(entries)
            lines.append(pad + "  )")
        for child in scope.children.values():
            if keep_scope(child):
                emit(child, level + 1)
        lines.append(pad + ")")

    emit(root_scope, depth)
    for level in reversed(range(depth)):
        lines.append("  " * level + ")")
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")
    return counts


def find_scope(root, path):
    scope = root
    for name in path:
        if name not in scope.children:
            raise WindowError(f"the VCD has no scope {'/'.join(path)}")
        scope = scope.children[name]
    return scope


def toggles_below(scope, activity):
    total = 0
    for _, code, _, _ in scope.variables:
        total += sum(activity.toggles[activity.index[code]])
    for child in scope.children.values():
        total += toggles_below(child, activity)
    return total
