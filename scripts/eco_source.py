#!/usr/bin/env python3
"""Build the patched copy of the released sources: copy, apply each patch in order, point the copy's design file at itself."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

RELEASED = ["rtl", "tb", "model", "sim", "tests/cases", "tests/test_model.py", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit("eco_source: --out must be a folder inside the project")
    if out.exists():
        shutil.rmtree(out)
    for item in RELEASED:
        source = root / item
        if not source.exists():
            sys.exit(f"eco_source: released file {item} is missing")
        target = out / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(root / patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # The bench runs from the project root, so the copy's files and cases are named from there.
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +case_root={prefix}tests/cases/" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = design[key] if key == "spec" else prefix + design[key]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy in {out}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
