#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the block.

Every register input, clock-gate enable, macro input and output port of the
patched netlist is simulated against the release netlist on random values of
the shared start points (register outputs by name, input ports, macro
outputs). An end point whose values differ, or that is new, is rebuilt in the
routed database: from a net of the release netlist's end points with the same
values where there is one, else from the patched netlist's gates.
"""

import argparse
import os
import random
import re
import sys

WORDS = 64
MASK = (1 << 64) - 1

SEQUENTIAL = ("dfxtp", "dfrtp", "dfstp", "dfbbp", "dfrbp", "dfsbp", "dfxbp", "dlxtp", "dlxtn", "dlclkp", "sdlclkp")
CLOCK_PINS = {"CLK", "GATE_N"}


def cell_kind(master):
    if master.startswith("sky130_sram"):
        return "macro"
    name = master.replace("sky130_fd_sc_hd__", "")
    base = name.rsplit("_", 1)[0]
    if base in SEQUENTIAL:
        return "register"
    if base == "conb":
        return "tie"
    return "logic"


def read_liberty(paths):
    """Pin directions and output functions of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        bus = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "func": {}})
                    pin = bus = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    bus = pin = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = bus if bus and match.group(1).startswith(bus) else match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    cell["dir"].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell["func"].setdefault(pin, match.group(1))
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    expression = expression.replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_][A-Za-z_0-9]*)\s*'", r"(~\1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def split_connections(body):
    """Pin to list of bit nets (MSB first) of one instance."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|\s*$)", body, re.S):
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            parts = [part.strip() for part in split_concat(value[1:-1])]
        else:
            parts = [value]
        pins[pin] = [normalise(part) for part in parts if part]
    return pins


def split_concat(text):
    parts, current, escaped = [], "", False
    for char in text:
        if char == "\\" and not current.strip():
            escaped = True
        if char == "," and not escaped:
            parts.append(current)
            current = ""
            continue
        if escaped and char == " ":
            escaped = False
        current += char
    parts.append(current)
    return parts


def normalise(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    if name in ("1'b0", "1'h0"):
        return "CONST0"
    if name in ("1'b1", "1'h1"):
        return "CONST1"
    return name


def read_netlist(path, liberty):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = normalise(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, body in pattern.findall(text):
        name = normalise(name)
        info = liberty.get(master)
        if info is None:
            raise SystemExit(f"cones.py: no Liberty view of {master}")
        connections = split_connections(body)
        pins = {}
        for pin, nets in connections.items():
            direction = info["dir"].get(pin)
            if direction is None:
                raise SystemExit(f"cones.py: {master} has no pin {pin}")
            if len(nets) == 1:
                pins[pin] = (direction, nets[0])
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = (direction, net)
        instances[name] = {"master": master, "kind": cell_kind(master), "pins": pins}
    return ports, instances


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path, liberty)
        self.liberty = liberty
        self.driver = {}
        for name, inst in self.instances.items():
            for pin, (direction, net) in inst["pins"].items():
                if direction == "output":
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, inst in self.instances.items() if inst["kind"] == "register"}

    def start_point(self, net):
        """Key of a net that is a start point, or None for a logic output."""
        if net in ("CONST0", "CONST1"):
            return net
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return "port:" + net
            return "undriven:" + net
        name, pin = self.driver[net]
        inst = self.instances[name]
        if inst["kind"] == "register":
            return f"register:{register_key(name)}:{pin}"
        if inst["kind"] == "macro":
            return f"macro:{name}:{pin}"
        if inst["kind"] == "tie":
            return "CONST1" if pin == "HI" else "CONST0"
        return None

    def end_points(self):
        """(key, net) of every register, gate and macro input and output port."""
        points = []
        for name, inst in self.instances.items():
            if inst["kind"] not in ("register", "macro"):
                continue
            for pin, (direction, net) in inst["pins"].items():
                if direction == "input" and pin not in CLOCK_PINS:
                    points.append((f"{register_key(name) if inst['kind'] == 'register' else name}/{pin}", net))
        for port, direction in self.ports.items():
            if direction == "output":
                points.append((f"port/{port}", port))
        return points


class Simulator:
    def __init__(self, netlist, values, functions):
        self.netlist = netlist
        self.values = values
        self.functions = functions
        self.cache = {}
        self.supports = {}

    def support(self, net):
        """Start points that a net depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            start = self.netlist.start_point(current)
            if start is not None:
                self.supports[current] = frozenset() if start.startswith("CONST") else frozenset([start])
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            inputs = [net for direction, net in self.netlist.instances[name]["pins"].values() if direction == "input"]
            missing = [net for net in inputs if net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[net] for net in inputs))
            stack.pop()
        return self.supports[net]

    def signature(self, net):
        return (self.value(net), self.support(net))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            start = self.netlist.start_point(current)
            if start is not None:
                self.cache[current] = self.values.start(start)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inst = self.netlist.instances[name]
            names, code = self.functions[(inst["master"], pin)]
            inputs = [inst["pins"][input_pin][1] for input_pin in names]
            missing = [net for net in inputs if net not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.cache[net] for input_pin, net in zip(names, inputs)}
            self.cache[current] = tuple(eval(code, {}, {pin: scope[pin][word] for pin in names}) & MASK for word in range(WORDS))
            stack.pop()
        return self.cache[net]


class StartValues:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {"CONST0": (0,) * WORDS, "CONST1": (MASK,) * WORDS}

    def start(self, key):
        if key not in self.table:
            self.table[key] = tuple(self.random.getrandbits(64) for _ in range(WORDS))
        return self.table[key]


def function_table(liberty):
    table = {}
    for master, info in liberty.items():
        for pin, text in info["func"].items():
            table[(master, pin)] = compile_function(text)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changes", required=True, help="change list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cells and nets, one for each ECO")
    parser.add_argument("--decompose", action="store_true",
                        help="rebuild a changed end point from its release net and one known net by a two-input gate where that holds")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    functions = function_table(liberty)
    release = Netlist(args.release, liberty)
    patched = Netlist(args.patched, liberty)
    values = StartValues(args.seed)
    release_sim = Simulator(release, values, functions)
    patched_sim = Simulator(patched, values, functions)

    # start points that the patch removes are a fault of the patch, not of the layout
    removed = sorted(set(release.registers) - set(patched.registers))
    added = sorted(set(patched.registers) - set(release.registers))

    # values of every release end point, which the layout holds as the net on that pin
    release_points = dict(release.end_points())
    known = {}
    for key, net in sorted(release_points.items()):
        known.setdefault(release_sim.signature(net), []).append(key)

    changed = []
    for key, net in patched.end_points():
        owner = key.split("/")[0]
        is_new = owner in added
        # Synthesis may keep a redundant start point in one netlist and not the other, so an end point whose
        # values agree is taken as unchanged unless it reads a register that the release lacks.
        if not is_new and key in release_points and release_sim.value(release_points[key]) == patched_sim.value(net) \
                and not any(start.split(":")[1] in added for start in patched_sim.support(net) if start.startswith("register:")):
            continue
        changed.append((key, net, is_new))

    # gates of the patched netlist behind each changed end point, down to start points or known nets
    lines = []
    new_cells = {}
    net_source = {}

    # of the release end points with the same values, the one nearest by name to the end point being rebuilt
    def nearest(keys, context):
        return max(keys, key=lambda key: (len(os.path.commonprefix([key, context])), key))

    def source(net, context):
        if net in net_source:
            return net_source[net]
        start = patched.start_point(net)
        signature = patched_sim.signature(net)
        if start in ("CONST0", "CONST1"):
            result = "tie:" + start[-1]
        elif signature in known:
            owner, pin = nearest(known[signature], context).rsplit("/", 1)
            result = f"pin:{release.registers.get(owner, owner)}/{pin}" if not owner == "port" else f"port:{pin}"
        elif start is not None and start.startswith("register:"):
            _, owner, pin = start.split(":")
            result = f"pin:{patched.registers[owner]}/{pin}"
        elif start is not None and start.startswith("port:"):
            result = "port:" + start[5:]
        elif start is not None and start.startswith("macro:"):
            _, owner, pin = start.split(":")
            result = f"pin:{owner}/{pin}"
        elif start is not None:
            raise SystemExit(f"cones.py: {net} has no driver in the patched netlist")
        else:
            name, pin = patched.driver[net]
            inst = patched.instances[name]
            cell = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
            new_net = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)
            net_source[net] = "net:" + new_net
            if cell not in new_cells:
                new_cells[cell] = inst["master"]
                lines.append(f"cell {cell} {inst['master']}")
                lines.append(f"net {new_net}")
                lines.append(f"connect {cell} {pin} net:{new_net}")
                for input_pin, (direction, input_net) in sorted(inst["pins"].items()):
                    if direction == "input":
                        lines.append(f"connect {cell} {input_pin} {source(input_net, context)}")
            else:
                # a second output of a cell already taken, such as the carry of an adder
                lines.append(f"net {new_net}")
                lines.append(f"connect {cell} {pin} net:{new_net}")
            return net_source[net]
        net_source[net] = result
        return result

    # A changed end point whose new value is its release value gated by one known net (such as a reset that now also
    # clears it) keeps the release's cone behind one new gate.
    gated = {}
    if args.decompose:
        def packed(value):
            return sum(word << (64 * index) for index, word in enumerate(value))

        everything = (1 << (64 * WORDS)) - 1
        candidates = {}
        for key, net in sorted(release_points.items()):
            candidates.setdefault(net, []).append(key)
        candidate_values = [(packed(release_sim.value(net)), net, keys) for net, keys in sorted(candidates.items())]
        gates = (("and", "sky130_fd_sc_hd__and2_1", "A", "B", False), ("and_not", "sky130_fd_sc_hd__and2b_1", "B", "A_N", True),
                 ("or", "sky130_fd_sc_hd__or2_1", "A", "B", False), ("or_not", "sky130_fd_sc_hd__or2b_1", "A", "B_N", True))
        for key, net, is_new in changed:
            if is_new or key not in release_points:
                continue
            old_value = packed(release_sim.value(release_points[key]))
            new_value = packed(patched_sim.value(net))
            # of the nets that serve, the one with the fewest start points, and of its pins the nearest by name
            found = []
            for value, net_name, keys in candidate_values:
                for kind, master, old_pin, other_pin, inverted in gates:
                    other = value ^ everything if inverted else value
                    result = old_value & other if kind.startswith("and") else old_value | other
                    if result == new_value:
                        found.append((len(release_sim.support(net_name)), kind, master, old_pin, other_pin, keys))
            if found:
                _, kind, master, old_pin, other_pin, keys = min(found, key=lambda item: (item[0], item[1]))
                gated[key] = (kind, master, old_pin, other_pin, nearest(keys, key))

    sys.setrecursionlimit(100000)
    for name in added:
        inst = patched.instances[patched.registers[name]]
        lines.append(f"register {patched.registers[name]} {inst['master']}")
        for pin, (direction, net) in sorted(inst["pins"].items()):
            if direction == "output":
                lines.append(f"net {net}")
                lines.append(f"connect {patched.registers[name]} {pin} net:{net}")
                net_source[net] = "net:" + net
        clock = inst["pins"]["CLK"][1]
        if patched.ports.get(clock) == "input":
            lines.append(f"clock {patched.registers[name]} port:{clock}")
        elif clock in patched.driver and patched.instances[patched.driver[clock][0]]["kind"] == "register":
            lines.append(f"clock {patched.registers[name]} gate:{patched.driver[clock][0]}")
        else:
            raise SystemExit(f"cones.py: the clock of {name} is neither a port nor a clock gate")
    for key, net, is_new in changed:
        owner, pin = key.rsplit("/", 1)
        target = patched.registers.get(owner, owner)
        if key in gated:
            kind, master, old_pin, other_pin, other_key = gated[key]
            other_owner, other_pin_name = other_key.rsplit("/", 1)
            cell = args.prefix + "gate_" + re.sub(r"[^A-Za-z0-9_]", "_", key)
            gated_net = args.prefix + "gated_" + re.sub(r"[^A-Za-z0-9_]", "_", key)
            new_cells[cell] = master
            lines.append(f"cell {cell} {master}")
            lines.append(f"net {gated_net}")
            lines.append(f"connect {cell} X net:{gated_net}")
            lines.append(f"connect {cell} {old_pin} pin:{release.registers.get(owner, owner)}/{pin}")
            other_source = f"port:{other_pin_name}" if other_owner == "port" else \
                f"pin:{release.registers.get(other_owner, other_owner)}/{other_pin_name}"
            lines.append(f"connect {cell} {other_pin} {other_source}")
            lines.append(f"reconnect {target} {pin} net:{gated_net}")
        elif owner == "port":
            lines.append(f"output {pin} {source(net, key)}")
        else:
            lines.append(f"{'connect' if is_new else 'reconnect'} {target} {pin} {source(net, key)}")

    with open(args.changes, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for master in new_cells.values():
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"release registers {len(release.registers)}, patched registers {len(patched.registers)}\n")
        report.write(f"registers added {len(added)}, removed {len(removed)}\n")
        for name in added:
            report.write(f"  added {patched.registers[name]}\n")
        for name in removed:
            report.write(f"  removed {release.registers[name]}\n")
        report.write(f"end points changed {sum(1 for _, _, new in changed if not new)}, of new registers {sum(1 for _, _, new in changed if new)}\n")
        for key, net, is_new in changed:
            report.write(f"  {'new' if is_new else 'changed'} {key}\n")
        if args.decompose:
            report.write(f"end points kept behind one gate {len(gated)}\n")
            for key, (kind, master, _, _, other_key) in sorted(gated.items()):
                report.write(f"  {key} = release {kind.replace('_', ' ')} {other_key}\n")
        report.write(f"logic cells from the patched netlist {len(new_cells) - len(gated)}\n")
        if args.decompose:
            report.write(f"gates ahead of kept end points {len(gated)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:4d} {master}\n")
        report.write(f"cell estimate {len(new_cells) + len(added)}\n")
    if removed:
        print(f"cones.py: the patch removes registers: {' '.join(removed)}", file=sys.stderr)
        sys.exit(1)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
