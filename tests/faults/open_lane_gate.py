import re
import sys

# The enable of the X lane clock gate goes to the net of a tie-high cell, so
# the 3,440 lane flops behind it are clocked even when no block is captured.
# A tie net keeps an activity record, so every pin stays annotated.
GATE = "u_lanes_x_gate.g_x8.u_cell"

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

tie = re.search(r"^ TIEHI\w+ \S+\s+\(\.H\(([^()]+)\)\);$", text, re.M)
if not tie:
    sys.exit(f"{path}: no tie-high cell")
enable = re.compile(r"(^ ICG\w+ " + re.escape("\\" + GATE) + r"\s+\([^;]*?\.ENA\()[^()]+(\))", re.M)
text, count = enable.subn(r"\g<1>" + tie.group(1) + r"\2", text)
if count != 1:
    sys.exit(f"{path}: {count} gates named {GATE}")

with open(path, "w") as handle:
    handle.write(text)
print(f"tied the enable of {GATE} to {tie.group(1)}")
