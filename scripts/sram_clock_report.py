#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PINS = 18
CORNERS = ("slow", "fast")
CASES = ROOT / "tests" / "cases" / "sram_clock_report"


class ReportError(Exception):
    pass


def session(odb, spef, tile_dir, out, corner):
    table = out / f"sram_clocks_{corner}.tsv"
    log = out / f"sram_clocks_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, THREADS="1", DESIGN="ola_top", BUILD_DIR=str(out), CORNERS=corner,
                       STAGE_MODE="func", STAGE_DB=str(odb), STAGE_SPEF=str(spef), TILE_DIR=str(tile_dir),
                       REPORT_OUT=str(table))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                           str(ROOT / "scripts" / "sram_clock_report.tcl")],
                          env=environment, capture_output=True, text=True, timeout=1800, cwd=ROOT)
    log.write_text(done.stdout + done.stderr)
    if done.returncode or f"SRAM CLOCK REPORT {corner}" not in done.stdout or not table.is_file():
        raise ReportError(f"the {corner} session ended without its table (see {log})")
    with open(table) as stream:
        return {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")}


def number(row, key, pin):
    try:
        value = float(row[key])
    except (KeyError, ValueError):
        raise ReportError(f"{pin}: unread {key} '{row.get(key)}'")
    if value != value:
        raise ReportError(f"{pin}: no {key}")
    return value


def report(odb, spef, tile_dir, out):
    for path in (odb, spef):
        if not path.is_file():
            raise ReportError(f"missing {path}")
    out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(len(CORNERS)) as pool:
        tables = dict(zip(CORNERS, pool.map(lambda corner: session(odb, spef, tile_dir, out, corner), CORNERS)))
    pins = sorted(tables["slow"])
    if len(pins) != PINS or sorted(tables["fast"]) != pins:
        raise ReportError(f"{len(pins)} SRAM clock pins found, {PINS} expected")

    rows = []
    strays = []
    for pin in pins:
        slow, fast = tables["slow"][pin], tables["fast"][pin]
        if slow["own_gate"] != "1" or fast["own_gate"] != "1":
            strays.append(f"{pin} is driven by {slow['driver']} ({slow['master']}, {slow['sinks']} sinks), "
                          f"not by its own gate")
            continue
        arrival_fast = number(fast, "arrival_ps", pin)
        rows.append([pin, slow["driver"], slow["master"],
                     number(slow, "arrival_ps", pin), number(slow, "slew_ps", pin),
                     arrival_fast, number(fast, "slew_ps", pin),
                     number(fast, "mean_ps", pin) - arrival_fast,
                     number(slow, "enable_setup_ps", pin), number(fast, "enable_hold_ps", pin)])
    if strays:
        raise ReportError("; ".join(strays))

    header = ["pin", "driver", "master", "arrival_ss_ps", "slew_ss_ps", "arrival_ff_ps", "slew_ff_ps",
              "lead_ff_ps", "enable_setup_ss_ps", "enable_hold_ff_ps"]
    with open(out / "sram_clocks.tsv", "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row[:3] + [f"{value:.1f}" for value in row[3:]]) + "\n")
    print(f"{'pin':32} {'arr SS':>7} {'slew SS':>7} {'arr FF':>7} {'slew FF':>7} {'lead FF':>7} "
          f"{'ENA su':>7} {'ENA hd':>7}  driver")
    for row in rows:
        print(f"{row[0]:32} " + " ".join(f"{value:7.1f}" for value in row[3:]) + f"  {row[1]} ({row[2]})")
    return rows


# SELF-TEST
# The kernel RAM's pin moved past its gate must fail the report.
def self_test(odb, spef, tile_dir, out):
    bad = out / "self_test" / "moved_pin.odb"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.unlink(missing_ok=True)
    environment = dict(os.environ, GOOD_ODB=str(odb), BAD_ODB=str(bad))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / "move_pin.tcl")],
                          env=environment, capture_output=True, text=True, timeout=900)
    (bad.parent / "move_pin.log").write_text(done.stdout + done.stderr)
    if done.returncode or not bad.is_file():
        raise ReportError(f"the self-test could not write {bad}")
    try:
        report(bad, spef, tile_dir, bad.parent)
    except ReportError as error:
        if "u_kernel.u_macro/clk is driven by" in str(error) and "not by its own gate" in str(error):
            print(f"sram clock self-test: moved pin fails: {error}")
            return
        raise ReportError(f"self-test: the moved pin failed with another message: {error}")
    raise ReportError("self-test: the database with a moved pin passed")


def main():
    parser = argparse.ArgumentParser(description="Every SRAM clock pin of ola_top with its driver, arrival and slew "
                                                 "at SS and FF, and its gate's enable slack.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "ola_top" / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=ROOT / "build" / "ola_top" / "6_final.spef")
    parser.add_argument("--tile-dir", type=Path, default=ROOT / "build" / "ola_tile")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sram_clock_report")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    try:
        rows = report(options.odb, options.spef, options.tile_dir, options.out)
        if options.self_test:
            self_test(options.odb, options.spef, options.tile_dir, options.out)
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"sram clock report: {error}")
        print("SRAM CLOCK REPORT FAIL")
        return 1
    print(f"SRAM CLOCK REPORT PASS: {len(rows)} pins, each on its own gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
