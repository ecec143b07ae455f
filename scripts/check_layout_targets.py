#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "lane_partition"
TOP = "pingo_dil"
PARTITION_COUNT = 8

HOLD_SHARE_MAX = 10.0
SLVT_SHARE_MAX = 35.0
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
PARTITION_ASPECT = 2.0
PARTITION_ASPECT_TOLERANCE = 0.10      # relative
TOP_ASPECT_LOW = 2.7
TOP_ASPECT_HIGH = 3.3
CHANNEL_MAX_UM = 12.0
SOUTH_MARGIN_MAX_UM = 6.0

# The repair names its hold buffers hold<N>. Matching the leaf name keeps
# out the reset synchronizers' hold_n registers.
HOLD_BUFFER = re.compile(r"(?:^|(?<!\\)/)hold\d+$")
DELAY_CELL = re.compile(r"^HB")
SLVT_CELL = re.compile(r"_SL$")
EXCLUDED_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fillers and decaps"}

DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                        "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
DEF_IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s;]+|;')


class CheckError(Exception):
    pass


# LEF

def lef_words(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return [word for word in TOKEN.findall(text) if not word.startswith("#")]


def number(text, where, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: cannot read {what} from '{text}'")


def skip_to_end(words, index, name, path):
    while index + 1 < len(words):
        if words[index] == "END" and words[index + 1] == name:
            return index + 2
        index += 1
    raise CheckError(f"{path}: no END {name}; the file is cut short")


def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        try:
            read_lef_file(path, sites, macros)
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the LEF; it may be cut short")
    return sites, macros


def read_lef_file(path, sites, macros):
    words = lef_words(path)
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 2] if index + 2 < len(words) else ";"
        if word in ("PROPERTYDEFINITIONS", "UNITS"):
            index = skip_to_end(words, index + 1, word, path)
        elif word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and following != ";":
            index = skip_to_end(words, index + 2, words[index + 1], path)
        elif word == "SITE" and following != ";":
            name = words[index + 1]
            end = skip_to_end(words, index + 2, name, path)
            body = words[index + 2:end]
            if "SIZE" not in body or len(body) < body.index("SIZE") + 4:
                raise CheckError(f"{path}: site {name} has no SIZE")
            at = body.index("SIZE")
            sites[name] = (number(body[at + 1], path, f"the width of site {name}"),
                           number(body[at + 3], path, f"the height of site {name}"))
            index = end
        elif word == "MACRO" and index + 1 < len(words):
            name = words[index + 1]
            macros[name], index = read_macro(words, index + 2, name, path)
        else:
            index += 1


def read_macro(words, index, name, path):
    macro = {"class": None, "width": None, "height": None}
    while index + 1 < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == name:
            if macro["class"] is None or macro["width"] is None:
                raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
            return macro, index + 2
        if word == "PIN":
            index = skip_to_end(words, index + 2, words[index + 1], path)
        elif word == "OBS":
            index = words.index("END", index) + 1
        elif word == "CLASS" and macro["class"] is None:
            end = words.index(";", index)
            macro["class"] = " ".join(words[index + 1:end])
            index = end + 1
        elif word == "SIZE" and macro["width"] is None:
            if index + 3 >= len(words) or words[index + 2] != "BY":
                raise CheckError(f"{path}: cannot read the SIZE of {name}")
            macro["width"] = number(words[index + 1], path, f"the width of {name}")
            macro["height"] = number(words[index + 3], path, f"the height of {name}")
            index += 4
        else:
            index += 1
    raise CheckError(f"{path}: no END {name}; the file is cut short")


# DEF

def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}, "declared": None}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    section = None
    skipping = None
    ended = False
    statement = []
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if skipping:
                if line.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            words = []
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                words.append(word)
            if not words:
                continue
            if ended:
                raise CheckError(f"{where}: text after END DESIGN")
            if not statement and words[0] == "END":
                if len(words) != 2:
                    raise CheckError(f"{where}: cannot read '{line.strip()}'")
                if words[1] == "DESIGN":
                    ended = True
                elif words[1] == section:
                    section = None
                else:
                    raise CheckError(f"{where}: END {words[1]} closes no open section")
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if not statement:
                    raise CheckError(f"{where}: an empty statement")
                try:
                    if section == "COMPONENTS":
                        read_component(statement, design, where)
                    else:
                        section, skipping = read_statement(statement, design, where)
                except (IndexError, ValueError):
                    raise CheckError(f"{where}: cannot read '{' '.join(statement[:8])}'")
                statement = []
    if not ended:
        raise CheckError(f"{path}: no END DESIGN; the file is cut short")
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key.upper()} statement")
    if design["declared"] is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if design["declared"] != len(design["components"]):
        raise CheckError(f"{path}: COMPONENTS declares {design['declared']} and lists {len(design['components'])}")

    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(site, x / scale, y / scale, count_x, count_y, step_x / scale)
                      for site, x, y, count_x, count_y, step_x in design["rows"]]
    for component in design["components"].values():
        if component["x"] is not None:
            component["x"] /= scale
            component["y"] /= scale
    return design


def read_statement(statement, design, where):
    head = statement[0]
    if head in DEF_SKIPPED_SECTIONS:
        return None, head
    if head == "COMPONENTS":
        design["declared"] = int(statement[1])
        return "COMPONENTS", None
    if head in DEF_IGNORED_STATEMENTS:
        pass
    elif head == "DESIGN":
        design["name"] = statement[1]
    elif head == "UNITS":
        design["units"] = number(statement[3], where, "the units")
    elif head == "DIEAREA":
        values = [number(word, where, "the die area") for word in statement[1:] if word not in ("(", ")")]
        if len(values) != 4:
            raise CheckError(f"{where}: the die area is no rectangle")
        design["die"] = [min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3])]
    elif head == "ROW":
        site, x, y = statement[2], number(statement[3], where, "a row"), number(statement[4], where, "a row")
        count_x, count_y, step_x = 1, 1, 0.0
        if "DO" in statement:
            at = statement.index("DO")
            count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
            if "STEP" in statement:
                step_x = number(statement[statement.index("STEP") + 1], where, "a row step")
        design["rows"].append((site, x, y, count_x, count_y, step_x))
    else:
        raise CheckError(f"{where}: cannot read the statement '{' '.join(statement[:6])}'")
    return None, None


def read_component(statement, design, where):
    if statement[0] != "-" or len(statement) < 3:
        raise CheckError(f"{where}: cannot read the component '{' '.join(statement[:6])}'")
    component = {"master": statement[2], "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
            if statement[index + 1] != "(" or statement[index + 4] != ")":
                raise CheckError(f"{where}: cannot read the placement of {statement[1]}")
            component["status"] = word
            component["x"] = number(statement[index + 2], where, "a placement")
            component["y"] = number(statement[index + 3], where, "a placement")
            component["orient"] = statement[index + 5]
    if statement[1] in design["components"]:
        raise CheckError(f"{where}: the component {statement[1]} is listed twice")
    design["components"][statement[1]] = component


# RESULTS

class Results:
    def __init__(self):
        self.misses = 0

    def judge(self, passed, what):
        print(f"{'PASS' if passed else 'FAIL'}  {what}")
        if not passed:
            self.misses += 1

    def note(self, what):
        print(f"note  {what}")


# FIGURES

def census(design, macros):
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if missing:
        raise CheckError(f"no LEF for the masters {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    figures = {"cells": 0, "area": 0.0, "hold_buffers": 0, "delay_cells": 0, "hold_area": 0.0,
               "slvt": 0, "left_out": {}}
    for name, component in design["components"].items():
        master = macros[component["master"]]
        area = master["width"] * master["height"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            label = f"{component['master']} (BLOCK)"
        elif kind in EXCLUDED_CLASSES:
            label = f"{EXCLUDED_CLASSES[kind]} ({kind})"
        elif kind.split()[0] == "CORE":
            label = None
        else:
            raise CheckError(f"the master {component['master']} of {name} has the class {kind}, which is neither a standard cell nor left out")
        if label:
            count, total = figures["left_out"].get(label, (0, 0.0))
            figures["left_out"][label] = (count + 1, total + area)
            continue
        figures["cells"] += 1
        figures["area"] += area
        if SLVT_CELL.search(component["master"]):
            figures["slvt"] += 1
        delay = bool(DELAY_CELL.match(component["master"]))
        if delay or HOLD_BUFFER.search(name):
            figures["hold_area"] += area
            figures["delay_cells" if delay else "hold_buffers"] += 1
    if figures["cells"] == 0:
        raise CheckError("the DEF holds no standard cells")
    return figures


def core_area(design, sites):
    area = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF for the site {site}")
        area += count_x * count_y * sites[site][0] * sites[site][1]
    if area == 0:
        raise CheckError("the DEF has no rows")
    return area


def check_cells(figures, results):
    left_out = ", ".join(f"{count} {label} {area:.1f} um2" for label, (count, area) in sorted(figures["left_out"].items()))
    results.note(f"standard-cell area {figures['area']:.1f} um2 of {figures['cells']} cells; left out: {left_out or 'nothing'}")

    share = 100.0 * figures["hold_area"] / figures["area"]
    results.judge(share < HOLD_SHARE_MAX,
                  f"hold-fix cells {share:.2f}% of standard-cell area ({figures['hold_buffers']} hold buffers and "
                  f"{figures['delay_cells']} HB delay cells, {figures['hold_area']:.1f} um2; limit under {HOLD_SHARE_MAX:.0f}%)")

    share = 100.0 * figures["slvt"] / figures["cells"]
    results.judge(share <= SLVT_SHARE_MAX,
                  f"SLVT cells {share:.2f}% of standard cells ({figures['slvt']} of {figures['cells']}; limit at most {SLVT_SHARE_MAX:.0f}%)")


def check_partition(design, placed, sites, macros, figures, results):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    results.judge(abs(aspect / PARTITION_ASPECT - 1) <= PARTITION_ASPECT_TOLERANCE,
                  f"partition outline {width:.3f} x {height:.3f} um, height over width {aspect:.3f} "
                  f"(limit {PARTITION_ASPECT:.0f} within {100 * PARTITION_ASPECT_TOLERANCE:.0f}%)")

    if placed["die"] != die:
        raise CheckError("the placed and finished DEFs have different outlines; they come from different runs")
    placed_value = 100.0 * census(placed, macros)["area"] / core_area(placed, sites)
    results.judge(abs(placed_value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization at placement {placed_value:.2f}% (standard-cell area over core area; "
                  f"limit {UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}); this is the figure held")
    finished_value = 100.0 * figures["area"] / core_area(design, sites)
    results.note(f"utilization finished {finished_value:.2f}% after the clock tree and repairs; reported, not held")


def check_top(design, macros, results):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    results.judge(TOP_ASPECT_LOW <= aspect <= TOP_ASPECT_HIGH,
                  f"top outline {width:.3f} x {height:.3f} um, width over height {aspect:.3f} (limit {TOP_ASPECT_LOW} to {TOP_ASPECT_HIGH})")

    outline = macros.get(PARTITION)
    if outline is None:
        raise CheckError(f"no LEF for {PARTITION}")
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != PARTITION:
            continue
        if component["x"] is None:
            raise CheckError(f"the partition {name} is not placed")
        across, up = outline["width"], outline["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            across, up = up, across
        boxes.append((component["x"], component["y"], component["x"] + across, component["y"] + up, name))
    results.judge(len(boxes) == PARTITION_COUNT, f"{len(boxes)} partitions (limit exactly {PARTITION_COUNT})")
    if not boxes:
        raise CheckError("no partition in the top's DEF")
    boxes.sort()

    bottoms = sorted({round(box[1], 3) for box in boxes})
    results.judge(len(bottoms) == 1, f"partitions in one row, bottom edges at y = {', '.join(f'{y:.3f}' for y in bottoms)} um")
    margin = max(box[1] for box in boxes) - die[1]
    results.judge(margin <= SOUTH_MARGIN_MAX_UM,
                  f"partition row along the south edge, {margin:.3f} um above it (limit at most {SOUTH_MARGIN_MAX_UM:.0f} um)")

    order = [box[4] for box in boxes]
    indices = [re.findall(r"\d+", name) for name in order]
    ordered = all(indices) and [int(found[-1]) for found in indices] == sorted(int(found[-1]) for found in indices)
    results.judge(ordered, f"partitions ordered in x, west to east: {' '.join(order)}")

    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
    if channels:
        results.judge(all(-1e-6 <= channel <= CHANNEL_MAX_UM + 1e-6 for channel in channels),
                      f"channels between neighbouring partitions {min(channels):.3f} to {max(channels):.3f} um "
                      f"(limit 0 to {CHANNEL_MAX_UM:.0f} um)")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds a finished level to the targets that sign-off does not measure.")
    parser.add_argument("--level", required=True, choices=[PARTITION, TOP])
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF of the level")
    parser.add_argument("--placed", help="placed DEF of the partition, whose utilization is held")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    arguments = parser.parse_args()

    results = Results()
    print(f"{arguments.level}: {arguments.def_file}")
    try:
        sites, macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        if design["name"] != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {design['name']}, not {arguments.level}")
        figures = census(design, macros)
        check_cells(figures, results)
        if arguments.level == PARTITION:
            if not arguments.placed:
                raise CheckError("the partition needs --placed")
            placed = read_def(arguments.placed)
            if placed["name"] != PARTITION:
                raise CheckError(f"{arguments.placed} holds {placed['name']}, not {PARTITION}")
            check_partition(design, placed, sites, macros, figures, results)
        else:
            check_top(design, macros, results)
    except CheckError as error:
        print(f"FAIL  the check cannot run: {error}")
        return 2
    if results.misses:
        print(f"FAIL  {arguments.level}: {results.misses} {'target' if results.misses == 1 else 'targets'} missed")
        return 1
    print(f"PASS  {arguments.level}: every layout target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
