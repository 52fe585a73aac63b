#!/usr/bin/env python3
"""Copy the checkout under build/, apply the ECO patches and describe the copy."""
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

SKIPPED = {".git", "build", ".ci"}


def copy_checkout(root, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for entry in sorted(root.iterdir()):
        if entry.name in SKIPPED:
            continue
        if entry.is_dir():
            shutil.copytree(entry, destination / entry.name, symlinks=True)
        else:
            shutil.copy2(entry, destination / entry.name)


def apply_patches(destination, patches):
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                                cwd=destination, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")


# DESIGN DESCRIPTION OF THE COPY
# Sign-off runs from the checkout's root, so every source path gets the
# copy's prefix. The layout is built with the checkout's own constraints and
# flow settings, which the patches leave alone.
def describe(root, destination, output, period_ns):
    design = json.loads((destination / "design.json").read_text())
    if period_ns is not None:
        clk = next(clock for clock in design["clocks"] if clock["port"] == "clk")
        clk["period_ns"] = period_ns
        clk["target_ns"] = period_ns
    prefix = Path(os.path.relpath(destination, root)).as_posix()

    def moved(paths):
        return [f"{prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["data"] = moved(design["bench"]["data"])
    design["spec"] = f"{prefix}/{design['spec']}"
    design["model"] = f"{prefix}/{design['model']}"
    for path in design["files"] + design["bench"]["files"]:
        if not (root / path).is_file():
            sys.exit(f"eco_source: {path} is missing from the copy")
    output.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, help="clk period of a grade, in place of the checkout's")
    parser.add_argument("patches", type=Path, nargs="+")
    args = parser.parse_args()

    root = Path(os.path.abspath(args.root))
    destination = Path(os.path.abspath(args.out))
    copy_checkout(root, destination)
    apply_patches(destination, args.patches)
    describe(root, destination, args.design, args.period_ns)


if __name__ == "__main__":
    main()
