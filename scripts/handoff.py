"""Collect the hand-off views into one folder with a manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--gds", required=True)
    parser.add_argument("view", nargs="+", help="NAME=PATH")
    args = parser.parse_args()

    # SIGN-OFF RUN
    # The folder is written only for a layout that a sign-off run passed:
    # the run's verdict must be PASS and its GDS must be the one handed off.
    with open(args.report) as handle:
        report = json.load(handle)
    gds_sum = sha256(args.gds)
    judged = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")]
    if report.get("verdict") != "PASS":
        sys.exit(f"handoff: the sign-off run in {args.report} ended in {report.get('verdict')}, not PASS")
    if gds_sum not in judged:
        sys.exit(f"handoff: the sign-off run in {args.report} judged another GDS than {args.gds}")

    # VIEWS
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    rows = []
    for item in args.view:
        name, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit(f"handoff: missing view {item}")
        target = os.path.join(args.out, name)
        shutil.copyfile(path, target)
        rows.append((name, os.path.getsize(target), sha256(target)))

    # MANIFEST
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write("tse hand-off views\n\n")
        manifest.write(f"commit     {commit}{' with uncommitted changes' if changed else ''}\n")
        manifest.write(f"sign-off   {report.get('name')} {report.get('verdict')}"
                       f"{' (release bars)' if report.get('release') else ''},"
                       f" signoff {report.get('version')}, report {args.report}\n")
        manifest.write(f"layout     GDS sha256 {gds_sum}, the one the sign-off run judged\n\n")
        width = max(len(name) for name, _, _ in rows)
        manifest.write(f"{'file'.ljust(width)}  {'bytes':>10}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name.ljust(width)}  {size:>10}  {digest}\n")
    print(f"handoff: {len(rows)} files in {args.out}, commit {commit[:7]}, sign-off {report.get('verdict')}")


if __name__ == "__main__":
    main()
