#!/usr/bin/env python3
"""Copy a DEF without its filler and decap cells."""
import argparse
import re
import sys

FILL_MASTER = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    if not start or not end:
        sys.exit(f"remove_fill: {args.def_file} has no COMPONENTS section")

    kept, removed = [], 0
    for statement in re.findall(r"^    - .*?;\n", text[start.end():end.start()], re.M | re.S):
        if FILL_MASTER.match(statement.split()[2]):
            removed += 1
        else:
            kept.append(statement)
    if len(kept) + removed != int(start.group(1)):
        sys.exit(f"remove_fill: read {len(kept) + removed} components, the DEF states {start.group(1)}")
    if removed == 0:
        sys.exit(f"remove_fill: {args.def_file} has no fill")

    with open(args.out, "w") as handle:
        handle.write(text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[end.start():])
    print(f"remove_fill: {removed} fill cells removed, {len(kept)} components kept")


if __name__ == "__main__":
    main()
