import argparse
import glob
import os
import re
import shlex
import sys

from gate_level import ROOT, NetlistError, design_files, simulator, write_list

BENCH = os.path.join(ROOT, "tests/reset_check/tse_reset_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("plusargs", nargs="*")
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    rtl, _ = design_files()
    models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
    file_list = write_list(os.path.join(options.out, "files.f"), rtl + models + [BENCH])
    log = os.path.join(options.out, "simulation.log")
    status, output = simulator(shlex.split(options.simulator), log, "tse_reset_tb", file_list,
                               options=["--param", f"LANES={options.lanes}"], plusargs=options.plusargs,
                               timeout=options.timeout)

    problems = []
    if status is None:
        problems.append(f"the simulation ran past {options.timeout} s")
    elif status != 0:
        problems.append(f"the simulation exited with {status}")
    for line in output.splitlines():
        if re.match(r"(ERROR|STATUS|BLOCKS|DROPPED|WINDOWS|data outputs|checked|resets held)", line):
            print(line)
    watched = re.search(r"^checked (\d+) clk and (\d+) hclk cycles after reset, (\d+) and (\d+) ", output, re.M)
    held = re.search(r"^resets held for (\d+) cycles", output, re.M)
    if not watched or not held:
        problems.append("the log does not say how long the resets were held and how long the outputs were checked")
    elif watched.group(3) != "0" or watched.group(4) != "0":
        problems.append(f"a control output was wrong in {watched.group(3)} clk and {watched.group(4)} hclk cycles")
    if not re.search(r"^RESET CHECK PASS$", output, re.M):
        problems.append("the bench did not report RESET CHECK PASS")
    if problems:
        for problem in problems:
            print(problem)
        print(f"RESET CHECK FAIL: see {log}")
        return 1
    print(f"RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for "
          f"{watched.group(1)} clk and {watched.group(2)} hclk cycles after resets of {held.group(1)} cycles, "
          f"from unknown flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"RESET CHECK FAIL: {error}")
        sys.exit(1)
