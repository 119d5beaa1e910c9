#!/usr/bin/env python3
"""The scan check must fail on a netlist with a broken chain, and on one whose clock gate ignores scan_en."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_DIR = os.path.join(ROOT, "tb", "netlist")
sys.path.insert(0, BENCH_DIR)

import kit  # noqa: E402
from netlist import reconnect, written_name  # noqa: E402
from scan_chains import CLOCK_GATE, Tracer  # noqa: E402

BROKEN_CHAIN = 2


def scan_check(bad_path, work_dir, expected):
    """Run the scan check on a bad netlist; True when it fails with the expected line."""
    result = subprocess.run([sys.executable, os.path.join(BENCH_DIR, "scan_check.py"), bad_path, work_dir],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if "FAIL" in line or "PASS" in line:
            print("  " + line)
    return result.returncode != 0 and re.search(expected, result.stdout, re.M) is not None


def main():
    netlist_path = kit.netlist_argument(sys.argv)
    work_dir = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(
        ROOT, "build", "netsim-work", "fault_scan"))
    os.makedirs(work_dir, exist_ok=True)
    tracer = Tracer(netlist_path)
    with open(netlist_path) as handle:
        text = handle.read()
    failures = []

    # Broken chain
    # The middle flop of one chain takes its scan data from its own D net,
    # so the flop before it ends the chain.
    chain = tracer.chain(BROKEN_CHAIN)
    if chain.problem or chain.length < 3:
        kit.fail("chain %d cannot be traced in the good netlist: %s" % (BROKEN_CHAIN, chain.problem))
    middle = chain.flops[chain.length // 2]
    before = chain.flops[chain.length // 2 - 1]
    wrong_net = tracer.netlist.instances[middle][1]["D"][0]
    bad_path = os.path.join(work_dir, "chain_broken.v")
    with open(bad_path, "w") as handle:
        handle.write(reconnect(text, middle, "SCD", written_name(wrong_net, tracer.netlist.widths)))
    print("SCD of %s (flop %d of chain %d) moved to its own D net %s" % (
        middle, chain.length // 2 + 1, BROKEN_CHAIN, wrong_net))
    expected = r"^FAIL chain %d is broken after %s" % (BROKEN_CHAIN, re.escape(before))
    if scan_check(bad_path, os.path.join(work_dir, "broken"), expected):
        print("PASS the scan check found the broken chain")
    else:
        failures.append("the scan check did not report chain %d broken after %s" % (BROKEN_CHAIN, before))

    # Clock gate that ignores scan_en
    # Its registers then shift only when their functional enable happens to
    # be high, which the trace cannot see and the simulation must.
    gates = sorted(name for name, (cell, _) in tracer.netlist.instances.items() if CLOCK_GATE.match(cell))
    if not gates:
        kit.fail("no clock gate in %s" % netlist_path)
    gate = gates[0]
    bad_path = os.path.join(work_dir, "gate_untested.v")
    with open(bad_path, "w") as handle:
        handle.write(reconnect(text, gate, "SCE", "1'b0"))
    print("SCE of clock gate %s tied to 0" % gate)
    if scan_check(bad_path, os.path.join(work_dir, "gate"), r"^chain \d+ length \d+: FAIL"):
        print("PASS the scan simulation failed behind the clock gate")
    else:
        failures.append("the scan simulation did not fail behind clock gate %s" % gate)

    for failure in failures:
        print("FAIL " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
