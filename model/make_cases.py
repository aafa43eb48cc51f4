#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py    encoder and decoder test vectors
# ----------------------------------------------------------------------------

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ldpc_model as model  # noqa: E402

CIRCULANT    = 128
DATA_COLUMNS = 64
SOFT_WORDS   = 74
EXPECT_WORDS = 74

# ----------------------------------------------------------------------------
# LLR tables
# ----------------------------------------------------------------------------

# 0 is the reset default, 1 is steep and holds -32 to exercise the clamp,
# 2 is soft, 3 is skewed towards reading a 1
TABLES = [
    [14, 10, 6, 2, -2, -6, -10, -14],
    [31, 21, 11, 3, -3, -11, -21, -32],
    [8, 6, 3, 1, -1, -3, -6, -8],
    [31, 31, 13, -8, -15, -23, -24, -31],
]

# ----------------------------------------------------------------------------
# Case flags, dec_header.hex [63:48]
# ----------------------------------------------------------------------------

FLAG_NOISY         = 1 << 0
FLAG_VERIFY_DIRTY  = 1 << 1
FLAG_HIGH_MIN1     = 1 << 2
FLAG_FAILS         = 1 << 3
FLAG_NORM          = 1 << 4
FLAG_TABLE         = 1 << 5
FLAG_NOISELESS     = 1 << 6
FLAG_BURST         = 1 << 7
FLAG_LAST_CORRECTS = 1 << 8

BURST = "burst"

FLAG_NAMES = [
    (FLAG_NOISY, "noisy"),
    (FLAG_VERIFY_DIRTY, "verify dirty"),
    (FLAG_HIGH_MIN1, "min1 above 31"),
    (FLAG_FAILS, "fails"),
    (FLAG_NORM, "NORM"),
    (FLAG_TABLE, "table"),
    (FLAG_NOISELESS, "noiseless"),
    (FLAG_BURST, "burst"),
    (FLAG_LAST_CORRECTS, "last corrects"),
]

# ----------------------------------------------------------------------------
# Case lists
# ----------------------------------------------------------------------------

# rate, seed, sigma (None: noiseless), table, norm, max_iter, flags that must result
DECODER_CASES = [
    (0, 11, None, 0, 6, 10, FLAG_NOISELESS),
    (0, 12, 0.44, 0, 6, 10, FLAG_NOISY | FLAG_HIGH_MIN1),
    (0, 13, 0.40, 1, 6, 10, FLAG_NOISY | FLAG_TABLE),
    (0, 14, 0.38, 2, 8, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (0, 15, 0.42, 2, 4, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (0, 16, 0.40, 0, 7, 10, FLAG_NOISY | FLAG_NORM),
    (0, 17, 0.60, 0, 6, 3, FLAG_NOISY | FLAG_FAILS),
    (1, 21, None, 0, 6, 10, FLAG_NOISELESS),
    (1, 22, 0.44, 0, 6, 10, FLAG_NOISY | FLAG_HIGH_MIN1),
    (1, 23, 0.40, 1, 6, 10, FLAG_NOISY | FLAG_TABLE),
    (1, 24, 0.38, 2, 8, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (1, 25, 0.42, 2, 4, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (1, 26, 0.40, 0, 7, 10, FLAG_NOISY | FLAG_NORM),
    (1, 27, 0.60, 0, 6, 3, FLAG_NOISY | FLAG_FAILS),
    (2, 31, None, 0, 6, 10, FLAG_NOISELESS),
    (2, 32, 0.47, 0, 6, 10, FLAG_NOISY),
    (2, 33, 0.40, 1, 6, 10, FLAG_NOISY | FLAG_TABLE),
    (2, 34, 0.38, 2, 8, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (2, 35, 0.42, 2, 4, 10, FLAG_NOISY | FLAG_NORM | FLAG_TABLE),
    (2, 36, 0.40, 0, 7, 10, FLAG_NOISY | FLAG_NORM),
    (2, 37, 0.60, 0, 6, 3, FLAG_NOISY | FLAG_FAILS),
]

# cases that stop by the verify pass after a dirty one, found with --search
VERIFY_DIRTY_CASES = [
    (0, 1000474, BURST, 3, 6, 10, FLAG_BURST | FLAG_VERIFY_DIRTY | FLAG_TABLE),
    (1, 2001005, BURST, 3, 6, 10, FLAG_BURST | FLAG_VERIFY_DIRTY | FLAG_TABLE),
    (2, 3001369, BURST, 3, 6, 10, FLAG_BURST | FLAG_VERIFY_DIRTY | FLAG_TABLE),
]

# Cases whose last allowed iteration reads dirty and still leaves a codeword,
# which only the verify pass after iteration MAX_ITER finds. The seed is the
# first one from the given seed whose decoding ends this way, so the list
# holds after the code tables change.
LAST_ITERATION_CASES = [
    (0, 5000, 0.30, 0, 6, 1, FLAG_NOISY | FLAG_LAST_CORRECTS),
    (1, 6000, 0.30, 0, 6, 1, FLAG_NOISY | FLAG_LAST_CORRECTS),
    (2, 7000, 0.30, 0, 6, 1, FLAG_NOISY | FLAG_LAST_CORRECTS),
    (2, 7000, 0.50, 0, 6, 10, FLAG_NOISY | FLAG_LAST_CORRECTS),
]

SEARCH_LIMIT = 400

# rate, seed, data ("random" or "ones")
ENCODER_CASES = [
    (0, 41, "random"), (0, 42, "random"), (0, 43, "ones"),
    (1, 51, "random"), (1, 52, "random"), (1, 53, "ones"),
    (2, 61, "random"), (2, 62, "random"), (2, 63, "ones"),
]


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

def random_data(seed):
    rng = np.random.default_rng(seed)
    return rng, rng.integers(2, size=(DATA_COLUMNS, CIRCULANT), dtype=np.uint8)


def burst_soft(code, rate, codeword, rng):
    # Confident reads, except for a few rows in which one to three bits take a
    # random read level. With the skewed table such clusters make the layered
    # decoder flip bits in layers that read clean, which a Gaussian channel
    # almost never does.
    soft = 7 * codeword.astype(np.int64)
    matrix = code.rates[rate]["matrix"]
    for _ in range(int(rng.integers(2, 7))):
        shifts = matrix[int(rng.integers(matrix.shape[0]))]
        columns = np.nonzero(shifts >= 0)[0]
        row = int(rng.integers(CIRCULANT))
        picks = rng.choice(len(columns), size=int(rng.integers(1, 4)), replace=False)
        for column in columns[picks]:
            soft[column, (row + shifts[column]) % CIRCULANT] = int(rng.integers(8))
    return soft


def decoder_case(code, generator, spec):
    rate, seed, sigma, table, norm, max_iter = spec[:6]
    rng, data = random_data(seed)
    codeword = model.encode(code, rate, data, generator)
    if sigma is None:
        soft = 7 * codeword.astype(np.int64)
    elif sigma == BURST:
        soft = burst_soft(code, rate, codeword, rng)
    else:
        soft = model.channel(codeword, sigma, rng)
    outcome = model.decode(code, rate, soft, TABLES[table], norm, max_iter)
    beats = model.longest_iteration(code, rate, outcome["passes"])

    flags = FLAG_NOISELESS if sigma is None else FLAG_BURST if sigma == BURST else FLAG_NOISY
    if outcome["notes"]["verify_dirty"]:
        flags |= FLAG_VERIFY_DIRTY
    if outcome["notes"]["high_position"]:
        flags |= FLAG_HIGH_MIN1
    if not outcome["success"]:
        flags |= FLAG_FAILS
    if outcome["notes"]["last_corrects"]:
        flags |= FLAG_LAST_CORRECTS
    if norm != model.DEFAULT_NORM:
        flags |= FLAG_NORM
    if table != 0:
        flags |= FLAG_TABLE
    return {"rate": rate, "seed": seed, "sigma": sigma, "table": table, "norm": norm,
            "max_iter": max_iter, "soft": soft, "outcome": outcome, "beats": beats,
            "flags": flags}


def searched_case(code, generator, spec):
    rate, first, sigma, table, norm, max_iter, wanted = spec
    for seed in range(first, first + SEARCH_LIMIT):
        case = decoder_case(code, generator, (rate, seed, sigma, table, norm, max_iter))
        if case["outcome"]["success"] and not wanted & ~case["flags"]:
            return case
    return case


def header_word(number, case):
    outcome = case["outcome"]
    word = case["rate"]
    word |= case["table"] << 2
    word |= (number & 0xff) << 4
    word |= case["norm"] << 12
    word |= case["max_iter"] << 16
    word |= int(outcome["success"]) << 21
    word |= outcome["iterations"] << 22
    word |= case["beats"] << 32
    word |= case["flags"] << 48
    return word


def soft_word(column):
    value = 0
    for b, index in enumerate(column):
        value |= int(index) << (3 * b)
    return value


def flag_text(flags):
    return ", ".join(name for bit, name in FLAG_NAMES if flags & bit) or "none"


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write("// Generated by model/make_cases.py. Do not edit.\n")
        for value in words:
            handle.write("%0*x\n" % (digits, value))


def build(out_dir):
    code = model.Code()
    generator = model.load_generator()
    os.makedirs(out_dir, exist_ok=True)
    problems = []

    # LLR tables, 6-bit values sign-extended to 8 bits
    write_words(os.path.join(out_dir, "llr_tables.hex"),
                [value & 0xff for table in TABLES for value in table], 2)

    # decoder cases
    specs = [(spec, False) for spec in DECODER_CASES + VERIFY_DIRTY_CASES]
    specs += [(spec, True) for spec in LAST_ITERATION_CASES]
    specs = sorted(specs, key=lambda s: s[0][0])
    headers, soft_words, expect_words, rows = [], [], [], []
    for number, (spec, searched) in enumerate(specs):
        if searched:
            case = searched_case(code, generator, spec)
        else:
            case = decoder_case(code, generator, spec)
        if spec[6] & ~case["flags"]:
            problems.append("decoder case %d lacks %s" % (number, flag_text(spec[6] & ~case["flags"])))
        headers.append(header_word(number, case))
        for j in range(SOFT_WORDS):
            soft_words.append(soft_word(case["soft"][j]) if j < len(case["soft"]) else 0)
        for j in range(DATA_COLUMNS):
            expect_words.append(model.bits_word(case["outcome"]["hard"][j]))
        rows.append((number, case))
    write_words(os.path.join(out_dir, "dec_header.hex"), headers, 16)
    write_words(os.path.join(out_dir, "dec_soft.hex"), soft_words, 96)
    write_words(os.path.join(out_dir, "dec_expect.hex"), expect_words, 32)

    # encoder cases
    encoder_rows, enc_headers, enc_data, enc_expect = [], [], [], []
    for number, (rate, seed, kind) in enumerate(ENCODER_CASES):
        _, data = random_data(seed)
        if kind == "ones":
            data = np.ones_like(data)
        codeword = model.encode(code, rate, data, generator)
        if model.syndrome_weight(code, rate, codeword):
            problems.append("encoder case %d is not a codeword" % number)
        enc_headers.append(rate)
        enc_data.extend(model.bits_word(data[j]) for j in range(DATA_COLUMNS))
        words = [model.bits_word(codeword[j]) for j in range(len(codeword))]
        enc_expect.extend(words + [0] * (EXPECT_WORDS - len(words)))
        encoder_rows.append((number, rate, seed, kind))
    write_words(os.path.join(out_dir, "enc_header.hex"), enc_headers, 2)
    write_words(os.path.join(out_dir, "enc_data.hex"), enc_data, 32)
    write_words(os.path.join(out_dir, "enc_expect.hex"), enc_expect, 32)

    write_readme(os.path.join(out_dir, "README.rst"), rows, encoder_rows)
    return problems


def write_readme(path, rows, encoder_rows):
    lines = [
        "..",
        "   Generated by model/make_cases.py. Do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        "The decoder and encoder cases below are produced by the reference model from the",
        "committed code description. Every decoder case carries its expected status and the",
        "model's longest iteration in beats in its header word, and every case is drawn",
        "from its own seed, so the set is reproducible. ``python3 model/ldpc_model.py cases``",
        "checks every file against the model, and ``python3 model/make_cases.py --check``",
        "fails when a file differs from a fresh build.",
        "",
        "1. Files",
        "--------",
        "",
        "The files and their word counts are listed below. Each file starts with one comment",
        "line, which ``$readmemh`` skips, and holds one word a line in hexadecimal.",
        "",
        "================  ======  ==========  ==========================================",
        "File              Width   Words       Contents",
        "================  ======  ==========  ==========================================",
        "generator.hex     128     256         generator image of all rates",
        "llr_tables.hex    8       32          four LLR tables of eight entries",
        "dec_header.hex    64      %-10d  one header per decoder case" % len(rows),
        "dec_soft.hex      384     %-10d  74 columns of read-level indices per case" % (74 * len(rows)),
        "dec_expect.hex    128     %-10d  64 data columns of hard decisions per case" % (64 * len(rows)),
        "enc_header.hex    8       %-10d  rate of each encoder case" % len(encoder_rows),
        "enc_data.hex      128     %-10d  64 data beats per case" % (64 * len(encoder_rows)),
        "enc_expect.hex    128     %-10d  74 codeword beats per case, zero padded" % (74 * len(encoder_rows)),
        "================  ======  ==========  ==========================================",
        "",
        "2. LLR tables",
        "-------------",
        "",
        "The tables hold the LLR of read-level indices 0 to 7. Table 0 is the reset default,",
        "table 1 is steep and holds -32, which the mapper clamps to -31, table 2 is soft, and",
        "table 3 is skewed towards reading a 1.",
        "",
        "=====  ==========================================",
        "Table  Entries 0 to 7",
        "=====  ==========================================",
    ]
    for number, table in enumerate(TABLES):
        lines.append("%-5d  %s" % (number, " ".join("%d" % v for v in table)))
    lines += [
        "=====  ==========================================",
        "",
        "3. Case flags",
        "-------------",
        "",
        "Bits 63 to 48 of a decoder header hold a mask of the flags below.",
        "",
        "===  ===============  =========================================================",
        "Bit  Flag             Meaning",
        "===  ===============  =========================================================",
        "0    noisy            read levels from a Gaussian channel of the given sigma",
        "1    verify dirty     a verify pass found a dirty layer and decoding went on",
        "2    min1 above 31    a check row held min1 beyond edge 31, with min2 different",
        "3    fails            decoding stops at MAX_ITER with success 0",
        "4    NORM             NORM other than the default 6",
        "5    table            an LLR table other than table 0",
        "6    noiseless        every bit read at index 0 or 7",
        "7    burst            confident reads with a few rows of confidently wrong bits",
        "8    last corrects    iteration MAX_ITER read dirty and its verify pass was clean",
        "===  ===============  =========================================================",
        "",
        "4. Decoder cases",
        "----------------",
        "",
        "The decoder cases are listed below. The channel is either the sigma of Gaussian noise",
        "around read voltages of +1 and -1, with read levels at -0.75 to +0.75 in steps of",
        "0.25, or a burst of random read levels in a few check rows of an otherwise",
        "confident read. Beats is the model's longest iteration at 128 lanes, counted as the",
        "decoder counts it, from the first read of an iteration to that of the pass after it.",
        "Verify passes are not counted.",
        "",
        "====  ====  =======  =======  ====  ====  =====  =======  ====  =====  ======================================",
        "Case  Rate  Seed     Channel  Tbl   NORM  Max    Success  Its   Beats  Flags",
        "====  ====  =======  =======  ====  ====  =====  =======  ====  =====  ======================================",
    ]
    for number, case in rows:
        outcome = case["outcome"]
        if case["sigma"] is None:
            sigma = "-"
        elif case["sigma"] == BURST:
            sigma = BURST
        else:
            sigma = "%.3f" % case["sigma"]
        lines.append("%-4d  %-4d  %-7d  %-7s  %-4d  %-4d  %-5d  %-7d  %-4d  %-5d  %s"
                     % (number, case["rate"], case["seed"], sigma, case["table"], case["norm"],
                        case["max_iter"], outcome["success"], outcome["iterations"],
                        case["beats"], flag_text(case["flags"])))
    lines += [
        "====  ====  =======  =======  ====  ====  =====  =======  ====  =====  ======================================",
        "",
        "5. Encoder cases",
        "----------------",
        "",
        "The encoder cases are listed below.",
        "",
        "====  ====  =====  ===========",
        "Case  Rate  Seed   Data",
        "====  ====  =====  ===========",
    ]
    for number, rate, seed, kind in encoder_rows:
        lines.append("%-4d  %-4d  %-5d  %s" % (number, rate, seed, kind))
    lines += ["====  ====  =====  ===========", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Seed search for a dirty verify pass
# ----------------------------------------------------------------------------

def search(rate, start, count):
    code = model.Code()
    generator = model.load_generator()
    for seed in range(start, start + count):
        spec = (rate, seed, BURST, 3, 6, 10, 0)
        case = decoder_case(code, generator, spec)
        if case["flags"] & FLAG_VERIFY_DIRTY and case["outcome"]["success"]:
            print("    (%d, %d, BURST, 3, 6, 10, FLAG_BURST | FLAG_VERIFY_DIRTY | FLAG_TABLE)," % (rate, seed))
            sys.stdout.flush()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

OUTPUTS = ["llr_tables.hex", "dec_header.hex", "dec_soft.hex", "dec_expect.hex",
           "enc_header.hex", "enc_data.hex", "enc_expect.hex", "README.rst"]


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="output folder, or the folder to compare with")
    parser.add_argument("--check", action="store_true",
                        help="rebuild into a temporary folder and compare with the files in --out")
    parser.add_argument("--search", type=int, metavar="RATE",
                        help="look for seeds whose decoding has a dirty verify pass")
    parser.add_argument("--start", type=int, default=0)
    parser.add_argument("--count", type=int, default=1000)
    arguments = parser.parse_args()

    if arguments.search is not None:
        search(arguments.search, arguments.start, arguments.count)
        return 0

    if not arguments.check:
        problems = build(arguments.out)
        for problem in problems:
            print("ERROR %s" % problem)
        return 1 if problems else 0

    with tempfile.TemporaryDirectory() as scratch:
        problems = build(scratch)
        for problem in problems:
            print("ERROR %s" % problem)
        failed = len(problems)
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
