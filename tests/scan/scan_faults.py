#!/usr/bin/env python3
# ==========================================================================
# scan_faults.py  scan faults put into a netlist copy
# ==========================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift_cells import INSTANCE, ROUTE_CELL, FLOP, net_name, read_netlist  # noqa: E402

NET_TEXT = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|[^()\s{}]*)"
USAGE = """usage: scan_faults.py chain   NETLIST CHAIN
       scan_faults.py swap    NETLIST OUT INSTANCE/PIN INSTANCE/PIN
       scan_faults.py open    NETLIST OUT INSTANCE/PIN
       scan_faults.py tie     NETLIST OUT INSTANCE/PIN VALUE
       scan_faults.py lockup  NETLIST OUT INSTANCE"""


def pin_pattern(pin):
    return r"\." + re.escape(pin) + r"\s*\(\s*" + NET_TEXT + r"\s*\)"


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(?:\[\d+\])?", net) else f"\\{net} "


# --------------------------------------------------------------------------
# Statements
# --------------------------------------------------------------------------
def statements(path):
    with open(path) as handle:
        parts = handle.read().split(";")
    index = {}
    for number, part in enumerate(parts):
        found = INSTANCE.match(part)
        if found:
            index[net_name(found.group(2))] = number
    return parts, index


def pin_net(part, pin):
    # Net on a pin, a bus bit as PIN[K] in a concatenation included
    bus = re.match(r"(\w+)\[(\d+)\]$", pin)
    found = re.search(pin_pattern(pin), part)
    if found or not bus:
        return found.group(1).strip() if found else None
    concatenation = re.search(rf"\.{bus.group(1)}\s*\(\s*\{{([^{{}}]*)\}}\s*\)", part)
    if not concatenation:
        return None
    bits = [bit.strip() for bit in concatenation.group(1).split(",")]
    return bits[len(bits) - 1 - int(bus.group(2))]


def set_pin(part, pin, net):
    bus = re.match(r"(\w+)\[(\d+)\]$", pin)
    pattern = pin_pattern(pin)
    if re.search(pattern, part):
        return re.sub(pattern, lambda _: f".{pin}({net})", part, count=1)
    if not bus:
        sys.exit(f"scan_faults: no pin {pin}")
    concatenation = re.search(rf"(\.{bus.group(1)}\s*\(\s*\{{)([^{{}}]*)(\}}\s*\))", part)
    if not concatenation:
        sys.exit(f"scan_faults: no pin {pin}")
    bits = [bit.strip() for bit in concatenation.group(2).split(",")]
    bits[len(bits) - 1 - int(bus.group(2))] = net
    return part[:concatenation.start(2)] + ", ".join(bits) + part[concatenation.end(2):]


def locate(parts, index, target):
    instance, pin = target.rsplit("/", 1)
    if instance not in index:
        sys.exit(f"scan_faults: no instance {instance}")
    number = index[instance]
    net = pin_net(parts[number], pin)
    if net is None:
        sys.exit(f"scan_faults: {target} is not connected")
    return number, pin, net


def write(parts, path, note):
    with open(path, "w") as handle:
        handle.write(";".join(parts))
    print(f"scan_faults: {note}, written to {path}")


# --------------------------------------------------------------------------
# Chain listing
# --------------------------------------------------------------------------
def chain(path, number):
    modules = read_netlist(path)
    module = next(iter(modules.values()))
    loads = {}
    for cell, instance, pins in module["instances"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, instance, pin, pins))
    for left, right in module["assigns"]:
        loads.setdefault(right, []).append(("assign", left, "A", {"Y": left}))
    frontier, position, seen = [f"scan_in[{number}]"], 0, set()
    while frontier:
        following = []
        for net in frontier:
            for cell, instance, pin, pins in loads.get(net, []):
                if FLOP.match(cell) and pin == "SI" and instance not in seen:
                    seen.add(instance)
                    print(f"{position:5d}  {instance}")
                    position += 1
                    following = [pins.get("QN") or pins.get("Q")]
                    break
                if (ROUTE_CELL.match(cell) or cell == "assign") and pin == "A":
                    following.append(pins.get("Y"))
            else:
                continue
            break
        frontier = following


# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------
def main():
    counts = {"chain": 4, "swap": 6, "open": 5, "tie": 6, "lockup": 5}
    if len(sys.argv) < 2 or counts.get(sys.argv[1]) != len(sys.argv):
        sys.exit(USAGE)
    action, netlist = sys.argv[1], sys.argv[2]
    if action == "chain":
        chain(netlist, int(sys.argv[3]))
        return
    out = sys.argv[3]
    parts, index = statements(netlist)

    if action == "swap":
        first, second = (locate(parts, index, target) for target in sys.argv[4:6])
        parts[first[0]] = set_pin(parts[first[0]], first[1], escaped(net_name(second[2])))
        parts[second[0]] = set_pin(parts[second[0]], second[1], escaped(net_name(first[2])))
        write(parts, out, f"{sys.argv[4]} and {sys.argv[5]} swapped")

    elif action == "open":
        number, pin, net = locate(parts, index, sys.argv[4])
        parts[number] = "\n wire scan_fault_open;" + set_pin(parts[number], pin, "scan_fault_open")
        write(parts, out, f"{sys.argv[4]} left open, was {net_name(net)}")

    elif action == "tie":
        number, pin, net = locate(parts, index, sys.argv[4])
        parts[number] = set_pin(parts[number], pin, f"1'b{sys.argv[5]}")
        write(parts, out, f"{sys.argv[4]} tied to {sys.argv[5]}, was {net_name(net)}")

    # The latch is clocked like the flop, so shift keeps its length.
    elif action == "lockup":
        instance = sys.argv[4]
        number, _, scan_net = locate(parts, index, f"{instance}/SI")
        clock = locate(parts, index, f"{instance}/CLK")[2]
        latch_net = f"{instance}_lockup_q"
        parts[number] = set_pin(parts[number], "SI", escaped(latch_net))
        parts[number] = (f"\n wire {escaped(latch_net)};\n DLLx1_ASAP7_75t_R {escaped(instance + '_lockup')}"
                         f" (.CLK({escaped(net_name(clock))}), .D({escaped(net_name(scan_net))}), .Q({escaped(latch_net)}))" + ";" + parts[number])
        write(parts, out, f"lockup latch put in front of {instance}")


if __name__ == "__main__":
    main()
