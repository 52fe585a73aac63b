import re
import sys

# The X lane clock gate is replaced in place by a clock buffer, as a lost
# gate would be, so its 3,440 lane flops are clocked without a gate.
GATE = "u_lanes_x_gate.g_x8.u_cell"
BUFFER = "BUFx12f_ASAP7_75t_L"
PINS = {"CLK": "A", "GCLK": "Y"}

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# COMPONENT
text, count = re.subn(r"^(\s*- " + re.escape(GATE) + r" )ICG\w+", r"\g<1>" + BUFFER, text, flags=re.M)
if count != 1:
    sys.exit(f"{path}: {count} components named {GATE}")

# CONNECTIONS
# The clock pins move to the buffer's, and the enable and scan enable pins
# leave their nets.
def connection(match):
    pin = match.group(1)
    return f"( {GATE} {PINS[pin]} ) " if pin in PINS else ""

text, count = re.subn(r"\( " + re.escape(GATE) + r" (\w+) \) ?", connection, text)
if count != 4:
    sys.exit(f"{path}: {GATE} has {count} connections, expected 4")
with open(path, "w") as handle:
    handle.write(text)
print(f"replaced {GATE} with {BUFFER}")
