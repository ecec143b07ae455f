#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout_targets as layout  # noqa: E402

PARTITION = "lane_partition"
TOP = "pingo_dil"
REGISTER_FILE = "fakeregfile_128x64"

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2", "placed_cells")

# ROLES
# The names that synthesis and each layout step give, as the specification's
# count of cells reads them. The repair names its buffers after the cause
# it first met, and clones a driver as clone_N_.
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|wire|max_length|split|clone_\d+_)\d*")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_PORT_BUFFER = re.compile(r"^(core|fab|lane|scan)_clk\d*_port\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|memory_clock_tap|fabric_clock_delay|fabric_scan_delay|scan_clock_delay)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")

TOP_ROLES = ["register files, Liberty", "register files, 2.5 mW added", "partitions", "clock network", "registers",
             "crossbar and scheduler logic", "repair buffers", "port buffers", "hold buffers", "tie cells", "other logic"]
PARTITION_ROLES = ["clock network", "registers", "hold buffers", "repair buffers", "port buffers", "tie cells", "logic"]

# UNITS
# A register or a cell that synthesis named belongs to the unit in its
# name. Every other cell belongs to the units of the registers, block pins
# and ports that its output reaches through unnamed cells.
PARTITION_UNITS = [("correlator", r"u_correlator[./]"), ("aligner", r"u_aligner[./]"), ("FIFO", r"u_fifo[./]"),
                   ("configuration copy", r"u_config[./]"), ("ingress", r"u_ingress[./]"),
                   ("lock control", r"u_lock[./]"), ("marker removal", r"u_marker_removal[./]"),
                   ("status", r"u_status[./]"), ("clock monitor", r"u_clock_monitor[./]"),
                   ("resets", r"u_\w*reset\w*/"), ("scan lockups", r"scan_lockup_")]
PARTITION_MAIN_UNITS = ["correlator", "aligner", "FIFO", "configuration copy"]
TOP_UNITS = [("crossbar", r"(decoder\[\d+\]\.u_port|u_crossbar)[./]"),
             ("scheduler", r"(u_read_scheduler|column\[\d+\]\.u_bank\.macro_read)"),
             ("bank read registers", r"column\[\d+\]\.u_bank\.read_word"),
             ("write stage", r"column\[\d+\]\.u_write_stage[./]"),
             ("AHB, sweep and status", r"(u_register_file|u_sweep|u_status|u_frame_start)[./]"),
             ("resets", r"u_core_reset_sync/")]
# Register file pins by the unit that drives them.
REGISTER_FILE_PINS = {"waddr_in": "write stage", "wdata_in": "write stage", "wen_in": "write stage",
                      "wmask_in": "write stage", "raddr_in": "scheduler", "ren_in": "scheduler"}

# NET GROUPS
# A repair buffer belongs to the net that it repeats, from the cell that
# drives it through other buffers to the pins that end it.
NET_GROUPS = ["bank write path from the partitions", "status from the partitions", "configuration to the partitions",
              "bank read buses", "register-file pins", "crossbar, from the bank read registers", "crossbar, select lines",
              "crossbar, within the multiplexers", "decoder ports", "AHB", "scan", "clock and reset", "other"]
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en", "scan_mode"}
BUFFER_ROLES = {"repair buffers", "port buffers", "hold buffers"}


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# SIGN-OFF FIGURES

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise BreakdownError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)}")
    where = {column: header.index(column) for column in POWER_COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            values = [float(fields[where[column]]) * 1e3 for column in POWER_COLUMNS[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:80]}'")
        name = plain(fields[where["instance"]])
        if name in power:
            raise BreakdownError(f"{path}:{number}: {name} is listed twice")
        power[name] = (fields[where["cell"]], values)
    if not power:
        raise BreakdownError(f"{path}: no instance")
    return power


def read_added_power(path):
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    added = settings.get("power", {}).get("macro_mw", {})
    if not isinstance(added.get(REGISTER_FILE), (int, float)):
        raise BreakdownError(f"{path}: no power.macro_mw for {REGISTER_FILE}")
    return added[REGISTER_FILE]


# LEF PINS

def read_pins(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                pins.setdefault(master, {})
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                    raise BreakdownError(f"{path}:{number}: cannot read the direction of {master}/{pin}")
                pins[master][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


# NETLIST

NETLIST_STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def read_netlist(path, module):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise BreakdownError(f"{path}: no module {module}")
    statements = body.group(1).split(";")
    ports = {}
    cells = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            declared = re.match(r"(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = declared.group(3).replace(",", " ").split()
            for name in names:
                if declared.group(1) is None:
                    ports[plain(name)] = head
                    continue
                high, low = sorted((int(declared.group(1)), int(declared.group(2))), reverse=True)
                for bit in range(low, high + 1):
                    ports[f"{plain(name)}[{bit}]"] = head
            continue
        if head in ("wire", "assign", "supply0", "supply1"):
            if head == "assign":
                raise BreakdownError(f"{path}: an assign statement ({statement[:60]}); the netlist must hold cells only")
            continue
        found = NETLIST_STATEMENT.match(statement)
        if not found:
            raise BreakdownError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                pins[pin] = [bit for bit in bits if bit]
            elif net:
                pins[pin] = [plain(net)]
        cells[plain(name)] = (master, pins)
    if not cells:
        raise BreakdownError(f"{path}: no cell in {module}")
    return ports, cells


class Graph:
    def __init__(self, ports, cells, pins):
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.output_nets = {}
        self.input_nets = {}
        for port, direction in ports.items():
            (self.drivers if direction == "input" else self.loads).setdefault(port, []).append(("port", port))
        for name, (master, connections) in cells.items():
            if master not in pins:
                raise BreakdownError(f"no LEF pins for the master {master} of {name}")
            outputs = self.output_nets.setdefault(name, [])
            inputs = self.input_nets.setdefault(name, [])
            for pin, nets in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise BreakdownError(f"the master {master} of {name} has no pin {pin}")
                table = self.drivers if direction == "OUTPUT" else self.loads
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    table.setdefault(net, []).append((name, bit))
                    (outputs if direction == "OUTPUT" else inputs).append(net)

    def outputs(self, name):
        return self.output_nets[name]

    def inputs(self, name):
        return self.input_nets[name]


# CLASSES

def leaf(name):
    return re.split(r"[./]", name)[-1]


def unit_of(name, rules):
    for unit, pattern in rules:
        if re.match(pattern, name):
            return unit
    return None


def classify(name, master, kind):
    if kind.startswith("BLOCK"):
        return "block"
    if kind in layout.EXCLUDED_CLASSES:
        return None
    if layout.DELAY_CELL.match(master) or layout.HOLD_BUFFER.search(name):
        return "hold buffers"
    if REPAIR_BUFFER.match(leaf(name)):
        return "repair buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if CLOCK_TREE.match(name) or CLOCK_PORT_BUFFER.match(name) or CLOCK_GATE.match(master):
        return "clock network"
    if TIE.match(master):
        return "tie cells"
    if SEQUENTIAL.match(master):
        return "registers"
    return "logic"


def named_unit(name, master, rules, role):
    if role in BUFFER_ROLES or role == "clock network" and not CLOCK_GATE.match(master):
        return None
    if not (SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or re.match(r"\S+[./]", name)):
        return None
    return unit_of(name, rules)


def trace_units(graph, roles, rules):
    units = {}
    for name, (master, connections) in graph.cells.items():
        unit = named_unit(name, master, rules, roles[name])
        if unit:
            units[name] = unit

    # A net met again on its own path reaches nothing more, which ends a
    # loop through a latch or a clock gate.
    reach = {}

    def net_reach(net):
        if net in reach:
            return reach[net]
        reach[net] = set()
        found = set()
        for cell, pin in graph.loads.get(net, []):
            if cell == "port":
                found.add("ports")
            elif cell in units:
                found.add(units[cell])
            elif roles.get(cell) == "block":
                if graph.cells[cell][0] == REGISTER_FILE:
                    found.add(REGISTER_FILE_PINS.get(re.sub(r"\[\d+\]$", "", pin), "bank read registers"))
                else:
                    found.add("partitions")
            elif SEQUENTIAL.match(graph.cells[cell][0]):
                found.add("unnamed registers")
            else:
                for output in graph.outputs(cell):
                    found |= net_reach(output)
        reach[net] = found
        return found

    sys.setrecursionlimit(100000)
    traced = {}
    for name in graph.cells:
        if name in units or roles[name] in ("block", None):
            continue
        found = set()
        for output in graph.outputs(name):
            found |= net_reach(output)
        if len(found) > 1:
            found.discard("ports")
        traced[name] = found
    return units, traced


# STAGES

def read_cells(path):
    cells = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:80]}'")
        cells[plain(words[0])] = words[1]
    if not cells:
        raise BreakdownError(f"{path}: no cell")
    return cells


def read_messages(path):
    messages = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            messages.append((fields[0], re.compile(fields[1])))
        except re.error as error:
            raise BreakdownError(f"{path}:{number}: {error}")
    if not messages:
        raise BreakdownError(f"{path}: no message")
    return messages


def read_log(path, messages):
    counts = []
    for line in read_text(path).splitlines():
        for meaning, pattern in messages:
            found = pattern.search(line)
            if found:
                try:
                    float(found.group(1))
                except (IndexError, ValueError):
                    raise BreakdownError(f"{path}: the pattern of '{meaning}' gives no figure in '{line[:80]}'")
                counts.append((meaning, found.group(1)))
    return counts


# TABLES

def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def print_table(title, header, rows, note=None):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("{:<%d}" % widths[0] if column == 0 else "{:>%d}" % widths[column] for column in range(len(header)))
    print("  " + line.format(*header))
    for row in rows:
        print("  " + line.format(*row))
    if note:
        print("  " + note)
    print()


def load_level(directory, level, sizes_and_kinds, pins):
    figures = read_report(os.path.join(directory, level, "report.json"))
    power = read_power(os.path.join(directory, level, "power", "instances.tsv"))
    design = layout.read_def(os.path.join(directory, level, "layout", "final.def"))
    if design["name"] != level:
        raise BreakdownError(f"{directory}/{level}/layout/final.def holds {design['name']}, not {level}")
    ports, cells = read_netlist(os.path.join(directory, level, "layout", "final.v"), level)
    sizes, kinds = sizes_and_kinds
    instances = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in kinds:
            raise BreakdownError(f"no LEF for the master {master} of {name}")
        instances[plain(name)] = (master, kinds[master])
    roles = {name: classify(name, master, kind) for name, (master, kind) in instances.items()}
    logical = {name for name, role in roles.items() if role}
    missing = sorted(logical - set(cells))
    if missing:
        raise BreakdownError(f"{level}: {len(missing)} cells of the DEF are not in the netlist, {missing[0]} first")
    extra = sorted(set(cells) - logical)
    if extra:
        raise BreakdownError(f"{level}: {len(extra)} cells of the netlist are not in the DEF, {extra[0]} first")
    for name, (master, kind) in instances.items():
        if name not in power:
            raise BreakdownError(f"{level}: {name} is in the DEF and not in the power table")
        if power[name][0] != master:
            raise BreakdownError(f"{level}: {name} is {master} in the DEF and {power[name][0]} in the power table")
    unpowered = sorted(name for name in power if name not in instances)
    if unpowered:
        raise BreakdownError(f"{level}: {len(unpowered)} cells of the power table are not in the DEF, {unpowered[0]} first")
    for name in instances:
        if not roles[name] and power[name][1][3] != 0.0:
            raise BreakdownError(f"{level}: the filler or tap {name} draws power")
    graph = Graph(ports, cells, pins)
    return figures, power, instances, roles, graph


# PARTITION

def partition_tables(level_data, sizes):
    figures, power, instances, roles, graph = level_data
    units, traced = trace_units(graph, roles, PARTITION_UNITS)
    unit_names = PARTITION_MAIN_UNITS + ["others"]
    matrix = {(unit, role): [0, 0.0, 0.0] for unit in unit_names + ["clock trees"] for role in PARTITION_ROLES}
    shared = {}
    for name, (master, kind) in instances.items():
        role = roles[name]
        if not role:
            continue
        if role == "clock network" and not CLOCK_GATE.match(master):
            unit = "clock trees"
        elif name in units:
            unit = units[name]
        else:
            found = traced[name]
            main = [candidate for candidate in found if candidate in PARTITION_MAIN_UNITS]
            unit = main[0] if len(main) == 1 else ("shared" if len(main) > 1 else "others")
            if unit == "shared":
                shared[name] = main
                unit = "others"
        if unit not in unit_names + ["clock trees"]:
            unit = "others"
        entry = matrix[(unit, role)]
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2] += power[name][1][3]
    return figures, matrix, unit_names + ["clock trees"], shared


def print_partition(level_data, sizes):
    figures, matrix, unit_names, shared = partition_tables(level_data, sizes)
    total_power = sum(entry[2] for entry in matrix.values())
    total_area = sum(entry[1] for entry in matrix.values())
    total_cells = sum(entry[0] for entry in matrix.values())

    rows = []
    for role in PARTITION_ROLES:
        count = sum(matrix[(unit, role)][0] for unit in unit_names)
        area = sum(matrix[(unit, role)][1] for unit in unit_names)
        mw = sum(matrix[(unit, role)][2] for unit in unit_names)
        if not count:
            rows.append([role] + ["-"] * 5)
            continue
        rows.append([role, count, f"{area:.1f}", share(area, total_area), f"{mw:.3f}", share(mw, total_power)])
    rows.append(["total", total_cells, f"{total_area:.1f}", "", f"{total_power:.3f}", ""])
    print_table("PARTITION BY ROLE (cells, standard-cell area um2, power mW at TT on the workload)",
                ["role", "cells", "area", "share", "power", "share"], rows)

    rows = []
    for unit in unit_names:
        count = sum(matrix[(unit, role)][0] for role in PARTITION_ROLES)
        if not count:
            continue
        area = sum(matrix[(unit, role)][1] for role in PARTITION_ROLES)
        mw = sum(matrix[(unit, role)][2] for role in PARTITION_ROLES)
        rows.append([unit, count, f"{area:.1f}", share(area, total_area), f"{mw:.3f}", share(mw, total_power)])
    print_table("PARTITION BY UNIT", ["unit", "cells", "area", "share", "power", "share"], rows,
                f"{len(shared)} unnamed cells reach more than one of the four main units and count under others.")

    header = ["unit"] + PARTITION_ROLES
    rows = [[unit] + [f"{matrix[(unit, role)][2]:.3f}" if matrix[(unit, role)][0] else "-" for role in PARTITION_ROLES]
            for unit in unit_names if any(matrix[(unit, role)][0] for role in PARTITION_ROLES)]
    print_table("PARTITION POWER BY UNIT AND ROLE (mW; - where the unit has no such cell)", header, rows)
    rows = [[unit] + [f"{matrix[(unit, role)][1]:.1f}" if matrix[(unit, role)][0] else "-" for role in PARTITION_ROLES]
            for unit in unit_names if any(matrix[(unit, role)][0] for role in PARTITION_ROLES)]
    print_table("PARTITION AREA BY UNIT AND ROLE (um2)", header, rows)
    rows = [[unit] + [matrix[(unit, role)][0] if matrix[(unit, role)][0] else "-" for role in PARTITION_ROLES]
            for unit in unit_names if any(matrix[(unit, role)][0] for role in PARTITION_ROLES)]
    print_table("PARTITION CELLS BY UNIT AND ROLE", header, rows)
    reconcile(PARTITION, figures, level_data, total_power, total_area, total_cells, 0.0)


def reconcile(level, figures, level_data, cell_power, cell_area, cell_count, macro_power):
    _, power, instances, roles, _ = level_data
    columns = [0.0, 0.0, 0.0]
    blocks = [0.0, 0.0, 0.0]
    for name, (master, kind) in instances.items():
        if roles[name] == "block":
            for index in range(3):
                blocks[index] += power[name][1][index]
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    for name, (master, kind) in instances.items():
        role = roles[name]
        if role in (None, "block"):
            continue
        values = power[name][1]
        for index in range(3):
            columns[index] += values[index]
        group = "clock" if role == "clock network" else "sequential" if role == "registers" else "combinational"
        groups[group] += values[3]
    rows = []
    for index, column in enumerate(("internal", "switching", "leakage")):
        mine = columns[index] + blocks[index]
        rows.append([f"{column}, standard cells and blocks' Liberty", f"{mine:.3f}", f"{figures[column + '_power_mw']:.3f}",
                     f"{mine - figures[column + '_power_mw']:+.4f}"])
    rows += [
        ["clock network / clock", f"{groups['clock']:.3f}", f"{figures['clock_power_mw']:.3f}",
         f"{groups['clock'] - figures['clock_power_mw']:+.3f}"],
        ["registers / sequential", f"{groups['sequential']:.3f}", f"{figures['sequential_power_mw']:.3f}",
         f"{groups['sequential'] - figures['sequential_power_mw']:+.3f}"],
        ["other cells / combinational", f"{groups['combinational']:.3f}", f"{figures['combinational_power_mw']:.3f}",
         f"{groups['combinational'] - figures['combinational_power_mw']:+.3f}"],
        ["blocks / macro", f"{macro_power:.3f}", f"{figures['macro_power_mw']:.3f}",
         f"{macro_power - figures['macro_power_mw']:+.3f}"],
        ["power mW", f"{cell_power + macro_power:.3f}", f"{figures['power_mw']:.3f}",
         f"{cell_power + macro_power - figures['power_mw']:+.4f}"],
        ["standard-cell area um2", f"{cell_area:.3f}", f"{figures['cell_area_um2']:.3f}",
         f"{cell_area - figures['cell_area_um2']:+.4f}"],
        ["standard cells", cell_count, int(figures["placed_cells"]), f"{cell_count - int(figures['placed_cells']):+d}"],
    ]
    print_table(f"{level.upper()} AGAINST THE SIGN-OFF'S FIGURES", ["figure", "this breakdown", "sign-off", "residue"], rows)


# TOP

def add(entry, area, values):
    entry[0] += 1
    entry[1] += area
    for index in range(4):
        entry[2 + index] += values[index]


def print_top(level_data, sizes, partition_figures, added):
    figures, power, instances, roles, graph = level_data
    units, traced = trace_units(graph, roles, TOP_UNITS)
    rows = {role: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for role in TOP_ROLES}
    logic_units = {}
    for name, (master, kind) in instances.items():
        role = roles[name]
        if role is None:
            continue
        values = power[name][1]
        if role == "block":
            if master == REGISTER_FILE:
                add(rows["register files, Liberty"], 0.0, values)
                rows["register files, 2.5 mW added"][0] += 1
                rows["register files, 2.5 mW added"][5] += added
            elif master == PARTITION:
                if values[3] != 0.0:
                    raise BreakdownError(f"the power table gives the partition {name} {values[3]:.3f} mW of its own")
                add(rows["partitions"], 0.0, [partition_figures[key] for key in
                                              ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")])
            else:
                raise BreakdownError(f"{name} is a block of unknown master {master}")
            continue
        if role == "logic":
            unit = units.get(name)
            if not unit:
                found = traced[name]
                unit = ("crossbar" if "crossbar" in found else "scheduler" if "scheduler" in found
                        else sorted(found)[0] if len(found) == 1 else "mixed" if found else "unreached")
            role = "crossbar and scheduler logic" if unit in ("crossbar", "scheduler") else "other logic"
            add(logic_units.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0]), sizes[master], values)
        add(rows[role], sizes[master], values)

    total_power = sum(entry[5] for entry in rows.values())
    cell_area = sum(entry[1] for entry in rows.values())
    cell_count = sum(entry[0] for role, entry in rows.items() if not role.startswith(("register files", "partitions")))
    table = []
    for role in TOP_ROLES:
        count, area, internal, switching, leakage, mw = rows[role]
        standard = not role.startswith(("register files", "partitions"))
        split = role != "register files, 2.5 mW added"
        if not count:
            table.append([role] + ["-"] * 8)
            continue
        table.append([role, count if count else "-", f"{area:.1f}" if standard else "-",
                      share(area, cell_area) if standard else "-",
                      f"{internal:.3f}" if split else "-", f"{switching:.3f}" if split else "-",
                      f"{leakage:.4f}" if split else "-", f"{mw:.3f}", share(mw, total_power)])
    table.append(["total", "", f"{cell_area:.1f}", "", f"{sum(entry[2] for entry in rows.values()):.3f}",
                  f"{sum(entry[3] for entry in rows.values()):.3f}", f"{sum(entry[4] for entry in rows.values()):.4f}",
                  f"{total_power:.3f}", ""])
    print_table("TOP BY ROLE (cells, standard-cell area um2, power mW at TT on the workload)",
                ["role", "cells", "area", "share", "internal", "switching", "leakage", "power", "share"], table,
                f"Partitions at their own sign-off's {partition_figures['power_mw']:.3f} mW each; register files at their "
                f"Liberty and {added} mW added to each.")
    table = [[unit, entry[0], f"{entry[1]:.1f}", f"{entry[5]:.3f}"]
             for unit, entry in sorted(logic_units.items(), key=lambda item: -item[1][5])]
    print_table("TOP LOGIC BY UNIT (unnamed cells by the registers, pins and ports that they reach)",
                ["unit", "cells", "area", "power"], table)
    macro_power = sum(rows[role][5] for role in ("register files, Liberty", "register files, 2.5 mW added", "partitions"))
    reconcile(TOP, figures, level_data, total_power - macro_power, cell_area, cell_count, macro_power)
    return units, traced


# REPAIR BUFFERS

def buffer_ends(graph, roles, name):
    seen = {name}
    driver = None
    current = name
    while True:
        inputs = graph.inputs(current)
        if len(inputs) != 1:
            driver = ("cell", current, None)
            break
        drivers = graph.drivers.get(inputs[0], [])
        if len(drivers) != 1:
            raise BreakdownError(f"the net {inputs[0]} into {current} has {len(drivers)} drivers")
        cell, pin = drivers[0]
        if cell == "port":
            driver = ("port", pin, None)
            break
        if roles.get(cell) in BUFFER_ROLES and cell not in seen:
            seen.add(cell)
            current = cell
            continue
        driver = ("cell", cell, pin)
        break
    sinks = []
    stack = [name]
    visited = set()
    while stack:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for net in graph.outputs(current):
            for cell, pin in graph.loads.get(net, []):
                if cell != "port" and roles.get(cell) in BUFFER_ROLES:
                    stack.append(cell)
                else:
                    sinks.append((cell, pin))
    return driver, sinks


def cell_units(name, units, traced):
    if name in units:
        return {units[name]}
    return traced.get(name, set())


def net_group(graph, driver, sinks, units, traced):
    kind, cell, pin = driver
    driver_units = cell_units(cell, units, traced) if kind == "cell" else set()
    sink_units = set()
    for cell_name, pin_name in sinks:
        if cell_name != "port":
            sink_units |= cell_units(cell_name, units, traced)
    master = graph.cells[cell][0] if kind == "cell" else None
    sink_pins = [re.sub(r"\[\d+\]$", "", pin) for cell_name, pin in sinks]
    sink_masters = [graph.cells[cell_name][0] if cell_name != "port" else "port" for cell_name, pin in sinks]
    if kind == "port" and cell.startswith("scan") or sinks and all(pin in SCAN_PINS for pin in sink_pins) \
            or master == PARTITION and pin.startswith("scan"):
        return "scan"
    if kind == "port" and re.match(r"(core|fab|lane\d*)_rst_n|.*clk", cell):
        return "clock and reset"
    if master == PARTITION:
        return "bank write path from the partitions" if pin.startswith("word") else "status from the partitions"
    if master == REGISTER_FILE:
        return "bank read buses"
    if REGISTER_FILE in sink_masters:
        return "register-file pins"
    if PARTITION in sink_masters:
        return "configuration to the partitions"
    if any(cell_name == "port" and pin.startswith("dec") for cell_name, pin in sinks) \
            or kind == "cell" and units.get(cell) == "crossbar" and SEQUENTIAL.match(master or ""):
        return "decoder ports"
    if {"crossbar", "bank read registers"} & driver_units or "crossbar" in sink_units:
        if kind == "cell" and units.get(cell) == "bank read registers":
            return "crossbar, from the bank read registers"
        if kind == "cell" and cell.startswith("u_crossbar."):
            return "crossbar, select lines"
        return "crossbar, within the multiplexers"
    if kind == "port" and cell.startswith("ahb") or any(cell_name == "port" and pin.startswith("ahb") for cell_name, pin in sinks) \
            or "AHB, sweep and status" in driver_units | sink_units:
        return "AHB"
    return "other"


def stage_of(name, stages, first_port_index):
    added = None
    for stage, cells in stages:
        if name in cells:
            added = stage
            break
    if added is None:
        raise BreakdownError(f"{name} is in none of the stages' cell lists")
    if added == "placed" and first_port_index is not None:
        number = re.search(r"(\d+)$", name)
        if number and int(number.group(1)) < first_port_index:
            return "placed, global placement"
        return "placed, repairs after port buffers"
    return added


def print_repairs(level_data, sizes, units, traced, stage_files, logs, messages):
    figures, power, instances, roles, graph = level_data
    stages = []
    for item in stage_files:
        stage, path = item.split("=", 1)
        stages.append((stage, read_cells(path)))
    final_cells = {name for name, role in roles.items() if role and role != "block"}
    last = {name for name, master in stages[-1][1].items()}
    lost = [name for name in final_cells if name not in last]
    if lost:
        raise BreakdownError(f"{len(lost)} cells of the finished DEF are not in the last stage's list, {lost[0]} first")

    placed = dict(stages).get("placed")
    first_port_index = None
    if placed:
        numbers = [int(re.search(r"(\d+)$", name).group(1)) for name in placed if PORT_BUFFER.match(name)]
        first_port_index = min(numbers) if numbers else None

    table = {}
    prefixes = {}
    block_pin = {}
    for name, role in roles.items():
        if role != "repair buffers":
            continue
        stage = stage_of(name, stages, first_port_index)
        driver, sinks = buffer_ends(graph, roles, name)
        group = net_group(graph, driver, sinks, units, traced)
        master = instances[name][0]
        entry = table.setdefault((stage, group), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2] += power[name][1][3]
        prefix = REPAIR_BUFFER.match(leaf(name)).group(1)
        prefixes[(stage, prefix)] = prefixes.get((stage, prefix), 0) + 1
        into_block = any(cell != "port" and graph.cells[cell][0] in (PARTITION, REGISTER_FILE) for cell, pin in sinks) \
            or driver[0] == "cell" and graph.cells[driver[1]][0] in (PARTITION, REGISTER_FILE)
        block_pin[stage] = block_pin.get(stage, 0) + (1 if into_block else 0)

    stage_names = [stage for stage, cells in stages]
    if "placed" in stage_names:
        at = stage_names.index("placed")
        stage_names[at:at + 1] = ["placed, global placement", "placed, repairs after port buffers"]
    used = [stage for stage in stage_names if any(key[0] == stage for key in table)]
    total = sum(entry[0] for entry in table.values())
    rows = []
    for stage in used:
        count = sum(entry[0] for key, entry in table.items() if key[0] == stage)
        area = sum(entry[1] for key, entry in table.items() if key[0] == stage)
        mw = sum(entry[2] for key, entry in table.items() if key[0] == stage)
        names = ", ".join(f"{prefix} {number}" for (where, prefix), number in sorted(prefixes.items()) if where == stage)
        rows.append([stage, count, f"{area:.1f}", f"{mw:.3f}", block_pin.get(stage, 0), names])
    rows.append(["total", total, f"{sum(entry[1] for entry in table.values()):.1f}",
                 f"{sum(entry[2] for entry in table.values()):.3f}", sum(block_pin.values()), ""])
    print_table("TOP REPAIR BUFFERS BY THE STAGE THAT ADDED THEM (area um2, power mW)",
                ["stage", "buffers", "area", "power", "at a block pin", "names"], rows,
                "A buffer is at a block pin when its chain of buffers starts at a partition or register file output or ends at one's input.")

    groups = [group for group in NET_GROUPS if any(key[1] == group for key in table)]
    header = ["net group"] + used + ["total", "area", "power"]
    rows = []
    for group in groups:
        counts = [table.get((stage, group), [0])[0] for stage in used]
        area = sum(table.get((stage, group), [0, 0.0])[1] for stage in used)
        mw = sum(table.get((stage, group), [0, 0.0, 0.0])[2] for stage in used)
        rows.append([group] + [count if count else "-" for count in counts] + [sum(counts), f"{area:.1f}", f"{mw:.3f}"])
    print_table("TOP REPAIR BUFFERS BY NET GROUP AND STAGE", header, rows)

    # Reasons as the stage logs count them.
    rows = []
    for item in logs:
        stage, path = item.split("=", 1)
        counts = read_log(path, messages)
        if not counts:
            raise BreakdownError(f"{path}: no repair figure in the log of the stage {stage}")
        for meaning, count in counts:
            rows.append([stage, meaning, count])
    print_table("TOP REPAIRS AS EACH STAGE'S LOG COUNTS THEM, IN ORDER", ["stage", "figure", "count"], rows)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power, area and repair buffers of both levels by role.")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder, with one folder a level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--power-settings", required=True, help="the top's power settings, with the power added to each register file")
    parser.add_argument("--stage", action="append", default=[], help="STAGE=FILE, the top's cells after each stage, in flow order")
    parser.add_argument("--log", action="append", default=[], help="STAGE=FILE, the top's stage logs in flow order")
    parser.add_argument("--messages", help="the repair's log lines and what each counts")
    arguments = parser.parse_args()

    try:
        sites, macros = layout.read_lef(arguments.lef)
        pins = read_pins(arguments.lef)
        sizes = {name: macro["width"] * macro["height"] for name, macro in macros.items()}
        kinds = {name: macro["class"] for name, macro in macros.items()}
        added = read_added_power(arguments.power_settings)
        messages = read_messages(arguments.messages) if arguments.messages else None
        if arguments.log and not messages:
            raise BreakdownError("--log needs --messages")

        partition = load_level(arguments.signoff, PARTITION, (sizes, kinds), pins)
        top = load_level(arguments.signoff, TOP, (sizes, kinds), pins)
        print_partition(partition, sizes)
        units, traced = print_top(top, sizes, partition[0], added)
        if arguments.stage:
            print_repairs(top, sizes, units, traced, arguments.stage, arguments.log, messages)
    except (BreakdownError, layout.CheckError) as error:
        print(f"FAIL  the breakdown cannot be made: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
