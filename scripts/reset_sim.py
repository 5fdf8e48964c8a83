#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["fakeram_32x46.sv", "fakeram7_256x256.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv", "ICGx1_ASAP7_75t_L.v",
          "ICGx4_ASAP7_75t_L.v"]


class ResetError(Exception):
    pass


# The design's files come from design.json in the sources folder, which names them from the
# project's root: the checkout's own, or an ECO's patched copy under its build folder.
def build(sources, out):
    listing = sources / "design.json"
    if not listing.is_file():
        raise ResetError(f"missing {listing}")
    design = json.loads(listing.read_text())
    files = [ROOT / name for name in design["files"]]
    models = [sources / "sim" / name for name in MODELS]
    bench = sources / "tb" / "ola_reset_tb.sv"
    for path in files + models + [bench]:
        if not path.is_file():
            raise ResetError(f"missing {path}")
    out.mkdir(parents=True, exist_ok=True)
    program = out / "reset.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "ola_reset_tb", "-o", str(program),
               *map(str, files + models + [bench])]
    done = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        raise ResetError(f"iverilog did not build the bench, see {out / 'build.log'}")
    print(f"reset: {len(files)} design files from {listing}, models and bench from {sources}")
    return program


def run(program, out, name, plusargs):
    done = subprocess.run(["vvp", "-n", str(program), *plusargs], capture_output=True, text=True, timeout=600)
    text = done.stdout + done.stderr
    (out / f"{name}.log").write_text(text)
    lines = [line for line in text.splitlines() if line.startswith("RESET ")]
    return lines[-1] if lines else "RESET FAIL: no verdict line"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ola_top in Icarus Verilog.")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that a run without reset and a sources folder without design.json fail")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder with design.json, sim/ and tb/ (default: the checkout)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_sim")
    options = parser.parse_args()

    try:
        program = build(options.sources, options.out)
    except ResetError as error:
        print(f"RESET FAIL: {error}")
        return 1
    verdict = run(program, options.out, "reset", [])
    print(verdict)
    failed = not verdict.startswith("RESET PASS")
    if options.self_test:
        bad = run(program, options.out, "no_reset", ["+skip_reset"])
        print(f"self-test without reset: {bad}")
        if not bad.startswith("RESET FAIL"):
            print("RESET FAIL: the check passed a run without reset")
            failed = True
        with tempfile.TemporaryDirectory() as folder:
            try:
                build(Path(folder), options.out / "no_sources")
                print("RESET FAIL: the check built from a sources folder without design.json")
                failed = True
            except ResetError as error:
                print(f"self-test without sources: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
