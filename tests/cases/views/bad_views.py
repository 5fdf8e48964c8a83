#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts/check_views.py"
ARC_CHANGE_PS = 50.0


def copy_handoff(source, target, level, replaced):
    if not source.is_dir():
        raise RuntimeError(f"{source} is missing, so its bad copy can't be made")
    target.mkdir(parents=True)
    for path in source.iterdir():
        if path.is_file() and path.name not in replaced:
            (target / path.name).symlink_to(path.resolve())
    for name in replaced:
        if not (source / name).is_file():
            raise RuntimeError(f"{source / name} is missing, so its bad copy can't be made")
    return (source / f"{level}.lef"), (source / f"{level}_slow.lib"), source


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise RuntimeError(f"the LEF holds no pin {name}")
    return match


# PIN ON ANOTHER EDGE
# rin_valid leaves the west edge for the north edge, on its own layer, at x = 120 um.
def pin_edge(handoff, out):
    lef, _, _ = copy_handoff(handoff, out, "ola_top", {"ola_top.lef"})
    text = lef.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    height = float(size.group(2))
    block = pin_block(text, "rin_valid")
    rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block.group(1))
    if float(rect.group(1)) != 0.0:
        raise RuntimeError("rin_valid is not on the west edge of the LEF")
    moved = f"RECT  120 {height - 0.192:.3f} 120.024 {height:g} ;"
    body = block.group(1).replace(rect.group(0), moved)
    (out / "ola_top.lef").write_text(text[:block.start(1)] + body + text[block.end(1):])
    return [r"^pins: FAIL rin_valid: LEF pin on the north edge, floorplan\.tcl puts the raster pins on the west edge$",
            r"^pins: FAIL rin_valid: LEF pin M4 \(120 235\.248 120\.024 235\.44\), no M4\.PIN shape there in the GDS"], []


# PIN ON ANOTHER LAYER
def pin_layer(handoff, out):
    lef, _, _ = copy_handoff(handoff, out, "ola_top", {"ola_top.lef"})
    text = lef.read_text()
    block = pin_block(text, "iout_valid")
    if block.group(1).count("LAYER M4 ;") != 1:
        raise RuntimeError("iout_valid has no single M4 shape in the LEF")
    body = block.group(1).replace("LAYER M4 ;", "LAYER M5 ;")
    (out / "ola_top.lef").write_text(text[:block.start(1)] + body + text[block.end(1):])
    return [r"^pins: FAIL iout_valid: LEF pin on M5, floorplan\.tcl puts the intensity pins on M4$",
            r"^pins: FAIL iout_valid: LEF pin M5 \(.*\), no M5\.PIN shape there in the GDS",
            r"^pins: FAIL iout_valid: LEF pin M5 \(.*\), the database holds M4 "], []


# LIBERTY ARC MOVED
# The setup constraint of coef_valid for a rising input grows by 50 ps.
def liberty_arc(handoff, out):
    _, lib, _ = copy_handoff(handoff, out, "ola_tile", {"ola_tile_slow.lib"})
    text = lib.read_text()
    pin = re.search(r'^\s*pin\("coef_valid"\) \{\n(.*?)^    \}\n', text, re.MULTILINE | re.DOTALL)
    if not pin:
        raise RuntimeError("the Liberty view holds no pin coef_valid")
    arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);', pin.group(1))
    if not arc:
        raise RuntimeError("coef_valid has no scalar setup_rising rise_constraint")
    value = float(arc.group(1)) + ARC_CHANGE_PS
    start, end = pin.start(1) + arc.start(1), pin.start(1) + arc.end(1)
    (out / "ola_tile_slow.lib").write_text(text[:start] + f"{value:.5f}" + text[end:])
    return [rf"^liberty slow: FAIL coef_valid setup_rising clk rise: {value:.1f} ps in ola_tile_slow\.lib, "], []


# SDC CASES
# Each breaks one of the tile's mode SDCs: a port budget left out, the old SDC that sources sign-off's
# helper, and the shift clock at 4,000 ps, which moves every worst setup slack of the mode.
def replace_sdc(handoff, out, mode, change):
    _, _, source = copy_handoff(handoff, out, "ola_tile", {f"ola_tile_{mode}.sdc"})
    text = (source / f"ola_tile_{mode}.sdc").read_text()
    changed = change(text)
    if changed == text:
        raise RuntimeError(f"the change left ola_tile_{mode}.sdc as it was")
    (out / f"ola_tile_{mode}.sdc").write_text(changed)


def sdc_budget(handoff, out):
    def drop(text):
        lines = text.splitlines(keepends=True)
        wanted = [line for line in lines if line.startswith("set_output_delay") and "-max" in line
                  and "{term_valid}" in line]
        if len(wanted) != 1:
            raise RuntimeError("the tile's func SDC holds no single maximum output delay of term_valid")
        return "".join(line for line in lines if line is not wanted[0])
    replace_sdc(handoff, out, "func", drop)
    return [r"^sdc: FAIL mode func: sign-off's SDC \([^)]*\bSS\b[^)]*\) holds the output delay 'set_output_delay 0\.356000 "
            r"-clock \[get_clocks \{clk\}\] .*-max \[get_ports \{term_valid\}\]', which the hand-off SDC does not give"], []


def sdc_helper(handoff, out):
    replace_sdc(handoff, out, "func", lambda text: (ROOT / "constraints/ola_tile.sdc").read_text())
    return [r"^sdc: FAIL mode func: ola_tile_func\.sdc is not plain SDC \(line \d+: source /opt/signoff/sdc\.tcl\)$",
            r"^sdc: FAIL mode func: ola_tile_func\.sdc is not plain SDC \(line \d+: .*::env\(SIGNOFF_MODE\)"], []


def sdc_period(handoff, out):
    replace_sdc(handoff, out, "shift", lambda text: text.replace("-period 5000.000000", "-period 4000.000000"))
    return [r"^sdc: FAIL mode shift SS: worst setup slack \d+\.\d ps with the hand-off SDC, \d+\.\d ps with sign-off's "
            r"\(-\d+\.\d ps, 3 allowed\)$",
            r"^sdc: FAIL mode shift FF: clock clk is 4000 ps at clk with the hand-off SDC, 5000 ps at clk with sign-off's$"], []


# CONFIGURATION WITHOUT A MODE
# The check takes the modes from --config, here a copy of the tile's without the shift mode.
def sdc_config(handoff, out):
    copy_handoff(handoff, out, "ola_tile", set())
    text = (ROOT / "signoff/ola_tile.toml").read_text()
    block = re.search(r'^\[\[mode\]\]\nname = "shift"\n.*?\n\n', text, re.MULTILINE | re.DOTALL)
    if not block:
        raise RuntimeError("signoff/ola_tile.toml holds no mode shift")
    config = out / "ola_tile.toml"
    config.write_text(text[:block.start()] + text[block.end():])
    return [r"^sdc: FAIL ola_tile_shift\.sdc is in the hand-off, but ola_tile\.toml names no mode for it$",
            r"^sdc: FAIL \S+/timing/shift/SS/effective\.sdc belongs to no mode of ola_tile\.toml$"], \
        ["--config", str(config)]


def run_check(level, handoff, folder, options, args):
    command = [sys.executable, str(CHECK), level, "--handoff", str(handoff), "--scratch", str(folder / "check"),
               "--jobs", "1", "--tile-dir", str(args.tile_dir), *options]
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "check.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, (folder / "check.log").read_text().splitlines()


def run_case(name, make, level, handoff, options, out, args):
    folder = out / name
    try:
        patterns, extra = make(handoff, folder)
    except (RuntimeError, OSError, AttributeError) as error:
        return name, False, [f"the bad copy was not made: {error}"], []
    status, lines = run_check(level, folder, folder, options + extra, args)
    problems = []
    if status == 0:
        problems.append("the check passed")
    if not lines or lines[-1] != "VIEWS FAIL":
        problems.append("the check did not end on VIEWS FAIL")
    for pattern in patterns:
        if not any(re.search(pattern, line) for line in lines):
            problems.append(f"no line matches {pattern}")
    return name, not problems, problems, patterns


# The unaltered views must give none of the bad copies' messages, so that each is their own.
def run_clean(name, level, handoff, options, patterns, out, args):
    status, lines = run_check(level, handoff, out / name, options, args)
    problems = []
    if not patterns:
        problems.append("no bad copy of this level was checked")
    if not lines or lines[-1] not in ("VIEWS PASS", "VIEWS FAIL"):
        problems.append("the check did not end on its verdict")
    problems += [line for line in lines if re.match(r"^[a-z ]+: FAIL could not run: ", line)]
    for pattern in patterns:
        if any(re.search(pattern, line) for line in lines):
            problems.append(f"the unaltered views give {pattern}")
    return name, not problems, problems


def main():
    parser = argparse.ArgumentParser(description="Makes bad copies of the hand-off views and requires "
                                                 "scripts/check_views.py to fail on each.")
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--top-build", type=Path, default=Path("build/ola_top"))
    parser.add_argument("--tile-dir", type=Path, default=Path("build/ola_tile"))
    parser.add_argument("--signoff-tile", type=Path, default=Path("build/signoff_tile"))
    parser.add_argument("--out", type=Path, default=Path("build/handoff_check/self_test"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    top = ["--only", "pins", "--build", str(args.top_build)]
    tile_sdc = ["--only", "sdc", "--signoff", str(args.signoff_tile)]
    cases = [
        ("pin_edge", pin_edge, "ola_top", args.handoff / "ola_top", top),
        ("pin_layer", pin_layer, "ola_top", args.handoff / "ola_top", top),
        ("liberty_arc", liberty_arc, "ola_tile", args.handoff / "ola_tile", ["--only", "liberty", "--corners", "slow"]),
        ("sdc_budget", sdc_budget, "ola_tile", args.handoff / "ola_tile", tile_sdc),
        ("sdc_helper", sdc_helper, "ola_tile", args.handoff / "ola_tile", tile_sdc),
        ("sdc_period", sdc_period, "ola_tile", args.handoff / "ola_tile", tile_sdc),
        ("sdc_config", sdc_config, "ola_tile", args.handoff / "ola_tile", tile_sdc),
    ]
    failed = False
    expected = {"ola_tile": [], "ola_top": []}

    def show(name, passed, problems):
        print(f"self-test {name}: {'PASS' if passed else 'FAIL'}" + (f" ({'; '.join(problems)})" if problems else ""))
        return not passed

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(level, pool.submit(run_case, name, make, level, handoff.resolve(), options, out, args))
                   for name, make, level, handoff, options in cases]
        for level, future in futures:
            name, passed, problems, patterns = future.result()
            failed |= show(name, passed, problems)
            expected[level] += patterns
        clean = [
            ("clean_top", "ola_top", args.handoff / "ola_top", top),
            ("clean_tile", "ola_tile", args.handoff / "ola_tile",
             ["--only", "liberty,sdc", "--corners", "slow", "--signoff", str(args.signoff_tile)]),
        ]
        futures = [pool.submit(run_clean, name, level, handoff.resolve(), options, expected[level], out, args)
                   for name, level, handoff, options in clean]
        for future in futures:
            failed |= show(*future.result())
    print("VIEWS SELF-TEST FAIL" if failed else "VIEWS SELF-TEST PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
