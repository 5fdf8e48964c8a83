#!/usr/bin/env python3
"""Power tables of runs/power.rst, section Release 1.2: the SRAM clock pins and the split by part.

Reads the toggle rates of `make sram-clock-check` (sram_clock_rates.tsv), and for each of two
sign-off runs of the top (release 1.1 and release 1.2) the `power` check's report.json and its
power/instances.tsv, the tile's report.json, and the locked limits' [power.macro_mw]. Writes two RST
list tables to standard output. Any missing file, row or figure is an error.

The macros' internal power is what their views charge on their clock pins. An overlap bank's is
split between its two pins by their pulses in 1.2, and in halves in 1.1, where both pins pulse on
every edge.
"""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

MACROS = ["u_kernel", "u_window"] + [f"u_line{bank}" for bank in range(8)] + \
    [f"u_overlap_bank{bank}" for bank in range(4)]
TILES = 8


class TableError(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_json(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    with open(path) as stream:
        return json.load(stream)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise TableError(f"{path}: no figure {name}")
    return float(value)


def macro_rows(rows, path):
    found = {}
    for row in rows:
        name = row["instance"]
        if name.endswith(".u_macro") and name[:-len(".u_macro")] in MACROS:
            found[name[:-len(".u_macro")]] = row
    missing = [macro for macro in MACROS if macro not in found]
    if missing:
        raise TableError(f"{path}: no row for {', '.join(missing)}")
    return found


def pin_table(rates_path, before, after):
    rates = {row["pin"]: row for row in read_tsv(rates_path)}
    rows = []
    for macro in MACROS:
        pins = ["rclk", "wclk"] if macro.startswith("u_overlap") else ["clk"]
        names = [f"{macro}.u_macro.{pin}" for pin in pins]
        for name in names:
            if name not in rates:
                raise TableError(f"{rates_path}: no row for {name}")
        pulses = {name: int(rates[name]["rising_edges"]) for name in names}
        total = sum(pulses.values())
        for name in names:
            share = pulses[name] / total if total else 0.0
            internal_before = 1000.0 * float(before[macro]["internal_w"]) / len(names)
            internal_after = 1000.0 * float(after[macro]["internal_w"]) * share
            rows.append([f"``{name.replace('.u_macro.', '.u_macro/')}``", f"``{rates[name]['strobe']}``",
                         "1.000", f"{float(rates[name]['toggle_rate']):.3f}",
                         f"{internal_before:.2f}", f"{internal_after:.2f}"])
    sums = [sum(float(row[4]) for row in rows), sum(float(row[5]) for row in rows)]
    rows.append(["total", "", "", "", f"{sums[0]:.2f}", f"{sums[1]:.2f}"])
    header = ["Clock pin", "Strobe", "Toggle rate 1.1", "Toggle rate 1.2", "Internal power 1.1 (mW)",
              "Internal power 1.2 (mW)"]
    return [header] + rows


def parts(top_dir, tile_report_path, fixed_by_master):
    report_path = top_dir / "report.json"
    report = read_json(report_path)
    tile = figure(read_json(tile_report_path), "power_mw", tile_report_path)
    rows_path = top_dir / "power" / "instances.tsv"
    macros = macro_rows(read_tsv(rows_path), rows_path)
    views = sum(1000.0 * float(row["total_w"]) for row in macros.values())
    leakage = sum(1000.0 * float(row["leakage_w"]) for row in macros.values())
    unknown = sorted({row["cell"] for row in macros.values()} - set(fixed_by_master))
    if unknown:
        raise TableError(f"{rows_path}: no fixed figure for {', '.join(unknown)}")
    fixed_mw = sum(float(fixed_by_master[row["cell"]]) for row in macros.values())
    part = {
        "views": views,
        "leakage": leakage,
        "fixed": fixed_mw,
        "tiles": TILES * tile,
        "tile": tile,
        "clock": figure(report, "clock_power_mw", report_path),
        "registers": figure(report, "sequential_power_mw", report_path),
        "logic": figure(report, "combinational_power_mw", report_path),
        "macro": figure(report, "macro_power_mw", report_path),
        "total": figure(report, "power_mw", report_path),
    }
    # The check's macro figure is the SRAMs' views, their fixed figures and the tiles; a split that
    # does not close is an error, not a table.
    if abs(part["views"] + part["fixed"] + part["tiles"] - part["macro"]) > 0.05:
        raise TableError(f"{report_path}: macro_power_mw {part['macro']:.2f} is not SRAM views "
                         f"{part['views']:.2f} + fixed {part['fixed']:.2f} + tiles {part['tiles']:.2f}")
    return part, macros


def part_table(before, after):
    lines = [
        ("SRAMs, from their views", "views"),
        ("of which SRAM leakage", "leakage"),
        ("SRAMs, fixed figures", "fixed"),
        (f"tiles ({TILES} copies of the tile's own figure)", "tiles"),
        ("clock network of the top", "clock"),
        ("registers of the top", "registers"),
        ("combinational cells of the top", "logic"),
        ("total (``power_mw``)", "total"),
    ]
    rows = [["Part", "Release 1.1 (mW)", "Release 1.2 (mW)", "Change (mW)"]]
    for label, key in lines:
        rows.append([label, f"{before[key]:.2f}", f"{after[key]:.2f}", f"{after[key] - before[key]:+.2f}"])
    return rows


def rst(rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        out.append("   * - " + row[0])
        out.extend("     - " + cell for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rates", type=Path, required=True, help="sram_clock_rates.tsv of make sram-clock-check")
    parser.add_argument("--before", type=Path, required=True, help="release 1.1's top sign-off folder")
    parser.add_argument("--before-tile", type=Path, required=True, help="release 1.1's tile report.json")
    parser.add_argument("--after", type=Path, required=True, help="release 1.2's top sign-off folder")
    parser.add_argument("--after-tile", type=Path, required=True, help="release 1.2's tile report.json")
    parser.add_argument("--limits", type=Path, default=Path("signoff/ola_top.limits.toml"))
    options = parser.parse_args()
    try:
        with open(options.limits, "rb") as stream:
            fixed_by_master = tomllib.load(stream)["power"]["macro_mw"]
        before, before_macros = parts(options.before, options.before_tile, fixed_by_master)
        after, after_macros = parts(options.after, options.after_tile, fixed_by_master)
        pins = pin_table(options.rates, before_macros, after_macros)
    except (TableError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power table: {error}", file=sys.stderr)
        return 1
    print(rst(pins))
    print()
    print(rst(part_table(before, after)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
