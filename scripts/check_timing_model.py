#!/usr/bin/env python3
# the block's Liberty models against the port timing of the last sign-off run, as doc/verification.rst describes
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}

# tolerances, derived in doc/integration.rst (Timing views), in ps
# setup and hold: clock port's driving cell 5, data port's 1, lookup along the clock transition 2.5, reference pin
# arrival 0.5, rounding 0.5
# clock to output: wires derated as cells in the slow model 14, lookup along the clock transition 6.3, clock port's
# driving cell 5, reference pin arrival 0.5, rounding 0.5
TOLERANCE_NS = {"setup": 0.010, "hold": 0.010, "output_max": 0.027, "output_min": 0.027}

# the reference pin arrivals of sign-off's path reports against each other and against sign-off's mean, and sign-off's
# path reports against the driving cell's share, each within its part of the tolerances
REFERENCE_LIMIT_NS = 0.0005
DRIVE_LIMIT_NS = 0.004

ARC_KINDS = tuple(TOLERANCE_NS)

# clock to output between sign-off's load and four times it, against the port's own driver cell, in ps: the writer's
# load grid 15 (the driver's table departs from straight lines between the model's load points by up to 12.8 ps over
# that span, and the check fails beyond 15), rounding 0.5
# The driver's input transition is not known to the check, so the driver's figure is the range over every transition
# up to the block's limit on data nets.
LOAD_FACTOR = 4
SLOPE_TOLERANCE_NS = 0.016
GRID_LIMIT_NS = 0.015

# minimum period against the worst setup slack between registers of the clock: the model gives one minimum period for
# every transition at the clock pin up to the end of its tables, and does not say at which transition the writer took
# it, while sign-off takes the transition of its driving cell. Over that range the launch and capture sinks move apart
# by at most the difference between the shifts of the model's latest and earliest sinks (max_clock_tree_path and
# min_clock_tree_path) on the same edge, since the tree is positive unate, which is computed for each clock, plus 0.5 ps
# of rounding.
PERIOD_ROUNDING_NS = 0.0005


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, key, default=None):
        return self.attributes.get(key, default)


def unquote(value):
    return value[1:-1] if len(value) > 1 and value.startswith('"') and value.endswith('"') else value


def parse_liberty(text, path, line_offset=0):
    def line_of(position):
        return text.count("\n", 0, position) + 1 + line_offset

    def fail(position, message):
        raise CheckError(f"{path}:{line_of(position)}: {message}")

    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(position, f"unreadable text {text[position:position + 20]!r}")
        position = match.end()
        value = match.group(0)
        if not (value[0].isspace() or value.startswith("/*") or value == "\\\n"):
            tokens.append((value, match.start()))
    if position != len(text):
        fail(position, "unreadable text")

    root = Group("file", [], 1)
    stack = [root]
    index = 0
    while index < len(tokens):
        value, position = tokens[index]
        if value == "}":
            if len(stack) == 1:
                fail(position, "unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if value in "(){}:;,":
            fail(position, f"unexpected '{value}'")
        key = value
        index += 1
        following = tokens[index][0] if index < len(tokens) else ""
        if following == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][0] != ";":
                if tokens[index][0] in "{}":
                    fail(tokens[index][1], f"attribute '{key}' has no ';'")
                words.append(unquote(tokens[index][0]))
                index += 1
            if index >= len(tokens):
                fail(position, f"attribute '{key}' has no ';'")
            index += 1
            stack[-1].attributes[key] = " ".join(words)
        elif following == "(":
            index += 1
            args = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] in "{};:(":
                    fail(tokens[index][1], f"unexpected '{tokens[index][0]}' in the arguments of '{key}'")
                if tokens[index][0] != ",":
                    args.append(unquote(tokens[index][0]))
                index += 1
            if index >= len(tokens):
                fail(position, f"'{key}(' is not closed")
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(key, args, line_of(position))
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(key, []).append(args)
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            fail(position, f"'{key}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise CheckError(f"{path}: group '{stack[-1].kind}' from line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    try:
        return [float(field) for field in text.replace("\\", "").split(",") if field.strip()]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {text[:40]!r}")


def library_units(library, path):
    scales = {"1ns": 1.0, "1ps": 1e-3, "1pf": 1.0, "1ff": 1e-3}
    time_unit = library.attribute("time_unit", "").lower().replace(" ", "")
    load = library.complex.get("capacitive_load_unit")
    load_unit = f"{float(load[0][0]):g}{load[0][1].lower()}" if load and len(load[0]) == 2 else ""
    if time_unit not in scales or load_unit not in scales:
        raise CheckError(f"{path}: time_unit or capacitive_load_unit missing or not understood")
    return scales[time_unit], scales[load_unit]


class Table:
    VARIABLES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition",
                 "total_output_net_capacitance")

    def __init__(self, group, templates, time_scale, load_scale, where):
        self.where = f"{where}, {group.kind} on line {group.line}"
        values = group.complex.get("values")
        if not values:
            raise CheckError(f"{self.where}: no values")
        self.values = [[value * time_scale for value in numbers(row, self.where)] for row in values[0]]
        self.variables = []
        self.axes = []
        if group.name() == "scalar":
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise CheckError(f"{self.where}: scalar table with more than one value")
            return
        template = templates.get(group.name())
        if template is None:
            raise CheckError(f"{self.where}: template {group.name()} is not defined")
        for number in (1, 2, 3):
            variable = template.attribute(f"variable_{number}")
            if variable is None:
                break
            if variable not in self.VARIABLES:
                raise CheckError(f"{self.where}: table variable {variable} is not one this check looks up")
            index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise CheckError(f"{self.where}: no index_{number}")
            scale = load_scale if variable.endswith("capacitance") else time_scale
            self.variables.append(variable)
            self.axes.append([value * scale for value in numbers(index[0][0], self.where)])
        if len(self.axes) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        rows = len(self.axes[0]) if self.axes else 0
        columns = len(self.axes[1]) if len(self.axes) == 2 else 1
        if len(self.axes) not in (1, 2) or len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise CheckError(f"{self.where}: values do not match the indices")

    def lookup(self, point):
        # bilinear, and linear beyond the last index points, as the timer does
        if not self.axes:
            return self.values[0][0], False
        spans = []
        outside = False
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise CheckError(f"{self.where}: no {variable} to look the table up at")
            value = point[variable]
            if len(axis) == 1:
                spans.append((0, 0, 0.0))
                continue
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            outside = outside or value < axis[0] - 1e-9 or value > axis[-1] + 1e-9
            spans.append((low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])))
        if len(spans) == 1:
            spans.append((0, 0, 0.0))
        (row_low, row_high, row_fraction), (column_low, column_high, column_fraction) = spans

        def along_row(row):
            return self.values[row][column_low] + column_fraction * (self.values[row][column_high] - self.values[row][column_low])

        low, high = along_row(row_low), along_row(row_high)
        return low + row_fraction * (high - low), outside


class Arc:
    def __init__(self, group, templates, time_scale, load_scale, where):
        self.related_pin = unquote(group.attribute("related_pin", ""))
        self.timing_type = group.attribute("timing_type", "combinational")
        # the writer marks the early arc of each pair with an sdf_cond
        self.early = group.attribute("sdf_cond") is not None
        self.line = group.line
        self.tables = {table.kind: Table(table, templates, time_scale, load_scale, where) for table in group.groups}


class Pin:
    def __init__(self, name, direction, capacitance):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.arcs = []


def read_model(path):
    root = parse_liberty(read_text(path), path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, one expected")
    library = libraries[0]
    time_scale, load_scale = library_units(library, path)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, the block's one expected")
    cell = cells[0]
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "pg_pin", "leakage_power"):
            raise CheckError(f"{path}:{group.line}: cell group {group.kind} is not one this check reads")
    pin_groups = [(group, None) for group in cell.children("pin")]
    for bus in cell.children("bus"):
        if not bus.children("pin"):
            raise CheckError(f"{path}:{bus.line}: bus {bus.name()} lists no bit pins")
        pin_groups.extend((group, bus) for group in bus.children("pin"))
    pins = {}
    for group, bus in pin_groups:
        name = group.name()
        direction = group.attribute("direction") or (bus.attribute("direction") if bus else None)
        if direction not in ("input", "output"):
            raise CheckError(f"{path}:{group.line}: pin {name} is neither an input nor an output")
        capacitance = {}
        for edge in ("rise", "fall"):
            value = group.attribute(f"{edge}_capacitance", group.attribute("capacitance"))
            if value is None:
                raise CheckError(f"{path}:{group.line}: pin {name} has no capacitance")
            capacitance[edge] = float(value) * load_scale
        pin = Pin(name, direction, capacitance)
        for timing in group.children("timing"):
            pin.arcs.append(Arc(timing, templates, time_scale, load_scale, f"{path}, pin {name}"))
        pins[name] = pin
    return pins


# pin directions of a kit library's cells, which of them hold state, and the tables of a driving cell
class Kit:

    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.cells = {}
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', self.text)]
        if not starts:
            raise CheckError(f"{path}: no cells")
        head = parse_liberty(self.text[:starts[0].start()] + "\n}\n", path).children("library")
        if len(head) != 1:
            raise CheckError(f"{path}: no library group")
        self.time_scale, self.load_scale = library_units(head[0], path)
        self.templates = {group.name(): group for group in head[0].children("lu_table_template")}
        self.starts = {}
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(self.text)
            chunk = self.text[match.end():end]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk)) \
                or "clock_gating_integrated_cell" in chunk
            directions = {}
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', chunk))
            for pin_number, pin in enumerate(pins):
                pin_end = pins[pin_number + 1].start() if pin_number + 1 < len(pins) else len(chunk)
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk[pin.end():pin_end])
                if direction:
                    directions[pin.group(1)] = direction.group(1)
            self.cells[match.group(1)] = (sequential, directions)
            self.starts[match.group(1)] = match.start()

    def driver(self, cell_name, pin_name):
        if cell_name not in self.starts:
            raise CheckError(f"{self.path}: no cell {cell_name}")
        start = self.starts[cell_name]
        depth = 0
        end = None
        for position in range(self.text.index("{", start), len(self.text)):
            if self.text[position] == "{":
                depth += 1
            elif self.text[position] == "}":
                depth -= 1
                if depth == 0:
                    end = position + 1
                    break
        if end is None:
            raise CheckError(f"{self.path}: cell {cell_name} is not closed")
        cell = parse_liberty(self.text[start + 1:end], self.path, self.text.count("\n", 0, start + 1)).children("cell")[0]
        return Driver(cell, pin_name, self)


class Driver:
    def __init__(self, cell, pin_name, kit):
        where = f"{kit.path}, {cell.name()}/{pin_name}"
        pins = [group for group in cell.children("pin") if group.name() == pin_name]
        arcs = [timing for pin in pins for timing in pin.children("timing")
                if timing.attribute("timing_sense", "") == "positive_unate"]
        if len(arcs) != 1:
            raise CheckError(f"{where}: {len(arcs)} positive unate arcs, one expected")
        self.tables = {group.kind: Table(group, kit.templates, kit.time_scale, kit.load_scale, where)
                       for group in arcs[0].groups}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            if kind not in self.tables:
                raise CheckError(f"{where}: no {kind} table")

    # the timer counts only the load's share of a driving cell's delay, its delay into the load less that into none,
    # and derates it as a wire
    def drive(self, edge, input_transition, load):
        point = {"input_net_transition": input_transition, "total_output_net_capacitance": load}
        delay, _ = self.tables[f"cell_{edge}"].lookup(point)
        intrinsic, _ = self.tables[f"cell_{edge}"].lookup(dict(point, total_output_net_capacitance=0.0))
        slew, _ = self.tables[f"{edge}_transition"].lookup(point)
        return delay - intrinsic, slew


# the register and macro pins that each input reaches through logic in the routed netlist
class Netlist:

    def __init__(self, path, kit):
        text = read_text(path)
        self.kit = kit
        self.loads = {}
        self.outputs = {}
        self.masters = {}
        self.inputs = {}
        self.drivers = {}
        instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
        for match in instance.finditer(text):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.masters[name] = master
            sequential, directions = kit.cells.get(master, (True, {}))
            for pin, net in connection.findall(match.group(3)):
                if not net:
                    continue
                net = net.lstrip("\\")
                direction = directions.get(pin, "input")
                if direction == "output" and master in kit.cells:
                    self.outputs.setdefault(name, []).append(net)
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    self.inputs.setdefault(name, {})[pin] = net
        if not self.masters:
            raise CheckError(f"{path}: no instances")

    def endpoints(self, port):
        reached = set()
        seen = {port}
        nets = [port]
        while nets:
            net = nets.pop()
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                sequential = self.kit.cells.get(master, (True, {}))[0]
                if sequential:
                    reached.add(f"{name}/{pin}")
                    continue
                for output in self.outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return reached

    # the ports that reach an instance's clock pins through buffers, inverters and clock gates, None for a clock pin
    # that no port reaches that way
    def clock_ports(self, name, ports):
        found = set()
        for pin, net in self.inputs.get(name, {}).items():
            if not re.fullmatch(r"CLK|clk\d", pin):
                continue
            for _ in range(200):
                if net in ports:
                    break
                inputs = self.inputs.get(self.drivers.get(net), {})
                if "CLK" in inputs:
                    net = inputs["CLK"]
                elif len(inputs) == 1:
                    net = next(iter(inputs.values()))
                else:
                    net = None
                    break
            found.add(net if net in ports else None)
        return found


# sign-off's timing table

def objects(field, prefix, where):
    names = []
    for item in field.split():
        if not item.startswith(prefix + ":"):
            raise CheckError(f"{where}: '{item}' does not name {prefix}")
        names.append(item[len(prefix) + 1:])
    return names


def options(fields, flags, valued, where):
    found = {}
    positional = []
    index = 0
    while index < len(fields):
        field = fields[index]
        if field in flags:
            found[field] = True
        elif field in valued:
            if index + 1 >= len(fields):
                raise CheckError(f"{where}: {field} without a value")
            found[field] = fields[index + 1]
            index += 1
        elif field.startswith("-") and not re.fullmatch(r"-[0-9.]+", field):
            raise CheckError(f"{where}: option {field} is not one this check reads")
        else:
            positional.append(field)
        index += 1
    return found, positional


class Signoff:
    def __init__(self, path):
        self.path = path
        self.periods = {}
        self.sources = {}
        self.uncertainty = {}
        self.input_delays = {}
        self.output_delays = {}
        self.drivers = {}
        self.loads = {}
        self.derates = {}
        self.max_transition = None
        self.constants = set()
        self.bounded = set()
        self.no_hold = set()
        self.references = {}
        self.slacks = []
        self.by_endpoint = {}
        self.sinks = {}
        self.ports = {}
        lines = read_text(path).splitlines()
        if not lines or lines[-1] != "end":
            raise CheckError(f"{path}: no 'end' row, the table is cut short")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            where = f"{path}:{number}"
            kind = fields[0]
            try:
                if kind == "sdc":
                    self.sdc_row(fields[1], fields[2:], where)
                elif kind == "reference":
                    self.references[fields[1]] = (fields[2], float(fields[3]))
                elif kind == "slack":
                    side, check, _, slack, endpoint, startpoint = fields[1:7]
                    row = (side, check, float(slack), endpoint, startpoint)
                    self.slacks.append(row)
                    self.by_endpoint.setdefault((endpoint, side), row)
                elif kind == "sink":
                    self.sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif kind == "port":
                    self.ports[fields[1]] = (fields[2], [field for field in fields[6:] if field])
            except (ValueError, IndexError):
                raise CheckError(f"{where}: row not understood: {line[:80]}")
        for name in ("ports", "slacks", "periods", "references", "sinks"):
            if not getattr(self, name):
                raise CheckError(f"{path}: no {name} rows")
        if self.max_transition is None:
            raise CheckError(f"{path}: no set_max_transition on the design")

    def sdc_row(self, command, fields, where):
        if command == "create_clock":
            found, positional = options(fields, set(), {"-name", "-period", "-waveform"}, where)
            if "-waveform" in found or len(positional) != 1:
                raise CheckError(f"{where}: only a clock with the default waveform on one port is read")
            self.periods[found["-name"]] = float(found["-period"])
            self.sources[found["-name"]] = objects(positional[0], "ports", where)[0]
        elif command == "set_clock_uncertainty":
            found, positional = options(fields, {"-setup", "-hold"}, set(), where)
            if len(positional) != 2 or ("-setup" in found) == ("-hold" in found):
                raise CheckError(f"{where}: only a setup or hold uncertainty on one clock is read")
            self.uncertainty[(positional[1], "setup" if "-setup" in found else "hold")] = float(positional[0])
        elif command in ("set_input_delay", "set_output_delay"):
            found, positional = options(fields, {"-min", "-max", "-add_delay"}, {"-clock", "-reference_pin"}, where)
            if "-clock" not in found or len(positional) != 2:
                raise CheckError(f"{where}: {command} without a clock or a port")
            clock = objects(found["-clock"], "clocks", where)
            if len(clock) != 1:
                raise CheckError(f"{where}: {command} on several clocks")
            reference = objects(found["-reference_pin"], "pins", where)[0] if "-reference_pin" in found else None
            table = self.input_delays if command == "set_input_delay" else self.output_delays
            for port in objects(positional[1], "ports", where):
                for side in [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]:
                    entry = table.setdefault(port, {})
                    if side in entry and entry[side][0] != clock[0]:
                        raise CheckError(f"{where}: {port} has delays on two clocks")
                    entry[side] = (clock[0], float(positional[0]), reference)
        elif command == "set_driving_cell":
            found, positional = options(fields, set(), {"-lib_cell", "-pin", "-input_transition_rise",
                                                         "-input_transition_fall"}, where)
            if len(positional) != 1 or "-lib_cell" not in found or "-pin" not in found:
                raise CheckError(f"{where}: set_driving_cell not understood")
            transition = (float(found.get("-input_transition_rise", 0.0)),
                          float(found.get("-input_transition_fall", 0.0)))
            for port in objects(positional[0], "ports", where):
                self.drivers[port] = (found["-lib_cell"], found["-pin"], transition)
        elif command == "set_load":
            found, positional = options(fields, {"-pin_load"}, set(), where)
            if len(positional) != 2 or "-pin_load" not in found:
                raise CheckError(f"{where}: only set_load -pin_load is read")
            # sign-off writes capacitance in fF
            for port in objects(positional[1], "ports", where):
                self.loads[port] = float(positional[0]) / 1000.0
        elif command == "set_timing_derate":
            found, positional = options(fields, {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check",
                                                 "-rise", "-fall", "-clock", "-data"}, set(), where)
            if len(positional) != 1:
                return
            if any(flag in found for flag in ("-rise", "-fall", "-clock", "-data")):
                raise CheckError(f"{where}: a derate for one edge or path kind is not read")
            side = "early" if "-early" in found else "late"
            kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in found]
            for kind in kinds or ["cell_delay", "net_delay"]:
                self.derates[(kind, side)] = float(positional[0])
        elif command == "set_max_transition":
            found, positional = options(fields, {"-clock_path", "-data_path"}, set(), where)
            if not found and positional[1:] == [":"]:
                self.max_transition = float(positional[0])
        elif command == "set_case_analysis":
            if len(fields) == 2 and fields[1].startswith("ports:"):
                self.constants.update(objects(fields[1], "ports", where))
        elif command == "set_max_delay":
            found, positional = options(fields, {"-ignore_clock_latency"}, {"-from", "-to", "-through"}, where)
            if found.get("-from", "").startswith("ports:") and "-to" not in found and "-through" not in found:
                self.bounded.update(objects(found["-from"], "ports", where))
        elif command == "set_false_path":
            found, positional = options(fields, {"-hold", "-setup"}, {"-from", "-to", "-through"}, where)
            if "-hold" in found and found.get("-from", "").startswith("ports:") and "-to" not in found:
                self.no_hold.update(objects(found["-from"], "ports", where))

    def derate(self, kind, side):
        if (kind, side) not in self.derates:
            raise CheckError(f"{self.path}: no design {side} {kind.replace('_', ' ')} derate")
        return self.derates[(kind, side)]


def port_drives(report_path):
    # each port line of a path report, with the side that it lies on: the launch side of a max path is late and its
    # capture side early, the other way round for a min path, except that the reference pin of an output delay is
    # taken on the path's own side
    drives = []
    for block in read_text(report_path).split("Startpoint: ")[1:]:
        side = next((line.split()[-1] for line in block.splitlines() if line.startswith("Path Type:")), None)
        if side not in ("max", "min"):
            continue
        parts = block.split("data arrival time", 1)
        capture_late = side == ("max" if "output external delay" in block else "min")
        for part, late in zip(parts, (side == "max", capture_late)):
            for match in re.finditer(r"\n\s*\d+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+([v^])\s+(\S+) \(in\)", part):
                slew, delay, edge, port = match.groups()
                drives.append((port, "rise" if edge == "^" else "fall", "late" if late else "early", float(delay),
                               float(slew)))
    return drives


def reference_arrivals(report_path):
    # a path report that starts from an input delay shows the reference pin's arrival on the line above it
    arrivals = []
    for block in read_text(report_path).split("Startpoint: ")[1:]:
        lines = block.splitlines()
        side = next((line.split()[-1] for line in lines if line.startswith("Path Type:")), None)
        for before, line in zip(lines, lines[1:]):
            fields = before.split()
            if line.strip().endswith("input external delay") and len(fields) >= 4 and fields[-3] in "^v":
                arrivals.append((side, fields[-2], float(fields[-4])))
    return arrivals


# comparison

class Row:
    def __init__(self, role, port, clock, kind):
        self.role = role
        self.port = port
        self.clock = clock
        self.kind = kind
        self.table = None
        self.drive = None
        self.signoff = None
        self.bound = None
        self.outside = False
        self.note = ""
        self.status = ""

    def model(self):
        return None if self.table is None else self.table + self.drive

    def difference(self):
        if self.model() is None or self.signoff is None:
            return None
        return self.model() - self.signoff


def table_of(arc, name):
    if name not in arc.tables:
        raise CheckError(f"the {arc.timing_type} arc from {arc.related_pin} on line {arc.line} has no {name} table")
    return arc.tables[name]


# the lines of func's models name the corner alone, as the models' files do
def model_label(mode, role):
    return role if mode == "func" else f"{mode} {role}"


def compare_corner(role, mode, model_path, signoff_dir, kit, netlist):
    timing_dir = Path(signoff_dir) / "timing" / mode / CORNERS[role]
    label = model_label(mode, role)
    signoff = Signoff(timing_dir / "sta.tsv")
    pins = read_model(model_path)
    rows = []
    unchecked = []
    faults = []
    drivers = {}

    def port_drive(port, edge):
        if port not in signoff.drivers:
            raise CheckError(f"{signoff.path}: {port} has no driving cell")
        if port not in pins:
            raise CheckError(f"{model_path}: no pin {port}")
        cell, pin, transition = signoff.drivers[port]
        if (cell, pin) not in drivers:
            drivers[(cell, pin)] = kit.driver(cell, pin)
        return drivers[(cell, pin)].drive(edge, transition[0 if edge == "rise" else 1], pins[port].capacitance[edge])

    net_late = signoff.derate("net_delay", "late")
    net_early = signoff.derate("net_delay", "early")
    cell_late = signoff.derate("cell_delay", "late")
    cell_early = signoff.derate("cell_delay", "early")

    # The reference row is the mean of the pin's early and late arrival, and the timer takes the late one for -max
    # and the early one for -min. A path report that starts from an input delay shows one of them, and the other
    # follows from the mean. The split by the derates, with the clock port's driving cell as a wire and the tree as
    # cells, is kept in the report beside them.
    derated = {}
    for clock, (pin, mean) in signoff.references.items():
        drive = port_drive(signoff.sources[clock], "rise")[0]
        tree = (mean - drive * (net_late + net_early) / 2) * 2 / (cell_late + cell_early)
        derated[clock] = {"early": drive * net_early + tree * cell_early, "late": drive * net_late + tree * cell_late}
    reported = {}
    for report_name in ("setup.rpt", "hold.rpt"):
        for side, pin, arrival in reference_arrivals(timing_dir / report_name):
            for clock, (reference_pin, _) in signoff.references.items():
                if reference_pin == pin:
                    reported.setdefault(clock, {}).setdefault("late" if side == "max" else "early", []).append(arrival)
    split = {}
    split_errors = []
    for clock, (pin, mean) in signoff.references.items():
        sides = reported.get(clock)
        if not sides:
            raise CheckError(f"no path report shows the arrival at {clock}'s reference pin {pin}")
        values = {side: arrivals[0] for side, arrivals in sides.items()}
        for side, arrivals in sides.items():
            for arrival in arrivals:
                split_errors.append((abs(arrival - values[side]), clock, side, arrival, values[side]))
        if len(values) == 2:
            both = (values["early"] + values["late"]) / 2
            split_errors.append((abs(both - mean), clock, "mean", mean, both))
            split[clock] = values
        else:
            (side, value), = values.items()
            other = "early" if side == "late" else "late"
            split[clock] = {side: value, other: 2 * mean - value}
        split[clock]["derated"] = derated[clock]

    drive_errors = []
    for report_name in ("setup.rpt", "hold.rpt"):
        for port, edge, side, delay, slew in port_drives(timing_dir / report_name):
            if port in signoff.bounded or port not in signoff.drivers:
                continue
            computed = port_drive(port, edge)[0]
            computed *= net_late if side == "late" else net_early
            drive_errors.append((abs(computed - delay), port, edge, side, delay, computed))

    model_arcs = {}
    for pin in pins.values():
        for arc in pin.arcs:
            if arc.timing_type in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                if pin.name not in signoff.periods:
                    faults.append(f"{label} {pin.name}: {arc.timing_type} arc on a pin that is no clock of sign-off")
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(arc.timing_type)
            if kind is None:
                faults.append(f"{label} {pin.name}: {arc.timing_type} arc from {arc.related_pin} is not compared")
            elif arc.related_pin not in signoff.periods:
                faults.append(f"{label} {pin.name}: {arc.timing_type} arc against {arc.related_pin}, no clock of sign-off")
            else:
                model_arcs.setdefault((pin.name, arc.related_pin, kind), []).append(arc)

    starts = {}
    for side, check, slack, endpoint, startpoint in signoff.slacks:
        if "/" not in startpoint and check in ("setup", "recovery", "hold", "removal"):
            starts.setdefault((startpoint, "setup" if side == "max" else "hold"), []).append((slack, endpoint))
        elif check in ("output setup", "output hold"):
            starts.setdefault((endpoint, "output_max" if side == "max" else "output_min"), []).append((slack, startpoint))

    for port in sorted(set(signoff.ports) | set(pins)):
        if port not in pins:
            faults.append(f"{label} {port}: port of sign-off's layout is missing from the model")
            continue
        if port not in signoff.ports:
            faults.append(f"{label} {port}: model pin is no port of sign-off's layout")
            continue
        direction, loads = signoff.ports[port]
        arcs_here = [key for key in model_arcs if key[0] == port]
        if port in signoff.sources.values():
            unchecked.append((port, "clock", "clock port; its pulse width and tree arcs have no figure in sign-off's table, "
                                              "its minimum period is compared below"))
            continue
        if port in signoff.constants:
            if arcs_here:
                faults.append(f"{label} {port}: held constant in sign-off's {mode} mode, yet the model times it")
            unchecked.append((port, "constant", f"held by case analysis in {mode}, no timing on either side"))
            continue
        if direction == "input" and not loads:
            if arcs_here:
                faults.append(f"{label} {port}: reaches nothing in sign-off's layout, yet the model times it")
            unchecked.append((port, "unread", "reaches no cell inside the block, no timing on either side"))
            continue
        if port in signoff.bounded:
            if any(key[2] == "hold" for key in arcs_here):
                faults.append(f"{label} {port}: the model has a hold arc where sign-off removes hold")
            if port not in signoff.no_hold:
                faults.append(f"{label} {port}: bounded by set_max_delay but keeps its hold check in sign-off")
            clocks = ", ".join(sorted({key[1] for key in arcs_here})) or "no clock"
            unchecked.append((port, "max_delay", f"set_max_delay -ignore_clock_latency and no hold in sign-off, which "
                                               f"counts no clock arrival; setup arcs to {clocks} in the model"))
            continue
        delays = (signoff.input_delays if direction == "input" else signoff.output_delays).get(port, {})
        if set(delays) != {"min", "max"}:
            faults.append(f"{label} {port}: no min and max {direction} delay in sign-off")
            continue
        clock = delays["max"][0]
        for reference in (delays["min"][2], delays["max"][2]):
            if reference is not None and reference != signoff.references.get(clock, (None,))[0]:
                raise CheckError(f"{signoff.path}: {port} counts from {reference}, not the reference row of {clock}")
        for key in arcs_here:
            if key[1] != clock or key[2] != ("output" if direction == "output" else key[2]):
                faults.append(f"{label} {port}: model arc {key[2]} against {key[1]}, sign-off clocks the port by {clock}")
        period = signoff.periods[clock]
        clock_drive = port_drive(signoff.sources[clock], "rise")

        def latency(side, delay):
            return split[clock][side] if delay[2] is not None else 0.0

        if direction == "input":
            data_drive = {edge: port_drive(port, edge) for edge in ("rise", "fall")}
            reached = netlist.endpoints(port)

            def from_slack(kind, slack):
                if kind == "setup":
                    delay = delays["max"]
                    return period - signoff.uncertainty.get((clock, "setup"), 0.0) - delay[1] - latency("late", delay) - slack
                delay = delays["min"]
                return latency("early", delay) + delay[1] - signoff.uncertainty.get((clock, "hold"), 0.0) - slack

            for kind in ("setup", "hold"):
                arcs = model_arcs.get((port, clock, kind), [])
                visible = starts.get((port, kind), [])
                missing = [endpoint for _, endpoint in visible if endpoint not in reached]
                if missing:
                    faults.append(f"{label} {port} {kind}: sign-off's row ends at {missing[0]}, which the netlist "
                                  "does not reach from the port")
                if not arcs:
                    if visible:
                        faults.append(f"{label} {port} {kind}: sign-off times it and the model has no arc")
                    else:
                        unchecked.append((port, kind, "no arc in the model and no row in sign-off's table"))
                    continue
                row = Row(role, port, clock, kind)
                rows.append(row)
                values = []
                for edge in ("rise", "fall"):
                    point = {"related_pin_transition": clock_drive[1],
                             "constrained_pin_transition": data_drive[edge][1]}
                    value = max(table_of(arc, f"{edge}_constraint").lookup(point) for arc in arcs)
                    if kind == "setup":
                        drive = data_drive[edge][0] * net_late - clock_drive[0] * net_early
                    else:
                        drive = clock_drive[0] * net_late - data_drive[edge][0] * net_early
                    values.append((value[0] + drive, value[0], drive, value[1]))
                _, row.table, row.drive, row.outside = max(values)
                # sign-off keeps one startpoint for each endpoint, so the port's own rows bound its figure from below,
                # and every endpoint that it reaches bounds it from above, where the endpoint is clocked by the port's
                # clock or, as clock gates and macros are, by none that sign-off's table names
                side = "max" if kind == "setup" else "min"
                bounds = []
                for endpoint in reached:
                    found = signoff.by_endpoint.get((endpoint, side))
                    if found and signoff.sinks.get(endpoint.rsplit("/", 1)[0], clock) == clock:
                        bounds.append(from_slack(kind, found[2]))
                if visible:
                    slack, endpoint = min(visible)
                    row.signoff = from_slack(kind, slack)
                    row.note = endpoint
                row.bound = max(bounds) if bounds else None
        else:
            if port not in signoff.loads:
                faults.append(f"{label} {port}: no set_load in sign-off")
                continue
            arcs = model_arcs.get((port, clock, "output"), [])
            for kind, pick in (("output_max", max), ("output_min", min)):
                visible = starts.get((port, kind), [])
                if not arcs:
                    if visible:
                        faults.append(f"{label} {port} {kind}: sign-off times it and the model has no arc")
                    else:
                        unchecked.append((port, kind, "no arc in the model and no row in sign-off's table"))
                    continue
                row = Row(role, port, clock, kind)
                rows.append(row)
                values = []
                for edge in ("rise", "fall"):
                    point = {"input_net_transition": clock_drive[1],
                             "total_output_net_capacitance": pins[port].capacitance[edge] + signoff.loads[port]}
                    values.extend(table_of(arc, f"cell_{edge}").lookup(point) for arc in arcs)
                row.table = pick(value for value, _ in values)
                row.outside = any(outside for _, outside in values)
                row.drive = clock_drive[0] * (net_late if kind == "output_max" else net_early)
                if not visible:
                    continue
                slack, startpoint = min(visible)
                row.note = startpoint
                if kind == "output_max":
                    delay = delays["max"]
                    row.signoff = (period + latency("late", delay) - signoff.uncertainty.get((clock, "setup"), 0.0)
                                   - delay[1] - slack)
                else:
                    delay = delays["min"]
                    row.signoff = slack + latency("early", delay) + signoff.uncertainty.get((clock, "hold"), 0.0) - delay[1]
                row.bound = row.signoff

    for row in rows:
        model = row.model()
        tolerance = TOLERANCE_NS[row.kind]
        if row.signoff is None and row.bound is None:
            row.status = "FAIL"
            faults.append(f"{label} {row.port} {row.kind}: the model has an arc and sign-off no figure for it")
        elif row.signoff is not None and model < row.signoff - tolerance:
            row.status = "FAIL"
        elif model > row.bound + tolerance:
            row.status = "FAIL"
        elif row.signoff is not None and model <= row.signoff + tolerance:
            row.status = "agree"
        else:
            row.status = "in bounds"

    transitions = {port: port_drive(port, "rise")[1] for port in signoff.sources.values()}
    slopes = compare_slopes(label, signoff, pins, model_arcs, transitions, kit, netlist, drivers, faults)
    periods = compare_periods(label, signoff, pins, netlist, faults)
    return rows, slopes, periods, unchecked, faults, split, split_errors, drive_errors, signoff


class Slope:
    def __init__(self, port, edge, side, cell, loads):
        self.port = port
        self.edge = edge
        self.side = side
        self.cell = cell
        self.loads = loads
        self.model = None
        self.low = None
        self.high = None
        self.grid = 0.0
        self.outside = False

    def difference(self):
        return self.model - min(max(self.model, self.low), self.high)


def linear(points, values, x):
    low = 0
    while low < len(points) - 2 and x > points[low + 1]:
        low += 1
    return values[low] + (x - points[low]) / (points[low + 1] - points[low]) * (values[low + 1] - values[low])


# The model's clock to output at sign-off's load and at four times it, against the delay change of the port's own
# driver between those loads, derated as sign-off derates cells. The driver's delay is linear in its input transition
# between the table's points, so the range over the points up to the block's limit is the range over every transition.
def compare_slopes(label, signoff, pins, model_arcs, transitions, kit, netlist, drivers, faults):
    slopes = []
    for (port, related_pin, kind), arcs in sorted(model_arcs.items()):
        if kind != "output":
            continue
        if port not in signoff.loads:
            faults.append(f"{label} {port} load slope: no set_load in sign-off")
            continue
        found = [field.split()[-1] for field in signoff.ports.get(port, ("", []))[1]]
        if len(found) != 1 or "/" not in found[0]:
            faults.append(f"{label} {port} load slope: sign-off's port row names no single driver pin")
            continue
        instance, pin = found[0].rsplit("/", 1)
        cell = netlist.masters.get(instance)
        if cell is None:
            faults.append(f"{label} {port} load slope: driver {instance} is not in the routed netlist")
            continue
        if (cell, pin) not in drivers:
            drivers[(cell, pin)] = kit.driver(cell, pin)
        driver = drivers[(cell, pin)]
        for arc in arcs:
            side = "early" if arc.early else "late"
            derate = signoff.derate("cell_delay", side)
            for edge in ("rise", "fall"):
                table = table_of(arc, f"cell_{edge}")
                if "total_output_net_capacitance" not in table.variables:
                    raise CheckError(f"{table.where}: no load axis")
                grid = table.axes[table.variables.index("total_output_net_capacitance")]
                first = pins[port].capacitance[edge] + signoff.loads[port]
                loads = (first, LOAD_FACTOR * first)
                slope = Slope(port, edge, side, cell, loads)
                point = {"input_net_transition": transitions[related_pin]}
                values = [table.lookup(dict(point, total_output_net_capacitance=load)) for load in loads]
                slope.model = values[1][0] - values[0][0]
                slope.outside = values[0][1] or values[1][1]
                cell_table = driver.tables[f"cell_{edge}"]
                axis = cell_table.axes[cell_table.variables.index("input_net_transition")]
                driver_inputs = sorted({0.0, signoff.max_transition} | {value for value in axis
                                                                         if value < signoff.max_transition})
                changes = []
                for transition in driver_inputs:
                    def delay(load):
                        return cell_table.lookup({"input_net_transition": transition,
                                                  "total_output_net_capacitance": load})[0]
                    exact = [delay(load) for load in loads]
                    on_grid = [linear(grid, [delay(value) for value in grid], load) for load in loads]
                    changes.append(derate * (exact[1] - exact[0]))
                    slope.grid = max(slope.grid, derate * abs((exact[1] - on_grid[1]) - (exact[0] - on_grid[0])))
                slope.low, slope.high = min(changes), max(changes)
                slopes.append(slope)
    return slopes


class Period:
    def __init__(self, clock, port, period):
        self.clock = clock
        self.port = port
        self.period = period
        self.model = None
        self.tolerance = None
        self.low = None
        self.high = None
        self.low_path = ""
        self.high_path = ""
        self.status = ""


# The model's minimum period against sign-off's setup slacks: a path between two registers of the clock needs the
# period less its slack, and the table keeps each endpoint's worst path, so those paths bound the minimum period from
# below and the worst row at every endpoint of the clock bounds it from above. Clock gates and SRAMs, which have no
# sink row, take the clock port that reaches their clock pins in the routed netlist. An endpoint whose clock is not
# found counts towards every clock's upper bound, and one with no clock pin, such as an antenna diode, towards none.
def period_tolerance(arcs, where):
    shifts = {}
    for arc in arcs:
        for kind, table in arc.tables.items():
            if kind not in ("cell_rise", "cell_fall"):
                continue
            if table.variables != ["input_net_transition"]:
                raise CheckError(f"{table.where}: clock tree path not indexed by the input transition alone")
            ideal = table.lookup({"input_net_transition": 0.0})[0]
            slowest = table.lookup({"input_net_transition": table.axes[0][-1]})[0]
            shifts.setdefault((arc.timing_type, kind), []).append(slowest - ideal)
    spreads = []
    for kind in ("cell_rise", "cell_fall"):
        latest = shifts.get(("max_clock_tree_path", kind))
        earliest = shifts.get(("min_clock_tree_path", kind))
        if not latest or not earliest:
            raise CheckError(f"{where}: no max and min clock tree path {kind} tables in the model")
        spreads.append(max(abs(max(latest) - min(earliest)), abs(min(latest) - max(earliest))))
    return max(spreads) + PERIOD_ROUNDING_NS


def compare_periods(label, signoff, pins, netlist, faults):
    ports = {port: clock for clock, port in signoff.sources.items()}
    clocks = {}

    def capture(pin_path):
        instance = pin_path.rsplit("/", 1)[0]
        if instance in signoff.sinks:
            return signoff.sinks[instance]
        if instance not in clocks:
            found = netlist.clock_ports(instance, ports)
            clocks[instance] = "unclocked" if not found else ports.get(found.pop()) if len(found) == 1 else None
        return clocks[instance]

    periods = []
    for clock, period in sorted(signoff.periods.items()):
        port = signoff.sources[clock]
        row = Period(clock, port, period)
        arcs = [arc for arc in pins[port].arcs if arc.timing_type == "minimum_period"] if port in pins else []
        if not arcs:
            faults.append(f"{label} {port}: no minimum_period arc in the model")
            continue
        values = []
        for arc in arcs:
            for table in arc.tables.values():
                if table.axes:
                    raise CheckError(f"{table.where}: minimum period is not a single value")
                values.append(table.values[0][0])
        row.model = max(values)
        row.tolerance = period_tolerance(pins[port].arcs, f"{label} {port}")
        for side, check, slack, endpoint, startpoint in signoff.slacks:
            if side != "max" or check == "output setup" or "/" not in endpoint:
                continue
            captured = capture(endpoint)
            if captured not in (clock, None):
                continue
            if row.high is None or period - slack > row.high:
                row.high, row.high_path = period - slack, f"{startpoint} to {endpoint}"
            launched = signoff.sinks.get(startpoint.rsplit("/", 1)[0]) if "/" in startpoint else None
            if check == "setup" and launched == clock and captured == clock:
                if row.low is None or period - slack > row.low:
                    row.low, row.low_path = period - slack, f"{startpoint} to {endpoint}"
        if row.low is None or row.high is None:
            faults.append(f"{label} {clock}: no setup row between registers of the clock in sign-off")
            continue
        if row.model < row.low - row.tolerance or row.model > row.high + row.tolerance:
            row.status = "FAIL"
        elif row.model <= row.low + row.tolerance:
            row.status = "agree"
        else:
            row.status = "in bounds"
        periods.append(row)
    return periods


def compress(ports):
    buses = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        buses.setdefault(match.group(1) + "[]" if match else port, []).append(port)
    return ", ".join(name if not name.endswith("[]") else f"{name} x{len(members)}"
                     for name, members in sorted(buses.items()))


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty models with sign-off's port timing.")
    parser.add_argument("--model", action="append", default=[], metavar="ROLE=LIB", required=True,
                        help="a model and the role of its corner, slow or fast")
    parser.add_argument("--kit-library", action="append", default=[], metavar="ROLE=LIB", required=True,
                        help="the cell library of that corner, for sign-off's driving cell and the netlist's cells")
    parser.add_argument("--netlist", required=True, help="the routed netlist that sign-off timed")
    parser.add_argument("--signoff", required=True, help="the output folder of the sign-off run")
    parser.add_argument("--mode", default="func", help="the sign-off mode whose tables the models are compared with")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    models = dict(item.split("=", 1) for item in arguments.model)
    kit_paths = dict(item.split("=", 1) for item in arguments.kit_library)
    lines = []
    summary = []
    failed = False
    netlist = None

    for role in models:
        label = model_label(arguments.mode, role)
        if role not in CORNERS or role not in kit_paths:
            print(f"FAIL {label}: no sign-off corner or kit library for this role")
            failed = True
            continue
        try:
            kit = Kit(kit_paths[role])
            netlist = netlist or Netlist(arguments.netlist, kit)
            rows, slopes, periods, unchecked, faults, split, split_errors, drive_errors, signoff = compare_corner(
                role, arguments.mode, models[role], arguments.signoff, kit, netlist)
        except CheckError as error:
            print(f"FAIL {label}: {error}")
            failed = True
            continue

        lines.append(f"{role} model {models[role]} against sign-off {CORNERS[role]}, mode {arguments.mode}")
        lines.append("")
        lines.append("reference pin arrival, early and late from sign-off's path reports and mean, and split by the derates")
        for clock, (pin, mean) in sorted(signoff.references.items()):
            derated_split = split[clock]["derated"]
            lines.append(f"  {clock:10} mean {mean:.4f}  early {split[clock]['early']:.4f}  late {split[clock]['late']:.4f}"
                         f"  by the derates {derated_split['early']:.4f} {derated_split['late']:.4f}  {pin}")
        seen = {}
        for error, clock, side, arrival, value in split_errors:
            seen[(clock, side)] = max(seen.get((clock, side), (0.0,)), (error, arrival, value))
        for (clock, side), (error, arrival, value) in sorted(seen.items()):
            lines.append(f"  path report {clock} {side}: {arrival:.4f} against {value:.4f}, off by {error * 1000:.2f} ps")
        worst_split = max((error for error, *_ in split_errors), default=0.0)
        if worst_split > REFERENCE_LIMIT_NS:
            print(f"FAIL {label} reference arrival: path reports off by {worst_split * 1000:.2f} ps, over "
                  f"{REFERENCE_LIMIT_NS * 1000:.1f} ps")
            failed = True
        else:
            print(f"PASS {label} reference arrival: {len(split_errors)} path reports agree within {worst_split * 1000:.2f} ps "
                  f"({', '.join(f'{clock} {side}' for clock, side in sorted(seen))})")
        worst_drive = {}
        for error, port, edge, side, delay, computed in drive_errors:
            worst_drive[port] = max(worst_drive.get(port, (0.0,)), (error, edge, side, delay, computed))
        for port, (error, edge, side, delay, computed) in sorted(worst_drive.items(), key=lambda item: -item[1][0])[:8]:
            lines.append(f"  driving cell at {port} {edge} {side}: path report {delay:.4f}, computed {computed:.4f}, "
                         f"off by {error * 1000:.1f} ps")
        if not drive_errors:
            print(f"FAIL {label} driving cell: no path report shows a port's drive")
            failed = True
        else:
            error, port, edge, side, delay, computed = max(drive_errors)
            verdict = "FAIL" if error > DRIVE_LIMIT_NS else "PASS"
            failed = failed or verdict == "FAIL"
            print(f"{verdict} {label} driving cell: within {error * 1000:.1f} ps of {len(drive_errors)} port lines in "
                  f"sign-off's path reports ({len(worst_drive)} ports), limit {DRIVE_LIMIT_NS * 1000:.0f} ps")
        lines.append("")

        lines.append(f"{'port':18} {'clock':8} {'arc':10} {'table':>8} {'drive':>8} {'model':>8} {'signoff':>8} "
                     f"{'bound':>8} {'diff':>8}  status    sign-off's worst path")
        for row in rows:
            def show(value, width=8, sign=""):
                return " " * width if value is None else f"{value:{sign}{width}.4f}"
            extra = " (beyond the table)" if row.outside else ""
            lines.append(f"{row.port:18} {row.clock:8} {row.kind:10} {show(row.table)} {show(row.drive)} "
                         f"{show(row.model())} {show(row.signoff)} {show(row.bound)} {show(row.difference(), sign='+')}"
                         f"  {row.status:9} {row.note}{extra}")
        lines.append("")

        lines.append(f"clock to output from sign-off's load to {LOAD_FACTOR} times it, model against the port's driver")
        lines.append(f"{'port':18} {'edge':4} {'side':5} {'load':>7} {'model':>8} {'driver':>17} {'diff':>8} {'grid':>7}"
                     f"  driver cell")
        for slope in slopes:
            extra = " (beyond the table)" if slope.outside else ""
            lines.append(f"{slope.port:18} {slope.edge:4} {slope.side:5} {slope.loads[0]:7.4f} {slope.model:8.4f} "
                         f"{slope.low:8.4f}..{slope.high:7.4f} {slope.difference():+8.4f} {slope.grid:7.4f}  "
                         f"{slope.cell}{extra}")
        lines.append("")

        lines.append("minimum period, model against the period less the setup slack of sign-off's rows")
        lines.append(f"{'clock':8} {'model':>8} {'below':>8} {'above':>8}  status     paths that give the bounds")
        for period in periods:
            lines.append(f"{period.clock:8} {period.model:8.4f} {period.low:8.4f} {period.high:8.4f}  {period.status:9}"
                         f"  {period.low_path}; {period.high_path}")
        lines.append("")
        lines.append("ports and arcs not compared")
        for port, kind, reason in unchecked:
            lines.append(f"  {port:18} {kind:9} {reason}")
        lines.append("")

        for kind in ARC_KINDS:
            compared = [row for row in rows if row.kind == kind]
            measured = [row for row in compared if row.status != "in bounds" and row.difference() is not None]
            bounded = [row for row in compared if row.status == "in bounds"]
            beyond = [row for row in compared if row.status == "FAIL"]
            if not measured:
                print(f"FAIL {label} {kind}: no arc compared")
                failed = True
                continue
            worst = max(measured, key=lambda row: abs(row.difference()))
            text = (f"{label} {kind}: {len(compared)} arcs, worst {worst.difference() * 1000:+.1f} ps at {worst.port} "
                    f"(model {worst.model():.4f}, sign-off {worst.signoff:.4f} ns)")
            if bounded:
                text += f", {len(bounded)} within sign-off's bounds ({compress(row.port for row in bounded)})"
            summary.append(text)
            if beyond:
                print(f"FAIL {text}, {len(beyond)} beyond {TOLERANCE_NS[kind] * 1000:.0f} ps "
                      f"({compress(row.port for row in beyond)})")
                failed = True
            else:
                print(f"PASS {text}, tolerance {TOLERANCE_NS[kind] * 1000:.0f} ps")

        if not slopes:
            print(f"FAIL {label} load slope: no clock to output arc compared")
            failed = True
        else:
            worst = max(slopes, key=lambda slope: abs(slope.difference()))
            beyond = [slope for slope in slopes if abs(slope.difference()) > SLOPE_TOLERANCE_NS]
            text = (f"{label} load slope: {len(slopes)} tables, worst {worst.difference() * 1000:+.1f} ps at {worst.port} "
                    f"{worst.edge} {worst.side} (model {worst.model:.4f}, driver {worst.low:.4f} to {worst.high:.4f} ns "
                    f"from {worst.loads[0]:.4f} to {worst.loads[1]:.4f} pF)")
            summary.append(text)
            if beyond:
                print(f"FAIL {text}, {len(beyond)} beyond {SLOPE_TOLERANCE_NS * 1000:.0f} ps "
                      f"({compress(sorted({slope.port for slope in beyond}))})")
                failed = True
            else:
                print(f"PASS {text}, tolerance {SLOPE_TOLERANCE_NS * 1000:.0f} ps")
            coarse = max(slopes, key=lambda slope: slope.grid)
            verdict = "FAIL" if coarse.grid > GRID_LIMIT_NS else "PASS"
            failed = failed or verdict == "FAIL"
            print(f"{verdict} {label} load grid: the driver departs from the model's load points by up to "
                  f"{coarse.grid * 1000:.1f} ps ({coarse.port} {coarse.edge} {coarse.side}), limit "
                  f"{GRID_LIMIT_NS * 1000:.0f} ps")

        if not periods:
            print(f"FAIL {label} minimum period: no clock compared")
            failed = True
        for period in periods:
            text = (f"{label} minimum period {period.clock}: model {period.model:.4f} ns, sign-off's paths "
                    f"{period.low:.4f} to {period.high:.4f} ns")
            summary.append(f"{text}, {period.status}")
            if period.status == "FAIL":
                print(f"FAIL {text}, beyond {period.tolerance * 1000:.1f} ps")
                failed = True
            else:
                print(f"PASS {text}, {period.status}, tolerance {period.tolerance * 1000:.1f} ps")
        for fault in faults:
            print(f"FAIL {fault}")
            failed = True
        by_kind = {}
        for port, kind, reason in unchecked:
            by_kind.setdefault(kind, []).append(port)
        print(f"NOTE {label} not compared: " + "; ".join(f"{kind} {compress(ports)}" for kind, ports in sorted(by_kind.items())))

    lines.append("worst differences")
    lines.extend(f"  {line}" for line in summary)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(f"TIMING MODEL {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
