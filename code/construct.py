#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# construct.py    QC-LDPC code construction and decoder tables
# ----------------------------------------------------------------------------

import argparse
import filecmp
import json
import multiprocessing
import os
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import schedule  # noqa: E402

# ----------------------------------------------------------------------------
# Code parameters
# ----------------------------------------------------------------------------

SEED         = 1
CIRCULANT    = 128
DATA_COLUMNS = 64
STATE_WORDS  = 7
RATE_LAYERS  = {0: 6, 1: 8, 2: 10}
GEN_BASE     = {0: 0, 1: 36, 2: 100}
GEN_WORDS    = 256

# parent rows: 0 and 3 are light, the rest heavy and split in halves
LIGHT = (0, 3)
HEAVY = (1, 2, 4, 5)

# block-rows of each rate as (parent row, half); half None keeps the row whole
BLOCK_ROWS = {
    0: [(0, None), (1, None), (2, None), (3, None), (4, None), (5, None)],
    1: [(0, None), (1, 0), (1, 1), (2, 0), (2, 1), (3, None), (4, None), (5, None)],
    2: [(0, None), (1, 0), (1, 1), (2, 0), (2, 1), (3, None), (4, 0), (4, 1), (5, 0), (5, 1)],
}

# cost weights of the shift search
WEIGHT_4CYCLE = 1000.0
WEIGHT_6CYCLE = {0: 1.0, 1: 2.0, 2: 4.0}
SHIFT_SWEEPS  = 12

# The layers of M = 6 and M = 8 are decoded in this order of the rows above. It
# was chosen against the beat model when the parity columns had weight 3, and it
# is kept because the parity search and the test cases depend on it.
LAYER_PERMUTATION = {0: [0, 4, 2, 1, 5, 3], 1: [0, 5, 2, 4, 3, 1, 7, 6]}

# local-search steps of the edge order and bank layout, per rate
ORDER_STEPS   = 3000

# restarts and swap steps of the parity pattern search
PATTERN_STARTS = 20
PATTERN_STEPS  = 4000
WEIGHT_RANK    = 100


# ----------------------------------------------------------------------------
# Parent structure
# ----------------------------------------------------------------------------

def parent_rows(rng):
    # Every data column misses two parent rows. 14 miss both light rows, 48 miss
    # one light and one heavy row, and 2 miss a pair of heavy rows, which gives
    # light rows 26 edges and heavy rows 51.
    kinds = [tuple(HEAVY)] * 14
    for light in LIGHT:
        other = LIGHT[1] if light == LIGHT[0] else LIGHT[0]
        for missing in HEAVY:
            rows = sorted([other] + [h for h in HEAVY if h != missing])
            kinds += [tuple(rows)] * 6
    kinds.append((0, 3, 4, 5))
    kinds.append((0, 1, 2, 3))
    order = rng.permutation(len(kinds))
    return [kinds[i] for i in order]


def layer_sets(columns, halves, rate):
    sets = []
    for parent, half in BLOCK_ROWS[rate]:
        members = set()
        for column, rows in enumerate(columns):
            if parent in rows and (half is None or halves[parent][column] == half):
                members.add(column)
        sets.append(members)
    return sets


def split_cost(columns, halves):
    cost = 0
    for rate in (1, 2):
        sets = layer_sets(columns, halves, rate)
        count = len(sets)
        for layer in range(count):
            previous = sets[layer - 1]
            following = sets[(layer + 1) % count]
            cost += len(sets[layer] & following)
            cost += 3 * len(sets[layer] & previous & following)
    return cost


def choose_halves(columns, rng):
    halves = {}
    for parent in HEAVY:
        members = [c for c, rows in enumerate(columns) if parent in rows]
        picks = rng.permutation(len(members))
        halves[parent] = {}
        for rank, index in enumerate(picks):
            halves[parent][members[index]] = 0 if rank < (len(members) + 1) // 2 else 1

    # swap search, sizes fixed
    cost = split_cost(columns, halves)
    for _ in range(3000):
        parent = HEAVY[rng.integers(len(HEAVY))]
        side = halves[parent]
        first = [c for c in side if side[c] == 0]
        second = [c for c in side if side[c] == 1]
        a = first[rng.integers(len(first))]
        b = second[rng.integers(len(second))]
        side[a], side[b] = 1, 0
        trial = split_cost(columns, halves)
        if trial <= cost:
            cost = trial
        else:
            side[a], side[b] = 0, 1
    return halves


# ----------------------------------------------------------------------------
# Parity part patterns
# ----------------------------------------------------------------------------

def gf2_rank(matrix):
    work = np.array(matrix, dtype=np.uint8) % 2
    rows, cols = work.shape
    rank = 0
    for col in range(cols):
        pivots = np.nonzero(work[rank:, col])[0]
        if len(pivots) == 0:
            continue
        pivot = rank + pivots[0]
        work[[rank, pivot]] = work[[pivot, rank]]
        hits = np.nonzero(work[:, col])[0]
        hits = hits[hits != rank]
        work[hits] ^= work[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def decoding_neighbours(pattern, order):
    # columns shared by layers that follow each other in decoding order
    rows = pattern[order]
    return int(np.sum(rows & np.roll(rows, -1, axis=0)))


def pattern_cost(pattern, order):
    # Taking one entry out of a weight-4 pattern of rank M - 1 always leaves it
    # nonsingular, because the all-ones vector then spans both of its kernels.
    deficiency = pattern.shape[0] - 1 - gf2_rank(pattern)
    return WEIGHT_RANK * deficiency + decoding_neighbours(pattern, order)


def parity_pattern(rate, data_degrees, rng):
    # Column weight 4 everywhere leaves the pattern singular, because its rows
    # add up to zero, so one entry is taken out of a row-and-column weight-4
    # pattern. The entry comes from a layer of the largest data degree, which
    # evens out the layer degrees. Degree-preserving swaps keep a column out of
    # two neighbouring layers where they can, to avoid column stalls.
    layers = RATE_LAYERS[rate]
    order = LAYER_PERMUTATION.get(rate, list(range(layers)))
    widest = [r for r in range(layers) if data_degrees[r] == max(data_degrees)]
    best = None
    for _ in range(PATTERN_STARTS):
        pattern = np.zeros((layers, layers), dtype=np.uint8)
        for offset in range(4):
            pattern[np.arange(layers), (np.arange(layers) + offset) % layers] = 1
        pattern = pattern[rng.permutation(layers)][:, rng.permutation(layers)]

        # swap search on the weight-4 pattern
        cost = pattern_cost(pattern, order)
        for _ in range(PATTERN_STEPS):
            a, b = rng.choice(layers, size=2, replace=False)
            c, d = rng.choice(layers, size=2, replace=False)
            if not (pattern[a, c] and pattern[b, d]) or pattern[a, d] or pattern[b, c]:
                continue
            pattern[[a, b, a, b], [c, d, d, c]] = [0, 0, 1, 1]
            trial = pattern_cost(pattern, order)
            if trial <= cost:
                cost = trial
            else:
                pattern[[a, b, a, b], [c, d, d, c]] = [1, 1, 0, 0]

        # weight-3 column
        for row in widest:
            for column in np.nonzero(pattern[row])[0]:
                trial = pattern.copy()
                trial[row, column] = 0
                if gf2_rank(trial) < layers:
                    continue
                key = decoding_neighbours(trial, order)
                if best is None or key < best[0]:
                    best = (key, trial)
    if best is None:
        raise SystemExit("no nonsingular parity pattern at rate %d" % rate)
    return best[1]


# ----------------------------------------------------------------------------
# Shift search
# ----------------------------------------------------------------------------

def pair_histograms(shifts, skip=None):
    # histogram of shift differences of every row pair over shared columns
    layers = shifts.shape[0]
    present = shifts >= 0
    if skip is not None:
        present = present.copy()
        present[:, skip] = False
    table = np.zeros((layers, layers, CIRCULANT))
    for a in range(layers):
        common = present[a][None, :] & present
        common[a] = False
        rows, cols = np.nonzero(common)
        delta = (shifts[a, cols] - shifts[rows, cols]) % CIRCULANT
        table[a] = np.bincount(rows * CIRCULANT + delta,
                               minlength=layers * CIRCULANT).reshape(layers, CIRCULANT)
    return table


def cycle_counts(shifts):
    # base-matrix 4-cycles and 6-cycles whose shift sums vanish
    table = pair_histograms(shifts)
    layers = shifts.shape[0]
    present = shifts >= 0
    four = int(np.sum(table * (table - 1) / 2) / 2)
    spectrum = np.fft.fft(table, axis=2)
    six = 0.0
    for a in range(layers):
        for b in range(a + 1, layers):
            for c in range(b + 1, layers):
                total = np.sum(spectrum[a, b] * spectrum[b, c] * spectrum[c, a]).real
                triple = int(np.sum(present[a] & present[b] & present[c]))
                six += round(total / CIRCULANT) - triple
    return four, int(six)


def edge_costs(shifts, a, j):
    # 4-cycle and 6-cycle counts through edge (a, j) for every candidate shift
    table = pair_histograms(shifts, skip=j)
    spectrum = np.fft.fft(table, axis=2)
    others = [b for b in range(shifts.shape[0]) if b != a and shifts[b, j] >= 0]
    candidates = np.arange(CIRCULANT)
    four = np.zeros(CIRCULANT)
    six = np.zeros(CIRCULANT)
    for b in others:
        four += np.roll(table[a, b], shifts[b, j])
        paths = np.fft.ifft(np.sum(spectrum[b] * spectrum[:, a], axis=0)).real
        six += paths[(shifts[b, j] - candidates) % CIRCULANT]
    return four, np.rint(six)


def search_shifts(columns, halves, patterns, rng):
    # edges: data (parent row, column) shared by all rates, parity per rate
    data_shift = {(p, j): int(rng.integers(CIRCULANT))
                  for j, rows in enumerate(columns) for p in rows}
    parity_shift = {}
    for rate, pattern in patterns.items():
        for layer, column in zip(*np.nonzero(pattern)):
            parity_shift[(rate, int(layer), int(column))] = int(rng.integers(CIRCULANT))

    def layer_of(rate, parent, column):
        for index, (row, half) in enumerate(BLOCK_ROWS[rate]):
            if row == parent and (half is None or halves[parent][column] == half):
                return index
        raise ValueError

    def matrices():
        result = {}
        for rate, layers in RATE_LAYERS.items():
            shifts = -np.ones((layers, DATA_COLUMNS + layers), dtype=np.int64)
            for (parent, column), value in data_shift.items():
                shifts[layer_of(rate, parent, column), column] = value
            for (r, layer, column), value in parity_shift.items():
                if r == rate:
                    shifts[layer, DATA_COLUMNS + column] = value
            result[rate] = shifts
        return result

    edges = [("data", key) for key in data_shift] + [("parity", key) for key in parity_shift]
    shifts = matrices()
    for sweep in range(SHIFT_SWEEPS):
        changed = 0
        for index in rng.permutation(len(edges)):
            kind, key = edges[index]
            if kind == "data":
                parent, column = key
                places = [(rate, layer_of(rate, parent, column), column) for rate in RATE_LAYERS]
                current = data_shift[key]
            else:
                rate, layer, column = key
                places = [(rate, layer, DATA_COLUMNS + column)]
                current = parity_shift[key]
            cost = np.zeros(CIRCULANT)
            for rate, layer, column in places:
                four, six = edge_costs(shifts[rate], layer, column)
                cost += WEIGHT_4CYCLE * four + WEIGHT_6CYCLE[rate] * six
            best = np.flatnonzero(cost == cost.min())
            if current in best:
                continue
            value = int(best[rng.integers(len(best))])
            changed += 1
            for rate, layer, column in places:
                shifts[rate][layer, column] = value
            if kind == "data":
                data_shift[key] = value
            else:
                parity_shift[key] = value
        counts = {rate: cycle_counts(shifts[rate]) for rate in RATE_LAYERS}
        log("shift sweep %d: %d changed, cycles (4, 6) %s" % (sweep, changed, counts))
        if changed == 0:
            break
    return shifts


# ----------------------------------------------------------------------------
# Girth and generator
# ----------------------------------------------------------------------------

def girth(shifts):
    # BFS from row 0 of every block-row covers every cycle, by the circulant symmetry
    layers, blocks = shifts.shape
    checks = layers * CIRCULANT
    neighbours = [[] for _ in range(checks + blocks * CIRCULANT)]
    for layer in range(layers):
        for column in range(blocks):
            s = shifts[layer, column]
            if s < 0:
                continue
            for r in range(CIRCULANT):
                check = layer * CIRCULANT + r
                bit = checks + column * CIRCULANT + (r + s) % CIRCULANT
                neighbours[check].append(bit)
                neighbours[bit].append(check)
    shortest = 10 ** 9
    for layer in range(layers):
        source = layer * CIRCULANT
        distance = {source: 0}
        parent = {source: -1}
        frontier = [source]
        while frontier and 2 * distance[frontier[0]] + 1 < shortest:
            following = []
            for node in frontier:
                for other in neighbours[node]:
                    if other == parent[node]:
                        continue
                    if other in distance:
                        shortest = min(shortest, distance[node] + distance[other] + 1)
                    else:
                        distance[other] = distance[node] + 1
                        parent[other] = node
                        following.append(other)
            frontier = following
    return shortest


def expand(shifts):
    layers, blocks = shifts.shape
    matrix = np.zeros((layers * CIRCULANT, blocks * CIRCULANT), dtype=np.uint8)
    rows = np.arange(CIRCULANT)
    for layer in range(layers):
        for column in range(blocks):
            s = shifts[layer, column]
            if s >= 0:
                matrix[layer * CIRCULANT + rows, column * CIRCULANT + (rows + s) % CIRCULANT] ^= 1
    return matrix


def gf2_inverse(matrix):
    # Gauss-Jordan on rows packed into 64-bit words
    size = matrix.shape[0]
    augmented = np.concatenate([matrix, np.eye(size, dtype=np.uint8)], axis=1)
    words = np.packbits(augmented, axis=1, bitorder="little").view(np.uint64)
    for col in range(size):
        word, bit = divmod(col, 64)
        column_bits = (words[:, word] >> np.uint64(bit)) & np.uint64(1)
        candidates = np.nonzero(column_bits[col:])[0]
        if len(candidates) == 0:
            return None
        pivot = col + candidates[0]
        if pivot != col:
            words[[col, pivot]] = words[[pivot, col]]
            column_bits[[col, pivot]] = column_bits[[pivot, col]]
        hits = np.nonzero(column_bits)[0]
        hits = hits[hits != col]
        words[hits] ^= words[col]
    bits = np.unpackbits(words.view(np.uint8), axis=1, bitorder="little")
    return bits[:, size:2 * size]


def generator_rows(shifts):
    # G = Hp^-1, checked block by block to be circulant
    layers = shifts.shape[0]
    parity = expand(shifts[:, DATA_COLUMNS:])
    inverse = gf2_inverse(parity)
    if inverse is None:
        raise SystemExit("parity part is singular")
    product = (parity.astype(np.int64) @ inverse.astype(np.int64)) % 2
    if not np.array_equal(product, np.eye(parity.shape[0], dtype=np.int64)):
        raise SystemExit("parity inverse check failed")
    rows = {}
    for i in range(layers):
        for k in range(layers):
            block = inverse[i * CIRCULANT:(i + 1) * CIRCULANT, k * CIRCULANT:(k + 1) * CIRCULANT]
            first = block[0]
            for r in range(CIRCULANT):
                if not np.array_equal(block[r], np.roll(first, r)):
                    raise SystemExit("block (%d, %d) of the inverse is not circulant" % (i, k))
            rows[(i, k)] = first.copy()
    return rows


# ----------------------------------------------------------------------------
# Edge orders and posterior banks
# ----------------------------------------------------------------------------

def balanced_banks(present, rng):
    # every layer gets as many columns of each bank as it has beats of each parity
    layers, blocks = present.shape
    banks = rng.integers(2, size=blocks)

    def imbalance(values):
        ones = present.astype(int) @ values
        degree = present.sum(axis=1)
        return int(np.sum(np.maximum(np.abs(2 * ones - degree) - degree % 2, 0)))

    # annealed flips of columns in unbalanced layers
    cost = imbalance(banks)
    degree = present.sum(axis=1)
    for _ in range(200000):
        if cost == 0:
            break
        ones = present.astype(int) @ banks
        excess = 2 * ones - degree
        bad = np.nonzero(np.abs(excess) - degree % 2 > 0)[0]
        layer = bad[rng.integers(len(bad))]
        heavy_bank = 1 if excess[layer] > 0 else 0
        choices = [c for c in np.nonzero(present[layer])[0] if banks[c] == heavy_bank]
        column = choices[rng.integers(len(choices))]
        banks[column] ^= 1
        trial = imbalance(banks)
        if trial <= cost or rng.random() < 0.1:
            cost = trial
        else:
            banks[column] ^= 1
    return [int(b) for b in banks]


def arrange(present, banks, offsets):
    # Bank b fills the positions of parity b + offset, so every write meets a
    # read of the other bank while the next layer starts on the right parity.
    # Within a bank, columns of the next layer go first and those of the
    # previous layer last.
    layers = present.shape[0]
    orders = []
    for layer in range(layers):
        previous = present[layer - 1]
        following = present[(layer + 1) % layers]
        members = [int(c) for c in np.nonzero(present[layer])[0]]
        members.sort(key=lambda c: (int(previous[c]) - int(following[c]), c))
        degree = len(members)
        slots = {0: [], 1: []}
        for position in range(degree):
            slots[(position + offsets[layer]) % 2].append(position)
        order = [None] * degree
        for bank in (0, 1):
            group = [c for c in members if banks[c] == bank]
            if len(group) != len(slots[bank]):
                return None
            for position, column in zip(slots[bank], group):
                order[position] = column
        orders.append(order)
    return orders


def layer_offsets(present, banks):
    offsets = []
    for layer in range(present.shape[0]):
        members = np.nonzero(present[layer])[0]
        ones = sum(banks[c] for c in members)
        offsets.append(1 if 2 * ones > len(members) else 0)
    return offsets


def optimize_layout(shifts, rng, steps):
    present = shifts >= 0
    layers = present.shape[0]
    banks = balanced_banks(present, rng)
    offsets = layer_offsets(present, banks)
    orders = arrange(present, banks, offsets)
    if orders is None:
        raise SystemExit("no balanced bank assignment found")
    cost = schedule.layout_cost(orders, banks)

    # swap search within a bank of one layer, or flip an even layer's offset
    for _ in range(steps):
        layer = int(rng.integers(layers))
        order = orders[layer]
        if rng.integers(4) == 0 and len(order) % 2 == 0:
            offsets[layer] ^= 1
            trial_orders = arrange(present, banks, offsets)
            trial = schedule.layout_cost(trial_orders, banks)
            if trial <= cost:
                cost, orders = trial, trial_orders
            else:
                offsets[layer] ^= 1
            continue
        a = int(rng.integers(len(order)))
        same = [p for p in range(len(order)) if p != a and banks[order[p]] == banks[order[a]]]
        b = same[rng.integers(len(same))]
        order[a], order[b] = order[b], order[a]
        trial = schedule.layout_cost(orders, banks)
        if trial <= cost:
            cost = trial
        else:
            order[a], order[b] = order[b], order[a]
    return orders, banks


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def describe(columns, parents, shifts, layouts, girths, counts):
    code = {"note": "Generated by code/construct.py with seed %d. Do not edit." % SEED,
            "seed": SEED, "circulant": CIRCULANT,
            "data_columns": DATA_COLUMNS, "rates": {}}
    code["data_rows_parent"] = [list(rows) for rows in columns]
    for rate, layers in RATE_LAYERS.items():
        orders, banks = layouts[rate]
        matrix = shifts[rate]
        addresses = column_addresses(banks)
        code["rates"][str(rate)] = {
            "layers": layers,
            "columns": DATA_COLUMNS + layers,
            "layer_parents": [[p, h] for p, h in parents[rate]],
            "base_matrix": matrix.tolist(),
            "layer_order": orders,
            "edge_shift": [[int(matrix[l, c]) for c in orders[l]] for l in range(layers)],
            "column_bank": banks,
            "column_address": addresses,
            "longest_iteration_beats": max(schedule.intervals(
                schedule.simulate(orders, banks, schedule.standard_passes()))),
            "girth": girths[rate],
            "cycles_4": counts[rate][0],
            "cycles_6": counts[rate][1],
            "gen_base": GEN_BASE[rate],
        }
    return code


def column_addresses(banks):
    used = [0, 0]
    addresses = []
    for bank in banks:
        addresses.append(used[bank])
        used[bank] += 1
    return addresses


def write_json(path, code):
    with open(path, "w") as handle:
        json.dump(code, handle, indent=1, sort_keys=True)
        handle.write("\n")


def write_generator(path, generators):
    words = [0] * GEN_WORDS
    for rate, rows in generators.items():
        layers = RATE_LAYERS[rate]
        for (i, k), first in rows.items():
            value = 0
            for t in np.nonzero(first)[0]:
                value |= 1 << int(t)
            words[GEN_BASE[rate] + i * layers + k] = value
    with open(path, "w") as handle:
        handle.write("// Generated by code/construct.py with seed %d. Do not edit.\n" % SEED)
        for value in words:
            handle.write("%032x\n" % value)


def sv_function(lines, width, name, arguments, key_widths, table):
    # one constant function with a case table, keyed on its concatenated arguments
    header = ", ".join("input logic [%d:0] %s" % (w - 1, a) if w > 1 else "input logic %s" % a
                       for a, w in zip(arguments, key_widths))
    kind = "logic [%d:0]" % (width - 1) if width > 1 else "logic"
    lines.append("  function automatic %s %s(%s);" % (kind, name, header))
    selector = arguments[0] if len(arguments) == 1 else "{%s}" % ", ".join(arguments)
    lines.append("    case (%s)" % selector)
    for key, value in table:
        items = ", ".join("%d'd%d" % (w, k) for k, w in zip(key, key_widths))
        item = items if len(key) == 1 else "{%s}" % items
        lines.append("      %s: return %d'd%d;" % (item, width, value))
    lines.append("      default: return '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def write_package(path, parents, shifts, layouts):
    max_degree = 0
    tables = {name: [] for name in ("rate_layers", "rate_columns", "rate_edges", "rate_gen_base",
                                    "layer_start", "layer_degree", "layer_sign_base",
                                    "edge_column", "edge_shift", "column_bank",
                                    "column_address", "data_row", "data_shift")}
    for rate, layers in RATE_LAYERS.items():
        orders, banks = layouts[rate]
        matrix = shifts[rate]
        edges = sum(len(o) for o in orders)
        tables["rate_layers"].append(((rate,), layers))
        tables["rate_columns"].append(((rate,), DATA_COLUMNS + layers))
        tables["rate_edges"].append(((rate,), edges))
        tables["rate_gen_base"].append(((rate,), GEN_BASE[rate]))
        start = 0
        sign_base = STATE_WORDS * layers
        for layer, order in enumerate(orders):
            degree = len(order)
            max_degree = max(max_degree, degree)
            tables["layer_start"].append(((rate, layer), start))
            tables["layer_degree"].append(((rate, layer), degree))
            tables["layer_sign_base"].append(((rate, layer), sign_base))
            for position, column in enumerate(order):
                tables["edge_column"].append(((rate, start + position), column))
                tables["edge_shift"].append(((rate, start + position), int(matrix[layer, column])))
            start += degree
            sign_base += (degree + 1) // 2
        if sign_base > GEN_WORDS:
            raise SystemExit("check state does not fit at rate %d" % rate)
        addresses = column_addresses(banks)
        for column in range(DATA_COLUMNS + layers):
            tables["column_bank"].append(((rate, column), banks[column]))
            tables["column_address"].append(((rate, column), addresses[column]))
        for column in range(DATA_COLUMNS):
            rows = [l for l in range(layers) if matrix[l, column] >= 0]
            owners = [parents[rate][l][0] for l in rows]
            rows = [l for _, l in sorted(zip(owners, rows))]
            for k, layer in enumerate(rows):
                tables["data_row"].append(((rate, column, k), layer))
    reference = shifts[2]
    for column in range(DATA_COLUMNS):
        rows = [l for l in range(RATE_LAYERS[2]) if reference[l, column] >= 0]
        owners = [parents[2][l][0] for l in rows]
        rows = [l for _, l in sorted(zip(owners, rows))]
        for k, layer in enumerate(rows):
            tables["data_shift"].append(((column, k), int(reference[layer, column])))

    rule = "// " + "-" * 76
    lines = [rule,
             "// ldpc_code_pkg.sv    code tables of the three rates",
             rule,
             "// Generated by code/construct.py with seed %d. Do not edit." % SEED,
             "",
             "package ldpc_code_pkg;",
             "",
             "  localparam int CIRCULANT    = %d;" % CIRCULANT,
             "  localparam int DATA_COLUMNS = %d;" % DATA_COLUMNS,
             "  localparam int MAX_LAYERS   = %d;" % max(RATE_LAYERS.values()),
             "  localparam int MAX_COLUMNS  = %d;" % (DATA_COLUMNS + max(RATE_LAYERS.values())),
             "  localparam int MAX_DEGREE   = %d;" % max_degree,
             "  localparam int MAX_EDGES    = %d;" % max(t[1] for t in tables["rate_edges"]),
             "  localparam int STATE_WORDS  = %d;" % STATE_WORDS,
             ""]
    specs = [
        ("rate_layers", 4, ["rate"], [2]),
        ("rate_columns", 7, ["rate"], [2]),
        ("rate_edges", 9, ["rate"], [2]),
        ("rate_gen_base", 8, ["rate"], [2]),
        ("layer_start", 9, ["rate", "layer"], [2, 4]),
        ("layer_degree", 6, ["rate", "layer"], [2, 4]),
        ("layer_sign_base", 8, ["rate", "layer"], [2, 4]),
        ("edge_column", 7, ["rate", "index"], [2, 9]),
        ("edge_shift", 7, ["rate", "index"], [2, 9]),
        ("column_bank", 1, ["rate", "column"], [2, 7]),
        ("column_address", 6, ["rate", "column"], [2, 7]),
        ("data_row", 4, ["rate", "column", "k"], [2, 6, 2]),
        ("data_shift", 7, ["column", "k"], [6, 2]),
    ]
    for name, width, arguments, widths in specs:
        lines.append("  // %s" % name.replace("_", " "))
        sv_function(lines, width, name, arguments, widths, tables[name])
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def log(text):
    print(text, file=sys.stderr, flush=True)


def layout_job(job):
    rate, shifts, steps = job
    rng = np.random.default_rng([SEED, rate])
    orders, banks = optimize_layout(shifts, rng, steps)
    return orders, banks, schedule.iteration_report(orders, banks)


def build(out_dir):
    rng = np.random.default_rng(SEED)

    # structure
    columns = parent_rows(rng)
    halves = choose_halves(columns, rng)
    patterns = {}
    for rate, layers in RATE_LAYERS.items():
        degrees = [len(members) for members in layer_sets(columns, halves, rate)]
        patterns[rate] = parity_pattern(rate, degrees, rng)
        order = LAYER_PERMUTATION.get(rate, list(range(layers)))
        log("rate %d parity pattern: column weights %s, %d columns in neighbouring layers"
            % (rate, patterns[rate].sum(axis=0).tolist(),
               decoding_neighbours(patterns[rate], order)))

    # shifts
    shifts = search_shifts(columns, halves, patterns, rng)

    # decoding order of the layers
    parents = {rate: list(BLOCK_ROWS[rate]) for rate in RATE_LAYERS}
    for rate, permutation in LAYER_PERMUTATION.items():
        shifts[rate] = shifts[rate][permutation]
        parents[rate] = [parents[rate][i] for i in permutation]

    # checks and generator
    girths, counts, generators = {}, {}, {}
    for rate in RATE_LAYERS:
        counts[rate] = cycle_counts(shifts[rate])
        if counts[rate][0]:
            raise SystemExit("rate %d has %d 4-cycles" % (rate, counts[rate][0]))
        girths[rate] = girth(shifts[rate])
        generators[rate] = generator_rows(shifts[rate])
        log("rate %d: girth %d, 6-cycles %d, parity part invertible, inverse circulant"
            % (rate, girths[rate], counts[rate][1]))

    # decoder layout, one process a rate
    jobs = [(rate, shifts[rate], ORDER_STEPS) for rate in RATE_LAYERS]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.map(layout_job, jobs)
    layouts = {}
    for rate, (orders, banks, report) in zip(RATE_LAYERS, results):
        layouts[rate] = (orders, banks)
        log("rate %d layout: %s" % (rate, report))

    # outputs
    os.makedirs(os.path.join(out_dir, "code"), exist_ok=True)
    os.makedirs(os.path.join(out_dir, "rtl"), exist_ok=True)
    os.makedirs(os.path.join(out_dir, "tests", "cases"), exist_ok=True)
    write_json(os.path.join(out_dir, "code", "ldpc_code.json"),
               describe(columns, parents, shifts, layouts, girths, counts))
    write_package(os.path.join(out_dir, "rtl", "ldpc_code_pkg.sv"), parents, shifts, layouts)
    write_generator(os.path.join(out_dir, "tests", "cases", "generator.hex"), generators)


OUTPUTS = ["code/ldpc_code.json", "rtl/ldpc_code_pkg.sv", "tests/cases/generator.hex"]


def main():
    parser = argparse.ArgumentParser(description="Build the QC-LDPC code tables.")
    parser.add_argument("--out", default=ROOT,
                        help="output tree, or the tree to compare with (default: the repository)")
    parser.add_argument("--check", action="store_true",
                        help="rebuild into a temporary tree and compare with the files in --out")
    arguments = parser.parse_args()

    if not arguments.check:
        build(arguments.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        build(scratch)
        failed = 0
        for name in OUTPUTS:
            committed = os.path.join(arguments.out, name)
            fresh = os.path.join(scratch, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                print("DIFFERS %s" % committed)
                failed += 1
            else:
                print("same    %s" % committed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
