import argparse
import os
import re
import shlex
import sys

from gate_level import ROOT, Netlist, NetlistError, kit_models, output_pins, simulator, sram_models, write_list

CHAINS = 16
HCLK_CHAINS = {15}
BENCH = os.path.join(ROOT, "tests/scan_flush/tse_scan_tb.sv")
SPARE_PREFIX = "spare_"
SCAN_FLOP_INPUTS = ("CLK", "D", "SE", "SI")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


# Repair also uses the kit's clock inverters (CKINVDC) on data nets.
def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# CLOCK DOMAIN
def clock_port(netlist, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        driver = netlist.drivers.get(net)
        if driver is None or len(path) > 64:
            cache[net] = None
            break
        cell, pins = netlist.cells[driver[0]]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = pins.get("A")
        else:
            cache[net] = None
            break
    for visited in path:
        cache[visited] = cache[net]
    return cache[net]


# SPARE FLOPS
# A scan flop named as a spare is left out only while it is unused: all four
# inputs on a tie cell or a constant and its output driving nothing.
# Otherwise it counts as a design flop, and the reason is returned.
def spare_fault(netlist, name):
    cell, pins = netlist.cells[name]
    for pin in SCAN_FLOP_INPUTS:
        if pin not in pins:
            return f"{pin} is open"
        net = pins[pin]
        driver = netlist.drivers.get(net)
        if net is not None and (driver is None or not netlist.cells[driver[0]][0].startswith("TIE")):
            return f"{pin} is on {net}, which no tie cell drives"
    for pin, net in pins.items():
        if pin in netlist.outputs[cell] and net is not None:
            if netlist.loads.get(net) or netlist.ports.get(net) == "output":
                return f"{pin} drives {net}"
    return None


# CHAINS
# From a net, every scan input or scan port reached through buffers and
# inverters, with the number of inversions on the way. Functional loads of a
# flop output are passed over.
def scan_loads(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[instance]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                pending.append((pins["Y"], inversions + is_inverter(cell)))
    return found


def trace(netlist, chain):
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    while True:
        loads = scan_loads(netlist, net)
        if len(loads) != 1:
            names = ", ".join(name for _, name, _ in loads) or "nothing"
            raise NetlistError(f"chain {chain}: net {net} reaches {names}, not exactly one scan input")
        kind, name, path_inversions = loads[0]
        inversions += path_inversions
        if kind == "port":
            if name != end:
                raise NetlistError(f"chain {chain} ends at {name}")
            return flops, inversions % 2
        if name in flops:
            raise NetlistError(f"chain {chain} loops at {name}")
        flops.append(name)
        inversions += 1
        net = netlist.cells[name][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} drives no net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    # TRACE
    models = kit_models(os.path.join(options.out, "cells"))
    netlist = Netlist(options.netlist, output_pins(models + sram_models()))
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if cell.startswith("SDFH")}
    spares = set()
    for name in sorted(flop for flop in scan_flops if flop.startswith(SPARE_PREFIX)):
        fault = spare_fault(netlist, name)
        if fault is None:
            spares.add(name)
        else:
            print(f"{name} counts as a design flop: {fault}")
    scan_flops -= spares
    traced = {}
    domains = {}
    cache = {}
    problems = []
    for chain in range(CHAINS):
        try:
            flops, inversion = trace(netlist, chain)
        except NetlistError as error:
            problems.append(str(error))
            traced[chain] = (0, 0)
            domains[chain] = {}
            continue
        traced[chain] = (len(flops), inversion)
        expected = "hclk" if chain in HCLK_CHAINS else "clk"
        clocks = {}
        for flop in flops:
            port = clock_port(netlist, netlist.cells[flop][1].get("CLK"), cache)
            clocks[port] = clocks.get(port, 0) + 1
        domains[chain] = clocks
        if set(clocks) != {expected}:
            problems.append(f"chain {chain} holds flops of {clocks}, expected {expected} only")
        scan_flops -= set(flops)
    if scan_flops:
        problems.append(f"{len(scan_flops)} scan flops on no chain, such as {sorted(scan_flops)[0]}")

    # SIMULATION
    cycles = min(2 * max(length for length, _ in traced.values()) + 128, 8192)
    files = models + sram_models() + [os.path.abspath(options.netlist), BENCH]
    file_list = write_list(os.path.join(options.out, "files.f"), files)
    log = os.path.join(options.out, "simulation.log")
    status, output = simulator(shlex.split(options.simulator), log, "tse_scan_tb", file_list, options=["--gates"],
                               plusargs=[f"+cycles={cycles}"], timeout=options.timeout)
    if status is None:
        problems.append(f"the simulation ran past {options.timeout} s")
    elif status != 0:
        problems.append(f"the simulation exited with {status}, see {log}")
    measured = {}
    for match in re.finditer(r"^CHAIN (\d+) flops (\d+) inversion (\d) compared (\d+) wrong (\d+)$", output, re.M):
        measured[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    if not re.search(r"^SCAN PASS", output, re.M):
        problems.append(f"the simulation did not report SCAN PASS, see {log}")

    # RESULTS
    print(f"{'chain':>5} {'clock':>5} {'traced':>7} {'flushed':>8} {'inverts':>8} {'bits compared':>14}")
    for chain in range(CHAINS):
        length, inversion = traced[chain]
        clock = "/".join(sorted(str(port) for port in domains[chain]))
        if chain not in measured:
            problems.append(f"chain {chain} has no result line in {log}")
            print(f"{chain:>5} {clock:>5} {length:>7} {'-':>8} {inversion:>8} {'-':>14}")
            continue
        flushed, flushed_inversion, compared, wrong = measured[chain]
        print(f"{chain:>5} {clock:>5} {length:>7} {flushed:>8} {flushed_inversion:>8} {compared:>14}")
        if (flushed, flushed_inversion) != (length, inversion):
            problems.append(f"chain {chain}: traced {length} flops (inversion {inversion}), "
                            f"flushed {flushed} (inversion {flushed_inversion})")
        if wrong:
            problems.append(f"chain {chain}: {wrong} bits shifted out wrong")
    total = sum(length for length, _ in traced.values())
    print(f"spare scan flops: {len(spares)} (not in the pass rules)")
    for problem in problems:
        print(problem)
    if problems:
        print(f"SCAN FLUSH FAIL: {len(problems)} problems, {total} flops traced on {CHAINS} chains")
        return 1
    lengths = sorted(length for length, _ in traced.values())
    print(f"SCAN FLUSH PASS: {CHAINS} chains, {total} flops, {lengths[0]} to {lengths[-1]} a chain, "
          f"flushed at 200 MHz in {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
