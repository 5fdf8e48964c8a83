#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_PS = 2.0
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
LINE = re.compile(r"^(setup|hold)_(func|shift)_(slow|fast) (-?\d+(?:\.\d+)?)$")


class StageError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_stage(path):
    if not path.is_file():
        raise StageError(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if not match:
            raise StageError(f"{path}: unread line '{line}'")
        kind, mode, corner, value = match.groups()
        figures[(kind, mode, corner)] = float(value)
    wanted = {(kind, mode, corner) for kind in ("setup", "hold") for mode in MODES for corner in CORNERS}
    missing = sorted(wanted - set(figures))
    if missing:
        raise StageError(f"{path}: no figure for {', '.join('_'.join(key) for key in missing)}")
    return figures


# Each stage figure against sign-off's on the same database, in ps.
def compare(level, database, stage_file, report_file):
    if not report_file.is_file():
        raise StageError(f"missing {report_file}")
    if not database.is_file():
        raise StageError(f"missing {database}")
    report = json.loads(report_file.read_text())
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith("6_final.odb")}
    if len(judged) != 1:
        raise StageError(f"{report_file}: names no single final database")
    if list(judged.values())[0] != digest(database):
        raise StageError(f"{report_file} judged another database than {database}")
    stage = read_stage(stage_file)
    lines = []
    misses = 0
    for (kind, mode, corner), value in sorted(stage.items()):
        name = f"{kind}_slack_{mode}_{CORNERS[corner]}_ns"
        if name not in report.get("figures", {}):
            raise StageError(f"{report_file}: no figure {name}")
        signoff = 1000.0 * report["figures"][name]
        off = value - signoff
        verdict = "ok" if abs(off) <= TOLERANCE_PS else "MISS"
        misses += verdict == "MISS"
        lines.append(f"{level} {kind} {mode} {corner}: stage {value:.1f} ps, sign-off {signoff:.1f} ps, "
                     f"{off:+.1f} ps {verdict}")
    return lines, misses


def check(levels):
    failed = False
    for level, database, stage_file, report_file in levels:
        try:
            lines, misses = compare(level, database, stage_file, report_file)
        except StageError as error:
            print(f"stage timing: {error}")
            failed = True
            continue
        print("\n".join(lines))
        if misses:
            print(f"stage timing: {level} has {misses} figures more than {TOLERANCE_PS} ps from sign-off")
            failed = True
    return not failed


# SELF-TEST
# A good set of inputs must pass, and each bad one must fail with its own message.
def self_test():
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        database = work / "6_final.odb"
        database.write_bytes(b"database")
        figures = {}
        text = []
        for kind in ("setup", "hold"):
            for mode in MODES:
                for corner, name in CORNERS.items():
                    value = 40.0 + len(figures)
                    figures[f"{kind}_slack_{mode}_{name}_ns"] = (value + 1.5) / 1000.0
                    text.append(f"{kind}_{mode}_{corner} {value:.1f}")
        report = {"inputs": {"build/ola_tile/6_final.odb": digest(database)}, "figures": figures}

        def case(name, expected, stage_text=None, report_data=None):
            stage_file = work / f"{name}.txt"
            report_file = work / f"{name}.json"
            stage_file.write_text("\n".join(stage_text if stage_text is not None else text) + "\n")
            report_file.write_text(json.dumps(report_data if report_data is not None else report))
            try:
                lines, misses = compare("ola_tile", database, stage_file, report_file)
                message = f"{misses} figures off" if misses else ""
            except StageError as error:
                message = str(error)
            if (expected is None and message) or (expected is not None and expected not in message):
                raise StageError(f"self-test case '{name}' gave '{message or 'pass'}', expected "
                                 f"'{expected or 'pass'}'")
            print(f"stage timing self-test: {name}: {message or 'pass'}")

        case("good", None)
        case("figure 2.6 ps off", "1 figures off",
             stage_text=[line.replace("setup_func_slow 40.0", "setup_func_slow 38.9") for line in text])
        case("figure missing", "no figure for hold_shift_fast",
             stage_text=[line for line in text if not line.startswith("hold_shift_fast")])
        case("unread line", "unread line", stage_text=text + ["setup_func_slow n/a"])
        case("another database", "judged another database",
             report_data={**report, "inputs": {"build/ola_tile/6_final.odb": "0" * 64}})
        case("sign-off figure missing", "no figure setup_slack_func_SS_ns",
             report_data={**report, "figures": {k: v for k, v in figures.items() if k != "setup_slack_func_SS_ns"}})
    print("stage timing self-test: pass")


def main():
    parser = argparse.ArgumentParser(description="Stage timing of the final databases against sign-off's.")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--level", nargs=4, action="append", default=[],
                        metavar=("NAME", "DATABASE", "STAGE_FIGURES", "REPORT"))
    options = parser.parse_args()
    try:
        if options.self_test:
            self_test()
    except StageError as error:
        print(f"stage timing: {error}")
        print("STAGE TIMING FAIL")
        return 1
    if not options.level:
        if options.self_test:
            return 0
        print("stage timing: no level given")
        print("STAGE TIMING FAIL")
        return 1
    levels = [(name, Path(database), Path(stage), Path(report)) for name, database, stage, report in options.level]
    if check(levels):
        print("STAGE TIMING PASS")
        return 0
    print("STAGE TIMING FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
