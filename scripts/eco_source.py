#!/usr/bin/env python3
"""Lays out the sources of an ECO: a copy of the released sources with the ECO's patches applied.

The copy goes to OUT/src. Its design.json names every file by its path from the project's root,
so that signoff and the flow read the copy from there. The copy is made again only when the
released sources or the patches have changed in content.
"""
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "sim", "tb", "model", "tests/cases"]


def source_files(root):
    for name in SOURCES:
        path = root / name
        if path.is_file():
            yield path
        else:
            yield from sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)


def digest(root, patches):
    hasher = hashlib.sha256()
    for path in list(source_files(root)) + patches + [Path(__file__).resolve()]:
        hasher.update(path.name.encode())
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def relocate(design, prefix):
    def move(path):
        return f"{prefix}/{path}"

    design["files"] = [move(p) for p in design["files"]]
    design["inc"] = [move(p) for p in design["inc"]]
    if design.get("model"):
        design["model"] = move(design["model"])
    bench = design.get("bench")
    if bench:
        bench["files"] = [move(p) for p in bench["files"]]
        bench["inc"] = [move(p) for p in bench.get("inc", [])]
        bench["data"] = [move(p) for p in bench.get("data", [])]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", help="folder of the ECO's patches, applied in name order")
    parser.add_argument("out", help="the ECO's build folder")
    args = parser.parse_args()

    root = Path.cwd()
    patches = sorted((root / args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"eco_source: no patch in {args.patches}")
    source = root / args.out / "src"
    stamp = root / args.out / "src.sha256"
    wanted = digest(root, patches)
    if source.is_dir() and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"eco_source: {source.relative_to(root)} is up to date")
        return

    if source.exists():
        shutil.rmtree(source)
    stamp.unlink(missing_ok=True)
    for name in SOURCES:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (root / name).is_file():
            shutil.copy2(root / name, target)
        else:
            shutil.copytree(root / name, target, ignore=shutil.ignore_patterns("__pycache__"))

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(source),
                                 "-i", str(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch.relative_to(root)} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco_source: applied {patch.relative_to(root)}")
    if list(source.rglob("*.rej")) or list(source.rglob("*.orig")):
        sys.exit("eco_source: a patch left rejected or original files")

    design = json.loads((source / "design.json").read_text())
    prefix = str(source.relative_to(root))
    (source / "design.json").write_text(json.dumps(relocate(design, prefix), indent=2) + "\n")
    stamp.write_text(wanted + "\n")
    print(f"eco_source: {prefix} laid out from {len(patches)} patches")


if __name__ == "__main__":
    main()
