#!/usr/bin/env python3
import argparse
import copy
import itertools
import multiprocessing
import random
import sys
import time

import numpy as np

from cdr_model import Aggregator, Lane, Params, DECODE, COLUMN_DELAY, NUMBER_WIDTH, beats_per_frame
from source import LaneSource, burst_characters, character_bits, PREAMBLE_CHARS, COMMA_CHARS

LOCK_LIMIT = 150
JITTER = 0.05              # UI RMS, the "small jitter" of the lock check
OFFSETS = (-200, 0, 200)

# Values that pass every check, see the lock and end-of-burst results
PROPOSED = {"LOCK_MAX_IMBALANCE": 24, "LOSS_MAX_IMBALANCE": 48}

results = []


def report(name, passed, figure):
    results.append((name, passed, figure))
    print("%-34s %-4s %s" % (name, "pass" if passed else "FAIL", figure), flush=True)


def preamble_cycle(source, burst=0):
    return int(np.ceil(source.bit_time(source.bursts[burst]["first_bit"]))) // 8


def run_lane(source, cycles, params, **controls):
    return run_lane_from(Lane(params), source, cycles, **controls)


def run_lane_from(lane, source, cycles, **controls):
    record = {"writes": [], "ends": [], "losses": [], "unlocks": [], "lane": lane}
    for cycle, samples in enumerate(source.cycles(cycles)):
        locked = lane.locked
        lane.step(samples, **controls)
        if lane.write:
            record["writes"].append((cycle, lane.write[1]))
        if lane.end_of_burst:
            record["ends"].append(cycle)
        if lane.lock_loss:
            record["losses"].append(cycle)
        if locked and not lane.locked:
            record["unlocks"].append(cycle)
    return record


def random_data(count, seed):
    generator = random.Random(seed)
    return [generator.randrange(256) for _ in range(count)]


# (A) LOCK TIME
def check_lock(params):
    for jitter in (0.0, JITTER):
        for ppm in OFFSETS:
            worst = 0
            late = 0
            for step in range(64):
                for lead in range(40, 72):
                    source = LaneSource(start=8 * lead + step / 16, ppm=ppm, jitter=jitter, seed=1000 * step + lead)
                    source.add_burst([], commas=0)
                    start = preamble_cycle(source)
                    lane = Lane(params)
                    lock = None
                    for cycle, samples in enumerate(source.cycles(start + LOCK_LIMIT + 80)):
                        lane.step(samples)
                        if lane.locked:
                            lock = cycle + 1 - start
                            break
                    lock = lock if lock is not None else 10**6
                    worst = max(worst, lock)
                    late += lock > LOCK_LIMIT
            worst = "%d" % worst if worst < 10**6 else "over %d" % (LOCK_LIMIT + 80)
            figure = "worst %s cycles, %d of 2048 over %d" % (worst, late, LOCK_LIMIT)
            report("lock %+d ppm, jitter %.2f UI" % (ppm, jitter), late == 0, figure)

    # An acquisition count that would time out inside the preamble is cleared by the idle line
    # before it
    worst = 0
    restarts = 0
    for delay in range(0, LOCK_LIMIT, 3):
        for ppm in OFFSETS:
            source = LaneSource(start=8 * 40 + (delay % 16) / 4, ppm=ppm)
            source.add_burst([], commas=0)
            start = preamble_cycle(source)
            lane = Lane(params)
            lane.acquire = params.ACQUIRE_TIMEOUT - start - delay
            lock = 10**6
            for cycle, samples in enumerate(source.cycles(start + LOCK_LIMIT + 80)):
                lane.step(samples)
                if lane.locked:
                    lock = cycle + 1 - start
                    break
            worst = max(worst, lock)
            restarts += lane.restarts
    report("acquisition count before the preamble", worst <= LOCK_LIMIT and restarts == 0,
           "worst %d cycles, %d timeouts" % (worst, restarts))


# (A2) BIT EDGES ON THE SAMPLE POINTS
# Line phases of whole samples put one sample in four on the bit edges. Initial phases in steps
# of 1/8 sample over the whole bit start a quarter of the runs with the data sample there.
def edge_distance(source, cycle, p):
    period = 4.0 / (1.0 + source.ppm * 1e-6)
    bit = int((8 * cycle - source.start) // period)
    edge = source.bit_time(bit) % 4
    return abs((p - edge + 2) % 4 - 2)


def check_edge_phases(params):
    runs = 0
    on_edge = 0
    nearest = 2.0
    worst = 0
    for ppm, sample, lead, draw in itertools.product(OFFSETS, range(4), range(40, 72), range(4)):
        runs += 1
        source = LaneSource(start=8 * lead + sample, ppm=ppm, jitter=JITTER, seed=10000 * draw + 100 * lead + sample)
        source.add_burst([], commas=0)
        start = preamble_cycle(source)
        lane = Lane(params)
        lane.phase = 512 * (lead - 40)
        lock = 10**6
        for cycle, samples in enumerate(source.cycles(start + LOCK_LIMIT + 80)):
            lane.step(samples)
            if lane.locked:
                lock = cycle + 1 - start
                break
        worst = max(worst, lock)
        distance = edge_distance(source, cycle, lane.phase >> (params.PHASE_WIDTH - 2))
        nearest = min(nearest, distance)
        on_edge += distance < 0.5
    report("lock, bit edges on the samples", on_edge == 0 and worst <= LOCK_LIMIT,
           "%d starts, %d locked with the data sample on an edge, nearest %.2f samples, worst %d cycles"
           % (runs, on_edge, nearest, worst))

    runs = 0
    failures = []
    for ppm, sample, lead, draw in itertools.product(OFFSETS, range(4), range(40, 72), range(2)):
        runs += 1
        seed = 10000 * draw + 1000 * sample + lead
        data = random_data(20, seed)
        source = LaneSource(start=8 * lead + sample, ppm=ppm, jitter=JITTER, seed=seed)
        source.add_burst(data)
        source.add_idle(160)
        lane = Lane(params)
        lane.phase = 512 * (lead - 40)
        record = run_lane_from(lane, source, len(source.bits) // 2 + lead)
        problems = lane_burst_checks(record, data)
        if problems:
            failures.append((ppm, sample, lead, problems))
    figure = "%d bursts, %d failed" % (runs, len(failures))
    if failures:
        figure += ", first %s" % (failures[0],)
    report("burst recovery, bit edges on the samples", not failures, figure)


# (B) SAMPLE TO PICK LATENCY
def check_latency(params):
    phase_delays = set()
    pick_delays = set()
    for step in range(64):
        source = LaneSource(start=8 * 40 + step / 16, ppm=(-200, 0, 200)[step % 3])
        source.add_burst([], commas=0, preamble=80)
        stream = source.cycles(340)
        lane = Lane(params)
        for cycle in range(330):
            if cycle in (300, 303, 307, 311, 316):
                # flip the edge sample of the second bit boundary in this cycle's samples
                p = lane.phase >> (params.PHASE_WIDTH - 2)
                base = copy.deepcopy(lane)
                flipped = copy.deepcopy(lane)
                base.step(stream[cycle])
                flipped.step(stream[cycle] ^ (1 << ((p + 2) & 7)))
                phase_delay = None
                for delay in range(1, 12):
                    if phase_delay is None and base.phase != flipped.phase:
                        phase_delay = delay
                        phase_delays.add(delay)
                    base.step(stream[cycle + delay])
                    flipped.step(stream[cycle + delay])
                    if base.q != flipped.q:
                        pick_delays.add(delay)
                        break
            lane.step(stream[cycle])
    passed = phase_delays == {3} and bool(pick_delays) and min(pick_delays) == 3
    report("sample to pick latency", passed,
           "new phase in cycle t+%s, first pick change at t+%s"
           % ("/".join(map(str, sorted(phase_delays))), min(pick_delays) if pick_delays else "-"))


def lane_burst_checks(record, data, errors_expected=0):
    writes = [symbol for _, symbol in record["writes"]]
    problems = []
    if [symbol.byte for symbol in writes] != data:
        problems.append("data")
    if [symbol.marker for symbol in writes] != [True] + [False] * (len(data) - 1):
        problems.append("marker")
    if any(symbol.code in (0, 0x3FF) for symbol in writes):
        problems.append("idle written")
    if sum(symbol.code_error or symbol.disparity_error for symbol in writes) != errors_expected:
        problems.append("errors")
    if len(record["ends"]) != 1 or (writes and record["ends"][0] <= record["writes"][-1][0]):
        problems.append("end of burst")
    if record["losses"]:
        problems.append("lock loss")
    return problems


# (C) BURST RECOVERY
def check_recovery(params):
    runs = 0
    failures = []
    margins = []
    for ppm in OFFSETS:
        for phase in (0.0, 0.55, 1.3, 2.05, 2.8, 3.6):
            for offset in range(10):
                runs += 1
                seed = runs
                idle = seed & 1
                disparity = -1 if seed & 2 else 1
                data = random_data(60, seed)
                jitter = JITTER if seed % 3 == 0 else 0.0
                source = LaneSource(start=8 * 30 + phase, ppm=ppm, jitter=jitter, idle=idle, seed=seed)
                source.add_burst(data, disparity=disparity, gap=offset)
                source.add_idle(160)
                record = run_lane(source, len(source.bits) // 2, params)
                problems = lane_burst_checks(record, data)
                if record["lane"].flush_cycle is not None and record["unlocks"]:
                    margins.append(record["unlocks"][-1] - record["lane"].flush_cycle)
                if problems:
                    failures.append((ppm, phase, offset, problems))
    figure = "%d bursts, %d failed" % (runs, len(failures))
    if failures:
        figure += ", first %s" % (failures[0],)
    report("burst recovery", not failures, figure)
    report("end of burst before lock loss", len(margins) == runs and min(margins) >= 1,
           "lock drops %d to %d cycles after FLUSH is entered" % (min(margins), max(margins)))

    # long burst at the offset limits, tracking with the lock-loss rules in force
    failures = []
    for ppm in (-200, 200, 100):
        for phase in (0.0, 1.3, 2.7):
            for jitter in (0.0, JITTER):
                data = random_data(1500, int(phase * 10) + ppm)
                source = LaneSource(start=8 * 50 + phase, ppm=ppm, jitter=jitter, seed=int(phase * 10))
                source.add_burst(data)
                source.add_idle(200)
                record = run_lane(source, len(source.bits) // 2 + 100, params)
                problems = lane_burst_checks(record, data)
                if problems:
                    failures.append((ppm, phase, jitter, problems))
    report("long bursts (1,500 bytes)", not failures,
           "18 bursts, %d failed%s" % (len(failures), ", first %s" % (failures[0],) if failures else ""))


# (D) SINGLE-BIT ERRORS
def check_bit_errors(params):
    # comma formed across D30.5 D3.7 D9.4 D18.0 by one flipped bit
    sequence = [30 | 5 << 5, 3 | 7 << 5, 9 | 4 << 5, 18]
    prefix = random_data(10, 7)
    if burst_characters(prefix)[1] > 0:
        prefix.append(0x20)
    data = prefix + sequence + random_data(20, 8)
    first = 10 * (PREAMBLE_CHARS + COMMA_CHARS + 1 + len(prefix))
    characters, _ = burst_characters(data)
    bits = character_bits(characters)
    window = "".join(str(bit) for bit in bits[first:first + 40])
    bits[first + 24] ^= 1
    comma_made = "".join(str(bit) for bit in bits[first + 21:first + 31]) == "0011111010"
    source = LaneSource(start=8 * 30 + 1.1)
    source.add_bits(bits)
    source.bursts.append({"first_bit": 0, "data": data})
    source.add_idle(160)
    record = run_lane(source, len(source.bits) // 2, params)
    bytes_out = [symbol.byte for _, symbol in record["writes"]]
    damaged = [index for index, (a, b) in enumerate(zip(bytes_out, data)) if a != b]
    hit = len(prefix) + 2
    passed = (window == "0111101010110001000110010111010100110100" and comma_made
              and len(bytes_out) == len(data) and damaged == [hit] and not record["losses"])
    report("comma made by a bit error", passed, "damaged characters %s, expected [%d]" % (damaged, hit))

    # random single-bit errors in data
    failures = 0
    trials = 0
    for seed in range(40):
        data = random_data(30, 100 + seed)
        source = LaneSource(start=8 * 30 + (seed % 16) / 4, ppm=(-200, 0, 200)[seed % 3])
        position = 10 * (PREAMBLE_CHARS + COMMA_CHARS + 1) + random.Random(seed).randrange(10 * len(data))
        source.add_burst(data, flips=(position,))
        source.add_idle(160)
        record = run_lane(source, len(source.bits) // 2, params)
        bytes_out = [symbol.byte for _, symbol in record["writes"]]
        hit = position // 10 - (PREAMBLE_CHARS + COMMA_CHARS + 1)
        damaged = [index for index, (a, b) in enumerate(zip(bytes_out, data)) if a != b]
        trials += 1
        if len(bytes_out) != len(data) or not set(damaged) <= {hit} or record["losses"] or len(record["ends"]) != 1:
            failures += 1
    report("single-bit errors in data", failures == 0, "%d bursts, %d lost the boundary" % (trials, failures))

    # invalid character in data
    data = random_data(40, 9)
    characters, _ = burst_characters(data)
    index = PREAMBLE_CHARS + COMMA_CHARS + 1 + 20
    disparity = -1
    for character in characters[:index]:
        _, _, _, _, disparity = DECODE[(character, disparity)]
    after = DECODE[(characters[index], disparity)][4]
    before_bit = characters[index - 1] & 1
    next_bit = characters[index + 1] >> 9
    for candidate in range(1024):
        _, _, code_error, disparity_error, result = DECODE[(candidate, disparity)]
        run = _longest_run((before_bit << 11) | (candidate << 1) | next_bit, 12)
        if code_error and not disparity_error and result == after and run <= 5:
            break
    characters[index] = candidate
    source = LaneSource(start=8 * 30 + 2.3, ppm=200)
    source.add_bits(character_bits(characters))
    source.bursts.append({"first_bit": 0, "data": data})
    source.add_idle(160)
    record = run_lane(source, len(source.bits) // 2, params)
    expected = data[:]
    expected[20] = 0
    code_errors = sum(symbol.code_error for _, symbol in record["writes"])
    disparity_errors = sum(symbol.disparity_error for _, symbol in record["writes"])
    bytes_out = [symbol.byte for _, symbol in record["writes"]]
    passed = bytes_out == expected and code_errors == 1 and disparity_errors == 0 and len(record["ends"]) == 1
    report("invalid character in data", passed,
           "character %s, %d code error, %d disparity errors, %d of %d bytes right"
           % (format(candidate, "010b"), code_errors, disparity_errors,
              sum(a == b for a, b in zip(bytes_out, expected)), len(expected)))

    # bit error in the last K28.5
    failures = []
    for disparity in (-1, 1):
        for bit in range(10):
            data = random_data(20, 11 + bit)
            source = LaneSource(start=8 * 30 + 0.7 * bit, ppm=(-200, 200)[bit & 1])
            source.add_burst(data, disparity=disparity, flips=(10 * (PREAMBLE_CHARS + COMMA_CHARS - 1) + bit,))
            source.add_idle(160)
            record = run_lane(source, len(source.bits) // 2, params)
            if lane_burst_checks(record, data):
                failures.append((disparity, bit))
    report("bit error in the last K28.5", not failures, "20 cases, failed %s" % (failures or "none"))


def _longest_run(value, width):
    longest = run = 0
    last = None
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        run = run + 1 if bit == last else 1
        last = bit
        longest = max(longest, run)
    return longest


# (E) DESKEW
def lane_streams(lanes, bursts, skews, ppm, seed, gap=40, jitter=0.0):
    generator = random.Random(seed)
    sources = []
    for lane in range(lanes):
        source = LaneSource(start=8 * 30 + 8 * skews[lane] + generator.random() * 4, ppm=ppm,
                            jitter=jitter, idle=generator.randrange(2), seed=seed * 100 + lane)
        for number, data in enumerate(bursts[lane]):
            source.add_burst(data, disparity=generator.choice((-1, 1)), gap=gap if number else 0)
        source.add_idle(200)
        sources.append(source)
    cycles = max(len(source.bits) for source in sources) // 2 + 160
    return [source.cycles(cycles) for source in sources], cycles


def column_frames(bursts):
    frames = []
    lanes = len(bursts)
    for number in range(len(bursts[0])):
        for index in range(len(bursts[0][number])):
            frames.append([bursts[lane][number][index] for lane in range(lanes)])
    return frames


def check_deskew(params):
    lanes = params.TOTAL_LANES
    failures = []
    order = [(7 * lane) % lanes for lane in range(lanes)]
    for spread in range(0, 41):
        skews = [spread * order[lane] / (lanes - 1) / 8 for lane in range(lanes)]
        bursts = [[random_data(30, 1000 * spread + 10 * lane + number) for number in range(2)] for lane in range(lanes)]
        streams, cycles = lane_streams(lanes, bursts, skews, OFFSETS[spread % 3], spread)
        aggregator = Aggregator(streams, params)
        frames = aggregator.run(cycles)
        expected = column_frames(bursts)
        if frames != expected or aggregator.restarts or aggregator.collisions:
            failures.append((spread, len(frames), aggregator.restarts))
    report("deskew %d lanes, skew 0 to 40 cycles" % lanes, not failures,
           "41 spreads of 2 bursts, %d failed%s" % (len(failures), ", first %s" % (failures[0],) if failures else ""))

    # back-pressure, next burst written behind the one being read
    generator = random.Random(5)
    stalls = set()
    cycle = 0
    while cycle < 6000:
        length = generator.randrange(50, 400)
        if generator.random() < 0.5:
            stalls.update(range(cycle, cycle + length))
        cycle += length
    skews = [generator.random() * 5 for _ in range(lanes)]
    bursts = [[random_data(70, 77 * lane + number) for number in range(4)] for lane in range(lanes)]
    streams, cycles = lane_streams(lanes, bursts, skews, 200, 3, gap=24)
    aggregator = Aggregator(streams, params, up_ready=lambda cycle: cycle not in stalls)
    frames = aggregator.run(cycles + 4000)
    passed = frames == column_frames(bursts) and not aggregator.restarts and not aggregator.collisions
    report("deskew with back-pressure", passed,
           "%d of %d frames, FIFO peak %d beats, %d restarts"
           % (len(frames), len(column_frames(bursts)), aggregator.fifo_peak, aggregator.restarts))


# (F) THROUGHPUT
def check_throughput(params):
    lanes = params.TOTAL_LANES
    generator = random.Random(6)
    skews = [generator.random() * 5 for _ in range(lanes)]
    bursts = [[random_data(2200, lane)] for lane in range(lanes)]
    streams, cycles = lane_streams(lanes, bursts, skews, 0, 6)
    aggregator = Aggregator(streams, params)
    aggregator.run(cycles)
    first = aggregator.beats[0][0] + 1000
    counts = []
    for window in range(8):
        start = first + 1000 * window
        counts.append(sum(start <= beat[0] < start + 1000 for beat in aggregator.beats))
    frames_right = aggregator.frames == column_frames(bursts)
    target = 200 * aggregator.beats_per_frame
    passed = frames_right and all(abs(count - target) <= 1 for count in counts)
    report("throughput at 0 ppm", passed, "beats per 1,000 cycles %s, target %d" % (counts, target))

    # the same burst's trailers, numbered past the wrap
    trailers = aggregator.trailers
    numbers = [trailer.number for trailer in trailers]
    flags = [trailer.restart for trailer in trailers]
    masks = set(trailer.mask for trailer in trailers)
    passed = (len(trailers) > 1 << NUMBER_WIDTH and numbers == [index % (1 << NUMBER_WIDTH) for index in range(len(trailers))]
              and flags == [1] + [0] * (len(trailers) - 1) and masks == {(1 << lanes) - 1}
              and not any(trailer.spare for trailer in trailers))
    report("trailer numbering, wrap at 2,048", passed,
           "%d frames, numbers %s, restart flags %d, masks %s"
           % (len(trailers), " ".join(str(number) for number in numbers[2045:2050]), sum(flags),
              " ".join("%05x" % mask for mask in sorted(masks))))


# (G) FAULT INJECTION
def check_faults(params):
    source = LaneSource(start=8 * 30 + 1.0, ppm=200)
    source.add_burst([], commas=0, preamble=100)
    stream = source.cycles(400)
    lane = Lane(params)
    upsets = []
    integrals = []
    for cycle, samples in enumerate(stream):
        lane.step(samples, fault_integral=cycle == 300)
        upsets.append(lane.upset)
        integrals.append(lane.integral)
    reference = Lane(params)
    for samples in stream:
        reference.step(samples)
    passed = sum(upsets) == 1 and lane.integral == reference.integral and lane.phase == reference.phase
    report("integral fault injection", passed, "lane_upset high for %d cycle, loop unchanged %s"
           % (sum(upsets), lane.phase == reference.phase))


# (I) FRAME TRAILER
def character_cycle(lengths, burst, index, gap=40):
    """Approximate cycle of character index of a burst from lane_streams, before skew."""
    bit = sum(10 * (PREAMBLE_CHARS + COMMA_CHARS + 1 + length) + gap for length in lengths[:burst])
    return 30 + (bit + 10 * (PREAMBLE_CHARS + COMMA_CHARS + 1 + index)) // 2


def trailer_run(params, lengths, seed, lock_loss=None, observe=None, **options):
    lanes = params.TOTAL_LANES
    generator = random.Random(seed)
    skews = [generator.random() * 5 for _ in range(lanes)]
    bursts = [[random_data(length, 1000 * seed + 10 * lane + number) for number, length in enumerate(lengths)]
              for lane in range(lanes)]
    streams, cycles = lane_streams(lanes, bursts, skews, 200, seed)
    aggregator = Aggregator(streams, params, **options)
    for cycle in range(cycles + 400):
        if lock_loss is not None and cycle == lock_loss[0]:
            aggregator.lanes[lock_loss[1]].locked = False
        aggregator.step()
        if observe is not None:
            observe(aggregator)
    return aggregator, bursts


def trailer_problems(aggregator, bursts, framed):
    """Check the frames of each alignment against the burst that it framed.

    framed holds (burst, restart flag of the first frame, whole burst sent) for each alignment.
    A frame numbered 0 starts an alignment.
    """
    groups = []
    for index, (frame, trailer) in enumerate(zip(aggregator.frames, aggregator.trailers)):
        if trailer.number == 0 or not groups:
            groups.append([])
        groups[-1].append((index, frame, trailer))
    if len(groups) != len(framed):
        return ["%d alignments, expected %d" % (len(groups), len(framed))]

    problems = []
    for group, (burst, flag, whole) in zip(groups, framed):
        length = len(bursts[0][burst])
        if len(group) > length or (whole and len(group) != length):
            problems.append("alignment of burst %d sent %d of %d frames" % (burst, len(group), length))
        for position, (index, frame, trailer) in enumerate(group):
            if trailer.spare:
                problems.append("frame %d: spare bits set" % index)
            if trailer.number != position:
                problems.append("frame %d: number %d, expected %d" % (index, trailer.number, position))
            if trailer.restart != (flag if position == 0 else 0):
                problems.append("frame %d: restart flag %d" % (index, trailer.restart))
            if position >= length:
                continue
            for lane in range(aggregator.lanes_total):
                if trailer.mask >> lane & 1 and frame[lane] != bursts[lane][burst][position]:
                    problems.append("frame %d: lane %d has mask 1 and a wrong byte" % (index, lane))
    return problems


def first_problems(problems):
    return "%d problems%s" % (len(problems), ", first: %s" % problems[0] if problems else "")


def check_trailer(params):
    lanes = params.TOTAL_LANES
    full = (1 << lanes) - 1

    # frame length at every accepted lane count
    planned = {3: 2, 4: 3, 5: 3}
    beats = {count: beats_per_frame(count * params.PARTITIONS) for count in planned}
    report("frame length with the trailer", beats == planned,
           "beats per frame at LANES = 3, 4, 5: %s" % ", ".join(str(beats[count]) for count in sorted(beats)))

    # one lane disabled, up_ready low until the second burst's markers are recorded, so that
    # the first burst's tail is read in DRAIN and its last columns are in flight at the align
    disabled = 7
    enable = full & ~(1 << disabled)
    lengths = [120, 40]
    stall = character_cycle(lengths, 1, 0) + 60
    aggregator, bursts = trailer_run(params, lengths, 21, enable=enable, up_ready=lambda cycle: cycle >= stall)
    problems = trailer_problems(aggregator, bursts, [(0, 1, True), (1, 0, True)])
    masks = set(trailer.mask for trailer in aggregator.trailers)
    silent = all(frame[disabled] == 0 for frame in aggregator.frames)
    report("trailer, lane disabled throughout", not problems and masks == {enable} and silent,
           "%d frames, masks %s, lane %d bytes all 0x00 %s, %s"
           % (len(aggregator.frames), " ".join("%05x" % mask for mask in sorted(masks)), disabled, silent,
              first_problems(problems)))

    aligns = [cycle for cycle, kind, _ in aggregator.log if kind in ("align", "start")]
    in_flight = 0
    if len(aligns) == 2:
        in_flight = sum(read < aligns[1] < read + COLUMN_DELAY for read in aggregator.read_cycles[:lengths[0]])
    report("trailer, columns in flight at a burst start", not problems and len(aligns) == 2 and in_flight >= 1,
           "%d burst starts, %d columns of the first burst reached the frame builder after the second start, %s"
           % (len(aligns), in_flight, first_problems(problems)))

    # three bursts, up_ready low until the second is written to its end while the first
    # drains. The third burst must start an alignment of its own.
    lengths = [120, 40, 40]
    stall = character_cycle(lengths, 1, 40) + 60
    ends = [[] for _ in range(lanes)]

    def record_ends(aggregator):
        for lane_index, lane in enumerate(aggregator.lanes):
            if lane.end_of_burst:
                ends[lane_index].append(aggregator.reads)

    aggregator, bursts = trailer_run(params, lengths, 70, observe=record_ends, up_ready=lambda cycle: cycle >= stall)
    problems = trailer_problems(aggregator, bursts, [(0, 1, True), (1, 0, True), (2, 0, True)])
    if aggregator.frames != column_frames(bursts):
        problems.append("%d frames, expected %d in burst order" % (len(aggregator.frames), sum(lengths)))
    if aggregator.restarts or aggregator.collisions:
        problems.append("%d restarts, %d collisions" % (aggregator.restarts, aggregator.collisions))
    third = sum(lengths[:2])
    first = aggregator.trailers[third] if len(aggregator.trailers) > third else None
    if first is None or first.number != 0 or first.restart != 0:
        problems.append("first frame of the third burst: %s" % (first,))
    in_drain = sum(len(reads) == 3 and reads[1] < lengths[0] for reads in ends)
    aligns = sum(1 for _, kind, _ in aggregator.log if kind in ("align", "start"))
    report("trailer, burst ended during a drain", not problems and in_drain == lanes,
           "%d of %d lanes ended burst 2 before burst 1 was read, %d burst starts, frame %d number %s flag %s, %s"
           % (in_drain, lanes, aligns, third, first.number if first else "-", first.restart if first else "-",
              first_problems(problems)))

    # bursts stacked behind a stalled drain: the first fills the FIFO and leaves its tail in
    # the lanes, and the others are written while up_ready stays low. Each burst is aligned on
    # its own marker and numbered from 0, with no restart, however many are stacked.
    first = params.FIFO_DEPTH // beats_per_frame(lanes) + 5
    for name, lengths, seed in (("four of 8 to 40 characters", [first, 23, 8, 40, 17], 80),
                                ("eight of 1 to 3 characters", [first, 1, 3, 2, 1, 3, 2, 1, 2], 81)):
        release = character_cycle(lengths, len(lengths) - 1, lengths[-1]) + 50
        stall = character_cycle(lengths, 0, 0)
        aggregator, bursts = trailer_run(params, lengths, seed,
                                         up_ready=lambda cycle: not stall <= cycle < release)
        problems = trailer_problems(aggregator, bursts, [(0, 1, True)] + [(burst, 0, True) for burst in range(1, len(lengths))])
        if aggregator.frames != column_frames(bursts):
            problems.append("%d frames, expected %d in burst order" % (len(aggregator.frames), sum(lengths)))
        if aggregator.restarts or aggregator.collisions:
            problems.append("%d restarts, %d collisions" % (aggregator.restarts, aggregator.collisions))
        peak = max(aggregator.unread_peak) if aggregator.unread_peak else 0
        stacked = aggregator.stacked_peak
        report("trailer, %s stacked" % name, not problems and stacked >= len(lengths) - 2,
               "%d frames, up to %d bursts behind the one read, lane peak %d characters, %s"
               % (len(aggregator.frames), stacked, peak, first_problems(problems)))

    # a lane disabled in the first burst and enabled again in the second, at five phases
    # of the column reads. The reads decided in the 3 cycles before the new enables hold
    # carry its 0x00 with mask bit 0.
    changed = 12
    lengths = [60, 60, 60]
    failures = []
    in_flight = 0
    for offset in range(5):
        off = character_cycle(lengths, 0, 30) + offset
        on = character_cycle(lengths, 1, 30) + offset
        aggregator, bursts = trailer_run(params, lengths, 30 + offset,
                                         changes={off: (full & ~(1 << changed), False), on: (full, False)})
        problems = trailer_problems(aggregator, bursts, [(0, 1, False), (1, 1, False), (2, 1, True)])
        cleared = [index for index, (read, trailer) in enumerate(zip(aggregator.read_cycles, aggregator.trailers))
                   if read < off and not trailer.mask >> changed & 1]
        expected = [index for index, read in enumerate(aggregator.read_cycles) if off - 3 <= read < off]
        if cleared != expected or any(aggregator.frames[index][changed] for index in cleared):
            problems.append("mask bit cleared in frames %s, expected %s" % (cleared, expected))
        between = [trailer.mask for read, trailer in zip(aggregator.read_cycles, aggregator.trailers) if off <= read < on]
        if any(mask >> changed & 1 for mask in between):
            problems.append("mask bit set while the lane was disabled")
        in_flight += len(expected)
        if problems:
            failures.append((offset, problems[0]))
    report("trailer, lane enable changes in a burst", not failures and in_flight >= 1,
           "5 phases, %d columns in flight at the disable, %d failed%s"
           % (in_flight, len(failures), ", first %s" % (failures[0],) if failures else ""))

    # a forced lock loss in the first burst, at ten phases of the column reads. A read
    # decided in the restart's decision cycle leaves with the old number and flag.
    lengths = [60, 40]
    failures = []
    let_through = 0
    for offset in range(10):
        loss = character_cycle(lengths, 0, 30) + offset
        aggregator, bursts = trailer_run(params, lengths, 40 + offset, lock_loss=(loss, 3))
        problems = trailer_problems(aggregator, bursts, [(0, 1, False), (1, 1, True)])
        restarts = [(cycle, reason) for cycle, kind, reason in aggregator.log if kind == "restart"]
        if [reason for _, reason in restarts] != ["lock loss"]:
            problems.append("restarts %s" % restarts)
        else:
            let_through += restarts[0][0] in aggregator.read_cycles
        if problems:
            failures.append((offset, problems[0]))
    report("trailer, restart on lock loss", not failures and let_through >= 1,
           "10 phases, %d with a read in the restart's decision cycle, %d failed%s"
           % (let_through, len(failures), ", first %s" % (failures[0],) if failures else ""))

    # overflow of a 400-column burst under a long up_ready low
    lengths = [400, 40]
    stall = character_cycle(lengths, 0, 400)
    aggregator, bursts = trailer_run(params, lengths, 50, up_ready=lambda cycle: cycle >= stall)
    problems = trailer_problems(aggregator, bursts, [(0, 1, False), (1, 1, True)])
    restarts = [(cycle, reason) for cycle, kind, reason in aggregator.log if kind == "restart"]
    sent = sum(1 for read in aggregator.read_cycles if restarts and read <= restarts[0][0])
    report("trailer, restart on overflow", not problems and [reason for _, reason in restarts] == ["overflow"],
           "restarts %s, %d of 400 columns read up to the restart, %s"
           % ([reason for _, reason in restarts], sent, first_problems(problems)))

    # REALIGN in the first burst
    lengths = [60, 40]
    realign = character_cycle(lengths, 0, 30)
    aggregator, bursts = trailer_run(params, lengths, 60, changes={realign: (None, True)})
    problems = trailer_problems(aggregator, bursts, [(0, 1, False), (1, 1, True)])
    restarts = [reason for _, kind, reason in aggregator.log if kind == "restart"]
    report("trailer, REALIGN in a burst", not problems and restarts == ["configuration"],
           "restarts %s, %d frames, %s" % (restarts, len(aggregator.frames), first_problems(problems)))


# (J) LOCK HELD THROUGH THE BURST
HELD_WORKERS = 8
PREAMBLE_CYCLES = 5 * PREAMBLE_CHARS
COMMA_CYCLES = 5 * (COMMA_CHARS + 1)


def held_burst(lane, source, cycles, start, data):
    """Run one burst of a lane that goes on from its state. Return the lock time, whether
    lock was lost before FLUSH, whether the burst came out right, the tracking windows as
    (part, balance), and the data sample's distance from the bit edge at lock."""
    par = lane.params
    first = None
    distance = None
    lost = False
    windows = []
    writes = []
    ends = losses = 0
    lane.flush_cycle = None
    for cycle, samples in enumerate(source.cycles(cycles)):
        if cycle >= start and lane.locked and lane.window == par.LOCK_WINDOW - 1 and lane.flush_cycle is None:
            part = (cycle - start >= PREAMBLE_CYCLES) + (cycle - start >= PREAMBLE_CYCLES + COMMA_CYCLES)
            windows.append((part, lane.balance + lane.pd))
        locked = lane.locked
        lane.step(samples)
        if cycle >= start and lane.locked and first is None:
            first = cycle + 1 - start
            distance = edge_distance(source, cycle, lane.phase >> (par.PHASE_WIDTH - 2))
        if cycle >= start and locked and not lane.locked and lane.flush_cycle is None:
            lost = True
        if lane.write:
            writes.append(lane.write[1].byte)
        ends += lane.end_of_burst
        losses += lane.lock_loss
    right = writes == data and ends == 1 and losses == 0
    return first, lost, right, windows, distance


def held_far_side(job):
    # A lane just enabled, whose preamble's second edge comes half a sample late
    params, ppm, lead, phase, seed = job
    data = random_data(20, seed)
    source = LaneSource(start=8 * lead + phase, ppm=ppm, jitter=JITTER, seed=seed)
    source.add_burst(data)
    source.add_idle(160)
    source.shifts[1] = 0.5
    start = preamble_cycle(source)
    first, lost, right, _, _ = held_burst(Lane(params), source, len(source.bits) // 2 + lead, start, data)
    return first, lost, right


def held_bursts(params, seed, generator, longest_gap, ppm, jitter, count=60, alternate=False):
    # Bursts on one lane with idle gaps of 40 bits up to longest_gap and a new line phase each. With
    # alternate, every other burst has the offset -ppm.
    lane = Lane(params)
    bursts = []
    for number in range(count):
        gap = generator.randrange(40, longest_gap + 1)
        lead = 4 * gap + 4 * generator.random()
        data = random_data(generator.randrange(10, 41), 1000 * seed + number)
        offset = -ppm if alternate and number % 2 else ppm
        source = LaneSource(start=lead, ppm=offset, jitter=jitter, seed=1000 * seed + number)
        source.add_burst(data)
        source.add_idle(60)
        start = preamble_cycle(source)
        bursts.append(held_burst(lane, source, len(source.bits) // 2 + int(lead) // 8 + 2, start, data))
    return bursts


def held_series(job):
    params, seed = job
    generator = random.Random(seed)
    ppm, jitter = (200.0, 0.0) if seed % 4 == 0 else (generator.uniform(-112, 200), JITTER)
    return held_bursts(params, seed, generator, 2500, ppm, jitter)


def held_close(job):
    # The lane loses lock in each gap of 40 to 120 bits
    params, seed = job
    generator = random.Random(seed)
    return held_bursts(params, seed, generator, 120, generator.uniform(-200, 200), JITTER)


def held_alternating(job):
    params, seed, jitter, count = job
    generator = random.Random(seed)
    return held_bursts(params, seed, generator, 1200, 200.0 if seed % 2 else -200.0, jitter, count, alternate=True)


def held_map(function, jobs):
    with multiprocessing.Pool(min(HELD_WORKERS, multiprocessing.cpu_count())) as pool:
        return pool.map(function, jobs, chunksize=4)


def check_lock_held(params):
    jobs = [(params, ppm, lead, 3 + step / 16, 100 * lead + step)
            for ppm in (-112, -50, 0, 50, 100, 150, 200) for lead in range(40, 72) for step in range(6, 11)]
    runs = held_map(held_far_side, jobs)
    lost = sum(run[1] for run in runs)
    wrong = sum(not run[2] for run in runs)
    worst = max(run[0] if run[0] is not None else 10**6 for run in runs)
    report("lock held, far side of the eye", not lost and not wrong and worst <= LOCK_LIMIT,
           "%d bursts, lock lost in %d, %d bursts wrong, worst lock %d cycles" % (len(runs), lost, wrong, worst))

    series = [burst for run in held_map(held_series, [(params, seed) for seed in range(32)]) for burst in run]
    lost = sum(burst[1] for burst in series)
    wrong = sum(not burst[2] for burst in series)
    worst = max(burst[0] if burst[0] is not None else 10**6 for burst in series)
    peaks = [0, 0, 0]
    pair = 0
    for burst in series:
        windows = burst[3]
        for part, balance in windows:
            peaks[part] = max(peaks[part], abs(balance))
        for (_, one), (_, two) in zip(windows, windows[1:]):
            pair = max(pair, min(abs(one), abs(two)))
    report("lock held, bursts in series", not lost and not wrong and worst <= LOCK_LIMIT,
           "%d bursts, lock lost in %d, %d bursts wrong, worst lock %d cycles" % (len(series), lost, wrong, worst))
    report("tracking imbalance once locked", pair <= params.LOSS_MAX_IMBALANCE,
           "|B| up to %d in the preamble, %d in the comma run, %d in data, two windows in a row both %d or more"
           % (peaks[0], peaks[1], peaks[2], pair))


# (K) SHORT GAPS
# Lock is lost in each gap. No window from before the preamble may count towards lock, and no lane
# may lock with its data sample near the bit edges (the far side of the eye).
CLOSE_JOBS = 400


def check_close_bursts(params):
    series = [burst for run in held_map(held_close, [(params, seed) for seed in range(CLOSE_JOBS)]) for burst in run]
    wrong = sum(not burst[2] for burst in series)
    lost = sum(burst[1] for burst in series)
    times = [burst[0] if burst[0] is not None else 10**6 for burst in series]
    nearest = min(burst[4] if burst[4] is not None else 0.0 for burst in series)
    report("short gaps, bursts in series",
           not wrong and not lost and 2 * params.LOCK_WINDOW <= min(times) and max(times) <= LOCK_LIMIT and nearest >= 0.75,
           "%d bursts, %d wrong, lock lost in %d, lock %d to %d cycles, data sample at lock %.2f samples or more "
           "from the bit edge" % (len(series), wrong, lost, min(times), max(times), nearest))


# (L) OFFSET ALTERNATING BETWEEN BURSTS
# Each burst has the other extreme offset from the one before it, so that a burst starts where the
# one before left the integral, about 210 from its own settling value, unless the idle line clears it.
ALTERNATING_JOBS = 256


def check_alternating(params):
    for jitter, count in ((0.0, 1000), (JITTER, 250)):
        jobs = [(params, seed, jitter, count) for seed in range(ALTERNATING_JOBS)]
        series = [burst for run in held_map(held_alternating, jobs) for burst in run]
        lost = sum(burst[1] for burst in series)
        wrong = sum(not burst[2] for burst in series)
        times = [burst[0] if burst[0] is not None else 10**6 for burst in series]
        late = sum(time > LOCK_LIMIT for time in times)
        report("alternating offset, jitter %.2f UI" % jitter, not lost and not wrong and not late,
               "%d bursts, %d locked later than %d cycles, lock lost in %d, %d bursts wrong, lock %d to %d cycles"
               % (len(series), late, LOCK_LIMIT, lost, wrong, min(times), max(times)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a cdr_pkg constant")
    parser.add_argument("--proposed", action="store_true", help="use the proposed lock and loss values")
    parser.add_argument("--only", default="abcdefghijkl")
    arguments = parser.parse_args()

    overrides = dict(PROPOSED) if arguments.proposed else {}
    for item in arguments.set:
        name, value = item.split("=")
        overrides[name] = int(value)
    params = Params(**overrides)
    if overrides:
        print("overrides: %s" % ", ".join("%s=%d" % item for item in sorted(overrides.items())))

    began = time.time()
    checks = {"a": check_lock, "b": check_latency, "c": check_recovery, "d": check_bit_errors,
              "e": check_deskew, "f": check_throughput, "g": check_faults, "h": check_edge_phases,
              "i": check_trailer, "j": check_lock_held, "k": check_close_bursts,
              "l": check_alternating}
    for key in arguments.only:
        try:
            checks[key](params)
        except Exception as error:
            report("check %s" % key, False, "raised %s: %s" % (type(error).__name__, error))

    failed = [name for name, passed, _ in results if not passed]
    print("%d checks, %d failed, %.0f s" % (len(results), len(failed), time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
