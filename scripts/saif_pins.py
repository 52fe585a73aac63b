import re

from gate_level import NetlistError

FIELD = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")


# The timing tool looks names up as written, so brackets, dots and dollar
# signs of flattened names stay unescaped.
def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_$.\[\]])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# READING
# Net records directly under the given scope, in a file that the simulator
# wrote. Nested instances (the SRAM models) are skipped.
def read_nets(path, scope):
    with open(path) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        raise NetlistError(f"{path} has no DURATION")
    position = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s").search(text, position)
        if not match:
            raise NetlistError(f"{path} has no instance {name} in scope {'.'.join(scope)}")
        position = match.end()
    nets = {}
    depth = 1
    index = position
    length = len(text)
    while index < length and depth > 0:
        character = text[index]
        if character == "(":
            match = re.compile(r"\((INSTANCE|NET)\b").match(text, index)
            if match and match.group(1) == "INSTANCE" and depth == 1:
                index = skip_group(text, index)
                continue
            if match and match.group(1) == "NET" and depth == 1:
                end = skip_group(text, index)
                for record in re.finditer(r"\(((?:\\.|[^\s()\\])+)\s+((?:\(\w+\s+\d+\)\s*)+)\)", text[match.end():end]):
                    nets[plain_name(record.group(1))] = {key: int(value) for key, value in FIELD.findall(record.group(2))}
                index = end
                continue
            depth += 1
        elif character == ")":
            depth -= 1
        index += 1
    if not nets:
        raise NetlistError(f"{path} holds no nets under {'.'.join(scope)}")
    return int(duration.group(1)), nets


def skip_group(text, index):
    depth = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced parentheses in the activity file")


# WRITING
# Each cell pin takes the activity of its net, because the timing tool
# annotates pins, not the nets of a flat netlist. Time spent unknown is
# split evenly between 0 and 1 and adds no toggles.
def record(pin, fields):
    unknown = fields.get("TX", 0)
    low = fields.get("T0", 0) + unknown // 2
    high = fields.get("T1", 0) + unknown - unknown // 2
    return f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {fields.get('TC', 0)}) (IG {fields.get('IG', 0)}))"


def write_pins(path, top, duration, nets, netlist):
    missing = 0
    annotated = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {saif_name(top)}"]
    ports = [record(port, nets[port]) for port in netlist.ports if port in nets]
    missing += len(netlist.ports) - len(ports)
    lines.append("(NET " + " ".join(ports) + ")")
    for instance, (_, pins) in netlist.cells.items():
        records = []
        for pin, net in pins.items():
            if net is None:
                continue
            if net in nets:
                records.append(record(pin, nets[net]))
            else:
                missing += 1
        if records:
            annotated += len(records)
            lines.append(f"(INSTANCE {saif_name(instance)} (NET " + " ".join(records) + "))")
    lines.append(")")
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return annotated + len(ports), missing
