#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CENSUS_TCL = ROOT / "scripts" / "cell_census.tcl"
CENSUS_SECONDS = 1800
CENSUS_KEYS = ("die", "core", "masters", "macros", "blockages", "clock_gates", "flops", "gated_flops", "keepout")

# TARGETS
SLVT_SHARE_PCT = 32.0
IR_DROP_PCT = 3.0
TILE_UTILIZATION_PCT = 58.0
CHANNEL_UM = 12.0
KEEPOUT_UM = 30.0
KEEPOUT_TOP_LAYER = "M7"
TILE_MASTER = "ola_tile"

# The tile's height is set by the top, and its core width moves in steps of 2.16 um (36.72 um is
# 17 of them). The width nearest to 58% can miss it by half a step, which is the tolerance
# (1.7 points at 36.72 um).
WIDTH_STEP_UM = 2.16

SLVT_LIMIT = "at most %g%% of cells (fill, decap and tap cells aside)" % SLVT_SHARE_PCT
IR_LIMIT = "top + tile at most %g%%" % IR_DROP_PCT
CHANNEL_LIMIT = "at most %g um" % CHANNEL_UM
KEEPOUT_LIMIT = "no cell, pin or wire up to %s in the %g x %g um northeast corner" % (
    KEEPOUT_TOP_LAYER, KEEPOUT_UM, KEEPOUT_UM)
GATING_LIMIT = "ICG cells present, each test enable on scan_en"
NO_LIMIT = "none, the requirements set no figure here"

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


class Unmeasured(Exception):
    pass


@dataclass
class Result:
    name: str
    limit: str
    measured: str
    verdict: str
    sources: list

    def line(self):
        return "\t".join([self.name, self.limit, self.measured, self.verdict, " ".join(self.sources)])


def unmeasured(name, limit, error, sources):
    return Result(name, limit, "not measured: %s" % error, "FAIL", sources)


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# CENSUS
# A database is read by openroad into a census. A .json path is taken as a census already made,
# which is how the self-test feeds its cases through the same judging.
def read_census(path):
    try:
        facts = json.loads(Path(path).read_text())
    except ValueError as error:
        raise Unmeasured("%s is not a census: %s" % (relative(path), error))
    missing = [key for key in CENSUS_KEYS if key not in facts]
    if missing:
        raise Unmeasured("%s has no %s" % (relative(path), ", ".join(missing)))
    return facts


def census(path, out, keepout=False):
    path = Path(path)
    if not path.exists():
        raise Unmeasured("%s does not exist" % relative(path))
    if path.suffix == ".json":
        return read_census(path)
    name = "%s_%s" % (path.parent.name, path.stem)
    facts = out / (name + ".json")
    log = out / (name + ".log")
    facts.unlink(missing_ok=True)
    env = dict(os.environ, CENSUS_ODB=str(path), CENSUS_JSON=str(facts))
    if keepout:
        env["CENSUS_KEEPOUT"] = "%g %s" % (KEEPOUT_UM, KEEPOUT_TOP_LAYER)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(CENSUS_TCL)]
    try:
        done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=CENSUS_SECONDS)
    except FileNotFoundError:
        raise Unmeasured("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise Unmeasured("openroad ran past %d s on %s" % (CENSUS_SECONDS, relative(path)))
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not facts.exists():
        raise Unmeasured("openroad failed on %s, see %s" % (relative(path), relative(log)))
    return read_census(facts)


# Cells are the standard-cell instances but fill, decap, tap and endcap cells, so ties, buffers,
# clock buffers and clock gates count.
def cell_counts(facts):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, master in facts["masters"].items():
        if master["macro"] or master["type"] in ("CORE_SPACER", "CORE_WELLTAP") or master["type"].startswith("ENDCAP") \
                or FILL.match(name) or TAP.match(name):
            continue
        match = FLAVOUR.search(name)
        if not match:
            raise Unmeasured("cell %s has no threshold flavour" % name)
        counts[FLAVOURS[match.group(1)]] += master["count"]
    return counts


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Utilization is the area of standard cells with taps, fill and decap aside, over the core less
# macros with their halos and hard placement blockages.
def utilization(facts):
    core = facts["core"]
    taken = []
    for macro in facts["macros"]:
        box, halo = macro["box"], macro["halo"]
        taken.append([box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]])
    taken += [blockage["box"] for blockage in facts["blockages"]
              if not blockage["soft"] and not blockage["max_density"]]
    clipped = [[max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
               for box in taken]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)
    if free <= 0:
        raise Unmeasured("no free core area")
    cells = sum(master["area"] * master["count"] for name, master in facts["masters"].items()
                if not master["macro"] and master["type"] != "CORE_SPACER" and not FILL.match(name))
    return 100.0 * cells / free, cells, free


# SIGN-OFF REPORTS
def rail_drops(report):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unmeasured("no ir check")
    # A failing check on the pending list reads "open", and its figures stand.
    if check.get("status") not in ("pass", "fail", "open"):
        raise Unmeasured("the ir check did not run (%s)" % check.get("status"))
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise Unmeasured("unread ir item %s: %s" % (item["name"], item.get("text")))
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unmeasured("the ir check gives no drop per rail")
    return drops


# A figure counts only from a run on the database being judged.
def read_report(folder, odb):
    path = Path(folder)
    if path.is_dir():
        path = path / "report.json"
    if not path.exists():
        raise Unmeasured("%s does not exist" % relative(path))
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Unmeasured("%s is not JSON: %s" % (relative(path), error))
    if not Path(odb).exists():
        raise Unmeasured("%s does not exist" % relative(odb))
    if digest(odb) not in report.get("inputs", {}).values():
        raise Unmeasured("%s was not made on %s" % (relative(path), relative(odb)))
    try:
        return rail_drops(report), relative(path)
    except Unmeasured as error:
        raise Unmeasured("%s: %s" % (relative(path), error))


# JUDGING
def slvt_result(name, counts, sources):
    total = sum(counts.values())
    if total == 0:
        return unmeasured(name, SLVT_LIMIT, "no cells", sources)
    share = 100.0 * counts["SLVT"] / total
    measured = "%.2f%% (LVT %d, SLVT %d, RVT %d of %d cells)" % (
        share, counts["LVT"], counts["SLVT"], counts["RVT"], total)
    return Result(name, SLVT_LIMIT, measured, "PASS" if share <= SLVT_SHARE_PCT else "FAIL", sources)


def slvt_results(args, censuses):
    results = []
    counts = {}
    for level in ("tile", "top"):
        name = "SLVT share, %s" % level
        sources = [relative(getattr(args, level + "_final"))]
        try:
            facts = censuses[level + "_final"]
            if isinstance(facts, Unmeasured):
                raise facts
            counts[level] = cell_counts(facts)
            results.append(slvt_result(name, counts[level], sources))
        except Unmeasured as error:
            results.append(unmeasured(name, SLVT_LIMIT, error, sources))

    # whole block, each tile copy counted
    sources = [relative(args.top_final), relative(args.tile_final)]
    if len(counts) < 2:
        return results + [unmeasured("SLVT share, top with tiles", SLVT_LIMIT, "a level is missing", sources)]
    copies = censuses["top_final"]["masters"].get(TILE_MASTER, {}).get("count", 0)
    if not copies:
        return results + [unmeasured("SLVT share, top with tiles", SLVT_LIMIT, "the top holds no %s" % TILE_MASTER,
                                     sources)]
    whole = {flavour: counts["top"][flavour] + copies * counts["tile"][flavour] for flavour in counts["top"]}
    return results + [slvt_result("SLVT share, top with %d tiles" % copies, whole, sources)]


def utilization_results(args, censuses):
    results = []
    for level in ("tile", "top"):
        for stage, label in (("placed", "placed"), ("final", "routed")):
            key = "%s_%s" % (level, stage)
            name = "utilization, %s %s" % (level, label)
            judged = key == "tile_placed"
            limit = "%g%% +- half a %g um width step" % (TILE_UTILIZATION_PCT, WIDTH_STEP_UM) if judged else NO_LIMIT
            sources = [relative(getattr(args, key))]
            try:
                facts = censuses[key]
                if isinstance(facts, Unmeasured):
                    raise facts
                percent, cells, free = utilization(facts)
            except Unmeasured as error:
                results.append(unmeasured(name, limit, error, sources))
                continue
            measured = "%.2f%% (%.1f um2 of cells and taps in %.1f um2 of free core)" % (percent, cells, free)
            verdict = "REPORT"
            if judged:
                tolerance = TILE_UTILIZATION_PCT * WIDTH_STEP_UM / 2 / (facts["core"][2] - facts["core"][0])
                limit = "%g%% +- %.2f (half a %g um width step)" % (TILE_UTILIZATION_PCT, tolerance, WIDTH_STEP_UM)
                verdict = "PASS" if abs(percent - TILE_UTILIZATION_PCT) <= tolerance else "FAIL"
            results.append(Result(name, limit, measured, verdict, sources))
    return results


def ir_results(args):
    drops = {}
    sources = []
    missing = []
    for level in ("tile", "top"):
        try:
            drops[level], source = read_report(getattr(args, level + "_signoff"), getattr(args, level + "_final"))
            sources.append(source)
        except Unmeasured as error:
            missing.append(str(error))
    if missing:
        return [unmeasured("static IR drop", IR_LIMIT, "; ".join(missing),
                           [relative(args.tile_signoff), relative(args.top_signoff)])]
    results = []
    for rail in sorted(set(drops["tile"]) | set(drops["top"])):
        name = "static IR drop %s" % rail
        absent = [level for level in ("tile", "top") if rail not in drops[level]]
        if absent:
            results.append(unmeasured(name, IR_LIMIT, "no %s figure at the %s" % (rail, absent[0]), sources))
            continue
        total = drops["top"][rail] + drops["tile"][rail]
        measured = "%.3f%% (top %.3f%%, tile %.3f%%)" % (total, drops["top"][rail], drops["tile"][rail])
        results.append(Result(name, IR_LIMIT, measured, "PASS" if total <= IR_DROP_PCT else "FAIL", sources))
    return results


def channel_result(facts, sources):
    name = "channels between tiles"
    tiles = [macro["box"] for macro in facts["macros"] if macro["master"] == TILE_MASTER]
    channels = []
    for box in tiles:
        east = [other[0] - box[2] for other in tiles
                if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
        north = [other[1] - box[3] for other in tiles
                 if other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]]
        channels += [min(gaps) for gaps in (east, north) if gaps]
    if not channels:
        return unmeasured(name, CHANNEL_LIMIT, "%d tiles, no channel between them" % len(tiles), sources)
    widest = max(channels)
    measured = "widest %.3f um of %d channels between %d tiles" % (widest, len(channels), len(tiles))
    return Result(name, CHANNEL_LIMIT, measured, "PASS" if widest <= CHANNEL_UM + 1e-6 else "FAIL", sources)


def keepout_result(facts, sources):
    name = "keep-out, routed"
    keepout = facts["keepout"]
    kinds = ("instances", "pins", "special_wires", "wires")
    if not keepout or any(kind not in keepout for kind in kinds):
        return unmeasured(name, KEEPOUT_LIMIT, "the census has no count of the keep-out", sources)
    if not any(keepout[kind] for kind in kinds):
        return Result(name, KEEPOUT_LIMIT, "nothing inside", "PASS", sources)
    counts = ", ".join("%d %s" % (keepout[kind], kind.replace("_", " ")) for kind in kinds)
    measured = "%s inside (%s)" % (counts, "; ".join(keepout["examples"][:4]))
    return Result(name, KEEPOUT_LIMIT, measured, "FAIL", sources)


def clock_gate_result(name, facts, sources):
    gates = facts["clock_gates"]
    stray = [gate["name"] for gate in gates if gate["test_enable"] != "port:scan_en"]
    measured = "%d ICGs, %d of them not on scan_en; %d of %d flip-flops gated" % (
        len(gates), len(stray), facts["gated_flops"], facts["flops"])
    if stray:
        measured += " (%s)" % ", ".join(stray[:3])
    return Result(name, GATING_LIMIT, measured, "PASS" if gates and not stray else "FAIL", sources)


def judge(args, censuses):
    results = slvt_results(args, censuses) + utilization_results(args, censuses) + ir_results(args)

    # tile array and keep-out, routed top
    facts = censuses["top_final"]
    sources = [relative(args.top_final)]
    if isinstance(facts, Unmeasured):
        results.append(unmeasured("channels between tiles", CHANNEL_LIMIT, facts, sources))
        results.append(unmeasured("keep-out, routed", KEEPOUT_LIMIT, facts, sources))
    else:
        results += [channel_result(facts, sources), keepout_result(facts, sources)]

    # clock gating
    for level in ("tile", "top"):
        facts = censuses[level + "_final"]
        sources = [relative(getattr(args, level + "_final"))]
        name = "clock gating, %s" % level
        if isinstance(facts, Unmeasured):
            results.append(unmeasured(name, GATING_LIMIT, facts, sources))
        else:
            results.append(clock_gate_result(name, facts, sources))
    return results


def measure(args, out):
    jobs = {"tile_placed": (args.tile_placed, False), "tile_final": (args.tile_final, False),
            "top_placed": (args.top_placed, False), "top_final": (args.top_final, True)}

    def run(key):
        path, keepout = jobs[key]
        try:
            return census(path, out, keepout)
        except Unmeasured as error:
            return error

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        censuses = dict(zip(jobs, pool.map(run, jobs)))
    return judge(args, censuses)


def write_summary(results, out):
    lines = ["target\tlimit\tmeasured\tverdict\tsource"] + [result.line() for result in results]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    width = max(len(result.name) for result in results)
    for result in results:
        print("%-*s  %-6s  %s  [%s]" % (width, result.name, result.verdict, result.measured, result.limit))
    failed = [result for result in results if result.verdict == "FAIL"]
    print("TARGETS %s (%d of %d lines failed, summary in %s)" % (
        "FAIL" if failed else "PASS", len(failed), len(results), relative(out / "summary.txt")))
    return not failed


# SELF-TEST
def good_census(tiles=0):
    masters = {
        "NAND2xp5_ASAP7_75t_L": {"type": "CORE", "macro": 0, "area": 0.1, "count": 700},
        "BUFx2_ASAP7_75t_SL": {"type": "CORE", "macro": 0, "area": 0.1, "count": 250},
        "BUFx4_ASAP7_75t_R": {"type": "CORE", "macro": 0, "area": 0.1, "count": 50},
        "TAPCELL_ASAP7_75t_L": {"type": "CORE_WELLTAP", "macro": 0, "area": 0.03, "count": 100},
        "FILLERxp5_ASAP7_75t_L": {"type": "CORE_SPACER", "macro": 0, "area": 0.03, "count": 5000},
    }
    # 58% of the tile's core
    masters["NAND2xp5_ASAP7_75t_L"]["area"] = (0.58 * 36.72 * 104.76 - 30 - 3) / 700
    facts = {"design": "ola_tile", "die": [0, 0, 37.584, 105.84], "core": [0.432, 0.54, 37.152, 105.3],
             "masters": masters, "macros": [], "blockages": [],
             "clock_gates": [{"name": "u_gate.u_icg", "test_enable": "port:scan_en"}],
             "flops": 20, "gated_flops": 10, "keepout": None}
    if tiles:
        facts["design"] = "ola_top"
        facts["die"], facts["core"] = [0, 0, 282.528, 235.44], [1.08, 1.08, 281.448, 234.36]
        masters[TILE_MASTER] = {"type": "BLOCK", "macro": 1, "area": 37.584 * 105.84, "count": tiles}
        for index in range(tiles):
            x = 25.056 + (index // 2) * (37.584 + 12.0)
            y = 123.696 if index % 2 == 0 else 5.88
            facts["macros"].append({"name": "u_tile[%d]" % index, "master": TILE_MASTER,
                                    "box": [x, y, x + 37.584, y + 105.84], "halo": [0, 0, 0, 0]})
        facts["blockages"].append({"box": [252.528, 205.44, 282.528, 235.44], "soft": 0, "max_density": 0})
        facts["keepout"] = {"size": KEEPOUT_UM, "top_layer": KEEPOUT_TOP_LAYER, "instances": 0, "pins": 0,
                            "special_wires": 0, "wires": 0, "examples": []}
    return facts


def good_report(drops):
    items = [{"name": "drop/%s" % rail, "status": "pass", "text": "%.5f %% (at most 1), 1 mV at x (0, 0)" % drop}
             for rail, drop in drops.items()]
    return {"verdict": "PASS", "inputs": {"database": None}, "checks": {"ir": {"status": "pass", "items": items}}}


# Each case: the line that must fail, and the change to a good set of censuses and reports. A case
# may instead name an input to delete.
def slvt_cells(level):
    return lambda facts, reports: facts[level]["masters"]["BUFx2_ASAP7_75t_SL"].update(count=600)


def rail(level, index, **change):
    return lambda facts, reports: reports[level]["checks"]["ir"]["items"][index].update(**change)


CASES = {
    "good": (None, lambda facts, reports: None),
    "SLVT over 32% at the tile": ("SLVT share, tile", slvt_cells("tile_final")),
    "SLVT over 32% at the top": ("SLVT share, top", slvt_cells("top_final")),
    "cell without a flavour": ("SLVT share, tile", lambda facts, reports: facts["tile_final"]["masters"].update(
        {"XOR2_custom": {"type": "CORE", "macro": 0, "area": 0.1, "count": 1}})),
    "tile placed at 63%": ("utilization, tile placed", lambda facts, reports: (
        facts["tile_placed"]["masters"]["NAND2xp5_ASAP7_75t_L"].update(count=760))),
    "census without masters": ("utilization, tile placed", lambda facts, reports: facts["tile_placed"].pop("masters")),
    "IR sum over 3%": ("static IR drop VDD", rail("top", 0, text="2.7 % (at most 2)")),
    "IR figure unread": ("static IR drop", rail("tile", 1, text="n/a")),
    "IR check not run": ("static IR drop", lambda facts, reports: (
        reports["top"]["checks"]["ir"].update(status="error"))),
    "rail missing at a level": ("static IR drop VSS", lambda facts, reports: (
        reports["tile"]["checks"]["ir"]["items"].pop())),
    "IR report of another database": ("static IR drop", lambda facts, reports: reports["tile"].update(
        inputs={"database": "0" * 64})),
    "missing top database": ("SLVT share, top", lambda facts, reports: "top_final"),
    "missing tile report": ("static IR drop", lambda facts, reports: "tile_report"),
    "channel of 14 um": ("channels between tiles", lambda facts, reports: (
        facts["top_final"]["macros"][2]["box"].__setitem__(0, 76.64))),
    "wire in the keep-out": ("keep-out, routed", lambda facts, reports: facts["top_final"]["keepout"].update(
        wires=1, examples=["wire of n1"])),
    "clock gate off scan_en": ("clock gating, top", lambda facts, reports: facts["top_final"]["clock_gates"].append(
        {"name": "u_axi.u_gate.u_icg", "test_enable": "port:scan_in[3]"})),
    "no clock gate": ("clock gating, tile", lambda facts, reports: facts["tile_final"].update(clock_gates=[])),
}


def self_test_case(work, mutate):
    censuses = {"tile_placed": good_census(), "tile_final": good_census(),
                "top_placed": good_census(8), "top_final": good_census(8)}
    for key in ("tile_final", "top_final"):
        censuses[key]["masters"]["FILLERxp5_ASAP7_75t_L"]["count"] = 9000
    reports = {"tile": good_report({"VDD": 0.37, "VSS": 0.29}), "top": good_report({"VDD": 1.8, "VSS": 1.5})}
    removed = mutate(censuses, reports)

    paths = {}
    for key, facts in censuses.items():
        paths[key] = work / (key + ".json")
        paths[key].write_text(json.dumps(facts))
    for level in ("tile", "top"):
        if reports[level]["inputs"]["database"] is None:
            reports[level]["inputs"]["database"] = digest(paths[level + "_final"])
        (work / level).mkdir()
        (work / level / "report.json").write_text(json.dumps(reports[level]))
    if removed == "top_final":
        paths["top_final"].unlink()
    elif removed == "tile_report":
        (work / "tile" / "report.json").unlink()

    args = argparse.Namespace(tile_signoff=work / "tile", top_signoff=work / "top", threads=2, **paths)
    return measure(args, work)


def self_test(tile_final):
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        for case, (line, mutate) in CASES.items():
            work = Path(folder) / re.sub(r"\W+", "_", case)
            work.mkdir()
            results = self_test_case(work, mutate)
            failed = [result for result in results if result.verdict == "FAIL"]
            if line is None:
                if failed:
                    failures.append("the good case fails: %s" % "; ".join(r.name + ": " + r.measured for r in failed))
                else:
                    print("self-test: the good case passes %d lines" % len(results))
                continue
            hit = [result for result in failed if result.name.startswith(line)]
            if hit:
                print("self-test: %s fails %s: %s" % (case, hit[0].name, hit[0].measured))
            else:
                failures.append("%s passes %s" % (case, line))

        # The tile's northeast corner is full of cells and wires, so the tile read as a top through
        # openroad must fail the keep-out with both.
        try:
            facts = census(tile_final, Path(folder), keepout=True)
            result = keepout_result(facts, [relative(tile_final)])
            if result.verdict != "FAIL" or not facts["keepout"]["wires"] or not facts["keepout"]["instances"]:
                failures.append("the tile's corner passes the keep-out: %s" % result.measured)
            else:
                print("self-test: the tile's corner fails the keep-out: %s" % result.measured)
        except Unmeasured as error:
            failures.append("the census of a real database did not run: %s" % error)

    for failure in failures:
        print("self-test: %s" % failure)
    print("SELF-TEST %s" % ("FAIL" if failures else "PASS"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Judges the targets that signoff does not measure.")
    parser.add_argument("--tile-placed", default=ROOT / "build/ola_tile/3_4_detail.odb", type=Path)
    parser.add_argument("--tile-final", default=ROOT / "build/ola_tile/6_final.odb", type=Path)
    parser.add_argument("--top-placed", default=ROOT / "build/ola_top/3_4_detail.odb", type=Path)
    parser.add_argument("--top-final", default=ROOT / "build/ola_top/6_final.odb", type=Path)
    parser.add_argument("--tile-signoff", default=ROOT / "build/signoff_tile", type=Path,
                        help="folder or report.json of the tile's whole signoff run")
    parser.add_argument("--top-signoff", default=ROOT / "build/signoff_top", type=Path,
                        help="folder or report.json of the top's whole signoff run")
    parser.add_argument("--out", default=ROOT / "build/targets", type=Path)
    parser.add_argument("--threads", default=2, type=int, choices=[1, 2])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.tile_final) else 1)
    args.out.mkdir(parents=True, exist_ok=True)
    sys.exit(0 if write_summary(measure(args, args.out), args.out) else 1)


if __name__ == "__main__":
    main()
