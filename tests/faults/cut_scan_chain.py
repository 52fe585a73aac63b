import re
import sys

# The first scan flop whose SI comes straight from another flop has its SI
# tied low, as a chain cut by a lost connection between two flops would be.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

flops = list(re.finditer(r"^ SDFH\w+ (\S+)\s+\((.*?)\);$", text, re.M | re.S))
# A spare flop's QN drives nothing and has no connection.
outputs = {found.group(1) for found in (re.search(r"\.QN\(([^()]+)\)", match.group(2)) for match in flops) if found}
for match in flops:
    scan_input = re.search(r"\.SI\(([^()]+)\)", match.group(2))
    if scan_input and scan_input.group(1) in outputs:
        break
else:
    sys.exit(f"{path}: no scan flop is fed by another")

start = match.start(2) + scan_input.start(1)
end = match.start(2) + scan_input.end(1)
with open(path, "w") as handle:
    handle.write(text[:start] + "1'b0" + text[end:])
flop = match.group(1).lstrip("\\")
print(f"cut the chain at the SI of {flop} (was {scan_input.group(1)})")
