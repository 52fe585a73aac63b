import re
import sys

# The X moment table is turned R180 (S in DEF) in place, which puts its pins
# on the opposite edge.
MACRO = "g_pol[0].u_table.u_macro"

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
name = re.escape(re.sub(r"([\[\]])", r"\\\1", MACRO))
text, count = re.subn(r"^(\s*- " + name + r" \w+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1S ;", text, flags=re.M)
if count != 1:
    sys.exit(f"{path}: {count} macros named {MACRO} at R0")
with open(path, "w") as handle:
    handle.write(text)
print(f"turned {MACRO} to R180")
