#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["sim/fakeram_32x46.sv", "sim/fakeram7_256x256.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv",
          "sim/ICGx1_ASAP7_75t_L.v", "sim/ICGx4_ASAP7_75t_L.v"]
MONITOR = ["sim/sram_clock_probe.sv", "sim/sram_clock_bench.sv"]
MONITOR_TOP = "sram_clock_bench"
BENCH_TOP = "ola_tb"
WORKLOAD = "+test=workload"
BUILD_SECONDS = 1800
RUN_SECONDS = 600

# The C++ is compiled without optimization: the build then takes about 40 s instead of about 4 minutes
# at Verilator's -Os, and the workload runs in about 30 s instead of 3 s.
OPTIMIZATION = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

PINS = [("u_kernel.u_macro.clk", "kernel_ce"), ("u_window.u_macro.clk", "window_ce")]
PINS += [(f"u_line{bank}.u_macro.clk", "line_ce") for bank in range(8)]
for group in range(4):
    PINS += [(f"u_overlap_bank{group}.u_macro.rclk", f"overlap_ren[{group}]"),
             (f"u_overlap_bank{group}.u_macro.wclk", f"overlap_wen[{group}]")]

# Each bad case edits one file with the sed script of its name in tests/cases/sram_clock.
CASES = [
    ("enable_high", "rtl/ola_sram_overlap.sv",
     r"u_overlap_bank0\.u_macro\.wclk pulsed on \d+ edges without overlap_wen\[0\]"),
    ("enable_low", "rtl/ola_sram_window.sv",
     r"u_window\.u_macro\.clk gave no pulse on \d+ edges with window_ce set"),
    ("missing_pin", "sim/sram_clock_bench.sv",
     r"u_line5\.u_macro\.clk is missing from the monitor's table"),
]

COUNTS = ["clk_edges", "pin_edges", "missing", "extra", "unknown", "doubled", "off_edge", "disagree",
          "first_missing", "first_extra", "first_unknown"]
PIN_LINE = re.compile(r"^SRAM CLOCK PIN (\S+) (.*)$")
FIELD = re.compile(r"(\w+)=(\S+)")
BENCH_CYCLES = re.compile(r"^(\d+) clk cycles, ")


class CheckError(Exception):
    pass


def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def run_tool(command, log, timeout):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_bytes((expired.stdout or b"") + (expired.stderr or b""))
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {shown(log)}")
    log.write_text(done.stdout + done.stderr)
    return done


# SOURCES
def read_design():
    listing = ROOT / "design.json"
    if not listing.is_file():
        raise CheckError(f"missing {listing}")
    design = json.loads(listing.read_text())
    bench = design["bench"]
    if bench["top"] != BENCH_TOP:
        raise CheckError(f"design.json names bench top {bench['top']}, the monitor instantiates {BENCH_TOP}")
    if WORKLOAD not in bench["plusargs"]:
        raise CheckError(f"design.json has no bench run {WORKLOAD}")
    files = [*design["files"], *MODELS, *bench["files"], *MONITOR]
    for name in files:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing {name}")
    plusargs = [WORKLOAD, f"+period_ns={design['clocks'][0]['period_ns']}"]
    return [ROOT / name for name in files], plusargs


# BUILD AND RUN
# The bench is built with Verilator, as sign-off builds it, since Icarus can't parse it. Verilator is
# two-state, so an unknown strobe reads here as 0 or 1 and is judged as that value.
def build(files, out, jobs):
    if not shutil.which("verilator"):
        raise CheckError("verilator is not on PATH")
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / MONITOR_TOP
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs), "--top-module", MONITOR_TOP,
               "--Mdir", str(out / "obj"), "-o", MONITOR_TOP, "-MAKEFLAGS", OPTIMIZATION, *map(str, files)]
    done = run_tool(command, out / "build.log", BUILD_SECONDS)
    if done.returncode or not binary.is_file():
        raise CheckError(f"verilator did not build the bench, see {shown(out / 'build.log')}")
    return binary


def simulate(binary, out, plusargs):
    log = out / "workload.log"
    log.unlink(missing_ok=True)
    done = run_tool([str(binary), *plusargs], log, RUN_SECONDS)
    return done.returncode, done.stdout + done.stderr


# JUDGEMENT
def judge(returncode, text):
    problems = []
    lines = text.splitlines()

    if returncode:
        problems.append(f"the simulation exited with code {returncode}")
    if not any(line.startswith("test workload,") for line in lines):
        problems.append("the run is not the bench's workload test")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        problems.append(f"the bench failed ({failures[0]})")
    elif "BENCH PASS" not in lines:
        problems.append("the run ended without the bench's BENCH PASS")
    bench_cycles = [int(match.group(1)) for match in map(BENCH_CYCLES.match, lines) if match]

    rows = {}
    for line in lines:
        match = PIN_LINE.match(line)
        if not match:
            continue
        pin = match.group(1)
        fields = dict(FIELD.findall(match.group(2)))
        if pin in rows:
            problems.append(f"{pin} is reported twice")
        rows[pin] = fields
    if not rows:
        problems.append("the monitor printed no table")
        return problems, []

    known = {pin for pin, _ in PINS}
    for pin in rows:
        if pin not in known:
            problems.append(f"the monitor reports {pin}, which is not a macro clock pin of the check")

    table = []
    clk_counts = set()
    for pin, strobe in PINS:
        if pin not in rows:
            problems.append(f"{pin} is missing from the monitor's table")
            continue
        fields = rows[pin]
        absent = [key for key in ["strobe", *COUNTS] if key not in fields]
        if absent:
            problems.append(f"{pin}: the monitor's line lacks {', '.join(absent)}")
            continue
        count = {key: int(fields[key]) for key in COUNTS}
        table.append((pin, strobe, count["pin_edges"], count["clk_edges"]))
        clk_counts.add(count["clk_edges"])

        if fields["strobe"] != strobe:
            problems.append(f"{pin} is judged against {fields['strobe']}, not {strobe}")
        if count["clk_edges"] == 0:
            problems.append(f"{pin} saw no clk edge")
        if count["pin_edges"] == 0:
            problems.append(f"{pin} never pulsed")
        if count["extra"]:
            problems.append(f"{pin} pulsed on {count['extra']} edges without {strobe} "
                            f"(first at clk edge {count['first_extra']})")
        if count["missing"]:
            problems.append(f"{pin} gave no pulse on {count['missing']} edges with {strobe} set "
                            f"(first at clk edge {count['first_missing']})")
        if count["unknown"]:
            problems.append(f"{pin} saw an unknown strobe or pulse {count['unknown']} times "
                            f"(first at clk edge {count['first_unknown']})")
        if count["doubled"]:
            problems.append(f"{pin} pulsed more than once on {count['doubled']} edges")
        if count["off_edge"]:
            problems.append(f"{pin} rose {count['off_edge']} times while clk was low")
        if count["disagree"]:
            problems.append(f"{pin}: the wrapper's strobe, {strobe} and the macro's enable differ on "
                            f"{count['disagree']} edges")

    # The last edge before $finish can fall on either side of the bench's own count.
    if len(clk_counts) > 1:
        problems.append(f"the pins counted different numbers of clk edges ({sorted(clk_counts)})")
    if bench_cycles and clk_counts and abs(max(clk_counts) - bench_cycles[-1]) > 1:
        problems.append(f"the monitor counted {max(clk_counts)} clk edges, the bench {bench_cycles[-1]}")
    return problems, table


def write_table(table, path):
    lines = ["pin\tstrobe\trising_edges\tclk_edges\ttoggle_rate"]
    for pin, strobe, pulses, edges in table:
        rate = pulses / edges if edges else 0.0
        lines.append(f"{pin}\t{strobe}\t{pulses}\t{edges}\t{rate:.4f}")
    path.write_text("\n".join(lines) + "\n")


def check(files, plusargs, out, jobs):
    start = time.monotonic()
    try:
        binary = build(files, out, jobs)
        built = time.monotonic()
        returncode, text = simulate(binary, out, plusargs)
    except CheckError as error:
        return [str(error)], []
    ran = time.monotonic()
    print(f"sram clocks: {shown(out)} built in {built - start:.0f} s, workload ran in {ran - built:.0f} s")
    problems, table = judge(returncode, text)
    if table:
        write_table(table, out / "sram_clock_rates.tsv")
    return problems, table


# SELF-TEST
def self_test(files, plusargs, out, jobs):
    problems = []
    for name, target, expected in CASES:
        script = ROOT / "tests" / "cases" / "sram_clock" / f"{name}.sed"
        case_out = out / "self_test" / name
        case_out.mkdir(parents=True, exist_ok=True)
        if not script.is_file():
            problems.append(f"self-test {name}: missing {shown(script)}")
            continue
        done = subprocess.run(["sed", "-f", str(script), str(ROOT / target)], capture_output=True, text=True)
        if done.returncode:
            problems.append(f"self-test {name}: sed could not apply {shown(script)} to {target}")
            continue
        if done.stdout == (ROOT / target).read_text():
            problems.append(f"self-test {name}: {shown(script)} changed nothing in {target}")
            continue
        copy = case_out / Path(target).name
        copy.write_text(done.stdout)

        case_files = [copy if path == ROOT / target else path for path in files]
        found, _ = check(case_files, plusargs, case_out, jobs)
        matches = [problem for problem in found if re.search(expected, problem)]
        if matches:
            print(f"self-test {name}: failed as it must: {matches[0]}")
            for problem in found:
                if problem != matches[0]:
                    print(f"self-test {name}: also: {problem}")
        else:
            seen = "; ".join(found) or "it passed"
            problems.append(f"self-test {name}: no failure matching '{expected}' ({seen})")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Counts the pulses of every SRAM clock pin of ola_top over the bench's workload and "
                    "judges each against its macro's access strobe.")
    parser.add_argument("--self-test", action="store_true",
                        help="also run the bad cases of tests/cases/sram_clock, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sram_clock_check")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the Verilator build")
    options = parser.parse_args()
    out = Path(os.path.abspath(options.out))

    try:
        files, plusargs = read_design()
    except CheckError as error:
        print(f"SRAM CLOCKS FAIL: {error}")
        return 1

    problems, table = check(files, plusargs, out, options.jobs)
    if options.self_test:
        problems += self_test(files, plusargs, out, options.jobs)

    if problems:
        print(f"SRAM CLOCKS FAIL: {'; '.join(problems)}")
        return 1
    edges = table[0][3]
    pulses = sum(row[2] for row in table)
    ungated = edges * len(table)
    print(f"SRAM CLOCKS PASS: {len(table)} macro clock pins over {edges} clk edges of the workload, "
          f"{pulses} pulses against {ungated} ungated ({100.0 * pulses / ungated:.1f}%), bench passed, "
          f"table in {shown(out / 'sram_clock_rates.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
