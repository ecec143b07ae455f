#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# Statements that open or close a block and end at the end of their line
# when no semicolon ends them first.
BLOCK_WORDS = {"MACRO", "PIN", "OBS", "PORT", "END", "LAYER", "VIA", "VIARULE", "SITE", "UNITS",
               "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


class CheckError(Exception):
    pass


# READING

def read_text(path, stop=None):
    lines = []
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if stop and stop.match(line):
                    break
                lines.append(line)
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    return "".join(lines)


def statements_of(text, path):
    statement = []
    for word in re.findall(r'"[^"]*"|#[^\n]*|\n|[^\s"]+', text):
        if word.startswith("#"):
            continue
        if word == "\n":
            if statement and statement[0] in BLOCK_WORDS:
                yield statement
                statement = []
            continue
        if word == ";":
            yield statement
            statement = []
        elif word.endswith(";") and not word.startswith('"'):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise CheckError(f"{path}: the file ends inside a statement: {' '.join(statement[:8])}")


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: cannot read {what} from '{text}'")


def read_technology(path, layer):
    direction = None
    width = None
    spacings = []
    inside = False
    for statement in statements_of(read_text(path), path):
        if statement == ["LAYER", layer] and not inside:
            inside = True
        elif inside and statement == ["END", layer]:
            break
        elif inside and statement[0] == "DIRECTION" and len(statement) == 2:
            direction = statement[1]
        elif inside and statement[0] == "WIDTH" and len(statement) == 2:
            width = number(statement[1], path, f"the width of {layer}")
        elif inside and statement[0] == "SPACING" and len(statement) >= 2:
            spacings.append(number(statement[1], path, f"the spacing of {layer}"))
    if not inside:
        raise CheckError(f"{path}: no layer {layer}")
    if direction not in ("VERTICAL", "HORIZONTAL") or width is None or not spacings:
        raise CheckError(f"{path}: layer {layer} lacks a DIRECTION, WIDTH or SPACING")
    return direction == "VERTICAL", width, min(spacings)


def read_design(path, layer, axis):
    """Units, die and track positions from the DEF's head, which ends where
    its components begin."""
    text = read_text(path, re.compile(r"\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b"))
    units = None
    die = None
    positions = set()
    for statement in statements_of(text, path):
        keyword = statement[0]
        if keyword == "UNITS" and statement[1:3] == ["DISTANCE", "MICRONS"]:
            units = number(statement[-1], path, "the database units")
        elif keyword == "DIEAREA":
            points = [number(word, path, "the die area") for word in statement[1:] if word not in ("(", ")")]
            if len(points) < 4 or len(points) % 2:
                raise CheckError(f"{path}: cannot read '{' '.join(statement)}'")
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif keyword == "TRACKS":
            if len(statement) < 9 or statement[3] != "DO" or statement[5] != "STEP" or "LAYER" not in statement:
                raise CheckError(f"{path}: cannot read '{' '.join(statement)}'")
            if statement[1] == axis and layer in statement[statement.index("LAYER") + 1:]:
                start = number(statement[2], path, "a track's start")
                step = number(statement[6], path, "a track's step")
                count = int(number(statement[4], path, "a track count"))
                positions.update(round(start + k * step) for k in range(count))
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA before the components")
    if not positions:
        raise CheckError(f"{path}: no {axis} tracks on {layer}")
    return units, die, sorted(positions)


def read_macro(path, macro, layer):
    size = None
    origin = (0.0, 0.0)
    found = False
    closed = False
    section = None
    current_layer = None
    shapes = []
    for statement in statements_of(read_text(path), path):
        keyword = statement[0]
        if not found:
            found = statement == ["MACRO", macro]
            continue
        if statement == ["END", macro]:
            closed = True
            break
        if keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise CheckError(f"{path}: cannot read '{' '.join(statement)}'")
            size = (number(statement[1], path, "the size"), number(statement[3], path, "the size"))
        elif keyword == "ORIGIN":
            if len(statement) != 3:
                raise CheckError(f"{path}: cannot read '{' '.join(statement)}'")
            origin = (number(statement[1], path, "the origin"), number(statement[2], path, "the origin"))
        elif statement == ["PORT"]:
            section, current_layer = "pin", None
        elif statement == ["OBS"]:
            section, current_layer = "obstruction", None
        elif statement == ["END"]:
            section = None
        elif section and keyword == "LAYER":
            current_layer = statement[1]
        elif section and keyword in ("RECT", "POLYGON"):
            words = statement[1:]
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(word, path, f"a {keyword}") for word in words]
            if len(values) < 4 or len(values) % 2 or keyword == "RECT" and len(values) != 4:
                raise CheckError(f"{path}: cannot read '{' '.join(statement)}'")
            if current_layer == layer:
                shapes.append((section, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
        elif section and keyword == "VIA":
            raise CheckError(f"{path}: a VIA in {macro}'s geometry is not read")
    if not found:
        raise CheckError(f"{path}: no MACRO {macro}")
    if not closed:
        raise CheckError(f"{path}: MACRO {macro} has no END")
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    if not shapes:
        raise CheckError(f"{path}: MACRO {macro} has no shape on {layer}")
    return size, origin, shapes


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Lists the reserved tracks that an abstract's shapes come near.")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die and tracks")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--period", type=int, required=True, help="one track in this many is reserved")
    parser.add_argument("--first", type=int, required=True, help="index of the first reserved track")
    parser.add_argument("--show", type=int, default=10, help="how many touched tracks to list")
    arguments = parser.parse_args()

    try:
        if not 0 <= arguments.first < arguments.period:
            raise CheckError(f"track {arguments.first} is not one of a period of {arguments.period}")
        vertical, width, spacing = read_technology(arguments.tech_lef, arguments.layer)
        units, die, positions = read_design(arguments.def_file, arguments.layer, "X" if vertical else "Y")
        size, origin, shapes = read_macro(arguments.lef, arguments.macro, arguments.layer)
        die_size = (die[2] - die[0], die[3] - die[1])
        if (round(size[0] * units), round(size[1] * units)) != die_size:
            raise CheckError(f"{arguments.macro} is {size[0]:g} x {size[1]:g} um and the DEF's die "
                             f"{die_size[0] / units:g} x {die_size[1] / units:g} um")
    except CheckError as error:
        print(f"FAIL  the check cannot run: {error}")
        return 2

    reserved = positions[arguments.first::arguments.period]

    # A reserved track is touched when a least-width wire along its centre
    # line, over the die's whole length, would come closer than the least
    # spacing to a pin shape or obstruction of the layer. All figures are
    # in database units from the die's lower left corner.
    reach = round((width / 2 + spacing) * units)
    length = die_size[1] if vertical else die_size[0]
    touched = {}
    for section, *rect in shapes:
        x0, y0 = round((rect[0] + origin[0]) * units), round((rect[1] + origin[1]) * units)
        x1, y1 = round((rect[2] + origin[0]) * units), round((rect[3] + origin[1]) * units)
        across, along = ((x0 + die[0], x1 + die[0]), (y0, y1)) if vertical else ((y0 + die[1], y1 + die[1]), (x0, x1))
        if along[1] <= 0 or along[0] >= length:
            continue
        first = bisect.bisect_right(reserved, across[0] - reach)
        last = bisect.bisect_left(reserved, across[1] + reach)
        for track in reserved[first:last]:
            touched.setdefault(track, []).append((section, rect))

    pins = sum(1 for shape in shapes if shape[0] == "pin")
    obstructions = len(shapes) - pins
    summary = (f"{obstructions} obstruction{'s' if obstructions != 1 else ''} and "
               f"{pins} pin shape{'s' if pins != 1 else ''} on {arguments.layer}, "
               f"{reach / units:.3f} um kept clear of each track's centre")
    if touched:
        print(f"MISS  {len(touched)} of the {len(reserved)} reserved {arguments.layer} tracks touched ({summary})")
        for track in sorted(touched)[:arguments.show]:
            section, rect = touched[track][0]
            more = len(touched[track]) - 1
            print(f"MISS  track at {track / units:.3f} um: {section} {' '.join(f'{value:g}' for value in rect)}"
                  + (f" and {more} more" if more else ""))
        return 1
    print(f"PASS  none of the {len(reserved)} reserved {arguments.layer} tracks touched ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
