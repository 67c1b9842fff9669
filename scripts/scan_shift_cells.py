#!/usr/bin/env python3
# ==========================================================================
# scan_shift_cells.py  cell models and chain trace for scan shift
# ==========================================================================

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROUTE_CELL = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(\[[^\]]+\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")

# Flops get this clock-to-output delay in ns, so that a flop whose clock
# passes more zero-delay buffers still samples its neighbour's old value.
# The kit's own flop models are renamed with this suffix in a copy, so that
# RVT flops get the delay through a wrapper too.
FLOP_DELAY = 0.010
KIT_SUFFIX = "_kit"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# --------------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(3)
        ports = []
        for declaration in DECLARATION.finditer(body):
            direction, width = declaration.group(1), declaration.group(2) or ""
            for port in declaration.group(3).split(","):
                ports.append((direction, width.strip(), port.strip()))
        instances = []
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3))}
            for pin, nets in BUS_PIN.findall(found.group(3)):
                bits = [net_name(net) for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            instances.append((found.group(1), net_name(found.group(2)), pins))
        assigns = re.findall(r"\bassign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;", body)
        modules[name] = {"ports": ports, "instances": instances,
                         "assigns": [(net_name(a), net_name(b)) for a, b in assigns]}
    return modules


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in MODULE.finditer(text):
            ports = []
            for declaration in DECLARATION.finditer(match.group(3)):
                for port in declaration.group(3).split(","):
                    ports.append((declaration.group(1), port.strip()))
            models[match.group(1)] = ports
    return models


# --------------------------------------------------------------------------
# Cell wrappers
# --------------------------------------------------------------------------
def wrapper(cell, model, ports):
    names = ", ".join(port for _, port in ports)
    lines = [f"module {cell} ({names});"]
    for direction, port in ports:
        lines.append(f"    {direction:6} {port};")
    delayed = FLOP.match(cell) is not None
    if delayed:
        outputs = [port for direction, port in ports if direction == "output"]
        lines.append(f"    wire   {', '.join(port + '_model' for port in outputs)};")
        for port in outputs:
            lines.append(f"    assign #{FLOP_DELAY} {port} = {port}_model;")
    connections = ", ".join(
        f".{port}({port}_model)" if delayed and direction == "output" else f".{port}({port})"
        for direction, port in ports)
    lines.append(f"    {model + KIT_SUFFIX if delayed else model} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


# The sequential models compute the conditions of their timing checks with
# gates of their own, which re-evaluate on every data change. The checks are
# off without -gspecify, so those gates are dropped from the copy unless
# the function reads one of their outputs. This cut a lane's run by about
# a fifth.
MODULE_TEXT = re.compile(r"\bmodule\b.*?\bendmodule\b", re.S)
TIMING_GATES = re.compile(r"// Timing\n(.*?)\n\s*specify\b", re.S)
GATE = re.compile(r"^\s*(?:not|buf|and|or|nand|nor|xor|xnor)\s*\(\s*(\w+)[^;]*;[ \t]*(?:\n|\Z)", re.M)


def drop_timing_gates(match):
    text = match.group(0)
    section = TIMING_GATES.search(text)
    if not section:
        return text
    outputs = GATE.findall(section.group(1))
    function = text[:section.start()]
    if not outputs or any(re.search(rf"\b{output}\b", function) for output in outputs):
        return text
    kept = GATE.sub("", section.group(1))
    return text[:section.start(1)] + kept + text[section.end(1):]


def stub(name, ports):
    names = ", ".join(port for _, _, port in ports)
    lines = [f"module {name} ({names});"]
    for direction, width, port in ports:
        lines.append(f"    {direction:6} {width + ' ' if width else ''}{port};")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"    assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------
def chain_tracer(modules, scan_in, scan_out):
    tables = {}
    traced = {}

    def table(name):
        # Loads, aliases and instances of one module
        if name not in tables:
            loads, aliases, instances = {}, {}, {}
            for cell, instance, pins in modules[name]["instances"]:
                instances[instance] = (cell, pins)
                for pin, net in pins.items():
                    loads.setdefault(net, []).append((cell, instance, pin, pins))
            for left, right in modules[name]["assigns"]:
                aliases.setdefault(right, []).append(left)
            tables[name] = (loads, aliases, instances)
        return tables[name]

    def next_stops(name, net, end):
        # Next SI pin, partition scan input or the port
        loads, aliases, _ = table(name)
        found = {}
        frontier = [(net, 0)]
        visited = {net}
        while frontier:
            following = []
            for current, inversions in frontier:
                if current == end:
                    found[("port", None)] = inversions
                for alias in aliases.get(current, []):
                    following.append((alias, inversions))
                for cell, instance, pin, pins in loads.get(current, []):
                    output = None
                    if FLOP.match(cell) and pin == "SI":
                        found[("flop", instance)] = inversions
                    elif cell in modules and pin.startswith(scan_in + "["):
                        found[("partition", (instance, pin))] = inversions
                    elif ROUTE_CELL.match(cell) and pin == "A":
                        output = pins.get("Y")
                    elif LATCH.match(cell) and pin == "D":
                        output = pins.get("Q")
                    if output is not None and output not in visited:
                        visited.add(output)
                        following.append((output, inversions + cell.startswith("INV")))
            frontier = following
        return [(kind, stop, inversions) for (kind, stop), inversions in found.items()]

    def trace(name, chain):
        # Flops, inversion, problem and partition chains passed
        if (name, chain) in traced:
            return traced[(name, chain)]
        instances = table(name)[2]
        net, end = f"{scan_in}[{chain}]", f"{scan_out}[{chain}]"
        length, inversions, seen, problem, passed = 0, 0, set(), "", []
        while True:
            stops = next_stops(name, net, end)
            if len(stops) != 1:
                problem = f"{len(stops)} scan paths from net {net}"
                break
            kind, stop, through = stops[0]
            inversions += through
            if kind == "port":
                break
            if stop in seen:
                problem = f"loop at {stop}"
                break
            seen.add(stop)
            if kind == "flop":
                pins = instances[stop][1]
                length += 1
                inversions += "QN" in pins
                net = pins.get("QN") or pins.get("Q")
            else:
                instance, pin = stop
                cell, pins = instances[instance]
                index = int(pin[len(scan_in) + 1:-1])
                inner_length, inner_inversion, inner_problem, _ = trace(cell, index)
                if inner_problem:
                    problem = f"{instance} chain {index}: {inner_problem}"
                    break
                length += inner_length
                inversions += inner_inversion
                passed.append((instance, index, inner_length))
                net = pins.get(f"{scan_out}[{index}]")
            if not net:
                problem = f"scan output of {stop} unconnected"
                break
        traced[(name, chain)] = (length, inversions % 2, problem, passed)
        return traced[(name, chain)]

    return trace


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="project models to leave alone")
    parser.add_argument("--stub", nargs="*", default=[], help="netlist holding a block to stub")
    parser.add_argument("--partitions", nargs="*", default=[], help="netlists of blocks simulated in place")
    parser.add_argument("--clocks", nargs="+", required=True, help="inputs driven by the shift clock")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan_shift_cells: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    for path in args.partitions:
        partition = read_netlist(path)
        if not partition:
            sys.exit(f"scan_shift_cells: no module in {path}")
        modules.update(partition)

    # Modules reached from the top
    used, pending = set(), [args.top]
    while pending:
        name = pending.pop()
        if name not in used:
            used.add(name)
            pending += [cell for cell, _, _ in modules[name]["instances"] if cell in modules]
    kit_files = sorted(glob.glob(os.path.join(args.kit, "*RVT*.v")))
    kit = read_models(kit_files)
    project = read_models(args.models)
    stubs = {}
    for path in args.stub:
        stubs.update(read_netlist(path))

    # Cell modules
    sections, missing = [], []
    cells = {cell for name in used for cell, _, _ in modules[name]["instances"]}
    for cell in sorted(cells - used):
        if cell in project:
            continue
        if cell in stubs:
            sections.append(stub(cell, stubs[cell]["ports"]))
            continue
        if PHYSICAL.match(cell):
            sections.append(f"module {cell};\nendmodule")
            continue
        match = CELL_NAME.match(cell)
        if not match:
            missing.append(cell)
        elif match.group(2) == "R" and cell in kit and not FLOP.match(cell):
            continue
        elif f"{match.group(1)}_ASAP7_75t_R" in kit:
            model = f"{match.group(1)}_ASAP7_75t_R"
            sections.append(wrapper(cell, model, kit[model]))
        else:
            missing.append(cell)
    if missing:
        sys.exit("scan_shift_cells: no model for " + " ".join(missing))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(sections) + "\n")

    # Kit copies
    compiled = []
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        copy = re.sub(r"(\bmodule\s+)((?:SDF|DFF)\w*_ASAP7_75t_R)\b", r"\g<1>\g<2>" + KIT_SUFFIX, text)
        copy = MODULE_TEXT.sub(drop_timing_gates, copy)
        if copy != text:
            path = os.path.join(args.out, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(copy)
        compiled.append(path)
    with open(os.path.join(args.out, "kit_files"), "w") as handle:
        handle.write("\n".join(compiled) + "\n")

    # Bench binding
    # Resets stay released and other inputs low, so shift relies on the
    # clock multiplexers and the gates' test enables alone.
    scan_in, scan_out = "scan_in", "scan_out"
    lines = [f"{args.top} dut ("]
    connections = []
    for direction, width, port in top["ports"]:
        if port == scan_in:
            connections.append(f".{port}(scan_in_bus)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bus)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in ("scan_mode", "scan_en") or port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        elif port in args.clocks:
            connections.append(f".{port}(shift_clock)")
        else:
            connections.append(f".{port}('0)")
    widths = {port: width for _, width, port in top["ports"]}
    bus_width = int(re.match(r"\[(\d+):", widths[scan_in]).group(1)) + 1
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as handle:
        handle.write(f"localparam int SCAN_BUS = {bus_width};\n")
        handle.write("wire [SCAN_BUS-1:0] scan_out_bus;\n")
        handle.write("logic [SCAN_BUS-1:0] scan_in_bus;\n")
        handle.write("\n" + lines[0] + "\n    " + ",\n    ".join(connections) + ");\n")

    # Expected chains
    trace = chain_tracer(modules, scan_in, scan_out)
    chains = [(chain, *trace(args.top, chain)) for chain in range(args.first, args.first + args.chains)]
    with open(os.path.join(args.out, "scan_expect.svh"), "w") as handle:
        handle.write("initial begin\n")
        for index, (chain, length, inversion, problem, _) in enumerate(chains):
            handle.write(f"    expect_length[{index}] = {length if not problem else -1};\n")
            handle.write(f"    expect_invert[{index}] = 1'b{inversion};\n")
        handle.write("end\n")
    longest = max([length for _, length, _, _, _ in chains] + [0])
    with open(os.path.join(args.out, "scan_limit"), "w") as handle:
        handle.write(f"{longest + 64}\n")
    for chain, length, inversion, problem, passed in chains:
        state = problem if problem else f"{length} flops, {'inverting' if inversion else 'non-inverting'}"
        for instance, index, inner_length in passed:
            state += f", {inner_length} in {instance} chain {index}"
        print(f"scan trace chain {chain}: {state}")

    # Partition chains
    # A partition with W chains carries top chains W*N to W*N+W-1, its own
    # chain k on top chain W*N+k, and a top chain passes one partition at most.
    instances = {instance: cell for cell, instance, _ in top["instances"]}
    owners, faults, misplaced = {}, [], set()
    for chain, _, _, problem, passed in chains:
        if problem:
            faults.append(f"chain {chain} not traced")
        if not passed:
            continue
        if len(passed) > 1:
            faults.append(f"chain {chain} passes {len(passed)} partition chains")
            continue
        instance, index, _ = passed[0]
        ports = {port: width for _, width, port in modules[instances[instance]]["ports"]}
        width = int(re.match(r"\[(\d+):", ports[scan_in]).group(1)) + 1
        if index != chain % width:
            faults.append(f"chain {chain} runs through {instance} chain {index}")
            misplaced.add(instance)
        owners.setdefault(instance, {})[chain] = width
    for instance in sorted(owners):
        carried = sorted(owners[instance])
        width = owners[instance][carried[0]]
        block = carried[0] // width
        if carried != list(range(block * width, block * width + width)):
            faults.append(f"{instance} carries chains {', '.join(map(str, carried))}")
        elif instance not in misplaced:
            print(f"scan trace {instance}: chains {carried[0]} to {carried[-1]}")

    # Flops left off the chains
    # Every flop is a scan flop, so one that no chain reaches is a stitching
    # fault even though every chain still shifts.
    def flop_count(name):
        return sum(flop_count(cell) if cell in modules else FLOP.match(cell) is not None
                   for cell, _, _ in modules[name]["instances"])
    total = flop_count(args.top)
    chained = sum(length for _, length, _, problem, _ in chains if not problem)
    if not faults and chained != total:
        faults.append(f"{chained} of {total} flops on the chains")
    for fault in faults:
        print(f"scan trace FAIL: {fault}")
    if not faults:
        print(f"scan trace PASS: {chained} of {total} flops on the chains")


if __name__ == "__main__":
    main()
