#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict

SUPPLY_V = 0.7
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")


# LAYOUT
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    die = (corners[2] / units, corners[3] / units)

    cells = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        cells[name.replace("\\", "")] = cell

    # Net drivers and sinks, for the hold chains. Ports appear as PORT:name.
    output_net = {}
    sinks = defaultdict(list)
    driver = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for record in nets.split(";"):
        head = re.split(r"\+ (?:ROUTED|USE|SOURCE)", record)[0]
        match = re.search(r"-\s+(\S+)", head)
        if not match:
            continue
        net = match.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                sinks[net].append("PORT:" + pin.replace("\\", ""))
            elif pin in OUTPUT_PINS:
                output_net[instance] = net
                driver[net] = instance
            else:
                sinks[net].append(instance)
    return die, cells, output_net, sinks


def read_power(path):
    current = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            current[row["instance"].replace("\\", "")] = float(row["total_w"]) / SUPPLY_V
    return current


def read_voltage(path):
    voltage = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            value = float(row["Voltage"])
            place = (float(row["X location"]), float(row["Y location"]))
            if name not in voltage or value < voltage[name][0]:
                voltage[name] = (value, place)
    return voltage


# GROUPS
def kind(name, cell):
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload")):
        return "clock buffer"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        return "fill"
    return "logic"


def module(name):
    if name.startswith("u_"):
        return re.split(r"[./]", name)[0]
    return "-"


# A symbol is two hard bits and then two reliability bits.
def bit_class(name):
    match = re.search(r"word_data\[(\d+)\]", name)
    if not match:
        return None
    return "hard" if int(match.group(1)) % 4 < 2 else "reliability"


def chain_end(name, output_net, sinks):
    seen = set()
    while name.startswith("hold") and name not in seen:
        seen.add(name)
        loads = sinks.get(output_net.get(name), [])
        if not loads:
            return "?"
        name = loads[0]
    return name


def sorted_sums(table):
    return sorted(table.items(), key=lambda item: -item[1])


def report_area(label, names, area, current, voltage, cells, output_net, sinks, top):
    amps = sum(current.get(name, 0.0) for name in names)
    drops = [SUPPLY_V - voltage[name][0] for name in names]
    print(f"\n{label}: {len(names)} instances, {amps * 1e6:.1f} uA, {amps * 1e6 / area:.3f} uA/um2, "
          f"drop {max(drops, default=0) * 1e3:.2f} mV at most")

    by_kind = defaultdict(float)
    by_module = defaultdict(float)
    by_port = defaultdict(lambda: [0, 0.0])
    for name in names:
        by_kind[kind(name, cells.get(name, "?"))] += current.get(name, 0.0)
        by_module[module(name)] += current.get(name, 0.0)
        if name.startswith("u_fifo.word_data"):
            key = f"output register, {bit_class(name)} bits"
        elif name.startswith("hold") and chain_end(name, output_net, sinks).startswith("PORT:word_data"):
            key = f"hold chains to word_data, {bit_class(chain_end(name, output_net, sinks))} bits"
        else:
            continue
        by_port[key][0] += 1
        by_port[key][1] += current.get(name, 0.0)
    print("  by kind: " + ", ".join(f"{key} {value * 1e6:.1f}" for key, value in sorted_sums(by_kind) if value > 0))
    print("  by module: " + ", ".join(f"{key} {value * 1e6:.1f}" for key, value in sorted_sums(by_module) if value > 0))
    for key, (count, value) in sorted(by_port.items()):
        print(f"  {key}: {count} cells, {value * 1e6:.1f} uA")
    for name in sorted(names, key=lambda name: -current.get(name, 0.0))[:top]:
        x, y = voltage[name][1]
        print(f"  {current.get(name, 0.0) * 1e6:7.2f} uA  {name}  {cells.get(name, '?')}  ({x:.2f}, {y:.2f})  "
              f"{(SUPPLY_V - voltage[name][0]) * 1e3:.2f} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of a power and ir run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--at", nargs=2, type=float, action="append", default=[], help="x y in um")
    parser.add_argument("--half", nargs=2, type=float, default=[5.4, 2.7],
                        help="half width and height of the window around a point, um")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[], help="x0 y0 x1 y1 in um")
    parser.add_argument("--row", type=float, action="append", default=[], help="a rail's y in um")
    parser.add_argument("--tile", nargs=2, type=float, default=[10.8, 5.4])
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    die, cells, output_net, sinks = read_def(args.def_file)
    current = read_power(f"{args.run}/power/instances.tsv")
    voltage = read_voltage(f"{args.run}/ir/{args.net}.voltage.csv")

    # WHOLE PARTITION
    total = sum(current.values())
    worst = min(voltage, key=lambda name: voltage[name][0])
    worst_volts, worst_place = voltage[worst]
    average = sum(SUPPLY_V - value for value, _ in voltage.values()) / len(voltage)
    print(f"net {args.net}: {total * 1e3:.3f} mA ({total * SUPPLY_V * 1e3:.3f} mW), "
          f"{total * 1e6 / (die[0] * die[1]):.3f} uA/um2 over the die")
    print(f"worst drop {(SUPPLY_V - worst_volts) * 1e3:.2f} mV ({(SUPPLY_V - worst_volts) / SUPPLY_V * 100:.3f}%) "
          f"at {worst} ({worst_place[0]:.3f}, {worst_place[1]:.3f}), mean over pins {average * 1e3:.2f} mV")
    report_area("whole partition", list(voltage), die[0] * die[1], current, voltage, cells, output_net, sinks, 0)

    # WINDOWS AND BOXES
    for x, y in [worst_place] + [tuple(point) for point in args.at]:
        box = (max(x - args.half[0], 0.0), max(y - args.half[1], 0.0),
               min(x + args.half[0], die[0]), min(y + args.half[1], die[1]))
        args.box.append(list(box))
    for x0, y0, x1, y1 in args.box:
        names = [name for name, (_, (x, y)) in voltage.items() if x0 <= x <= x1 and y0 <= y <= y1]
        report_area(f"box x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}", names, (x1 - x0) * (y1 - y0),
                    current, voltage, cells, output_net, sinks, args.top)

    # TILES
    tiles = defaultdict(float)
    tile_drop = defaultdict(float)
    for name, (value, (x, y)) in voltage.items():
        key = (int(x // args.tile[0]), int(y // args.tile[1]))
        tiles[key] += current.get(name, 0.0)
        tile_drop[key] = max(tile_drop[key], SUPPLY_V - value)
    area = args.tile[0] * args.tile[1]
    print(f"\ntiles of {args.tile[0]} x {args.tile[1]} um by worst drop: x, y, uA, uA/um2, mV")
    for key, drop in sorted_sums(tile_drop)[:args.top]:
        print(f"  {key[0] * args.tile[0]:5.1f} {key[1] * args.tile[1]:5.1f}  {tiles[key] * 1e6:7.1f}  "
              f"{tiles[key] * 1e6 / area:6.3f}  {drop * 1e3:5.2f}")
    print("tiles by current")
    for key, amps in sorted_sums(tiles)[:args.top]:
        print(f"  {key[0] * args.tile[0]:5.1f} {key[1] * args.tile[1]:5.1f}  {amps * 1e6:7.1f}  "
              f"{amps * 1e6 / area:6.3f}  {tile_drop[key] * 1e3:5.2f}")

    # ALONG A RAIL
    for row in args.row:
        steps = defaultdict(lambda: [0.0, 0.0])
        for name, (value, (x, y)) in voltage.items():
            if abs(y - row) < 0.01:
                steps[int(x)][0] = max(steps[int(x)][0], SUPPLY_V - value)
                steps[int(x)][1] += current.get(name, 0.0)
        print(f"\nrail at y = {row}, per um of x: worst drop mV / current uA")
        print("  " + "  ".join(f"{x}:{steps[x][0] * 1e3:.2f}/{steps[x][1] * 1e6:.1f}" for x in sorted(steps)))


if __name__ == "__main__":
    main()
