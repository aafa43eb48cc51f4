#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cone.py : fan-in cones of named registers, as Tcl
# ------------------------------------------------------------------------------
"""Write the combinational fan-in of each named register's D pin in a
synthesized netlist as Tcl lists for the ECO script.

usage: eco_cone.py NETLIST FROZEN LAYOUT REGISTERS LIBERTY... > cone.tcl

REGISTERS holds one register name a line (the RTL name without bit index).
The cone stops at register outputs, macro outputs, clock gate outputs and
input ports, and at every net whose logic the frozen netlist FROZEN has
built the same way: the same cell functions, pin for pin, down to the same
registers and ports, where the frozen layout (the DEF LAYOUT) still has its
driving cell with that function. Such a net is taken from the frozen layout
by the name and pin of its driver. Cells and nets of the cone get new names with the prefix eco_.
"""

import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body)
            outputs[cell.group(1)] = set(pins)
    return outputs


def parse(text, outputs):
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([\w\s,]+);", text, re.M):
        for name in match.group(2).split(","):
            inputs.add(name.strip())

    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = [(pin, clean(net)) for pin, net in PIN.findall(body)]
        cells[name] = (master, pins)
        if master not in outputs and not master.startswith("fakeram"):
            sys.exit(f"eco_cone: no Liberty cell {master}")
        for pin, net in pins:
            if pin in outputs.get(master, ()) or (master.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = (name, pin)

    return inputs, cells, driver


def clean(name):
    return name.strip().lstrip("\\").strip()


def boundary(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def function(master):
    return re.sub(r"(x\d+|xp\d+)f?$", "", master.split("_ASAP7")[0])


def signatures(cells, driver, inputs, outputs, table):
    """Number each driven net by its structure: its driver's function and
    the numbers of the driver's inputs, down to registers and ports. Equal
    numbers in two netlists that share the table mean equal logic."""
    memo = {}

    def number(key):
        return table.setdefault(key, len(table))

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in driver:
                kind = "port" if re.sub(r"\[\d+\]$", "", current) in inputs else "open"
                memo[current] = number((kind, current))
                stack.pop()
                continue
            name, pin = driver[current]
            master, pins = cells[name]
            if boundary(master):
                memo[current] = number(("register", base_name(name), pin))
                stack.pop()
                continue
            pending = [n for p, n in pins if p not in outputs[master] and n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = number((function(master), pin) + tuple(
                (p, memo[n]) for p, n in sorted(pins) if p not in outputs[master]))
            stack.pop()
        return memo[net]

    return signature


def base_name(instance):
    return instance.split("$")[0]


def main():
    netlist_path, frozen_path, layout_path, registers_path = sys.argv[1:5]
    outputs = liberty_outputs(sys.argv[5:])
    placed = {}
    with open(layout_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(\w+)", line)
            if match:
                placed[match.group(1).replace("\\", "")] = match.group(2)
            elif line.startswith("END COMPONENTS"):
                break
    with open(registers_path) as handle:
        registers = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    with open(netlist_path) as handle:
        text = handle.read()
    with open(frozen_path) as handle:
        frozen_inputs, frozen_cells, frozen_driver = parse(handle.read(), outputs)

    inputs, cells, driver = parse(text, outputs)

    # logic that the frozen netlist already has, by structure
    table = {}
    signature = signatures(cells, driver, inputs, outputs, table)
    frozen_signature = signatures(frozen_cells, frozen_driver, frozen_inputs, outputs, table)
    frozen_nets = {}
    for net, (name, _) in sorted(frozen_driver.items()):
        master = frozen_cells[name][0]
        if not boundary(master) and function(placed.get(name, "")) == function(master):
            frozen_nets.setdefault(frozen_signature(net), net)

    # cones
    targets = []
    for register in registers:
        found = sorted(name for name, (master, _) in cells.items()
                       if boundary(master) and re.fullmatch(re.escape(register) + r"(\[\d+\])?", base_name(name)))
        if not found:
            sys.exit(f"eco_cone: no register {register} in {netlist_path}")
        for name in found:
            d_net = dict(cells[name][1]).get("D")
            if d_net is None:
                sys.exit(f"eco_cone: {name} has no D pin")
            targets.append((base_name(name), d_net))

    cone, edge, seen = [], {}, set()
    stack = [net for _, net in targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            edge[net] = ("constant", net[-1])
            continue
        port = re.sub(r"\[\d+\]$", "", net)
        if net not in driver:
            if port in inputs:
                edge[net] = ("port", net)
                continue
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if boundary(master):
            edge[net] = ("pin", base_name(name), pin)
            continue
        same = frozen_nets.get(signature(net))
        if same is not None:
            frozen_name, frozen_pin = frozen_driver[same]
            edge[net] = ("cell", frozen_name, frozen_pin, function(frozen_cells[frozen_name][0]))
            continue
        cone.append(name)
        for input_pin, input_net in pins:
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # new names
    net_names = {}
    for net in sorted(seen):
        if net not in edge:
            net_names[net] = f"eco_net_{len(net_names)}"

    print("# generated by scripts/eco_cone.py from " + netlist_path.split("/")[-1])
    print("set eco_boundary {")
    for net in sorted(edge):
        print("  {" + " ".join(["{" + net + "}"] + list(edge[net][:1]) + ["{" + item + "}" for item in edge[net][1:]]) + "}")
    print("}")
    print("set eco_cells {")
    for index, name in enumerate(sorted(cone)):
        master, pins = cells[name]
        connections = []
        for pin, net in pins:
            connections.append(pin)
            connections.append("{" + (net_names.get(net) or net) + "}")
        print(f"  {{eco_cell_{index} {master} {{{' '.join(connections)}}}}}")
    print("}")
    print("set eco_registers {")
    for name, net in targets:
        print("  {{" + name + "} {" + (net_names.get(net) or net) + "}}")
    print("}")
    reused = sum(1 for kind in edge.values() if kind[0] == "cell")
    print(f"# {len(cone)} cells, {len(edge)} boundary nets ({reused} of frozen logic), {len(targets)} registers",
          file=sys.stderr)


if __name__ == "__main__":
    main()
