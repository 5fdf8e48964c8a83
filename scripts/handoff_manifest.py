"""Write the manifest of one level's hand-off folder and check that every view is in it."""

import hashlib
import re
import sys
from pathlib import Path

# VIEWS
# Each view with its meaning and a pattern that its text must hold.
FILES = [
    ("{level}.gds", "layout, a copy of the routed level's GDS", None),
    ("{level}.lef", "abstract (write_abstract_lef -bloat_occupied_layers)", r"^MACRO {level}$"),
    ("{level}_slow.lib", "timing model at SS (write_timing_model, extracted parasitics, derates folded into the check arcs)",
     r'^\s*cell \("?{level}"?\)'),
    ("{level}_fast.lib", "timing model at FF (write_timing_model, extracted parasitics, derates folded into the check arcs)",
     r'^\s*cell \("?{level}"?\)'),
    ("{level}.v", "netlist without the physical-only cells (fill, decap and tap cells)", r"^module {level}\b"),
    ("{level}_physical.v", "netlist with every cell and the supply connections, for LVS", r"^module {level}\b"),
    ("{level}.spef", "parasitics extracted with the platform's rules (one set for every corner)",
     r'^\*DESIGN "{level}"$'),
]
TILE_FILES = [
    ("slices.tcl", "slice placement script, a copy of flow/ola_tile/slices.tcl (it runs in the "
     "flow, after flow/common/setup.tcl and flow/ola_tile/setup.tcl)", r"^load_stage 2_floorplan$"),
]
GDS_HEADER = b"\x00\x06\x00\x02"
NOT_PLAIN = re.compile(r"^\s*source\b|::env|\$|mean_arrival|/opt/signoff")
REFERENCE = re.compile(r"-clock \[get_clocks \{?([^}\s\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+?))\]")


# The clock periods and held inputs of a written SDC, as the manifest states them.
def mode_text(path):
    if not path.is_file():
        return "missing"
    text = path.read_text()
    clocks = [f"{name} at {float(period):g} ps"
              for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.MULTILINE)]
    held = [f"{port} held at {value}" for value, port in
            re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", text, re.MULTILINE)]
    return ", ".join(clocks + held)


def check(path, pattern, level):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff: {path} is missing or empty")
    if pattern is None:
        if path.read_bytes()[:4] != GDS_HEADER:
            sys.exit(f"handoff: {path} does not start with a GDSII header")
        return
    text = path.read_text(errors="replace")
    if not re.search(pattern.format(level=level), text, re.MULTILINE):
        sys.exit(f"handoff: {path} holds no line that matches {pattern.format(level=level)}")


def main():
    level, build_dir, handoff_dir, modes = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4:]
    if not modes:
        sys.exit("handoff: no mode is given for the SDCs")

    # FILES
    source = (handoff_dir / "6_final.sha256").read_text().split()[0]
    lines = [f"Hand-off views of {level}, from {build_dir / '6_final.odb'} (sha256 {source}).", ""]
    files = FILES + (TILE_FILES if level == "ola_tile" else [])
    files += [(f"{{level}}_{mode}.sdc", f"constraints of mode {mode} ({mode_text(handoff_dir / f'{level}_{mode}.sdc')})",
               r"^create_clock ") for mode in modes]
    for pattern, meaning, content in files:
        path = handoff_dir / pattern.format(level=level)
        check(path, content, level)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.name:20} {digest}  {meaning.format(level=level)}")

    # SDC BY MODE
    references = {}
    for mode in modes:
        path = handoff_dir / f"{level}_{mode}.sdc"
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if NOT_PLAIN.search(line):
                sys.exit(f"handoff: {path} line {number} is not plain SDC: {line.strip()}")
            match = REFERENCE.search(line)
            if match:
                references.setdefault(match.group(1), set()).add(match.group(2) or match.group(3))
    if not references:
        sys.exit(f"handoff: no port delay of the {level} SDCs names a reference register")
    lines += [
        "",
        f"Each SDC is plain SDC in ps and fF, written by write_sdc after the clock tree from",
        f"constraints/{level}.sdc as sign-off reads it, and needs no environment variable or helper script.",
        "The clocks are propagated, and every port delay counts from the clock pin of the register whose",
        "arrival lies nearest the mean over the level's registers (macros aside) at SS and FF:",
    ]
    lines += [f"  {clock}: {', '.join(sorted(pins))}" for clock, pins in sorted(references.items())]
    lines += [
        "",
        "The timing models are written as the block's own flow times it: the functional periods with",
        "scan_en free, one corner a session, with the source latency set to 0 and no input driver.",
    ]
    (handoff_dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
