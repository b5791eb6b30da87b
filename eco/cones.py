#!/usr/bin/env python3
"""Fan-in cones of the changed and new registers in the patched netlist, as an ECO plan."""

import argparse
import json
import re
import sys
from collections import Counter

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


def base_name(name):
    return SUFFIX.sub("", name.lstrip("\\").strip())


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: cannot read '{statement[:80]}'")
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (is_macro(master) and pin in MACRO_OUTPUTS):
                if net in drivers:
                    sys.exit(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers


parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
parser.add_argument("--base", required=True, help="netlist of the release that the database holds")
parser.add_argument("--registers", required=True, help="registers whose next state the patch changes")
parser.add_argument("--out", required=True, help="the plan, as JSON")
parser.add_argument("--tcl", required=True, help="the plan, as Tcl lists for the ECO session")
parser.add_argument("--report", required=True)
args = parser.parse_args()

instances, drivers = read_netlist(args.synth)
base_instances, base_drivers = read_netlist(args.base)

registers = {base_name(name): name for name, (master, _) in instances.items() if is_register(master)}
base_registers = {base_name(name): name for name, (master, _) in base_instances.items() if is_register(master)}
new = sorted(set(registers) - set(base_registers))
gone = sorted(set(base_registers) - set(registers))
if gone:
    sys.exit(f"registers removed by the patch are not handled: {gone}")

patterns = []
with open(args.registers) as stream:
    for line in stream:
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]
changed = sorted(name for name in registers if any(p.match(name) for p in patterns))
for pattern in patterns:
    if not any(pattern.match(name) for name in registers):
        sys.exit(f"{args.registers}: {pattern.pattern} matches no register of {args.synth}")
overlap = set(changed) & set(new)
if overlap:
    sys.exit(f"{args.registers} lists new registers: {sorted(overlap)}")


# The clock gate of a register in one netlist, and the registers that it clocks
def gate_of(netlist, net_drivers, register):
    master, pins = netlist[register]
    driver = net_drivers.get(pins["CLK"])
    if driver and is_clock_gate(netlist[driver[0]][0]):
        return driver[0]
    return None


def gated_registers(netlist, gate):
    output = netlist[gate][1]["GCLK"]
    return sorted(base_name(name) for name, (master, pins) in netlist.items()
                  if is_register(master) and pins.get("CLK") == output)


def clock_group(netlist, register_name):
    clock = netlist[register_name][1]["CLK"]
    return clock, sorted(base_name(name) for name, (master, pins) in netlist.items()
                         if is_register(master) and pins.get("CLK") == clock)


# Registers that change clock group. A register that leaves or joins the clock gate of a changed
# register keeps its function only with that gate's new enable or a clock of its own, so it is
# taken as changed too, and its clock pin moves to the clock of a register that shares its new
# clock in the patched netlist.
touched = set(changed) | set(new)
roots = []
gate_pairs = {}
for register in sorted(touched):
    gate = gate_of(instances, drivers, registers[register])
    if gate is None or gate in gate_pairs:
        continue
    members = set(gated_registers(instances, gate))
    known = sorted(members - set(new))
    if not known:
        sys.exit(f"{register}: its clock gate {gate} is new, which is not handled")
    base_gates = {gate_of(base_instances, base_drivers, base_registers[m]) for m in known}
    if len(base_gates) != 1 or None in base_gates:
        sys.exit(f"{register}: the members of clock gate {gate} had the clocks {sorted(map(str, base_gates))}")
    base_gate = base_gates.pop()
    base_members = set(gated_registers(base_instances, base_gate))
    gate_pairs[gate] = base_gate
    for moved in sorted((base_members ^ (members - set(new))) - touched):
        print(f"cones: {moved} changes clock group with {register}, so its cone is taken too")
        changed.append(moved)
    if any(member in changed for member in known):
        roots.append({"kind": "ENA", "register": known[0], "net": instances[gate][1]["ENA"]})
changed = sorted(set(changed))
touched = set(changed) | set(new)

for register in new:
    roots.append({"kind": "D", "register": register, "net": instances[registers[register]][1]["D"]})
for register in changed:
    roots.append({"kind": "D", "register": register, "net": instances[registers[register]][1]["D"]})
    clock, group = clock_group(instances, registers[register])
    base_clock, base_group = clock_group(base_instances, base_registers[register])
    if sorted(set(group) - touched) != sorted(set(base_group) - touched):
        siblings = sorted(set(group) - touched)
        if not siblings:
            sys.exit(f"{register}: no unchanged register shares its clock {clock}")
        roots.append({"kind": "CLK", "register": register, "siblings": siblings})

# Walk back to registers, clock gates, macros and ports
cone = {}
boundary = {}
buffered = {}
synth_buffers = 0
pending = [root["net"] for root in roots if "net" in root]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        boundary[net] = {"kind": "port", "port": net}
        continue
    name, pin = driver
    master, pins = instances[name]
    if is_register(master):
        register = base_name(name)
        boundary[net] = {"kind": "new_register" if register in new else "register", "register": register, "pin": pin}
    elif is_clock_gate(master) or is_macro(master):
        sys.exit(f"cone reaches {master} {name}, which is not handled")
    elif master.startswith("BUF"):
        # Synthesis buffers are not copied: their loads take the buffer's input.
        buffered[net] = pins["A"]
        pending.append(pins["A"])
        synth_buffers += 1
    else:
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                pending.append(input_net)


def through_buffers(net):
    while net in buffered:
        net = buffered[net]
    return net


# Every net of the plan gets an index
nets = {}


def net_index(net):
    net = through_buffers(net)
    if net not in nets:
        nets[net] = len(nets)
    return nets[net]


cells = []
for number, (name, (master, pins)) in enumerate(sorted(cone.items())):
    cells.append({"name": f"eco_r24_{number}", "synth_name": name, "master": master,
                  "pins": {pin: net_index(net) for pin, net in sorted(pins.items())}})
cone_outputs = {net for master, pins in cone.values() for pin, net in pins.items() if pin in OUTPUT_PINS}
for root in roots:
    if "net" in root:
        root["net"] = net_index(root["net"])
new_registers = []
for register in new:
    name = registers[register]
    master, pins = instances[name]
    clock = pins["CLK"]
    siblings = sorted(base_name(other) for other, (m, p) in instances.items()
                      if is_register(m) and p.get("CLK") == clock and base_name(other) not in new)
    if not siblings:
        sys.exit(f"{register}: no register of the release shares its clock {clock}")
    new_registers.append({"name": name, "register": register, "master": master,
                          "output": pins.get("QN", pins.get("Q")), "output_pin": "QN" if "QN" in pins else "Q",
                          "clock_siblings": siblings})
for register in new_registers:
    boundary[register["output"]] = {"kind": "new_register", "register": register["register"], "pin": register["output_pin"]}
    register["output"] = net_index(register["output"])
net_list = []
for net, index in sorted(nets.items(), key=lambda item: item[1]):
    entry = {"index": index, "synth_net": net}
    entry.update(boundary.get(net, {"kind": "cone"}))
    if entry["kind"] == "cone" and net not in cone_outputs:
        sys.exit(f"net {net} has no driver in the plan")
    net_list.append(entry)

plan = {"changed": changed, "new": new, "roots": roots, "cells": cells, "new_registers": new_registers, "nets": net_list}
with open(args.out, "w") as stream:
    json.dump(plan, stream, indent=1)



def braced(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(braced(item) for item in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\"):
        sys.exit(f"cannot quote {text} for Tcl")
    return "{" + text + "}"


with open(args.tcl, "w") as stream:
    stream.write("# Written by eco/cones.py from the patched netlist\n")
    stream.write("set eco_cells {\n")
    for cell in cells:
        pins = [item for pin, index in cell["pins"].items() for item in (pin, index)]
        stream.write(f"  {braced([cell['name'], cell['master'], pins])}\n")
    stream.write("}\nset eco_nets {\n")
    for entry in net_list:
        stream.write(f"  {braced([entry['index'], entry['kind'], entry.get('register', ''), entry.get('pin', entry.get('port', ''))])}\n")
    stream.write("}\nset eco_roots {\n")
    for root in roots:
        stream.write(f"  {braced([root['kind'], root['register'], root.get('net', ''), root.get('siblings', [])])}\n")
    stream.write("}\nset eco_new_registers {\n")
    for register in new_registers:
        stream.write(f"  {braced([register['name'], register['register'], register['master'], register['output_pin'], register['output'], register['clock_siblings']])}\n")
    stream.write("}\n")

masters = Counter(cell["master"] for cell in cells)
with open(args.report, "w") as stream:
    stream.write(f"changed registers  {len(changed)}: {' '.join(changed)}\n")
    stream.write(f"new registers      {len(new)}: {' '.join(new)}\n")
    kinds = Counter(root["kind"] for root in roots)
    stream.write(f"cone roots         {len(roots)}: {kinds['D']} D, {kinds['ENA']} clock gate enables, {kinds['CLK']} clocks moved\n")
    stream.write(f"cone cells         {len(cells) + synth_buffers} in the patched synthesis ({synth_buffers} of them buffers), "
                 f"with the new registers {len(cells) + synth_buffers + len(new)}\n")
    stream.write(f"cells to add       {len(cells)} and {len(new)} registers (synthesis buffers are not copied)\n")
    stream.write(f"boundary nets      {len(boundary)}: {sum(1 for b in boundary.values() if b['kind'] == 'port')} ports\n")
    for master, count in sorted(masters.items()):
        stream.write(f"  {master:32s} {count}\n")
with open(args.report) as stream:
    print(stream.read(), end="")
