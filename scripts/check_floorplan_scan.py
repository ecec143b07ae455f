#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "lane_partition"
TOP = "pingo_dil"
SRAM = "fakeregfile_128x64"

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
PARTITION_ASPECT = 2.0
PARTITION_ASPECT_TOLERANCE = 0.05
TOP_ASPECT = 3.0
TOP_ASPECT_TOLERANCE = 0.15
CHANNEL_MAX_UM = 12.0
SOUTH_MARGIN_MAX_UM = 6.0
KEEP_OUT_UM = 0.5
SRAM_GAP_UM = 20.0
COLUMN_FLOPS_MAX = 50
CHIP_CHAIN_MAX = 300
PARTITION_CHAIN_MAX = 250
TOP_LAYER = {PARTITION: "M6", TOP: "M7"}
PARTITION_COUNT = 8
PARTITION_CHAINS = 16
TOP_CHAINS = 136


class CheckError(Exception):
    pass


# READING

def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    words = []
    for line in text.splitlines():
        for word in re.findall(r'"[^"]*"|\S+', line):
            if word.startswith("#"):
                break
            words.append(word)
    return words


def statements(words, path):
    statement = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and not statement:
            if index + 1 >= len(words):
                raise CheckError(f"{path}: END without a name at the end of the file")
            yield ["END", words[index + 1]]
            index += 2
            continue
        if word == ";":
            yield statement
            statement = []
        elif word.endswith(";"):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)
        index += 1
    if statement:
        raise CheckError(f"{path}: the file ends inside a statement: {' '.join(statement[:8])}")


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: cannot read {what} from '{text}'")


def block_end(words, index, name):
    while not (words[index] == "END" and words[index + 1] == name):
        index += 1
    return index


def read_lef(paths):
    layers = []
    pitches = {}
    sites = {}
    macros = {}
    for path in paths:
        words = tokens_of(path)
        index = 0
        try:
            while index < len(words):
                word = words[index]
                if word == "PROPERTYDEFINITIONS":
                    index = block_end(words, index, "PROPERTYDEFINITIONS") + 2
                elif word == "LAYER" and words[index + 2] == "TYPE":
                    name = words[index + 1]
                    end = block_end(words, index + 2, name)
                    body = words[index + 2:end]
                    if body[1] == "ROUTING" and name not in [layer for layer, _ in layers]:
                        direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else ""
                        layers.append((name, direction))
                        if "PITCH" in body:
                            at = body.index("PITCH") + 1
                            values = [body[at].rstrip(";")]
                            if not body[at].endswith(";") and body[at + 1] != ";":
                                values.append(body[at + 1].rstrip(";"))
                            # A pair of pitches gives x, then y
                            value = values[-1] if direction == "HORIZONTAL" else values[0]
                            pitches[name] = number(value, path, f"the pitch of {name}")
                    index = end + 2
                elif word == "SITE" and words[index + 2] != ";":
                    name = words[index + 1]
                    end = block_end(words, index + 2, name)
                    body = words[index + 2:end]
                    if "SIZE" in body:
                        at = body.index("SIZE")
                        sites[name] = (number(body[at + 1], path, "a site width"), number(body[at + 3].rstrip(";"), path, "a site height"))
                    index = end + 2
                elif word == "MACRO":
                    name = words[index + 1]
                    macro, index = read_macro(words, index + 2, name, path)
                    macros[name] = macro
                else:
                    index += 1
        except (ValueError, IndexError):
            raise CheckError(f"{path}: cannot read the LEF near word {index}")
    if not layers:
        raise CheckError("no routing layers in the LEF files; give the technology LEF first")
    return layers, pitches, sites, macros


def read_macro(words, index, name, path):
    macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
    while True:
        word = words[index]
        if word == "END" and words[index + 1] == name:
            return macro, index + 2
        if word == "CLASS":
            parts = []
            index += 1
            while words[index] != ";":
                parts.append(words[index].rstrip(";"))
                if words[index].endswith(";"):
                    break
                index += 1
            macro["class"] = " ".join(parts)
            index += 1
        elif word == "SIZE":
            macro["width"] = number(words[index + 1], path, f"the width of {name}")
            macro["height"] = number(words[index + 3].rstrip(";"), path, f"the height of {name}")
            index += 4
        elif word == "PIN":
            pin_name = words[index + 1]
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            index += 2
            layer = ""
            while not (words[index] == "END" and words[index + 1] == pin_name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1].rstrip(";")
                elif words[index] == "USE":
                    pin["use"] = words[index + 1].rstrip(";")
                elif words[index] == "LAYER":
                    layer = words[index + 1].rstrip(";")
                elif words[index] == "RECT":
                    values = [number(words[index + k].rstrip(";"), path, f"a rectangle of {name}/{pin_name}") for k in range(1, 5)]
                    pin["rects"].append((layer, *values))
                index += 1
            macro["pins"][pin_name] = pin
            index += 2
        elif word == "OBS":
            while words[index] != "END":
                index += 1
            index += 1
        else:
            index += 1


def read_def(path):
    design = {
        "units": None, "die": None, "rows": [], "tracks": [], "components": {},
        "pins": {}, "nets": {}, "blockages": [], "wire_layers": set(), "name": None,
    }
    section = None
    for statement in statements(tokens_of(path), path):
        if not statement:
            continue
        try:
            section = read_statement(statement, section, design, path)
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read '{' '.join(statement[:8])}'")
    if section != "done":
        raise CheckError(f"{path}: no END DESIGN; the file is cut short")
    for key in ("units", "die", "name"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key.upper()} statement")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(site, x / scale, y / scale, nx, ny, sx / scale) for site, x, y, nx, ny, sx in design["rows"]]
    design["tracks"] = [(layer, axis, start / scale, count, step / scale) for layer, axis, start, count, step in design["tracks"]]
    for component in design["components"].values():
        if component["x"] is not None:
            component["x"] /= scale
            component["y"] /= scale
        if component["halo"] is not None:
            component["halo"] = [value / scale for value in component["halo"]]
    for pin in design["pins"].values():
        if pin["x"] is not None:
            pin["x"] /= scale
            pin["y"] /= scale
    design["blockages"] = [(kind, layer, [value / scale for value in rect]) for kind, layer, rect in design["blockages"]]
    return design


def read_statement(statement, section, design, path):
    head = statement[0]
    if head == "END":
        if statement[1] == "DESIGN":
            section = "done"
        elif section != statement[1]:
            raise CheckError(f"{path}: END {statement[1]} closes no open section")
        else:
            section = None
        return section
    if section in ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "REGIONS", "GROUPS", "STYLES"):
        return section
    if section == "COMPONENTS":
        read_component(statement, design, path)
        return section
    if section == "PINS":
        read_pin(statement, design, path)
        return section
    if section == "NETS":
        read_net(statement, design, path)
        return section
    if section == "BLOCKAGES":
        read_blockage(statement, design, path)
        return section
    if section is not None:
        raise CheckError(f"{path}: cannot read '{' '.join(statement[:6])}' in {section}")
    if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "GCELLGRID"):
        return section
    if head == "DESIGN":
        design["name"] = statement[1]
    elif head == "UNITS":
        design["units"] = number(statement[3], path, "the units")
    elif head == "DIEAREA":
        values = [number(word, path, "the die area") for word in statement[1:] if word not in "()"]
        if len(values) != 4:
            raise CheckError(f"{path}: the die area is no rectangle")
        design["die"] = values
    elif head == "ROW":
        # ROW name site x y orient DO nx BY ny STEP sx sy
        site, x, y = statement[2], number(statement[3], path, "a row"), number(statement[4], path, "a row")
        count_x, count_y = int(statement[7]), int(statement[9])
        step_x = number(statement[11], path, "a row step") if len(statement) > 11 else 0
        design["rows"].append((site, x, y, count_x, count_y, step_x))
    elif head == "TRACKS":
        layer_at = statement.index("LAYER")
        track = (statement[1], number(statement[2], path, "a track"), int(statement[4]),
                 number(statement[6], path, "a track step"))
        for layer in statement[layer_at + 1:]:
            design["tracks"].append((layer, *track))
    elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                  "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES"):
        section = head
    else:
        raise CheckError(f"{path}: cannot read the statement '{' '.join(statement[:6])}'")
    return section


def read_component(statement, design, path):
    if statement[0] != "-" or len(statement) < 3:
        raise CheckError(f"{path}: cannot read the component '{' '.join(statement[:6])}'")
    component = {"master": statement[2], "status": "UNPLACED", "x": None, "y": None,
                 "orient": "N", "halo": None}
    index = 3
    while index < len(statement):
        word = statement[index]
        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            component["status"] = word
            component["x"] = number(statement[index + 2], path, "a placement")
            component["y"] = number(statement[index + 3], path, "a placement")
            component["orient"] = statement[index + 5]
            index += 6
        elif word == "HALO":
            index += 1
            if statement[index] == "SOFT":
                index += 1
            component["halo"] = [number(statement[index + k], path, "a halo") for k in range(4)]
            index += 4
        else:
            index += 1
    design["components"][statement[1]] = component


def read_pin(statement, design, path):
    if statement[0] != "-" or len(statement) < 2:
        raise CheckError(f"{path}: cannot read the pin '{' '.join(statement[:6])}'")
    pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "x": None, "y": None, "status": "UNPLACED"}
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "NET":
            pin["net"] = statement[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif word == "USE":
            pin["use"] = statement[index + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = statement[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            pin["status"] = word
            pin["x"] = number(statement[index + 2], path, "a pin placement")
            pin["y"] = number(statement[index + 3], path, "a pin placement")
        index += 1
    design["pins"][statement[1]] = pin


def read_net(statement, design, path):
    if statement[0] != "-" or len(statement) < 2:
        raise CheckError(f"{path}: cannot read the net '{' '.join(statement[:6])}'")
    name = statement[1]
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        if index + 3 >= len(statement) or statement[index + 3] != ")":
            raise CheckError(f"{path}: cannot read a connection of net {name}")
        connections.append((statement[index + 1], statement[index + 2]))
        index += 4
    while index < len(statement):
        if statement[index] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(statement):
            design["wire_layers"].add(statement[index + 1])
        index += 1
    design["nets"][name] = connections


def read_blockage(statement, design, path):
    if statement[0] != "-":
        raise CheckError(f"{path}: cannot read the blockage '{' '.join(statement[:6])}'")
    kind = statement[1]
    layer = statement[2] if kind == "LAYER" else None
    index = 0
    found = False
    while index < len(statement):
        if statement[index] == "RECT":
            values = [number(word, path, "a blockage") for word in statement[index + 1:index + 9] if word not in "()"]
            if len(values) != 4:
                raise CheckError(f"{path}: cannot read a blockage rectangle")
            design["blockages"].append((kind, layer, values))
            found = True
            index += 9
        elif statement[index] == "POLYGON":
            raise CheckError(f"{path}: polygon blockages are not read")
        else:
            index += 1
    if not found:
        raise CheckError(f"{path}: a blockage without a rectangle")


def read_settings(path):
    settings = {}
    assignments = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        text = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", text)
        if match:
            settings[match.group(1)] = match.group(2).strip()
            continue
        match = re.match(r"^set\s+(?:::)?env\(([A-Z][A-Z0-9_]*)\)\s+(.*)$", text)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip('"{}')
            continue
        match = re.match(r"^set\s+([a-z_][a-z0-9_]*)\s+(.*)$", text)
        if match:
            assignments.append((match.group(1), match.group(2).strip()))
            continue
        match = re.search(r"set_routing_layers\s.*-signal\s+(\S+)-(\S+)", text)
        if match:
            settings["MIN_ROUTING_LAYER"] = match.group(1)
            settings["MAX_ROUTING_LAYER"] = match.group(2)
    return settings, assignments


# The macro stage's Tcl sets the register files' height: a count of rows
# above the partition, then the rise that brings one named pin onto a
# layer's tracks. Its expressions are read here and worked out on the
# layout's own rows, pin and tracks, so that any other form of them stops
# the check rather than being guessed at.
ROW_TERM = re.compile(r"(\d+)\s*\*\s*\[\[\[lindex \[\$block getRows\] 0\] getSite\] getHeight\]")
PIN_BOX = re.compile(r"\[\[\$inst findITerm \{([^{}]+)\}\] getBBox\]")
PIN_ALIGNMENT = re.compile(r"\[expr \{\$y \+ \[track_offset \[expr \{\(\[\$pin yMin\] \+ \[\$pin yMax\]\) / 2\}\] (\w+) y\]\}\]")


def macro_height_rule(assignments):
    def single(name, pattern):
        found = [value for variable, value in assignments if variable == name]
        if not found:
            raise CheckError(f"cannot read the register files' height from the settings, which never set {name}; "
                             "give the macro stage's script")
        values = [value for value in found if pattern.search(value)]
        if len(values) != 1:
            raise CheckError(f"cannot read the register files' height from 'set {name} {found[-1]}'")
        return values[0]

    expression = single("low_y", re.compile(r"^\[expr \{.*\}\]$"))
    terms = [term.strip() for term in expression[len("[expr {"):-len("}]")].split("+")]
    rows = [ROW_TERM.fullmatch(term) for term in terms]
    known = sorted(term for term, row in zip(terms, rows) if not row)
    rows = [int(row.group(1)) for row in rows if row]
    if known != ["$partition_height", "$south"] or len(rows) != 1:
        raise CheckError(f"cannot read the register files' height from 'set low_y {expression}'")
    pin = PIN_BOX.fullmatch(single("pin", PIN_BOX)).group(1)
    layer = PIN_ALIGNMENT.fullmatch(single("y", PIN_ALIGNMENT)).group(1)
    return {"rows": rows[0], "pin": pin, "layer": layer}


def read_chains(path):
    report = {"level": None, "chains": {}, "excluded": [], "limits": None}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    current = None
    ended = False
    for number_of_line, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path}:{number_of_line}"
        if ended:
            raise CheckError(f"{where}: text after 'end'")
        if not words:
            continue
        try:
            if words[0] == "level" and len(words) == 2:
                report["level"] = words[1]
            elif words[0] == "chains" and len(words) == 8:
                report["limits"] = {"chains": int(words[1]), "max_flops": int(words[3]),
                                    "flops": int(words[5]), "lockups": int(words[7])}
            elif words[0] == "chain" and len(words) == 10 and words[4] == "flops" and words[6] == "lockups" and words[8] == "trees":
                current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[5]), "lockups": int(words[7]), "trees": words[9].split(","),
                           "elements": []}
                if current["index"] in report["chains"]:
                    raise CheckError(f"{where}: chain {current['index']} is listed twice")
                report["chains"][current["index"]] = current
            elif words[0] in ("flop", "lockup") and len(words) == 3 and current is not None:
                current["elements"].append((words[0], words[1], words[2]))
            elif words[0] == "partition" and len(words) == 3 and current is not None:
                current["elements"].append(("partition", words[1], int(words[2])))
            elif words[0] == "excluded" and len(words) >= 4:
                report["excluded"].append((words[1], words[2], " ".join(words[3:])))
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise CheckError(f"{where}: cannot read '{line.strip()}'")
        except ValueError:
            raise CheckError(f"{where}: cannot read '{line.strip()}'")
    if not ended:
        raise CheckError(f"{path}: no 'end' line; the report is cut short")
    if report["level"] is None or report["limits"] is None:
        raise CheckError(f"{path}: no 'level' or 'chains' line")
    for chain in report["chains"].values():
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        lockups = sum(1 for element in chain["elements"] if element[0] == "lockup")
        if flops != chain["flops"] or lockups != chain["lockups"]:
            raise CheckError(f"{path}: chain {chain['index']} lists {flops} flops and {lockups} lockups against its header")
    return report


# RESULTS

class Results:
    def __init__(self):
        self.misses = 0

    def judge(self, passed, what):
        print(f"{'pass' if passed else 'MISS'}  {what}")
        if not passed:
            self.misses += 1


# NETLIST

def plain_name(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if missing:
            raise CheckError(f"no LEF for the masters {', '.join(missing[:5])}")
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                if component not in design["components"]:
                    raise CheckError(f"net {net} names the unknown component {component}")
                self.pin_net[(component, pin)] = net
                master = macros[design["components"][component]["master"]]
                direction = master["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def net_of(self, component, pin):
        return self.pin_net.get((component, pin))

    # A tree is named by the net where its buffers, inverters and clock gates begin.
    def clock_root(self, net):
        if net is None:
            return None
        seen = 0
        while net is not None and seen < 200:
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return net
            master = self.master(source[0])
            if re.match(r"^(BUF|HB|INV|CKINV)", master):
                net = self.net_of(source[0], "A")
            elif master.startswith("ICG"):
                net = self.net_of(source[0], "CLK")
            else:
                return net
            seen += 1
        return net

    def clock_label(self, root):
        source = self.driver.get(root)
        if source is None:
            return root
        if source[0] == "PIN":
            return source[1]
        master = self.macros[self.master(source[0])]
        for pin, shape in master["pins"].items():
            if shape["direction"] != "INPUT":
                continue
            origin = self.driver.get(self.clock_root(self.net_of(source[0], pin)))
            if origin and origin[0] == "PIN" and not origin[1].startswith("scan_"):
                return origin[1]
        return root

    def flop_root(self, component):
        net = self.net_of(component, "CLK")
        return self.clock_root(net) if net else None


# FLOORPLAN CHECKS

def side_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def utilization(design, sites, macros):
    core = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF for the site {site}")
        core += count_x * count_y * sites[site][0] * sites[site][1]
    if core == 0:
        raise CheckError("the DEF has no rows")
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            blocks += area
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cells += area
    return 100.0 * cells / (core - blocks) if core > blocks else 100.0


def check_routing(design, settings, level, results, layers):
    names = [name for name, _ in layers]
    top = TOP_LAYER[level]
    wanted_low, wanted_high = "M1", top
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise CheckError("the settings give no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER (or set_routing_layers -signal)")
    for layer in (low, high):
        if layer not in names:
            raise CheckError(f"the settings name the unknown routing layer {layer}")
    results.judge(names.index(low) <= names.index("M2") and high == top,
                  f"routing layers {low}-{high} within {wanted_low}-{wanted_high}, up to {top}")
    above = sorted(layer for layer in design["wire_layers"] if layer in names and names.index(layer) > names.index(top))
    if design["wire_layers"]:
        results.judge(not above, f"signal wires stay on {top} and below" + (f" (found {', '.join(above)})" if above else ""))
    pins_above = sorted(name for name, pin in design["pins"].items()
                        if pin["layer"] in names and names.index(pin["layer"]) > names.index(top))
    results.judge(not pins_above, f"pins on {top} and below" + (f" ({len(pins_above)} above, {pins_above[0]})" if pins_above else ""))


def check_track_blockage(design, results, layers):
    direction = dict(layers).get("M7")
    axis = "X" if direction == "VERTICAL" else "Y"
    tracks = [t for t in design["tracks"] if t[0] == "M7" and t[1] == axis]
    if not tracks:
        raise CheckError("the top's DEF has no M7 tracks")
    die = design["die"]
    span = (die[1], die[3]) if axis == "X" else (die[0], die[2])
    blocks = [rect for kind, layer, rect in design["blockages"] if kind == "LAYER" and layer == "M7"]
    positions = []
    for _, _, start, count, step in tracks:
        positions.extend(start + k * step for k in range(count))
    positions.sort()

    def covered(position):
        pieces = []
        for rect in blocks:
            low, high = (rect[0], rect[2]) if axis == "X" else (rect[1], rect[3])
            if low <= position <= high:
                pieces.append((rect[1], rect[3]) if axis == "X" else (rect[0], rect[2]))
        pieces.sort()
        reach = span[0]
        for low, high in pieces:
            if low > reach + 1e-3:
                return False
            reach = max(reach, high)
        return reach >= span[1] - 1e-3

    state = [covered(position) for position in positions]
    best = 0
    for phase in range(3):
        thirds = [state[k] for k in range(phase, len(state), 3)]
        others = [state[k] for k in range(len(state)) if k % 3 != phase]
        if all(thirds) and not any(others):
            best = len(thirds)
    results.judge(best > 0, f"every third M7 track blocked over the whole die ({sum(state)} of {len(state)} blocked)")


def check_partition_floorplan(design, sites, macros, results):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    value = utilization(design, sites, macros)
    results.judge(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization {value:.1f}% against {UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")
    aspect = height / width
    results.judge(abs(aspect - PARTITION_ASPECT) <= PARTITION_ASPECT_TOLERANCE,
                  f"aspect {aspect:.3f} (height over width, {width:.2f} x {height:.2f} um) against {PARTITION_ASPECT} +/- {PARTITION_ASPECT_TOLERANCE}")
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        wanted = "south" if re.match(r"^lane_", name) and name != "lane_clk" else "north"
        side = side_of(pin["x"], pin["y"], die)
        if side != wanted:
            wrong.append(f"{name} on {side}")
    results.judge(not wrong, "pin sides: lane pins south but the lane clock, all others north" + (f" ({len(wrong)} wrong: {', '.join(wrong[:4])})" if wrong else ""))


def top_pin_rule(name, columns, die):
    middle = (die[0] + die[2]) / 2
    third = (die[2] - die[0]) / 6
    match = re.match(r"^lane(?:_clk)?(\d)(?:_.*)?$", name)
    if match and int(match.group(1)) < len(columns):
        column = columns[int(match.group(1))]
        return "south", column["partition_x"], f"under partition {match.group(1)}"
    match = re.match(r"^dec(\d)_", name)
    if match and 2 * int(match.group(1)) + 1 < len(columns):
        port = int(match.group(1))
        low, high = columns[2 * port]["x"][0], columns[2 * port + 1]["x"][1]
        return "north", (low, high), f"above columns {2 * port} and {2 * port + 1}"
    if name in ("core_clk", "core_rst_n"):
        return "north", (middle - third, middle + third), "in the middle"
    if name in ("fab_clk", "fab_rst_n") or name.startswith("ahb_"):
        return "west", None, ""
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
    if match:
        chain = int(match.group(1))
        if chain < len(columns) * PARTITION_CHAINS:
            column = columns[chain // PARTITION_CHAINS]
            return "north", column["x"], f"above column {chain // PARTITION_CHAINS}"
        return "north", None, ""
    if name in ("scan_clk", "scan_mode", "scan_en"):
        return "north", None, ""
    return None, None, ""


# DEF orientations as maps of a direction (x, y) in the macro's own frame.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
QUARTER_TURNS = ("W", "E", "FW", "FE")
UPRIGHT_NAMES = {"N": "R0", "FN": "MY"}
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def facing(side, orient):
    turned = ORIENTATIONS[orient](*SIDES[side])
    return next(name for name, vector in SIDES.items() if vector == turned)


def placed_box(component, outline):
    width, height = outline["width"], outline["height"]
    if component["orient"] in QUARTER_TURNS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF for the site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + count_y * height))
    if not boxes:
        raise CheckError("the DEF has no rows")
    return boxes


def check_top_floorplan(design, sites, macros, pitches, height_rule, results):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    results.judge(abs(aspect - TOP_ASPECT) <= TOP_ASPECT_TOLERANCE,
                  f"outline {width:.1f} x {height:.1f} um, aspect {aspect:.2f} against {TOP_ASPECT} +/- {TOP_ASPECT_TOLERANCE}")

    partitions = []
    srams = []
    for name, component in design["components"].items():
        if component["master"] == PARTITION:
            partitions.append((name, component))
        elif component["master"] == SRAM:
            srams.append((name, component))
    results.judge(len(partitions) == PARTITION_COUNT, f"{len(partitions)} partitions against {PARTITION_COUNT}")
    if not partitions:
        raise CheckError("no partition in the top's DEF")
    if PARTITION not in macros:
        raise CheckError(f"no LEF for {PARTITION}")
    outline = macros[PARTITION]
    boxes = []
    for name, component in partitions:
        if component["x"] is None:
            raise CheckError(f"partition {name} is not placed")
        w, h = (outline["width"], outline["height"]) if component["orient"] in ("N", "S", "FN", "FS") else (outline["height"], outline["width"])
        boxes.append((component["x"], component["y"], component["x"] + w, component["y"] + h, name))
    boxes.sort()
    rows = {round(box[1], 3) for box in boxes}
    results.judge(len(rows) == 1, f"partitions in one row ({len(rows)} distinct heights)")
    margin = max(box[1] - die[1] for box in boxes)
    results.judge(margin <= SOUTH_MARGIN_MAX_UM, f"partitions on the south edge, at most {margin:.2f} um in (limit {SOUTH_MARGIN_MAX_UM})")
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
    worst = max(channels) if channels else 0.0
    results.judge(all(0 <= channel <= CHANNEL_MAX_UM + 1e-6 for channel in channels),
                  f"channels between partitions {min(channels, default=0):.3f} to {worst:.3f} um (limit {CHANNEL_MAX_UM})")

    columns = []
    for index, box in enumerate(boxes):
        low = die[0] if index == 0 else (boxes[index - 1][2] + box[0]) / 2
        high = die[2] if index == len(boxes) - 1 else (box[2] + boxes[index + 1][0]) / 2
        columns.append({"name": box[4], "x": (low, high), "partition_x": (box[0], box[2]), "top": box[3]})

    # SRAMS
    # A bank's two register files stand upright above their partition,
    # centred on it. The west one is mirrored (MY) and the east one is not
    # (R0), so that both pin edges face the bank's registers in the gap.
    sram_outline = macros.get(SRAM)
    if sram_outline is None:
        raise CheckError(f"no LEF for {SRAM}")
    pin_x = [rect[1] for pin in sram_outline["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not pin_x:
        raise CheckError(f"the LEF of {SRAM} has no signal pins")
    pin_side = "west" if sum(pin_x) / len(pin_x) < sram_outline["width"] / 2 else "east"

    # Height above the partition
    # Worked in database units, as the macro stage works it: the rows of the
    # first row's site, then the least rise that puts the middle of the
    # named pin on the lowest track of the layer or a pitch above it.
    scale = design["units"]

    def units(value):
        return int(round(value * scale))

    first_site = design["rows"][0][0] if design["rows"] else None
    if first_site not in sites:
        raise CheckError(f"no rows, or no LEF for the site of the first row ({first_site})")
    track_layer = height_rule["layer"]
    if track_layer not in pitches:
        raise CheckError(f"the technology LEF gives no pitch for {track_layer}")
    track_starts = [start for layer, axis, start, _, _ in design["tracks"] if layer == track_layer and axis == "Y"]
    if not track_starts:
        raise CheckError(f"the top's DEF has no {track_layer} tracks along y")
    track_origin = units(min(track_starts))
    track_pitch = units(pitches[track_layer])
    reference = sram_outline["pins"].get(height_rule["pin"])
    if reference is None or not reference["rects"]:
        raise CheckError(f"the LEF of {SRAM} has no pin {height_rule['pin']}")
    reference_y = (units(min(rect[2] for rect in reference["rects"])), units(max(rect[4] for rect in reference["rects"])))
    rows_up = height_rule["rows"] * units(sites[first_site][1])

    def wanted_y(partition_top, orient):
        low_y = units(partition_top) + rows_up
        pin_low, pin_high = reference_y
        if orient in ("S", "FS"):
            pin_low, pin_high = units(sram_outline["height"]) - pin_high, units(sram_outline["height"]) - pin_low
        return low_y + (track_origin - (low_y + (pin_low + pin_high) // 2)) % track_pitch

    by_column = [[] for _ in columns]
    placed = []
    for name, component in srams:
        if component["x"] is None:
            raise CheckError(f"macro {name} is not placed")
        box = placed_box(component, sram_outline)
        centre = (box[0] + box[2]) / 2
        index = next((k for k, column in enumerate(columns) if column["x"][0] <= centre <= column["x"][1]), None)
        if index is None:
            raise CheckError(f"macro {name} lies outside the die")
        by_column[index].append((box, name, component))
        placed.append((name, box))
    results.judge(len(srams) == 2 * PARTITION_COUNT and all(len(group) == 2 for group in by_column),
                  f"{len(srams)} SRAM macros, two above each partition")

    wrong = []
    for index, group in enumerate(by_column):
        column = columns[index]
        group = sorted(group, key=lambda item: item[0][0])
        for position, (box, name, component) in enumerate(group):
            if component["orient"] in QUARTER_TURNS:
                wrong.append(f"{name} {component['orient']} is turned a quarter, not upright")
                continue
            faces = facing(pin_side, component["orient"])
            side, wanted = ("west", "east") if position == 0 else ("east", "west")
            orient = next(upright for upright in UPRIGHT_NAMES if facing(pin_side, upright) == wanted)
            if len(group) == 2 and faces != wanted:
                wrong.append(f"{name} {side} in column {index} has its pins {faces}, not {wanted}")
            elif len(group) == 2 and component["orient"] != orient:
                wrong.append(f"{name} {side} in column {index} is {component['orient']}, not {orient} ({UPRIGHT_NAMES[orient]})")
            if box[0] < column["partition_x"][0] - 1e-3 or box[2] > column["partition_x"][1] + 1e-3:
                wrong.append(f"{name} reaches beyond partition {index}")
            wanted = wanted_y(column["top"], component["orient"])
            wanted_rise = (wanted - units(column["top"])) / scale
            if box[1] < column["top"] - 1e-3:
                wrong.append(f"{name} overlaps partition {index}")
            elif units(box[1]) != wanted:
                wrong.append(f"{name} stands {box[1] - column['top']:.3f} um above partition {index}, not {wanted_rise:.3f} um "
                             f"({height_rule['rows']} rows, then onto the {track_layer} tracks)")
        if len(group) == 2 and all(item[2]["orient"] not in QUARTER_TURNS for item in group):
            west, east = group[0][0], group[1][0]
            gap = east[0] - west[2]
            middle = (west[2] + east[0]) / 2
            partition_middle = (column["partition_x"][0] + column["partition_x"][1]) / 2
            if abs(gap - SRAM_GAP_UM) > 1e-3:
                wrong.append(f"column {index}: its macros stand {gap:.3f} um apart, not {SRAM_GAP_UM:.0f}")
            elif abs(middle - partition_middle) > 1e-3:
                wrong.append(f"column {index}: its gap is centred {middle - partition_middle:+.3f} um off the partition's centre")
    rises = sorted({(wanted_y(column["top"], "N") - units(column["top"])) / scale for column in columns})
    height = " or ".join(f"{rise:.3f}" for rise in rises)
    results.judge(not wrong, f"macro orientation: upright {height} um above the partitions ({height_rule['rows']} rows, then onto the "
                  f"{track_layer} tracks), MY west and R0 east, pin edges facing across {SRAM_GAP_UM:.0f} um"
                  + (f" ({len(wrong)} faults: {'; '.join(wrong[:3])})" if wrong else ""))

    # Rows are cut around each macro by the keep-out, so no cell stands there.
    near = []
    for name, box in placed:
        grown = (box[0] - KEEP_OUT_UM, box[1] - KEEP_OUT_UM, box[2] + KEEP_OUT_UM, box[3] + KEEP_OUT_UM)
        for row in row_boxes(design, sites):
            if row[0] < grown[2] - 1e-3 and row[2] > grown[0] + 1e-3 and row[1] < grown[3] - 1e-3 and row[3] > grown[1] + 1e-3:
                near.append(name)
                break
    results.judge(not near, f"no row within {KEEP_OUT_UM} um of an SRAM macro" + (f" ({len(near)} with rows, {near[0]})" if near else ""))

    # PINS
    # The supply pins are the M7 straps over the whole block.
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, span, where = top_pin_rule(name, columns, die)
        if side is None:
            wrong.append(f"{name} has no rule")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        actual = side_of(pin["x"], pin["y"], die)
        if actual != side:
            wrong.append(f"{name} on {actual}, not {side}")
        elif span is not None and not (span[0] - 1e-3 <= pin["x"] <= span[1] + 1e-3):
            wrong.append(f"{name} not {where}")
    results.judge(not wrong, "top pin sides as the specification places them" + (f" ({len(wrong)} wrong: {', '.join(wrong[:4])})" if wrong else ""))
    return columns


# SCAN CHECKS

# sync_bit names its first flop first_stage.
FIRST_STAGE = re.compile(r"(^|[./])first_stage($|[$\[])")


def first_stages(netlist):
    return {name for name, info in netlist.design["components"].items()
            if re.match(r"^(DFF|SDF)", info["master"]) and FIRST_STAGE.search(plain_name(name))}


def trace_chain(netlist, start_pin):
    design = netlist.design
    net = design["pins"][start_pin]["net"]
    elements = []
    for _ in range(100000):
        if net is None:
            return elements, None, "the chain stops at an unconnected pin"
        # Repair may buffer a scan net, also by a pair of inverters, so both are
        # looked through; an odd count of inverters would flip the chain.
        sinks = []
        loads = [(component, pin, 0) for component, pin in netlist.loads.get(net, [])]
        while loads:
            component, pin, inverted = loads.pop()
            if component == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append(("end", pin, inverted))
                continue
            master = netlist.master(component)
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                flip = inverted ^ bool(re.match(r"^(INV|CKINV)", master))
                loads.extend((load[0], load[1], flip) for load in netlist.loads.get(netlist.net_of(component, "Y"), []))
            elif master.startswith("SDFH") and pin == "SI":
                sinks.append(("flop", component, inverted))
            elif master.startswith("DLL") and pin == "D":
                sinks.append(("lockup", component, inverted))
            elif master == PARTITION and pin.startswith("scan_in["):
                sinks.append(("partition", component, int(pin[len("scan_in["):-1]), inverted))
        if len(sinks) != 1:
            return elements, None, f"net {net} has {len(sinks)} scan loads"
        if sinks[0][-1]:
            return elements, None, f"net {net} reaches the next scan input inverted"
        sink = sinks[0][:-1]
        if sink[0] == "end":
            return elements, sink[1], None
        elements.append(sink)
        if sink[0] == "flop":
            net = netlist.net_of(sink[1], "QN")
        elif sink[0] == "lockup":
            net = netlist.net_of(sink[1], "Q")
        else:
            net = netlist.net_of(sink[1], f"scan_out[{sink[2]}]")
    return elements, None, "the chain does not end"


def check_chain_report(level, report, partition_report, results):
    expected_chains = PARTITION_CHAINS if level == PARTITION else TOP_CHAINS
    chain_limit = PARTITION_CHAIN_MAX if level == PARTITION else CHIP_CHAIN_MAX
    limits = report["limits"]
    results.judge(limits["chains"] == expected_chains and limits["max_flops"] == chain_limit,
                  f"the flow stitched {limits['chains']} chains of at most {limits['max_flops']} flops, against {expected_chains} of {chain_limit}")
    if report["level"] != level:
        raise CheckError(f"the chain report is for {report['level']}, not {level}")
    results.judge(sorted(report["chains"]) == list(range(expected_chains)),
                  f"{len(report['chains'])} reported chains against {expected_chains}")

    faults = []
    longest = 0
    first_stages = {plain_name(name) for name, _, reason in report["excluded"] if reason == "synchronizer first stage"}
    for index, chain in sorted(report["chains"].items()):
        flops = [name for kind, name, _ in chain["elements"] if kind == "flop"]
        partitions = [element for element in chain["elements"] if element[0] == "partition"]
        length = len(flops)
        if level == TOP and index < PARTITION_COUNT * PARTITION_CHAINS:
            if len(partitions) != 1 or partitions[0][2] != index % PARTITION_CHAINS:
                faults.append(f"chain {index} does not take partition chain {index % PARTITION_CHAINS}")
            else:
                inner = partition_report["chains"].get(partitions[0][2])
                if inner is None:
                    raise CheckError(f"the partition's report has no chain {partitions[0][2]}")
                length += inner["flops"]
            if len(flops) > COLUMN_FLOPS_MAX:
                faults.append(f"chain {index} takes {len(flops)} top flops (limit {COLUMN_FLOPS_MAX})")
        elif partitions:
            faults.append(f"chain {index} passes a partition")
        if length > chain_limit:
            faults.append(f"chain {index} holds {length} flops (limit {chain_limit})")
        if flops and plain_name(flops[-1]) in first_stages:
            faults.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        longest = max(longest, length)
    results.judge(not faults, f"reported chains: longest {longest} flops (limit {chain_limit})"
                  + (f": {len(faults)} faults, {'; '.join(faults[:3])}" if faults else ""))


def check_scan(level, netlist, report, results, partition_report):
    design = netlist.design
    expected_chains = PARTITION_CHAINS if level == PARTITION else TOP_CHAINS
    chain_limit = PARTITION_CHAIN_MAX if level == PARTITION else CHIP_CHAIN_MAX
    column_chains = len([1 for c in design["components"].values() if c["master"] == PARTITION]) * PARTITION_CHAINS

    stages = first_stages(netlist)
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = {name for name, c in design["components"].items() if re.match(r"^DFFHQ", c["master"])}
    results.judge(not (plain - stages), f"every plain flop but the synchronizer first stages is a scan flop ({len(plain - stages)} left)")
    results.judge((stages or level == TOP) and not (stages & scan_flops), f"synchronizer first stages stay out of the chains ({len(stages)} found, {len(stages & scan_flops)} swapped)")

    in_pins = sorted((name for name in design["pins"] if re.match(r"^scan_in\[\d+\]$", name)), key=lambda n: int(n[8:-1]))
    results.judge(len(in_pins) == expected_chains, f"{len(in_pins)} scan_in pins against {expected_chains}")

    core_root = None
    if level == PARTITION:
        core_net = design["pins"].get("core_clk", {}).get("net")
        core_root = netlist.clock_root(core_net) if core_net else None
        if core_root is None:
            raise CheckError("the partition's core_clk pin drives no net")

    on_chains = set()
    faults = []
    longest = 0
    lockups_total = 0
    for pin in in_pins:
        chain = int(pin[8:-1])
        elements, end, problem = trace_chain(netlist, pin)
        if problem:
            faults.append(f"chain {chain}: {problem}")
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        flops = [e[1] for e in elements if e[0] == "flop"]
        partitions = [e for e in elements if e[0] == "partition"]
        on_chains.update(flops)
        length = len(flops)
        if level == TOP and chain < column_chains:
            if len(partitions) != 1 or partitions[0][2] != chain % PARTITION_CHAINS or elements[-1] != partitions[0]:
                faults.append(f"chain {chain} does not end in partition chain {chain % PARTITION_CHAINS} of its column")
            else:
                if len(flops) > COLUMN_FLOPS_MAX:
                    faults.append(f"chain {chain} takes {len(flops)} top flops (limit {COLUMN_FLOPS_MAX})")
                inner = partition_report["chains"].get(chain % PARTITION_CHAINS)
                if inner is None:
                    raise CheckError(f"the partition's report has no chain {chain % PARTITION_CHAINS}")
                length += inner["flops"]
        elif partitions:
            faults.append(f"chain {chain} passes a partition")
        longest = max(longest, length)
        if length > chain_limit:
            faults.append(f"chain {chain} holds {length} flops (limit {chain_limit})")
        if flops and flops[-1] in stages:
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")

        # Lockups where the tree changes
        previous = core_root
        pending = None
        for element in elements + [("end",)]:
            kind = element[0]
            if kind == "lockup":
                pending = netlist.flop_root(element[1])
                lockups_total += 1
                continue
            if kind == "flop":
                root = netlist.flop_root(element[1])
            elif kind == "end" and level == PARTITION:
                root = core_root
            else:
                root = None
            if previous is not None and root is not None and root != previous and pending != previous:
                faults.append(f"chain {chain} passes from {netlist.clock_label(previous)} to {netlist.clock_label(root)} without a lockup latch on the launching tree")
            previous = root
            pending = None

        reported = report["chains"].get(chain)
        if reported is None:
            faults.append(f"chain {chain} is not in the report")
            continue
        listed = [plain_name(name) for kind, name, _ in reported["elements"] if kind == "flop"]
        if listed != [plain_name(name) for name in flops]:
            faults.append(f"chain {chain}: the report's order differs from the layout")
        if reported["lockups"] != sum(1 for e in elements if e[0] == "lockup"):
            faults.append(f"chain {chain}: the report's lockup count differs from the layout")
    missing = scan_flops - on_chains
    results.judge(not missing, f"every scan flop on a chain ({len(scan_flops)} scan flops, {len(missing)} off the chains)")
    results.judge(not faults, f"chains traced in the layout, longest {longest} flops (limit {chain_limit}), {lockups_total} lockup latches"
                  + (f": {len(faults)} faults, {'; '.join(faults[:3])}" if faults else ""))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=[PARTITION, TOP])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--settings", action="append", required=True, help="the flow's settings files of the level")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--partition-chains", help="the partition's chain report (top only)")
    arguments = parser.parse_args()

    results = Results()
    try:
        layers, pitches, sites, macros = read_lef(arguments.lef)
        settings = {}
        assignments = []
        for path in arguments.settings:
            values, sets = read_settings(path)
            settings.update(values)
            assignments.extend(sets)
        design = read_def(arguments.def_file)
        if design["name"] != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {design['name']}, not {arguments.level}")
        report = read_chains(arguments.chains)
        partition_report = None
        if arguments.level == TOP:
            if not arguments.partition_chains:
                raise CheckError("the top needs --partition-chains")
            partition_report = read_chains(arguments.partition_chains)
            if partition_report["level"] != PARTITION:
                raise CheckError(f"{arguments.partition_chains} is not the partition's report")
        check_chain_report(arguments.level, report, partition_report, results)
        netlist = Netlist(design, macros)
        if arguments.level == PARTITION:
            check_partition_floorplan(design, sites, macros, results)
        else:
            check_top_floorplan(design, sites, macros, pitches, macro_height_rule(assignments), results)
            check_track_blockage(design, results, layers)
        check_routing(design, settings, arguments.level, results, layers)
        check_scan(arguments.level, netlist, report, results, partition_report)
    except CheckError as error:
        print(f"FAIL  the check cannot run: {error}")
        return 2
    if results.misses:
        print(f"FAIL  {results.misses} targets missed")
        return 1
    print("PASS  floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
