#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["fakeram_32x46.sv", "fakeram7_256x256.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv", "ICGx1_ASAP7_75t_L.v"]


def build(out):
    design = json.loads((ROOT / "design.json").read_text())
    models = [ROOT / "sim" / name for name in MODELS]
    for path in models:
        if not path.is_file():
            sys.exit(f"RESET FAIL: missing model {path}")
    sources = [ROOT / name for name in design["files"]] + models + [ROOT / "tb" / "ola_reset_tb.sv"]
    out.mkdir(parents=True, exist_ok=True)
    program = out / "reset.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "ola_reset_tb", "-o", str(program), *map(str, sources)]
    done = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        sys.exit(f"RESET FAIL: iverilog did not build the bench, see {out / 'build.log'}")
    return program


def run(program, out, name, plusargs):
    done = subprocess.run(["vvp", "-n", str(program), *plusargs], capture_output=True, text=True, timeout=600)
    text = done.stdout + done.stderr
    (out / f"{name}.log").write_text(text)
    lines = [line for line in text.splitlines() if line.startswith("RESET ")]
    return lines[-1] if lines else "RESET FAIL: no verdict line"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ola_top in Icarus Verilog.")
    parser.add_argument("--self-test", action="store_true", help="also check that a run without reset fails")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_sim")
    options = parser.parse_args()

    program = build(options.out)
    verdict = run(program, options.out, "reset", [])
    print(verdict)
    failed = not verdict.startswith("RESET PASS")
    if options.self_test:
        bad = run(program, options.out, "no_reset", ["+skip_reset"])
        print(f"self-test without reset: {bad}")
        if not bad.startswith("RESET FAIL"):
            print("RESET FAIL: the check passed a run without reset")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
