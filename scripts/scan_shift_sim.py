#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PARTITION = "lane_partition"
EXTRA_CYCLES = 32
ORDER_ROUNDS = 8
HALF_PERIOD_NS = 5
BACKSLASH = "\\"


class SimulationError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SimulationError(f"cannot read {path}: {error.strerror}")


def read_chains(path):
    chains = {}
    level = None
    header = None
    ended = False
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise SimulationError(f"{path}:{number}: text after 'end'")
        try:
            if words[0] == "level" and len(words) == 2:
                level = words[1]
            elif words[0] == "chains" and len(words) == 8 and words[2::2] == ["max_flops", "flops", "lockups"]:
                header = {"chains": int(words[1]), "max_flops": int(words[3]), "flops": int(words[5]), "lockups": int(words[7])}
            elif words[0] == "chain" and len(words) == 10 and words[4:9:2] == ["flops", "lockups", "trees"]:
                current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[5]), "lockups": int(words[7]), "elements": [], "latches": []}
                if current["index"] in chains:
                    raise SimulationError(f"{path}:{number}: chain {current['index']} is listed twice")
                chains[current["index"]] = current
            elif words[0] == "flop" and len(words) == 3 and current is not None:
                current["elements"].append(("flop", words[1]))
            elif words[0] == "lockup" and len(words) == 3 and current is not None:
                current["latches"].append(words[1])
            elif words[0] == "partition" and len(words) == 3 and current is not None:
                current["elements"].append(("partition", words[1], int(words[2])))
            elif words[0] == "excluded" and len(words) >= 4:
                pass
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise SimulationError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended or level is None or header is None:
        raise SimulationError(f"{path}: the report is cut short")

    # Counts against the report's own totals
    for index, chain in chains.items():
        listed = sum(1 for element in chain["elements"] if element[0] == "flop")
        if listed != chain["flops"] or len(chain["latches"]) != chain["lockups"]:
            raise SimulationError(f"{path}: chain {index} lists {listed} flops and {len(chain['latches'])} lockups, "
                                  f"its header {chain['flops']} and {chain['lockups']}")
    totals = {"chains": len(chains), "flops": sum(chain["flops"] for chain in chains.values()),
              "lockups": sum(chain["lockups"] for chain in chains.values())}
    for key, value in totals.items():
        if header[key] != value:
            raise SimulationError(f"{path}: the report counts {header[key]} {key} and lists {value}")
    return level, header["max_flops"], chains


def identifier(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def written_name(name):
    plain = name.replace(BACKSLASH, "")
    return plain if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", plain) else "\\" + plain


# The layout writes a flat netlist, in which a database name is one
# identifier, slashes and all.
def instance_masters(text):
    return {name: master for master, name in
            re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M) if master != "module"}


def reference(name, instances, module):
    if written_name(name) not in instances:
        raise SimulationError(f"the netlist of {module} holds no instance {name.replace(BACKSLASH, '')}")
    return identifier(name.replace(BACKSLASH, ""))


# Every scan flop of a level stands on exactly one chain, and every chain of
# every partition instance on exactly one chip chain. The bench counts on
# SDFH flops, which have QN only and so invert.
def check_coverage(module, chains, instances):
    listed = {}
    for index, chain in chains.items():
        for element in chain["elements"]:
            if element[0] != "flop":
                continue
            name = written_name(element[1])
            if name in listed:
                raise SimulationError(f"{module}: {element[1]} stands on chains {listed[name]} and {index}")
            listed[name] = index
            master = instances.get(name)
            if master is None:
                raise SimulationError(f"the netlist of {module} holds no instance {name}")
            if not master.startswith("SDFH"):
                raise SimulationError(f"{module}: {name} on chain {index} is a {master}, not an inverting SDFH flop")
        for latch in chain["latches"]:
            master = instances.get(written_name(latch))
            if master is None or not master.startswith("DLL"):
                raise SimulationError(f"{module}: the lockup latch {latch} of chain {index} is not a DLL latch in the netlist")
    unlisted = sorted(name for name, master in instances.items() if master.startswith("SDF") and name not in listed)
    if unlisted:
        raise SimulationError(f"{module}: {len(unlisted)} scan flops of the netlist stand on no chain, {unlisted[0]} first")


def check_partition_chains(chains, instances, partition_chains):
    partitions = sorted(name for name, master in instances.items() if master == PARTITION)
    entered = [element for chain in chains.values() for element in chain["elements"] if element[0] == "partition"]
    if not partitions and not entered:
        return
    if partition_chains is None:
        raise SimulationError("the top holds partitions, and no partition report is given")
    for chain in partition_chains.values():
        if any(element[0] != "flop" for element in chain["elements"]):
            raise SimulationError("the partition report enters a partition itself")
    used = {}
    for index, chain in chains.items():
        for element in chain["elements"]:
            if element[0] != "partition":
                continue
            key = (written_name(element[1]), element[2])
            if key in used:
                raise SimulationError(f"chain {element[2]} of {element[1]} stands on chains {used[key]} and {index}")
            used[key] = index
    wanted = {(partition, index) for partition in partitions for index in partition_chains}
    missing = sorted(wanted - set(used))
    if missing:
        raise SimulationError(f"{len(missing)} partition chains stand on no chip chain, chain {missing[0][1]} of {missing[0][0]} first")
    foreign = sorted(set(used) - wanted)
    if foreign:
        raise SimulationError(f"chain {foreign[0][1]} of {foreign[0][0]} is no partition chain")


def module_ports(text, module):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SimulationError(f"the netlist holds no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    if not ports:
        raise SimulationError(f"module {module} declares no ports")
    return ports


# The kit's models are those of the RVT cells; the other flavors get
# wrappers of the same function.
def flavor_wrappers(model_files, netlist_text):
    models = {}
    for path in model_files:
        text = read_text(path)
        for name, body in re.findall(r"\bmodule\s+(\w+_ASAP7_75t_R)\b(.*?)\bendmodule\b", text, re.S):
            header = re.match(r"\s*\(([^)]*)\)\s*;", body)
            ports = [p.strip() for p in header.group(1).split(",")] if header and header.group(1).strip() else []
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name[:-1]] = [(port, directions.get(port, "input")) for port in ports]
    used = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\s", netlist_text)))
    lines = []
    for cell in used:
        base = cell.rsplit("_", 1)[0] + "_"
        if base not in models:
            raise SimulationError(f"no model for {cell}")
        ports = models[base]
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base}R model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def connection(level, direction, name):
    if name == "scan_clk":
        return "scan_clk"
    if name in ("scan_mode", "scan_en"):
        return "1'b1"
    if name == "scan_in":
        return "scan_in"
    if name == "scan_out":
        return "scan_out"
    if direction != "input":
        return ""
    # In shift the top's core clock mux passes scan_clk to the partition's core_clk.
    if level == PARTITION and name == "core_clk":
        return "scan_clk"
    if name.endswith("rst_n"):
        return "'1"
    return "'0"


def bench(level, ports, chains, max_flops, instances, partition_chains, partition_instances):
    widths = {name: width for direction, width, name in ports}
    bus = re.match(r"\[(\d+):0\]$", widths.get("scan_in", ""))
    if not bus or widths.get("scan_out") != widths["scan_in"]:
        raise SimulationError(f"{level} has no scan_in and scan_out buses of one width")
    scan_width = int(bus.group(1)) + 1
    if sorted(chains) != list(range(scan_width)):
        raise SimulationError(f"the report lists {len(chains)} chains for {scan_width} scan_in pins")
    for index, chain in chains.items():
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise SimulationError(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")

    # Flops from scan_in to scan_out, partition chains included
    orders = {}
    for index, chain in chains.items():
        order = []
        for element in chain["elements"]:
            if element[0] == "flop":
                order.append(f"dut.{reference(element[1], instances, level)}")
            else:
                inner = partition_chains.get(element[2])
                if inner is None:
                    raise SimulationError(f"the partition report has no chain {element[2]}")
                prefix = f"dut.{reference(element[1], instances, level)}"
                order.extend(f"{prefix}.{reference(flop[1], partition_instances, PARTITION)}" for flop in inner["elements"])
        if not order:
            raise SimulationError(f"chain {index} holds no flops")
        if len(order) > max_flops:
            raise SimulationError(f"chain {index} holds {len(order)} flops, over the limit of {max_flops}")
        orders[index] = order
    longest = max(len(order) for order in orders.values())
    cycles = longest + EXTRA_CYCLES

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic scan_clk;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    lines.append("  int misses;")
    lines.append("  int checks;")
    lines.append("")
    lines.append(f"  {level} dut (")
    connections = [f"    .{name}({connection(level, direction, name)})" for direction, width, name in ports]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // PATTERN")
    lines.append("  function automatic logic pattern(input int chain, input int cycle);")
    lines.append("    logic [31:0] mix;")
    lines.append("    mix = (cycle * 32'h9E3779B1) ^ (chain * 32'h85EBCA77) ^ 32'h6A09E667;")
    lines.append("    mix = mix ^ (mix >> 15);")
    lines.append("    mix = mix * 32'h2C1B3C6D;")
    lines.append("    mix = mix ^ (mix >> 12);")
    lines.append("    mix = mix * 32'h297A2D39;")
    lines.append("    mix = mix ^ (mix >> 15);")
    lines.append("    return mix[11];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic void expect_bit(input int chain, input int position, input logic actual, input logic wanted, input string where);")
    lines.append("    checks++;")
    lines.append("    if (actual !== wanted) begin")
    lines.append("      misses++;")
    lines.append("      if (misses <= 20)")
    lines.append("        $error(\"chain %0d position %0d (%s): %b, expected %b\", chain, position, where, actual, wanted);")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // LENGTHS")
    lines.append(f"  int length [0:{scan_width - 1}] = '{{{', '.join(str(len(orders[c])) for c in range(scan_width))}}};")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  // Every SDFH inverts, so a chain of odd length gives its input back inverted.")
    lines.append("  // The output stays unknown until the chain is flushed from its unknown start.")
    lines.append("  task automatic shift(input int cycle);")
    lines.append(f"    for (int chain = 0; chain < {scan_width}; chain++)")
    lines.append("      scan_in[chain] = pattern(chain, cycle);")
    lines.append(f"    #{HALF_PERIOD_NS / 2};")
    lines.append(f"    for (int chain = 0; chain < {scan_width}; chain++) begin")
    lines.append("      if (cycle < length[chain])")
    lines.append("        expect_bit(chain, cycle, scan_out[chain], 1'bx, \"scan_out before the flush\");")
    lines.append("      else")
    lines.append("        expect_bit(chain, cycle, scan_out[chain], pattern(chain, cycle - length[chain]) ^ length[chain][0], \"scan_out\");")
    lines.append("    end")
    lines.append(f"    #{HALF_PERIOD_NS / 2};")
    lines.append("    scan_clk = 1'b1;")
    lines.append(f"    #{HALF_PERIOD_NS};")
    lines.append("    scan_clk = 1'b0;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  // ORDER")
    lines.append("  // After the edge of cycle last, flop i of a chain holds the bit of cycle")
    lines.append("  // last - i, inverted at even i.")
    lines.append("  task automatic check_order(input int last);")
    for index in range(scan_width):
        for position, flop in enumerate(orders[index]):
            wanted = f"pattern({index}, last - {position}) ^ 1'b{1 if position % 2 == 0 else 0}"
            lines.append(f"    expect_bit({index}, {position}, {flop}.QN, {wanted}, \"flop\");")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    misses = 0;")
    lines.append("    checks = 0;")
    lines.append("    scan_clk = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++)")
    lines.append("      shift(cycle);")
    lines.append(f"    for (int round = 0; round < {ORDER_ROUNDS}; round++) begin")
    lines.append(f"      check_order({cycles - 1} + round);")
    lines.append(f"      shift({cycles} + round);")
    lines.append("    end")
    lines.append("")
    total = sum(len(order) for order in orders.values())
    shortest = min(len(order) for order in orders.values())
    expected = scan_width * (cycles + ORDER_ROUNDS) + ORDER_ROUNDS * total
    lines.append(f"    $display(\"SCAN SHIFT {level}: {scan_width} chains, {total} flops, shortest {shortest}, longest {longest} of {max_flops}, %0d checks, %0d misses\", checks, misses);")
    lines.append(f"    if (misses == 0 && checks == {expected})")
    lines.append(f"      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append(f"      $error(\"SCAN SHIFT FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {index: len(order) for index, order in orders.items()}


def main():
    parser = argparse.ArgumentParser(description="Writes a shift test through every scan chain of a placed netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--max-flops", type=int, required=True, help="the specification's limit on a chip chain")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="a further model, such as the SRAM's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        level, report_limit, chains = read_chains(arguments.chains)
        if level != arguments.level:
            raise SimulationError(f"{arguments.chains} is the report of {level}, not {arguments.level}")
        netlist_text = read_text(arguments.netlist)
        instances = instance_masters(netlist_text)
        ports = module_ports(netlist_text, arguments.level)
        check_coverage(level, chains, instances)

        partition_chains = None
        partition_instances = {}
        netlists = [arguments.netlist]
        if arguments.partition_chains or arguments.partition_netlist:
            if not (arguments.partition_chains and arguments.partition_netlist):
                raise SimulationError("the partition needs both its netlist and its chain report")
            partition_level, partition_limit, partition_chains = read_chains(arguments.partition_chains)
            if partition_level != PARTITION:
                raise SimulationError(f"{arguments.partition_chains} is not the partition's report")
            partition_text = read_text(arguments.partition_netlist)
            partition_instances = instance_masters(partition_text)
            check_coverage(PARTITION, partition_chains, partition_instances)
            for index, chain in partition_chains.items():
                if chain["flops"] > partition_limit:
                    raise SimulationError(f"chain {index} of {PARTITION} holds {chain['flops']} flops, over its limit of {partition_limit}")
            netlists.append(arguments.partition_netlist)
            netlist_text += "\n" + partition_text
        check_partition_chains(chains, instances, partition_chains)

        # The flow's own DFFHQN models would clash with the kit's.
        model_files = sorted(path for path in glob.glob(os.path.join(arguments.models, "*.v")) if os.path.basename(path) != "dff.v")
        if not model_files:
            raise SimulationError(f"no cell models in {arguments.models}")
        for path in arguments.model:
            if not os.path.isfile(path):
                raise SimulationError(f"no model {path}")

        max_flops = min(report_limit, arguments.max_flops)
        test, lengths = bench(arguments.level, ports, chains, max_flops, instances, partition_chains, partition_instances)
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "flavors.v"), "w") as handle:
            handle.write(flavor_wrappers(model_files, netlist_text))
        with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
            handle.write(test)
        with open(os.path.join(arguments.out, "lengths.txt"), "w") as handle:
            for index in sorted(lengths):
                handle.write(f"chain {index} flops {lengths[index]} limit {max_flops}\n")
        with open(os.path.join(arguments.out, "files.f"), "w") as handle:
            for path in model_files + [os.path.join(arguments.out, "flavors.v")] + arguments.model + netlists:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(os.path.abspath(os.path.join(arguments.out, "scan_shift_tb.sv")) + "\n")
    except SimulationError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
