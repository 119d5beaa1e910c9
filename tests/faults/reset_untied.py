#!/usr/bin/env python3
"""The reset simulation must fail on a netlist whose pready register has its reset tied inactive."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_DIR = os.path.join(ROOT, "tb", "netlist")
sys.path.insert(0, BENCH_DIR)

import kit  # noqa: E402
from netlist import Connectivity, Netlist, cell_outputs, port_driver, reconnect  # noqa: E402
from scan_chains import BUFFER  # noqa: E402

EXPECTED = re.compile(r"^FAIL pready is unknown", re.M)


def main():
    netlist_path = kit.netlist_argument(sys.argv)
    work_dir = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(
        ROOT, "build", "netsim-work", "fault_reset"))
    os.makedirs(work_dir, exist_ok=True)

    # Bad netlist
    netlist = Netlist(netlist_path)
    connect = Connectivity(netlist, cell_outputs([kit.require(kit.CELL_MODELS)]))
    register = port_driver(connect, "pready", BUFFER)
    if register is None or "RESET_B" not in netlist.instances[register][1]:
        kit.fail("no register with a reset pin drives pready in %s" % netlist_path)
    with open(netlist_path) as handle:
        text = handle.read()
    bad_path = os.path.join(work_dir, "reset_untied.v")
    with open(bad_path, "w") as handle:
        handle.write(reconnect(text, register, "RESET_B", "1'b1"))
    print("RESET_B of %s tied to 1 in %s" % (register, bad_path))

    # The check must fail, naming pready
    result = subprocess.run([sys.executable, os.path.join(BENCH_DIR, "reset_check.py"), bad_path,
                             os.path.join(work_dir, "run")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL") or line.startswith("PASS"):
            print("  " + line)
    if result.returncode != 0 and EXPECTED.search(result.stdout):
        print("PASS the reset check failed on the untied pready reset")
        return
    kit.fail("the reset check did not report pready unknown (exit code %d)" % result.returncode)


if __name__ == "__main__":
    main()
