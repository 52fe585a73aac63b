import argparse
import os
import re
import shlex
import sys

from gate_level import ROOT, NetlistError, kit_models, simulator, sram_models, write_list

BENCH = os.path.join(ROOT, "tests/id_read/tse_id_read_tb.sv")


# A read of ID on a gate-level netlist, after a reset of both domains
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True, help="the ID word, such as 0x75E00104")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    expected = int(options.expect, 16)

    models = kit_models(os.path.join(options.out, "cells"))
    files = models + sram_models() + [os.path.abspath(options.netlist), BENCH]
    file_list = write_list(os.path.join(options.out, "files.f"), files)
    log = os.path.join(options.out, "simulation.log")
    status, output = simulator(shlex.split(options.simulator), log, "tse_id_read_tb", file_list, options=["--gates"],
                               timeout=options.timeout)
    if status is None:
        raise NetlistError(f"the simulation ran past {options.timeout} s")
    if status != 0:
        raise NetlistError(f"the simulation exited with {status}, see {log}")
    read = re.search(r"^ID 0x([0-9a-fA-FxXzZ]{8}) hresp (\S) after (\d+) wait cycles$", output, re.M)
    if not read:
        raise NetlistError(f"the simulation reported no ID read, see {log}")
    word, response, waits = read.groups()
    if not re.fullmatch(r"[0-9a-fA-F]{8}", word) or int(word, 16) != expected or response != "0":
        print(f"ID READ FAIL: ID reads 0x{word} with hresp {response}, expected 0x{expected:08X} with hresp 0")
        return 1
    print(f"ID READ PASS: ID reads 0x{expected:08X} after {waits} wait cycles, from {os.path.basename(options.netlist)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"ID READ FAIL: {error}")
        sys.exit(1)
