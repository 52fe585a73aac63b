#!/usr/bin/env python3
"""Give the netlist of the patched RTL the scan and cell choice of the routed release."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
# A flat structural netlist as synthesis and the router write it: ports,
# wires and cell instances with named connections.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.preamble = text[:text.index("module")]
        body = text[text.index("module"):text.rindex("endmodule")]
        self.statements = body.split(";")
        self.instances = {}
        for index, statement in enumerate(self.statements[1:], start=1):
            words = statement.split()
            if not words or words[0] in ("input", "output", "wire", "assign"):
                continue
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f"eco_target: cannot read '{statement.strip()[:80]}' in {path}")
            cell, name, pins = match.groups()
            connections = {pin: nets.strip() for pin, nets in CONNECTION.findall(pins)}
            self.instances[unescape(name)] = (index, cell, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (index, cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if net.startswith("{") or not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[unescape(net)] = (name, pin)
                else:
                    self.loads[unescape(net)].append((name, pin))

    def cell(self, name):
        return self.instances[name][1]

    def net(self, name, pin):
        return unescape(self.instances[name][2][pin])

    def raw(self, name, pin):
        return self.instances[name][2][pin]


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


# SCAN SOURCES IN THE RELEASE
# Hold and fan-out buffers sit between a chain's flops and on the enable, so
# each scan pin's net is followed back through buffers to a flop or a port.
def source(routed, net, ports):
    inverted = False
    for _ in range(100):
        driver = routed.driver.get(net)
        if net in ports or (driver and is_register(routed.cell(driver[0])) and driver[1] == "QN"):
            if inverted:
                sys.exit(f"eco_target: the scan net {net} is inverted on its way")
            return ("port", net) if net in ports else ("register", driver[0])
        if driver is None:
            sys.exit(f"eco_target: the scan net {net} has no driver")
        name, pin = driver
        cell = routed.cell(name)
        if cell.startswith("INV"):
            inverted = not inverted
        elif not is_buffer(cell):
            sys.exit(f"eco_target: the scan net {net} comes from {cell} {name}, not a buffer")
        net = routed.net(name, "A")
    sys.exit(f"eco_target: the scan net {net} is a loop")


def port_bits(netlist, direction):
    bits = set()
    for statement in netlist.statements[1:]:
        words = statement.split()
        if not words or words[0] != direction:
            continue
        if words[1].startswith("["):
            high, low = (int(value) for value in words[1][1:-1].split(":"))
            for name in words[2:]:
                bits.update(f"{name.rstrip(',')}[{bit}]" for bit in range(low, high + 1))
        else:
            bits.update(name.rstrip(",") for name in words[1:])
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new, routed = Netlist(args.new), Netlist(args.routed)
    routed_inputs = port_bits(routed, "input")
    routed_ports = routed_inputs | port_bits(routed, "output")

    # Registers and clock gates pair by name
    paired = [name for name, (_, cell, _) in new.instances.items() if is_register(cell) or cell.startswith("ICG")]
    missing = [name for name in paired if name not in routed.instances]
    if missing:
        sys.exit(f"eco_target: {len(missing)} registers or clock gates are not in the release, such as {missing[:3]}")

    def new_net(name):
        """The patched netlist's net for a register's output, or a port."""
        return name if name in routed_ports else new.raw(name, "QN")

    edits = {}
    for name in paired:
        index, cell, connections = new.instances[name]
        routed_cell = routed.cell(name)
        connections = dict(connections)
        if is_register(cell):
            for pin in ("SE", "SI"):
                kind, origin = source(routed, routed.net(name, pin), routed_inputs)
                connections[pin] = origin if kind == "port" else new_net(origin)
        else:
            kind, origin = source(routed, routed.net(name, "SE"), routed_inputs)
            connections["SE"] = origin
        edits[index] = (routed_cell, name, connections)

    # Scan outputs come from the chains' last flops
    renamed = {}
    removed = set()
    for port in sorted(bit for bit in routed_ports if bit.startswith("scan_out")):
        kind, origin = source(routed, port, routed_inputs)
        if kind != "register":
            sys.exit(f"eco_target: {port} is not driven by a chain")
        renamed[new.net(origin, "QN")] = port
        driver = new.driver.get(port)
        if driver:
            if not new.cell(driver[0]).startswith("TIE"):
                sys.exit(f"eco_target: {port} is driven by {new.cell(driver[0])} in the patched netlist")
            removed.add(new.instances[driver[0]][0])

    # Input buffers of the release
    # Ports reach the logic through the buffers that the layout put on them,
    # so new logic is joined behind them, as the release's logic is.
    buffers = []
    for port in sorted(routed_inputs):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][1] == "A" and routed.cell(loads[0][0]).startswith("BUF") \
                and loads[0][0].startswith("input"):
            name = loads[0][0]
            output = routed.net(name, "Y")
            renamed[port] = output
            buffers.append(f"\n  wire {output};\n  {routed.cell(name)} {name} (.A({port}), .Y({output}));")
    tokens = re.compile(r"(?<=[\s({,])(" + "|".join(re.escape(net) for net in sorted(renamed, key=len, reverse=True))
                        + r")(?=[\s)},])")

    def escaped(net):
        net = renamed.get(unescape(net), net)
        return f"{net} " if net.startswith("\\") else net

    with open(args.out, "w") as out:
        out.write(new.preamble)
        out.write(new.statements[0] + ";")
        out.write("".join(buffers))
        for index, statement in enumerate(new.statements[1:], start=1):
            if index in removed or not statement.split():
                continue
            if index in edits:
                cell, name, connections = edits[index]
                pins = ", ".join(f".{pin}({escaped(net) if not net.startswith('{') else net})"
                                 for pin, net in connections.items())
                out.write(f"\n  {cell} \\{name}  ({pins})")
            elif statement.split()[0] not in ("input", "output", "wire"):
                out.write(tokens.sub(lambda match: renamed[match.group(1)], statement))
            elif statement.split() and statement.split()[0] == "wire" and unescape(statement.split()[-1]) in renamed:
                continue
            else:
                out.write(statement)
            out.write(";")
        out.write("\nendmodule\n")
    print(f"eco_target: {len(paired)} registers and clock gates take the release's cells and scan pins, "
          f"{len(removed)} scan outputs, {len(buffers)} input buffers")


if __name__ == "__main__":
    main()
