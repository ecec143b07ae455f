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
    ended = False
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise SimulationError(f"{path}:{number}: text after 'end'")
        if words[0] == "level" and len(words) == 2:
            level = words[1]
        elif words[0] == "chains" and len(words) == 8:
            pass
        elif words[0] == "chain" and len(words) == 10:
            current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "elements": []}
            chains[current["index"]] = current
        elif words[0] == "flop" and len(words) == 3 and current is not None:
            current["elements"].append(("flop", words[1]))
        elif words[0] == "lockup" and len(words) == 3 and current is not None:
            pass
        elif words[0] == "partition" and len(words) == 3 and current is not None:
            current["elements"].append(("partition", words[1], int(words[2])))
        elif words[0] == "excluded" and len(words) >= 4:
            pass
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            raise SimulationError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended or level is None:
        raise SimulationError(f"{path}: the report is cut short")
    return level, chains


def identifier(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


# The layout writes a flat netlist, in which a database name is one
# identifier, slashes and all.
def instance_names(text):
    return set(re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))


def reference(name, instances):
    plain = name.replace("\\", "")
    written = plain if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", plain) else "\\" + plain
    if written not in instances:
        raise SimulationError(f"the netlist holds no instance {plain}")
    return identifier(plain)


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


def bench(level, ports, chains, partition_chains, instances):
    scan_width = None
    for direction, width, name in ports:
        if name == "scan_in":
            scan_width = int(re.match(r"\[(\d+):", width).group(1)) + 1
    if scan_width is None:
        raise SimulationError(f"{level} has no scan_in port")
    if sorted(chains) != list(range(scan_width)):
        raise SimulationError(f"the report lists chains {min(chains)} to {max(chains)} for {scan_width} scan_in pins")

    # Flops from scan_in to scan_out, partition chains included
    orders = {}
    for index, chain in chains.items():
        order = []
        for element in chain["elements"]:
            if element[0] == "flop":
                order.append(f"dut.{reference(element[1], instances)}")
            else:
                if partition_chains is None:
                    raise SimulationError(f"chain {index} enters a partition, and no partition report is given")
                inner = partition_chains.get(element[2])
                if inner is None:
                    raise SimulationError(f"the partition report has no chain {element[2]}")
                prefix = f"dut.{reference(element[1], instances)}"
                order.extend(f"{prefix}.{reference(flop[1], instances)}" for flop in inner["elements"])
        if not order:
            raise SimulationError(f"chain {index} holds no flops")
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
    lines.append(f"    $display(\"SCAN SHIFT {level}: {scan_width} chains, {total} flops, longest {longest}, %0d checks, %0d misses\", checks, misses);")
    lines.append("    if (misses == 0)")
    lines.append(f"      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append(f"      $error(\"SCAN SHIFT FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes a shift test through every scan chain of a placed netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="a further model, such as the SRAM's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        level, chains = read_chains(arguments.chains)
        if level != arguments.level:
            raise SimulationError(f"{arguments.chains} is the report of {level}, not {arguments.level}")
        partition_chains = None
        netlists = [arguments.netlist]
        if arguments.partition_chains:
            partition_level, partition_chains = read_chains(arguments.partition_chains)
            if partition_level != PARTITION:
                raise SimulationError(f"{arguments.partition_chains} is not the partition's report")
            if not arguments.partition_netlist:
                raise SimulationError("a partition report needs the partition's netlist")
            netlists.append(arguments.partition_netlist)
        netlist_text = "\n".join(read_text(path) for path in netlists)
        ports = module_ports(read_text(arguments.netlist), arguments.level)

        # The flow's own DFFHQN models would clash with the kit's.
        model_files = sorted(path for path in glob.glob(os.path.join(arguments.models, "*.v")) if os.path.basename(path) != "dff.v")
        if not model_files:
            raise SimulationError(f"no cell models in {arguments.models}")
        for path in arguments.model:
            if not os.path.isfile(path):
                raise SimulationError(f"no model {path}")

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "flavors.v"), "w") as handle:
            handle.write(flavor_wrappers(model_files, netlist_text))
        with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
            handle.write(bench(arguments.level, ports, chains, partition_chains, instance_names(netlist_text)))
        with open(os.path.join(arguments.out, "files.f"), "w") as handle:
            for path in model_files + [os.path.join(arguments.out, "flavors.v")] + arguments.model + netlists:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(os.path.abspath(os.path.join(arguments.out, "scan_shift_tb.sv")) + "\n")
    except (SimulationError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
