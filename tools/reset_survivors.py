#!/usr/bin/env python3
# Reset survivor check

import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.setrecursionlimit(100000)

ROOT = Path(__file__).resolve().parent.parent

# clock, asynchronous reset and data ports of each flop type
FLOP_PORTS = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "EN", "SRST")),
    "$sdffce": ("CLK", (), ("D", "EN", "SRST")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$aldff": ("CLK", ("ALOAD",), ("D", "AD")),
    "$aldffe": ("CLK", ("ALOAD",), ("D", "AD", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
    "OFS1P3IX": ("SCLK", (), ("D", "SP", "CD")),
    "OFS1P3JX": ("SCLK", (), ("D", "SP", "PD")),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}

# each event is the roots of its domain reset less those of the board reset
EVENT_NETS = {
    "video": ("u_reset_ctrl.rst_video", "u_reset_ctrl.rst_core_board"),
    "sdram": ("u_reset_ctrl.rst_sdram", "u_reset_ctrl.rst_core_board"),
    "core": ("u_reset_ctrl.rst_core", "u_reset_ctrl.rst_core_board"),
    "usb_link": ("u_reset_ctrl.rst_usb_link", "u_reset_ctrl.rst_usb"),
    "readback_cut": ("rst_readback_usb", "u_reset_ctrl.rst_usb_link"),
}
BOARD_NET = "u_reset_ctrl.rst_core_board"

GUARDS = ("warning", "repair", "rewrite", "discard", "synchronizer")

# Cycles of a held reset that the synchronous clear search may assume
HOLD_CYCLES = 4


class CheckError(Exception):
    pass


def log(message):
    print(f"reset-survivors: {message}", flush=True)


def param_int(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    value = value.strip()
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return default


def param_bits(cell, name, width):
    value = cell["parameters"].get(name, "")
    if isinstance(value, int):
        return [(value >> i) & 1 for i in range(width)]
    bits = [{"0": 0, "1": 1}.get(ch) for ch in reversed(value.strip())]
    return (bits + [None] * width)[:width]


def to_int(bits, signed):
    if any(b is None for b in bits):
        return None
    value = sum(b << i for i, b in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> i) & 1 for i in range(width)]


def merge(values):
    first = values[0]
    return first if all(v == first for v in values) else None


# Visit the nodes below first before each node, without recursion. pending()
# gives the unvisited nodes below, or None once the node is done.
def post_order(first, pending, finish, describe):
    stack = [first]
    active = set()
    while stack:
        node = stack[-1]
        below = pending(node)
        if below is None:
            stack.pop()
        elif below:
            if node in active:
                raise CheckError(f"combinational loop at {describe(node)}")
            active.add(node)
            stack.extend(below)
        else:
            active.discard(node)
            finish(node)
            stack.pop()


class Netlist:

    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise CheckError(f"module {top} not in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()}

        # name every bit after its shortest public net
        self.bit_name = {}
        ranked = sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0].count("."), item[0]))
        for name, net in ranked:
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # index the driver of every bit
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(port, [])):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)

        self.kind = {name: self._flop_kind(cell) for name, cell in self.cells.items()}

    def _flop_kind(self, cell):
        if cell["type"] == "TRELLIS_FF":
            if cell["parameters"].get("SRMODE", "").strip() == "ASYNC":
                return ("CLK", ("LSR",), ("DI", "CE"))
            return ("CLK", (), ("DI", "CE", "LSR"))
        return FLOP_PORTS.get(cell["type"])

    def is_flop(self, name):
        return self.kind[name] is not None

    def clock(self, name):
        return self.cells[name]["connections"][self.kind[name][0]][0]

    def reg_name(self, name, index=None):
        base = name[len("$driver$"):] if name.startswith("$driver$") else name
        width = len(self.cells[name]["connections"].get("Q", []))
        if index is None or width <= 1 or re.search(r"\[\d+:\d+\]$", base):
            return base
        return f"{base}[{index}]"

    # input bits that one output bit of a combinational cell depends on
    def comb_inputs(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        conn = cell["connections"]
        width = len(conn.get(port, []))

        def pick(pin):
            bits = conn.get(pin, [])
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if bits and param_int(cell, f"{pin}_SIGNED") else []

        if kind in BITWISE:
            return pick("A") + pick("B")
        if kind == "$mux":
            return [conn["A"][index], conn["B"][index]] + conn["S"]
        if kind == "$bwmux":
            return [conn["A"][index], conn["B"][index], conn["S"][index]]
        if kind == "$pmux":
            return [conn["A"][index]] + [conn["B"][p * width + index] for p in range(len(conn["S"]))] + conn["S"]
        if kind == "$bmux":
            return [conn["A"][p * width + index] for p in range(len(conn["A"]) // width)] + conn["S"]
        if kind == "$demux":
            return [conn["A"][index % len(conn["A"])]] + conn["S"]
        if kind == "$memrd_v2":
            # LUT RAM reads are combinational: follow the address, not the contents
            return conn["ADDR"] + conn["EN"]
        inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
        return [b for pin in inputs for b in conn.get(pin, [])]


# Three-valued evaluation, with the outputs of some flops held at known values
class Ternary:

    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}

    def bit(self, bit):
        if not isinstance(bit, int):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.values:
            return self.values[bit]
        source = self.netlist.driver.get(bit)
        if source is None or source[0] == "port":
            return None
        if self.netlist.is_flop(source[1]):
            return self.held.get(bit)
        self._evaluate(source[1])
        return self.values.get(bit)

    def _evaluate(self, first):
        netlist = self.netlist

        def pending(name):
            if self._done(name):
                return None
            found = []
            for pin, direction in netlist.cells[name]["port_directions"].items():
                if direction != "input":
                    continue
                for bit in netlist.cells[name]["connections"].get(pin, []):
                    source = netlist.driver.get(bit) if isinstance(bit, int) and bit not in self.values else None
                    if source and source[0] == "cell" and not netlist.is_flop(source[1]) and source[1] != name:
                        found.append(source[1])
            return [p for p in dict.fromkeys(found) if not self._done(p)]

        post_order(first, pending, self._compute, str)

    def _done(self, name):
        cell = self.netlist.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                bits = [b for b in cell["connections"][pin] if isinstance(b, int)]
                return not bits or bits[0] in self.values
        return True

    def _compute(self, name):
        cell = self.netlist.cells[name]
        conn = cell["connections"]
        kind = cell["type"]
        get = lambda pin: [self.bit(b) for b in conn.get(pin, [])]
        result = {}
        outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
        if kind.startswith("$") and "Y" in conn:
            result["Y"] = self._word(kind, cell, get, len(conn["Y"]))
        else:
            for pin in outputs:
                result[pin] = [None] * len(conn[pin])
        for pin, values in result.items():
            for bit, value in zip(conn[pin], values):
                if isinstance(bit, int):
                    self.values[bit] = value

    def _word(self, kind, cell, get, width):
        def extend(pin, size):
            bits = get(pin)
            fill = bits[-1] if bits and param_int(cell, f"{pin}_SIGNED") else 0
            return (bits + [fill] * size)[:size]

        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = extend("A", width), extend("B", width)
            out = []
            for x, y in zip(a, b):
                if kind == "$and":
                    out.append(0 if 0 in (x, y) else (1 if x == y == 1 else None))
                elif kind == "$or":
                    out.append(1 if 1 in (x, y) else (0 if x == y == 0 else None))
                else:
                    v = None if None in (x, y) else x ^ y
                    out.append(v if v is None or kind == "$xor" else 1 - v)
            return out
        if kind in ("$not", "$pos"):
            a = extend("A", width)
            return [None if x is None else (1 - x if kind == "$not" else x) for x in a]
        if kind == "$mux":
            a, b, s = get("A"), get("B"), get("S")[0]
            return a if s == 0 else b if s == 1 else [x if x == y else None for x, y in zip(a, b)]
        if kind == "$bwmux":
            a, b, s = get("A"), get("B"), get("S")
            return [x if c == 0 else y if c == 1 else (x if x == y else None) for x, y, c in zip(a, b, s)]
        if kind == "$pmux":
            a, b, s = get("A"), get("B"), get("S")
            parts = [b[p * width:(p + 1) * width] for p in range(len(s))]
            if all(c == 0 for c in s):
                return a
            chosen = [parts[p] for p, c in enumerate(s) if c == 1]
            if len(chosen) == 1 and all(c is not None for c in s):
                return chosen[0]
            candidates = [parts[p] for p, c in enumerate(s) if c != 0]
            if 1 not in s:
                candidates.append(a)
            return [merge([c[i] for c in candidates]) for i in range(width)]
        if kind == "$bmux":
            a, s = get("A"), get("S")
            select = to_int(s, False)
            if select is not None:
                return a[select * width:(select + 1) * width]
            parts = [a[p * width:(p + 1) * width] for p in range(len(a) // width)]
            return [merge([p[i] for p in parts]) for i in range(width)]
        if kind == "$demux":
            a, s = get("A"), get("S")
            select = to_int(s, False)
            size = len(a)
            if select is not None:
                return [a[i % size] if i // size == select else 0 for i in range(width)]
            return [0 if a[i % size] == 0 else None for i in range(width)]
        if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$logic_not"):
            a = get("A")
            if kind == "$reduce_and":
                v = 0 if 0 in a else (1 if None not in a else None)
            elif kind == "$reduce_xor":
                v = None if None in a else sum(a) & 1
            else:
                v = 1 if 1 in a else (0 if None not in a else None)
                if kind == "$logic_not" and v is not None:
                    v = 1 - v
            return [v] + [0] * (width - 1)
        if kind in ("$logic_and", "$logic_or"):
            a, b = get("A"), get("B")
            x = 1 if 1 in a else (0 if None not in a else None)
            y = 1 if 1 in b else (0 if None not in b else None)
            if kind == "$logic_and":
                v = 0 if 0 in (x, y) else (1 if x == y == 1 else None)
            else:
                v = 1 if 1 in (x, y) else (0 if x == y == 0 else None)
            return [v] + [0] * (width - 1)
        if kind in ("$eq", "$ne"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a, b = extend("A", size), extend("B", size)
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                v = 0
            elif None in a or None in b:
                v = None
            else:
                v = 1
            if v is not None and kind == "$ne":
                v = 1 - v
            return [v] + [0] * (width - 1)

        # whole-word arithmetic only when every input bit is known
        signed = param_int(cell, "A_SIGNED") and param_int(cell, "B_SIGNED", 1)
        a = to_int(get("A"), param_int(cell, "A_SIGNED"))
        b = to_int(get("B"), param_int(cell, "B_SIGNED")) if "B" in cell["connections"] else 0
        if a is None or b is None:
            return [None] * width
        if kind == "$add":
            return from_int(a + b, width)
        if kind == "$sub":
            return from_int(a - b, width)
        if kind == "$mul":
            return from_int(a * b, width)
        if kind == "$neg":
            return from_int(-a, width)
        if kind == "$mod":
            return [None] * width if b == 0 else from_int(int(abs(a) % abs(b)) * (-1 if a < 0 else 1), width)
        if kind in ("$lt", "$le", "$gt", "$ge"):
            v = {"$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[kind]
            return [int(v)] + [0] * (width - 1)
        if kind in ("$shl", "$shr"):
            a_bits = get("A")
            a = to_int(a_bits, False) if not signed else a
            return from_int(a << b if kind == "$shl" else a >> b, width) if b >= 0 else [None] * width
        if kind == "$shiftx":
            a_bits = get("A")
            return [a_bits[b + i] if 0 <= b + i < len(a_bits) else None for i in range(width)]
        return [None] * width


# value that a flop bit takes at the next edge, None when unknown
def next_value(netlist, sim, name, index):
    cell = netlist.cells[name]
    conn = cell["connections"]
    kind = cell["type"]
    q = sim.held.get(conn["Q"][index]) if "Q" in conn else None
    if kind == "$dff":
        return sim.bit(conn["D"][index])
    if kind == "$aldff":
        load = sim.bit(conn["ALOAD"][0])
        if load is not None and not param_int(cell, "ALOAD_POLARITY", 1):
            load = 1 - load
        d, ad = sim.bit(conn["D"][index]), sim.bit(conn["AD"][index])
        return ad if load == 1 else d if load == 0 else (d if d == ad else None)
    if kind == "TRELLIS_FF":
        enable = sim.bit(conn["CE"][0]) if conn.get("CE") else 1
        d = sim.bit(conn["DI"][index])
        return d if enable == 1 else q if enable == 0 else (d if d == q else None)
    if kind in ("OFS1P3IX", "OFS1P3JX"):
        clear = sim.bit(conn["CD" if kind == "OFS1P3IX" else "PD"][0])
        if clear == 1:
            return 0 if kind == "OFS1P3IX" else 1
        enable = sim.bit(conn["SP"][0])
        d = sim.bit(conn["D"][index])
        value = d if enable == 1 else q if enable == 0 else (d if d == q else None)
        return value if clear == 0 else (value if value == (0 if kind == "OFS1P3IX" else 1) else None)
    return None


def reset_value(netlist, name, index):
    cell = netlist.cells[name]
    kind = cell["type"]
    if kind in ("$aldff", "$aldffe"):
        bit = cell["connections"]["AD"][index]
        return {"0": 0, "1": 1}.get(bit) if not isinstance(bit, int) else None
    if kind in ("$adff", "$adffe"):
        return param_bits(cell, "ARST_VALUE", len(cell["connections"]["Q"]))[index]
    if kind == "TRELLIS_FF":
        return 1 if cell["parameters"].get("REGSET", "").strip() == "SET" else 0
    return None


# Flops whose next value is known while the reset of these roots holds. A flop
# found in one cycle is held in the next, over HOLD_CYCLES cycles.
def held_state(netlist, flops, cleared_by, roots):
    held = {}
    for name in flops:
        if cleared_by[name] & roots:
            for index, bit in enumerate(netlist.cells[name]["connections"]["Q"]):
                value = reset_value(netlist, name, index)
                if isinstance(bit, int) and value is not None:
                    held[bit] = value
    for _ in range(HOLD_CYCLES - 1):
        sim = Ternary(netlist, held)
        found = {}
        for name in flops:
            q = netlist.cells[name]["connections"]["Q"]
            for index, bit in enumerate(q):
                if isinstance(bit, int) and bit not in held:
                    value = next_value(netlist, sim, name, index)
                    if value is not None:
                        found[bit] = value
        if not found:
            break
        held.update(found)
    sim = Ternary(netlist, held)
    settled = set()
    for name in flops:
        q = netlist.cells[name]["connections"]["Q"]
        if all(not isinstance(bit, int) or next_value(netlist, sim, name, index) is not None for index, bit in enumerate(q)):
            settled.add(name)
    return settled


def read_table(path):
    entries = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            if len(fields) < 4 or fields[2] not in GUARDS:
                problems.append(f"{path}:{number}: expected <event> <register> <{'|'.join(GUARDS)}> <reason>")
                continue
            key = (fields[0], fields[1])
            if key in entries:
                problems.append(f"{path}:{number}: {fields[0]} {fields[1]} listed twice")
            entries[key] = (fields[2], fields[3], number)
    return entries, problems


def trace_roots(netlist):
    cells = netlist.cells
    memo = {}

    # a stage whose D comes from a flop of the same clock and reset
    def chained(d_bit, cell):
        source = netlist.driver.get(d_bit)
        if source is None or source[0] != "cell" or not netlist.is_flop(source[1]):
            return False
        other = cells[source[1]]
        clock, resets, _ = netlist.kind[source[1]]
        return bool(resets) and other["type"] == cell["type"] and \
            other["connections"][resets[0]] == cell["connections"][resets[0]] and \
            other["connections"][clock] == cell["connections"][clock]

    def roots_of(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        source = netlist.driver.get(bit)
        if source is None:
            result = frozenset({f"undriven {netlist.bit_name.get(bit, bit)}"})
        elif source[0] == "port":
            width = len(netlist.ports[source[1]]["bits"])
            result = frozenset({source[1] if width == 1 else f"{source[1]}[{source[2]}]"})
        elif not netlist.is_flop(source[1]):
            _, name, port, index = source
            result = frozenset().union(*[roots_of(b) for b in netlist.comb_inputs(name, port, index)])
        else:
            _, name, port, index = source
            cell = cells[name]
            _, resets, data = netlist.kind[name]
            reset_roots = frozenset().union(*[roots_of(b) for r in resets for b in cell["connections"][r]])
            # A constant or a stage of the same chain marks a reset synchronizer
            d_bit = cell["connections"][data[0]][index]
            if resets and not isinstance(d_bit, int):
                result = reset_roots
            elif resets and chained(d_bit, cell):
                result = reset_roots | roots_of(d_bit)
            else:
                result = reset_roots | {netlist.reg_name(name, index)}
        memo[bit] = result
        return result

    return roots_of


def analyse(netlist, verbose=False):
    cells = netlist.cells
    flops = [name for name in cells if netlist.is_flop(name)]
    log(f"{len(cells)} cells, {len(flops)} flop cells")

    # trace the roots of every asynchronous reset
    roots_of = trace_roots(netlist)
    cleared_by = {}
    for name in flops:
        _, resets, _ = netlist.kind[name]
        cleared_by[name] = frozenset().union(*[roots_of(b) for r in resets for b in cells[name]["connections"][r]])
    asynchronous = {name for name in flops if cleared_by[name]}
    log(f"{len(asynchronous)} flop cells with an asynchronous reset")

    # name the events
    for net in [BOARD_NET] + [n for pair in EVENT_NETS.values() for n in pair]:
        if net not in netlist.nets:
            raise CheckError(f"net {net} not found in the netlist")
    board = roots_of(netlist.nets[BOARD_NET][0])
    log(f"board reset: {', '.join(sorted(board))}")
    events = {}
    for event, (reset_net, board_net) in EVENT_NETS.items():
        events[event] = roots_of(netlist.nets[reset_net][0]) - roots_of(netlist.nets[board_net][0])
        if not events[event]:
            raise CheckError(f"event {event} has no root of its own")
        log(f"event {event}: {', '.join(sorted(events[event]))}")

    # registers with a synchronous reset settle while the board reset holds
    settled_board = held_state(netlist, flops, cleared_by, board)
    synchronous = {name for name in settled_board if name not in asynchronous}
    log(f"{len(synchronous)} flop cells without an asynchronous reset settle under the board reset")
    reset_registers = asynchronous | synchronous

    # flops that each event clears, at once or while it holds
    hazard = {e: {name for name in asynchronous if cleared_by[name] & roots} for e, roots in events.items()}
    settled = {}
    for event, roots in events.items():
        settled[event] = held_state(netlist, flops, cleared_by, roots)
        log(f"event {event}: {len(hazard[event])} flop cells cleared asynchronously, "
            f"{len(settled[event] - hazard[event])} more settle while it holds")

    # event-cleared flops in the combinational fan-in of every bit
    all_hazard = set().union(*hazard.values())
    cone_memo = {}

    def cone_inputs(bit):
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.is_flop(source[1]):
            return []
        return [b for b in netlist.comb_inputs(source[1], source[2], source[3]) if isinstance(b, int)]

    def cone_pending(bit):
        return None if bit in cone_memo else [b for b in cone_inputs(bit) if b not in cone_memo]

    def cone_finish(bit):
        source = netlist.driver.get(bit)
        if source and source[0] == "cell" and netlist.is_flop(source[1]):
            cone_memo[bit] = frozenset({source[1]}) if source[1] in all_hazard else frozenset()
        else:
            cone_memo[bit] = frozenset().union(*[cone_memo[b] for b in cone_inputs(bit)])

    def cone_of(bit):
        if not isinstance(bit, int):
            return frozenset()
        post_order(bit, cone_pending, cone_finish, lambda b: netlist.bit_name.get(b, str(b)))
        return cone_memo[bit]

    # flag registers that survive an event and take an input it clears
    flags = {}
    held_clear = []
    for name in sorted(reset_registers):
        cell = cells[name]
        _, _, data = netlist.kind[name]
        sources = frozenset().union(*[cone_of(b) for p in data for b in cell["connections"].get(p, [])])
        sources = {s for s in sources if netlist.clock(s) == netlist.clock(name)}
        for event in events:
            found = sorted(netlist.reg_name(s) for s in sources if s in hazard[event])
            if not found or name in hazard[event]:
                continue
            if name in settled[event]:
                held_clear.append((event, netlist.reg_name(name), found))
                continue
            reset = "async" if name in asynchronous else "sync"
            width = len(cell["connections"]["Q"])
            flags[(event, netlist.reg_name(name))] = (f"{width}-bit register, {reset} reset", name, found)

    # flag memories whose write ports take such an input
    memories = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "$memwr_v2":
            memories[cell["parameters"]["MEMID"].lstrip("\\")].append(name)
    for memory, ports in sorted(memories.items()):
        for event in events:
            found = set()
            for name in ports:
                conn = cells[name]["connections"]
                sources = frozenset().union(*[cone_of(b) for p in ("EN", "ADDR", "DATA") for b in conn[p]])
                found |= {netlist.reg_name(s) for s in sources
                          if s in hazard[event] and netlist.clock(s) == conn["CLK"][0]}
            if found:
                flags[(event, memory)] = ("memory", ports[0], sorted(found))

    log(f"{len(flags)} register and event pairs flagged, "
        f"{len(held_clear)} more cleared synchronously while the reset holds")
    if verbose:
        for event, register, found in sorted(held_clear):
            print(f"  held      {event:12s} {register} <- {', '.join(found)}")

    rows = []
    for (event, register), (what, cell_name, sources) in sorted(flags.items()):
        cell = cells[cell_name]
        source = cell["attributes"].get("src", "?").split(":")[0]
        clock = cell["connections"]["CLK"][0] if what == "memory" else netlist.clock(cell_name)
        rows.append((event, register, what, netlist.bit_name.get(clock, "?"), source, sources))
    return rows


def compare(rows, table):
    entries, failures = read_table(table)
    log(f"{len(entries)} accepted survivors in {table}")
    flagged = {(row[0], row[1]) for row in rows}
    accepted = 0
    for event, register, what, clock, source, sources in rows:
        if (event, register) in entries:
            accepted += 1
            print(f"  accepted  {event:12s} {register} ({entries[(event, register)][0]})")
        else:
            failures.append(f"{event} reset: {register} ({what}, {clock}, {source}) survives it, "
                            f"but takes an input from {', '.join(sources)}, which it clears asynchronously")
    for (event, register), (guard, reason, number) in sorted(entries.items(), key=lambda item: item[1][2]):
        if (event, register) not in flagged:
            failures.append(f"{table}:{number}: stale entry, {event} {register} is not flagged")
    for failure in failures:
        print(f"  FAIL      {failure}")
    log(f"{accepted} flags accepted, {len(failures)} failures")
    return failures


def run_check(netlist_path, top, table, report=None, verbose=False):
    started = time.time()
    log(f"reading {netlist_path}")
    try:
        netlist = Netlist(netlist_path, top)
        rows = analyse(netlist, verbose)
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        log(f"FAIL: {error}")
        return ["analysis"]
    if report:
        with open(report, "w") as handle:
            for row in rows:
                handle.write("\t".join(list(row[:5]) + [" ".join(row[5])]) + "\n")
        log(f"flag list written to {report}")
    try:
        failures = compare(rows, table)
    except OSError as error:
        log(f"FAIL: {error}")
        return ["table"]
    log(f"finished in {time.time() - started:.1f} s")
    return failures


# Planted design for the self-test. The survivor counts on the board
# reset with an enable from the core domain, the other registers are
# cleared, data only, or blocked from the core domain.
SELFTEST_TOP = """
module survivor_top (
    input  wire clk_ref, input wire clk_video, input wire clk_sdram,
    input  wire clk_core, input wire clk_usb,
    input  wire btn_rst_n, input wire pll_sys_lock, input wire pll_usb_lock,
    input  wire [2:0] soft_reset_req, input wire readback_cut,
    input  wire [7:0] data_in,
    output logic [7:0] survivor, output logic [7:0] sync_survivor, output logic [7:0] cleared, output logic [7:0] data_copy,
    output logic [7:0] table_out, output logic rst_video, output logic rst_sdram, output logic rst_usb,
    output logic link_open
);
    logic rst_core, rst_core_board, rst_usb_link, rst_readback_usb;
    logic usb_clock_late, usb_clock_running;

    bvm_reset_ctrl u_reset_ctrl (
        .clk_ref, .btn_rst_n, .pll_sys_lock, .pll_usb_lock,
        .usb_clock_running, .usb_clock_late, .video_healthy (1'b1),
        .clk_video, .clk_sdram, .clk_core, .clk_usb,
        .soft_reset_req, .soft_reset_done (), .domain_status (),
        .rst_ref (), .rst_video, .rst_sdram, .rst_core, .rst_core_board,
        .rst_usb, .rst_usb_link,
        .warn_video_sdram (), .warn_sdram_video (), .warn_sdram_core (),
        .warn_core_sdram (), .warn_core_usb ()
    );

    always_ff @(posedge clk_ref) usb_clock_running <= pll_usb_lock;
    always_ff @(posedge clk_usb) usb_clock_late <= !pll_usb_lock;

    always_ff @(posedge clk_usb or posedge rst_usb_link)
        if (rst_usb_link) rst_readback_usb <= 1'b1;
        else              rst_readback_usb <= readback_cut;

    always_ff @(posedge clk_usb or posedge rst_readback_usb)
        if (rst_readback_usb) link_open <= 1'b0;
        else                  link_open <= data_in[4];

    logic block_valid;

    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) block_valid <= 1'b0;
        else          block_valid <= data_in[0];

    always_ff @(posedge clk_core or posedge rst_core_board)
        if (rst_core_board)   survivor <= '0;
        else if (block_valid) survivor <= survivor + 8'd1;

    always_ff @(posedge clk_core)
        if (rst_core_board)   sync_survivor <= '0;
        else if (block_valid) sync_survivor <= sync_survivor + 8'd1;

    always_ff @(posedge clk_core)
        if (rst_core)         cleared <= '0;
        else if (block_valid) cleared <= cleared + 8'd1;

    always_ff @(posedge clk_core)
        if (block_valid) data_copy <= data_in;

    logic [7:0] table_mem [4];

    always_ff @(posedge clk_core)
        if (block_valid) table_mem[data_in[1:0]] <= data_in;

    assign table_out = table_mem[data_in[3:2]];
endmodule
"""

SELFTEST_FLAGS = {("core", "survivor"), ("core", "sync_survivor"), ("core", "table_mem")}

SELFTEST_COMPLETE = ["core survivor warning planted guard", "core sync_survivor warning planted guard",
                     "core table_mem rewrite planted guard"]

SELFTEST_TABLES = {
    "complete": ("pass", SELFTEST_COMPLETE),
    "missing survivor": ("fail", SELFTEST_COMPLETE[1:]),
    "missing synchronous survivor": ("fail", SELFTEST_COMPLETE[:1] + SELFTEST_COMPLETE[2:]),
    "stale line": ("fail", SELFTEST_COMPLETE + ["core cleared repair cleared while the reset holds"]),
    "unknown guard": ("fail", ["core survivor hope planted guard"] + SELFTEST_COMPLETE[1:]),
}


def selftest(work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    design = work / "survivor_top.sv"
    design.write_text(SELFTEST_TOP)
    netlist = work / "survivor_top.json"
    sources = [ROOT / "rtl/lib/bvm_reset_ctrl.sv", ROOT / "rtl/lib/bvm_reset_sync.sv",
               ROOT / "rtl/wrap/fpga/bvm_sync.sv", design]
    log(f"selftest: elaborating the planted design in {work}")
    script = (f"read_slang {' '.join(str(s) for s in sources)} --top survivor_top; "
              f"hierarchy -top survivor_top; proc; flatten; opt_clean; write_json {netlist}")
    run = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        log("selftest: FAIL: yosys could not elaborate the planted design")
        print("0 passed, 1 failed")
        return 1

    # the flags themselves
    try:
        rows = analyse(Netlist(str(netlist), "survivor_top"))
    except CheckError as error:
        log(f"selftest: FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    found = {(row[0], row[1]) for row in rows}
    results = [(found == SELFTEST_FLAGS, f"flagged {', '.join(f'{e} {r}' for e, r in sorted(found))}, "
                f"planted {', '.join(f'{e} {r}' for e, r in sorted(SELFTEST_FLAGS))}")]

    # each table against its expected outcome
    for name, (expected, lines) in SELFTEST_TABLES.items():
        table = work / f"table-{name.replace(' ', '-')}.txt"
        table.write_text("\n".join(lines) + "\n")
        outcome = "fail" if compare(rows, str(table)) else "pass"
        results.append((outcome == expected, f"table '{name}' gives {outcome}, expected {expected}"))

    for ok, message in results:
        log(f"selftest: {'' if ok else 'FAIL: '}{message}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Registers that survive a domain reset")
    parser.add_argument("netlist", nargs="?", help="bvm_fpga netlist from write_json after proc, flatten and opt_clean")
    parser.add_argument("table", nargs="?", help="accepted survivors")
    parser.add_argument("--report", help="flag list to write")
    parser.add_argument("--verbose", action="store_true", help="also list the registers that a held reset clears")
    parser.add_argument("--selftest", metavar="WORK", help="check the checker on a planted design built in WORK")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest)
    if not args.netlist or not args.table:
        parser.error("give the netlist and the table")
    failures = run_check(args.netlist, "bvm_fpga", args.table, args.report, args.verbose)
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
