import re
import sys

# The first M2 wire of the first net that the ID edit rerouted is moved to
# M3, as an edit that strayed above M2 would leave it.
path, nets = sys.argv[1], sys.argv[2]
with open(nets) as handle:
    net = handle.read().split()[0]
with open(path) as handle:
    text = handle.read()

match = re.search(r"^    - " + re.escape(net) + r" .*?;\n", text, re.M | re.S)
if match is None:
    sys.exit(f"{path}: no net {net}")
wire = re.search(r"(\+ ROUTED|NEW) M2 ", match.group(0))
if wire is None:
    sys.exit(f"{path}: net {net} has no M2 wire")
start = match.start() + wire.end() - 3
with open(path, "w") as handle:
    handle.write(text[:start] + "M3" + text[start + 2:])
print(f"moved the first M2 wire of {net} to M3")
