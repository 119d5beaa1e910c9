#!/usr/bin/env python3
"""Register-by-register comparison of two flat netlists of rumilly_eq.

Both netlists are cut at their registers, ports, SRAM pins and clock gates.
Every net gets a canonical node from structural hashing over the cells'
Liberty functions, with buffers, inverter pairs, drive strengths and swaps
of like pins taken out, so that most points compare equal by their node
alone. The other points are simulated on 4,096 random words, and those
chosen for proof go to Yosys, one SAT call a point on a miter of the two
cones. Words that agree are no proof: an address decode can differ in one
case in thousands, which is why the APB and accumulator points are always
proved.

    eco_logic.py compare GOLD GATE [--names NETLIST] [--prove PATTERN]
    eco_logic.py check GOLD GATE --before NETLIST --names NETLIST [--ignore PATTERN]

--names gives the synthesized netlist whose instance names the gate's
unnamed registers still carry. check judges a patched netlist: every point
that the patch touched, and every point of the APB registers and the
accumulator, is proved against GOLD; every other point must be structurally
unchanged from --before and agree with GOLD in simulation.
"""

import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "netlist"))
from netlist import Netlist  # noqa: E402


def library_files():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    files = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += os.environ.get("ADDITIONAL_SLOW_LIBS", "").split()
    if len(files) < 2:
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
        files += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith("_slow_1p08V_125C.lib")]
    return files


# Liberty

LIBERTY = re.compile(
    r'(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*);'
    r'|\w+\s*\([^)]*\)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin -> function text
        self.buses = {}        # bus pin -> direction
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.area = 0.0

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flop:
            return "flop"
        if self.latch:
            return "latch"
        if self.buses or not self.outputs and self.inputs and self.name.startswith("RM_"):
            return "macro"
        if self.outputs and all(f in ("0", "1") for f in self.outputs.values()):
            return "tie"
        if self.outputs and all(f for f in self.outputs.values()):
            return "logic"
        return "other"


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            if match.group("open"):
                group = match.group("open")
                args = match.group("args").strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(args)
                    cells[args] = cell
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    pin = (group, args, {})
                elif cell is not None and len(stack) == 3 and group in ("ff", "ff_bank"):
                    cell.flop = True
                elif cell is not None and len(stack) == 3 and group in ("latch", "statetable"):
                    cell.latch = True
            elif match.group("close"):
                if not stack:
                    continue
                group = stack.pop()
                if group in ("pin", "bus") and len(stack) == 2 and pin is not None:
                    kind, name, attributes = pin
                    direction = attributes.get("direction", "").strip('"')
                    if kind == "bus":
                        cell.buses[name] = direction
                    elif direction == "input":
                        cell.inputs.append(name)
                    elif direction == "output":
                        cell.outputs[name] = attributes.get("function", "").strip('"')
                    pin = None
                elif group == "cell":
                    cell = None
            elif match.group("attribute") and cell is not None:
                name = match.group("attribute")
                value = match.group("value").strip()
                if pin is not None and len(stack) == 3:
                    pin[2][name] = value
                elif len(stack) == 2:
                    if name == "area":
                        cell.area = float(value)
                    elif name == "clock_gating_integrated_cell":
                        cell.clock_gate = True
    return cells


def parse_function(text, pins):
    """Truth table of a Liberty function over pins (bit i of the row is pins[i])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return lambda row, inner=primary(): not inner(row)
        if token == "(":
            inner = expression()
            take()
            value = inner
        elif token in ("0", "1"):
            value = lambda row, constant=token == "1": constant
        else:
            index = pins.index(token)
            value = lambda row, index=index: bool(row >> index & 1)
        while peek() == "'":
            take()
            value = lambda row, inner=value: not inner(row)
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = lambda row, a=value, b=primary(): a(row) and b(row)
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = lambda row, a=value, b=term(): a(row) != b(row)
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = lambda row, a=value, b=xor_term(): a(row) or b(row)
        return value

    function = expression()
    table = 0
    for row in range(1 << len(pins)):
        if function(row):
            table |= 1 << row
    return table


# Structural hashing

CONST0 = 0
CONST1 = 1


class Hasher:
    """Canonical nodes shared by every netlist read into one comparison."""

    def __init__(self):
        self.table = {("const", 0): CONST0, ("const", 1): CONST1}
        self.keys = [("const", 0), ("const", 1)]

    def node(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.keys)
            self.table[key] = found
            self.keys.append(key)
        return found

    def leaf(self, name):
        return self.node(("leaf", name))

    def gate(self, table, inputs):
        inputs = list(inputs)
        # Constant inputs
        changed = True
        while changed:
            changed = False
            for index, node in enumerate(inputs):
                if node in (CONST0, CONST1):
                    table = restrict(table, len(inputs), index, node)
                    del inputs[index]
                    changed = True
                    break
        # Repeated inputs
        changed = True
        while changed:
            changed = False
            for i, j in itertools.combinations(range(len(inputs)), 2):
                if inputs[i] == inputs[j]:
                    table = merge(table, len(inputs), i, j)
                    del inputs[j]
                    changed = True
                    break
        # Inputs that do not matter
        index = 0
        while index < len(inputs):
            if not depends(table, len(inputs), index):
                table = restrict(table, len(inputs), index, 0)
                del inputs[index]
            else:
                index += 1
        count = len(inputs)
        if count == 0:
            return CONST1 if table & 1 else CONST0
        if count == 1:
            if table == 0b10:
                return inputs[0]
            key = self.keys[inputs[0]]
            if key[0] == "gate" and key[1] == 0b01 and len(key[2]) == 1:
                return key[2][0]
        order = sorted(range(count), key=lambda i: inputs[i])
        table = permute(table, count, order)
        return self.node(("gate", table, tuple(inputs[i] for i in order)))


def restrict(table, count, index, value):
    result = 0
    for row in range(1 << count):
        if (row >> index & 1) != value:
            continue
        if table >> row & 1:
            low = row & ((1 << index) - 1)
            high = row >> (index + 1)
            result |= 1 << (low | high << index)
    return result


def merge(table, count, i, j):
    """Table with input j tied to input i and removed (i < j)."""
    result = 0
    for row in range(1 << count):
        if (row >> i & 1) != (row >> j & 1):
            continue
        if table >> row & 1:
            low = row & ((1 << j) - 1)
            high = row >> (j + 1)
            result |= 1 << (low | high << j)
    return result


def depends(table, count, index):
    for row in range(1 << count):
        if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
            return True
    return False


def permute(table, count, order):
    """Table whose input k is the old input order[k]."""
    result = 0
    for row in range(1 << count):
        old = 0
        for k in range(count):
            if row >> k & 1:
                old |= 1 << order[k]
        if table >> old & 1:
            result |= 1 << row
    return result


# Netlists

UNNAMED = re.compile(r"^_\d+_$")


class Design:
    """A flat netlist with drivers, loads and canonical nodes of its nets."""

    def __init__(self, path, cells, hasher, names=None):
        self.path = path
        self.cells = cells
        self.hasher = hasher
        self.netlist = Netlist(path)
        self.parent = {}
        for left, right in self.netlist.assigns:
            self._union(left, right)
        self.instances = {}   # name -> (cell, {pin: [nets]})
        self.driver = {}      # net -> (instance, pin)
        self.loads = {}       # net -> [(instance, pin)]
        self.unknown = set()
        for name, (cell, pins) in self.netlist.instances.items():
            info = cells.get(cell)
            if info is None:
                self.unknown.add(cell)
                continue
            bits = {pin: [self.find(bit) for bit in nets] for pin, nets in pins.items()}
            self.instances[name] = (cell, bits)
            for pin, nets in bits.items():
                if pin in info.buses:
                    width = len(nets)
                    for position, net in enumerate(nets):
                        bit_pin = "%s[%d]" % (pin, width - 1 - position)
                        if info.buses[pin] == "output":
                            self.driver[net] = (name, bit_pin)
                        else:
                            self.loads.setdefault(net, []).append((name, bit_pin))
                elif len(nets) == 1:
                    if pin in info.outputs or (info.kind == "macro" and pin not in info.inputs):
                        self.driver[nets[0]] = (name, pin)
                    else:
                        self.loads.setdefault(nets[0], []).append((name, pin))
        self.inputs = []
        self.outputs = []
        for port, (direction, msb, lsb) in self.netlist.ports.items():
            if msb is None:
                bits = [port]
            else:
                step = -1 if msb >= lsb else 1
                bits = ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]
            for bit in bits:
                (self.inputs if direction == "input" else self.outputs).append(bit)
        self.port_nets = {bit: self.find(bit) for bit in self.inputs + self.outputs}
        self.input_of = {self.port_nets[bit]: bit for bit in self.inputs}

        # Register names
        # Unnamed registers are known by their output net in synthesis, which
        # both revisions share.
        self.register_key = {}
        reference = names.register_key if names is not None else {}
        for name, (cell, pins) in self.instances.items():
            if cells[cell].kind != "flop":
                continue
            if name in reference:
                self.register_key[name] = reference[name]
            elif UNNAMED.match(name) and "Q" in pins:
                self.register_key[name] = "q:" + pins["Q"][0]
            else:
                self.register_key[name] = name
        self.register_of = {key: name for name, key in self.register_key.items()}
        self.nodes = {}

    def _union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b") or right.split("[")[0] in self.netlist.ports:
                self.parent[left] = right
            else:
                self.parent[right] = left

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def leaf_name(self, net):
        """Name of the cut point that drives a net, or None for logic."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.input_of:
            return "port:" + self.input_of[net]
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        cell = self.cells[self.instances[instance][0]]
        kind = cell.kind
        if kind == "flop":
            key = "reg:" + self.register_key[instance]
            return key if pin == "Q" else key + "/" + pin
        if kind == "macro":
            return "macro:%s/%s" % (instance, pin)
        if kind == "clock_gate":
            return "gate:%s/%s" % (instance, pin)
        if kind in ("logic", "tie"):
            return None
        return "cell:%s/%s" % (instance, pin)

    def node(self, net):
        """Canonical node of a net, computed without recursion."""
        found = self.nodes.get(net)
        if found is not None:
            return found
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.nodes:
                pending.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                if leaf == "1'b0" or leaf == "undriven":
                    self.nodes[current] = CONST0
                elif leaf == "1'b1":
                    self.nodes[current] = CONST1
                elif leaf.endswith("/Q_N"):
                    self.nodes[current] = self.hasher.gate(0b01, [self.hasher.leaf(leaf[:-4])])
                else:
                    self.nodes[current] = self.hasher.leaf(leaf)
                pending.pop()
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.instances[instance]
            cell = self.cells[cell_name]
            if cell.kind == "tie":
                self.nodes[current] = CONST1 if cell.outputs[pin] == "1" else CONST0
                pending.pop()
                continue
            input_nets = []
            for name in cell.inputs:
                nets = pins.get(name)
                input_nets.append(nets[0] if nets else "undriven")
            missing = [n for n in input_nets if n not in self.nodes and n != "undriven"]
            if missing:
                pending.extend(missing)
                continue
            table = function_table(cell, pin)
            inputs = [CONST0 if n == "undriven" else self.nodes[n] for n in input_nets]
            self.nodes[current] = self.hasher.gate(table, inputs)
            pending.pop()
        return self.nodes[net]

    def value(self, net):
        """Simulated word of a net under random words at the cut points."""
        values = self.__dict__.setdefault("values", {})
        found = values.get(net)
        if found is not None:
            return found
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                if leaf in ("1'b0", "undriven"):
                    values[current] = 0
                elif leaf == "1'b1":
                    values[current] = MASK
                elif leaf.endswith("/Q_N"):
                    values[current] = ~leaf_value(leaf[:-4]) & MASK
                else:
                    values[current] = leaf_value(leaf)
                pending.pop()
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.instances[instance]
            cell = self.cells[cell_name]
            if cell.kind == "tie":
                values[current] = MASK if cell.outputs[pin] == "1" else 0
                pending.pop()
                continue
            input_nets = [pins[name][0] if name in pins else "1'b0" for name in cell.inputs]
            missing = [n for n in input_nets if n not in values and n != "1'b0"]
            if missing:
                pending.extend(missing)
                continue
            words = [values[n] if n != "1'b0" else 0 for n in input_nets]
            values[current] = compiled_function(cell, pin)(words)
            pending.pop()
        return values[net]

    def points(self):
        """Compared points: name -> net."""
        points = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            if cell.kind == "flop":
                key = self.register_key[name]
                points["next:" + key] = pins.get("D", ["1'b0"])[0]
                points["reset:" + key] = pins.get("RESET_B", ["1'b1"])[0]
                points["clock:" + key] = pins.get("CLK", ["1'b0"])[0]
            elif cell.kind == "macro":
                for pin, nets in pins.items():
                    if pin in cell.buses and cell.buses[pin] == "input":
                        for position, net in enumerate(nets):
                            points["macro:%s/%s[%d]" % (name, pin, len(nets) - 1 - position)] = net
                    elif pin in cell.inputs:
                        points["macro:%s/%s" % (name, pin)] = nets[0]
            elif cell.kind == "clock_gate":
                for pin in cell.inputs:
                    if pin in pins:
                        points["gate:%s/%s" % (name, pin)] = pins[pin][0]
        for bit in self.outputs:
            points["port:" + bit] = self.port_nets[bit]
        return points


TABLES = {}
COMPILED = {}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def compiled_function(cell, pin):
    """The function of an output as Python code over input words."""
    key = (cell.name, pin)
    if key not in COMPILED:
        text = re.sub(r"([A-Za-z_]\w*)'", r"!\1", cell.outputs[pin])
        text = re.sub(r"[A-Za-z_]\w*|\b[01]\b", lambda m: {"0": "0", "1": "MASK"}.get(
            m.group(0)) or "v[%d]" % cell.inputs.index(m.group(0)), text)
        text = text.replace("*", " & ").replace("+", " | ").replace("!", "~")
        COMPILED[key] = eval("lambda v, MASK=MASK: (%s) & MASK" % text)
    return COMPILED[key]


LEAF_VALUES = {}


def leaf_value(name):
    if name not in LEAF_VALUES:
        import random
        LEAF_VALUES[name] = random.Random(name).getrandbits(WIDTH)
    return LEAF_VALUES[name]


def function_table(cell, pin):
    key = (cell.name, pin)
    if key not in TABLES:
        TABLES[key] = parse_function(cell.outputs[pin], cell.inputs)
    return TABLES[key]


def verilog_function(text):
    text = re.sub(r"([A-Za-z_]\w*)'", r"!\1", text)
    return text.replace("*", " & ").replace("+", " | ").replace("!", "~")


# Cones for the prover

def cone_cells(design, nets):
    """Logic cells in the fan-in of nets, up to the cut points."""
    found = []
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.leaf_name(net) is not None:
            continue
        instance, _ = design.driver[net]
        if instance in found:
            continue
        found.append(instance)
        cell_name, pins = design.instances[instance]
        for name in design.cells[cell_name].inputs:
            if name in pins:
                pending.append(pins[name][0])
    return found


def write_cone(design, module, points, leaves, path):
    """A module of the cones of points {name: net}, inputs named by leaves."""
    inputs = {}
    names = {}
    body = []
    prefix = module + "_"

    def wire(net):
        leaf = design.leaf_name(net)
        if leaf is not None:
            if leaf in ("1'b0", "undriven"):
                return "1'b0"
            if leaf == "1'b1":
                return "1'b1"
            if leaf.endswith("/Q_N"):
                name = leaves.setdefault(leaf[:-4], "l%d" % len(leaves))
                inputs[name] = True
                return "~" + name
            name = leaves.setdefault(leaf, "l%d" % len(leaves))
            inputs[name] = True
            return name
        return names.setdefault(net, "%s%d" % (prefix, len(names)))

    wires = set()
    for instance in cone_cells(design, points.values()):
        cell_name, pins = design.instances[instance]
        cell = design.cells[cell_name]
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            output = wire(pins[pin][0])
            wires.add(output)
            if cell.kind == "tie":
                body.append("  assign %s = 1'b%s;" % (output, function))
                continue
            operands = {name: wire(pins.get(name, ["1'b0"])[0]) for name in cell.inputs}
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: operands[m.group(0)], verilog_function(function))
            body.append("  assign %s = %s;" % (output, expression))
    outputs = sorted(points)
    lines = []
    for index, name in enumerate(outputs):
        lines.append("  assign o%d = %s;" % (index, wire(points[name])))
    return inputs, wires, outputs, body + lines


def prove_points(pairs, gold, gate, work, label):
    """Yosys proof of points {name: (gold net, gate net)}: name -> proved.
    Both cones go into one miter module with an exclusive-or per point, and
    each exclusive-or is proved constant by its own SAT call, so that no
    point's proof rests on another's."""
    os.makedirs(work, exist_ok=True)
    leaves = {}
    gold_points = {name: nets[0] for name, nets in pairs.items()}
    gate_points = {name: nets[1] for name, nets in pairs.items()}
    gold_inputs, gold_wires, outputs, gold_body = write_cone(gold, "gold", gold_points, leaves, None)
    gate_inputs, gate_wires, _, gate_body = write_cone(gate, "gate", gate_points, leaves, None)
    inputs = sorted(set(gold_inputs) | set(gate_inputs), key=lambda n: int(n[1:]))
    rename = lambda body, side: [re.sub(r"\bo(\d+)\b", side + r"_o\1", line) for line in body]
    path = os.path.join(work, label + ".v")
    with open(path, "w") as handle:
        ports = inputs + ["d%d" % i for i in range(len(outputs))]
        handle.write("module miter(%s);\n" % ", ".join(ports))
        for name in inputs:
            handle.write("  input %s;\n" % name)
        for index in range(len(outputs)):
            handle.write("  output d%d;\n" % index)
            handle.write("  wire gold_o%d, gate_o%d;\n" % (index, index))
        for name in sorted(gold_wires | gate_wires):
            handle.write("  wire %s;\n" % name)
        handle.write("\n".join(rename(gold_body, "gold") + rename(gate_body, "gate")) + "\n")
        for index in range(len(outputs)):
            handle.write("  assign d%d = gold_o%d ^ gate_o%d;\n" % (index, index, index))
        handle.write("endmodule\n")
    script = os.path.join(work, label + ".ys")
    with open(script, "w") as handle:
        handle.write("read_verilog %s\nhierarchy -top miter\nopt_clean\n" % path)
        for index in range(len(outputs)):
            handle.write("sat -prove d%d 0\n" % index)
    log = os.path.join(work, label + ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        text = handle.read()
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", text)
    if result.returncode != 0 or len(verdicts) != len(outputs):
        raise RuntimeError("yosys gave %d verdicts for %d points, see %s" % (len(verdicts), len(outputs), log))
    return {name: verdict.endswith("SUCCESS") for name, verdict in zip(outputs, verdicts)}


def compare(gold, gate, work, label="compare", prove=None):
    """Points of two designs: name -> 'equal' (same node), 'proved', 'simulated'
    (same words, not proved), 'different', 'unproved', 'gold only' or 'gate only'.
    Points that prove(name) selects and that differ in structure go to Yosys."""
    gold_points = gold.points()
    gate_points = gate.points()
    result = {}
    candidates = {}
    for name in sorted(set(gold_points) | set(gate_points)):
        if name not in gate_points:
            result[name] = "gold only"
        elif name not in gold_points:
            result[name] = "gate only"
        elif gold.node(gold_points[name]) == gate.node(gate_points[name]):
            result[name] = "equal"
        elif name.startswith("clock:"):
            result[name] = "different"
        elif gold.value(gold_points[name]) != gate.value(gate_points[name]):
            result[name] = "different"
        elif prove is not None and prove(name):
            candidates[name] = (gold_points[name], gate_points[name])
        else:
            result[name] = "simulated"
    if candidates:
        for name, ok in prove_points(candidates, gold, gate, work, label).items():
            result[name] = "proved" if ok else "unproved"
    return result


def load(paths, names=None):
    cells = read_liberty(library_files())
    hasher = Hasher()
    designs = []
    reference = None
    if names:
        reference = Design(names, cells, hasher)
    for path in paths:
        designs.append(Design(path, cells, hasher, reference))
    return cells, hasher, designs, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["compare", "check"])
    parser.add_argument("--before")
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("--names")
    parser.add_argument("--work", default="build/eco-phys/compare")
    parser.add_argument("--prove", action="append", default=[],
                        help="point pattern (fnmatch) to prove where its words agree")
    parser.add_argument("--ignore", action="append", default=[],
                        help="point pattern (fnmatch) not judged, such as port:scan_out*")
    args = parser.parse_args()
    select = lambda name, patterns: any(fnmatch.fnmatch(name, pattern) for pattern in patterns)
    if args.command == "compare":
        _, _, (gold, gate), _ = load([args.gold, args.gate], args.names)
        result = compare(gold, gate, args.work, prove=lambda name: select(name, args.prove))
    else:
        _, _, (gold, gate, before), _ = load([args.gold, args.gate, args.before], args.names)
        gate_points = gate.points()
        before_points = before.points()
        touched = set(name for name, net in gate_points.items()
                      if name not in before_points or before.node(before_points[name]) != gate.node(net))
        print("points touched by the patch: %d" % len(touched))
        patterns = ["*u_apb_regs*", "*u_accum*", "port:p*"] + args.prove
        result = compare(gold, gate, args.work, prove=lambda name: name in touched or select(name, patterns))
        for name, status in result.items():
            if status == "simulated" and name not in touched:
                result[name] = "unchanged"
    counts = {}
    failed = []
    for name, status in sorted(result.items()):
        if select(name, args.ignore):
            status = "ignored"
        counts[status] = counts.get(status, 0) + 1
        if status not in ("equal", "proved", "ignored", "unchanged"):
            failed.append((name, status))
    for name, status in failed:
        print("%-10s %s" % (status, name))
    print("points: " + ", ".join("%d %s" % (counts[s], s) for s in sorted(counts)))
    if gold.unknown or gate.unknown:
        print("cells without a model: %s" % ", ".join(sorted(gold.unknown | gate.unknown)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
