#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["6_final", "5_2_route", "5_1_grt", "4_1_cts", "3_4_detail"]
SRAM_MODELS = ["fakeram_32x46.sv", "fakeram7_256x256.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv"]
ICG_MODEL = "ICGx1_ASAP7_75t_L"
LIBRARIES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
HALF_PERIOD = 2.5  # ns, shift mode at 200 MHz
WINDOW = 128  # cycles compared beyond twice the longest chain
MINIMUM_MATCH = 64  # cycles a delay must hold to count as found

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")


class ScanError(Exception):
    pass


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(done.stdout + done.stderr)
    return done


# NETLIST
TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped))
        elif constant:
            tokens.append(("const", constant))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", int(number)))
        else:
            tokens.append(("sym", symbol))
    if text[position:].strip():
        raise ScanError(f"netlist: unparsed text at {text[position:position + 40]!r}")
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xz" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> direction
        self.ranges = {}  # bus -> (msb, lsb)
        self.order = []
        self.instances = {}  # name -> (master, {pin bit: net bit})
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise ScanError(f"netlist: expected {value or 'a token'}, found {token[1]!r} at token {self.index}")
        self.index += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token != ",":
                    module.order.append(token)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take()
            self.take(":")
            lsb = self.take()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise ScanError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            target, source = module.find(target), module.find(source)
            if target != source:
                module.aliases[target] = source

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def instance(self, module):
        master = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlist(path):
    return Parser(tokenize(path.read_text())).modules()


def port_directions(path):
    directions = {}
    module = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*module\s+([\w$]+)", line)
        if match:
            module = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\d+:\d+\])?\s*(\w+)", line)
        if match and module is not None:
            module[match.group(3)] = match.group(1)
    return directions


# CONNECTIVITY
class Level:
    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        self.pins = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_of.setdefault(module.find(bit), []).append((bit, direction))
        for name, (master, pins) in module.instances.items():
            known = directions.get(master)
            if known is None:
                raise ScanError(f"no model for {master} ({name})")
            resolved = {}
            for pin, net in pins.items():
                net = module.find(net)
                resolved[pin] = net
                direction = known.get(pin.split("[")[0])
                if direction is None:
                    raise ScanError(f"{master} has no pin {pin} ({name})")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = resolved

    def master(self, name):
        return self.module.instances[name][0]

    def flops(self):
        return [name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)]

    def input_port(self, net):
        for bit, direction in self.port_of.get(net, []):
            if direction == "input":
                return bit
        return None

    # Forward from a net through buffers and inverters to scan inputs and scan_out ports.
    def scan_targets(self, net, tile):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for bit, direction in self.port_of.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if BUFFER.match(master) and pin == "A":
                    pending.append((self.pins[name].get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pins[name].get("Y"), inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master == tile and pin.startswith("scan_in["):
                    found.append(("segment", (name, int(pin[8:-1])), inversions))
        return found

    # Backward through buffers and inverters (and clock gates for clocks) to a port or a driver.
    def source(self, net, through_gates):
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None, inversions)
            port = self.input_port(net)
            if port is not None:
                return ("port", port, inversions)
            if net not in self.drivers:
                return ("open", net, inversions)
            name, pin = self.drivers[net]
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pins[name].get("A")
            elif INVERTER.match(master):
                net = self.pins[name].get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK")
            else:
                return ("cell", (name, pin), inversions)
        return ("open", net, inversions)


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []  # flop names, or (tile instance, tile chain) at the top
        self.flops = []  # (frame, flop) in scan order
        self.length = 0
        self.parity = 0
        self.inverters = 0
        self.clocks = set()
        self.problems = []


class Design:
    def __init__(self, top, tile, directions):
        self.top = Level(top, directions)
        self.tile = Level(tile, directions) if tile else None
        self.tile_name = tile.name if tile else None
        self.tile_chains = self.trace(self.tile, None) if tile else {}
        self.chains = self.trace(self.top, self.tile_chains)

    def level(self, frame):
        return self.top if frame is None else self.tile

    def frames(self):
        yield None
        if self.tile:
            for name, (master, _) in self.top.module.instances.items():
                if master == self.tile_name:
                    yield name

    def trace(self, level, segments):
        chains = {}
        ports = sorted((bit for bit, direction in
                        ((bit, d) for bits in level.port_of.values() for bit, d in bits)
                        if direction == "input" and bit.startswith("scan_in[")),
                       key=lambda bit: int(bit[8:-1]))
        for port in ports:
            chain = Chain(int(port[8:-1]))
            chains[chain.index] = chain
            net = level.module.find(port)
            used = set()
            last = port
            while True:
                targets = level.scan_targets(net, self.tile_name)
                if not targets:
                    chain.problems.append(f"broken after {last}: its output reaches no scan input")
                    break
                if len(targets) > 1:
                    ends = ", ".join(str(target[1]) for target in targets[:4])
                    chain.problems.append(f"forks after {last} to {ends}")
                    break
                kind, where, inversions = targets[0]
                chain.parity ^= inversions & 1
                chain.inverters += inversions
                if kind == "port":
                    if where != f"scan_out[{chain.index}]":
                        chain.problems.append(f"ends on {where}")
                    break
                if where in used:
                    chain.problems.append(f"loops back to {where}")
                    break
                used.add(where)
                chain.elements.append(where)
                if kind == "flop":
                    chain.flops.append((None, where))
                    chain.length += 1
                    chain.parity ^= 1
                    net = level.pins[where].get("QN")
                    last = where
                else:
                    instance, index = where
                    inner = segments[index]
                    if inner.problems:
                        chain.problems.append(f"{instance} chain {index} is broken")
                        break
                    chain.flops += [(instance, flop) for _, flop in inner.flops]
                    chain.length += inner.length
                    chain.parity ^= inner.parity
                    chain.inverters += inner.inverters
                    net = level.pins[instance].get(f"scan_out[{index}]")
                    last = f"{instance}/scan_out[{index}]"
        return chains

    # The top-level clock port and edge of a flip-flop, or None.
    def clock(self, frame, flop):
        level = self.level(frame)
        kind, where, inversions = level.source(level.pins[flop].get("CLK"), True)
        if kind == "port" and frame is not None:
            kind, where, more = self.top.source(self.top.pins[frame].get(where), True)
            inversions += more
        return (where, inversions % 2) if kind == "port" else None

    # The flip-flop that drives a flip-flop's D through buffers and inverters only, or None.
    def data_source(self, frame, flop):
        level = self.level(frame)
        kind, where, _ = level.source(level.pins[flop].get("D"), False)
        if kind == "port" and frame is not None:
            kind, where, _ = self.top.source(self.top.pins[frame].get(where), False)
            frame, level = None, self.top
        if kind != "cell":
            return None
        name, pin = where
        if SCAN_FLOP.match(level.master(name)):
            return (frame, name)
        if frame is None and self.tile and level.master(name) == self.tile_name:
            kind, inner, _ = self.tile.source(self.tile.module.find(pin), False)
            if kind == "cell" and SCAN_FLOP.match(self.tile.master(inner[0])):
                return (name, inner[0])
        return None

    def check(self):
        problems = []
        all_flops = [(frame, flop) for frame in self.frames() for flop in self.level(frame).flops()]
        clocks = {entry: self.clock(*entry) for entry in all_flops}
        self.clock_ports = {clock[0] for clock in clocks.values() if clock}

        # Storage that is not scanned
        for frame in self.frames():
            level = self.level(frame)
            for name, (master, _) in level.module.instances.items():
                if STORAGE.match(master) and not SCAN_FLOP.match(master):
                    problems.append(f"{frame or level.module.name}/{name} is a {master}, not a scan flip-flop")

        # Clock of every chain
        chained = set()
        for chain in self.chains.values():
            chained.update(chain.flops)
            for entry in chain.flops:
                clock = clocks[entry]
                if clock is None:
                    chain.problems.append(f"{'/'.join(filter(None, entry))} is clocked from no port")
                    continue
                chain.clocks.add(clock)
            if len({port for port, _ in chain.clocks}) > 1:
                chain.problems.append("mixes clocks " + ", ".join(sorted(port for port, _ in chain.clocks)))
            if any(edge for _, edge in chain.clocks):
                chain.problems.append("holds flip-flops on the falling edge")
            if chain.length == 0:
                chain.problems.append("holds no flip-flop")
        missing = [entry for entry in all_flops if entry not in chained]
        if missing:
            names = ", ".join("/".join(filter(None, entry)) for entry in missing[:5])
            problems.append(f"{len(missing)} flip-flops are on no chain ({names})")

        # Crossing samplers at chain ends
        # A flip-flop whose D comes, through buffers and inverters only, from a flip-flop of the other
        # clock is taken as a synchronizer's first stage.
        samplers = set()
        for entry in all_flops:
            source = self.data_source(*entry)
            if source and clocks.get(source) and clocks[entry] and clocks[source][0] != clocks[entry][0]:
                samplers.add(entry)
        for chain in self.chains.values():
            if chain.flops and chain.flops[-1] in samplers:
                chain.problems.append(f"ends on {'/'.join(filter(None, chain.flops[-1]))}, which samples another clock")
        return problems, samplers


# CHAIN REPORTS
# The flow and the ECO write each level's chains to reports/scan_chains.txt as they stitch them: a
# header "chain scan_in[k] scan_out[k] ELEMENTS" and one line for each element in scan order, a
# flip-flop or a tile's segment "INSTANCE {scan_in[j]} {scan_out[j]}".
def read_chain_report(path):
    if not path.is_file():
        raise ScanError(f"missing chain report {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line)
        element = re.match(r"^  (\S+)\s*(.*)$", line)
        if header and header.group(1) == header.group(2):
            current = chains.setdefault(int(header.group(1)), {"count": int(header.group(3)), "elements": []})
        elif element and current is not None:
            name = element.group(1).replace("\\", "")
            rest = element.group(2).replace("{", "").replace("}", "").split()
            segment = re.fullmatch(r"scan_in\[(\d+)\]", rest[0]) if rest else None
            if rest and not segment:
                raise ScanError(f"{path} line {number}: unparsed element {line.strip()!r}")
            current["elements"].append((name, int(segment.group(1))) if segment else name)
        elif line.strip():
            raise ScanError(f"{path} line {number}: unparsed line {line.strip()!r}")
    if not chains:
        raise ScanError(f"{path} holds no chain")
    for index, chain in chains.items():
        if len(chain["elements"]) != chain["count"]:
            raise ScanError(f"{path}: chain {index} lists {len(chain['elements'])} elements under a count of "
                            f"{chain['count']}")
    return chains


# The length of each chain that the reports give: its flip-flops and the lengths of the tile chains
# that it passes through.
def expected_lengths(report, tile_report):
    lengths = {}
    for index, chain in report.items():
        length = 0
        for element in chain["elements"]:
            if isinstance(element, tuple):
                if tile_report is None or element[1] not in tile_report:
                    raise ScanError(f"chain {index} passes through {element[0]} chain {element[1]}, "
                                    f"which no tile chain report gives")
                length += tile_report[element[1]]["count"]
            else:
                length += 1
        lengths[index] = length
    return lengths


def normalized(element):
    if isinstance(element, tuple):
        return (element[0].replace("\\", ""), element[1])
    return element.replace("\\", "")


# Each traced chain against the report: the same chains, each with its elements in the same order.
def compare_chains(design, report, lengths):
    problems = []
    for index in sorted(set(design.chains) | set(report)):
        if index not in report:
            problems.append(f"chain {index} is traced, but the chain report has no chain {index}")
            continue
        if index not in design.chains:
            problems.append(f"the chain report gives chain {index}, which the netlist has no scan_in for")
            continue
        traced = [normalized(element) for element in design.chains[index].elements]
        listed = report[index]["elements"]
        if traced != listed:
            first = next((position for position, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                         min(len(traced), len(listed)))
            seen = traced[first] if first < len(traced) else "its end"
            wanted = listed[first] if first < len(listed) else "its end"
            problems.append(f"chain {index} differs from the chain report at element {first}: traced {seen}, "
                            f"listed {wanted}")
        if design.chains[index].length != lengths[index]:
            problems.append(f"chain {index} traces {design.chains[index].length} flip-flops, the chain reports give "
                            f"{lengths[index]}")
    return problems


# MODELS
def library_files(flavours):
    base = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in sorted(flavours):
        for group, date in LIBRARIES.items():
            name = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}.lib"
            path = base / name if (base / name).exists() else base / (name + ".gz")
            if not path.exists():
                raise ScanError(f"missing Liberty file {path}")
            files.append(path)
    return files


def model_files(sources_dir, masters):
    files = [sources_dir / "sim" / f"{ICG_MODEL}.v"]
    files += [sources_dir / "sim" / name for name in SRAM_MODELS if Path(name).stem in masters]
    for path in files:
        if not path.is_file():
            raise ScanError(f"missing model {path}")
    return files


def build_models(out, modules, sources_dir):
    masters = {}
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            masters.setdefault(master, []).append(pins)
    flavours = {STANDARD_CELL.match(master).group(1) for master in masters if STANDARD_CELL.match(master)}
    if not flavours:
        raise ScanError("the netlist holds no ASAP7 standard cell")

    # Standard cells from Liberty
    cells = out / "cells.v"
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in library_files(flavours))
    done = run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {cells}"], out / "cells.log", 600)
    if done.returncode or not cells.exists():
        raise ScanError(f"yosys did not write the cell models, see {out / 'cells.log'}")
    sources = [cells] + model_files(sources_dir, masters)
    directions = {}
    for path in sources:
        directions.update(port_directions(path))

    # Clock gates of other drives and flavours, and cells without signal pins
    extra = []
    for master, instances in sorted(masters.items()):
        if master in directions or master in modules:
            continue
        if CLOCK_GATE.match(master):
            # One port a line, since port_directions reads the ports line by line: written on
            # the module's line, the ICGx4 gates of release 1.2 had no pins.
            extra.append(f"module {master} (\n  input CLK,\n  input ENA,\n  input SE,\n  output GCLK\n);\n"
                         f"  {ICG_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        elif not any(instances):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise ScanError(f"no model for {master}")
    if extra:
        path = out / "extra_cells.v"
        path.write_text("\n".join(extra))
        sources.append(path)
        directions.update(port_directions(path))
    for module in modules.values():
        directions[module.name] = dict(module.ports)
    return sources, directions


# TESTBENCH
def write_testbench(path, top, clocks, cycles, stream_file):
    chains = len(top.bits("scan_in"))
    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", "",
             "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;",
             f"  wire [{chains - 1}:0] scan_out;",
             f"  logic [{chains - 1}:0] stream [0:{cycles - 1}];", ""]
    connections = []
    for port in top.order:
        direction = top.ports[port]
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines += [f"  {top.name} dut (", ",\n".join(connections), "  );", "",
              f"  always #{HALF_PERIOD} clock = ~clock;", "",
              "  // Sample scan_out and then drive the next bit, both at the falling edge.",
              "  initial begin",
              f'    $readmemb("{stream_file}", stream);',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);",
              '      $display("SCAN %0d %b", cycle, scan_out);',
              "      scan_in = stream[cycle];",
              "    end",
              '    $display("SCAN DONE");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(out, sources, top, clocks, cycles, seed):
    chains = len(top.bits("scan_in"))
    generator = random.Random(seed)
    stream = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    stream_file = out / "stream.mem"
    stream_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stream))
    bench = out / "scan_tb.sv"
    write_testbench(bench, top, clocks, cycles, stream_file)

    started = time.monotonic()
    program = out / "scan.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(program), str(bench), *map(str, sources)]
    done = run(command, out / "compile.log", 3600)
    if done.returncode or (done.stdout + done.stderr).strip():
        raise ScanError(f"iverilog did not build the simulation cleanly, see {out / 'compile.log'}")
    compiled = time.monotonic()
    done = run(["vvp", "-n", str(program)], out / "simulation.log", 7200)
    finished = time.monotonic()

    outputs = {}
    for line in (done.stdout + done.stderr).splitlines():
        match = re.match(r"SCAN (\d+) ([01xzXZ]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line != "SCAN DONE" and "$finish called" not in line:
            raise ScanError(f"unexpected simulation output {line!r}, see {out / 'simulation.log'}")
    if "SCAN DONE" not in done.stdout or len(outputs) != cycles:
        raise ScanError(f"the simulation gave {len(outputs)} of {cycles} cycles, see {out / 'simulation.log'}")
    return stream, [outputs[cycle] for cycle in range(cycles)], compiled - started, finished - compiled


# Cycle t shows at scan_out what entered scan_in in cycle t - length, inverted once per inversion.
def judge(chain, stream, outputs):
    index = chain.index
    cycles = len(stream)
    observed = [row[index] for row in outputs]
    unknown = [cycle for cycle in range(chain.length, cycles) if observed[cycle] not in "01"]
    if unknown:
        return f"unknown value on scan_out in cycle {unknown[0]} (flushed after {chain.length})"

    def holds(delay, parity):
        return all(observed[cycle] == "01"[stream[cycle - delay][index] ^ parity] for cycle in range(delay, cycles))

    if holds(chain.length, chain.parity):
        return None
    for delay in range(1, cycles - MINIMUM_MATCH + 1):
        for parity in (0, 1):
            if holds(delay, parity):
                if delay == chain.length:
                    return "scan_out has the opposite inversion to the traced one"
                return f"scan_out follows scan_in by {delay} cycles, not {chain.length}"
    return "scan_out does not follow scan_in at any delay"


# FLOW
# Paths are kept as given, since build/ may be a link, and shown from the checkout.
def absolute(path):
    return Path(os.path.abspath(path))


def shown(path):
    return os.path.relpath(path, ROOT) if absolute(path).is_relative_to(ROOT) else str(path)


def latest(folder):
    for stage in STAGES:
        path = folder / f"{stage}.odb"
        if path.exists():
            return path
    raise ScanError(f"no placed database in {folder}")


def write_netlist(odb, netlist, out):
    script = out / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if netlist.exists():
        netlist.unlink()
    done = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
               out / f"write_{netlist.stem}.log", 900)
    if done.returncode or not netlist.exists():
        raise ScanError(f"openroad did not write {netlist}, see {out / f'write_{netlist.stem}.log'}")


def break_chain(text, flop):
    match = re.search(r"(?<=\s)" + re.escape(flop) + r"\s+\(", text)
    if not match:
        raise ScanError(f"self-test: {flop} not found in the netlist")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end())
    return text[:pin.start()] + ".SI(1'b0)" + text[pin.end():]


def report(design, samplers, problems, results, out):
    rows = [f"{'chain':>5}  {'clock':<6} {'flip-flops':>10}  {'inverters':>9}  {'parity':<6}  result"]
    for index, chain in sorted(design.chains.items()):
        clock = ",".join(sorted(port for port, _ in chain.clocks)) or "-"
        result = "; ".join(chain.problems + ([results[index]] if results.get(index) else [])) or "pass"
        rows.append(f"{index:>5}  {clock:<6} {chain.length:>10}  {chain.inverters:>9}  "
                    f"{'odd' if chain.parity else 'even':<6}  {result}")
    names = ", ".join(sorted("/".join(filter(None, entry)).replace("\\", "") for entry in samplers)) or "none"
    rows.append(f"flip-flops whose D comes from the other clock's flip-flop (none may end a chain): {names}")
    rows += problems
    (out / "chains.txt").write_text("\n".join(rows) + "\n")
    return rows


def check_level(name, netlists, out, seed, sources_dir, expected=None):
    started = time.monotonic()
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    sources, directions = build_models(out, modules, sources_dir)
    top = modules[name]
    tile = modules.get("ola_tile") if name != "ola_tile" else None
    design = Design(top, tile, directions)
    problems, samplers = design.check()
    traced = time.monotonic()

    chains = expected or design.chains
    longest = max((chain.length for chain in chains.values()), default=0)
    cycles = 2 * longest + WINDOW
    stream, outputs, compile_time, run_time = simulate(out, sources + netlists, top, design.clock_ports, cycles, seed)
    results = {index: judge(chain, stream, outputs) for index, chain in chains.items()}
    times = (traced - started, compile_time, run_time, cycles)
    return design, problems, samplers, results, times


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed level through every chain.")
    parser.add_argument("level", choices=["ola_tile", "ola_top"])
    parser.add_argument("--odb", type=Path, help="database of the level (default: its latest stage)")
    parser.add_argument("--tile-odb", type=Path, help="tile database for the top (default: its latest stage)")
    parser.add_argument("--chains", type=Path,
                        help="the level's chain report (default: reports/scan_chains.txt beside its database)")
    parser.add_argument("--tile-chains", type=Path,
                        help="the tile's chain report, for the top (default: reports/scan_chains.txt beside its database)")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder whose sim/ holds the SRAM and clock gate models (default: the checkout)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also tie one scan input of a netlist copy low and expect that chain to fail")
    options = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        print("SCAN FAIL: FLOW_HOME is not set")
        return 1

    out = (options.out / options.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        started = time.monotonic()
        odb = absolute(options.odb or latest(ROOT / "build" / options.level))
        netlists = [out / f"{options.level}.v"]
        write_netlist(odb, netlists[0], out)
        print(f"{options.level}: {shown(odb)}")
        chains_path = absolute(options.chains or odb.parent / "reports" / "scan_chains.txt")
        tile_chains_path = None
        if options.level == "ola_top":
            tile_odb = absolute(options.tile_odb or latest(ROOT / "build" / "ola_tile"))
            netlists.append(out / "ola_tile.v")
            write_netlist(tile_odb, netlists[1], out)
            print(f"ola_tile: {shown(tile_odb)}")
            tile_chains_path = absolute(options.tile_chains or tile_odb.parent / "reports" / "scan_chains.txt")
        written = time.monotonic() - started

        # Expected chains
        listed = read_chain_report(chains_path)
        tile_listed = read_chain_report(tile_chains_path) if tile_chains_path else None
        lengths = expected_lengths(listed, tile_listed)
        print(f"expected: {len(listed)} chains, {sum(lengths.values())} flip-flops, read from {shown(chains_path)}"
              + (f" and {shown(tile_chains_path)}" if tile_chains_path else ""))
        print("expected lengths: " + ", ".join(f"{index}: {length}" for index, length in sorted(lengths.items())))

        design, problems, samplers, results, times = check_level(options.level, netlists, out, options.seed,
                                                                 options.sources.resolve())
        problems += compare_chains(design, listed, lengths)
        for row in report(design, samplers, problems, results, out):
            print(row)
        print(f"time: netlist {written:.0f} s, models and trace {times[0]:.0f} s, "
              f"compile {times[1]:.0f} s, simulation of {times[3]} cycles {times[2]:.0f} s")
        failed = bool(problems) or any(chain.problems for chain in design.chains.values()) or any(results.values())
        flops = sum(chain.length for chain in design.chains.values())
        verdict = "FAIL" if failed else "PASS"
        print(f"SCAN {verdict} {options.level}: {len(design.chains)} chains, {flops} flip-flops")

        if options.self_test:
            failed |= self_test(options, out, netlists, design, listed, lengths)
    except ScanError as error:
        print(f"SCAN FAIL {options.level}: {error}")
        return 1
    return 1 if failed else 0


def self_test(options, out, netlists, design, listed, lengths):
    folder = out / "self_test"
    folder.mkdir(exist_ok=True)
    index = 1 if 1 in design.chains else min(design.chains)

    # A chain report with one flip-flop moved to the next chain
    moved = {number: {"count": chain["count"], "elements": list(chain["elements"])} for number, chain in listed.items()}
    following = min((number for number in moved if number > index), default=None)
    flop = next((element for element in moved[index]["elements"] if isinstance(element, str)), None)
    if following is None or flop is None:
        print("SCAN FAIL self-test: no flip-flop to move between chains of the report")
        return True
    moved[index]["elements"].remove(flop)
    moved[following]["elements"].insert(0, flop)
    flagged = sorted({int(re.match(r"chain (\d+)", problem).group(1))
                      for problem in compare_chains(design, moved, {**lengths, index: lengths[index] - 1,
                                                                     following: lengths[following] + 1})})
    print(f"self-test, {flop} moved from chain {index} to chain {following} in the chain report: flags chains {flagged}")
    if flagged != [index, following]:
        print("SCAN SELF-TEST FAIL: the moved flip-flop was not caught in its two chains alone")
        return True

    # A sources folder without the models
    try:
        model_files(folder / "no_sources", set())
        print("SCAN SELF-TEST FAIL: a sources folder without models was accepted")
        return True
    except ScanError as error:
        print(f"self-test, sources without models: {error}")

    own = [element for element in design.chains[index].elements if isinstance(element, str)]
    if not own:
        print("SCAN FAIL self-test: the chain has no flip-flop of this level to break")
        return True
    flop = own[len(own) // 2]
    broken = [folder / netlists[0].name] + netlists[1:]
    broken[0].write_text(break_chain(netlists[0].read_text(), flop))
    copy, _, _, results, _ = check_level(options.level, broken, folder, options.seed, options.sources.resolve(),
                                         design.chains)
    traced = [i for i, chain in copy.chains.items() if chain.problems]
    simulated = [i for i, result in results.items() if result]
    print(f"self-test, {flop} SI tied low: trace flags chains {traced}, simulation flags chains {simulated} "
          f"({results.get(index)})")
    if traced == [index] and simulated == [index]:
        print("SCAN SELF-TEST PASS")
        return False
    print("SCAN SELF-TEST FAIL: the broken chain was not caught alone")
    return True


if __name__ == "__main__":
    sys.exit(main())
