"""Write the manifest of one level's hand-off folder and check that every view is in it."""

import hashlib
import re
import sys
from pathlib import Path

VARIABLES = {
    "SIGNOFF_MODE": "func (the default: functional periods, scan_en held at 0) or shift (every clock "
                    "at 5,000 ps, scan_en held at 1). Set it for each mode.",
    "OLA_SCAN_FREE": "1 only in the block's own flow, which leaves scan_en free with its paths at six "
                     "cycles. Leave it unset for chip timing.",
    "OLA_NO_DRIVERS": "1 only to write timing views, which must not carry an input driver's delay. "
                      "Leave it unset for chip timing.",
}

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
    ("{level}.sdc", "constraints, a copy of constraints/{level}.sdc", r"^create_clock "),
]
TILE_FILES = [
    ("slices.tcl", "slice placement script, a copy of flow/ola_tile/slices.tcl (it runs in the "
     "flow, after flow/common/setup.tcl and flow/ola_tile/setup.tcl)", r"^load_stage 2_floorplan$"),
]
GDS_HEADER = b"\x00\x06\x00\x02"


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
    level, build_dir, handoff_dir = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

    # SDC VARIABLES
    sdc = Path("constraints") / f"{level}.sdc"
    names = sorted(set(re.findall(r"::env\((\w+)\)", sdc.read_text())))
    unknown = [name for name in names if name not in VARIABLES]
    if unknown:
        sys.exit(f"handoff: {sdc} reads {', '.join(unknown)}, which the manifest does not describe")

    # FILES
    source = (handoff_dir / "6_final.sha256").read_text().split()[0]
    lines = [f"Hand-off views of {level}, from {build_dir / '6_final.odb'} (sha256 {source}).", ""]
    files = FILES + (TILE_FILES if level == "ola_tile" else [])
    for pattern, meaning, content in files:
        path = handoff_dir / pattern.format(level=level)
        check(path, content, level)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.name:20} {digest}  {meaning.format(level=level)}")

    lines += ["", f"{level}.sdc reads these environment variables:"]
    lines += [f"  {name}: {VARIABLES[name]}" for name in names]
    lines += [
        "",
        f"{level}.sdc sources /opt/signoff/sdc.tcl, which sets each port delay against the mean clock",
        "arrival at the registers once the clock tree is built (set ::clock_tree_built 1 before it).",
        "",
        "The timing models are written as the block's own flow times it: the functional periods with",
        "scan_en free, one corner a session, with the source latency set to 0 and no input driver.",
    ]
    (handoff_dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
