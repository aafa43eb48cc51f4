#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# schedule.py    beat-level model of the decoder layer loop
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

# ----------------------------------------------------------------------------
# Pipeline constants, in beats
# ----------------------------------------------------------------------------

PHASE2_START  = 4     # T0 is the first odd beat at or after R_last + 4
WRITE_OFFSET  = 3     # W_k = T0 + 3 + k
HELD_MARGIN   = 4     # last edge of a layer: R >= T0' + d' - 4
SIGN_READ     = 1     # sign word j read at R_2j + 1
SIGN_WRITE    = 6     # sign word written from R + 6 of the edge that completes it
STATE_WRITE   = 7     # state words written from R_last + 7, out of the held state
STATE_WORDS   = 7
PREFETCH_OPEN = 6     # old state of the next layer read from R_0 + 6

REASONS = ("column", "bank", "held", "check", "pair")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(layers, banks, passes):
    # layers: column lists in decoding order; banks: bank of every column;
    # passes: ("iteration", n) or ("verify", n) in the order they run
    stream = []
    for number, (kind, iteration) in enumerate(passes):
        for layer, order in enumerate(layers):
            for position, column in enumerate(order):
                stream.append((number, kind, iteration, layer, position, column))

    last_write = {}
    write_bank = {}
    sign_reads = {}
    sign_writes = ([], [])
    state_writes = [None, None]
    prefetch = None
    held_limit = -1
    held_words = []
    previous_read = None
    starts = []
    reads = []
    stalls = [dict.fromkeys(REASONS, 0) for _ in passes]

    beat = 0
    index = 0
    while index < len(stream):
        # The state words of a layer leave the held state before those of the next
        # layer are ready, which the decoder asserts.
        while len(held_words) > 1 and held_words[1]["from"] <= beat:
            if held_words[0]["left"]:
                raise RuntimeError("state words still held at beat %d" % beat)
            held_words.pop(0)

        # check-state macros: sign read, sign write, state write, then prefetch.
        # No access of this beat depends on the read issued in it.
        for macro in (0, 1):
            if macro in sign_reads.get(beat, ()):
                continue
            pending = sign_writes[macro]
            if pending and pending[0] <= beat:
                pending.pop(0)
                continue
            state = state_writes[macro]
            if state and state["left"] and state["from"] <= beat:
                state["left"] -= 1
                continue
            if prefetch and prefetch["macro"] == macro and prefetch["open"] <= beat \
                    and prefetch["left"]:
                prefetch["left"] -= 1
                prefetch["done"] = beat

        number, kind, iteration, layer, position, column = stream[index]
        degree = len(layers[layer])
        real = kind == "iteration"
        needs = (number > 0 and layer == 0) or (real and iteration >= 2)
        reason = None

        # 1. column written back by an earlier layer
        if last_write.get(column, -1) >= beat:
            reason = "column"
        # 2. posterior write in the same bank
        elif write_bank.get(beat) == banks[column]:
            reason = "bank"
        # 3. held state still busy
        elif position == degree - 1 and beat < held_limit:
            reason = "held"
        # 4. old state of the layer not yet read
        elif needs and position == 0 and not staged(prefetch, number, layer, beat):
            reason = "check"
        # 5. the unpaired last edge of an odd layer comes two beats after the edge before it
        elif real and degree % 2 == 1 and position == degree - 1 and beat < previous_read + 2:
            reason = "pair"

        if reason is None:
            previous_read = beat
            reads.append(beat)
            if needs and position % 2 == 0:
                read_macro = (iteration - 1) % 2 if real else iteration % 2
                sign_reads.setdefault(beat + SIGN_READ, set()).add(read_macro)
            if real and (position % 2 == 1 or position == degree - 1):
                sign_writes[iteration % 2].append(beat + SIGN_WRITE)
            if position == 0:
                if layer == 0:
                    starts.append((beat, kind))
                prefetch = open_prefetch(stream, index, layers, beat) or prefetch
            if position == degree - 1:
                first_odd = beat + PHASE2_START
                if first_odd % 2 == 0:
                    first_odd += 1
                if real:
                    for k, written in enumerate(layers[layer]):
                        when = first_odd + WRITE_OFFSET + k
                        last_write[written] = when
                        write_bank[when] = banks[written]

                    state = {"from": beat + STATE_WRITE, "left": STATE_WORDS}
                    state_writes[iteration % 2] = state
                    held_words.append(state)
                held_limit = first_odd + degree - HELD_MARGIN
            index += 1
        else:
            owner = number - 1 if position == 0 and layer == 0 and number > 0 else number
            stalls[owner][reason] += 1

        sign_reads.pop(beat, None)
        write_bank.pop(beat, None)
        beat += 1
        if beat > 100000:
            raise RuntimeError("schedule does not terminate")

    return {"starts": starts, "stalls": stalls, "reads": reads, "end": beat}


def staged(prefetch, number, layer, beat):
    # the seventh old-state word is read in this beat at the latest
    if prefetch is None or prefetch["target"] != (number, layer):
        return False
    return prefetch["left"] == 0 and prefetch["done"] <= beat


def open_prefetch(stream, index, layers, beat):
    # the next layer reads old state if it starts a later pass or is in iteration 2 or later
    number, kind, iteration, layer, _, _ = stream[index]
    following = index + len(layers[layer])
    if following >= len(stream):
        return None
    next_number, next_kind, next_iteration, next_layer, _, _ = stream[following]
    if next_layer == 0:
        macro = iteration % 2
    elif kind == "iteration" and iteration >= 2:
        macro = (iteration - 1) % 2
    else:
        return None
    return {"target": (next_number, next_layer), "macro": macro,
            "open": beat + PREFETCH_OPEN, "left": STATE_WORDS, "done": None}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def standard_passes():
    return [("iteration", 1), ("iteration", 2), ("iteration", 3), ("verify", 3),
            ("iteration", 4), ("iteration", 5)]


def spans(result):
    # beats from each pass to the next, and whether the decoder measures it
    starts = result["starts"]
    rows = []
    for number, (first, following) in enumerate(zip(starts, starts[1:])):
        rows.append((number, following[0] - first[0], first[1] == "iteration"))
    return rows


def intervals(result):
    return [span for _, span, measured in spans(result) if measured]


def layout_cost(orders, banks):
    result = simulate(orders, banks, standard_passes())
    lengths = [span for _, span, _ in spans(result)]
    return max(lengths) * 4 + sum(lengths)


def iteration_report(orders, banks):
    passes = standard_passes()
    result = simulate(orders, banks, passes)
    parts = []
    for number, span, measured in spans(result):
        stall = result["stalls"][number]
        items = " ".join("%s %d" % (r, stall[r]) for r in REASONS)
        parts.append("%s %d: %d beats (%s)" % (passes[number] + (span, items)))
    return "; ".join(parts)


def longest_iteration(orders, banks, passes):
    lengths = intervals(simulate(orders, banks, passes))
    return max(lengths) if lengths else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def load(path, rate):
    with open(path) as handle:
        code = json.load(handle)
    entry = code["rates"][str(rate)]
    return entry["layer_order"], entry["column_bank"]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Count decoder beats per pass.")
    parser.add_argument("--code", default=os.path.join(root, "code", "ldpc_code.json"))
    arguments = parser.parse_args()

    passes = standard_passes()
    print("%-5s %-12s %6s %7s %6s %5s %6s %5s %8s %8s"
          % ("rate", "pass", "beats", "column", "bank", "held", "check", "pair",
             "cyc 128", "cyc 64"))
    for rate in (0, 1, 2):
        orders, banks = load(arguments.code, rate)
        result = simulate(orders, banks, passes)
        for number, span, measured in spans(result):
            stall = result["stalls"][number]
            name = "%s %d" % passes[number] + ("" if measured else " *")
            print("%-5d %-12s %6d %7d %6d %5d %6d %5d %8d %8d"
                  % ((rate, name, span) + tuple(stall[r] for r in REASONS) + (span, span * 2)))
        edges = sum(len(o) for o in orders)
        longest = max(intervals(result))
        print("%-5d %-12s %6d   %d edges, %d stall beats" % (rate, "longest", longest, edges,
                                                          longest - edges))
    print("* not measured by the decoder")
    return 0


if __name__ == "__main__":
    sys.exit(main())
