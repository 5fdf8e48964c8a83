#!/usr/bin/env python3
"""Adds the derates' share to each setup and hold arc of a timing view from write_timing_model."""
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


def main():
    raw_path, offsets_path, out_path = sys.argv[1:4]
    offsets = read_offsets(offsets_path)
    text, count = fold(raw_path, offsets)
    with open(out_path, "w") as stream:
        stream.write(text)
    largest = max(offsets.values(), key=abs, default=0.0)
    print(f"fold_derates: {count} check arcs of {out_path} folded, largest change {largest:+.1f} ps")


if __name__ == "__main__":
    main()
