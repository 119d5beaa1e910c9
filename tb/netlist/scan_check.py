#!/usr/bin/env python3
"""Scan shift simulation of a netlist in Icarus: scan_check.py NETLIST [WORK_DIR]."""

import os
import sys
import time

import kit
from scan_chains import trace

HERE = os.path.dirname(os.path.abspath(__file__))
EXTRA_CYCLES = 256
RUN_TIMEOUT = 1200


def main():
    netlist = kit.netlist_argument(sys.argv)
    work_dir = sys.argv[2] if len(sys.argv) > 2 else os.environ.get(
        "WORK_DIR", os.path.join(HERE, "..", "..", "build", "netsim-work", "scan"))
    work_dir = os.path.abspath(work_dir)
    os.makedirs(work_dir, exist_ok=True)

    # Chains from the netlist
    start = time.time()
    chains, problems, flop_count = trace(netlist)
    print("%d scan flops, traced in %.0f s" % (flop_count, time.time() - start))
    for chain in chains:
        print("chain %d: %d flops, %d lockup latches, %s, clock %s" % (
            chain.index, chain.length, len(chain.lockups), "inverting" if chain.inverted else "not inverting",
            ", ".join(sorted(chain.clocks)) or "none"))
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        sys.exit(1)

    # Shift simulation
    image, compile_seconds = kit.compile_bench("scan_tb", netlist, work_dir)
    cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
    arguments = ["+cycles=%d" % cycles]
    for chain in chains:
        arguments += ["+length%d=%d" % (chain.index, chain.length),
                      "+invert%d=%d" % (chain.index, int(chain.inverted))]
    code, output, run_seconds = kit.run(["vvp", "-n", image] + arguments,
                                        os.path.join(work_dir, "run.log"), RUN_TIMEOUT)
    print(output, end="")
    print("netlist %s: %d shift cycles, compile %.0f s, simulation %.0f s" % (
        netlist, cycles, compile_seconds, run_seconds))
    lines = output.splitlines()
    if code != 0:
        kit.fail("vvp stopped with code %d" % code)
    if any(line.startswith("FAIL") or ": FAIL" in line for line in lines):
        sys.exit(1)
    if not any(line.startswith("PASS scan") for line in lines):
        kit.fail("the simulation ended without a result")


if __name__ == "__main__":
    main()
