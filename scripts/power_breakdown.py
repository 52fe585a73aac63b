"""Standard-cell power by group and by unit, and the flops clocked in an
average cycle by unit, from the power-ratio script's activity and the power
analysis of each instance."""
import collections
import re

from gate_level import NetlistError

# UNITS
# Named registers and gates belong to the unit of their instance name. The
# synthesized logic between them has no name of its own and goes to the unit
# of the cells it drives; clock cells go to the unit of the sinks below them,
# or to the clock trunk where those lie in more than one unit.
UNITS = [
    ("tap register and capture", r"(u_capture|g_capture_sram)\b"),
    ("pair reader", r"u_reader\b"),
    ("X lanes", r"g_pol\[0\]\.g_lane\b"),
    ("Y lanes", r"g_pol\[1\]\.g_lane\b"),
    ("trees and accumulators", r"g_pol\[\d\]\.u_(tree|acc)_"),
    ("merge and table ports", r"g_pol\[\d\]\.u_(merge|port|table)\b"),
    ("window and status", r"(u_window|u_status)\b"),
    ("solver", r"u_solver\b"),
    ("result buffer and link", r"u_result_buf\b"),
    ("AHB and crossings", r"(u_ahb|u_cfg_cdc|u_read_cdc|u_hrst_sync|u_crst_sync|u_id_release|rst_q|hrst_q|hrst_clk_q)\b"),
    ("spare cells", r"spare_"),
]
TRUNK = "clock trunk"
UNIT_NAMES = [name for name, _ in UNITS] + [TRUNK]
PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
GROUPS = ["clock network", "registers", "combinational logic", "leakage"]
CLOCK_PORTS = ("clk", "hclk")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_CELLS = re.compile(r"^(BUF|CKINV|INV|HB\d|ICG)")


def named_unit(instance):
    for name, pattern in PATTERNS:
        if pattern.match(instance):
            return name
    return None


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")) and not cell.startswith("DLLx")


# CLOCK NETWORK
# The cells that the clock ports reach through buffers, inverters and gates,
# and the sinks under each.
def clock_network(netlist):
    cells = set()
    sinks = {}
    below = collections.defaultdict(set)
    stack = [(port, None) for port in CLOCK_PORTS]
    parent = {}
    while stack:
        net, owner = stack.pop()
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance][0]
            if CLOCK_CELLS.match(cell) and (not cell.startswith("ICG") or pin in CLOCK_PINS):
                if instance in cells:
                    continue
                cells.add(instance)
                parent[instance] = owner
                for output in netlist.outputs.get(cell, ()):
                    out_net = netlist.cells[instance][1].get(output)
                    if out_net:
                        stack.append((out_net, instance))
            elif pin in CLOCK_PINS:
                sinks[instance] = owner
    for sink, owner in sinks.items():
        while owner is not None:
            below[owner].add(sink)
            owner = parent[owner]
    return cells, sinks, below


def attribute(netlist):
    units = {}
    for instance in netlist.cells:
        unit = named_unit(instance)
        if unit:
            units[instance] = unit
    clock_cells, sinks, below = clock_network(netlist)
    for instance in clock_cells:
        sink_units = {units.get(sink) for sink in below[instance]} - {None}
        units[instance] = sink_units.pop() if len(sink_units) == 1 else TRUNK
    # Unnamed logic goes to the unit that most of its loads belong to, then
    # what is left (logic that drives only ports) to that of its drivers.
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for instance, (cell, pins) in netlist.cells.items():
                if instance in units:
                    continue
                votes = collections.Counter()
                outputs = netlist.outputs.get(cell, ())
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if direction == "loads" and pin in outputs:
                        for load, _ in netlist.loads.get(net, ()):
                            if load in units:
                                votes[units[load]] += 1
                    elif direction == "drivers" and pin not in outputs:
                        driver = netlist.drivers.get(net)
                        if driver and driver[0] in units:
                            votes[units[driver[0]]] += 1
                if votes:
                    units[instance] = votes.most_common(1)[0][0]
                    changed = True
    left = [instance for instance in netlist.cells if instance not in units]
    if left:
        raise NetlistError(f"{len(left)} cells belong to no unit, such as {left[0]}")
    return units, clock_cells, sinks


# POWER OF EACH INSTANCE
ROW = re.compile(r"^\s*([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+(\S+)\s*$")


def read_instances(path, netlist):
    power = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(5))
                power[name] = tuple(float(match.group(index)) for index in range(1, 5))
    missing = [name for name, (cell, _) in netlist.cells.items() if name not in power]
    if missing:
        raise NetlistError(f"{path} gives no power for {len(missing)} cells, such as {missing[0]}")
    return power


def table(title, rows, columns, unit, digits=3):
    lines = [title, f"{'':<28}" + "".join(f"{column:>12}" for column in columns) + f"  ({unit})"]
    for name, values in rows:
        lines.append(f"{name:<28}" + "".join(f"{value:>12.{digits}f}" for value in values))
    return lines


# BREAKDOWN
# loads: [(load, instances report, nets of the activity, window cycles)];
# quarter figures are taken to the nominal window as in the ratios.
def breakdown(netlist, loads, nominal, root_power, skip=re.compile(r"^fakeram")):
    units, clock_cells, sinks = attribute(netlist)
    by_group = collections.defaultdict(dict)
    by_unit = collections.defaultdict(dict)
    clocked = collections.defaultdict(dict)
    flops = collections.Counter(units[instance] for instance, (cell, _) in netlist.cells.items()
                                if is_register(cell))
    raw = {}
    for load, report, nets, cycles in loads:
        power = read_instances(report, netlist)
        groups = collections.Counter()
        unit_power = collections.Counter()
        edges = collections.Counter()
        for instance, (cell, pins) in netlist.cells.items():
            if skip.match(cell):
                continue
            internal, switching, leakage, _ = power[instance]
            if instance in clock_cells:
                group = "clock network"
            elif is_register(cell):
                group = "registers"
                clock = pins.get("CLK")
                if clock is None or clock not in nets:
                    raise NetlistError(f"{load}: no activity on the clock of {instance}")
                edges[units[instance]] += nets[clock].get("TC", 0) / 2
            else:
                group = "combinational logic"
            groups[group] += internal + switching
            groups["leakage"] += leakage
            unit_power[units[instance]] += internal + switching + leakage
        groups["clock network"] += root_power
        unit_power[TRUNK] += root_power
        raw[load] = (groups, unit_power, edges, cycles)
    idle = raw.get("idle")
    for load, (groups, unit_power, edges, cycles) in raw.items():
        window = cycles
        if load == "quarter" and idle:
            extra = cycles - nominal
            for name in GROUPS:
                groups[name] = (groups[name] * cycles - idle[0][name] * extra) / nominal
            for name in UNIT_NAMES:
                unit_power[name] = (unit_power[name] * cycles - idle[1][name] * extra) / nominal
            for name in UNIT_NAMES:
                edges[name] = edges[name] - idle[2][name] / idle[3] * extra
            window = nominal
        for name in GROUPS:
            by_group[name][load] = groups[name]
        for name in UNIT_NAMES:
            by_unit[name][load] = unit_power[name]
            clocked[name][load] = edges[name] / window
    return by_group, by_unit, clocked, flops


def report(by_group, by_unit, clocked, flops, load_names):
    lines = []
    rows = [(name, [by_group[name][load] * 1e3 for load in load_names]) for name in GROUPS]
    rows.append(("total", [sum(by_group[name][load] for name in GROUPS) * 1e3 for load in load_names]))
    lines += table("BREAKDOWN BY GROUP", rows, load_names, "mW") + [""]
    rows = [(name, [by_unit[name][load] * 1e3 for load in load_names]) for name in UNIT_NAMES]
    rows.append(("total", [sum(by_unit[name][load] for name in UNIT_NAMES) * 1e3 for load in load_names]))
    lines += table("BREAKDOWN BY UNIT", rows, load_names, "mW, leakage included") + [""]
    rows = [(name, [flops[name]] + [clocked[name][load] for load in load_names]) for name in UNIT_NAMES]
    rows.append(("total", [sum(flops.values())] + [sum(clocked[name][load] for name in UNIT_NAMES)
                                                   for load in load_names]))
    lines += table("FLOPS CLOCKED IN AN AVERAGE CYCLE", rows, ["flops"] + load_names, "flops", digits=1)
    return lines
