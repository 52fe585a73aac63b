#!/usr/bin/env python3
"""Compare the 1.3 DEF with the edited copy: sections, nets and the shapes by layer."""
import argparse
import collections
import re
import sys


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES) \d+ ;\n(.*?)^END \1\n", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    for match in re.finditer(r"^(DIEAREA|ROW|TRACKS|GCELLGRID) .*\n", text, re.M):
        found.setdefault(match.group(1), "")
        found[match.group(1)] += match.group(0)
    return found


def statements(body):
    return {statement.split()[1]: statement for statement in re.findall(r"^    - .*?;\n", body, re.M | re.S)}


def via_layers(body):
    cuts = {}
    for statement in re.findall(r"^    - .*?;\n", body or "", re.M | re.S):
        name = statement.split()[1]
        layers = re.findall(r"\+ (?:LAYERS|RECT|POLYGON) (\S+)(?: (\S+) (\S+))?", statement)
        for found in layers:
            if len(found) == 3 and found[1]:
                cuts[name] = found[1]
    return cuts


# Each wiring element gives a wire or a patch on its layer, and a via on its
# cut layer.
def shapes(statement, cuts):
    found = collections.Counter()
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]
    for element in wiring:
        element = element.strip().rstrip(";").strip()
        if not element:
            continue
        layer = element.split()[0]
        points = re.findall(r"\( [^)]*\)", element.split("RECT")[0])
        via = re.search(r"\)\s+([A-Za-z_]\S*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$", element)
        if "RECT" in element:
            found[(layer, element)] += 1
        elif len(points) > 1:
            found[(layer, element)] += 1
        if via:
            name = via.group(1)
            numbered = re.match(r"VIA(\d)\d$", name)
            cut = cuts.get(name) or ("V" + numbered.group(1) if numbered else name)
            found[(cut, element)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the unedited DEF")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--allowed", default="M1,V1,M2", help="layers that may change")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = sections(handle.read())
    with open(args.edited) as handle:
        edited = sections(handle.read())

    faults = []
    for name in sorted(set(base) | set(edited)):
        if name != "NETS" and base.get(name) != edited.get(name):
            faults.append(f"section {name} differs")

    cuts = via_layers(base.get("VIAS"))
    cuts.update(via_layers(edited.get("VIAS")))
    old = statements(base["NETS"])
    new = statements(edited["NETS"])
    if set(old) != set(new):
        faults.append(f"nets added or removed: {sorted(set(old) ^ set(new))[:5]}")
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])

    removed = collections.Counter()
    added = collections.Counter()
    print(f"{'net':<16} {'pins before':<52} pins after")
    for name in changed:
        before = shapes(old[name], cuts)
        after = shapes(new[name], cuts)
        for (layer, _), count in (before - after).items():
            removed[layer] += count
        for (layer, _), count in (after - before).items():
            added[layer] += count
        pins_before = " ".join(re.findall(r"\( (\S+ \S+) \)", old[name].split("+", 1)[0]))
        pins_after = " ".join(re.findall(r"\( (\S+ \S+) \)", new[name].split("+", 1)[0]))
        print(f"{name:<16} {pins_before:<52} {pins_after}")

    print(f"\nnets changed: {len(changed)}")
    print(f"{'layer':<6} {'removed':>8} {'added':>6}")
    for layer in sorted(set(removed) | set(added)):
        print(f"{layer:<6} {removed[layer]:>8} {added[layer]:>6}")
    outside = sorted((set(removed) | set(added)) - set(args.allowed.split(",")))
    if outside:
        faults.append(f"shapes changed on {', '.join(outside)}")
    for fault in faults:
        print(f"ID COMPARE: {fault}")
    print("ID COMPARE " + ("FAIL" if faults else f"PASS: only {args.allowed.replace(',', ', ')} changed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
