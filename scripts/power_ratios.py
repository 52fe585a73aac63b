import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from gate_level import ROOT, Netlist, NetlistError, design_files, kit_models, output_pins, simulator, sram_models, \
    write_list
from saif_pins import read_nets, write_pins
import power_breakdown

PROBE = os.path.join(ROOT, "tests/power/tse_power_top.sv")
SCOPE = ["tse_power_top", "bench", "dut"]
# Cell flops start from a random state, as in silicon, so that a flop that
# no reset reaches holds a value rather than an unknown.
RANDOM_SEED = 1

# Each load, the bench run that gives it, and the blocks that its window
# must capture. The quarter window is measured over 64 block periods.
LOADS = [("full", "workload", 32), ("quarter", "quarter", 16), ("idle", "idle", 0)]
QUARTER_PERIODS = 64
CLK_PS = 941
# A block writes every word of each capture SRAM once and reads it once.
SRAM_ACCESSES = 256
SS_VOLTAGE = 0.63
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")


# SIMULATION
# The first run finds the window and the second writes the activity in it.
def simulate(command, out, file_list, load, test, block_period, timeout):
    arguments = ["--gates", "--random-start", str(RANDOM_SEED), "--param", f"CLK_PS={CLK_PS}"]
    plusargs = [f"+test={test}", f"+load={load}", f"+block_period={block_period}", f"+period_ns={CLK_PS / 1000:g}"]
    status, output = simulator(command, os.path.join(out, f"{load}_window.log"), "tse_power_top", file_list,
                               options=arguments, plusargs=plusargs, timeout=timeout)
    window = re.search(r"^POWER WINDOW \w+ from (\d+) ps, (\d+) clk cycles", output, re.M)
    if status is None or status != 0 or not window:
        raise NetlistError(f"{load}: the window run failed (status {status}), see {out}/{load}_window.log")
    start = int(window.group(1))

    saif = os.path.join(out, f"{load}_nets.saif")
    log = os.path.join(out, f"{load}.log")
    status, output = simulator(command, log, "tse_power_top", file_list,
                               options=arguments + ["--activity", saif, "--scope", ".".join(SCOPE),
                                                    "--from", str(start)],
                               plusargs=plusargs, timeout=timeout)
    if status is None:
        raise NetlistError(f"{load}: the activity run ran past {timeout} s")
    if status != 0:
        raise NetlistError(f"{load}: the activity run exited with {status}, see {log}")
    ended = re.search(r"^POWER WINDOW END at (\d+) ps after (\d+) clk cycles: (\d+) blocks offered, "
                      r"(\d+) correction beats, (\d+) AHB transfers", output, re.M)
    if not ended or window.group(0) not in output:
        raise NetlistError(f"{load}: the activity run did not reach the end of its window, see {log}")
    cycles = int(ended.group(2))
    if int(ended.group(1)) != start + cycles * CLK_PS:
        raise NetlistError(f"{load}: the window does not hold whole clk cycles, see {log}")
    return {"saif": saif, "test": test, "cycles": cycles, "nominal": int(window.group(2)),
            "offered": int(ended.group(3)), "beats": int(ended.group(4)), "transfers": int(ended.group(5)),
            "bench_errors": len(re.findall(r"^ERROR ", output, re.M))}


# The layout must hold exactly the netlist's cells, besides taps and fill,
# or the activity lands on the wrong design.
def check_layout(path, netlist):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not PHYSICAL_CELLS.match(match.group(2)):
                    cells[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not cells:
        raise NetlistError(f"{path} has no components")
    extra = sorted(set(cells) - set(netlist.cells))
    missing = sorted(set(netlist.cells) - set(cells))
    changed = sorted(name for name in set(cells) & set(netlist.cells) if cells[name] != netlist.cells[name][0])
    if extra or missing or changed:
        example = (extra + missing + changed)[0]
        raise NetlistError(f"the layout and the netlist differ: {len(extra)} cells only in the layout, {len(missing)} "
                           f"only in the netlist, {len(changed)} of another type, such as {example}")


# Blocks captured in the window, from the cycles in which the capture SRAMs
# are enabled
def captured_blocks(netlist, nets):
    cycles = []
    for instance, (cell, pins) in netlist.cells.items():
        if cell == "fakeram7_128x64":
            fields = nets.get(pins.get("ce_in"))
            if fields is None:
                raise NetlistError(f"no activity on the chip enable of {instance}")
            cycles.append(fields["T1"] / CLK_PS)
    if len(cycles) != 8:
        raise NetlistError(f"{len(cycles)} capture SRAMs in the netlist, expected 8")
    return sum(cycles) / len(cycles) / SRAM_ACCESSES


# POWER
# Energy C V^2 each clock period on a clock net that no cell drives.
def clock_root_power(text):
    units = re.search(r"^\s*capacitance\s+1fF\s*$", text, re.M)
    if not units:
        raise NetlistError("the power analysis does not count capacitance in fF")
    periods = dict(re.findall(r"^CLOCK PERIOD (\w+) ([\d.]+)$", text, re.M))
    if "clk" not in periods:
        raise NetlistError("the power analysis gives no period for clk")
    if abs(float(periods["clk"]) - CLK_PS) > 0.5:
        raise NetlistError(f"the constraints give clk a period of {periods['clk']} ps, not {CLK_PS}")
    power = 0.0
    for clock in ("clk", "hclk"):
        match = re.search(r"^CLOCK NET " + clock + r"\n.*?Total capacitance:\s*([\d.]+)(?:-([\d.]+))?", text,
                          re.M | re.S)
        if not match or clock not in periods:
            raise NetlistError(f"no capacitance or period for clock net {clock}")
        capacitance = float(match.group(2) or match.group(1))
        power += capacitance * 1e-15 * SS_VOLTAGE ** 2 / (float(periods[clock]) * 1e-12)
    return power


def open_output(netlist, name):
    instance, _, pin = name.rpartition("/")
    if instance not in netlist.cells:
        return False
    cell, pins = netlist.cells[instance]
    return pin in netlist.outputs.get(cell, ()) and pins.get(pin) is None


def parse_power(text):
    results = {}
    for block in re.split(r"^LOAD ", text, flags=re.M)[1:]:
        load = block.split()[0]
        annotated = re.search(r"^saif\s+(\d+)", block, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", block, re.M)
        listed = re.search(r"^Unannotated pins:\n((?: \S+\n)*)", block, re.M)
        total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, re.M)
        macro = re.search(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, re.M)
        if not (annotated and unannotated and total and macro):
            raise NetlistError(f"the power report of load {load} could not be read")
        pins = listed.group(1).split() if listed else []
        if len(pins) != int(unannotated.group(1)):
            raise NetlistError(f"the power report of load {load} lists {len(pins)} pins without activity, "
                               f"not {unannotated.group(1)}")
        # A spare cell's output drives nothing, so the simulation gives it no
        # activity. Its inputs are tied, so the output is constant.
        spares = [pin for pin in pins if pin.startswith("spare_")]
        results[load] = {
            "annotated": int(annotated.group(1)),
            "unannotated": len(pins) - len(spares),
            "unannotated_pins": [pin for pin in pins if not pin.startswith("spare_")],
            "spare_outputs": len(spares),
            "total": float(total.group(4)),
            "macro": float(macro.group(4)),
        }
    return results


def main():
    global CLK_PS
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    # The power analysis alone takes about 260 s on an idle machine, so the
    # watchdog leaves room for a loaded one.
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--period-ps", type=int, default=CLK_PS, help="clk period of the build")
    parser.add_argument("--breakdown", action="store_true",
                        help="also give the power by group and by unit and the flops clocked a cycle")
    parser.add_argument("--bound", action="append", default=[], metavar="LOAD=MW",
                        help="highest standard-cell power at a load, for a release with a power target")
    options = parser.parse_args()
    CLK_PS = options.period_ps
    print(f"clk period {CLK_PS} ps")
    started = time.time()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    block_period = 256 + 1024 // options.lanes
    bounds = {}
    for bound in options.bound:
        load, _, value = bound.partition("=")
        if load not in [name for name, _, _ in LOADS]:
            raise NetlistError(f"--bound names no load: {bound}")
        bounds[load] = float(value)

    # SNAPSHOT
    # The flow may rewrite its results while this runs, so the netlist and
    # layout are copied first.
    netlist_path = os.path.join(options.out, "netlist.v")
    layout_path = os.path.join(options.out, "layout.def")
    shutil.copyfile(options.netlist, netlist_path)
    shutil.copyfile(options.layout, layout_path)
    models = kit_models(os.path.join(options.out, "cells"))
    netlist = Netlist(netlist_path, output_pins(models + sram_models()))
    check_layout(layout_path, netlist)
    _, bench = design_files()
    file_list = write_list(os.path.join(options.out, "files.f"),
                           models + sram_models() + [netlist_path] + bench + [PROBE])

    # ACTIVITY
    command = shlex.split(options.simulator)
    problems = []
    runs = {}
    activity = []
    for load, test, blocks in LOADS:
        run = simulate(command, options.out, file_list, load, test, block_period, options.timeout)
        duration, nets = read_nets(run["saif"], SCOPE)
        if abs(duration - run["cycles"] * CLK_PS) > 2:
            raise NetlistError(f"{load}: the activity covers {duration} ps, not the {run['cycles']} cycles of the window")
        run["unknown"] = sum(fields.get("TX", 0) for fields in nets.values()) / (duration * len(nets))
        run["captured"] = captured_blocks(netlist, nets)
        if abs(run["captured"] - blocks) > 0.25:
            problems.append(f"{load}: the window captured {run['captured']:.2f} blocks, expected {blocks}")
        if load == "idle" and (run["offered"] or run["transfers"]):
            problems.append(f"idle: {run['offered']} blocks and {run['transfers']} AHB transfers in the window")
        pins_saif = os.path.join(options.out, f"{load}_pins.saif")
        write_pins(pins_saif, "tse", duration, nets, netlist)
        activity += [load, pins_saif]
        runs[load] = run

    # POWER AT SS
    environment = dict(os.environ, TSE_DEF=layout_path, TSE_SDC=os.path.abspath(options.sdc),
                       TSE_SPEF=os.path.abspath(options.spef) if options.spef else "",
                       TSE_ACTIVITY=" ".join(activity), TSE_BREAKDOWN=options.out if options.breakdown else "")
    log = os.path.join(options.out, "power.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                     os.path.join(ROOT, "scripts/power.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError(f"the power analysis ran past {options.timeout} s")
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        raise NetlistError(f"the power analysis exited with {status}, see {log}")
    power = parse_power(text)
    root = clock_root_power(text)
    for load, _, _ in LOADS:
        if load not in power:
            raise NetlistError(f"no power figure for load {load}, see {log}")
        power[load]["cells"] = power[load]["total"] - power[load]["macro"] + root
        # An output that connects to no net, such as the unused sum or carry
        # of an adder cell, has nothing to simulate. The power analysis takes
        # its activity from the cell's inputs.
        open_outputs = [pin for pin in power[load]["unannotated_pins"] if open_output(netlist, pin)]
        power[load]["unannotated"] -= len(open_outputs)
        if open_outputs:
            print(f"{load}: {len(open_outputs)} cell outputs connect to no net and have no activity "
                  "(not in the pass rule)")
        if power[load]["unannotated"]:
            problems.append(f"{load}: {power[load]['unannotated']} pins have no activity from the simulation")
        if power[load]["spare_outputs"]:
            print(f"{load}: {power[load]['spare_outputs']} spare cell outputs drive nothing and have no activity "
                  "(not in the pass rule)")

    # The quarter window runs on past 64 block periods until its set has
    # left. Those extra cycles are idle time in a steady quarter load, so
    # they are taken out again at idle power.
    quarter = runs["quarter"]
    nominal = QUARTER_PERIODS * block_period
    for kind in ("cells", "macro"):
        energy = power["quarter"][kind] * quarter["cycles"] - power["idle"][kind] * (quarter["cycles"] - nominal)
        power["quarter"][kind] = energy / nominal

    # RESULTS
    print(f"{'load':<8} {'bench run':<10} {'cycles':>7} {'captured':>8} {'unknown':>8} {'cells mW':>9} "
          f"{'macros mW':>10} {'bench errors':>13}")
    for load, _, _ in LOADS:
        run = runs[load]
        print(f"{load:<8} {run['test']:<10} {run['cycles']:>7} {run['captured']:>8.2f} {run['unknown']:>8.2%} "
              f"{power[load]['cells'] * 1e3:>9.3f} {power[load]['macro'] * 1e3:>10.3f} {run['bench_errors']:>13}")
    print(f"Block period {block_period} cycles at {options.lanes} lanes. The quarter figures are for {nominal} "
          f"cycles. Its window ran {quarter['cycles'] - nominal} cycles longer for its set, and those were taken "
          f"out at idle power.")
    print(f"Cell power includes {root * 1e6:.1f} uW on the clock port nets, which no cell of the block drives.")

    if options.breakdown:
        loads = [(load, os.path.join(options.out, f"instances_{load}.rpt"), read_nets(runs[load]["saif"], SCOPE)[1],
                  runs[load]["cycles"]) for load, _, _ in LOADS]
        by_group, by_unit, clocked, flops = power_breakdown.breakdown(netlist, loads, nominal, root)
        for load, _, _ in LOADS:
            total = sum(by_group[name][load] for name in power_breakdown.GROUPS)
            if abs(total - power[load]["cells"]) > 0.002 * power[load]["cells"]:
                raise NetlistError(f"{load}: the instances add up to {total * 1e3:.3f} mW, not the "
                                   f"{power[load]['cells'] * 1e3:.3f} mW of the report")
        lines = power_breakdown.report(by_group, by_unit, clocked, flops, [load for load, _, _ in LOADS])
        with open(os.path.join(options.out, "breakdown.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))

    full = power["full"]["cells"]
    idle_ratio = power["idle"]["cells"] / full
    quarter_ratio = power["quarter"]["cells"] / full
    if idle_ratio > IDLE_LIMIT:
        problems.append(f"idle is {idle_ratio:.1%} of full load, over {IDLE_LIMIT:.0%}")
    if quarter_ratio > QUARTER_LIMIT:
        problems.append(f"quarter load is {quarter_ratio:.1%} of full load, over {QUARTER_LIMIT:.0%}")
    for load, limit in bounds.items():
        measured = power[load]["cells"] * 1e3
        print(f"{load}: {measured:.3f} mW of standard-cell power, bound {limit:.3f} mW")
        if measured > limit:
            problems.append(f"{load}: standard-cell power {measured:.3f} mW is over the bound of {limit:.3f} mW")
    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"POWER RATIOS {verdict}: idle/full {idle_ratio:.1%} (limit {IDLE_LIMIT:.0%}), quarter/full "
          f"{quarter_ratio:.1%} (limit {QUARTER_LIMIT:.0%}), standard cells at SS {full * 1e3:.2f} mW full, "
          f"{power['quarter']['cells'] * 1e3:.2f} mW quarter, {power['idle']['cells'] * 1e3:.2f} mW idle, "
          f"from gate-level activity in {time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"POWER RATIOS FAIL: {error}")
        sys.exit(1)
