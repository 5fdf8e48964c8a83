#!/usr/bin/env python3
import argparse
import copy
import json
import os
import re
import subprocess
import sys
import tempfile

# TARGETS
TARGETS = {
    "ola_tile": {
        "utilization": (55.0, 72.0),
        "signal_layers": ["M4", "M5", "M6"],
        "top_layer": "M6",
        "supply_layers": ["M1", "M2", "M5", "M6"],
        "sides": {r"col_.*": "west", r"coef_.*": "west", r"term_.*": "east",
                  r"clk|rst_n|scan_.*": "west"},
        "bit_order": ["col_data", "coef_data", "term_data"],
        "chains": {"scan_in[%d]" % index: "scan_out[%d]" % index for index in range(4)},
        "orientations": {},
        "keepout": None,
        "aspect": None,
    },
    "ola_top": {
        "utilization": (8.0, 72.0),
        "signal_layers": ["M4", "M5", "M6", "M7"],
        "top_layer": "M7",
        "supply_layers": ["M1", "M2", "M5", "M6", "M7", "M8", "M9"],
        "sides": {r"rin_.*": "west", r"iout_.*": "east", r"s_axi_.*": "south",
                  r"clk|aclk|rst_n|aresetn": "south", r"scan_.*": "north_west"},
        "bit_order": [],
        "chains": {"scan_in[%d]" % index: "scan_out[%d]" % index for index in range(16)},
        "orientations": {"fakeram_32x46": ["MY"], "fakeram7_256x256": ["R0"],
                         "fakeram_256x64": ["R0"], "fakeregfile_128x64": ["R0"],
                         "ola_tile": ["R0", "MX"]},
        "keepout": 30.0,
        "aspect": (1.19, 1.21),
    },
}

# EXTRACTION
DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box {b} {
  global dbu
  list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]
}
proc quote {text} { return "\"[string map {\\ {} \" {}} $text]\"" }
write_def $::env(CHECK_DEF)
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"design\": [quote [$block getName]], \"die\": \[[join [box [$block getDieArea]] ,]\],"
puts $out "\"core\": \[[join [box [$block getCoreArea]] ,]\],"
set cells 0.0
set macros {}
set flops 0
set plain 0
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"box\": \[[join [box [$inst getBBox]] ,]\]\}"
  } else {
    set cells [expr {$cells + $area}]
    set name [$master getName]
    if {[string match SDFH* $name]} { incr flops }
    if {[string match DFF* $name]} { incr plain }
    lappend insts "\[[join [box [$inst getBBox]] ,]\]"
  }
}
puts $out "\"cell_area\": $cells, \"scan_flops\": $flops, \"plain_flops\": $plain,"
puts $out "\"macros\": \[[join $macros ,]\],"
set pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins "\{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": \[[join [box $shape] ,]\]\}"
    }
  }
}
puts $out "\"pins\": \[[join $pins ,]\],"
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) >= $dbu} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $layers] {quote $layer}] ,]\],"

# Chains: from each scan input, through SI and QN pins, buffers and inverters, and a hardened
# block's scan_in to its scan_out of the same index, to a scan output. Each step must find
# exactly one scan input or output behind buffers.
proc scan_loads {net depth} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop [[$inst findITerm QN] getNet]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set count 0
  set blocks 0
  set end ""
  while {$net ne "NULL" && $count < 1000000} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads after $count flip-flops"
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      set end $next
      break
    }
    if {$kind eq "flop"} { incr count } else { incr blocks }
    set net $next
  }
  lappend chains "\{\"in\": [quote [$bterm getName]], \"out\": [quote $end], \"flops\": $count, \"blocks\": $blocks\}"
}
puts $out "\"chains\": \[[join $chains ,]\],"
puts $out "\"cells\": \[[join $insts ,]\]\}"
close $out
"""


def flow_settings(level):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", level, "setup.tcl")
    with open(path) as handle:
        return dict(re.findall(r"^set (\w+) (\S+)$", handle.read(), re.M))


def extract(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        facts = os.path.join(folder, "facts.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        rails = os.path.join(folder, "layout.def")
        env = dict(os.environ, CHECK_ODB=odb, CHECK_JSON=facts, CHECK_DEF=rails)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(facts):
            sys.exit("openroad could not read %s:\n%s" % (odb, result.stdout[-2000:] + result.stderr[-2000:]))
        with open(facts) as handle:
            found = json.load(handle)
        found["rail_gaps"] = rail_gaps(rails)
        return found


# Each row's lower rail (an M2 followpin) reaches the straps above through M2-M3 vias. The longest
# stretch of each rail between two vias, or between a row's end and its nearest via, in um.
def rail_gaps(path):
    rows, cuts, special = [], {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((y, x, x + count * step))
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif special:
                match = re.search(r"M2 \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) VIA23", line)
                if match:
                    cuts.setdefault(int(match.group(2)), []).append(int(match.group(1)))
    gaps = []
    for y, start, end in rows:
        points = [start] + sorted(x for x in cuts.get(y, []) if start <= x <= end) + [end]
        gap = max(b - a for a, b in zip(points, points[1:])) if len(points) > 2 else end - start
        gaps.append([y / units, start / units, end / units, gap / units, len(points) - 2])
    return gaps


# CHECKS
def side_of(box, die):
    x0, y0, x1, y1 = box
    edges = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(edges, key=edges.get)


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def check(level, facts):
    target = TARGETS[level]
    faults = []
    die = facts["die"]
    core = facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * facts["cell_area"] / (core_area - macro_area)
    low, high = target["utilization"]
    if not low <= utilization <= high:
        faults.append("utilization %.1f%% outside %.0f to %.0f%%" % (utilization, low, high))

    if target["aspect"]:
        ratio = width / height
        if not target["aspect"][0] <= ratio <= target["aspect"][1]:
            faults.append("outline %.1f x %.1f um is %.3f:1, not 1.2:1" % (width, height, ratio))

    # pin sides, layers and bit order
    positions = {}
    for pin in facts["pins"]:
        name = pin["name"]
        side = side_of(pin["box"], die)
        if pin["layer"] not in target["signal_layers"]:
            faults.append("pin %s on %s" % (name, pin["layer"]))
        for pattern, wanted in target["sides"].items():
            if re.fullmatch(pattern, name):
                center_x = (pin["box"][0] + pin["box"][2]) / 2
                if wanted == "north_west":
                    if side != "north" or center_x > die[0] + width / 2:
                        faults.append("pin %s is not on the west half of the north edge" % name)
                elif side != wanted:
                    faults.append("pin %s on the %s edge, not %s" % (name, side, wanted))
                break
        else:
            faults.append("pin %s has no side in the targets" % name)
        positions[name] = (pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2
    for bus in target["bit_order"]:
        bits = sorted((int(m.group(1)), positions[name]) for name in positions
                      for m in [re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)] if m)
        if not bits:
            faults.append("bus %s has no pins" % bus)
        heights = [position[1] for _, position in bits]
        if heights != sorted(heights):
            faults.append("bus %s is not in bit order from the south" % bus)

    for kind in ("signal_layers", "clock_layers"):
        layers = facts["settings"].get(kind, "")
        if layers.split("-")[-1] != target["top_layer"]:
            faults.append("the flow routes %s on %s, not up to %s" % (kind.split("_")[0], layers or "no layers", target["top_layer"]))
    if not set(facts["supply_layers"]) <= set(target["supply_layers"]) or not facts["supply_layers"]:
        faults.append("supply wires on %s, allowed %s" % (sorted(facts["supply_layers"]), target["supply_layers"]))

    # rails: a rail with no via for more than two strap pitches was fed from far away (11.1% of
    # static drop on the rows within the SRAM grids' halo, sign-off run 4)
    limit = 2 * float(facts["settings"].get("strap_pitch", 0))
    if not facts.get("rail_gaps"):
        faults.append("no rows found")
    far = [gap for gap in facts.get("rail_gaps", []) if gap[3] > limit]
    if far:
        worst = max(far, key=lambda gap: gap[3])
        faults.append("%d rows have a rail stretch of over %.1f um without an M2-M3 via, the longest %.1f um "
                      "in the row at y %.3f um from x %.2f to %.2f" % (len(far), limit, worst[3], worst[0], worst[1], worst[2]))

    # macros and keep-out
    for macro in facts["macros"]:
        allowed = target["orientations"].get(macro["master"])
        if allowed is None:
            faults.append("macro %s of %s has no orientation target" % (macro["name"], macro["master"]))
        elif macro["orient"] not in allowed:
            faults.append("macro %s is %s, not %s" % (macro["name"], macro["orient"], "/".join(allowed)))
        box = macro["box"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append("macro %s lies outside the die" % macro["name"])
    if target["keepout"]:
        keepout = [die[2] - target["keepout"], die[3] - target["keepout"], die[2], die[3]]
        inside = [box for box in facts["cells"] + [m["box"] for m in facts["macros"]] if overlaps(box, keepout)]
        if inside:
            faults.append("%d instances in the northeast keep-out" % len(inside))

    # scan
    if facts["plain_flops"]:
        faults.append("%d flip-flops without scan" % facts["plain_flops"])
    chains = {chain["in"]: chain for chain in facts["chains"]}
    stitched = 0
    for scan_in, scan_out in target["chains"].items():
        chain = chains.get(scan_in)
        if chain is None or chain["out"] != scan_out:
            faults.append("chain %s does not reach %s (%s)" % (scan_in, scan_out, chain and chain["out"]))
        else:
            stitched += chain["flops"]
    if stitched != facts["scan_flops"]:
        faults.append("chains hold %d of %d scan flip-flops" % (stitched, facts["scan_flops"]))
    return faults, utilization


# SELF-TEST
def good_tile():
    pins = []
    for index, name in enumerate(["col_data[%d]" % bit for bit in range(30)] + ["coef_data[0]", "clk"]):
        pins.append({"name": name, "layer": "M4", "box": [0, 1 + index, 0.2, 1.02 + index]})
    for bit in range(16):
        pins.append({"name": "term_data[%d]" % bit, "layer": "M4", "box": [37.8, 2 + 5 * bit, 38, 2.02 + 5 * bit]})
    return {"design": "ola_tile", "die": [0, 0, 38, 97], "core": [0.4, 0.5, 37.6, 96.5],
            "cell_area": 0.6 * 37.2 * 96, "scan_flops": 8, "plain_flops": 0, "macros": [],
            "pins": pins, "supply_layers": ["M1", "M2", "M5", "M6"], "cells": [],
            "settings": {"signal_layers": "M2-M6", "clock_layers": "M4-M6", "strap_pitch": "5.4"},
            "rail_gaps": [[0.5 + 0.27 * row, 0.4, 37.6, 5.4, 7] for row in range(4)],
            "chains": [{"in": "scan_in[%d]" % c, "out": "scan_out[%d]" % c, "flops": 2, "blocks": 0}
                       for c in range(4)]}


def self_test():
    good = good_tile()
    faults, _ = check("ola_tile", good)
    if faults:
        sys.exit("self-test: the good tile fails: %s" % faults)
    mutations = {
        "utilization": lambda f: f.update(cell_area=0.9 * 37.2 * 96),
        "edge": lambda f: f["pins"][0].update(box=[37.8, 1, 38, 1.02]),
        "bit order": lambda f: f["pins"][2].update(box=[0, 0.5, 0.2, 0.52]),
        "layer": lambda f: f["pins"][3].update(layer="M7"),
        "supply": lambda f: f["supply_layers"].append("M8"),
        "routing layers": lambda f: f["settings"].update(signal_layers="M2-M7"),
        "plain flop": lambda f: f.update(plain_flops=1),
        "chain": lambda f: f["chains"][1].update(out=""),
        "chain length": lambda f: f["chains"][2].update(flops=1),
        "rail": lambda f: f["rail_gaps"][1].__setitem__(3, 47.9),
    }
    for name, mutate in mutations.items():
        bad = copy.deepcopy(good)
        mutate(bad)
        faults, _ = check("ola_tile", bad)
        if not faults:
            sys.exit("self-test: a bad %s passes" % name)
        print("self-test: bad %s fails: %s" % (name, faults[0]))
    top = {"design": "ola_top", "die": [0, 0, 260, 200], "core": [1, 1, 259, 199], "cell_area": 12000.0,
           "scan_flops": 0, "plain_flops": 0, "pins": [], "supply_layers": ["M8"], "cells": [[240, 180, 241, 181]],
           "settings": {"signal_layers": "M2-M7", "clock_layers": "M4-M7", "strap_pitch": "5.4"},
           "rail_gaps": [[136.35, 213.03, 281.45, 47.9, 4]],
           "chains": [{"in": "scan_in[%d]" % c, "out": "scan_out[%d]" % c, "flops": 0, "blocks": 1} for c in range(16)],
           "macros": [{"name": "u_kernel", "master": "fakeram7_256x256", "orient": "MY", "box": [150, 10, 183, 94]}]}
    faults, _ = check("ola_top", top)
    for expected in ("keep-out", "is MY", "1.2:1", "M2-M3 via"):
        if not any(expected in fault for fault in faults):
            sys.exit("self-test: the top passes with a fault: %s" % expected)
        print("self-test: bad top fails: %s" % [fault for fault in faults if expected in fault][0])
    print("SELF-TEST PASS")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database to the floorplan and scan targets.")
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS))
    parser.add_argument("odb", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.level or not args.odb:
        parser.error("give a level and a database")
    if not os.path.exists(args.odb):
        sys.exit("FLOORPLAN FAIL: %s does not exist" % args.odb)
    facts = extract(args.odb)
    facts["settings"] = flow_settings(args.level)
    faults, utilization = check(args.level, facts)
    for fault in faults:
        print("fault: %s" % fault)
    print("%s: utilization %.1f%%, %d faults" % (args.odb, utilization, len(faults)))
    print("FLOORPLAN %s" % ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
