#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from cdr_model import Lane, Params  # noqa: E402
from source import burst_characters, character_bits  # noqa: E402
from lock_windows import write_or_check  # noqa: E402

OUTPUT = os.path.join(HERE, "lock_offsets.svh")

LOCK_LIMIT = 150
IDLE_BEFORE = 50           # cycles of idle line between the enable and burst A, at least 16
AFTER_B = 40               # cycles of idle line after burst B
LAST_MARGIN = 20           # cycles before the start of B's last data character
WORKERS = 4
PERTURBED_FAILURES = 3     # of the nine perturbed lines of a case, those that must fail without the rule

# CASES
# (seed, gap in bits) from the search below. The seed gives burst A at one extreme offset and burst
# B at the other, and the gap sets B's line phase against the loop's. On each, a lane that keeps
# its integral through the gap misses the lock figure. The bench's timing is known only to a cycle
# or two, so a case must miss on PERTURBED_FAILURES of the nine perturbed lines, and cases were
# kept only where the bench run failed with the RTL that kept the integral.
CASES = [(6, 966), (6, 1042), (6, 1071), (261, 1109), (261, 1148), (468, 1091)]


# LINE
# Burst A starts four bits after the next sample, as the bench's line model places it, and burst
# B follows after gap bits of idle line. The offset changes from A's to B's at cycle change,
# counted from the first cycle that the samples below cover. The bench sets the phase up to two
# cycles before the launch (drift) and may change the offset a cycle early or late (shift).
def line_step(ppm):
    return int(2.0 ** 30 * (1.0 + ppm * 1.0e-6) + 0.5)


def burst_bits(data):
    characters, _ = burst_characters(data)
    return [int(bit) for bit in character_bits(characters)]


def case_line(seed, gap):
    generator = random.Random(seed)
    offset = 200 if seed % 2 else -200
    phase = generator.randrange(1024)
    data_a = [generator.randrange(256) for _ in range(generator.randrange(10, 41))]
    data_b = [generator.randrange(256) for _ in range(generator.randrange(10, 41))]
    return {"seed": seed, "offset_a": offset, "offset_b": -offset, "phase": phase, "data_a": data_a,
            "gap": gap, "data_b": data_b}


def line_samples(case, drift=0, shift=0):
    step_a = line_step(case["offset_a"])
    step_b = line_step(case["offset_b"])
    position = (1 << 40) + (case["phase"] << 22) + drift * 8 * (step_a - (1 << 30))
    first = (position >> 32) + 4
    bits_a = burst_bits(case["data_a"])
    bits = bits_a + [0] * case["gap"] + burst_bits(case["data_b"])
    second = first + len(bits_a) + case["gap"]
    change = (len(bits_a) + case["gap"] // 2) // 2 + shift
    words = []
    preamble_b = None
    cycle = 0
    while True:
        step = step_a if cycle < change else step_b
        word = 0
        for sample in range(8):
            index = (position + sample * step) >> 32
            if first <= index < first + len(bits):
                word |= bits[index - first] << sample
            if preamble_b is None and index >= second:
                preamble_b = cycle
        words.append(word)
        position += 8 * step
        cycle += 1
        if (position >> 32) >= first + len(bits) + 2 * AFTER_B:
            break
    return words, preamble_b, change - shift


# MODEL
class KeptIntegral(Lane):
    """The integral and the acquisition count kept through the idle line."""

    idle_restart = False


def burst_b(lane_class, case, drift=0, shift=0):
    """Lock of burst B: the first lock's cycle from B's preamble start and whether lock was lost
    between it and the start of B's last data character."""
    words, preamble_b, _ = line_samples(case, drift, shift)
    last = preamble_b + 5 * (48 + 24 + 1 + len(case["data_b"]) - 1)
    lane = lane_class(Params())
    for _ in range(IDLE_BEFORE):
        lane.step(0)
    lock = None
    lost = False
    for cycle, samples in enumerate(words):
        locked = lane.locked
        lane.step(samples)
        if cycle < preamble_b or cycle >= last:
            continue
        if lane.locked and lock is None:
            lock = cycle + 1 - preamble_b
        if locked and not lane.locked:
            lost = True
    return lock, lost


def passes(result):
    lock, lost = result
    return lock is not None and lock <= LOCK_LIMIT and not lost


def settled(seed, gap):
    """Over the perturbed lines: how many fail with the kept integral, and B's latest lock cycle
    with the idle restart, which must pass on every one."""
    case = case_line(seed, gap)
    failed = 0
    latest = 0
    for drift in (0, 1, 2):
        for shift in (-1, 0, 1):
            failed += not passes(burst_b(KeptIntegral, case, drift, shift))
            result = burst_b(Lane, case, drift, shift)
            if not passes(result):
                raise SystemExit("case %s: the idle restart misses the lock figure, %s" % ((seed, gap), result))
            latest = max(latest, result[0])
    return failed, latest


def rows():
    table = []
    for seed, gap in CASES:
        case = case_line(seed, gap)
        failed, lock = settled(seed, gap)
        if failed < PERTURBED_FAILURES:
            raise SystemExit("case %s: the kept integral misses the lock figure on %d of 9 perturbed lines"
                             % ((seed, gap), failed))
        _, preamble_b, change = line_samples(case)
        last = preamble_b + 5 * (48 + 24 + 1 + len(case["data_b"]) - 1) - LAST_MARGIN
        table.append((case, change, preamble_b, last, lock))
    return table


def render(table):
    lines = ["// Generated by tests/cases/lock_offsets.py from model/cdr_model.py. Do not edit.",
             "localparam int LOCK_OFFSET_CASES = %d;" % len(table)]
    columns = (("LOCK_OFFSET_A", lambda row: row[0]["offset_a"]),
               ("LOCK_OFFSET_B", lambda row: row[0]["offset_b"]),
               ("LOCK_OFFSET_PHASE", lambda row: row[0]["phase"]),
               ("LOCK_OFFSET_LENGTH_A", lambda row: len(row[0]["data_a"])),
               ("LOCK_OFFSET_GAP", lambda row: row[0]["gap"]),
               ("LOCK_OFFSET_LENGTH_B", lambda row: len(row[0]["data_b"])),
               ("LOCK_OFFSET_CHANGE", lambda row: row[1]),
               ("LOCK_OFFSET_PREAMBLE", lambda row: row[2]),
               ("LOCK_OFFSET_LAST", lambda row: row[3]),
               ("LOCK_OFFSET_LOCK", lambda row: row[4]))
    for name, value in columns:
        lines.append("localparam int %s[LOCK_OFFSET_CASES] = '{%s};" % (name, ", ".join(str(value(row)) for row in table)))
    data = []
    starts = []
    for row in table:
        for burst in ("data_a", "data_b"):
            starts.append(len(data))
            data.extend(row[0][burst])
    lines.append("localparam int LOCK_OFFSET_DATA_START[2 * LOCK_OFFSET_CASES] = '{%s};" % ", ".join(map(str, starts)))
    lines.append("localparam int LOCK_OFFSET_BYTES = %d;" % len(data))
    for first in range(0, len(data), 16):
        chunk = ", ".join("8'h%02x" % byte for byte in data[first:first + 16])
        lines.append("%s%s%s" % ("localparam logic [7:0] LOCK_OFFSET_DATA[LOCK_OFFSET_BYTES] = '{" if first == 0 else "  ",
                                 chunk, "};" if first + 16 >= len(data) else ","))
    return "\n".join(lines) + "\n"


# SEARCH
# Seeds whose burst A leaves the kept integral at least 200 from B's settling value (about -105 at
# +200 ppm and +105 at -200 ppm), with B swept over every gap.
def left_integral(seed):
    case = case_line(seed, 40)
    words, preamble_b, _ = line_samples(case)
    lane = KeptIntegral(Params())
    for samples in [0] * IDLE_BEFORE + words[:preamble_b]:
        lane.step(samples)
    return lane.integral


def misses(seed, gap):
    return not passes(burst_b(KeptIntegral, case_line(seed, gap)))


def sweep(seed):
    case = case_line(seed, 40)
    integral = left_integral(seed)
    if abs(integral + case["offset_b"] * 105 // 200) < 200:
        return seed, integral, []
    return seed, integral, [(gap, settled(seed, gap)) for gap in range(40, 1201) if misses(seed, gap)]


def search(first, count):
    with multiprocessing.Pool(WORKERS) as pool:
        for seed, integral, found in pool.imap(sweep, range(first, first + count)):
            print("seed %d: integral %d left, %s" % (seed, integral, found), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Writes the alternating-offset lock cases of the bench run "
                                     "lock_seeds, which tb/cdr_top_tb.sv includes, from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare %s with the model" % os.path.basename(OUTPUT))
    parser.add_argument("--search", nargs=2, type=int, metavar=("FIRST", "COUNT"),
                        help="print the seeds of cases from FIRST on")
    arguments = parser.parse_args()

    if arguments.search:
        search(*arguments.search)
        return 0
    text = render(rows())
    return write_or_check(OUTPUT, text, arguments.check)


if __name__ == "__main__":
    sys.exit(main())
