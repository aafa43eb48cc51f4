# ------------------------------------------------------------------------------
# cells_by_unit.py : placed cells and registers by unit
# ------------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import read_layout

# ------------------------------------------------------------------------------
# Units and kinds
# ------------------------------------------------------------------------------

# instance paths of the units in the RTL
UNITS = [
    ("dec_llr_map", r"u_decoder\.u_llr_map\."),
    ("dec_posterior", r"u_decoder\.u_posterior\."),
    ("dec_shifter", r"u_decoder\.u_shifter\."),
    ("dec_lane", r"u_decoder\.g_lane\[\d+\]\.u_lane\."),
    ("dec_v2c_buffer", r"u_decoder\.u_v2c_buffer\."),
    ("dec_check_state", r"u_decoder\.u_check_state\."),
    ("dec_sequencer", r"u_decoder\.u_sequencer\."),
    ("dec_output", r"u_decoder\.u_output\."),
    ("enc_accumulate", r"u_encoder\.u_accumulate\."),
    ("enc_multiply", r"u_encoder\.u_multiply\."),
    ("enc_output", r"u_encoder\.u_output\."),
    ("cfg_apb", r"u_cfg\."),
    ("ldpc_reset_sync", r"u_(core|apb)_reset\."),
    ("wrappers", r"u_(decoder|encoder)\.(g_\w+\[\d+\]\.)?u_\w+_gate\."),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, (_, pattern) in enumerate(UNITS)]
WRAPPERS = UNIT_NAMES.index("wrappers")

# Synthesis names its gates _N_, a split tie keeps that name with a suffix,
# and the timing repair names the gates it restructures remapN or cloneN.
ANONYMOUS = re.compile(r"(_\d+_(_\d+)?|(remap|clone)\d+)$")

# cells that the layout adds, by the name that the flow gives them
KINDS = [
    ("clock tree buffers", re.compile(r"(clkbuf|clkload|delaybuf|cts)")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|gain)\d+$")),
]
KIND_NAMES = [name for name, _ in KINDS] + ["tie cells"]
TAPS = "well taps and end caps"

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")

def_file = os.environ["CELLS_DEF"]
design, block = read_layout(os.environ["PLATFORM_DIR"], def_file)
dbu = block.getDefUnits()

# ------------------------------------------------------------------------------
# Classify by name and master
# ------------------------------------------------------------------------------

# Each instance gets a unit (index), a kind (name) or stays open for its wiring.
unit_of = {}
kind_of = {}
open_cells = []
excluded = 0
unknown = []
macros = {}
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName().replace("\\", "")
    key = inst.getId()
    cells[key] = inst
    if re.match(r"(FILLER|DECAP)", master_name):
        excluded += 1
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master_name.startswith("TAPCELL"):
        kind_of[key] = TAPS
        continue
    if master_name.startswith("TIE"):
        kind_of[key] = "tie cells"
        continue
    kind = next((kind for kind, pattern in KINDS if pattern.match(name)), None)
    if kind:
        kind_of[key] = kind
        continue
    unit = next((index for index, pattern in UNIT_PATTERNS if pattern.match(name)), None)
    if unit is not None:
        unit_of[key] = unit
        if master.isBlock():
            macros[unit] = macros.get(unit, 0) + 1
        continue
    if ANONYMOUS.match(name) and not master.isBlock():
        open_cells.append(key)
        continue
    unknown.append(f"{name} ({master_name})")

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# Loads and drivers of every cell through its signal pins, with the ports as -1.
loads = {}
drivers = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    sources = []
    sinks = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        direction = iterm.getIoType()
        if direction == "OUTPUT":
            sources.append(iterm.getInst().getId())
        elif direction == "INPUT":
            sinks.append(iterm.getInst().getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            sources.append(-1)
        else:
            sinks.append(-1)
    for source in sources:
        if source >= 0:
            loads.setdefault(source, []).extend(sinks)
    for sink in sinks:
        if sink >= 0:
            drivers.setdefault(sink, []).extend(sources)

# ------------------------------------------------------------------------------
# Units of open cells
# ------------------------------------------------------------------------------

# A synthesized gate lost its hierarchy in the flat netlist, so its unit is
# read from its wiring. An inverter on a flop's only output goes with the flop.
# Another gate goes with the unit that it feeds, through other gates and
# buffers, or where it feeds several, with the one unit that drives it, and
# otherwise with the unit that most of its loads feed.
sys.setrecursionlimit(200000)
buffers = {key for key, kind in kind_of.items() if kind != TAPS}
transparent = set(open_cells) | buffers


def flop_before(key):
    if not cells[key].getMaster().getName().startswith("INV"):
        return None
    source = key
    while True:
        inputs = drivers.get(source, ())
        if len(inputs) != 1 or inputs[0] < 0:
            return None
        source = inputs[0]
        if source not in buffers:
            break
    if source in unit_of and FLOP.match(cells[source].getMaster().getName()):
        return source
    return None


def cone(key, edges, memo, busy):
    if key in memo:
        return memo[key]
    if key in busy:
        return 0
    busy.add(key)
    mask = 0
    for other in edges.get(key, ()):
        if other in transparent:
            mask |= cone(other, edges, memo, busy)
        elif other in unit_of:
            mask |= 1 << unit_of[other]
    busy.discard(key)
    memo[key] = mask
    return mask


def units_in(mask):
    return [index for index in range(len(UNITS)) if mask >> index & 1]


def most(key, edges, memo):
    votes = [0] * len(UNITS)
    for other in edges.get(key, ()):
        units = units_in(memo.get(other, 0)) if other in transparent else [unit_of.get(other)]
        for index in units:
            if index is not None:
                votes[index] += 1
    return max(range(len(UNITS)), key=lambda index: (votes[index], -index))


fed = {}
feeding = {}
rules = {"inverter on a flop": 0, "feeds one unit": 0, "driven by one unit": 0, "most loads": 0, "ports only": 0}


def resolve(key):
    forward = units_in(cone(key, loads, fed, set()))
    backward = units_in(cone(key, drivers, feeding, set()))
    if len(forward) == 1:
        rules["feeds one unit"] += 1
        return forward[0]
    common = [index for index in backward if index in forward]
    for choice in (common, backward):
        if len(choice) == 1:
            rules["driven by one unit"] += 1
            return choice[0]
    if forward:
        rules["most loads"] += 1
        return most(key, loads, fed)
    if backward:
        rules["most loads"] += 1
        return most(key, drivers, feeding)
    rules["ports only"] += 1
    return WRAPPERS


inverters = set()
outputs = {}
for key in open_cells:
    flop = flop_before(key)
    if flop is None:
        unit_of[key] = resolve(key)
        continue
    unit_of[key] = unit_of[flop]
    rules["inverter on a flop"] += 1
    inverters.add(key)
    outputs.setdefault(flop, {flop}).add(key)
logic_rules = dict(rules)
buffer_unit = {key: resolve(key) for key in buffers}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# A boundary gate takes no signal from a register of its own unit, so it stands
# between two units and may belong to the other one.
rows = {index: {"cells": 0, "registers": 0, "inverters": 0, "boundary": 0, "area": 0.0, "buffers": 0}
        for index in range(len(UNITS))}
crossings = {}
for key, unit in unit_of.items():
    inst = cells[key]
    if inst.getMaster().isBlock():
        continue
    row = rows[unit]
    row["cells"] += 1
    row["area"] += area(inst)
    if FLOP.match(inst.getMaster().getName()):
        row["registers"] += 1
    elif key in inverters:
        row["inverters"] += 1
    elif key in transparent and not feeding[key] >> unit & 1:
        row["boundary"] += 1
        crossing = "+".join(UNIT_NAMES[index] for index in units_in(feeding[key])) or "ports"
        crossing += f" to {UNIT_NAMES[unit]}"
        crossings[crossing] = crossings.get(crossing, 0) + 1
for key, unit in buffer_unit.items():
    rows[unit]["buffers"] += 1

# a register whose D gate also takes its own output holds its value through it
held = [0] * len(UNITS)
for key, unit in unit_of.items():
    if not FLOP.match(cells[key].getMaster().getName()):
        continue
    own = outputs.get(key, {key})
    gates = [source for source in drivers.get(key, ()) if source in transparent and source not in own]
    if any(own & set(drivers.get(gate, ())) for gate in gates):
        held[unit] += 1

added = {kind: {"cells": 0, "area": 0.0} for kind in KIND_NAMES + [TAPS]}
for key, kind in kind_of.items():
    added[kind]["cells"] += 1
    added[kind]["area"] += area(cells[key])

logic = sum(row["cells"] for row in rows.values())
placed = logic + sum(added[kind]["cells"] for kind in KIND_NAMES)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

columns = ("Unit or kind", "Cells", "Registers", "QN inverters", "Boundary", "Area um2", "Share", "Added buffers")


def figures(label, row, detail=True):
    extra = [f"{row[field]:,}" for field in ("registers", "inverters", "boundary")] if detail else ["", "", ""]
    share = f"{100 * row['cells'] / placed:.1f}%" if label != TAPS else ""
    buffers = f"{row['buffers']:,}" if "buffers" in row else ""
    return (label, f"{row['cells']:,}", *extra, f"{row['area']:,.0f}", share, buffers)


def total(group):
    return {field: sum(row[field] for row in group) for field in ("cells", "registers", "inverters", "boundary", "area")}


lines = [figures(f"``{name}``" if name != "wrappers" else "wrappers and top", rows[index])
         for index, name in enumerate(UNIT_NAMES)]
lines.append(None)
lines.append(figures("units together", total(rows.values())))
lines.extend(figures(kind, added[kind], False) for kind in KIND_NAMES)
lines.append(None)
everything = total(list(rows.values()) + [dict(added[kind], registers=0, inverters=0, boundary=0) for kind in KIND_NAMES])
lines.append(figures("placed cells", everything, False))
lines.append(figures(TAPS, added[TAPS], False))

widths = [max(len(columns[i]), *(len(line[i]) for line in lines if line)) for i in range(len(columns))]


def table_line(values):
    return "  ".join([values[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(values[1:], widths[1:])]).rstrip()


border = "  ".join("=" * width for width in widths)
text = [f".. Generated by scripts/cells_by_unit.py from {os.path.basename(def_file)}; do not edit.", "",
        border, table_line(columns), border]
text.extend(table_line(line) if line else border.replace("=", "-") for line in lines)
text.append(border)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

print("\n".join(text[2:]))
print("gates placed in a unit by their cones: " + ", ".join(f"{count} {rule}" for rule, count in logic_rules.items()))
print("boundary gates, by the units that drive them:")
for crossing, count in sorted(crossings.items(), key=lambda item: -item[1])[:12]:
    print(f"  {count:6d}  {crossing}")
print(f"registers held through their D gate: {sum(held)}, " + ", ".join(f"{count} {UNIT_NAMES[index]}" for index, count in enumerate(held) if count))
print("macros: " + ", ".join(f"{count} {UNIT_NAMES[unit]}" for unit, count in sorted(macros.items())))
print(f"fill and decap cells left out: {excluded}")

failures = []
if unknown:
    failures.append(f"{len(unknown)} instances in no unit and of no kind, such as " + ", ".join(unknown[:5]))
for index, name in enumerate(UNIT_NAMES):
    if rows[index]["cells"] == 0:
        failures.append(f"no cells in {name}")
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)

with open(os.environ["CELLS_TABLE"], "w") as out:
    out.write("\n".join(text) + "\n")
print(f"cells_by_unit: {placed} placed cells in {len(UNITS)} units, table in {os.environ['CELLS_TABLE']}")
