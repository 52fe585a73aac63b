#!/usr/bin/env python3
"""Put the routing of the changed nets into the edited DEF, and nothing else."""
import argparse
import re
import sys


def nets_section(text, path):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"metal_splice: {path} has no NETS section")
    return start, end


def statements(body):
    found = {}
    for statement in re.findall(r"^    - .*?;\n", body, re.M | re.S):
        name = statement.split()[1]
        found[name] = statement
    return found


def connections(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True, help="scratch DEF that holds the changed nets' routing")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.edited) as handle:
        edited = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()

    start, end = nets_section(edited, args.edited)
    body = edited[start.end():end.start()]
    old = statements(body)
    routed_start, routed_end = nets_section(routed, args.routed)
    new = statements(routed[routed_start.end():routed_end.start()])

    # The scratch DEF holds the changed nets as regular wiring, and every
    # other net as special wiring only.
    wired = sorted(name for name, statement in new.items() if "+ ROUTED" in statement)
    if wired != sorted(changed):
        odd = sorted(set(wired) ^ set(changed))
        sys.exit(f"metal_splice: the scratch DEF routes {len(odd)} nets apart from the list, such as {odd[:5]}")
    for name in changed:
        if name not in old:
            sys.exit(f"metal_splice: {name} is not in {args.edited}")
        if "+ ROUTED" in old[name]:
            sys.exit(f"metal_splice: {name} still has wiring in {args.edited}")
        if "+ ROUTED" not in new[name]:
            sys.exit(f"metal_splice: {name} has no wiring in {args.routed}")
        if connections(old[name]) != connections(new[name]):
            sys.exit(f"metal_splice: {name} has other pins in the two DEFs")
        body = body.replace(old[name], new[name], 1)

    with open(args.out, "w") as handle:
        handle.write(edited[:start.end()] + body + edited[end.start():])
    print(f"metal_splice: {len(changed)} nets take their new routing")


if __name__ == "__main__":
    main()
