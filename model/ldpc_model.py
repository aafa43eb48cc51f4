#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ldpc_model.py    bit-exact encoder and decoder reference model
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import schedule  # noqa: E402

CIRCULANT    = 128
DATA_COLUMNS = 64
LANE         = np.arange(CIRCULANT)

DEFAULT_NORM     = 6
DEFAULT_MAX_ITER = 10


# ----------------------------------------------------------------------------
# Code description
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, path=None):
        path = path or os.path.join(ROOT, "code", "ldpc_code.json")
        with open(path) as handle:
            description = json.load(handle)
        self.rates = {}
        for key, entry in description["rates"].items():
            rate = int(key)
            layers = []
            for order, shifts in zip(entry["layer_order"], entry["edge_shift"]):
                layers.append((np.array(order), np.array(shifts)))
            self.rates[rate] = {
                "layers": layers,
                "count": entry["layers"],
                "columns": entry["columns"],
                "banks": entry["column_bank"],
                "orders": entry["layer_order"],
                "matrix": np.array(entry["base_matrix"]),
                "gen_base": entry["gen_base"],
            }

    def layers(self, rate):
        return self.rates[rate]["layers"]

    def columns(self, rate):
        return self.rates[rate]["columns"]


def rot(x, t):
    return x[..., (LANE + t) % CIRCULANT]


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def word_bits(value, width=CIRCULANT):
    return np.array([(value >> b) & 1 for b in range(width)], dtype=np.uint8)


def bits_word(bits):
    value = 0
    for b in np.nonzero(bits)[0]:
        value |= 1 << int(b)
    return value


def load_generator(path=None):
    path = path or os.path.join(ROOT, "tests", "cases", "generator.hex")
    return [word_bits(value) for value in read_hex(path)]


def encode(code, rate, data, generator):
    # data: 64 x 128 bits; returns the codeword as columns x 128 bits
    entry = code.rates[rate]
    layers = entry["count"]
    matrix = entry["matrix"]

    # accumulate circulant shifts of the data blocks
    accumulators = np.zeros((layers, CIRCULANT), dtype=np.uint8)
    for i in range(layers):
        for j in range(DATA_COLUMNS):
            if matrix[i, j] >= 0:
                accumulators[i] ^= rot(data[j], matrix[i, j])

    # dense circulant multiply by the inverse of the parity part
    parity = np.zeros((layers, CIRCULANT), dtype=np.uint8)
    for i in range(layers):
        for k in range(layers):
            first = generator[entry["gen_base"] + i * layers + k]
            for t in np.nonzero(first)[0]:
                parity[i] ^= rot(accumulators[k], t)
    return np.concatenate([data, parity])


def syndrome_weight(code, rate, codeword):
    matrix = code.rates[rate]["matrix"]
    weight = 0
    for i in range(matrix.shape[0]):
        row = np.zeros(CIRCULANT, dtype=np.uint8)
        for j in range(matrix.shape[1]):
            if matrix[i, j] >= 0:
                row ^= rot(codeword[j], matrix[i, j])
        weight += int(row.sum())
    return weight


# ----------------------------------------------------------------------------
# LLR tables and channel
# ----------------------------------------------------------------------------

def default_tables():
    return [[14 - 4 * x for x in range(8)] for _ in range(4)]


def map_llr(soft, table):
    values = np.array([max(v, -31) for v in table])
    return values[soft]


def channel(codeword, sigma, rng, levels=(-0.75, -0.5, -0.25, 0.0, 0.25, 0.5, 0.75)):
    # read-level index: 0 for a confident 0, 7 for a confident 1
    voltage = 1.0 - 2.0 * codeword + sigma * rng.standard_normal(codeword.shape)
    index = np.zeros(codeword.shape, dtype=np.int64)
    for level in levels:
        index += voltage < level
    return index


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def saturate(x, limit):
    return np.clip(x, -limit, limit)


def decode(code, rate, soft, table, norm=DEFAULT_NORM, max_iter=DEFAULT_MAX_ITER, trace=None):
    # soft: columns x 128 read-level indices; trace collects the dirty rows of every layer
    layers = code.layers(rate)
    posterior = map_llr(soft, table).astype(np.int64)
    states = [None] * len(layers)
    signs = [None] * len(layers)
    passes = []
    notes = {"verify_dirty": 0, "high_position": 0, "last_corrects": 0}

    def recovered(state, sign_bits, degree):
        min1, min2, position, product = state
        edge = np.arange(degree)[:, None]
        magnitude = (np.where(position[None, :] == edge, min2, min1) * norm) // 8
        return np.where(product[None, :] ^ sign_bits, -magnitude, magnitude)

    def layer_clean(number, order, shifts):
        index = (LANE[None, :] + shifts[:, None]) % CIRCULANT
        hard = posterior[order[:, None], index] < 0
        dirty = int(np.sum(np.bitwise_xor.reduce(hard, axis=0)))
        if trace is not None:
            trace.append(("verify", iteration, number, dirty))
        return dirty == 0

    for iteration in range(1, max_iter + 1):
        passes.append(("iteration", iteration))
        clean = True
        for number, (order, shifts) in enumerate(layers):
            degree = len(order)
            index = (LANE[None, :] + shifts[:, None]) % CIRCULANT
            read = posterior[order[:, None], index]

            # syndrome from the posteriors as read
            dirty = int(np.sum(np.bitwise_xor.reduce(read < 0, axis=0)))
            if dirty:
                clean = False
            if trace is not None:
                trace.append(("iteration", iteration, number, dirty))

            # phase 1
            if iteration == 1:
                old = 0
            else:
                old = recovered(states[number], signs[number], degree)
            q5 = saturate(read - old, 15)
            sign_bits = (q5 < 0).astype(np.int64)
            magnitude = np.minimum(np.abs(q5), 7)

            # The running state takes a new minimum only when it is strictly
            # smaller, so min1 sits at the first smallest edge, which argmin
            # gives, and at edge 0 when every magnitude is 7.
            position = np.argmin(magnitude, axis=0)
            min1 = magnitude[position, LANE]
            masked = magnitude.copy()
            masked[position, LANE] = 7
            min2 = masked.min(axis=0)
            product = np.bitwise_xor.reduce(sign_bits, axis=0)

            # a row whose min1 sits beyond edge 31 and differs from min2
            high = (position > 31) & (min1 != min2)
            notes["high_position"] += int(high.sum())

            # phase 2
            state = (min1, min2, position, product)
            update = recovered(state, sign_bits, degree)
            posterior[order[:, None], index] = saturate(q5 + update, 31)
            states[number] = state
            signs[number] = sign_bits

        # A verify pass always follows iteration MAX_ITER, because the write-back
        # of a layer that read dirty can still leave a valid codeword.
        if clean or iteration == max_iter:
            passes.append(("verify", iteration))
            verdicts = [layer_clean(n, order, shifts) for n, (order, shifts) in enumerate(layers)]
            if all(verdicts):
                notes["last_corrects"] += not clean
                return result(posterior, True, iteration, passes, notes)
            notes["verify_dirty"] += clean

    return result(posterior, False, max_iter, passes, notes)


def result(posterior, success, iterations, passes, notes):
    hard = (posterior[:DATA_COLUMNS] < 0).astype(np.uint8)
    return {"success": success, "iterations": iterations, "hard": hard,
            "passes": passes, "notes": notes}


def longest_iteration(code, rate, passes):
    entry = code.rates[rate]
    return schedule.longest_iteration(entry["orders"], entry["banks"], passes)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def column_weights(code, rate):
    # weight 4 everywhere except one parity block-column of weight 3
    matrix = code.rates[rate]["matrix"]
    weights = np.sum(matrix >= 0, axis=0)
    parity = sorted(weights[DATA_COLUMNS:].tolist())
    good = bool(np.all(weights[:DATA_COLUMNS] == 4)) and parity == [3] + [4] * (len(parity) - 1)
    print("rate %d column weights: data %s, parity %s: %s"
          % (rate, sorted(set(weights[:DATA_COLUMNS].tolist())), parity, "ok" if good else "WRONG"))
    return good


def self_check(code, generator, seed):
    rng = np.random.default_rng(seed)
    table = default_tables()[0]
    failures = 0
    for rate in sorted(code.rates):
        failures += not column_weights(code, rate)

        # encoder: H c = 0 for random data
        for trial in range(3):
            data = rng.integers(2, size=(DATA_COLUMNS, CIRCULANT), dtype=np.uint8)
            codeword = encode(code, rate, data, generator)
            weight = syndrome_weight(code, rate, codeword)
            print("rate %d encode %d: syndrome weight %d" % (rate, trial, weight))
            failures += weight != 0

        # decoder: noiseless and noisy
        for sigma in (0.0, 0.45, 0.55):
            data = rng.integers(2, size=(DATA_COLUMNS, CIRCULANT), dtype=np.uint8)
            codeword = encode(code, rate, data, generator)
            soft = channel(codeword, sigma, rng)
            flips = int(np.sum((soft >= 4) != codeword))
            outcome = decode(code, rate, soft, table)
            errors = int(np.sum(outcome["hard"] != data))
            print("rate %d decode sigma %.2f: %d raw errors, success %d after %d, %d data errors"
                  % (rate, sigma, flips, outcome["success"], outcome["iterations"], errors))
            if sigma == 0.0 and (not outcome["success"] or outcome["iterations"] != 1):
                failures += 1
            if outcome["success"] and errors:
                failures += 1
    return failures


# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

def load_vectors(folder):
    names = ["dec_header", "dec_soft", "dec_expect", "llr_tables", "enc_header", "enc_data",
             "enc_expect"]
    return {name: read_hex(os.path.join(folder, name + ".hex")) for name in names}


def decode_case(code, vectors, number, show_trace=False):
    header = vectors["dec_header"][number]
    rate = header & 3
    table_select = (header >> 2) & 3
    norm = (header >> 12) & 15
    max_iter = (header >> 16) & 31
    columns = code.columns(rate)
    soft = np.zeros((columns, CIRCULANT), dtype=np.int64)
    for j in range(columns):
        word = vectors["dec_soft"][number * 74 + j]
        soft[j] = [(word >> (3 * b)) & 7 for b in range(CIRCULANT)]
    table = []
    for x in range(8):
        value = vectors["llr_tables"][8 * table_select + x] & 0x3f
        table.append(value - 64 if value & 0x20 else value)

    trace = []
    outcome = decode(code, rate, soft, table, norm, max_iter, trace)
    if show_trace:
        for kind, iteration, layer, dirty in trace:
            print("%-9s %2d layer %d: %d dirty rows" % (kind, iteration, layer, dirty))

    words = vectors["dec_expect"][number * 64:(number + 1) * 64]
    same = all(bits_word(outcome["hard"][j]) == words[j] for j in range(DATA_COLUMNS))
    status = (int(outcome["success"]) == (header >> 21) & 1
              and outcome["iterations"] == (header >> 22) & 31)
    beats = longest_iteration(code, rate, outcome["passes"])
    timing = beats == (header >> 32) & 0xffff
    print("decoder case %2d: rate %d success %d iterations %2d longest %d beats: data %s, "
          "status %s, beats %s"
          % (number, rate, outcome["success"], outcome["iterations"], beats,
             "ok" if same else "DIFFERS", "ok" if status else "DIFFERS",
             "ok" if timing else "DIFFERS"))
    return same and status and timing


def encode_case(code, vectors, generator, number):
    rate = vectors["enc_header"][number] & 3
    data = np.array([word_bits(w) for w in vectors["enc_data"][number * 64:(number + 1) * 64]])
    codeword = encode(code, rate, data, generator)
    words = vectors["enc_expect"][number * 74:(number + 1) * 74]
    same = all(bits_word(codeword[j]) == words[j] for j in range(len(codeword)))
    padded = all(w == 0 for w in words[len(codeword):])
    weight = syndrome_weight(code, rate, codeword)
    print("encoder case %2d: rate %d: codeword %s, padding %s, syndrome weight %d"
          % (number, rate, "ok" if same else "DIFFERS", "ok" if padded else "DIFFERS", weight))
    return same and padded and weight == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="LDPC reference model.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the test vectors and the generator image")
    parser.add_argument("--code", default=os.path.join(ROOT, "code", "ldpc_code.json"),
                        help="code description")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="encode and decode random codewords at every rate")
    check.add_argument("--seed", type=int, default=1)
    sub.add_parser("cases", help="check every test vector against the model")
    case = sub.add_parser("case", help="decode one decoder case")
    case.add_argument("number", type=int)
    case.add_argument("--trace", action="store_true",
                      help="print the dirty rows of every layer as read")
    arguments = parser.parse_args()

    code = Code(arguments.code)
    if arguments.command == "check":
        generator = load_generator(os.path.join(arguments.cases, "generator.hex"))
        failures = self_check(code, generator, arguments.seed)
    else:
        vectors = load_vectors(arguments.cases)
        if arguments.command == "case":
            failures = not decode_case(code, vectors, arguments.number, arguments.trace)
        else:
            generator = load_generator(os.path.join(arguments.cases, "generator.hex"))
            failures = 0
            for number in range(len(vectors["dec_header"])):
                failures += not decode_case(code, vectors, number)
            for number in range(len(vectors["enc_header"])):
                failures += not encode_case(code, vectors, generator, number)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
