#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = {"ola_tile": ["liberty", "sdc"], "ola_top": ["pins", "liberty", "sdc"]}
KITS = {"slow": "SS", "fast": "FF"}
SUPPLY_PINS = {"VDD", "VSS"}
EDGES = {"rise": "rising", "fall": "falling"}

# A Liberty arc passes within 5 ps or 5% of the sta figure, whichever is larger.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.05

# PIN GROUPS OF THE TOP
# Each group's die edge and layer as flow/ola_top/floorplan.tcl places it, with the marker that
# finds its place_edge_pins call there. The scan pins also keep to the west half of the north
# edge, as the integration notes state.
PIN_GROUPS = [
    ("raster", r"rin_.*", "west", "M4", r"\$raster\b"),
    ("intensity", r"iout_.*", "east", "M4", r"\$intensity\b"),
    ("AXI4-Lite", r"s_axi_.*|aclk|aresetn", "south", "M5", r"\$axi\b"),
    ("core clock and reset", r"clk|rst_n", "south", "M5", r"\{clk rst_n\}"),
    ("scan", r"scan_.*", "north", "M5", r"\$scan\b"),
]
WEST_HALF_GROUPS = {"scan"}


class Findings:
    def __init__(self):
        self.failed = False
        self.counts = {}
        self.lines = []

    def print(self, line):
        self.lines.append(line)
        print(line, flush=True)

    def fail(self, check, text):
        self.failed = True
        self.counts[check] = self.counts.get(check, 0) + 1
        self.print(f"{check}: FAIL {text}")

    def note(self, check, text):
        self.print(f"{check}: note {text}")

    # The closing line of a check, which fails if any of its findings did.
    def summary(self, check, text):
        count = self.counts.get(check, 0)
        verdict = f"FAIL with {count} findings" if count else "PASS"
        self.print(f"{check}: {verdict}, {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RuntimeError(f"{path} is missing or empty")
    return path


def tool_env(extra):
    env = {key: value for key, value in os.environ.items() if not key.startswith(("OLA_", "SIGNOFF_"))}
    env.update(extra)
    return env


# At most --jobs tools run at once, whichever checks start them.
tool_slots = threading.Semaphore(4)


# A tool run passes only if it exits with 0, prints no error line and writes its last record.
def run_tool(command, log, env, records=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    with tool_slots, open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    errors = [line.rstrip() for line in open(log, errors="replace") if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        first = errors[0] if errors else "no error line"
        raise RuntimeError(f"{command[0]} exited with {result.returncode} ({first}); see {log}")
    if records is not None:
        lines = Path(records).read_text().splitlines() if Path(records).is_file() else []
        if not lines or lines[-1] != "done":
            raise RuntimeError(f"{command[0]} stopped before the end of {records}; see {log}")
        return [line.split("\t") for line in lines[:-1]]
    return None


# NETLIST PORTS
def netlist_ports(path, level):
    text = need(path).read_text()
    match = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise RuntimeError(f"{path} holds no module {level}")
    header = {name.strip().lstrip("\\") for name in match.group(1).replace("\n", " ").split(",") if name.strip()}
    ports = {}
    declared = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", match.group(2), re.MULTILINE):
        name = name.lstrip("\\")
        declared.add(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if declared != header:
        raise RuntimeError(f"{path}: the port list of {level} and its declarations differ "
                           f"({', '.join(sorted(declared ^ header)[:5])})")
    return ports


# LEF
def lef_tokens(path):
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = list(lef_tokens(path))
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise RuntimeError(f"{self.path} ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self):
        words = []
        while True:
            _, word = self.next()
            if word == ";":
                return words
            words.append(word)

    def unparsed(self, number, word):
        raise RuntimeError(f"{self.path} line {number}: unparsed LEF statement {word}")


def read_lef(path, level):
    reader = LefReader(path)
    macro = None
    while reader.index < len(reader.tokens):
        number, word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while reader.next()[1] != "END":
                pass
            reader.next()
        elif word == "MACRO":
            name = reader.next()[1]
            parsed = read_macro(reader, name)
            if name == level:
                macro = parsed
        elif word == "END" and reader.next()[1] == "LIBRARY":
            break
        else:
            reader.unparsed(number, word)
    if macro is None:
        raise RuntimeError(f"{path} holds no MACRO {level}")
    return macro


def read_macro(reader, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        number, word = reader.next()
        if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
            reader.statement()
        elif word == "ORIGIN":
            words = reader.statement()
            macro["origin"] = (float(words[0]), float(words[1]))
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.unparsed(number, word)
            macro["size"] = (float(words[0]), float(words[2]))
        elif word == "PIN":
            pin = reader.next()[1]
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            while True:
                number, word = reader.next()
                if word == "END":
                    break
                if word not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "DESIGNRULEWIDTH"):
                    reader.unparsed(number, word)
                reader.statement()
        elif word == "END":
            if reader.next()[1] != name:
                reader.unparsed(number, word)
            return macro
        else:
            reader.unparsed(number, word)


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        number, word = reader.next()
        if word == "DIRECTION":
            pin["direction"] = reader.statement()[0]
        elif word == "USE":
            pin["use"] = reader.statement()[0]
        elif word in ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY") or word.startswith("ANTENNA"):
            reader.statement()
        elif word == "PORT":
            layer = None
            while True:
                number, word = reader.next()
                if word == "END":
                    break
                if word == "CLASS":
                    reader.statement()
                elif word == "LAYER":
                    layer = reader.statement()[0]
                elif word == "RECT":
                    words = reader.statement()
                    if words and words[0] == "MASK":
                        words = words[2:]
                    if layer is None or len(words) != 4:
                        reader.unparsed(number, word)
                    pin["shapes"].append((layer, tuple(float(value) for value in words)))
                else:
                    reader.unparsed(number, word)
        elif word == "END":
            if reader.next()[1] != name:
                reader.unparsed(number, word)
            return pin
        else:
            reader.unparsed(number, word)


# GDS
GDS_SCRIPT = r"""
import json
import sys

import klayout.db as db

path, level, wanted = sys.argv[1], sys.argv[2], json.loads(sys.argv[3])
layout = db.Layout()
layout.read(path)
top = layout.cell(level)
result = {"tops": [cell.name for cell in layout.top_cells()], "found": top is not None, "shapes": [], "texts": []}
if top is not None:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if [info.layer, info.datatype] not in wanted:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                result["texts"].append([info.layer, info.datatype, text.string, text.x, text.y])
            else:
                box = shape.dbbox()
                name = shape.property(1)
                result["shapes"].append([info.layer, info.datatype, shape.is_box(), box.left, box.bottom,
                                         box.right, box.top, None if name is None else str(name)])
print(json.dumps(result))
"""


def layer_map():
    text = need(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyt").read_text()
    pairs = dict(re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", text))
    if not pairs:
        raise RuntimeError("the ASAP7 layer map holds no layer:number pairs")
    return {name: tuple(int(value) for value in number.split("/")) for name, number in pairs.items()}


def read_gds(path, level, wanted, scratch):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    log = scratch / "gds.log"
    with tool_slots, open(log, "w") as stream:
        result = subprocess.run([python, "-c", GDS_SCRIPT, str(need(path)), level, json.dumps(wanted)],
                                stdout=subprocess.PIPE, stderr=stream, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"reading {path} with klayout failed; see {log}")
    data = json.loads(result.stdout)
    if not data["found"]:
        raise RuntimeError(f"{path} holds no cell {level} (top cells {', '.join(data['tops'])})")
    return data


# ODB
ODB_TCL = r"""
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out [open $::env(VIEWS_RECORDS) w]
set die [$block getDieArea]
puts $out [join [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach bterm [$block getBTerms] {
  puts $out [join [list bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType]] \t]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list box [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
puts $out done
close $out
"""


def read_odb(path, scratch):
    script = scratch / "odb.tcl"
    script.write_text(ODB_TCL)
    records = scratch / "odb.tsv"
    rows = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                    scratch / "odb.log", tool_env({"VIEWS_ODB": str(need(path)), "VIEWS_RECORDS": str(records)}),
                    records)
    die, terms = None, {}
    for row in rows:
        if row[0] == "die":
            unit = float(row[1])
            die = tuple(int(value) / unit for value in row[2:6])
        elif row[0] == "bterm":
            terms[row[1]] = {"direction": row[2], "use": row[3], "shapes": []}
        elif row[0] == "box":
            terms[row[1]]["shapes"].append((row[2], tuple(int(value) / unit for value in row[3:7])))
        else:
            raise RuntimeError(f"unparsed record in {records}: {row}")
    return die, terms


def same_box(first, second):
    return all(abs(a - b) < 5e-4 for a, b in zip(first, second))


def box_text(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def edge_of(box, width, height):
    sides = []
    if abs(box[0]) < 5e-4:
        sides.append("west")
    if abs(box[2] - width) < 5e-4:
        sides.append("east")
    if abs(box[1]) < 5e-4:
        sides.append("south")
    if abs(box[3] - height) < 5e-4:
        sides.append("north")
    return sides


def floorplan_calls(findings):
    path = ROOT / "flow/ola_top/floorplan.tcl"
    calls = []
    for line in need(path).read_text().splitlines():
        match = re.match(r"^\s*place_edge_pins\s+(\w+)\s+(M\d+)\s+(.*)$", line)
        if not match:
            continue
        groups = [group for group, _, _, _, marker in PIN_GROUPS if re.search(marker, match.group(3))]
        if len(groups) != 1:
            findings.fail("pins", f"{path.relative_to(ROOT)} places pins that match no single group: {line.strip()}")
            continue
        calls.append((groups[0], match.group(1), match.group(2)))
    for group, _, edge, layer, _ in PIN_GROUPS:
        placed = [(call_edge, call_layer) for name, call_edge, call_layer in calls if name == group]
        if placed != [(edge, layer)]:
            findings.fail("pins", f"floorplan.tcl places the {group} pins at {placed or 'no edge'}, "
                                  f"this check expects the {edge} edge on {layer}")


def check_pins(level, handoff, build, scratch, findings):
    floorplan_calls(findings)
    ports = netlist_ports(handoff / f"{level}.v", level)
    macro = read_lef(handoff / f"{level}.lef", level)

    # DATABASE
    odb = build / "6_final.odb"
    handed = need(handoff / "6_final.sha256").read_text().split()[0]
    if sha256(need(odb)) != handed:
        findings.fail("pins", f"{odb} is not the database that {handoff} was written from (sha256 {handed[:12]})")
    die, terms = read_odb(odb, scratch)
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or not same_box(macro["size"], (width, height)):
        findings.fail("pins", f"LEF SIZE {macro['size']} differs from the die {width:g} x {height:g} of {odb}")

    # GDS LAYERS
    layers = layer_map()
    wanted = [list(number) for name, number in layers.items() if name.endswith((".PIN", ".LABEL"))]
    wanted.append(list(layers["DIEAREA"]))
    gds = read_gds(handoff / f"{level}.gds", level, wanted, scratch)
    number_names = {number: name for name, number in layers.items()}
    boundary = [shape for shape in gds["shapes"] if (shape[0], shape[1]) == layers["DIEAREA"]]
    if len(boundary) != 1 or not same_box(boundary[0][3:7], die):
        findings.fail("pins", f"the GDS holds {len(boundary)} DIEAREA boxes, not one box of the die {box_text(die)}")
    gds_pins, gds_labels = {}, {}
    for layer, datatype, is_box, *box, name in gds["shapes"]:
        kind = number_names.get((layer, datatype), "")
        if not kind.endswith(".PIN"):
            continue
        if not is_box:
            findings.fail("pins", f"the GDS pin shape of {name} on {kind} is no rectangle")
        gds_pins.setdefault(kind[:-4], []).append((tuple(box), name))
    for layer, datatype, text, x, y in gds["texts"]:
        kind = number_names.get((layer, datatype), "")
        if kind.endswith((".LABEL", ".PIN")):
            gds_labels.setdefault(text, []).append((kind.split(".")[0], x, y))

    # NETLIST AGAINST LEF
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        findings.fail("pins", f"{name}: port of {level}.v with no LEF pin")
    for name in sorted(set(signal_pins) - set(ports)):
        findings.fail("pins", f"{name}: LEF pin with no port in {level}.v")
    for name in sorted(set(terms) - set(macro["pins"])):
        findings.fail("pins", f"{name}: pin of {odb} with no LEF pin")

    # EACH PIN
    checked = 0
    lef_places = set()
    for name in sorted(set(signal_pins) & set(ports)):
        pin = signal_pins[name]
        checked += 1
        if pin["direction"] != ports[name].upper():
            findings.fail("pins", f"{name}: LEF direction {pin['direction']}, netlist {ports[name]}")
        if len(pin["shapes"]) != 1:
            findings.fail("pins", f"{name}: {len(pin['shapes'])} LEF shapes, the floorplan places one")
        groups = [group for group in PIN_GROUPS if re.fullmatch(group[1], name)]
        if len(groups) != 1:
            findings.fail("pins", f"{name}: in no pin group of the floorplan")
        term = terms.get(name)
        if term is None:
            findings.fail("pins", f"{name}: no pin of that name in {odb}")
        elif term["direction"] != pin["direction"]:
            findings.fail("pins", f"{name}: LEF direction {pin['direction']}, database {term['direction']}")
        for layer, lef_box in pin["shapes"]:
            box = (lef_box[0] - macro["origin"][0] + die[0], lef_box[1] - macro["origin"][1] + die[1],
                   lef_box[2] - macro["origin"][0] + die[0], lef_box[3] - macro["origin"][1] + die[1])
            lef_places.add((layer, box))
            place = f"{layer} {box_text(box)}"

            # edge and layer of the group
            sides = edge_of(lef_box, *macro["size"]) if macro["size"] else []
            if groups:
                group, _, edge, group_layer, _ = groups[0]
                if sides != [edge]:
                    findings.fail("pins", f"{name}: LEF pin on the {'/'.join(sides) or 'no'} edge, "
                                          f"floorplan.tcl puts the {group} pins on the {edge} edge")
                elif group in WEST_HALF_GROUPS and box[2] > die[0] + width / 2:
                    findings.fail("pins", f"{name}: LEF pin in the east half of the {edge} edge, "
                                          f"the {group} pins keep to its west half")
                if layer != group_layer:
                    findings.fail("pins", f"{name}: LEF pin on {layer}, floorplan.tcl puts the {group} pins on "
                                          f"{group_layer}")

            # database
            if term is not None and not any(term_layer == layer and same_box(term_box, box)
                                            for term_layer, term_box in term["shapes"]):
                held = ", ".join(f"{term_layer} {box_text(term_box)}" for term_layer, term_box in term["shapes"])
                findings.fail("pins", f"{name}: LEF pin {place}, the database holds {held or 'no shape'}")

            # GDS pin shape and label
            shapes = [shape for shape in gds_pins.get(layer, []) if same_box(shape[0], box)]
            if not shapes:
                elsewhere = [f"{kind} {box_text(shape)}" for kind, entries in gds_pins.items()
                             for shape, shape_name in entries if shape_name == name]
                findings.fail("pins", f"{name}: LEF pin {place}, no {layer}.PIN shape there in the GDS"
                                      + (f" (its pin shape is at {', '.join(elsewhere)})" if elsewhere else ""))
            labels = [label for label in gds_labels.get(name, []) if label[0] == layer
                      and box[0] - 5e-4 <= label[1] <= box[2] + 5e-4 and box[1] - 5e-4 <= label[2] <= box[3] + 5e-4]
            if not labels:
                findings.fail("pins", f"{name}: LEF pin {place}, no {layer} label {name} inside it in the GDS")

    # GDS PINS WITHOUT A LEF PIN
    for layer, entries in gds_pins.items():
        for shape, shape_name in entries:
            if shape_name in SUPPLY_PINS:
                continue
            if not any(place_layer == layer and same_box(place_box, shape) for place_layer, place_box in lef_places):
                findings.fail("pins", f"GDS pin shape {layer} {box_text(shape)} of net {shape_name} matches no LEF pin")
    for text in sorted(set(gds_labels) - set(macro["pins"])):
        findings.fail("pins", f"{text}: GDS pin label with no LEF pin")
    findings.summary("pins", f"{checked} LEF pins compared with {level}.v, the GDS, {odb.name} and the floorplan")


# LIBERTY
def liberty_tokens(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise RuntimeError(f"{path} line {line}: unparsed Liberty text")
            break
        position = match.end()
        if match.group(1):
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2):
            tokens.append(("mark", match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    return tokens


def liberty_group(tokens, index, path):
    # A statement is NAME ( ARGS ) { ... }, NAME ( ARGS ) [;] or NAME : VALUE [;].
    items = []
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "mark" and value == "}":
            return items, index + 1
        if kind == "mark":
            raise RuntimeError(f"{path}: unparsed Liberty statement at '{value}'")
        name = value
        index += 1
        kind, mark = tokens[index]
        if mark == ":":
            items.append(("attribute", name, tokens[index + 1][1]))
            index += 2
        elif mark == "(":
            arguments = []
            index += 1
            while tokens[index] != ("mark", ")"):
                if tokens[index] != ("mark", ","):
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ("mark", "{"):
                body, index = liberty_group(tokens, index + 1, path)
                items.append(("group", name, arguments, body))
                continue
            items.append(("complex", name, arguments))
        else:
            raise RuntimeError(f"{path}: unparsed Liberty statement {name} {mark}")
        if index < len(tokens) and tokens[index] == ("mark", ";"):
            index += 1
    return items, index


def attribute(body, name):
    values = [item[2] for item in body if item[0] == "attribute" and item[1] == name]
    return values[0] if values else None


def read_liberty(path, level, loads):
    tokens = liberty_tokens(path)
    items, _ = liberty_group(tokens, 0, path)
    libraries = [item for item in items if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise RuntimeError(f"{path} holds {len(libraries)} library groups")
    library = libraries[0][3]
    unit = attribute(library, "time_unit") or "1ns"
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit.strip('"'))
    load_unit = [item[2] for item in library if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if scale is None or not load_unit or load_unit[0][1].lower() != "ff" or float(load_unit[0][0]) != 1:
        raise RuntimeError(f"{path}: time unit {unit} or load unit {load_unit} is not one this check reads")
    templates = {}
    for item in library:
        if item[0] == "group" and item[1] == "lu_table_template":
            templates[item[2][0]] = {entry[1]: entry[2] for entry in item[3] if entry[0] in ("attribute", "complex")}
    cells = [item for item in library if item[0] == "group" and item[1] == "cell" and item[2][0] == level]
    if len(cells) != 1:
        raise RuntimeError(f"{path} holds no cell {level}")

    pins, arcs = {}, {}

    def visit(body):
        for item in body:
            if item[0] != "group":
                continue
            if item[1] == "bus":
                visit(item[3])
            elif item[1] == "pin":
                name = item[2][0]
                pins[name] = attribute(item[3], "direction")
                for timing in (entry for entry in item[3] if entry[0] == "group" and entry[1] == "timing"):
                    read_timing(name, timing[3])

    def read_timing(pin, body):
        kind = attribute(body, "timing_type") or "combinational"
        related = attribute(body, "related_pin")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return
        if related is None:
            raise RuntimeError(f"{path}: an arc of {pin} without related_pin")
        tables = {entry[1]: entry for entry in body if entry[0] == "group"}
        if kind.startswith(("setup_", "hold_")):
            names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            load = 0.0
        elif kind in ("rising_edge", "falling_edge", "combinational"):
            names = {"rise": "cell_rise", "fall": "cell_fall"}
            load = loads.get(pin)
            if load is None:
                raise RuntimeError(f"{path}: no load is known for output {pin}")
        else:
            raise RuntimeError(f"{path}: arc type {kind} of {pin} is not one this check reads")
        for transition, table in names.items():
            if table not in tables:
                continue
            template = tables[table][2][0] if tables[table][2] else "scalar"
            value = table_value(tables[table][3], templates.get(template, {}), load, path)
            for related_pin in related.split():
                arcs[(pin, kind, related_pin, transition)] = value * scale

    visit(cells[0][3])
    return pins, arcs


def table_value(body, template, load, path):
    values = [item[2] for item in body if item[0] == "complex" and item[1] == "values"]
    if len(values) != 1:
        raise RuntimeError(f"{path}: a table with {len(values)} values lines")
    numbers = [float(number) for row in values[0] for number in row.split(",") if number.strip()]
    if len(numbers) == 1:
        return numbers[0]
    if template.get("variable_2") or template.get("variable_1") != "total_output_net_capacitance":
        raise RuntimeError(f"{path}: a table not indexed by output load alone")
    index = [item[2] for item in body if item[0] == "complex" and item[1] == "index_1"]
    axis_text = index[0] if index else template.get("index_1")
    if not axis_text:
        raise RuntimeError(f"{path}: a table without index_1")
    axis = [float(number) for entry in axis_text for number in entry.split(",") if number.strip()]
    if len(axis) != len(numbers) or len(axis) < 2:
        raise RuntimeError(f"{path}: a table whose index and values differ in length")

    # Linear between the two nearest loads, and along the end segment outside the table.
    position = 1
    while position < len(axis) - 1 and load > axis[position]:
        position += 1
    low, high = axis[position - 1], axis[position]
    return numbers[position - 1] + (load - low) / (high - low) * (numbers[position] - numbers[position - 1])


# STA SESSIONS
SESSION_TCL = r"""
source $::env(VIEWS_ROOT)/flow/common/platform.tcl
sta::suppress_msg 1212 1140
set design $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set handoff $::env(VIEWS_HANDOFF)

# LIBRARIES
# A kit library of which VIEWS_LIB_COPIES holds a copy under its own path is read from there.
proc kit_lib {path} {
  if {[info exists ::env(VIEWS_LIB_COPIES)] && [file isfile $::env(VIEWS_LIB_COPIES)$path]} {
    set path $::env(VIEWS_LIB_COPIES)$path
  }
  record library $path
  read_liberty $path
}
set out [open $::env(VIEWS_RECORDS) w]
proc record {args} {
  puts $::out [join $args \t]
}
foreach lib [concat [cell_libs $kit L] [cell_libs $kit SL]] {
  kit_lib $lib
}
kit_lib $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
if {$design eq "ola_top"} {
  read_liberty $::env(VIEWS_TILE_DIR)/ola_tile_$corner.lib
  foreach name $sram_masters {
    read_liberty [sram_lib $name]
  }
}

# NETLIST
read_verilog $handoff/$design.v
link_design $design

source $::env(VIEWS_STEP)
puts $out done
close $out
"""

# The views are written with the functional periods, scan_en free, the clock tree built, no input
# driver and no source latency, so the session times the hand-off netlist the same way.
LIBERTY_STEP = r"""
read_spef $handoff/$design.spef
set ::env(SIGNOFF_MODE) func
set ::env(OLA_SCAN_FREE) 1
set ::env(OLA_NO_DRIVERS) 1
set ::clock_tree_built 1
set dropped 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped
}
read_sdc $::env(VIEWS_CONSTRAINTS)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
record dropped $dropped

# ANNOTATION
# A driver without parasitics would be timed without its wire. The tree's dummy loads drive nothing
# and are left out.
proc wire_loads {pin} {
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set section ""
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partially unannotated" || [wire_loads [sta::find_pin $driver]]} {
      record unannotated $section $driver
    }
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    record unparsed $line
  }
}

# PORTS AND CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  record clock [get_name $clock] {*}$sources
  lappend clock_ports {*}$sources
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  record port $name $direction [sta::port_ext_pin_cap $port max]
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

proc edge_name {mark} {
  dict get {^ rise v fall} $mark
}

# Setup and hold against each capturing clock edge, as the view's constraint arcs count them:
# the data delay from the port less the capture clock's latency, plus the check's margin.
proc sweep {derate} {
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \
                       -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            continue
          }
          if {![$end is_check]} {
            record other $derate $name [get_full_name [$end pin]]
            continue
          }
          set path [$end path]
          set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$side eq "max"} {
            set value [expr {$delay - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $delay + [$end margin]}]
          }
          set key [get_name [$end target_clk]],[edge_name [[$end target_clk_edge] transition]]
          if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value [get_full_name [$end pin]]]
          }
        }
        dict for {key entry} $worst {
          record check $derate $name $rf $side {*}[split $key ,] {*}$entry
        }
      }
    }

    # combinational paths to outputs
    foreach rf {rise fall} {
      foreach end [find_timing_paths -from $port -${rf}_to [all_outputs] -path_delay max -group_path_count 1000 \
                     -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          set path [$end path]
          record comb $derate $name [get_full_name [$end pin]] $rf [expr {[$path arrival] - [[$path start_path] arrival]}]
        }
      }
    }
  }

  # Clock to output, from the launching edge at the clock port. Paths from the registers alone are
  # counted, because a clock's name also launches the input ports delayed against it.
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set launch [all_registers -clock_pins -${edge}_clock $clock]
      if {![llength $launch]} {
        continue
      }
      foreach rf {rise fall} {
        foreach end [find_timing_paths -from $launch -${rf}_to $::outputs -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          set value [expr {[[$end path] arrival] - [$clock time $edge]}]
          record output $derate [get_full_name [$end pin]] $rf [get_name $clock] $edge $value
        }
      }
    }
  }
}

sweep sdc
unset_timing_derate
sweep none
"""

# One mode's SDC read by plain sta, which knows no flow variable and sources no helper. The SDC is
# read in the units given (sign-off writes its own in ns), every warning of the read is recorded,
# and what sta then holds is written back in the units of each of sign-off's SDCs.
SDC_STEP = r"""
read_spef $handoff/$design.spef
set_cmd_units -time $::env(VIEWS_SDC_TIME) -capacitance fF
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    record warning $line
  }
}
if {$failed} {
  record unread $message
} else {
  foreach clock [all_clocks] {
    record clock [get_name $clock] [$clock period] [join [lmap pin [$clock sources] {get_full_name $pin}]]
  }
  record slack max [sta::worst_slack_cmd max]
  record slack min [sta::worst_slack_cmd min]
  foreach {time capacitance file} $::env(VIEWS_SDC_OUT) {
    set_cmd_units -time $time -capacitance $capacitance
    write_sdc -no_timestamp -digits 6 $file
  }
}
"""

# SIGN-OFF'S MODE SDCS
# Each SDC that sign-off writes for a mode, the script beside it that names the mode, its units and
# the label of its findings.
SIGNOFF_SDCS = [
    ("timing/*/*/effective.sdc", "sta.tcl", ("ns", "fF"), "{corner}"),
    ("timing/*/*/audit.sdc", "audit.tcl", ("ps", "fF"), "{corner} audit"),
    ("crossings/*/read.sdc", "sdc.tcl", ("ps", "fF"), "crossings"),
    ("power/mode.sdc", "clocks.tcl", ("ns", "pF"), "power"),
]


def run_session(level, handoff, scratch, name, step, extra):
    scratch.mkdir(parents=True, exist_ok=True)
    script = scratch / f"{name}.tcl"
    script.write_text(SESSION_TCL)
    step_file = scratch / f"{name}_step.tcl"
    step_file.write_text(step)
    records = scratch / f"{name}.tsv"
    if records.exists():
        records.unlink()
    env = tool_env({"VIEWS_ROOT": str(ROOT), "VIEWS_LEVEL": level, "VIEWS_HANDOFF": str(handoff.resolve()),
                    "VIEWS_RECORDS": str(records.resolve()), "VIEWS_STEP": str(step_file.resolve()), **extra})
    return run_tool(["sta", "-no_init", "-no_splash", "-exit", str(script)], scratch / f"{name}.log", env, records)


# LIBERTY AGAINST STA
def allowed_untimed(config_path):
    config = tomllib.loads(need(config_path).read_text())
    allowed = {}
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"]
    return allowed


def arc_text(key):
    port, kind, related, transition = key
    if kind == "combinational":
        return f"{port} {kind} from {related} {transition}"
    return f"{port} {kind} {related} {transition}"


def check_liberty(level, corner, handoff, constraints, config_path, tile_dir, scratch, findings):
    check = f"liberty {corner}"
    lib_path = need(handoff / f"{level}_{corner}.lib")
    need(handoff / f"{level}.v")
    need(handoff / f"{level}.spef")
    need(constraints)
    if level == "ola_top":
        need(tile_dir / f"ola_tile_{corner}.lib")
    rows = run_session(level, handoff, scratch, f"liberty_{corner}", LIBERTY_STEP,
                       {"VIEWS_CORNER": corner, "VIEWS_TILE_DIR": str(tile_dir.resolve()),
                        "VIEWS_CONSTRAINTS": str(constraints.resolve())})

    # STA FIGURES
    clocks, ports, loads = {}, {}, {}
    timed = {"sdc": {}, "none": {}}
    for row in rows:
        kind = row[0]
        if kind == "library":
            continue
        if kind == "dropped":
            if row[1] != "0":
                findings.note(check, f"{row[1]} set_driving_cell commands of {constraints.name} left out, as for the views")
        elif kind == "clock":
            if len(row) != 3:
                findings.fail(check, f"clock {row[1]} has {len(row) - 2} source ports, the views relate arcs to one")
                continue
            clocks[row[1]] = row[2]
        elif kind == "port":
            ports[row[1]] = row[2]
            loads[row[1]] = float(row[3]) * 1e15
        elif kind == "check":
            _, derate, port, transition, side, clock, edge, value, endpoint = row
            role = "setup" if side == "max" else "hold"
            key = (port, f"{role}_{EDGES[edge]}", clocks.get(clock, clock), transition)
            timed[derate][key] = (float(value) * 1e12, endpoint)
        elif kind == "output":
            _, derate, port, transition, clock, edge, value = row
            key = (port, f"{EDGES[edge]}_edge", clocks.get(clock, clock), transition)
            timed[derate][key] = (float(value) * 1e12, "")
        elif kind == "comb":
            _, derate, source, port, transition, value = row
            timed[derate][(port, "combinational", source, transition)] = (float(value) * 1e12, "")
        elif kind == "other":
            findings.fail(check, f"{row[2]}: a path to {row[3]} that is neither a register check nor an output")
        elif kind == "unannotated":
            findings.fail(check, f"{row[2]}: {row[1]} driver in sta on {level}.v and {level}.spef")
        elif kind == "unparsed":
            raise RuntimeError(f"unparsed line of report_parasitic_annotation: {row[1]}")
        else:
            raise RuntimeError(f"unparsed record in {scratch / f'liberty_{corner}.tsv'}: {row}")
    if not ports:
        raise RuntimeError(f"the sta session on {level}.v found no ports")

    # LIBERTY FIGURES
    pins, arcs = read_liberty(lib_path, level, loads)
    for name in sorted(set(ports) - set(pins)):
        findings.fail(check, f"{name}: port of {level}.v missing in {lib_path.name}")
    for name in sorted(set(pins) - set(ports) - SUPPLY_PINS):
        findings.fail(check, f"{name}: pin of {lib_path.name} missing in {level}.v")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            findings.fail(check, f"{name}: {pins[name]} in {lib_path.name}, {ports[name]} in {level}.v")

    # ARCS
    # The views fold the SDC's derates into the setup and hold arcs, and the level above derates the
    # delay arcs as cell delays, so a delay arc is held to sta without the derates.
    compared = 0
    for key in sorted(set(arcs) | set(timed["sdc"])):
        if key not in timed["sdc"]:
            findings.fail(check, f"{arc_text(key)}: {arcs[key]:.1f} ps in {lib_path.name}, no such path in sta")
            continue
        folded = key[1].startswith(("setup_", "hold_"))
        if not folded and key not in timed["none"]:
            findings.fail(check, f"{arc_text(key)}: no path in sta without the SDC's derates")
            continue
        figure, endpoint = timed["sdc" if folded else "none"][key]
        if key not in arcs:
            findings.fail(check, f"{arc_text(key)}: {figure:.1f} ps in sta{' at ' + endpoint if endpoint else ''}, "
                                 f"no arc in {lib_path.name}")
            continue
        compared += 1
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure))
        apart = arcs[key] - figure
        if abs(apart) > allowed:
            if folded:
                plain = timed["none"].get(key)
                other = f"; {plain[0]:.1f} ps without the SDC's derates" if plain else ""
            else:
                derated = timed["sdc"][key]
                other = f", without the SDC's derates; {derated[0]:.1f} ps with them"
            findings.fail(check, f"{arc_text(key)}: {arcs[key]:.1f} ps in {lib_path.name}, {figure:.1f} ps in sta "
                                 f"({apart:+.1f} ps, {allowed:.1f} allowed{other})")

    # PORTS WITHOUT TIMING
    allowed_ports = allowed_untimed(config_path)
    with_arcs = {key[0] for key in arcs} | {key[2] for key in arcs if key[1] == "combinational"}
    with_paths = {key[0] for key in timed["sdc"]} | {key[2] for key in timed["sdc"] if key[1] == "combinational"}
    for name in sorted(set(ports) - set(clocks.values())):
        if name in with_arcs or name in with_paths:
            continue
        if name in allowed_ports:
            findings.note(check, f"{name}: no arc and no path, as {config_path.name} allows ({allowed_ports[name]})")
        else:
            findings.fail(check, f"{name}: no arc in {lib_path.name} and no path in sta")
    findings.summary(check, f"{compared} arcs of {lib_path.name} compared with sta on {level}.v and {level}.spef")


# SDC AGAINST SIGN-OFF
def sdc_words(line):
    words, depth, current = [], 0, ""
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                return None
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        return None
    if current:
        words.append(current)
    return words


def number_text(word):
    try:
        return f"{float(word):.6f}"
    except ValueError:
        return word


# The lines of a written SDC as a set of normalized entries. A port delay names its reference pin,
# which sign-off picks anew in each session, so only the use of one is kept. write_sdc merges the
# delays of a port in its own way, so each delay becomes one entry for each edge and side.
def sdc_entries(path):
    entries = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = sdc_words(line)
        if not words:
            raise RuntimeError(f"{path} line {number}: unparsed SDC line")
        variants = [[]]
        if words[0] in ("set_input_delay", "set_output_delay"):
            if "-reference_pin" in words:
                words[words.index("-reference_pin") + 1] = "REGISTER"
            transitions = [word for word in ("-rise", "-fall") if word in words] or ["-rise", "-fall"]
            sides = [word for word in ("-min", "-max") if word in words] or ["-min", "-max"]
            words = [word for word in words if word not in ("-add_delay", "-rise", "-fall", "-min", "-max")]
            variants = [[transition, side] for transition in transitions for side in sides]
        objects = re.fullmatch(r"\[get_(ports|pins) \{?([^{}\]]*)\}?\]", words[-1])
        targets = objects.group(2).split() if objects else [None]
        for target in targets:
            for variant in variants:
                entry = [number_text(word) for word in words[:-1]] + variant + [number_text(words[-1])]
                if target is not None:
                    entry[-1] = f"[get_{objects.group(1)} {{{target}}}]"
                entries[" ".join(entry)] = number
    return entries


KINDS = {"create_clock": "clock", "create_generated_clock": "clock", "set_clock_uncertainty": "clock uncertainty",
         "set_propagated_clock": "clock", "set_input_delay": "input delay", "set_output_delay": "output delay",
         "set_case_analysis": "case analysis"}


# The hand-off SDC's reference register is the one nearest the mean clock arrival at SS and FF
# together, where sign-off takes the nearest at each corner alone. On the 1.0 top the worst setup
# slack of the two read up to 1.8 ps apart (port paths at FF and TT), so slack within 3 ps is the
# same slack here.
SLACK_TOLERANCE_PS = 3.0
SIGNOFF_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
NOT_PLAIN = re.compile(r"^\s*source\b|::env|\$|mean_arrival|/opt/signoff")
REFERENCE = re.compile(r"-clock \[get_clocks \{?([^}\s\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+?))\]")


def reference_registers(path):
    found = {}
    for line in path.read_text().splitlines():
        match = REFERENCE.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2) or match.group(3))
    return found


def sdc_session(level, handoff, scratch, name, sdc, time_unit, written, tile_dir, copies, corner):
    files = " ".join(f"{units[0]} {units[1]} {path}" for units, path in written.items())
    rows = run_session(level, handoff, scratch, name, SDC_STEP,
                       {"VIEWS_CORNER": SIGNOFF_CORNERS[corner], "VIEWS_SDC": str(sdc.resolve()),
                        "VIEWS_SDC_TIME": time_unit, "VIEWS_SDC_OUT": files, "VIEWS_TILE_DIR": str(tile_dir.resolve()),
                        "VIEWS_LIB_COPIES": str(copies.resolve())})
    result = {"libraries": [], "warnings": [], "clocks": {}, "slack": {}, "unread": None}
    for row in rows:
        if row[0] == "library":
            result["libraries"].append(row[1])
        elif row[0] == "warning":
            result["warnings"].append(row[1])
        elif row[0] == "unread":
            result["unread"] = row[1]
        elif row[0] == "clock":
            result["clocks"][row[1]] = (float(row[2]) * 1e12, row[3] if len(row) > 3 else "")
        elif row[0] == "slack":
            result["slack"][row[1]] = float(row[2]) * 1e12
        else:
            raise RuntimeError(f"unparsed record in {scratch / f'{name}.tsv'}: {row}")
    return result


def check_sdc(level, handoff, constraints, signoff, config_path, tile_dir, scratch, findings):
    check = "sdc"
    config = tomllib.loads(need(config_path).read_text())
    modes = config.get("mode", [])
    mode_names = [mode["name"] for mode in modes]
    if not modes:
        findings.fail(check, f"{config_path} names no mode")

    # HAND-OFF SDCS
    sdcs = {name: handoff / f"{level}_{name}.sdc" for name in mode_names}
    for path in sorted(handoff.glob("*.sdc")):
        if path not in sdcs.values():
            findings.fail(check, f"{path.name} is in the hand-off, but {config_path.name} names no mode for it")
    for name, path in list(sdcs.items()):
        if not path.is_file() or path.stat().st_size == 0:
            findings.fail(check, f"mode {name}: {path} is missing or empty")
            del sdcs[name]
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if NOT_PLAIN.search(line):
                findings.fail(check, f"mode {name}: {path.name} is not plain SDC (line {number}: {line.strip()})")

    # WHAT SIGN-OFF READ
    report_path = need(signoff / "report.json")
    report = json.loads(report_path.read_text())
    read = report.get("inputs", {})
    stamp = need(handoff / "6_final.sha256").read_text().split()
    handed, database = stamp[0], stamp[1] if len(stamp) > 1 else "?"
    if read.get(database) != handed:
        findings.fail(check, f"{report_path} was not made on {database} with sha256 {handed[:12]}, which {handoff} "
                             f"was written from (sign-off read {str(read.get(database))[:12]})")
    source = constraints.resolve().relative_to(ROOT) if constraints.resolve().is_relative_to(ROOT) else constraints
    for mode in modes:
        if str(source) not in mode.get("sdc", []):
            findings.fail(check, f"mode {mode['name']} of {config_path.name} reads {mode.get('sdc')}, the hand-off SDCs "
                                 f"are written from {source}")
        for name in mode.get("sdc", []):
            if name not in read:
                findings.fail(check, f"{report_path} lists no {name} among the inputs that sign-off read")
            elif read[name] != sha256(need(ROOT / name)):
                findings.fail(check, f"sign-off read a {name} with sha256 {read[name][:12]}, the checkout has "
                                     f"{sha256(ROOT / name)[:12]}")
    figures = report.get("figures", {})

    # SIGN-OFF'S SDCS BY MODE
    held = {name: [] for name in mode_names}
    for pattern, script, units, label in SIGNOFF_SDCS:
        for path in sorted(signoff.glob(pattern)):
            match = re.search(r'"SIGNOFF_MODE" "(\w+)"', need(path.parent / script).read_text())
            if not match or match.group(1) not in held:
                findings.fail(check, f"{path} belongs to no mode of {config_path.name}")
                continue
            held[match.group(1)].append((path, units, label.format(corner=path.parent.name)))
    corners = {}
    for name in mode_names:
        corners[name] = [corner for corner in SIGNOFF_CORNERS
                         if (signoff / "timing" / name / corner / "effective.sdc").is_file()]
        if not corners[name]:
            findings.fail(check, f"mode {name}: no timing/{name}/CORNER/effective.sdc in {signoff}")
    for path in sorted((signoff / "timing").glob("*/*/effective.sdc")):
        if path.parent.parent.name in mode_names and path.parent.name not in SIGNOFF_CORNERS:
            findings.fail(check, f"{path} is of corner {path.parent.name}, which this check does not read")

    # SESSIONS
    # Sign-off reads the kit's sequential libraries from copies of its own (OUT/liberty), whose clock
    # gates have no SE conditions on their arcs. With the kit's files, shift hold on the 1.0 tile
    # read 7.5 ps above sign-off's figure with either SDC. So both SDCs of a mode and corner are
    # timed with the libraries that sign-off read, and the SDC is the only difference.
    copies = signoff / "liberty"
    unit_sets = sorted({units for _, _, units, _ in SIGNOFF_SDCS})
    need(handoff / f"{level}.v")
    need(handoff / f"{level}.spef")
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        for name, sdc in sdcs.items():
            for corner in corners[name]:
                written = {units: (scratch / f"sdc_{name}_{corner}_{units[0]}_{units[1]}.sdc").resolve()
                           for units in unit_sets}
                jobs[(name, corner, "ours")] = (written, pool.submit(
                    sdc_session, level, handoff, scratch, f"sdc_{name}_{corner}", sdc, "ps", written, tile_dir,
                    copies, corner))
                theirs = signoff / "timing" / name / corner / "effective.sdc"
                jobs[(name, corner, "theirs")] = ({}, pool.submit(
                    sdc_session, level, handoff, scratch, f"sdc_{name}_{corner}_signoff", theirs, "ns", {}, tile_dir,
                    copies, corner))
        results = {}
        for key, (written, future) in jobs.items():
            try:
                results[key] = (written, future.result())
            except RuntimeError as error:
                findings.fail(check, f"mode {key[0]} {key[1]}: the session on "
                                     f"{'the hand-off SDC' if key[2] == 'ours' else 'sign-off SDC'} failed: {error}")

    # COMPARISON
    compared, sessions, libraries = 0, 0, set()
    for name, sdc in sdcs.items():
        ours = {}
        for corner in corners[name]:
            mine, theirs = results.get((name, corner, "ours")), results.get((name, corner, "theirs"))
            if mine is None or theirs is None:
                continue
            written, mine = mine
            theirs = theirs[1]
            sessions += 2
            libraries.update(mine["libraries"])
            label = f"mode {name} {corner}"
            for warning in mine["warnings"]:
                findings.fail(check, f"{label}: sta on {sdc.name}: {warning}")
            for warning in theirs["warnings"]:
                findings.fail(check, f"{label}: sta on sign-off's effective.sdc: {warning}")
            if mine["unread"] or theirs["unread"]:
                findings.fail(check, f"{label}: sta could not read {sdc.name if mine['unread'] else 'effective.sdc'}: "
                                     f"{mine['unread'] or theirs['unread']}")
                continue
            ours[corner] = {units: sdc_entries(path) for units, path in written.items()}

            # clocks
            def clock_text(entry):
                return f"{entry[0]:g} ps at {entry[1] or 'no port'}" if entry else "missing"

            for clock in sorted(set(mine["clocks"]) | set(theirs["clocks"])):
                have, want = mine["clocks"].get(clock), theirs["clocks"].get(clock)
                if have is None or want is None or abs(have[0] - want[0]) > 1e-3 or have[1] != want[1]:
                    findings.fail(check, f"{label}: clock {clock} is {clock_text(have)} with the hand-off SDC, "
                                         f"{clock_text(want)} with sign-off's")

            # worst slack
            figures_text = []
            for side, role in (("max", "setup"), ("min", "hold")):
                have, want = mine["slack"].get(side), theirs["slack"].get(side)
                if have is None or want is None:
                    findings.fail(check, f"{label}: no worst {role} slack in sta")
                    continue
                if abs(have - want) > SLACK_TOLERANCE_PS:
                    findings.fail(check, f"{label}: worst {role} slack {have:.1f} ps with the hand-off SDC, {want:.1f} ps "
                                         f"with sign-off's ({have - want:+.1f} ps, {SLACK_TOLERANCE_PS:g} allowed)")
                figure = figures.get(f"{role}_slack_{name}_{corner}_ns")
                reported = f", sign-off reported {figure * 1000:.1f}" if isinstance(figure, (int, float)) else ""
                figures_text.append(f"{role} {have:.1f} ps against {want:.1f}{reported}")
            findings.note(check, f"{label}: worst " + "; ".join(figures_text))

        # reference registers
        if sdc.is_file():
            mine = reference_registers(sdc)
            for clock, pins in sorted(mine.items()):
                theirs = []
                for corner in corners[name]:
                    theirs += [f"{pin} ({corner})" for pin in
                               reference_registers(signoff / "timing" / name / corner / "effective.sdc").get(clock, [])]
                findings.note(check, f"mode {name}: port delays of {clock} count from {', '.join(sorted(pins))}; "
                                     f"sign-off's from {', '.join(theirs) or 'no register'}")

        # lines against sign-off's SDCs
        if not ours:
            continue
        missing, extra = {}, {}
        for path, units, label in held[name]:
            corner = path.parent.name if path.parent.name in ours else next(iter(ours))
            theirs = sdc_entries(path)
            for entry in theirs.keys() - ours[corner][units].keys():
                missing.setdefault(entry, []).append(label)
            for entry in ours[corner][units].keys() - theirs.keys():
                extra.setdefault(entry, []).append(label)
            compared += 1
        for entry, labels in sorted(missing.items()):
            kind = KINDS.get(entry.split()[0], "line")
            findings.fail(check, f"mode {name}: sign-off's SDC ({', '.join(labels)}) holds the {kind} "
                                 f"'{entry}', which the hand-off SDC does not give")
        for entry, labels in sorted(extra.items()):
            kind = KINDS.get(entry.split()[0], "line")
            findings.fail(check, f"mode {name}: the hand-off SDC gives the {kind} '{entry}', which "
                                 f"sign-off's SDC ({', '.join(labels)}) does not hold")
    copied = sorted(path for path in libraries if path.startswith(str(copies.resolve())))
    findings.note(check, f"{len(copied)} of the libraries read are sign-off's copies under {copies}")
    findings.summary(check, f"{len(sdcs)} mode SDCs read by plain sta in {sessions} sessions with sign-off's own, "
                            f"{compared} of sign-off's SDCs compared line by line, worst slack within "
                            f"{SLACK_TOLERANCE_PS:g} ps")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Checks a level's hand-off views against their own databases.")
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("--handoff", type=Path, help="hand-off folder (build/handoff/LEVEL)")
    parser.add_argument("--build", type=Path, help="the level's build folder with 6_final.odb (build/LEVEL)")
    parser.add_argument("--tile-dir", type=Path, default=Path("build/ola_tile"),
                        help="the tile views that the top's views were written with")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder (build/signoff_tile or build/signoff_top)")
    parser.add_argument("--constraints", type=Path,
                        help="the SDC that the views and the mode SDCs are written from (constraints/LEVEL.sdc)")
    parser.add_argument("--config", type=Path, help="the level's sign-off configuration (signoff/LEVEL.toml)")
    parser.add_argument("--scratch", type=Path, help="folder for the tools' scripts and logs (build/handoff_check/LEVEL)")
    parser.add_argument("--only", help="comma-separated checks: pins, liberty, sdc")
    parser.add_argument("--corners", default="slow,fast", help="Liberty corners (slow,fast)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    level = args.level
    handoff = args.handoff or Path("build/handoff") / level
    build = args.build or Path("build") / level
    signoff = args.signoff or Path("build") / {"ola_tile": "signoff_tile", "ola_top": "signoff_top"}[level]
    constraints = args.constraints or ROOT / "constraints" / f"{level}.sdc"
    config = args.config or ROOT / "signoff" / f"{level}.toml"
    scratch = (args.scratch or Path("build/handoff_check") / level).resolve()
    checks = args.only.split(",") if args.only else CHECKS[level]
    corners = args.corners.split(",")
    findings = Findings()
    for check in checks:
        if check not in CHECKS[level]:
            findings.fail(check, f"is not a check of {level} ({', '.join(CHECKS[level])})")
    for corner in corners:
        if corner not in KITS:
            findings.fail("liberty", f"{corner} is not a corner of the views ({', '.join(KITS)})")
    scratch.mkdir(parents=True, exist_ok=True)

    # Every check runs in its own thread, and a failure to run it is one of its findings.
    tasks = []
    if "pins" in checks and "pins" in CHECKS[level]:
        tasks.append(("pins", lambda: check_pins(level, handoff, build, scratch / "pins", findings)))
    if "liberty" in checks:
        for corner in corners:
            if corner in KITS:
                tasks.append((f"liberty {corner}", lambda corner=corner: check_liberty(
                    level, corner, handoff, constraints, config, args.tile_dir, scratch, findings)))
    if "sdc" in checks:
        tasks.append(("sdc", lambda: check_sdc(level, handoff, constraints, signoff, config, args.tile_dir, scratch,
                                               findings)))
    (scratch / "pins").mkdir(exist_ok=True)
    global tool_slots
    tool_slots = threading.Semaphore(max(1, args.jobs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(tasks))) as pool:
        futures = {pool.submit(task): name for name, task in tasks}
        for future in concurrent.futures.as_completed(futures):
            try:
                future.result()
            except Exception as error:
                findings.fail(futures[future], f"could not run: {type(error).__name__}: {error}")
    if not tasks:
        findings.fail("views", "no check was run")
    findings.print("VIEWS FAIL" if findings.failed else "VIEWS PASS")
    (scratch / "views.txt").write_text("\n".join(findings.lines) + "\n")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
