#!/usr/bin/env python3
"""Adds the derates' share to each setup and hold arc of a timing view from write_timing_model, and
gives each data input a max_transition.

write_timing_model writes scalar setup and hold arcs, valid for the slews at which they were taken,
and no slew limit. In run 13b the top drove 517 tile inputs with more than 200 ps and up to 946 ps at
SS, where the tile's first cells allow 320 ps, and flat timing read -32.7 ps of setup into
u_tile[0]/coef_data_q[17]_reg where the view gave +34.6 ps. With a limit on the view's inputs, the
top's repair and sign-off's slew check hold those nets to it.

Usage: fold_derates.py RAW OFFSETS OUT [MAX_TRANSITION CLOCK_PINS]
CLOCK_PINS is a comma-separated list of the view's clock inputs, which get no limit.
"""
import re
import sys

CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"fold_derates: {path}:{number}: unparsed line {line!r}")
        port, check, clock, transition, offset = fields
        offsets[(port, check, clock, transition)] = float(offset)
    return offsets


def fold(raw_path, offsets):
    lines = open(raw_path).read().split("\n")
    pin = timing_type = related = transition = None
    used, folded = set(), []
    for line in lines:
        text = line.strip()
        if match := re.fullmatch(r'pin\("([^"]+)"\) \{', text):
            pin, timing_type, related = match.group(1), None, None
        elif text == "timing() {":
            timing_type, related, transition = None, None, None
        elif match := re.fullmatch(r'related_pin : "([^"]+)";', text):
            related = match.group(1)
        elif match := re.fullmatch(r"timing_type : (\w+);", text):
            timing_type = match.group(1)
        elif match := re.fullmatch(r"(rise|fall)_constraint\(\w+\) \{", text):
            transition = match.group(1)
        elif text.startswith("values(") and transition and timing_type in CHECK_TYPES:
            key = (pin, timing_type, related, transition)
            if key not in offsets:
                sys.exit(f"fold_derates: {raw_path}: no derate offset for {' '.join(key)}")
            offset = offsets[key]
            used.add(key)
            line = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) + offset:.5f}", line)
            transition = None
        folded.append(line)
    unused = sorted(set(offsets) - used)
    if unused:
        sys.exit(f"fold_derates: {len(unused)} checks of sta have no arc in {raw_path}, "
                 f"such as {' '.join(unused[0])}")
    return "\n".join(folded), len(used)


# After each data input's direction line, the limit in the view's time unit.
def limit_inputs(text, limit, clocks):
    out, pin, limited = [], None, 0
    for line in text.split("\n"):
        out.append(line)
        stripped = line.strip()
        if match := re.fullmatch(r'pin\("([^"]+)"\) \{', stripped):
            pin = match.group(1)
        elif stripped == "direction : input;" and pin is not None and pin not in clocks:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:g};")
            limited += 1
    if not limited:
        sys.exit("fold_derates: no data input found to limit")
    return "\n".join(out), limited


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: fold_derates.py RAW OFFSETS OUT [MAX_TRANSITION CLOCK_PINS]")
    raw_path, offsets_path, out_path = sys.argv[1:4]
    offsets = read_offsets(offsets_path)
    text, count = fold(raw_path, offsets)
    if len(sys.argv) == 6:
        text, limited = limit_inputs(text, float(sys.argv[4]), set(sys.argv[5].split(",")))
        print(f"fold_derates: {limited} data inputs of {out_path} limited to {sys.argv[4]}")
    with open(out_path, "w") as stream:
        stream.write(text)
    largest = max(offsets.values(), key=abs, default=0.0)
    print(f"fold_derates: {count} check arcs of {out_path} folded, largest change {largest:+.1f} ps")


if __name__ == "__main__":
    main()
