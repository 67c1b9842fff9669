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
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(\[[^\]]+\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()\s]*)\s*\)")

# Flops get this clock-to-output delay in ns, so that a flop whose clock
# passes more zero-delay buffers still samples its neighbour's old value.
FLOP_DELAY = 0.010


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
    lines.append(f"    {model} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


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
def trace_chains(module, scan_in, scan_out, first, count):
    loads = {}
    for cell, name, pins in module["instances"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin, pins))
    aliases = {}
    for left, right in module["assigns"]:
        aliases.setdefault(right, []).append(left)

    def next_stop(net, end):
        # Next SI pin or the port, through buffers and inverters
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
                for cell, name, pin, pins in loads.get(current, []):
                    if FLOP.match(cell) and pin == "SI":
                        found[("flop", name)] = inversions
                    elif ROUTE_CELL.match(cell) and pin == "A" and pins.get("Y") not in visited:
                        visited.add(pins.get("Y"))
                        following.append((pins.get("Y"), inversions + cell.startswith("INV")))
            frontier = following
        return [(kind, name, inversions) for (kind, name), inversions in found.items()]

    flops = {name: pins for cell, name, pins in module["instances"] if FLOP.match(cell)}
    results = []
    for chain in range(first, first + count):
        net, end = f"{scan_in}[{chain}]", f"{scan_out}[{chain}]"
        length, inversions, seen, problem = 0, 0, set(), ""
        while True:
            stops = next_stop(net, end)
            if len(stops) != 1:
                problem = f"{len(stops)} scan paths from net {net}"
                break
            kind, name, through = stops[0]
            inversions += through
            if kind == "port":
                break
            if name in seen:
                problem = f"loop at {name}"
                break
            seen.add(name)
            length += 1
            inversions += 1
            net = flops[name].get("QN") or flops[name].get("Q", "")
        results.append((chain, length, inversions % 2, problem))
    return results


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
    parser.add_argument("--clocks", nargs="+", required=True, help="inputs driven by the shift clock")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan_shift_cells: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    kit_files = sorted(glob.glob(os.path.join(args.kit, "*RVT*.v")))
    kit = read_models(kit_files)
    project = read_models(args.models)
    stubs = {}
    for path in args.stub:
        stubs.update(read_netlist(path))

    # Cell modules
    sections, missing = [], []
    for cell in sorted({cell for cell, _, _ in top["instances"]}):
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
        elif match.group(2) == "R" and cell in kit:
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
    with open(os.path.join(args.out, "kit_files"), "w") as handle:
        handle.write("\n".join(kit_files) + "\n")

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
    chains = trace_chains(top, scan_in, scan_out, args.first, args.chains)
    with open(os.path.join(args.out, "scan_expect.svh"), "w") as handle:
        handle.write("initial begin\n")
        for index, (chain, length, inversion, problem) in enumerate(chains):
            handle.write(f"    expect_length[{index}] = {length if not problem else -1};\n")
            handle.write(f"    expect_invert[{index}] = 1'b{inversion};\n")
        handle.write("end\n")
    longest = max([length for _, length, _, _ in chains] + [0])
    with open(os.path.join(args.out, "scan_limit"), "w") as handle:
        handle.write(f"{longest + 64}\n")
    for chain, length, inversion, problem in chains:
        state = problem if problem else f"{length} flops, {'inverting' if inversion else 'non-inverting'}"
        print(f"scan trace chain {chain}: {state}")


if __name__ == "__main__":
    main()
