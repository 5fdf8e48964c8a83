#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = ROOT / "flow/common/platform.tcl"
TILE_LIBERTY = ROOT / "build/ola_tile/ola_tile_slow.lib"
OLD_NETLIST = ROOT / "build/ola_top/1_synth.v"
NEW_NETLIST = ROOT / "build/ola_top_clip/1_synth.v"

# SIMULATION PATTERNS
# Blocks of 1,024 patterns. Uniform blocks come first, then blocks that bias every source towards
# 0 or 1, then word blocks. In a word block the bits of one bus or register group (the same name
# up to its last index) are drawn together, pattern by pattern: uniform, zero or one above a
# random bit k, or all ones or zeros below it. Address decodes against small constants and long
# carries are only reached that way. A source's pattern depends on its own name alone, so both
# netlists agree.
BLOCK_BITS = 1024
BLOCK_BYTES = BLOCK_BITS // 8
BIASED_BLOCKS = [(1, "and")] * 4 + [(2, "and"), (2, "or"), (4, "and"), (4, "or")]
WORD_BLOCKS = 16
WORD_MODES = 5
WORD_SPAN = 25
PATTERNS = BLOCK_BITS * (len(BIASED_BLOCKS) + WORD_BLOCKS)
MASK = (1 << PATTERNS) - 1
SEED = "ola-eco-cones-1"
CHECK_SEED = "ola-eco-cones-2"
MAX_CANDIDATES = 4

class EcoError(Exception):
    pass


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}                      # pin: direction
        self.functions = {}                 # output pin: Liberty function
        self.roles = {}                     # input pin: clock, data, enable, test
        self.kind = None
        self.flip_flop = None               # [clocked_on, next_state]
        self.clock_gate = False
        self.other_state = False
        self.tie = None
        self.program = {}                   # output pin: (evaluator, input pins)
        self.buffer = False
        self.buses = {}                     # bus: bit pins from bit_from to bit_to

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable", "clock_gate_test_pin": "test"}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, masters):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    stack = []
    types = {}
    master = None
    bus = None
    for line in text.splitlines():
        if "{" in line:
            match = GROUP.match(line)
            keyword, name = (match.group(1), match.group(2).strip()) if match else ("", "")
            stack.append((keyword, name))
            if keyword == "cell" and len(stack) == 2:
                master = masters.setdefault(name, Master(name))
            elif keyword == "type" and len(stack) == 2:
                types[name] = {}
            elif keyword == "bus" and master is not None and len(stack) == 3:
                bus = {"name": name, "type": None, "direction": None}
            elif keyword == "ff" and master is not None:
                master.flip_flop = ["", ""]
            elif keyword in ("latch", "ff_bank", "latch_bank", "statetable") and master is not None:
                master.other_state = True
        elif "}" not in line:
            match = ATTRIBUTE.match(line)
            if match and stack:
                record(match.group(1), match.group(2).strip(), stack, types, master, bus)
        for _ in range(line.count("}")):
            keyword, name = stack.pop()
            if keyword == "cell" and len(stack) == 1:
                master = None
            elif keyword == "bus" and bus is not None and len(stack) == 2:
                expand_bus(master, bus, types)
                bus = None
    if stack:
        raise EcoError(f"{path}: unbalanced braces")


def record(attribute, value, stack, types, master, bus):
    keyword, name = stack[-1]
    if keyword == "type" and len(stack) == 2:
        types[name][attribute] = value
    elif master is None:
        return
    elif keyword == "cell" and attribute == "clock_gating_integrated_cell":
        master.clock_gate = True
    elif keyword == "bus" and bus is not None and attribute in ("bus_type", "direction"):
        bus[attribute.replace("bus_", "")] = value
    elif keyword == "pin" and len(stack) == 3:
        if attribute == "direction":
            master.pins[name] = value
        elif attribute in ("function", "state_function"):
            master.functions[name] = value
        elif attribute in GATE_ROLES and value == "true":
            master.roles[name] = GATE_ROLES[attribute]
    elif keyword == "ff" and master.flip_flop is not None:
        if attribute == "clocked_on":
            master.flip_flop[0] = value
        elif attribute == "next_state":
            master.flip_flop[1] = value


def expand_bus(master, bus, types):
    bounds = types.get(bus["type"])
    if not bounds or "bit_from" not in bounds or "bit_to" not in bounds:
        raise EcoError(f"Liberty bus {master.name}/{bus['name']}: no range for type {bus['type']}")
    first, last = int(bounds["bit_from"]), int(bounds["bit_to"])
    step = 1 if last >= first else -1
    bits = [f"{bus['name']}[{index}]" for index in range(first, last + step, step)]
    for bit in bits:
        master.pins[bit] = bus["direction"]
    master.buses[bus["name"]] = bits


def platform_libraries():
    # tclsh reading a script from its input exits with 0 after an error, so the script exits
    # with 1 itself.
    script = f"""
set ::env(FLOW_HOME) {{{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}}}
if {{[catch {{
  source {{{PLATFORM}}}
  puts [join [cell_libs SS L] \\n]
  foreach name $sram_masters {{ puts [sram_lib $name] }}
  puts "tie [lindex $tie_hi 0] [lindex $tie_hi 1] 1"
  puts "tie [lindex $tie_lo 0] [lindex $tie_lo 1] 0"
}} message]}} {{
  puts stderr $message
  exit 1
}}
"""
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError(f"cannot evaluate {PLATFORM}: {error}")
    if run.returncode != 0:
        raise EcoError(f"cannot evaluate {PLATFORM}: {run.stderr.strip()}")
    libraries, ties = [], {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "tie":
            ties[fields[1]] = (fields[2], int(fields[3]))
        elif fields:
            libraries.append(Path(line.strip()))
    if not libraries or len(ties) != 2:
        raise EcoError(f"{PLATFORM} names no cell libraries or tie cells")
    return libraries, ties


def load_masters(libraries, ties):
    masters = {}
    for path in libraries:
        if not Path(path).is_file():
            raise EcoError(f"Liberty file missing: {path}")
        read_liberty(path, masters)
    for master in masters.values():
        classify(master, ties)
    return masters


def classify(master, ties):
    outputs = master.outputs()
    if master.name in ties:
        pin, value = ties[master.name]
        if outputs != [pin]:
            raise EcoError(f"tie cell {master.name} has outputs {outputs}, expected {pin}")
        master.kind, master.tie = "tie", value
    elif master.clock_gate:
        master.kind = "gate"
    elif master.flip_flop is not None:
        clocks = re.findall(r"[A-Za-z_]\w*", master.flip_flop[0])
        for pin in master.inputs():
            master.roles[pin] = "clock" if pin in clocks else "data"
        master.kind = "register"
    elif master.other_state:
        master.kind = "unsupported"
    elif outputs and all(pin in master.functions for pin in outputs):
        master.kind = "logic"
        inputs = master.inputs()
        for pin in outputs:
            master.program[pin] = compile_function(master.functions[pin], inputs, master.name)
        master.buffer = len(inputs) == 1 and len(outputs) == 1 and \
            master.functions[outputs[0]].replace("(", "").replace(")", "").strip() == inputs[0]
    elif not master.functions:
        master.kind = "macro"
    else:
        master.kind = "unsupported"


# LIBERTY FUNCTIONS

def compile_function(text, inputs, where):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        term = primary()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            term = either()
            if take() != ")":
                raise EcoError(f"{where}: unbalanced function {text!r}")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in inputs:
            return f"v_{token}"
        raise EcoError(f"{where}: function {text!r} reads {token!r}, which is not an input pin")

    body = either()
    if position != len(tokens):
        raise EcoError(f"{where}: cannot parse function {text!r}")
    used = [pin for pin in inputs if f"v_{pin}" in re.findall(r"v_\w+", body)]
    arguments = ", ".join(f"v_{pin}" for pin in used)
    evaluator = eval(f"lambda M, {arguments}: {body}", {})
    return evaluator, used


# NETLIST

INDEXED_BIT = re.compile(r"^(.*)\[(\d+)\]$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Cell:
    __slots__ = ("instance", "master", "pins")

    def __init__(self, instance, master, pins):
        self.instance = instance
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, side):
        self.side = side
        self.net_names = []
        self.net_index = {}
        self.ports = {}                     # port bit: direction
        self.port_nets = {}
        self.constants = {}                 # net: 0 or 1
        self.cells = []
        self.cell_index = {}
        self.drivers = []
        self.loads = []
        self.undriven = []
        self.program = []
        self.order = {}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, literal, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("escaped", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif literal is not None:
            tokens.append(("literal", literal))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def literal_bits(text, where):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if any(character in "xz?" for character in digits):
        raise EcoError(f"{where}: undefined constant {text}")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def read_netlist(path, masters, side):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise EcoError(f"{side} netlist: {error}")
    return parse_netlist(text, masters, side, str(path))


def parse_netlist(text, masters, side, where):
    tokens = tokenize(text)
    position = 0
    vectors = {}
    instances = []
    aliases = []
    port_names = []
    directions = {}
    escaped = set()

    def peek(offset=0):
        token = tokens[position + offset] if position + offset < len(tokens) else ("end", "")
        return ("id", token[1]) if token[0] == "escaped" else token

    def take(expected=None):
        nonlocal position
        if position < len(tokens) and tokens[position][0] == "escaped":
            escaped.add(tokens[position][1])
        token = peek()
        if expected is not None and token[1] != expected:
            raise EcoError(f"{where}: expected {expected!r} at token {position}, found {token[1]!r}")
        position += 1
        return token

    def range_of():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "literal":
            take()
            return literal_bits(token[1], where)
        if token[0] != "id":
            raise EcoError(f"{where}: cannot read connection at {token[1]!r}")
        take()
        name = token[1]
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                return bits_of(name, high, low)
            take("]")
            return [f"{name}[{high}]"]
        if name in vectors:
            return bits_of(name, *vectors[name])
        return [name]

    while peek()[1] != "module":
        if peek()[0] == "end":
            raise EcoError(f"{where}: no module")
        take()
    take("module")
    take()
    if peek()[1] == "(":
        take("(")
        while peek()[1] != ")":
            token = take()
            if token[0] == "id":
                port_names.append(token[1])
        take(")")
    take(";")

    while peek()[1] != "endmodule":
        token = peek()
        if token[0] == "end":
            raise EcoError(f"{where}: no endmodule")
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            take()
            span = range_of() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if span:
                    vectors[name] = span
                if keyword in ("input", "output", "inout"):
                    directions[name] = keyword
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif keyword == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{where}: assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
        elif token[0] == "id":
            master = take()[1]
            if peek()[1] == "#":
                raise EcoError(f"{where}: parameterised instance of {master}")
            instance = take()[1]
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((instance, master, connections))
        else:
            raise EcoError(f"{where}: unexpected {keyword!r}")

    # Names are given as the netlist spells them, without the escape, so an escaped name that
    # reads like a bit of a vector would be taken for that bit.
    clashes = sorted(name for name in escaped if INDEXED_BIT.match(name) and
                     INDEXED_BIT.match(name).group(1) in vectors)
    if clashes:
        raise EcoError(f"{where}: escaped names that read as vector bits: {', '.join(clashes[:5])}")

    netlist = Netlist(side)

    # ALIASES
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    port_bits = {}
    for name in port_names:
        bits = bits_of(name, *vectors[name]) if name in vectors else [name]
        if name not in directions:
            raise EcoError(f"{where}: port {name} has no direction")
        for bit in bits:
            port_bits[bit] = directions[name]
    for left, right in aliases:
        left_root, right_root = find(left), find(right)
        if left_root == right_root:
            continue
        if right_root in port_bits and left_root in port_bits:
            raise EcoError(f"{where}: assign joins ports {left} and {right}")
        # A merged net keeps the name of its port, else of its constant.
        if right_root in port_bits or (right_root.startswith("1'b") and left_root not in port_bits):
            left_root, right_root = right_root, left_root
        parent[right_root] = left_root

    for bit, direction in port_bits.items():
        if direction == "inout":
            raise EcoError(f"{where}: inout port {bit}")
        netlist.ports[bit] = direction
        netlist.port_nets[bit] = netlist.net(find(bit))

    # CELLS
    unknown = defaultdict(list)
    for instance, master_name, connections in instances:
        master = masters.get(master_name)
        if master is None or master.kind == "unsupported":
            unknown[master_name].append(instance)
            continue
        pins = {}
        for pin, bits in connections.items():
            if not bits:
                continue
            if pin in master.pins:
                names = [pin]
            elif pin in master.buses:
                names = master.buses[pin]
            else:
                raise EcoError(f"{where}: {instance} ({master_name}) has no pin {pin}")
            if len(names) != len(bits):
                raise EcoError(f"{where}: {instance}.{pin} connects {len(bits)} bits to {len(names)}")
            for name, bit in zip(names, bits):
                pins[name] = netlist.net(find(bit))
        if instance in netlist.cell_index:
            raise EcoError(f"{where}: instance {instance} appears twice")
        netlist.cell_index[instance] = len(netlist.cells)
        netlist.cells.append(Cell(instance, master, pins))
    if unknown:
        listing = ", ".join(f"{name} ({len(cells)} cells, e.g. {cells[0]})"
                            for name, cells in sorted(unknown.items()))
        raise EcoError(f"{where}: masters unknown to the Liberty or not supported: {listing}")
    for value in (0, 1):
        root = find(f"1'b{value}")
        if root in netlist.net_index:
            netlist.constants[netlist.net_index[root]] = value
    connect(netlist, where)
    return netlist


def connect(netlist, where):
    count = len(netlist.net_names)
    drivers = [[] for _ in range(count)]
    loads = [[] for _ in range(count)]
    for bit, direction in netlist.ports.items():
        index = netlist.port_nets[bit]
        if direction == "input":
            drivers[index].append(("port", bit))
        else:
            loads[index].append(("port", bit))
    for number, cell in enumerate(netlist.cells):
        for pin, index in cell.pins.items():
            direction = cell.master.pins[pin]
            if direction == "output":
                drivers[index].append((number, pin))
            elif direction == "input":
                loads[index].append((number, pin))
            else:
                raise EcoError(f"{where}: {cell.instance}.{pin} has direction {direction}")
    for index, value in netlist.constants.items():
        drivers[index].append(("const", value))

    multiple = [index for index in range(count) if len(drivers[index]) > 1]
    if multiple:
        listing = "; ".join(f"{netlist.net_names[index]} by {describe_drivers(netlist, drivers[index])}"
                            for index in multiple[:10])
        raise EcoError(f"{where}: {len(multiple)} nets with more than one driver: {listing}")
    netlist.undriven = [index for index in range(count) if not drivers[index] and loads[index]]
    netlist.drivers = [entries[0] if entries else None for entries in drivers]
    netlist.loads = loads

    # FLOATING INPUTS OF LOGIC
    for cell in netlist.cells:
        if cell.master.kind == "logic":
            missing = [pin for pin in cell.master.inputs() if pin not in cell.pins]
            if missing:
                raise EcoError(f"{where}: logic cell {cell.instance} has unconnected inputs {missing}")

    levelize(netlist, where)


def describe_drivers(netlist, entries):
    names = []
    for entry in entries:
        if entry[0] in ("port", "const"):
            names.append(f"{entry[0]} {entry[1]}")
        else:
            names.append(f"{netlist.cells[entry[0]].instance}.{entry[1]}")
    return ", ".join(names)


def levelize(netlist, where):
    logic = [number for number, cell in enumerate(netlist.cells) if cell.master.kind == "logic"]
    pending = {}
    ready = []
    for number in logic:
        cell = netlist.cells[number]
        waiting = 0
        for pin in cell.master.inputs():
            driver = netlist.drivers[cell.pins[pin]]
            if driver is not None and driver[0] not in ("port", "const") and \
                    netlist.cells[driver[0]].master.kind == "logic":
                waiting += 1
        pending[number] = waiting
        if waiting == 0:
            ready.append(number)
    order = []
    while ready:
        number = ready.pop()
        order.append(number)
        cell = netlist.cells[number]
        for pin in cell.master.outputs():
            index = cell.pins.get(pin)
            if index is None:
                continue
            for load in netlist.loads[index]:
                if load[0] != "port" and load[0] in pending:
                    pending[load[0]] -= 1
                    if pending[load[0]] == 0:
                        ready.append(load[0])
    if len(order) != len(logic):
        # Cells behind the loop wait too, so cells that feed no waiting cell are dropped first.
        stuck = {number for number, waiting in pending.items() if waiting > 0}
        while True:
            feeding = {number for number in stuck if any(
                load[0] in stuck for pin in netlist.cells[number].master.outputs()
                if pin in netlist.cells[number].pins for load in netlist.loads[netlist.cells[number].pins[pin]]
                if load[0] != "port")}
            if feeding == stuck:
                break
            stuck = feeding
        stuck = sorted(netlist.cells[number].instance for number in stuck)
        raise EcoError(f"{where}: combinational loop through {len(stuck)} cells, e.g. {', '.join(stuck[:8])}")
    netlist.order = {number: rank for rank, number in enumerate(order)}
    netlist.program = []
    for number in order:
        cell = netlist.cells[number]
        for pin, (evaluator, used) in cell.master.program.items():
            if pin in cell.pins:
                netlist.program.append((evaluator, tuple(cell.pins[name] for name in used), cell.pins[pin]))


# SOURCES AND SIMULATION

def source_of(netlist, index):
    # The cut point that drives a net: (type, instance, pin), a constant, or None for logic.
    driver = netlist.drivers[index]
    if driver is None:
        return ("undriven", None, netlist.net_names[index])
    if driver[0] == "port":
        return ("port", None, driver[1])
    if driver[0] == "const":
        return ("const", None, driver[1])
    cell = netlist.cells[driver[0]]
    kind = cell.master.kind
    if kind == "tie":
        return ("const", None, cell.master.tie)
    if kind == "logic":
        return None
    return (kind, cell.instance, driver[1])


INDEXED = re.compile(r"^(.*?)(\[)(\d+)(\])([^\[\]]*)$")
patterns = {}
word_states = {}


def pattern(key, seed):
    value = patterns.get((seed, key))
    if value is not None:
        return value
    biased_words = sum(count for count, _ in BIASED_BLOCKS)
    word_bits = WORD_BLOCKS * BLOCK_BITS
    raw = hashlib.shake_256(f"{seed}|{key}".encode()).digest(biased_words * BLOCK_BYTES + word_bits // 8)
    value = 0
    offset = 0
    for block, (count, combine) in enumerate(BIASED_BLOCKS):
        word = None
        for _ in range(count):
            part = int.from_bytes(raw[offset:offset + BLOCK_BYTES], "little")
            offset += BLOCK_BYTES
            word = part if word is None else (word & part if combine == "and" else word | part)
        value |= word << (block * BLOCK_BITS)

    bits = numpy.unpackbits(numpy.frombuffer(raw[offset:], dtype=numpy.uint8), bitorder="little").astype(bool)
    match = INDEXED.match(key)
    if match:
        group = match.group(1) + match.group(2) + "*" + match.group(4) + match.group(5)
        index = int(match.group(3))
        state = word_states.get((seed, group))
        if state is None:
            generator = numpy.random.default_rng(
                int.from_bytes(hashlib.shake_256(f"{seed}|group|{group}".encode()).digest(8), "little"))
            state = (generator.integers(0, WORD_MODES, word_bits), generator.integers(0, WORD_SPAN, word_bits))
            word_states[(seed, group)] = state
        modes, spans = state
        below = index < spans
        bits = numpy.select([modes == 1, modes == 2, modes == 3, modes == 4],
                            [bits & below, bits | ~below, bits | below, bits & ~below], bits)
    word = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    value |= word << (len(BIASED_BLOCKS) * BLOCK_BITS)
    patterns[(seed, key)] = value
    return value


source_bits = {}                    # source key: bit of the supports
source_names = []


def source_bit(key):
    if key not in source_bits:
        source_bits[key] = len(source_names)
        source_names.append(key)
    return source_bits[key]


class Run:
    # Values are bit-parallel patterns, and a support is the bit set of the sources that a net's
    # logic reads.
    def __init__(self, netlist, key_of, seed):
        count = len(netlist.net_names)
        self.values = values = [0] * count
        self.supports = supports = [0] * count
        self.keys = [None] * count
        for index in range(count):
            source = source_of(netlist, index)
            if source is None:
                continue
            if source[0] == "const":
                values[index] = MASK if source[2] else 0
                continue
            key = key_of(source)
            self.keys[index] = key
            values[index] = pattern(key, seed)
            supports[index] = 1 << source_bit(key)
        for evaluator, inputs, output in netlist.program:
            values[output] = evaluator(MASK, *[values[index] for index in inputs])
            support = 0
            for index in inputs:
                support |= supports[index]
            supports[output] = support


# EXHAUSTIVE COMPARISON
# Where two nets read few sources together, every value of those sources is tried. That settles
# a sink whose patterns agree but whose sources differ (a Booth encoder keeps an input that
# cancels), and a decode that the patterns rarely reach.
EXACT_SOURCES = 22
EXACT_SOURCES_DIFFERENT = 28                   # sources of a pair whose supports differ
exhaustive_cache = {}


def exhaustive(count):
    if count not in exhaustive_cache:
        width = 1 << count
        variables = []
        for number in range(count):
            if width < 8:
                variables.append(sum(1 << bit for bit in range(width) if bit >> number & 1))
            elif number < 3:
                variables.append(int.from_bytes(bytes([(0xAA, 0xCC, 0xF0)[number]]) * (width // 8), "little"))
            else:
                chunk = 1 << (number - 3)
                block = b"\x00" * chunk + b"\xff" * chunk
                variables.append(int.from_bytes(block * (width // 8 // len(block)), "little"))
        exhaustive_cache.clear()
        exhaustive_cache[count] = variables
    return exhaustive_cache[count]


def cone_of(netlist, index):
    cells = set()
    stack = [index]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers[net]
        if driver is None or driver[0] in ("port", "const"):
            continue
        cell = netlist.cells[driver[0]]
        if cell.master.kind != "logic" or driver[0] in cells:
            continue
        cells.add(driver[0])
        stack.extend(cell.pins[pin] for pin in cell.master.inputs())
    return sorted(cells, key=lambda number: netlist.order[number])


def evaluate_cone(netlist, run, index, variables, mask):
    values = {}
    for number in cone_of(netlist, index):
        cell = netlist.cells[number]
        for pin, (evaluator, used) in cell.master.program.items():
            if pin not in cell.pins:
                continue
            inputs = []
            for name in used:
                net = cell.pins[name]
                if net not in values:
                    key = run.keys[net]
                    values[net] = variables[key] if key is not None else (mask if run.values[net] else 0)
                inputs.append(values[net])
            values[cell.pins[pin]] = evaluator(mask, *inputs)
    if index not in values:
        key = run.keys[index]
        values[index] = variables[key] if key is not None else (mask if run.values[index] else 0)
    return values[index]


def exact_equal(first, first_run, first_index, second, second_run, second_index, limit=EXACT_SOURCES):
    # True or False, or None when the two read more sources than the limit.
    support = first_run.supports[first_index] | second_run.supports[second_index]
    count = bin(support).count("1")
    if count > limit:
        return None
    names = []
    while support:
        lowest = support & -support
        names.append(source_names[lowest.bit_length() - 1])
        support ^= lowest
    variables = dict(zip(names, exhaustive(count)))
    mask = (1 << (1 << count)) - 1
    return evaluate_cone(first, first_run, first_index, variables, mask) == \
        evaluate_cone(second, second_run, second_index, variables, mask)


def source_key(source, names=None):
    # A register or clock gate that NEW alone has gets a name of its own kind.
    kind, instance, pin = source
    if kind in ("register", "gate"):
        if names is not None:
            if instance not in names:
                return f"new|{kind}|{instance}|{pin}"
            instance = names[instance]
    return f"{kind}|{instance}|{pin}"


# SINKS

def sinks_of(netlist):
    sinks = {}
    for cell in netlist.cells:
        kind = cell.master.kind
        if kind in ("register", "gate"):
            for pin in cell.master.roles:
                if pin in cell.pins:
                    sinks[(kind, cell.instance, pin)] = cell.pins[pin]
        elif kind == "macro":
            for pin, index in cell.pins.items():
                if cell.master.pins[pin] == "input":
                    sinks[("macro", cell.instance, pin)] = index
    for bit, direction in netlist.ports.items():
        if direction == "output":
            sinks[("port", None, bit)] = netlist.port_nets[bit]
    return sinks


def sink_order(item):
    kind, instance, pin = item[0]
    return kind, instance or "", pin


def state_cells(netlist):
    return {cell.instance: cell for cell in netlist.cells if cell.master.kind in ("register", "gate")}


def state_key(cell, run):
    values, supports = run.values, run.supports
    pins = sorted(pin for pin in cell.master.roles if pin in cell.pins)
    return (cell.master.kind,) + tuple((pin, values[cell.pins[pin]], supports[cell.pins[pin]]) for pin in pins)


GENERATED = re.compile(r"^_\d+_$")


# REGISTER PAIRING
# Names are the first guess, except generated ones (_39104_), which synthesis hands out afresh.
# A guess stands when the data, enable and clock pins read the same values from the same sources.
# Otherwise a register is paired with the one open register of OLD that has its key, which also
# undoes names that synthesis swapped between registers (u_reduce.term). Sources are renamed
# after every round and the keys made again until no pair changes.

def pair_registers(old, new, old_run, seed, log):
    old_states = state_cells(old)
    new_states = state_cells(new)
    old_keys = {name: state_key(cell, old_run) for name, cell in old_states.items()}
    pairs = {name: name for name, cell in new_states.items()
             if name in old_states and not GENERATED.match(name)
             and old_states[name].master.kind == cell.master.kind}
    rounds = 0
    while True:
        rounds += 1
        if rounds > 50:
            raise EcoError("register pairing does not settle after 50 rounds")
        run = Run(new, lambda source: source_key(source, pairs), seed)
        new_keys = {name: state_key(cell, run) for name, cell in new_states.items()}
        confirmed = {name for name, old_name in pairs.items() if new_keys[name] == old_keys[old_name]}
        taken = {pairs[name] for name in confirmed}

        open_old = defaultdict(list)
        for name, key in old_keys.items():
            if name not in taken:
                open_old[key].append(name)
        open_new = defaultdict(list)
        for name, key in new_keys.items():
            if name not in confirmed:
                open_new[key].append(name)

        changes = {}
        ambiguous = []
        for key, new_names in open_new.items():
            old_names = open_old.get(key, [])
            if not old_names:
                continue
            # Several registers of one function: the namesakes pair, and the rest only when one of
            # each is left.
            for name in new_names:
                if name in old_names:
                    changes[name] = name
            remaining_new = sorted(name for name in new_names if name not in old_names)
            remaining_old = sorted(name for name in old_names if name not in new_names)
            if len(remaining_new) == 1 and len(remaining_old) == 1:
                changes[remaining_new[0]] = remaining_old[0]
            elif remaining_new and remaining_old:
                ambiguous.append((remaining_new, remaining_old))

        updated = dict(pairs)
        for name, old_name in changes.items():
            for other, paired in list(updated.items()):
                if paired == old_name and other != name:
                    del updated[other]
            updated[name] = old_name
        log(f"pairing round {rounds}: {len(confirmed)} confirmed, "
            f"{sum(1 for name in changes if pairs.get(name) != changes[name])} paired by function, "
            f"{len(ambiguous)} ambiguous groups")
        if updated == pairs:
            break
        pairs = updated

    # Registers of one function that are still open are paired in name order and reported.
    if ambiguous:
        for new_names, old_names in ambiguous:
            for name, old_name in zip(new_names, old_names):
                pairs[name] = old_name
        run = Run(new, lambda source: source_key(source, pairs), seed)
    return pairs, run, rounds, [{"new": new_names, "old": old_names} for new_names, old_names in ambiguous]


# CONES

class Analysis:
    def __init__(self, old, new, log=print, seed=SEED):
        self.old, self.new, self.log, self.seed = old, new, log, seed

    def run(self):
        old, new = self.old, self.new
        self.old_run = Run(old, source_key, self.seed)
        self.pairs, self.new_run, self.rounds, self.ambiguous = pair_registers(
            old, new, self.old_run, self.seed, self.log)

        old_states = state_cells(old)
        new_states = state_cells(new)
        paired_old = set(self.pairs.values())
        self.renames = {name: old_name for name, old_name in sorted(self.pairs.items()) if name != old_name}
        self.added = sorted(name for name in new_states if name not in self.pairs)
        self.removed = sorted(name for name in old_states if name not in paired_old)
        self.added_set = set(self.added)

        self.old_sinks = sinks_of(old)
        self.new_sinks = sinks_of(new)
        self.index_old_nets()
        self.find_changes()
        self.build_cones()
        return self.result()

    def old_name(self, kind, instance):
        if kind in ("register", "gate") and instance in self.pairs:
            return self.pairs[instance]
        return instance

    def index_old_nets(self):
        values, supports = self.old_run.values, self.old_run.supports
        self.old_by_value = defaultdict(list)
        for index, value in enumerate(values):
            driver = self.old.drivers[index]
            if driver is None:
                continue
            source = source_of(self.old, index)
            if source is not None and source[0] == "const":
                continue
            if driver[0] == "port":
                entry = (0, self.old.net_names[index], None, driver[1], supports[index])
            else:
                cell = self.old.cells[driver[0]]
                entry = (1 if cell.master.buffer else 0, self.old.net_names[index], cell.instance, driver[1],
                         supports[index])
            self.old_by_value[value].append(entry)

    def find_changes(self):
        new_values, new_supports = self.new_run.values, self.new_run.supports
        old_values, old_supports = self.old_run.values, self.old_run.supports
        self.proof = defaultdict(int)
        self.changed = []
        self.unmatched = []
        matched_old = set()
        for key, index in sorted(self.new_sinks.items(), key=sink_order):
            kind, instance, pin = key
            if kind in ("register", "gate") and instance in self.added_set:
                self.changed.append((key, instance, index, "added"))
                continue
            old_key = (kind, self.old_name(kind, instance), pin)
            if old_key not in self.old_sinks:
                self.unmatched.append({"side": "new", "kind": kind, "instance": instance, "pin": pin,
                                       "net": self.new.net_names[index]})
                continue
            matched_old.add(old_key)
            old_index = self.old_sinks[old_key]
            if new_values[index] != old_values[old_index]:
                self.changed.append((key, old_key[1], index, "function"))
                continue
            different = new_supports[index] != old_supports[old_index]
            equal = exact_equal(self.new, self.new_run, index, self.old, self.old_run, old_index,
                                EXACT_SOURCES_DIFFERENT if different else EXACT_SOURCES)
            if equal is False:
                self.changed.append((key, old_key[1], index, "exhaustive"))
            elif equal:
                self.proof["unchanged_exhaustive"] += 1
            elif different:
                # Too many sources to try them all, so a sink that reads other sources is rebuilt
                # although the patterns could not tell the two apart.
                self.changed.append((key, old_key[1], index, "support"))
            else:
                self.proof["unchanged_patterns"] += 1
        removed = set(self.removed)
        for key, index in sorted(self.old_sinks.items(), key=sink_order):
            if key in matched_old or (key[0] in ("register", "gate") and key[1] in removed):
                continue
            self.unmatched.append({"side": "old", "kind": key[0], "instance": key[1], "pin": key[2],
                                   "net": self.old.net_names[index]})

    def describe(self, index):
        if index in self.descriptors:
            return self.descriptors[index]
        new = self.new
        values, supports = self.new_run.values, self.new_run.supports
        source = source_of(new, index)
        value = values[index]
        if source is not None:
            kind, instance, pin = source
            if kind == "const":
                descriptor = {"kind": "const", "value": pin}
            elif kind == "undriven":
                descriptor = {"kind": "undriven"}
            else:
                descriptor = {"kind": "source", "source": {
                    "type": kind, "instance": self.old_name(kind, instance), "pin": pin}}
                if kind in ("register", "gate") and instance in self.added_set:
                    descriptor["source"]["added"] = True
        elif value in (0, MASK):
            # No tie cell drives it, so the constant is taken as an artefact of the patterns and
            # its logic is copied.
            self.suspect_constants.append(new.net_names[index])
            descriptor = {"kind": "cone"}
        else:
            name = new.net_names[index]
            entries = []
            for entry in self.old_by_value.get(value, []):
                if entry[4] != supports[index]:
                    continue
                equal = exact_equal(new, self.new_run, index, self.old, self.old_run, self.old.net_index[entry[1]])
                if equal is False:
                    self.proof["candidates_refuted"] += 1
                    continue
                entries.append(entry)
                self.proof["candidates_exhaustive" if equal else "candidates_patterns"] += 1
            if entries:
                ranked = sorted(entries, key=lambda entry: (entry[0], entry[1] != name, entry[1]))
                descriptor = {"kind": "reuse", "candidates": [
                    {"net": net, "instance": instance, "pin": pin}
                    for _, net, instance, pin, _ in ranked[:MAX_CANDIDATES]]}
            else:
                descriptor = {"kind": "cone"}
        self.descriptors[index] = descriptor
        return descriptor

    def build_cones(self):
        new = self.new
        self.descriptors = {}
        self.suspect_constants = []
        self.cone_cells = set()
        self.cone_sizes = []
        for key, instance, index, reason in self.changed:
            reached = set()
            stack = [index]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if self.describe(net)["kind"] != "cone":
                    continue
                number, _ = new.drivers[net]
                reached.add(number)
                cell = new.cells[number]
                for pin in cell.master.inputs():
                    stack.append(cell.pins[pin])
            self.cone_cells |= reached
            self.cone_sizes.append({"kind": key[0], "instance": instance, "pin": key[2], "cells": len(reached)})

        # Nets driven by a copied cell are cone nets even where OLD has their function.
        for number in self.cone_cells:
            cell = new.cells[number]
            for pin, index in cell.pins.items():
                if cell.master.pins[pin] == "output":
                    self.descriptors[index] = {"kind": "cone"}
                else:
                    self.describe(index)

    def result(self):
        new = self.new
        new_states = state_cells(new)
        old_states = state_cells(self.old)

        def pins_of(cell):
            return {pin: new.net_names[index] for pin, index in sorted(cell.pins.items())}

        added_registers, added_gates = [], []
        for name in self.added:
            cell = new_states[name]
            clock_pin = next(pin for pin, role in cell.master.roles.items() if role == "clock")
            clock = self.describe(cell.pins[clock_pin]) if clock_pin in cell.pins else None
            entry = {"instance": name, "master": cell.master.name, "pins": pins_of(cell),
                     "clock": clock.get("source", clock) if clock else None}
            (added_registers if cell.master.kind == "register" else added_gates).append(entry)

        changed_sinks = []
        reasons = defaultdict(int)
        for key, instance, index, reason in self.changed:
            entry = {"kind": key[0], "instance": instance, "pin": key[2], "net": new.net_names[index],
                     "reason": reason}
            if instance != key[1]:
                entry["new_instance"] = key[1]
            changed_sinks.append(entry)
            reasons[reason] += 1

        ordered = sorted(self.cone_cells, key=lambda number: new.order[number])
        cells = [{"instance": new.cells[number].instance, "master": new.cells[number].master.name,
                  "pins": pins_of(new.cells[number])} for number in ordered]
        nets = {new.net_names[index]: descriptor
                for index, descriptor in sorted(self.descriptors.items(), key=lambda item: new.net_names[item[0]])}

        kinds = defaultdict(int)
        for descriptor in nets.values():
            kinds[descriptor["kind"]] += 1
        sink_kinds = defaultdict(int)
        for entry in changed_sinks:
            sink_kinds[entry["kind"]] += 1
        old_instances = set(self.old.cell_index)
        old_nets = set(self.old.net_index)

        def count(names, kind, states):
            return sum(1 for name in names if states[name].master.kind == kind)

        stats = {
            "patterns": PATTERNS,
            "pairing_rounds": self.rounds,
            "registers_paired": count(self.pairs, "register", new_states),
            "registers_renamed": count(self.renames, "register", new_states),
            "registers_added": len(added_registers),
            "registers_removed": count(self.removed, "register", old_states),
            "gates_paired": count(self.pairs, "gate", new_states),
            "gates_renamed": count(self.renames, "gate", new_states),
            "gates_added": len(added_gates),
            "gates_removed": count(self.removed, "gate", old_states),
            "changed_sinks": dict(sorted(sink_kinds.items())),
            "changed_by": dict(sorted(reasons.items())),
            "cells": len(cells),
            "nets": dict(sorted(kinds.items())),
            "proof": dict(sorted(self.proof.items())),
            "ambiguous_pairings": self.ambiguous,
            "suspect_constants": sorted(self.suspect_constants),
            "undriven_nets": {"old": [self.old.net_names[index] for index in self.old.undriven],
                              "new": [new.net_names[index] for index in self.new.undriven]},
            "added_named_in_old": [name for name in self.added if name in old_instances],
            "cone_instances_named_in_old": sum(1 for cell in cells if cell["instance"] in old_instances),
            "cone_nets_named_in_old": sum(1 for name, descriptor in nets.items()
                                          if descriptor["kind"] == "cone" and name in old_nets),
            "cone_sizes": sorted(self.cone_sizes, key=lambda entry: (-entry["cells"], entry["instance"] or "",
                                                                      entry["pin"])),
        }
        return {
            "names": "as in the netlists, an escaped identifier without its backslash (OpenROAD escapes "
                     "its brackets), a bit of a port or vector as name[index]",
            "renames": self.renames,
            "added_registers": added_registers,
            "removed_registers": [name for name in self.removed if old_states[name].master.kind == "register"],
            "added_gates": added_gates,
            "removed_gates": [name for name in self.removed if old_states[name].master.kind == "gate"],
            "changed_sinks": changed_sinks,
            "cells": cells,
            "nets": nets,
            "unmatched_sinks": self.unmatched,
            "stats": stats,
        }


# REPLAY CHECK
# The result is applied to OLD with the patterns of another seed: renamed and added registers,
# copied cells and rewired sinks. Every sink of NEW must then read the same values from the same
# sources in the patched OLD.

def replay(old, new, result, seed):
    faults = []
    renames = result["renames"]
    added = {entry["instance"] for entry in result["added_registers"] + result.get("added_gates", [])}
    removed = set(result["removed_registers"]) | set(result.get("removed_gates", []))
    for name in removed & set(renames.values()):
        faults.append(f"{name}: both removed and the old name of a rename")
    for name in added & set(renames):
        faults.append(f"{name}: both added and renamed")

    def new_key(source):
        kind, instance, pin = source
        if kind in ("register", "gate"):
            if instance in added:
                return f"new|{kind}|{instance}|{pin}"
            instance = renames.get(instance, instance)
        return f"{kind}|{instance}|{pin}"

    old_run = Run(old, source_key, seed)
    new_run = Run(new, new_key, seed)
    old_values, old_supports = old_run.values, old_run.supports
    new_values, new_supports = new_run.values, new_run.supports
    masters = {cell.master.name: cell.master for cell in new.cells}

    values, supports = {}, {}
    for name, descriptor in result["nets"].items():
        kind = descriptor["kind"]
        if kind == "const":
            values[name], supports[name] = (MASK if descriptor["value"] else 0), 0
        elif kind in ("source", "undriven"):
            if kind == "undriven":
                key = f"undriven|None|{name}"
            elif descriptor["source"].get("added"):
                key = "new|{type}|{instance}|{pin}".format(**descriptor["source"])
            else:
                key = "{type}|{instance}|{pin}".format(**descriptor["source"])
            values[name] = pattern(key, seed)
            supports[name] = 1 << source_bit(key)
        elif kind == "reuse":
            if not descriptor.get("candidates"):
                faults.append(f"net {name}: reuse without a candidate")
                continue
            for candidate in descriptor["candidates"]:
                index = old.net_index.get(candidate["net"])
                if index is None:
                    faults.append(f"net {name}: OLD has no net {candidate['net']}")
                    continue
                driver = old.drivers[index]
                if driver is None:
                    actual = None
                elif driver[0] == "port":
                    actual = (None, driver[1])
                else:
                    actual = (old.cells[driver[0]].instance, driver[1])
                if actual != (candidate["instance"], candidate["pin"]):
                    faults.append(f"net {name}: {candidate['net']} is driven by {actual}, "
                                  f"not {candidate['instance']} {candidate['pin']}")
                if name in values and (values[name], supports[name]) != (old_values[index], old_supports[index]):
                    faults.append(f"net {name}: its candidates differ")
                values.setdefault(name, old_values[index])
                supports.setdefault(name, old_supports[index])
        elif kind != "cone":
            faults.append(f"net {name}: unknown kind {kind}")

    for cell in result["cells"]:
        master = masters.get(cell["master"])
        if master is None or master.kind != "logic":
            faults.append(f"cell {cell['instance']}: {cell['master']} is not a logic cell of NEW")
            continue
        for pin, (evaluator, used) in master.program.items():
            if pin not in cell["pins"]:
                continue
            missing = [cell["pins"].get(name) for name in used if cell["pins"].get(name) not in values]
            if missing:
                faults.append(f"cell {cell['instance']}: reads {missing} before they are made")
                continue
            output = cell["pins"][pin]
            if result["nets"].get(output, {}).get("kind") != "cone":
                faults.append(f"cell {cell['instance']}: drives {output}, which is not a cone net")
            values[output] = evaluator(MASK, *[values[cell["pins"][name]] for name in used])
            support = 0
            for name in used:
                support |= supports[cell["pins"][name]]
            supports[output] = support

    # An added register can take the name that a renamed one has in OLD, so sinks are told apart
    # by that too.
    changed = {(entry["kind"], entry["instance"], entry["pin"], entry.get("reason") == "added"): entry["net"]
               for entry in result["changed_sinks"]}
    old_sinks = {key + (False,): index for key, index in sinks_of(old).items()}
    rebuilt = set()
    for (kind, instance, pin), index in sorted(sinks_of(new).items(), key=sink_order):
        is_added = kind in ("register", "gate") and instance in added
        if kind in ("register", "gate") and not is_added:
            instance = renames.get(instance, instance)
        key = (kind, instance, pin, is_added)
        label = f"{kind} {instance} {pin}" if instance else f"port {pin}"
        expected = (new_values[index], new_supports[index])
        if key in changed:
            rebuilt.add(key)
            net = changed[key]
            if net not in values:
                faults.append(f"{label}: its net {net} is not made by the result")
            elif (values[net], supports[net]) != expected:
                faults.append(f"{label}: the rebuilt net {net} differs from NEW")
        elif key in old_sinks:
            old_index = old_sinks[key]
            if old_values[old_index] != new_values[index]:
                faults.append(f"{label}: left as in OLD, but NEW differs")
            elif old_supports[old_index] != new_supports[index] and not exact_equal(
                    new, new_run, index, old, old_run, old_index, EXACT_SOURCES_DIFFERENT):
                faults.append(f"{label}: left as in OLD, but NEW reads other sources")
        else:
            faults.append(f"{label}: in NEW, but neither in OLD nor rebuilt")
    for key in changed:
        if key not in rebuilt:
            faults.append(f"{key[0]} {key[1]} {key[2]}: a changed sink that NEW does not have")
    return faults


# SUMMARY

def summary(result):
    stats = result["stats"]
    lines = [
        f"registers: {stats['registers_paired']} paired, {stats['registers_renamed']} renamed, "
        f"{stats['registers_added']} added, {stats['registers_removed']} removed",
        f"clock gates: {stats['gates_paired']} paired, {stats['gates_renamed']} renamed, "
        f"{stats['gates_added']} added, {stats['gates_removed']} removed",
        "changed sinks: " + (", ".join(f"{count} {kind}" for kind, count in stats["changed_sinks"].items())
                             or "none"),
        f"cone cells: {stats['cells']}",
        "nets: " + ", ".join(f"{count} {kind}" for kind, count in stats["nets"].items()),
        f"unchanged sinks: {stats['proof'].get('unchanged_exhaustive', 0)} shown by every value of their sources, "
        f"{stats['proof'].get('unchanged_patterns', 0)} by patterns alone",
        "changed sinks by: " + ", ".join(f"{count} {reason}" for reason, count in stats["changed_by"].items()),
    ]
    if result["unmatched_sinks"]:
        lines.append(f"sinks in one netlist only: {len(result['unmatched_sinks'])}")
    if stats["ambiguous_pairings"]:
        lines.append(f"ambiguous pairings (paired in name order): {len(stats['ambiguous_pairings'])}")
    if stats["added_named_in_old"]:
        lines.append(f"added under a name that OLD has: {', '.join(stats['added_named_in_old'])}")
    lines.append(f"copied cells named as an OLD instance: {stats['cone_instances_named_in_old']}")
    if stats["suspect_constants"]:
        lines.append(f"constant by simulation only, copied: {len(stats['suspect_constants'])}")
    return "\n".join(lines)


# SELF-TEST

SELF_TEST_OLD = r"""
module top(clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output [2:0] z;
  wire n_ab, n_ac, n_ac_buffer, n_x, n_en, gclk, tie, q_keep, q_gen, q_low, q_high, q_change, q_gated, n_y;
  AND2x2_ASAP7_75t_L _10_ (.A(a), .B(b), .Y(n_ab));
  DFFHQNx1_ASAP7_75t_L \keep_reg  (.CLK(clk), .D(n_ab), .QN(q_keep));
  OR2x2_ASAP7_75t_L _11_ (.A(a), .B(c), .Y(n_ac));
  BUFx2_ASAP7_75t_L _12_ (.A(n_ac), .Y(n_ac_buffer));
  DFFHQNx1_ASAP7_75t_L _20_ (.CLK(clk), .D(n_ac), .QN(q_gen));
  DFFHQNx1_ASAP7_75t_L \pair[0]_reg  (.CLK(clk), .D(c), .QN(q_low));
  DFFHQNx1_ASAP7_75t_L \pair[1]_reg  (.CLK(clk), .D(d), .QN(q_high));
  XOR2x2_ASAP7_75t_L _13_ (.A(q_keep), .B(q_gen), .Y(n_x));
  DFFHQNx1_ASAP7_75t_L \change_reg  (.CLK(clk), .D(n_x), .QN(q_change));
  AND2x2_ASAP7_75t_L _14_ (.A(a), .B(d), .Y(n_en));
  TIELOx1_ASAP7_75t_L _15_ (.L(tie));
  ICGx1_ASAP7_75t_L \gate.u_icg  (.CLK(clk), .ENA(n_en), .SE(tie), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L \gated_reg  (.CLK(gclk), .D(q_low), .QN(q_gated));
  OA21x2_ASAP7_75t_L _16_ (.A1(q_low), .A2(q_keep), .B(q_high), .Y(y));
  BUFx2_ASAP7_75t_L _17_ (.A(q_change), .Y(z[0]));
  INVx1_ASAP7_75t_L _18_ (.A(q_gated), .Y(z[1]));
  BUFx2_ASAP7_75t_L _19_ (.A(n_ac_buffer), .Y(z[2]));
endmodule
"""

# Against OLD: _20_ is named, the pair registers swap names, change_reg and the clock gate's
# enable change, z[1] changes, a new register takes the generated name _20_, and keep_reg reads
# c through a term that cancels.
SELF_TEST_NEW = r"""
module top(clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output [2:0] z;
  wire n_abc, n_ab, n_ac, n_ac_buffer, n_x, n_or, n_bc, gclk, tie, q_keep, q_named, q_low, q_high, q_change,
    q_gated, q_new, n_z;
  AND3x1_ASAP7_75t_L _30_ (.A(a), .B(b), .C(c), .Y(n_abc));
  AO21x1_ASAP7_75t_L _31_ (.A1(a), .A2(b), .B(n_abc), .Y(n_ab));
  DFFHQNx1_ASAP7_75t_L \keep_reg  (.CLK(clk), .D(n_ab), .QN(q_keep));
  OR2x2_ASAP7_75t_L _32_ (.A(c), .B(a), .Y(n_ac));
  BUFx2_ASAP7_75t_L _33_ (.A(n_ac), .Y(n_ac_buffer));
  DFFHQNx1_ASAP7_75t_L \named_reg  (.CLK(clk), .D(n_ac), .QN(q_named));
  DFFHQNx1_ASAP7_75t_L \pair[0]_reg  (.CLK(clk), .D(d), .QN(q_high));
  DFFHQNx1_ASAP7_75t_L \pair[1]_reg  (.CLK(clk), .D(c), .QN(q_low));
  XOR2x2_ASAP7_75t_L _34_ (.A(q_keep), .B(q_named), .Y(n_x));
  OR2x2_ASAP7_75t_L _35_ (.A(n_x), .B(q_new), .Y(n_or));
  DFFHQNx1_ASAP7_75t_L \change_reg  (.CLK(clk), .D(n_or), .QN(q_change));
  AND2x2_ASAP7_75t_L _36_ (.A(b), .B(c), .Y(n_bc));
  DFFHQNx1_ASAP7_75t_L _20_ (.CLK(clk), .D(n_bc), .QN(q_new));
  TIELOx1_ASAP7_75t_L _37_ (.L(tie));
  ICGx1_ASAP7_75t_L \gate.u_icg  (.CLK(clk), .ENA(n_ac_buffer), .SE(tie), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L \gated_reg  (.CLK(gclk), .D(q_low), .QN(q_gated));
  OA21x2_ASAP7_75t_L _38_ (.A1(q_low), .A2(q_keep), .B(q_high), .Y(y));
  BUFx2_ASAP7_75t_L _39_ (.A(q_change), .Y(z[0]));
  NOR2x1_ASAP7_75t_L _40_ (.A(q_gated), .B(n_bc), .Y(z[1]));
  assign z[2] = n_ac_buffer;
endmodule
"""


def self_test(masters):
    failures = []

    def expect(condition, text):
        print(("pass: " if condition else "FAIL: ") + text)
        if not condition:
            failures.append(text)

    old = parse_netlist(SELF_TEST_OLD, masters, "old", "self-test OLD")
    new = parse_netlist(SELF_TEST_NEW, masters, "new", "self-test NEW")
    result = json.loads(json.dumps(Analysis(old, new, log=lambda text: None).run()))

    # EXPECTED RESULT
    expect(result["renames"] == {"named_reg": "_20_", "pair[0]_reg": "pair[1]_reg", "pair[1]_reg": "pair[0]_reg"},
           f"renames: generated name and swapped names paired by function {result['renames']}")
    expect([entry["instance"] for entry in result["added_registers"]] == ["_20_"],
           "added register _20_, although OLD has a register of that name")
    expect(result["added_registers"][0]["clock"] == {"type": "port", "instance": None, "pin": "clk"},
           "added register's clock is the port clk")
    expect(result["removed_registers"] == [], "no register removed")
    changed = {(entry["kind"], entry["instance"], entry["pin"]) for entry in result["changed_sinks"]}
    expect(changed == {("register", "change_reg", "D"), ("register", "_20_", "D"), ("register", "_20_", "CLK"),
                       ("gate", "gate.u_icg", "ENA"), ("port", None, "z[1]")},
           f"changed sinks: a register, a clock gate's enable, a port and the added register "
           f"{sorted(map(str, changed))}")
    expect(("register", "keep_reg", "D") not in changed
           and result["stats"]["proof"].get("unchanged_exhaustive", 0) > 0,
           "keep_reg unchanged: its extra source cancels, shown by trying every value")
    enable = [entry["net"] for entry in result["changed_sinks"] if entry["pin"] == "ENA"]
    enable = result["nets"].get(enable[0], {}) if enable else {}
    expect(enable.get("kind") == "reuse" and [candidate["net"] for candidate in enable["candidates"]][0] == "n_ac"
           and {candidate["instance"] for candidate in enable["candidates"][1:]} == {"_12_", "_19_"},
           f"enable reuses OLD n_ac ahead of its buffers {enable}")
    expect(result["nets"].get("q_new", {}).get("source") ==
           {"type": "register", "instance": "_20_", "pin": "QN", "added": True}, "added register read as a source")
    expect(result["nets"].get("n_x", {}).get("kind") == "reuse", "XOR of the renamed register reused from OLD")
    expect(sorted(cell["master"] for cell in result["cells"]) ==
           ["AND2x2_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"], "three cells copied")
    expect(replay(old, new, result, CHECK_SEED) == [], "the result rebuilds NEW from OLD")

    # BAD RESULTS
    wrong = json.loads(json.dumps(result))
    wrong["renames"] = {"named_reg": "_20_"}
    faults = replay(old, new, wrong, CHECK_SEED)
    expect(bool(faults), f"pairing the swapped registers by name is caught: {faults[:1]}")
    wrong = json.loads(json.dumps(result))
    wrong["renames"]["named_reg"] = "keep_reg"
    faults = replay(old, new, wrong, CHECK_SEED)
    expect(bool(faults), f"a wrong rename is caught: {faults[:1]}")
    missed = (("gate", "gate.u_icg", "ENA"), ("port", None, "z[1]"), ("register", "change_reg", "D"))
    for kind, instance, pin in missed:
        wrong = json.loads(json.dumps(result))
        wrong["changed_sinks"] = [entry for entry in wrong["changed_sinks"]
                                  if (entry["kind"], entry["instance"], entry["pin"]) != (kind, instance, pin)]
        faults = replay(old, new, wrong, CHECK_SEED)
        expect(bool(faults), f"a missed change of {kind} {instance or ''} {pin} is caught: {faults[:1]}")
    wrong = json.loads(json.dumps(result))
    wrong["nets"]["z[2]"] = {"kind": "reuse", "candidates": [{"net": "n_ab", "instance": "_10_", "pin": "Y"}]}
    faults = replay(old, new, wrong, CHECK_SEED)
    expect(bool(faults), f"a wrong reuse is caught: {faults[:1]}")
    wrong = json.loads(json.dumps(result))
    wrong["cells"].reverse()
    faults = replay(old, new, wrong, CHECK_SEED)
    expect(bool(faults), f"cells out of order are caught: {faults[:1]}")

    # A change that the patterns cannot see: NEW also sets the flag for one address of twenty
    # mixed bits while the added register is set.
    def with_decode(text, logic):
        return text.replace("module top(clk, a,", "module top(clk, addr, a,").replace(
            "  input a;", "  input [19:0] addr;\n  input a;").replace("endmodule", logic + "endmodule")

    groups = ""
    for group in range(6):
        master = "AND3x1_ASAP7_75t_L" if group % 2 == 0 else "NOR3x1_ASAP7_75t_L"
        groups += (f"  {master} _{60 + group}_ (.A(addr[{3 * group}]), .B(addr[{3 * group + 1}]), "
                   f".C(addr[{3 * group + 2}]), .Y(h{group}));\n")
    decode_old = with_decode(SELF_TEST_OLD, """  wire flag, q_flag;
  AND2x2_ASAP7_75t_L _54_ (.A(a), .B(b), .Y(flag));
  DFFHQNx1_ASAP7_75t_L \\flag_reg  (.CLK(clk), .D(flag), .QN(q_flag));
""")
    decode_new = with_decode(SELF_TEST_NEW, f"""  wire h0, h1, h2, h3, h4, h5, h6, low, high, hit, flag, q_flag;
{groups}  AND3x1_ASAP7_75t_L _66_ (.A(addr[18]), .B(addr[19]), .C(q_new), .Y(h6));
  AND4x1_ASAP7_75t_L _67_ (.A(h0), .B(h1), .C(h2), .D(h3), .Y(low));
  AND3x1_ASAP7_75t_L _68_ (.A(h4), .B(h5), .C(h6), .Y(high));
  AND2x2_ASAP7_75t_L _69_ (.A(low), .B(high), .Y(hit));
  AO21x1_ASAP7_75t_L _55_ (.A1(a), .A2(b), .B(hit), .Y(flag));
  DFFHQNx1_ASAP7_75t_L \\flag_reg  (.CLK(clk), .D(flag), .QN(q_flag));
""")
    old = parse_netlist(decode_old, masters, "old", "self-test OLD with decode")
    new = parse_netlist(decode_new, masters, "new", "self-test NEW with decode")
    run = Analysis(old, new, log=lambda text: None)
    result = json.loads(json.dumps(run.run()))
    flag = [entry for entry in result["changed_sinks"] if entry["instance"] == "flag_reg"]
    expect(len(flag) == 1 and flag[0]["reason"] == "exhaustive",
           f"a decode change that the patterns miss is found by trying every value {flag}")
    expect(replay(old, new, result, CHECK_SEED) == [], "the result with the decode rebuilds NEW")
    wrong = json.loads(json.dumps(result))
    wrong["changed_sinks"] = [entry for entry in wrong["changed_sinks"] if entry["instance"] != "flag_reg"]
    faults = replay(old, new, wrong, CHECK_SEED)
    expect(bool(faults), f"the decode change left out is caught by its sources: {faults[:1]}")

    # BAD NETLISTS
    bad_netlists = {
        "an unknown master": SELF_TEST_OLD.replace("XOR2x2_ASAP7_75t_L _13_", "XOR2x9_ASAP7_75t_L _13_"),
        "a net with two drivers": SELF_TEST_OLD.replace(".B(b), .Y(n_ab)", ".B(b), .Y(n_ac)"),
        "a combinational loop": SELF_TEST_OLD.replace("_11_ (.A(a)", "_11_ (.A(n_ac_buffer)"),
        "an unknown pin": SELF_TEST_OLD.replace(".A(q_change), .Y(z[0])", ".A(q_change), .Z(z[0])"),
        "a floating logic input": SELF_TEST_OLD.replace(".A(a), .B(d), .Y(n_en)", ".A(a), .Y(n_en)"),
        "an escaped name that reads as a port bit": SELF_TEST_OLD.replace(".Y(z[0])", ".Y(\\z[0] )"),
    }
    for name, text in bad_netlists.items():
        try:
            parse_netlist(text, masters, "old", "bad")
        except EcoError as error:
            expect(True, f"{name} is refused: {error}")
        else:
            expect(False, f"{name} is refused")

    # A sink that only one side has stops the run.
    one_sided = SELF_TEST_NEW.replace("output [2:0] z;", "output [2:0] z;\n  output w;").replace(
        "module top(clk, a, b, c, d, y, z);", "module top(clk, a, b, c, d, y, z, w);").replace(
        "endmodule", "  BUFx2_ASAP7_75t_L _41_ (.A(a), .Y(w));\nendmodule")
    old = parse_netlist(SELF_TEST_OLD, masters, "old", "self-test OLD")
    new = parse_netlist(one_sided, masters, "new", "self-test NEW with a port more")
    result = Analysis(old, new, log=lambda text: None).run()
    port = {"side": "new", "kind": "port", "instance": None, "pin": "w", "net": "w"}
    expect(result["unmatched_sinks"] == [port],
           f"a port that OLD lacks is reported with its side {result['unmatched_sinks']}")

    if failures:
        print(f"self-test: FAIL, {len(failures)} of the checks")
        return 1
    print("self-test: PASS")
    return 0


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Compares the 1.0 and 1.1 netlists of the top and lists the cones that the ECO copies.")
    parser.add_argument("--old", type=Path, default=OLD_NETLIST)
    parser.add_argument("--new", type=Path, default=NEW_NETLIST)
    parser.add_argument("--tile-liberty", type=Path, default=TILE_LIBERTY)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not args.self_test and args.out is None:
        parser.error("--out is required")

    start = time.time()
    try:
        libraries, ties = platform_libraries()
        if not args.self_test:
            libraries.append(args.tile_liberty)
        masters = load_masters(libraries, ties)
        print(f"Liberty: {len(masters)} cells from {len(libraries)} files, {time.time() - start:.1f} s")
        if args.self_test:
            return self_test(masters)

        old = read_netlist(args.old, masters, "old")
        new = read_netlist(args.new, masters, "new")
        print(f"netlists: OLD {len(old.cells)} cells, NEW {len(new.cells)} cells, {time.time() - start:.1f} s")
        for netlist in (old, new):
            for index in netlist.undriven:
                print(f"{netlist.side}: undriven net {netlist.net_names[index]} has loads")

        result = Analysis(old, new).run()
        faults = replay(old, new, result, CHECK_SEED)
        print(summary(result))
        for entry in result["unmatched_sinks"]:
            print(f"sink only in {entry['side'].upper()}: {entry['kind']} {entry['instance']} {entry['pin']}")
        for fault in faults[:40]:
            print(f"replay: {fault}")

        # A failed result goes beside the output, never in its place.
        args.out.parent.mkdir(parents=True, exist_ok=True)
        failed = args.out.with_suffix(".failed.json")
        if result["unmatched_sinks"] or faults:
            args.out.unlink(missing_ok=True)
            failed.write_text(json.dumps(result, indent=1) + "\n")
            if result["unmatched_sinks"]:
                raise EcoError(f"{len(result['unmatched_sinks'])} sinks are in one netlist only, see {failed}")
            raise EcoError(f"the result does not rebuild NEW from OLD ({len(faults)} faults), see {failed}")
        failed.unlink(missing_ok=True)
        args.out.write_text(json.dumps(result, indent=1) + "\n")
        print("replay with a second seed: every sink of NEW matches")
        print(f"wrote {args.out}, {time.time() - start:.1f} s")
    except EcoError as error:
        print(f"eco_cones: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
