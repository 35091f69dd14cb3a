#!/usr/bin/env python3
# ==============================================================================
# eco1_patch.py
# Functional patch from a resynthesized netlist
# ==============================================================================
"""Find the logic of a new netlist that a routed database lacks.

usage: eco1_patch.py --old DB.v --new SYNTH.v --lib FILE... --out PATCH.json
                     [--hold PORT=VALUE ...] [--prefix eco1_]
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys
import time

sys.setrecursionlimit(100000)

PATTERNS = 32768
INVERTER = "INVx2_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.directions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.black_box = False
        self.area = 0.0


def liberty_function(text):
    text = text.replace("'", "")
    text = re.sub(r"!", "~", text)
    text = text.replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and depth <= 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            match = re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped)
            if match and cell is not None and pin is None:
                cell.area = float(match.group(1))
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
            if match and cell is not None:
                cell.state = (match.group(1), match.group(2))
            if cell is not None and ("latch" in stripped.split("(")[0] or
                                     "clock_gating_integrated_cell" in stripped or
                                     "statetable" in stripped.split("(")[0]):
                cell.black_box = True
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
            if match and cell is not None:
                cell.next_state = match.group(1)
            match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", stripped)
            if match and cell is not None:
                cell.clocked_on = match.group(1)
            if pin is not None and cell is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    cell.directions[pin] = match.group(1)
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell.outputs[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 0:
                cell = None
    for cell in cells.values():
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.outputs:
                cell.black_box = True
        if cell.state is None and not cell.outputs:
            cell.black_box = True
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]|\S")


def db_name(token):
    """Database form of a Verilog name: escaped brackets stay escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token in ("input", "output", "wire", "inout"):
                position += 1
                low, high = 0, 0
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = db_name(tokens[position])
                        self.widths[name] = (high, low)
                        if token != "wire":
                            self.ports[name] = token
                    position += 1
                position += 1
            elif token in ("module", "endmodule"):
                while position < count and tokens[position] != ";" and token == "module":
                    position += 1
                position += 1
            elif token in self.cells or (position + 2 < count and tokens[position + 2] == "("
                                         and token not in ("assign",)):
                master = token
                name = db_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        expression = []
                        depth = 1
                        while True:
                            item = tokens[position]
                            if item == "(":
                                depth += 1
                            elif item == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(item)
                            position += 1
                        pins[pin] = self.bits(expression)
                        position += 1
                    else:
                        position += 1
                position += 2
                self.insts[name] = (master, pins)
            else:
                position += 1

    def bits(self, expression):
        """Expand a connection into a list of bit names, most significant first."""
        items = [item for item in expression if item not in ("{", "}")]
        bits = []
        position = 0
        while position < len(items):
            item = items[position]
            if item == ",":
                position += 1
                continue
            match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)", item)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
                bits.extend("1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1))
                position += 1
                continue
            name = db_name(item)
            if position + 1 < len(items) and items[position + 1] == "[":
                if items[position + 3] == ":":
                    high, low = int(items[position + 2]), int(items[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%s]" % (name, items[position + 2]))
                    position += 4
                continue
            high, low = self.widths.get(name, (0, 0))
            if (high, low) != (0, 0) or name in self.widths and self.widths[name] != (0, 0):
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def index(self):
        """Drivers and loads of every net bit."""
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    direction = self.direction(cell, pin)
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for port, direction in self.ports.items():
            high, low = self.widths[port]
            names = [port] if (high, low) == (0, 0) else [
                "%s[%d]" % (port, index) for index in range(min(high, low), max(high, low) + 1)]
            for bit in names:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    @staticmethod
    def direction(cell, pin):
        if cell is None:
            return "input"
        return cell.directions.get(pin, "input")

    def net_of(self, inst, pin_bit):
        master, pins = self.insts[inst]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            return pins[pin_bit][0]
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return None


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def leaf_value(key, seed):
    """Random values of one leaf, in chunks of 64 patterns.

    In each chunk every bit of a register vector or port bus shares one
    density of ones (0, 1/16, 1/2, 15/16 or 1), so that wide tests such as a
    12-bit zero compare are exercised together with single-bit conditions.
    """
    group = re.sub(r"\\?\[\d+\\?\]", "", key)
    digest = hashlib.sha256(("%s|%s" % (seed, key)).encode()).digest()
    generator = random.Random(int.from_bytes(digest[:8], "little"))
    group_digest = hashlib.sha256(("%s|group|%s" % (seed, group)).encode()).digest()
    densities = random.Random(int.from_bytes(group_digest[:8], "little"))
    value = 0
    for chunk in range(PATTERNS // 64):
        density = densities.randrange(5)
        if density == 0:
            word = 0
        elif density == 1:
            word = generator.getrandbits(64) & generator.getrandbits(64) & \
                generator.getrandbits(64) & generator.getrandbits(64)
        elif density == 2:
            word = generator.getrandbits(64)
        elif density == 3:
            word = generator.getrandbits(64) | generator.getrandbits(64) | \
                generator.getrandbits(64) | generator.getrandbits(64)
        else:
            word = (1 << 64) - 1
        value |= word << (64 * chunk)
    return value


class Simulator:
    def __init__(self, netlist, seed, hold):
        self.netlist = netlist
        self.seed = seed
        self.hold = hold
        self.mask = (1 << PATTERNS) - 1
        self.values = {}
        self.compiled = {}
        self.polarity = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.netlist.cells[master]
            self.compiled[key] = compile(liberty_function(cell.outputs[pin]), master, "eval")
        return self.compiled[key]

    def state_polarity(self, cell):
        """True when the first ff variable holds the inverse of the data pin."""
        if cell.name in self.polarity:
            return self.polarity[cell.name]
        data = [pin for pin in cell.inputs if pin not in (cell.clocked_on or "")]
        env = {pin: 0 for pin in data}
        env.update({pin: 1 for pin in data if pin in ("D",)})
        env["MASK"] = 1
        for pin in data:
            if pin.startswith("SE"):
                env[pin] = 0
        value = eval(compile(liberty_function(cell.next_state), "ns", "eval"), {}, env) & 1
        self.polarity[cell.name] = value == 0
        return value == 0

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """Sets the value of net, or returns the input nets still to evaluate."""
        if net in ("1'b0",):
            self.values[net] = 0
            return None
        if net in ("1'b1",):
            self.values[net] = self.mask
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        inst, pin = driver
        if inst == "port":
            if net in self.hold:
                self.values[net] = self.mask if self.hold[net] else 0
            else:
                self.values[net] = leaf_value("port:" + net, self.seed)
            return None
        master, pins = self.netlist.insts[inst]
        cell = self.netlist.cells.get(master)
        if cell is None or cell.black_box:
            self.values[net] = leaf_value("box:%s/%s" % (inst, pin), self.seed)
            return None
        if cell.state is not None:
            stored = leaf_value("reg:" + inst, self.seed)
            first = self.mask ^ stored if self.state_polarity(cell) else stored
            env = {cell.state[0]: first, cell.state[1]: self.mask ^ first, "MASK": self.mask}
            self.values[net] = eval(self.function(master, pin), {}, env) & self.mask
            return None
        pending = []
        env = {"MASK": self.mask}
        for input_pin in cell.inputs:
            source = self.netlist.net_of(inst, input_pin)
            if source is None:
                env[input_pin] = 0
            elif source in self.values:
                env[input_pin] = self.values[source]
            else:
                pending.append(source)
        if pending:
            return pending
        self.values[net] = eval(self.function(master, pin), {}, env) & self.mask
        return None


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(netlist):
    """Register data pins, black-box inputs and output ports, with their nets."""
    ends = {}
    for inst, (master, pins) in netlist.insts.items():
        cell = netlist.cells.get(master)
        if cell is None or cell.black_box:
            for pin, bits in pins.items():
                if netlist.direction(cell, pin) == "output":
                    continue
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    ends[(inst, pin_bit)] = bit
        elif cell.state is not None:
            if "D" in pins:
                ends[(inst, "D")] = pins["D"][0]
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        high, low = netlist.widths[port]
        names = [port] if (high, low) == (0, 0) else [
            "%s[%d]" % (port, index) for index in range(min(high, low), max(high, low) + 1)]
        for bit in names:
            ends[("port", bit)] = bit
    return ends


def is_buffer(netlist, inst):
    master = netlist.insts[inst][0]
    cell = netlist.cells.get(master)
    return (cell is not None and not cell.black_box and cell.state is None and
            len(cell.inputs) == 1 and list(cell.outputs.values()) == [cell.inputs[0]])


def buffer_root(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not is_buffer(netlist, driver[0]):
            return net
        net = netlist.net_of(driver[0], netlist.cells[netlist.insts[driver[0]][0]].inputs[0])


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the database adds, such as scan outputs")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    hold = {}
    for item in arguments.hold:
        port, value = item.split("=")
        hold[port] = int(value)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    print("eco1_patch: old %d cells, new %d cells" % (len(old.insts), len(new.insts)))

    unknown = sorted({master for master, _ in list(old.insts.values()) + list(new.insts.values())
                      if master not in cells})
    print("eco1_patch: cells without Liberty, taken as black boxes: %s" % " ".join(unknown))

    # Registers that synthesis left unnamed are matched by the values of
    # their data inputs.
    registers_old = {inst for inst, (master, _) in old.insts.items()
                     if master in cells and cells[master].state is not None}
    registers_new = {inst for inst, (master, _) in new.insts.items()
                     if master in cells and cells[master].state is not None}
    unnamed_old = registers_old - registers_new
    unnamed_new = registers_new - registers_old
    if unnamed_new:
        probe_old = Simulator(old, "names", hold)
        probe_new = Simulator(new, "names", hold)
        by_data = {}
        for inst in unnamed_old:
            by_data.setdefault(probe_old.value(old.net_of(inst, "D")), []).append(inst)
        for inst in sorted(unnamed_new):
            found = by_data.get(probe_new.value(new.net_of(inst, "D")), [])
            if len(found) != 1:
                print("eco1_patch: FAIL register %s of the new netlist has %d matches in the database"
                      % (inst, len(found)))
                return 1
            print("eco1_patch: register %s is %s in the database" % (inst, found[0]))
            new.insts[found[0]] = new.insts.pop(inst)
        new.index()
    print("eco1_patch: %d registers, %d of the database not in the new netlist"
          % (len(registers_new), len(registers_old - registers_new) - len(unnamed_new)))

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    shared = sorted(key for key in set(old_ends) & set(new_ends)
                    if not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern)
                                                     for pattern in arguments.inserted)))
    print("eco1_patch: %d endpoints compared" % len(shared))

    seed = "eco1"
    old_sim = Simulator(old, seed, hold)
    new_sim = Simulator(new, seed, hold)
    changed = [key for key in shared
               if old_sim.value(old_ends[key]) != new_sim.value(new_ends[key])]
    print("eco1_patch: %d endpoints differ (%.0f s)" % (len(changed), time.process_time()))
    for key in changed[:40]:
        print("eco1_patch:   %s/%s" % key)

    # Values of every database net, for matching
    for net in list(old.driver):
        old_sim.value(net)
    by_value = {}
    for net, value in old_sim.values.items():
        if net.startswith("1'b"):
            continue
        current = by_value.get(value)
        if current is None or preference(old, net) < preference(old, current):
            by_value[value] = net

    points = find_points(old, new, old_sim, new_sim, old_ends, new_ends, changed, shared)
    if points is None:
        return 1
    print("eco1_patch: %d rectification points (%.0f s)" % (len(points), time.process_time()))

    patch = build_patch(old, new, old_sim, new_sim, by_value, points, arguments.prefix, arguments.dont_use)

    # Check on the patched database netlist with the same and with new values
    apply_to_netlist(old, patch)
    for check_seed in (seed, "check"):
        check_old = Simulator(old, check_seed, hold)
        check_new = Simulator(new, check_seed, hold)
        wrong = [key for key in shared
                 if check_old.value(endpoints_after(old, key, old_ends)) != check_new.value(new_ends[key])]
        if wrong:
            print("eco1_patch: FAIL %d endpoints still differ with values '%s'" % (len(wrong), check_seed))
            for key in wrong[:20]:
                print("eco1_patch:   %s/%s" % key)
            return 1
        print("eco1_patch: every endpoint equal with values '%s'" % check_seed)

    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    print("eco1_patch: %d cells added, %d cells removed, %d nets driven anew, %d nets added"
          % (len(patch["add"]), len(patch["remove"]), len(patch["drive"]), len(patch["nets"])))
    return 0


def preference(netlist, net):
    """Lower is better: nets driven by a gate, then buffered copies, then
    ports, whose input buffers the new logic reads rather than the pins."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port":
        kind = 2
    elif is_buffer(netlist, driver[0]):
        kind = 1
    else:
        kind = 0
    return (kind, len(netlist.loads.get(net, [])), net)


def fanin_nets(netlist, nets):
    """Nets of the combinational fan-in cones of nets, themselves included."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master = netlist.insts[driver[0]][0]
        cell = netlist.cells.get(master)
        if cell is None or cell.black_box or cell.state is not None:
            continue
        for pin in cell.inputs:
            source = netlist.net_of(driver[0], pin)
            if source is not None:
                stack.append(source)
    return seen


def combinational_driver(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port":
        return None
    cell = netlist.cells.get(netlist.insts[driver[0]][0])
    if cell is None or cell.black_box or cell.state is not None:
        return None
    return driver[0], cell


class Overlay:
    """Values of a netlist with some nets forced, recomputed over their fan-out."""

    def __init__(self, netlist, simulator):
        self.netlist = netlist
        self.simulator = simulator
        self.level = {}

    def depth(self, net):
        if net in self.level:
            return self.level[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.level:
                stack.pop()
                continue
            found = combinational_driver(self.netlist, current)
            if found is None:
                self.level[current] = 0
                stack.pop()
                continue
            inst, cell = found
            sources = [self.netlist.net_of(inst, pin) for pin in cell.inputs]
            pending = [source for source in sources if source is not None and source not in self.level]
            if pending:
                stack.extend(pending)
                continue
            self.level[current] = 1 + max([self.level[source] for source in sources if source is not None] or [0])
            stack.pop()
        return self.level[net]

    def values(self, forced):
        """Changed values when each net of forced takes the given value."""
        changed = dict(forced)
        queue = []
        for net in forced:
            queue.extend(self.netlist.loads.get(net, []))
        gates = {}
        while queue:
            inst, _ = queue.pop()
            if inst == "port" or inst in gates:
                continue
            master, pins = self.netlist.insts[inst]
            cell = self.netlist.cells.get(master)
            if cell is None or cell.black_box or cell.state is not None:
                continue
            outputs = [pins[pin][0] for pin in cell.outputs if pin in pins]
            gates[inst] = max(self.depth(net) for net in outputs) if outputs else 0
            for net in outputs:
                queue.extend(self.netlist.loads.get(net, []))
        mask = self.simulator.mask
        for inst in sorted(gates, key=gates.get):
            master, pins = self.netlist.insts[inst]
            cell = self.netlist.cells[master]
            env = {"MASK": mask}
            for pin in cell.inputs:
                source = self.netlist.net_of(inst, pin)
                if source is None:
                    env[pin] = 0
                else:
                    env[pin] = changed[source] if source in changed else self.simulator.value(source)
            for pin in cell.outputs:
                if pin in pins and pins[pin][0] not in forced:
                    changed[pins[pin][0]] = eval(self.simulator.function(master, pin), {}, env) & mask
        return changed


def find_points(old, new, old_sim, new_sim, old_ends, new_ends, changed, shared):
    """Database nets to give new functions, so that every endpoint agrees.

    The candidates are the nets of the endpoints' fan-in that no longer exist
    in the new netlist. Each is paired with the new net, or its inverse,
    whose values differ least from its own, since an ECO changes a function
    in few patterns. The pairs are tried on the database's values,
    together and then one or two at a time, until no endpoint differs.
    """
    mask = old_sim.mask
    new_values = set()
    for net in fanin_nets(new, [new_ends[key] for key in shared]):
        new_values.add(new_sim.value(net))
    old_values = set(old_sim.values.values())
    overlay = Overlay(old, old_sim)
    points = {}
    forced = {}
    differing = set(changed)
    by_net = {}
    for key in shared:
        by_net.setdefault(old_ends[key], []).append(key)
    limit = PATTERNS // 50

    def outcome(trial):
        values = overlay.values(trial)
        left = set(differing)
        broken = 0
        for net, value in values.items():
            for key in by_net.get(net, []):
                equal = value == new_sim.value(new_ends[key])
                if key in differing and equal:
                    left.discard(key)
                elif key not in differing and not equal:
                    broken += 1
        return left, broken

    while differing:
        current = overlay.values(forced) if forced else {}

        def old_value(net):
            return current[net] if net in current else old_sim.value(net)

        cone = fanin_nets(old, [old_ends[key] for key in differing])
        unmatched = {net for net in cone if net not in forced and old_value(net) not in new_values
                     and mask ^ old_value(net) not in new_values}
        frontier = {buffer_root(old, net) for net in unmatched
                    if combinational_driver(old, net) is not None}
        new_cone = fanin_nets(new, [new_ends[key] for key in differing])
        candidates = sorted(net for net in new_cone
                            if not net.startswith("1'b") and new_sim.value(net) not in old_values
                            and mask ^ new_sim.value(net) not in old_values)

        pairs = []
        for old_net in sorted(frontier):
            value = old_value(old_net)
            best = None
            for new_net in candidates:
                other = new_sim.value(new_net)
                for inverted, target in ((False, other), (True, mask ^ other)):
                    distance = (value ^ target).bit_count()
                    if best is None or distance < best[0]:
                        best = (distance, old_net, new_net, inverted, target)
            if best is not None and best[0] <= limit:
                pairs.append(best)
        # Sites whose fan-out reaches the most differing endpoints first, so
        # that a buffer tree's root is taken ahead of its leaves.
        reach = {}
        for pair in pairs:
            old_net = pair[1]
            values = overlay.values({old_net: mask ^ old_value(old_net)})
            reach[old_net] = sum(1 for net in values for key in by_net.get(net, []) if key in differing)
        pairs.sort(key=lambda pair: (-reach[pair[1]], pair[0], pair[1]))
        pairs = pairs[:30]
        print("eco1_patch: %d frontier nets, %d candidates, %d close pairs"
              % (len(frontier), len(candidates), len(pairs)))

        chosen = None
        trials = [[pair] for pair in pairs] + [
            [first, second] for index, first in enumerate(pairs) for second in pairs[index + 1:]]
        for group in trials + [pairs]:
            if group is pairs and chosen is not None:
                break
            trial = dict(forced)
            for _, old_net, _, _, target in group:
                trial[old_net] = target
            left, broken = outcome(trial)
            if broken == 0 and len(left) < len(differing):
                score = (len(left), len(group), sum(pair[0] for pair in group))
                if chosen is None or score < chosen[2]:
                    chosen = (group, left, score)
        if chosen is None:
            print("eco1_patch: FAIL no pair mends the %d endpoints left" % len(differing))
            for key in sorted(differing)[:20]:
                print("eco1_patch:   %s/%s" % key)
            for distance, old_net, new_net, inverted, _ in pairs[:20]:
                print("eco1_patch:   pair %s %s%s, %d patterns apart"
                      % (old_net, "~" if inverted else "", new_net, distance))
            return None
        group, left, _ = chosen
        for distance, old_net, new_net, inverted, target in group:
            points[old_net] = (new_net, inverted)
            forced[old_net] = target
            print("eco1_patch: %s takes %s%s, %d patterns apart"
                  % (old_net, "~" if inverted else "", new_net, distance))
        print("eco1_patch: %d endpoints mended, %d left" % (len(differing) - len(left), len(left)))
        differing = left
    return points


def strongest(cells, master, dont_use):
    """The allowed cell of the same function and threshold with the most area."""
    cell = cells[master]
    flavour = master.rsplit("_", 1)[-1]
    best = master
    for name, other in cells.items():
        if (other.state is not None or other.black_box or other.inputs != cell.inputs or
                other.outputs != cell.outputs or name.rsplit("_", 1)[-1] != flavour or
                any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)):
            continue
        if other.area > cells[best].area:
            best = name
    return best


def build_patch(old, new, old_sim, new_sim, by_value, points, prefix, dont_use):
    """Gates to add, driver pins to free and gates to remove.

    A point net keeps its name, wires and loads: the copy of the new gate
    drives it in place of its old driver, so a buffer tree behind it stays.
    Copies are shared by function, so that every load of one new function
    reads the same database net.
    """
    patch = {"add": [], "remove": [], "drive": [], "nets": []}
    copied = {}
    counter = [0]
    mask = new_sim.mask
    new_by_value = {}
    for net in sorted(new.driver):
        value = new_sim.value(net)
        driver = new.driver[net]
        if driver[0] != "port" and is_buffer(new, driver[0]):
            continue
        new_by_value.setdefault(value, net)

    def copy_gate(new_net, output):
        inst, pin = new.driver[new_net]
        if inst == "port":
            raise SystemExit("eco1_patch: FAIL port %s has no database net" % new_net)
        master, pins = new.insts[inst]
        cell = new.cells[master]
        if cell.state is not None or cell.black_box:
            raise SystemExit("eco1_patch: FAIL register or macro output %s has no database net" % new_net)
        counter[0] += 1
        name = "%s%d" % (prefix, counter[0])
        copied[new_sim.value(new_net)] = output
        connections = {}
        for input_pin in cell.inputs:
            connections[input_pin] = source_for(new.net_of(inst, input_pin))
        connections[pin] = output
        patch["add"].append({"name": name, "master": master, "pins": connections})

    def source_for(new_net):
        """Database net that carries the function of new_net, copying gates as needed."""
        if new_net in ("1'b0", "1'b1"):
            return new_net
        value = new_sim.value(new_net)
        if value in copied:
            return copied[value]
        if value in by_value:
            return by_value[value]
        # The new netlist's buffers are left out: the database keeps its own
        # drive strengths, and the copy stays small.
        new_net = new_by_value.get(value, new_net)
        counter[0] += 1
        output = "%snet_%d" % (prefix, counter[0])
        patch["nets"].append(output)
        copy_gate(new_net, output)
        return output

    # Each point net is reserved for its function first, so that the copies
    # of other points read it rather than a second copy.
    targets = {}
    for old_net, (new_net, inverted) in sorted(points.items()):
        driver = old.driver.get(old_net)
        if driver is None or driver[0] == "port":
            raise SystemExit("eco1_patch: FAIL rectification point %s has no gate driver" % old_net)
        target = new_sim.value(new_net) ^ (mask if inverted else 0)
        if target in by_value:
            raise SystemExit("eco1_patch: FAIL point %s takes a function that %s carries already"
                             % (old_net, by_value[target]))
        targets[old_net] = target
        copied[target] = old_net
        patch["drive"].append({"net": old_net, "inst": driver[0], "pin": driver[1]})

    for old_net, target in sorted(targets.items()):
        if target in new_by_value:
            copy_gate(new_by_value[target], old_net)
            # The point net keeps the old driver's loads and buffer tree, so
            # its new driver is the strongest cell of its function.
            added = patch["add"][-1]
            added["master"] = strongest(old.cells, added["master"], dont_use)
        elif mask ^ target in copied:
            counter[0] += 1
            patch["add"].append({"name": "%s%d" % (prefix, counter[0]), "master": INVERTER,
                                 "pins": {"A": copied[mask ^ target], "Y": old_net}})
        else:
            new_net = new_by_value.get(mask ^ target)
            if new_net is None:
                raise SystemExit("eco1_patch: FAIL no new net carries the function of %s" % old_net)
            counter[0] += 1
            name = "%s%d" % (prefix, counter[0])
            patch["add"].append({"name": name, "master": INVERTER,
                                 "pins": {"A": source_for(new_net), "Y": old_net}})

    # Gates of the database whose outputs are no longer read, from the old
    # drivers of the point nets
    loads = {net: list(items) for net, items in old.loads.items()}
    for added in patch["add"]:
        cell = old.cells[added["master"]]
        for input_pin in cell.inputs:
            loads.setdefault(added["pins"][input_pin], []).append((added["name"], input_pin))
    removed = set()
    freed = {(item["inst"], item["pin"]) for item in patch["drive"]}
    candidates = [item["inst"] for item in patch["drive"]]
    while candidates:
        inst = candidates.pop()
        if inst in removed:
            continue
        master, pins = old.insts[inst]
        cell = old.cells.get(master)
        if cell is None or cell.black_box or cell.state is not None:
            continue
        outputs = [pins[pin][0] for pin in cell.outputs if pin in pins and (inst, pin) not in freed]
        if any(loads.get(output) for output in outputs):
            continue
        removed.add(inst)
        for input_pin in cell.inputs:
            source = old.net_of(inst, input_pin)
            if source is not None and (inst, input_pin) in loads.get(source, []):
                loads[source].remove((inst, input_pin))
                found = combinational_driver(old, source)
                if found is not None and not loads[source]:
                    candidates.append(found[0])
    patch["remove"] = sorted(removed)
    return patch


def apply_to_netlist(netlist, patch):
    for item in patch["drive"]:
        master, pins = netlist.insts[item["inst"]]
        pins[item["pin"]] = ["%s/%s" % (item["inst"], item["pin"])]
    for added in patch["add"]:
        netlist.insts[added["name"]] = (added["master"], {pin: [net] for pin, net in added["pins"].items()})
    for inst in patch["remove"]:
        del netlist.insts[inst]
    netlist.index()


def endpoints_after(netlist, key, ends):
    inst, pin = key
    if inst == "port":
        return ends[key]
    return netlist.net_of(inst, pin)


if __name__ == "__main__":
    sys.exit(main())
