#!/usr/bin/env python3
"""Four-state reset simulation of a netlist in Icarus: reset_check.py NETLIST [WORK_DIR]."""

import os
import re
import sys

import kit
from scan_chains import Tracer

HERE = os.path.dirname(os.path.abspath(__file__))
RUN_TIMEOUT = 900


def explain_scan_out(netlist, output):
    """Name the register behind each unknown scan_out bit."""
    match = re.search(r"^FAIL scan_out is unknown \(([01xz]{8})\)", output, re.M)
    if match is None:
        return
    tracer = Tracer(netlist)
    for index in range(8):
        if match.group(1)[7 - index] not in "xz":
            continue
        chain = tracer.chain(index)
        if chain.problem or not chain.flops:
            continue
        last = chain.flops[-1]
        reset = tracer.connect.net(last, "RESET_B")
        driver = tracer.connect.driver.get(reset)
        untied = driver is None or not tracer.cell(driver[0]).startswith("sg13g2_tie")
        print("scan_out[%d] comes from %s, %s" % (
            index, last, "which has a reset" if untied else "which has no reset (RESET_B tied high)"))


def main():
    netlist = kit.netlist_argument(sys.argv)
    work_dir = sys.argv[2] if len(sys.argv) > 2 else os.environ.get(
        "WORK_DIR", os.path.join(HERE, "..", "..", "build", "netsim-work", "reset"))
    work_dir = os.path.abspath(work_dir)
    os.makedirs(work_dir, exist_ok=True)

    image, compile_seconds = kit.compile_bench("reset_tb", netlist, work_dir)
    code, output, run_seconds = kit.run(["vvp", "-n", image], os.path.join(work_dir, "run.log"), RUN_TIMEOUT)
    print(output, end="")
    print("netlist %s: compile %.0f s, simulation %.0f s" % (netlist, compile_seconds, run_seconds))
    lines = output.splitlines()
    if code != 0:
        kit.fail("vvp stopped with code %d" % code)
    if any(line.startswith("FAIL") for line in lines):
        explain_scan_out(netlist, output)
        sys.exit(1)
    if not any(line.startswith("PASS reset") for line in lines):
        kit.fail("the simulation ended without a result")


if __name__ == "__main__":
    main()
