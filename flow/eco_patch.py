#!/usr/bin/env python3
"""Netlist patch that turns revision A's database into revision B.

    eco_patch.py BASE_SYNTH ECO_SYNTH DB_NETLIST DB_PLACES PATCH_TCL REPORT

The registers whose next state changed come from comparing the two
synthesized netlists. The accumulator's write data and overflow flag are
built by hand on the sums that revision A already forms. Every other changed
register is mended where its cone in the new netlist first differs from the
database, by copies of the new netlist's cells that reuse database nets of
the same function. The patch is written as odb commands for flow/eco.tcl.
"""

import fnmatch
import re
import sys

import eco_logic
from eco_logic import CONST0, CONST1, MASK

FLOP = "sg13g2_sdfrbpq_1"
FANOUT_LIMIT = 8
# A clock, scan-enable or reset net beside a spare flop keeps one slot free
# for a metal-only change (the plan's slot rule), so new flops fill such a
# net only to this count where another is at hand.
SLOT_LIMIT = FANOUT_LIMIT - 1
# Longest reach of a new cell's output without a buffer, in database units.
# The flag's terms now start at flops, so only slew and capacitance bound
# it, and a size-1 gate meets those to about 1 mm. Every buffer counts
# against the ECO's 400 cells.
LONG_NET = 500000
LONG_NET_BUFFER = "sg13g2_buf_4"
# The accumulator's sums, revision A's own adders
LANES = {
    "re": {"flops": "u_accum.x0_write_data[%d]$_DFF_P_", "bits": range(0, 32), "old": "u_accum.x_old[31]$_DFF_P_",
           "product": "u_accum.x_product_add[31]$_DFFE_PP_", "first": "u_accum.x_first_add$_DFFE_PP_"},
    "im": {"flops": "u_accum.x0_write_data[%d]$_DFF_P_", "bits": range(32, 64), "old": "u_accum.x_old[63]$_DFF_P_",
           "product": "u_accum.x_product_add[63]$_DFFE_PP_", "first": "u_accum.x_first_add$_DFFE_PP_"},
    "power": {"flops": "u_accum.p0_write_data[%d]$_DFF_P_", "bits": range(0, 32), "old": "u_accum.p_old[31]$_DFF_P_",
              "product": "u_accum.p_product_add[31]$_DFFE_PP_", "first": "u_accum.p_first_add$_DFFE_PP_"},
}
CROSS_ADD = "u_accum.x_add$_DFF_PN0_"
POWER_ADD = "u_accum.p_add$_DFF_PN0_"
OVERFLOW = "u_accum.overflow$_DFFE_PN0P_"
CROSS_SATURATED = "u_accum.x_saturated"
POWER_SATURATED = "u_accum.p_saturated"
CLEAR_DELAYED = "u_accum.clear_delayed"


class Patch:
    """Cells, nets and pin moves to apply to the database."""

    def __init__(self, db, places, cells):
        self.db = db
        self.places = places
        self.cells = cells
        self.new_cells = {}     # name -> [master, {pin: net}]
        self.new_nets = []
        self.moves = []         # (instance, pin, net): existing pins moved to another net
        self.removed = []
        self.count = 0
        self.loads = {net: list(loads) for net, loads in db.loads.items()}
        self.hints = {}
        self.fixed = set()

    # Nets and cells
    def net(self, hint="net"):
        self.count += 1
        name = "eco_%s_%d" % (hint, self.count)
        self.new_nets.append(name)
        return name

    def cell(self, master, pins, hint="cell", name=None):
        if name is None:
            self.count += 1
            name = "eco_%s_%d" % (hint, self.count)
        self.new_cells[name] = [master, dict(pins)]
        info = self.cells[master]
        for pin, net in pins.items():
            if pin not in info.outputs:
                self.loads.setdefault(net, []).append((name, pin))
        return name

    def gate(self, master, inputs, hint, near=None):
        output = self.net(hint)
        pins = dict(inputs)
        pins[list(self.cells[master].outputs)[0]] = output
        name = self.cell(master, pins, hint)
        if near is not None:
            self.hints[name] = near
        return output

    def move(self, instance, pin, net):
        old = self.db.pin(instance, pin) if instance in self.db.instances else self.new_cells[instance][1].get(pin)
        if old is not None and (instance, pin) in self.loads.get(old, []):
            self.loads[old].remove((instance, pin))
        if instance in self.new_cells:
            self.new_cells[instance][1][pin] = net
        else:
            self.moves.append((instance, pin, net))
        self.loads.setdefault(net, []).append((instance, pin))

    def place(self, instance):
        return self.places.get(instance)

    def fanout(self, net):
        return len([1 for inst, _ in self.loads.get(net, []) if not self.is_antenna(inst)])

    def driver_of(self, net):
        for name, (master, pins) in self.new_cells.items():
            for pin, other in pins.items():
                if other == net and pin in self.cells[master].outputs:
                    return name
        driver = self.db.driver.get(net)
        return driver[0] if driver else None

    def pins_of(self, instance):
        if instance in self.new_cells:
            return self.new_cells[instance][1]
        pins = {pin: nets[0] for pin, nets in self.db.instances[instance][1].items() if len(nets) == 1}
        for moved, pin, net in self.moves:
            if moved == instance:
                pins[pin] = net
        return pins

    def is_antenna(self, instance):
        if instance in self.new_cells:
            return False
        return "antenna" in self.db.instances[instance][0]

    def driver_place(self, net):
        driver = self.db.driver.get(net)
        if driver is not None:
            return self.place(driver[0])
        for inst, _ in self.loads.get(net, []):
            if self.place(inst):
                return self.place(inst)
        return None


def distance(a, b):
    if a is None or b is None:
        return 1e12
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                places[fields[0].replace("\\", "")] = (int(fields[1]), int(fields[2]))
    return places


# Functional reuse

def values_of(db):
    """Database nets by their simulated word."""
    by_value = {}
    for net, driver in db.driver.items():
        kind = db.cells[db.instances[driver[0]][0]].kind
        if kind not in ("logic", "flop", "macro", "tie"):
            continue
        by_value.setdefault(db.value(net), []).append(net)
    for bit in db.inputs:
        net = db.port_nets[bit]
        if buffered_port_net(db, net) == net:
            by_value.setdefault(db.value(net), []).append(net)
    return by_value


def delayed_register_net(db, net):
    """An APB register's output after the hold cells that revision A put on
    it. Every pclk path needs 0.7 ns at the fast corner, and copies that read
    the flop itself took 86 hold cells in the ECO's repair, most of them on
    prdata's hold loops. The delayed net has the flop's function, and pclk
    paths have setup to spare."""
    delays = [load for load in db.loads.get(net, []) if db.instances[load[0]][0].startswith("sg13g2_dlygate")]
    if len(delays) != 1:
        return net
    instance, _ = delays[0]
    return buffered_port_net(db, db.pin(instance, "X"))


def buffered_port_net(db, net):
    """The net after an input port's buffer and hold cells, the one that
    revision A's logic reads. A copy that read the port net itself would
    skip the hold cells, and the ECO's hold repair then put new ones on the
    APB paths, 1 ns over their setup budget."""
    seen = set()
    while net not in seen:
        seen.add(net)
        loads = [load for load in db.loads.get(net, []) if "antenna" not in db.instances[load[0]][0]]
        if len(loads) != 1:
            break
        instance, pin = loads[0]
        master, _ = db.instances[instance]
        outputs = list(db.cells[master].outputs.items())
        if len(outputs) != 1 or outputs[0][1] != pin or db.pin(instance, outputs[0][0]) is None:
            break
        net = db.pin(instance, outputs[0][0])
    return net


class Reuse:
    """Database nets of a given function, found by their simulated word.
    Words can agree where functions differ in a rare case (an address
    decode), so every match is kept for a proof, and a refuted one is
    banned in the next build."""

    def __init__(self, patch, eco, by_value, bans, trusted):
        self.patch = patch
        self.eco = eco
        self.db = patch.db
        self.by_value = by_value
        self.bans = bans
        self.trusted = trusted
        self.matches = []
        self.copies = {}

    def nearest(self, nets, near, limit=FANOUT_LIMIT):
        usable = ([n for n in nets if self.patch.fanout(n) < limit]
                  or [n for n in nets if self.patch.fanout(n) < FANOUT_LIMIT] or nets)
        if limit == FANOUT_LIMIT:
            return min(usable, key=lambda n: (distance(self.patch.driver_place(n), near), n))
        return min(usable, key=lambda n: (self.pin_distance(n, near), n))

    def pin_distance(self, net, near):
        """Distance to the net's nearest placed pin, where a new load joins
        its wire."""
        points = [self.patch.driver_place(net)]
        points += [self.patch.place(load) for load, _ in self.patch.loads.get(net, [])
                   if load in self.patch.places]
        return min((distance(point, near) for point in points if point), default=1 << 40)

    def find(self, value, near, net, limit=FANOUT_LIMIT):
        if value in (0, MASK):
            return None
        node = self.eco.node(net)
        nets = [n for n in self.by_value.get(value, []) if (node, self.db.node(n)) not in self.bans]
        if not nets:
            return None
        found = self.nearest(nets, near, limit)
        if (node, self.db.node(found)) not in self.trusted:
            self.matches.append((net, found))
        return found

    def constant(self, value, near):
        ties = [n for n, d in self.db.driver.items()
                if self.db.cells[self.db.instances[d[0]][0]].kind == "tie"
                and self.db.cells[self.db.instances[d[0]][0]].outputs[d[1]] == ("1" if value else "0")]
        if ties:
            return self.nearest(ties, near)
        output = self.patch.net("tie")
        self.patch.cell("sg13g2_tiehi" if value else "sg13g2_tielo", {"L_HI" if value else "L_LO": output}, "tie")
        return output

    def copy(self, net, near, leaves, own=False):
        """A database net with the function of an ECO-netlist net. With own,
        the net is looked up again for this place and keeps a slot where it
        can: the new flops share one reset net in the ECO netlist, and the copy
        found for the first of them had put all five on one buffer 400 um
        from some of them (399 fF on its output in run signoff-08)."""
        if net in self.copies and not own:
            return self.copies[net]
        leaf = self.eco.leaf_name(net)
        if leaf is not None and leaf in leaves:
            found = leaves[leaf]
        elif net in ("1'b0", "1'b1") or self.eco.node(net) in (CONST0, CONST1):
            found = self.constant(self.eco.node(net) == CONST1 if net not in ("1'b0", "1'b1") else net == "1'b1", near)
        else:
            found = self.find(self.eco.value(net), near, net, SLOT_LIMIT if own else FANOUT_LIMIT)
            if found is None:
                if leaf is not None:
                    raise RuntimeError("no database net for the cut point %s" % leaf)
                instance, pin = self.eco.driver[net]
                master, pins = self.eco.instances[instance]
                cell = self.eco.cells[master]
                if len(cell.inputs) == 1 and eco_logic.function_table(cell, pin) == 0b10:
                    found = self.copy(pins[cell.inputs[0]][0], near, leaves)
                else:
                    inputs = {name: self.copy(pins[name][0], near, leaves) for name in cell.inputs if name in pins}
                    found = self.patch.gate(master, inputs, "copy", near)
        self.copies[net] = found
        return found


# Changed registers

def changed_points(base, eco, work):
    result = eco_logic.compare(
        base, eco, work, "registers",
        prove=lambda name: any(fnmatch.fnmatch(name, p) for p in ("*u_apb_regs*", "*u_accum*", "port:p*")))
    changed = {}
    for name, status in result.items():
        if status in ("different", "unproved", "gate only", "gold only"):
            changed[name] = status
    return result, changed


def flop_pin(design, key, pin):
    instance = design.register_of[key]
    return design.pin(instance, pin)


# Accumulator saturation

def saturation(patch, db):
    """Saturating write data on revision A's sums, and the overflow terms.

    Only the sum's bit 31 is late, at the end of the carry chain, so every
    term is formed early from the operand signs and the first-window flag
    and meets bit 31 in the last gate ahead of the per-bit gates. Each late
    term is repeated once per eight bits instead of buffered, and bit 31
    reaches those copies through two buffers, so no net drives more than
    eight loads."""
    q = lambda name: flop_pin(db, name, "Q")
    first_inverted = {}
    terms = {}
    # The flag gates sit beside bit 31, up to 900 um from the add registers
    # that enable them, so each add register's output gets one buffer of its
    # own beside the register to drive that wire.
    add_buffers = {}

    def add_buffer(name):
        if name not in add_buffers:
            net = patch.gate("sg13g2_buf_4", {"A": q(name)}, "sat_add_buffer", patch.place(db.register_of[name]))
            patch.fixed.add(patch.driver_of(net))
            add_buffers[name] = net
        return add_buffers[name]
    for lane, spec in LANES.items():
        flops = [spec["flops"] % bit for bit in spec["bits"]]
        sums = [flop_pin(db, flop, "D") for flop in flops]
        old, product, first = q(spec["old"]), q(spec["product"]), q(spec["first"])
        top = sums[-1]
        hint = patch.place(db.register_of[flops[-1]])
        gate = lambda master, inputs, name: patch.gate(master, inputs, "sat_%s_%s" % (lane, name), hint)
        if first not in first_inverted:
            first_inverted[first] = patch.gate("sg13g2_inv_1", {"A": first}, "sat_first_n", hint)
        first_n = first_inverted[first]
        late = [gate("sg13g2_buf_2", {"A": top}, "sum_buffer") for _ in range(2)]
        groups = [flops[start:start + 8] for start in range(0, len(flops), 8)]

        if lane == "power":
            # Unsigned carry out: (a & b) | ((a | b) & !s), set on every bit
            either_n = gate("sg13g2_o21ai_1", {"A1": old, "A2": product, "B1": first_n}, "either_n")
            both_n = gate("sg13g2_nand3b_1", {"A_N": first, "B": old, "C": product}, "both_n")
            for index, group in enumerate(groups):
                set_high = gate("sg13g2_o21ai_1", {"A1": either_n, "A2": late[index % 2], "B1": both_n}, "set")
                for flop in group:
                    bit_sum = sums[flops.index(flop)]
                    patch.move(db.register_of[flop], "D",
                               gate("sg13g2_or2_1", {"A": bit_sum, "B": set_high}, "bit"))
            flag = gate("sg13g2_o21ai_1", {"A1": either_n, "A2": late[1], "B1": both_n}, "flag")
            terms[lane] = gate("sg13g2_nand2_1", {"A": add_buffer(POWER_ADD), "B": flag}, "flag_n")
            for net in (flag, terms[lane]):
                patch.fixed.add(patch.driver_of(net))
            continue

        # Signed: both signs 0 and bit 31 set is positive overflow, both
        # signs 1 and bit 31 clear is negative overflow. The sign bit itself
        # takes the operand sign whenever the signs agree.
        positive = gate("sg13g2_nor3_1", {"A": old, "B": product, "C": first}, "positive")
        negative = gate("sg13g2_and3_1", {"A": old, "B": product, "C": first_n}, "negative")
        differ = gate("sg13g2_xor2_1", {"A": old, "B": product}, "signs_differ")
        agree = gate("sg13g2_nor2_1", {"A": differ, "B": first}, "signs_agree")
        sign_flop = flops[-1]
        patch.move(db.register_of[sign_flop], "D",
                   gate("sg13g2_mux2_1", {"A0": top, "A1": old, "S": agree}, "sign"))
        for index, group in enumerate(groups):
            group = [flop for flop in group if flop != sign_flop]
            set_high = gate("sg13g2_and2_1", {"A": late[index % 2], "B": positive}, "set")
            clear_n = gate("sg13g2_nand2b_1", {"A_N": late[index % 2], "B": negative}, "clear_n")
            for flop in group:
                bit_sum = sums[flops.index(flop)]
                patch.move(db.register_of[flop], "D",
                           gate("sg13g2_a21o_1", {"A1": bit_sum, "A2": clear_n, "B1": set_high}, "bit"))
        # Saturating write of this lane for the flag, active low: a write
        # whose signs agree and whose bit 31 differs from them
        flipped = gate("sg13g2_xor2_1", {"A": late[1], "B": old}, "sign_flipped")
        terms[lane] = gate("sg13g2_nand3_1", {"A": agree, "B": add_buffer(CROSS_ADD), "C": flipped}, "flag_n")
        # The late term's gates stay beside the lane's bit 31, in every lane.
        # Placed at the mean of their nets, the flag gate moved 260 um toward
        # its early inputs, and the path from bit 31 to the flag's flop ran
        # through 640 um of wire and missed setup by 9 ps (run signoff-08).
        for net in (flipped, terms[lane]):
            patch.fixed.add(patch.driver_of(net))
        terms[lane + "_hint"] = hint
    # The two lanes' bit 31 lie about 400 um apart, and their flags meet
    # halfway between them.
    (re_x, re_y), (im_x, im_y) = terms.pop("re_hint"), terms.pop("im_hint")
    terms["hint"] = ((re_x + im_x) // 2, (re_y + im_y) // 2)
    terms.pop("power_hint", None)
    return terms


def limit_fanout(patch):
    """Nets that the patch pushed past the fanout limit hand their new loads
    to buffers placed among them, eight to a buffer. A new net counts all its
    loads as new. Rounds repeat until no net is over, since a net with more
    than 64 new loads then drives more than eight buffers."""
    added = 0
    for _ in range(4):
        buffered_nets = limit_fanout_round(patch)
        added += buffered_nets
        if buffered_nets == 0:
            break
    return added


def limit_fanout_round(patch):
    added = 0
    for net in list(patch.loads):
        fanout = patch.fanout(net)
        if fanout <= FANOUT_LIMIT:
            continue
        old_loads = [] if net in patch.new_nets else patch.db.loads.get(net, [])
        loads = [load for load in patch.loads[net] if not patch.is_antenna(load[0])]
        handed = [load for load in loads if load not in old_loads]
        kept = [load for load in loads if load in old_loads]
        located = lambda load: patch.hints.get(load[0]) or patch.place(load[0])
        # A net that was at the limit keeps too many old loads: the old loads
        # nearest the new ones join them behind the buffers.
        groups = lambda count: (count + FANOUT_LIMIT - 1) // FANOUT_LIMIT
        while kept and handed and len(kept) + groups(len(handed)) > FANOUT_LIMIT:
            points = [located(load) for load in handed if located(load)] or [(0, 0)]
            middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            nearest = min(kept, key=lambda load: distance(located(load), middle))
            kept.remove(nearest)
            handed.append(nearest)
        if len(kept) + groups(len(handed)) >= fanout:
            continue
        # neighbours share a buffer
        handed.sort(key=lambda load: ((located(load) or (0, 0))[0] // 100000, (located(load) or (0, 0))[1]))
        for start in range(0, len(handed), FANOUT_LIMIT):
            group = handed[start:start + FANOUT_LIMIT]
            places = [located(load) for load in group if located(load)]
            hint = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places)) if places else None
            buffered = patch.gate("sg13g2_buf_1", {"A": net}, "fanout_buffer", hint)
            for inst, pin in group:
                patch.move(inst, pin, buffered)
            added += 1
    return added


def buffer_long_nets(patch, places):
    """A new cell whose load lies more than LONG_NET away hands all its
    loads to a buffer beside it. The patch's gates are of size 1, and the
    ECO's repair cannot buffer a net whose loads are held cells."""
    added = 0
    for name, (master, pins) in list(patch.new_cells.items()):
        for pin, net in list(pins.items()):
            if pin not in patch.cells[master].outputs or master == LONG_NET_BUFFER:
                continue
            loads = [load for load in patch.loads.get(net, []) if not patch.is_antenna(load[0])]
            points = [places.get(inst) if inst in patch.new_cells else patch.place(inst) for inst, _ in loads]
            if max((distance(places[name], point) for point in points if point), default=0) <= LONG_NET:
                continue
            buffered = patch.gate(LONG_NET_BUFFER, {"A": net}, "long_net_buffer")
            places[patch.driver_of(buffered)] = places[name]
            for inst, load_pin in loads:
                patch.move(inst, load_pin, buffered)
            added += 1
    return added


def clock_root(db, net):
    """Clock port behind a net and whether a clock gate lies on the way."""
    gated = False
    for _ in range(200):
        if net in db.input_of:
            return db.input_of[net], gated
        driver = db.driver.get(net)
        if driver is None:
            return None, gated
        master, pins = db.instances[driver[0]]
        cell = db.cells[master]
        if cell.kind == "clock_gate":
            gated = True
            net = pins["CLK"][0]
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            net = pins[cell.inputs[0]][0]
        else:
            return None, gated
    return None, gated


def join_clock_leaf(patch, db, flop, port, near):
    """Connect a new flop to the nearest free leaf of its clock, ungated."""
    leaves = {}
    for instance, (master, pins) in db.instances.items():
        if db.cells[master].kind == "flop" and "CLK" in pins:
            leaves.setdefault(pins["CLK"][0], []).append(instance)
    best = None
    for net in leaves:
        if clock_root(db, net) != (port, False):
            continue
        sinks = patch.fanout(net)
        if sinks >= FANOUT_LIMIT:
            continue
        key = (sinks > 6, distance(patch.driver_place(net), near))
        if best is None or key < best[0]:
            best = (key, net, sinks)
    if best is None:
        raise RuntimeError("no free leaf of %s for %s" % (port, flop))
    patch.move(flop, "CLK", best[1])
    driver = db.driver[best[1]][0]
    return "%s joins leaf %s (%s), %d sinks before, %.0f um away" % (
        flop, driver, best[1], best[2], best[0][1] / 1000.0)


def scan_predecessor(db, net):
    """The flop or port whose output reaches net through buffers."""
    for _ in range(100):
        if net in db.input_of:
            return "port", db.input_of[net]
        driver = db.driver.get(net)
        if driver is None:
            return None, None
        master, pins = db.instances[driver[0]]
        cell = db.cells[master]
        if cell.kind == "flop":
            return "flop", driver[0]
        if cell.kind == "logic" and len(cell.inputs) == 1:
            net = pins[cell.inputs[0]][0]
        else:
            return None, None
    return None, None


def chain_of(db, flop):
    """Scan chain of a flop and its place counted from scan_in."""
    length = 0
    seen = set()
    while flop not in seen:
        seen.add(flop)
        kind, name = scan_predecessor(db, db.pin(flop, "SCD"))
        length += 1
        if kind == "port":
            match = re.match(r"scan_in\[(\d+)\]", name)
            return int(match.group(1)) if match else None, length
        if kind is None:
            return None, length
        flop = name
    return None, length


def join_scan_chain(patch, db, flop, port, near, taken):
    """Splice a new flop ahead of the nearest scan flop of the same clock."""
    best = None
    for instance, (master, pins) in db.instances.items():
        if db.cells[master].kind != "flop" or "SCD" not in pins or instance in taken:
            continue
        if clock_root(db, pins["CLK"][0])[0] != port:
            continue
        key = distance(patch.place(instance), near)
        if best is None or key < best[0]:
            best = (key, instance)
    if best is None:
        raise RuntimeError("no scan flop of %s near %s" % (port, flop))
    follower = best[1]
    taken.add(follower)
    chain, position = chain_of(db, follower)
    previous = patch.pins_of(follower)["SCD"]
    patch.move(flop, "SCD", previous)
    patch.move(follower, "SCD", patch.pins_of(flop)["Q"])
    enables = [net for net in patch.loads if any(pin == "SCE" for _, pin in patch.loads[net]) and net in db.driver]
    enables = ([net for net in enables if patch.fanout(net) < SLOT_LIMIT]
               or [net for net in enables if patch.fanout(net) < FANOUT_LIMIT] or enables)
    enable = min(enables, key=lambda n: distance(patch.driver_place(n), near))
    patch.move(flop, "SCE", enable)
    return "%s joins chain %s ahead of %s (position %d)" % (flop, chain, follower, position)


def place_new_cells(patch, rounds=30):
    """Each new cell at the mean place of the cells it connects to."""
    nets_of = {}
    for name, (master, pins) in patch.new_cells.items():
        for pin, net in pins.items():
            nets_of.setdefault(net, []).append(name)
    where = {}
    for name in patch.new_cells:
        where[name] = patch.hints.get(name)
    for _ in range(rounds):
        updated = {}
        for name, (master, pins) in patch.new_cells.items():
            if name in patch.fixed:
                updated[name] = patch.hints[name]
                continue
            points = []
            if patch.hints.get(name):
                points.append(patch.hints[name])
            for pin, net in pins.items():
                driver = patch.db.driver.get(net)
                if driver is not None and patch.place(driver[0]):
                    points.append(patch.place(driver[0]))
                for load, _ in patch.loads.get(net, []):
                    if load in patch.places and not patch.is_antenna(load):
                        points.append(patch.places[load])
                for other in nets_of.get(net, []):
                    if other != name and where.get(other):
                        points.append(where[other])
            if points:
                updated[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            else:
                updated[name] = where.get(name)
        where = updated
    missing = [name for name, place in where.items() if place is None]
    if missing:
        raise RuntimeError("no place for %s" % ", ".join(missing[:5]))
    return where


def sweep(patch):
    """Database logic cells left without loads, removed until none is left."""
    db = patch.db
    removed = set()
    pending = set()
    for instance, pin, net in patch.moves:
        old = db.pin(instance, pin)
        if old is not None:
            pending.add(old)
    while pending:
        net = pending.pop()
        if patch.fanout(net) > 0 or net in db.port_nets.values():
            continue
        driver = db.driver.get(net)
        if driver is None or driver[0] in removed:
            continue
        master, pins = db.instances[driver[0]]
        if db.cells[master].kind != "logic":
            continue
        outputs = [pins[p][0] for p in db.cells[master].outputs if p in pins]
        if any(patch.fanout(n) > 0 for n in outputs):
            continue
        removed.add(driver[0])
        for name in db.cells[master].inputs:
            if name in pins:
                net_in = pins[name][0]
                if (driver[0], name) in patch.loads.get(net_in, []):
                    patch.loads[net_in].remove((driver[0], name))
                pending.add(net_in)
        for net_out in outputs:
            for load in list(patch.loads.get(net_out, [])):
                if patch.is_antenna(load[0]):
                    removed.add(load[0])
    patch.removed = sorted(removed)
    return patch.removed


def build(db, eco, places, cells, new, registers, changed, by_value, bans, trusted):
    """One patch, with every reused net not yet proved listed in reuse.matches."""
    patch = Patch(db, places, cells)
    report = []

    # New flops
    leaves = {}
    for key in new:
        instance = eco.register_of[key]
        q_net = eco.pin(instance, "Q")
        d_net = patch.net("d")
        patch.cell(FLOP, {"D": d_net, "Q": q_net}, name=instance)
        patch.new_nets.append(q_net)
        leaves["reg:" + key] = q_net

    for key in db.register_of:
        net = flop_pin(db, key, "Q")
        leaves["reg:" + key] = delayed_register_net(db, net) if key.startswith("u_apb_regs.") else net
    for bit in db.inputs:
        leaves["port:" + bit] = buffered_port_net(db, db.port_nets[bit])
    for net, (instance, pin) in db.driver.items():
        if cells[db.instances[instance][0]].kind in ("macro", "clock_gate"):
            leaves[db.leaf_name(net)] = net
    reuse = Reuse(patch, eco, by_value, bans, trusted)

    # Accumulator
    terms = saturation(patch, db)

    # Registers mended from the new netlist
    for key in registers:
        if key.startswith("u_accum.") and (key == OVERFLOW or "write_data" in key
                                           or key.startswith((CROSS_SATURATED + "$", POWER_SATURATED + "$"))):
            continue
        instance = eco.register_of[key]
        target = db.register_of.get(key, key)
        near = patch.place(target) if target in db.instances else near_support(eco, instance, db, patch)
        if target not in db.instances:
            patch.hints[target] = near
        for pin in ("D", "RESET_B"):
            point = ("next:" if pin == "D" else "reset:") + key
            if point not in changed or target not in db.instances and pin == "RESET_B":
                continue
            net = eco.pin(instance, pin) or ("1'b1" if pin == "RESET_B" else "1'b0")
            patch.move(target, pin, reuse.copy(net, near, leaves))

    # Overflow flag
    # Each bank's saturating write is registered beside its sums, and the
    # flag sets from those flops a cycle later, so that the long wires between
    # the banks start at flops. The clear is registered too (its D comes from
    # the new netlist above), and the flag keeps its value unless that delayed
    # clear is high: next = x_saturated | p_saturated | (flag & !clear_delayed).
    key_of = lambda prefix: next(key for key in new if key.startswith(prefix + "$"))
    cross_key, power_key, clear_key = key_of(CROSS_SATURATED), key_of(POWER_SATURATED), key_of(CLEAR_DELAYED)
    cross_near = terms["hint"]
    power_near = patch.place(db.register_of[LANES["power"]["flops"] % 31])
    cross_set = patch.gate("sg13g2_nand2_1", {"A": terms["re"], "B": terms["im"]}, "cross_saturated", cross_near)
    patch.fixed.add(patch.driver_of(cross_set))
    power_set = patch.gate("sg13g2_inv_1", {"A": terms["power"]}, "power_saturated", power_near)
    patch.fixed.add(patch.driver_of(power_set))
    for key, net, near in ((cross_key, cross_set, cross_near), (power_key, power_set, power_near)):
        instance = eco.register_of[key]
        patch.move(instance, "D", net)
        patch.hints[instance] = near
        patch.fixed.add(instance)

    instance = eco.register_of[OVERFLOW]
    near = cross_near
    patch.hints[instance] = near
    patch.fixed.add(instance)
    keep_n = patch.gate("sg13g2_nand2b_1", {"A_N": leaves["reg:" + clear_key], "B": leaves["reg:" + OVERFLOW]},
                        "flag_keep_n", near)
    none_set = patch.gate("sg13g2_nor2_1", {"A": leaves["reg:" + cross_key], "B": leaves["reg:" + power_key]},
                          "flag_none_set", near)
    patch.move(instance, "D", patch.gate("sg13g2_nand2_1", {"A": none_set, "B": keep_n}, "flag_next", near))

    # New flops: reset, clock leaf and scan chain
    # Each flop stays where its leaf and scan neighbour were chosen: placed
    # again with its scan net, one had moved 900 um from its neighbour.
    places = place_new_cells(patch)
    taken = set()
    for key in new:
        instance = eco.register_of[key]
        near = places[instance]
        patch.hints[instance] = near
        patch.fixed.add(instance)
        reset = eco.pin(instance, "RESET_B")
        patch.move(instance, "RESET_B", reuse.copy(reset, near, leaves, own=True))
        report.append("%s joins reset net %s" % (instance, patch.pins_of(instance)["RESET_B"]))
        port, _ = clock_root(eco, eco.pin(instance, "CLK"))
        report.append(join_clock_leaf(patch, db, instance, port, near))
        report.append(join_scan_chain(patch, db, instance, port, near, taken))
    report.append("Fanout buffers on database nets: %d" % limit_fanout(patch))
    return patch, reuse, report


def main():
    base_path, eco_path, db_path, places_path, patch_path, report_path = sys.argv[1:7]
    work = report_path + ".work"
    cells = eco_logic.read_liberty(eco_logic.library_files())
    hasher = eco_logic.Hasher()
    base = eco_logic.Design(base_path, cells, hasher)
    eco = eco_logic.Design(eco_path, cells, hasher)
    db = eco_logic.Design(db_path, cells, hasher, base)
    places = read_places(places_path)
    report = []

    result, changed = changed_points(base, eco, work)
    registers = sorted(set(name.split(":", 1)[1] for name in changed if name.startswith(("next:", "reset:"))))
    new = sorted(set(name.split(":", 1)[1] for name, status in changed.items() if status == "gate only"))
    report.append("Registers whose next state changed: %d, new registers: %d" % (len(registers) - len(new), len(new)))
    groups = {}
    for key in registers:
        if key not in new:
            group = re.sub(r"\[\d+\]", "[*]", key.split("$")[0])
            groups[group] = groups.get(group, 0) + 1
    report.append("  changed: " + ", ".join("%s (%d)" % item for item in sorted(groups.items())))
    report.append("  new: " + ", ".join(new))
    others = [name for name in changed if not name.startswith(("next:", "reset:", "clock:"))]
    if others:
        raise RuntimeError("changed points other than registers: %s" % ", ".join(others[:5]))

    by_value = values_of(db)
    bans = set()
    trusted = set()
    for attempt in range(1, 41):
        patch, reuse, lines = build(db, eco, places, cells, new, registers, changed, by_value, bans, trusted)
        pairs = {"match%d" % i: pair for i, pair in enumerate(reuse.matches)}
        proved = eco_logic.prove_points(pairs, eco, db, work, "reuse%d" % attempt) if pairs else {}
        nodes = {name: (eco.node(b), db.node(d)) for name, (b, d) in pairs.items()}
        refuted = [nodes[name] for name, ok in proved.items() if not ok]
        trusted.update(nodes[name] for name, ok in proved.items() if ok)
        print("Patch build %d: %d nets reused, %d of them refuted" % (attempt, len(pairs), len(refuted)))
        if not refuted:
            break
        bans.update(refuted)
    else:
        raise RuntimeError("reused nets still refuted after 40 builds")
    report.extend(lines)

    removed = sweep(patch)
    places = place_new_cells(patch)
    report.append("Buffers on new nets longer than %d um: %d" % (LONG_NET // 1000, buffer_long_nets(patch, places)))
    write_patch(patch, places, patch_path)
    report.append("Cells added: %d, cells removed: %d, pins moved: %d" % (
        len(patch.new_cells), len(removed), len(patch.moves)))
    counts = {}
    for master, _ in patch.new_cells.values():
        counts[master] = counts.get(master, 0) + 1
    report.append("Added by type: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def support(design, net, limit=5000):
    """Cut points in the fan-in of a net."""
    found = set()
    seen = set()
    pending = [net]
    while pending and len(seen) < limit:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = design.leaf_name(current)
        if leaf is not None:
            found.add(leaf)
            continue
        instance, _ = design.driver[current]
        master, pins = design.instances[instance]
        pending.extend(pins[p][0] for p in design.cells[master].inputs if p in pins)
    return found


def near_support(eco, instance, db, patch):
    """Mean place of the database registers that a new register's cone reads."""
    points = []
    for leaf in support(eco, eco.pin(instance, "D")):
        if leaf.startswith("reg:") and leaf[4:] in db.register_of:
            place = patch.place(db.register_of[leaf[4:]])
            if place:
                points.append(place)
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def write_patch(patch, places, path):
    with open(path, "w") as handle:
        for name in patch.new_nets:
            handle.write("eco_net %s\n" % tcl_word(name))
        for name, (master, pins) in patch.new_cells.items():
            x, y = places[name]
            handle.write("eco_cell %s %s %d %d\n" % (master, tcl_word(name), x, y))
        for name, (master, pins) in patch.new_cells.items():
            for pin, net in sorted(pins.items()):
                handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(net)))
        for instance, pin, net in patch.moves:
            if instance not in patch.new_cells:
                handle.write("eco_connect %s %s %s\n" % (tcl_word(instance), pin, tcl_word(net)))
        for instance in patch.removed:
            handle.write("eco_remove %s\n" % tcl_word(instance))


def tcl_word(text):
    return "{%s}" % text


if __name__ == "__main__":
    main()
