#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py : trace the scan chains and judge a shift run
# ------------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys
from collections import defaultdict

CHAINS           = 16
CLK_CHAINS       = 15
WALK_BITS        = 32
ALTERNATE_MARGIN = 16
RANDOM_BITS      = 64
FLUSH_MARGIN     = 8

SUFFIX       = re.compile(r"_ASAP7_75t_(SL|L|R)$")
DECLARATION  = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN       = re.compile(r"^\s*assign\s+(\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s*(?:\[\d+\])?|[^;\s]+)", re.S)
INSTANCE     = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION   = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------


def base_cell(name):
    return SUFFIX.sub("", name)


# output pins of the kit's models, by cell name without the Vt
def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\s+([^;]*);", body):
                pins.update(p.strip() for p in declaration.group(1).split(",") if p.strip())
            outputs[base_cell(name)] = pins
    return outputs


def net_name(text):
    text = re.sub(r"\s+", "", text)
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, model_outputs):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        self.model_outputs = model_outputs
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("wire", "supply0", "supply1"):
                continue
            if keyword in ("module", "endmodule") or keyword.startswith("endmodule"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(statement)
            elif keyword == "assign":
                assign = ASSIGN.match(statement)
                self.join(net_name(assign.group(1)), net_name(assign.group(2)))
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise ValueError(f"cannot read: {statement[:80]}")
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3)) if net}
                self.instances[net_name(instance.group(2))] = (instance.group(1), pins)
        self.index()

    def declare(self, statement):
        match = DECLARATION.match(statement)
        direction, msb, lsb, rest = match.groups()
        names = []
        for name in (n.strip() for n in rest.split(",") if n.strip()):
            if msb is None:
                names.append(net_name(name))
            else:
                low, high = sorted((int(msb), int(lsb)))
                names += [f"{net_name(name)}[{bit}]" for bit in range(low, high + 1)]
        target = self.inputs if direction == "input" else self.outputs
        target.update(names)

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # keep the port name as the net's name
            if right in self.inputs or right in self.outputs:
                left, right = right, left
            self.alias[right] = left

    def index(self):
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.model_outputs.get(base_cell(cell), set())
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = defaultdict(list)
        for port in self.outputs:
            self.port_of[self.find(port)].append(port)
        for port in self.inputs:
            self.driver[self.find(port)] = (None, port)

    def kind(self, name):
        cell = base_cell(self.instances[name][0])
        if cell.startswith("SDF"):
            return "scan"
        if cell.startswith(("BUF", "HB")):
            return "buffer"
        if cell.startswith(("INV", "CKINV")):
            return "inverter"
        if cell.startswith("ICG"):
            return "gate"
        return "other"

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------


# scan inputs and ports reached from a net through buffers and inverters
def forward(netlist, net):
    hits = []
    seen = set()
    pending = [(net, 0, 0)]
    while pending:
        net, parity, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            hits.append(("port", port, parity, inverters))
        for name, pin in netlist.loads.get(net, []):
            kind = netlist.kind(name)
            if kind == "scan" and pin == "SI":
                hits.append(("flop", name, parity, inverters))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = netlist.pin(name, "Y")
                if output:
                    step = 1 if kind == "inverter" else 0
                    pending.append((output, parity ^ step, inverters + step))
    return hits


# the input port behind a net through buffers, inverters and clock gates
def backward(netlist, net, cache):
    path = []
    parity = 0
    result = None
    for _ in range(256):
        if net in cache:
            result = cache[net]
            break
        path.append((net, parity))
        if net not in netlist.driver:
            result = ("undriven", 0)
            break
        name, pin = netlist.driver[net]
        if name is None:
            result = (pin, 0)
            break
        kind = netlist.kind(name)
        if kind in ("buffer", "inverter"):
            net = netlist.pin(name, "A")
            parity ^= kind == "inverter"
        elif kind == "gate" and pin == "GCLK":
            net = netlist.pin(name, "CLK")
        else:
            result = (base_cell(netlist.instances[name][0]), 0)
            break
        if net is None:
            result = ("unconnected", 0)
            break
    if result is None:
        result = ("too deep", 0)
    for step, step_parity in path:
        cache[step] = (result[0], result[1] ^ parity ^ step_parity)
    return path and cache[path[0][0]] or result


def trace(netlist):
    chains = []
    problems = []
    owner = {}
    for chain in range(CHAINS):
        start = netlist.find(f"scan_in[{chain}]")
        members = []
        inverters = 0
        net = start
        end = None
        while True:
            hits = forward(netlist, net)
            flops = [hit for hit in hits if hit[0] == "flop"]
            ports = [hit for hit in hits if hit[0] == "port" and hit[1].startswith("scan_out")]
            where = f"chain {chain} after {len(members)} flops"
            if len(flops) + len(ports) > 1:
                names = ", ".join(hit[1] for hit in flops + ports)
                problems.append(f"{where}: branches to {names}")
                break
            if ports:
                inverters += ports[0][3]
                end = ports[0][1]
                if end != f"scan_out[{chain}]":
                    problems.append(f"{where}: reaches {end}")
                break
            if not flops:
                problems.append(f"{where}: stops at net {net}")
                break
            name = flops[0][1]
            if name in owner:
                problems.append(f"{where}: {name} is already on chain {owner[name]}")
                break
            owner[name] = chain
            inverters += flops[0][3]
            members.append(name)
            net = netlist.pin(name, "QN")
            if net is None:
                problems.append(f"{where}: {name} has no QN connection")
                break
        complete = end == f"scan_out[{chain}]"
        chains.append({
            "chain": chain,
            "members": members,
            "length": len(members),
            "inverters": inverters,
            "inverts": (len(members) + inverters) % 2 == 1,
            "complete": complete,
        })
    return chains, owner, problems


def audit(netlist, chains, owner):
    problems = []
    clock_cache = {}
    enable_cache = {}
    scan_flops = [name for name in netlist.instances if netlist.kind(name) == "scan"]
    domain = {}
    for name in scan_flops:
        net = netlist.pin(name, "CLK")
        domain[name] = backward(netlist, net, clock_cache)[0] if net else "unconnected"

    # every scan flop on exactly one chain
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")

    # chains by clock
    for entry in chains:
        wanted = "clk" if entry["chain"] < CLK_CHAINS else "pclk"
        strays = [name for name in entry["members"] if domain[name] != wanted]
        entry["clock"] = wanted
        if strays:
            problems.append(f"chain {entry['chain']}: {len(strays)} flops not on {wanted}, "
                            f"first {strays[0]} on {domain[strays[0]]}")

    # scan enable from the port, not inverted
    for name in scan_flops:
        net = netlist.pin(name, "SE")
        source = backward(netlist, net, enable_cache) if net else ("unconnected", 0)
        if source != ("scan_en", 0):
            problems.append(f"{name}: SE comes from {source[0]}{' inverted' if source[1] else ''}")
            break

    # balanced lengths on clk, every pclk flop on the last chain
    count = {"clk": 0, "pclk": 0}
    for name in scan_flops:
        if domain[name] in count:
            count[domain[name]] += 1
    shortest = count["clk"] // CLK_CHAINS
    longest = -(-count["clk"] // CLK_CHAINS)
    for entry in chains:
        if entry["chain"] < CLK_CHAINS:
            entry["expected"] = f"{shortest}" if shortest == longest else f"{shortest}-{longest}"
            if not shortest <= entry["length"] <= longest:
                problems.append(f"chain {entry['chain']}: length {entry['length']}, "
                                f"balanced is {entry['expected']}")
        else:
            entry["expected"] = f"{count['pclk']}"
            if entry["length"] != count["pclk"]:
                problems.append(f"chain {entry['chain']}: length {entry['length']}, "
                                f"{count['pclk']} flops on pclk")

    # no chain ends on a synchronizer's first stage
    for entry in chains:
        if not entry["members"]:
            continue
        last = entry["members"][-1]
        source_net = netlist.pin(last, "D")
        if source_net in netlist.driver and netlist.driver[source_net][0]:
            source = netlist.driver[source_net][0]
            for _ in range(4):
                if netlist.kind(source) in ("buffer", "inverter"):
                    upstream = netlist.pin(source, "A")
                    if upstream not in netlist.driver or not netlist.driver[upstream][0]:
                        break
                    source = netlist.driver[upstream][0]
                else:
                    break
            if source in domain and domain[source] != domain[last]:
                problems.append(f"chain {entry['chain']} ends on {last}, the first stage of a synchronizer")

    return problems, len(scan_flops), count


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------


def pattern(chain, length):
    bits = []
    for position in range(WALK_BITS):
        bits.append(1 if position == 4 + chain else 0)
    for position in range(length + ALTERNATE_MARGIN):
        bits.append((position + chain) & 1)
    draw = random.Random(1000 + chain)
    bits += [draw.randint(0, 1) for _ in range(RANDOM_BITS)]
    return bits


def stimulus(longest):
    patterns = [pattern(chain, longest) for chain in range(CHAINS)]
    cycles = len(patterns[0]) + longest + FLUSH_MARGIN
    rows = []
    for cycle in range(cycles):
        word = ""
        for chain in reversed(range(CHAINS)):
            bits = patterns[chain]
            word += str(bits[cycle]) if cycle < len(bits) else "0"
        rows.append(word)
    return patterns, rows


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def command_trace(arguments):
    netlist = Netlist(arguments.netlist, read_model_outputs(arguments.models))
    chains, owner, problems = trace(netlist)
    more, flop_count, count = audit(netlist, chains, owner)
    problems += more

    longest = max(entry["length"] for entry in chains)
    patterns, rows = stimulus(longest)
    with open(arguments.stimulus, "w") as out:
        out.write("\n".join(rows) + "\n")

    for entry in chains:
        entry["first"] = entry["members"][0] if entry["members"] else ""
        entry["last"] = entry["members"][-1] if entry["members"] else ""
        del entry["members"]
    record = {
        "netlist": arguments.netlist,
        "scan_flops": flop_count,
        "clk_flops": count["clk"],
        "pclk_flops": count["pclk"],
        "cycles": len(rows),
        "chains": chains,
        "problems": problems,
    }
    with open(arguments.record, "w") as out:
        json.dump(record, out, indent=1)

    print(f"{flop_count} scan flops, {count['clk']} on clk and {count['pclk']} on pclk, "
          f"{len(rows)} shift cycles")
    print(f"{'chain':>5}  {'clock':<5}  {'length':>6}  {'balanced':>9}  {'inverters':>9}  {'inverts':<7}  end")
    for entry in chains:
        end = "scan_out" if entry["complete"] else "broken"
        print(f"{entry['chain']:>5}  {entry['clock']:<5}  {entry['length']:>6}  {entry['expected']:>9}  "
              f"{entry['inverters']:>9}  {'yes' if entry['inverts'] else 'no':<7}  {end}")
    for problem in problems:
        print(f"TRACE FAIL: {problem}")
    return 1 if problems else 0


# the first pattern bit that the samples miss at this delay and parity
def fits(observed, expected, delay, inverts):
    for position, bit in enumerate(expected):
        sample = observed[delay + position] if delay + position < len(observed) else "x"
        if sample != str(bit ^ inverts):
            return position
    return None


def command_compare(arguments):
    record = json.load(open(arguments.record))
    samples = [line.strip() for line in open(arguments.samples) if line.strip()]
    failed = bool(record["problems"])
    if len(samples) != record["cycles"]:
        print(f"SCAN SHIFT FAIL: {len(samples)} samples for {record['cycles']} cycles")
        return 1
    longest = max(entry["length"] for entry in record["chains"])
    print(f"{'chain':>5}  {'clock':<5}  {'traced':>6}  {'measured':>8}  {'inverts':<7}  {'known from':>10}  result")
    for entry in record["chains"]:
        chain = entry["chain"]
        observed = [row[CHAINS - 1 - chain].lower() for row in samples]
        expected = pattern(chain, longest)

        # delay and parity that explain the samples, searched independently of the trace
        measured = "none"
        for delay in range(1, len(observed) - len(expected) + 1):
            found = [inverts for inverts in (0, 1) if fits(observed, expected, delay, inverts) is None]
            if found:
                measured = f"{delay}{'~' if found[0] else ''}"
                break
        known = next((cycle for cycle, sample in enumerate(observed) if sample in "01"), None)

        mismatch = fits(observed, expected, entry["length"], int(entry["inverts"]))
        if not entry["complete"]:
            result = f"FAIL, broken in the netlist, shift delay {measured}"
        elif mismatch is not None:
            cycle = entry["length"] + mismatch
            got = observed[cycle] if cycle < len(observed) else "none"
            result = f"FAIL, pattern bit {mismatch} wrong at cycle {cycle} ({got})"
        else:
            result = "pass"
        failed |= result != "pass"
        print(f"{chain:>5}  {entry['clock']:<5}  {entry['length']:>6}  {measured:>8}  "
              f"{'yes' if entry['inverts'] else 'no':<7}  {str(known):>10}  {result}")
    print("measured: delay in cycles that fits every pattern bit, ~ where the chain inverts")
    for problem in record["problems"]:
        print(f"TRACE FAIL: {problem}")
    if failed:
        print("SCAN SHIFT FAIL")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(e['length'] for e in record['chains'])} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--models", nargs="+", required=True)
    tracing.add_argument("--record", required=True)
    tracing.add_argument("--stimulus", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("record")
    comparing.add_argument("samples")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
