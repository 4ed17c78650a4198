import os
import re
from collections import deque, namedtuple

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cdr_pkg.sv")


# PACKAGE CONSTANTS
def load_package(path=PACKAGE):
    values = {}
    pattern = re.compile(r"\s*localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name, expression = match.groups()
            expression = re.sub(r"\d+'b([01_]+)", lambda m: str(int(m.group(1).replace("_", ""), 2)), expression)
            values[name] = int(eval(expression.replace("/", "//"), {}, dict(values)))
    return values


class Params:
    """Package constants, with keyword overrides for trial values."""

    def __init__(self, **overrides):
        self.__dict__.update(load_package())
        for name, value in overrides.items():
            if name not in self.__dict__:
                raise KeyError(name)
            setattr(self, name, value)


# 8B/10B DECODER
def _ones(value):
    return bin(value).count("1")


def _sub_block(code, width, disparity):
    """Return (required entry disparity or 0, disparity after the sub-block)."""
    count = _ones(code)
    half = width // 2
    if count > half:
        return -1, 1
    if count < half:
        return 1, -1
    if code == (0b111000 if width == 6 else 0b1100):
        return -1, -1
    if code == (0b000111 if width == 6 else 0b0011):
        return 1, 1
    return 0, disparity


def _build_decoder():
    from source import CODE_6B, CODE_4B, ALTERNATE_7, CONTROL_7, encode

    six = {}
    for x, code in enumerate(CODE_6B):
        six[code] = x
        if _ones(code) != 3 or code == 0b111000:
            six[code ^ 0b111111] = x
    four = {}
    for y, code in enumerate(CODE_4B):
        four[code] = y
        if _ones(code) != 2 or code == 0b1100:
            four[code ^ 0b1111] = y
    four[ALTERNATE_7] = 7
    four[ALTERNATE_7 ^ 0b1111] = 7
    k28_four = {0b001111: {}, 0b110000: {}}
    for y in range(8):
        for disparity in (-1, 1):
            character, _ = encode(28 | y << 5, True, disparity)
            k28_four[character >> 4][character & 15] = y

    table = {}
    for disparity in (-1, 1):
        for character in range(1024):
            upper = character >> 4
            lower = character & 15
            need, middle = _sub_block(upper, 6, disparity)
            disparity_error = need != 0 and need != disparity
            need, after = _sub_block(lower, 4, middle)
            disparity_error = disparity_error or (need != 0 and need != middle)
            code_error = upper not in six and upper not in (0b001111, 0b110000) or lower not in four
            if code_error:
                byte, control = 0, False
            elif upper in k28_four:
                byte = 28 | k28_four[upper].get(lower, four[lower]) << 5
                control = True
            else:
                x = six[upper]
                y = four[lower]
                control = x in CONTROL_7 and lower in (ALTERNATE_7, ALTERNATE_7 ^ 0b1111)
                byte = x | y << 5
            table[(character, disparity)] = (byte, control, code_error, disparity_error, after)
    return table


DECODE = _build_decoder()


def decode(character, disparity):
    """Return (byte, control, code_error, disparity_error, next disparity)."""
    return DECODE[(character, disparity)]


# PHASE DETECTOR TABLE, indexed by w[p+12:p+4]
# Entries are (early minus late votes, transitions, straddles). A straddle is a boundary whose
# data samples agree while its edge sample differs. A cycle with one votes 2 by the phase's
# upper half in place of its early and late votes.
def _build_detector():
    table = []
    for bits in range(512):
        votes = 0
        transitions = 0
        straddles = 0
        for k in (0, 1):
            a = (bits >> (4 * k)) & 1
            e = (bits >> (4 * k + 2)) & 1
            b = (bits >> (4 * k + 4)) & 1
            if a != b:
                transitions += 1
                votes += 1 if e == a else -1
            elif e != a:
                straddles += 1
        table.append((votes, transitions, straddles))
    return table


DETECTOR = _build_detector()

HUNT, COMMA, MARKER, DATA, FLUSH = range(5)
STATE_NAMES = ("HUNT", "COMMA", "MARKER", "DATA", "FLUSH")


class Symbol:
    __slots__ = ("code", "first", "byte", "control", "code_error", "disparity_error", "marker")

    def __init__(self, code, first):
        self.code = code
        self.first = first
        self.byte = 0
        self.control = False
        self.code_error = False
        self.disparity_error = False
        self.marker = False


class Lane:
    """One cdr_lane, cycle by cycle, from the S0 samples to the lane buffer.

    Call step() once per cycle with the 8 samples held in S0 in that cycle and the
    controls as the lane logic sees them (after the partition's input flops). After
    step() the port attributes (write, end_of_burst, lock_loss, upset, locked, aligned)
    hold the values at the partition's ports in that cycle.
    """

    # An idle line clears the integral and the acquisition count. The bench's case generator
    # turns this off to find lines on which the rule decides the lock.
    idle_restart = True

    def __init__(self, params=None, index=0):
        self.params = params if params is not None else Params()
        self.index = index
        self.reset()

    def reset(self):
        par = self.params
        self.phase_mask = (1 << par.PHASE_WIDTH) - 1
        self.integral_max = (1 << (par.INTEGRAL_WIDTH - 1)) - 1
        self.integral_min = -(1 << (par.INTEGRAL_WIDTH - 1))
        self.commas = (par.K28_5_NEG, par.K28_5_POS)
        self.delimiters = (par.K27_7_NEG, par.K27_7_POS)

        # S0 to S3
        self.previous = 0
        self.w1 = self.w2 = self.w3 = 0
        self.pd = 0
        self.transitions = 0
        self.straddle = False
        self.phase = 0
        self.integral = 0
        self.q = 0
        self.picked = ()

        # lock detector
        self.locked = False
        self.window = 0
        self.edge_count = 0
        self.balance = 0
        self.straddles = 0
        self.quiet = 0
        self.good_windows = 0
        self.pd_phase = 0
        self.bad_windows = 0
        self.acquire = 0
        self.restarts = 0

        # S4 comma alignment
        self.history = 0
        self.aligned = False
        self.bit_count = 0
        self.last_bit = 0
        self.run = 0
        self.s4_symbol = None
        self.s4_quiet = False

        # S5 decoder
        self.disparity = -1
        self.s5_symbol = None
        self.s5_quiet = False

        # S6 burst control
        self.state = HUNT
        self.others = 2
        self.delay = []
        self.flush_cycle = None
        self.leave = False

        # buffer
        self.memory = [0] * self.params.BUFFER_DEPTH
        self.write_pointer = 0
        self.marker_address = None
        self.read_pointer = 0
        self.pending_write = None
        self.sram_written = None
        self.pending_read = None
        self.pending_end = False
        self.end_port = False
        self.pending_loss = False
        self.fault_pending = False
        self.upset_pending = False

        # ports and observation
        self.write = None
        self.end_of_burst = False
        self.lock_loss = False
        self.upset = False
        self.read_word = None
        self.collision = False
        self.first_lock = None
        self.cycle = -1

    # PORT SIDE OF THE BUFFER
    def _buffer_cycle(self, fault_parity):
        self.read_word = None
        self.collision = False
        if self.pending_read is not None:
            address = self.pending_read
            self.read_word = self.memory[address]
            if self.pending_write is not None and self.pending_write[0] == address:
                self.collision = True
            self.pending_read = None

        self.write = self.sram_written
        self.sram_written = None
        if self.pending_write is not None:
            address, symbol = self.pending_write
            word = symbol.byte | (int(symbol.control) << 8)
            parity = _ones(word) & 1
            if fault_parity:
                parity ^= 1
            self.memory[address] = word | parity << 9
            self.sram_written = (address, symbol)
            self.pending_write = None

    def step(self, samples, restart=False, align=False, read=False, fault_integral=False, fault_parity=False):
        par = self.params
        self.cycle += 1
        self._buffer_cycle(fault_parity)
        self.end_of_burst = self.end_port
        self.end_port = self.pending_end
        self.lock_loss = self.pending_loss
        self.upset = self.upset_pending
        self.pending_end = False
        self.pending_loss = False
        self.upset_pending = self.fault_pending
        self.fault_pending = fault_integral

        locked = self.locked

        # S6 BURST CONTROL
        leave = False
        state = self.state
        if state == FLUSH:
            while self.delay and _all_equal(self.delay[0].code):
                self.delay.pop(0)
            if self.delay:
                self._write(self.delay.pop(0))
            else:
                self.pending_end = True
                self.state = HUNT
                leave = True
        elif not locked:
            if state != HUNT:
                self.pending_loss = True
                self.state = HUNT
                self.delay = []
        elif restart and state != HUNT:
            self.state = COMMA
            self.delay = []
            self.others = 2
        else:
            symbol = self.s5_symbol
            quiet = self.s5_quiet
            if state == HUNT:
                if symbol is not None and symbol.first:
                    self.state = COMMA
                    self.others = 0
            elif state == COMMA:
                if symbol is not None:
                    if symbol.code in self.commas:
                        self.others = 0
                    elif self.others <= 1 and _near(symbol.code, self.delimiters):
                        self.state = MARKER
                    else:
                        self.others = min(self.others + 1, 2)
                if quiet and self.state == COMMA:
                    self.state = HUNT
                    leave = True
            elif state == MARKER:
                if symbol is not None:
                    symbol.marker = True
                    self.delay.append(symbol)
                    self.state = DATA
                elif quiet:
                    self.state = HUNT
                    leave = True
            else:
                if symbol is not None:
                    self.delay.append(symbol)
                    if len(self.delay) > par.WRITE_DELAY_CHARS:
                        self._write(self.delay.pop(0))
                if quiet:
                    self.state = FLUSH
                    self.flush_cycle = self.cycle

        # buffer read port
        if align and self.marker_address is not None:
            self.read_pointer = self.marker_address
        if read:
            self.pending_read = self.read_pointer
            self.read_pointer = (self.read_pointer + 1) % par.BUFFER_DEPTH

        # S5 DECODER
        symbol = self.s4_symbol
        if symbol is not None:
            if symbol.first:
                self.disparity = -1
            byte, control, code_error, disparity_error, self.disparity = DECODE[(symbol.code, self.disparity)]
            symbol.byte = byte
            symbol.control = control
            symbol.code_error = code_error
            symbol.disparity_error = disparity_error
        self.s5_symbol = symbol
        self.s5_quiet = self.s4_quiet

        # S4 COMMA ALIGNMENT
        if not locked or self.leave:
            self.aligned = False
        self.leave = leave
        symbol = None
        history = self.history
        run = self.run
        last_bit = self.last_bit
        for bit in self.picked:
            run = run + 1 if bit == last_bit else 1
            last_bit = bit
            history = ((history << 1) | bit) & 0x3FFFFF
            if self.aligned:
                self.bit_count += 1
                if self.bit_count == 10:
                    self.bit_count = 0
                    symbol = Symbol(history & 0x3FF, False)
            elif locked and (history & 0x3FF) in self.commas:
                self.aligned = True
                self.bit_count = 0
                symbol = Symbol(history & 0x3FF, True)
        self.history = history
        self.run = min(run, par.EOB_QUIET_BITS)
        self.last_bit = last_bit
        self.s4_symbol = symbol
        self.s4_quiet = self.aligned and self.run >= par.EOB_QUIET_BITS

        # S3 PHASE PICK
        p = self.phase >> (par.PHASE_WIDTH - 2)
        upper = (self.phase >> (par.PHASE_WIDTH - 3)) & 1
        q = self.q
        w3 = self.w3
        if q == 3 and p == 0:
            self.picked = ((w3 >> 12) & 1,)
        elif q == 0 and p == 3:
            self.picked = ((w3 >> 7) & 1, (w3 >> 11) & 1, (w3 >> 15) & 1)
        else:
            self.picked = ((w3 >> (8 + p)) & 1, (w3 >> (12 + p)) & 1)
        self.q = p

        # S2 LOCK DETECTOR
        pd = self.pd
        transitions = self.transitions
        edge_count = self.edge_count + transitions
        balance = self.balance + pd
        straddles = min(self.straddles + self.straddle, par.LOCK_MAX_STRADDLES + 1)
        self.quiet = 0 if transitions else min(self.quiet + 1, par.LOSS_QUIET_CYCLES)
        # A line quiet for LOSS_QUIET_CYCLES starts the window and the streak again, every cycle
        # until its next transition: the windows then lie wholly on the new burst
        line_idle = self.quiet >= par.LOSS_QUIET_CYCLES
        window_end = self.window == par.LOCK_WINDOW - 1 and not line_idle
        clear_integral = False
        if locked:
            lose = line_idle
            if window_end:
                bad = edge_count < par.LOSS_MIN_EDGES or abs(balance) > par.LOSS_MAX_IMBALANCE
                self.bad_windows = self.bad_windows + 1 if bad else 0
                lose = lose or self.bad_windows >= 2
            if lose:
                self.locked = False
                self.good_windows = 0
                self.bad_windows = 0
                self.acquire = 0
        else:
            self.acquire += 1
            if self.acquire >= par.ACQUIRE_TIMEOUT:
                self.acquire = 0
                self.restarts += 1
                clear_integral = True
            if window_end:
                good = (straddles <= par.LOCK_MAX_STRADDLES and edge_count >= par.LOCK_MIN_EDGES
                        and abs(balance) <= par.LOCK_MAX_IMBALANCE)
                self.good_windows = self.good_windows + 1 if good else 0
                if self.good_windows >= 2:
                    self.locked = True
                    self.good_windows = 0
                    self.bad_windows = 0
                    self.acquire = 0
                    if self.first_lock is None:
                        self.first_lock = self.cycle + 1
        if line_idle:
            self.good_windows = 0
            if self.idle_restart:
                self.acquire = 0
                clear_integral = True
        if window_end or line_idle:
            self.window = 0
            self.edge_count = 0
            self.balance = 0
            self.straddles = 0
        else:
            self.window += 1
            self.edge_count = edge_count
            self.balance = balance
            self.straddles = straddles

        # S2 LOOP FILTER
        if locked:
            kp, ki = par.KP_TRACK, par.KI_TRACK
        else:
            kp, ki = par.KP_ACQUIRE, par.KI_ACQUIRE
        integral = self.integral
        if self.points_back(self.pd_phase, p, pd):
            pd = 0
        self.phase = (self.phase + pd * (1 << kp) + (integral >> par.INTEGRAL_SHIFT)) & self.phase_mask
        if clear_integral:
            self.integral = 0
        else:
            self.integral = max(self.integral_min, min(self.integral_max, integral + pd * (1 << ki)))

        # S1 PHASE DETECTOR
        self.pd_phase = p
        votes, self.transitions, straddles = DETECTOR[(self.w1 >> (p + 4)) & 511]
        self.straddle = straddles > 0
        if self.straddle:
            self.pd = 2 if upper else -2
        else:
            self.pd = votes

        # S0 WINDOW
        window = self.previous | (samples << 8)
        self.w3 = self.w2
        self.w2 = self.w1
        self.w1 = window
        self.previous = samples

    @staticmethod
    def points_back(pd_phase, p, pd):
        """A vote taken in the neighbouring sample that points back to it, which is dropped."""
        return (pd_phase == (p + 1) % 4 and pd > 0) or (pd_phase == (p - 1) % 4 and pd < 0)

    def _write(self, symbol):
        address = self.write_pointer
        if symbol.marker:
            self.marker_address = address
        self.pending_write = (address, symbol)
        self.write_pointer = (address + 1) % self.params.BUFFER_DEPTH


def _all_equal(code):
    return code == 0 or code == 0x3FF


def _near(code, targets):
    return any(_ones(code ^ target) <= 1 for target in targets)


# TOP
WAIT, RUN = range(2)
DESKEW_NAMES = ("WAIT", "RUN")

COMMAND_DELAY = 2          # deskew decision to the lane logic
READ_RETURN = 3            # SRAM read to the frame builder
COLUMN_DELAY = COMMAND_DELAY + 1 + READ_RETURN     # deskew decision to the frame builder
RESTART_BLIND = 4
FIFO_OUTPUT_DELAY = 3      # FIFO write to up_valid

# FRAME TRAILER, bits 63:32 of the last beat
# cdr_top_pkg is not in rtl/, which keeps the release 1.1 sources, so its frame layout is
# repeated here.
TRAILER_BITS = 32
RESTART_BIT = 20           # beat bit 52, the lane mask below it
NUMBER_LSB = 21            # beat bits 63:53
NUMBER_WIDTH = 11

Trailer = namedtuple("Trailer", "mask restart number spare")


def beats_per_frame(total_lanes):
    return (8 * total_lanes + TRAILER_BITS + 63) // 64


def decode_trailer(frame, total_lanes):
    """Trailer of a frame given as its bytes, lowest first. spare ORs every unused bit."""
    word = int.from_bytes(bytes(frame[-4:]), "little")
    mask = word & ((1 << total_lanes) - 1)
    spare = (word >> total_lanes) & ((1 << (RESTART_BIT - total_lanes)) - 1)
    spare |= int.from_bytes(bytes(frame[total_lanes:-4]), "little")
    return Trailer(mask, word >> RESTART_BIT & 1, word >> NUMBER_LSB, spare)


class Aggregator:
    """cdr_top with its lanes: deskew, column reads, frame builder and uplink FIFO.

    streams holds one list per lane of 8-bit sample words, one per cycle. A lane whose
    enable bit is 0 is not simulated and reads as 0x00. up_ready is a function of the
    cycle, always 1 by default. changes maps a cycle to (enable, realign), a configuration
    that the top applies from that cycle on: the new enables (None keeps them) and the
    REALIGN strobe. In that cycle restart_request is high.

    frames and trailers hold what the uplink carried, one entry per frame, and read_cycles
    the decision cycle of each column read.
    """

    def __init__(self, streams, params=None, enable=None, up_ready=None, fault_parity=0, changes=None):
        self.params = params if params is not None else Params()
        par = self.params
        self.lanes_total = len(streams)
        if self.lanes_total > RESTART_BIT:
            raise ValueError("the trailer's lane mask holds %d lanes" % RESTART_BIT)
        self.beats_per_frame = beats_per_frame(self.lanes_total)
        self.streams = streams
        self.enable = enable if enable is not None else (1 << self.lanes_total) - 1
        self.enabled = [lane for lane in range(self.lanes_total) if self.enable >> lane & 1]
        self.lanes = [Lane(par, lane) for lane in range(self.lanes_total)]
        self.up_ready = up_ready if up_ready is not None else (lambda cycle: True)
        self.fault_parity = fault_parity
        self.changes = dict(changes or {})

        self.state = WAIT
        self.unread = [0] * self.lanes_total                  # unread characters written inside bursts
        self.column = 0                                       # column of the next read
        self.starts = set()                                   # start columns of the bursts behind the one read
        self.marker_column = [0] * self.lanes_total
        self.marked = [False] * self.lanes_total              # marker written in the open window
        self.writing = [False] * self.lanes_total             # inside a burst
        self.last_start = -100
        self.unread_peak = [0] * self.lanes_total
        self.stacked_peak = 0
        self.timer = None
        self.timer_expired = False
        self.last_read = -100
        self.blind_until = -1
        self.last_restart = None
        self.credit = par.FIFO_DEPTH

        # The configuration that follows a core reset changes the enables from 0 and so
        # restarts the deskew logic. The first frame therefore carries the restart flag.
        self.number = 0
        self.restart_flag = self.enable != 0
        self.issued = {}

        self.commands = {}
        self.pending_events = []
        self.columns = {}
        self.fifo = deque()
        self.fifo_peak = 0
        self.beats = []
        self.frames = []
        self.trailers = []
        self.read_cycles = []
        self.partial = []
        self.cycle = 0

        self.counters = {name: [0] * self.lanes_total for name in
                         ("code_error", "disparity_error", "parity_error", "lock_loss", "overflow", "upset")}
        self.log = []
        self.collisions = 0
        self.restarts = 0
        self.aligns = 0
        self.reads = 0

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self.frames

    def step(self):
        cycle = self.cycle
        restart_request = self._configure(cycle)
        restart, align, read, _ = self.commands.pop(cycle, (False, False, False, False))

        # LANES
        # The lanes load a read's data from the enables that the top held 3 cycles after
        # the decision, the cycle in which the model's lanes read their SRAM. A lane
        # disabled by then sends 0x00, so its mask bit is cleared.
        issued = self.issued.pop(cycle, None)
        column = None
        if issued is not None:
            column = [(0, False)] * self.lanes_total
            mask, flag, number = issued
            trailer = (mask & self.enable) | flag << RESTART_BIT | number << NUMBER_LSB
        events = []
        for lane_index, lane in enumerate(self.lanes):
            if not self.enable >> lane_index & 1:
                continue
            stream = self.streams[lane_index]
            samples = stream[cycle] if cycle < len(stream) else 0
            lane.step(samples, restart, align, read, False, bool(self.fault_parity >> lane_index & 1))
            if lane.collision:
                self.collisions += 1
            if lane.read_word is not None:
                if column is None:
                    raise AssertionError("lane %d read without a column read in cycle %d" % (lane_index, cycle))
                word = lane.read_word
                column[lane_index] = (word & 0xFF, bool(_ones(word & 0x3FF) & 1))
            if lane.write or lane.end_of_burst or lane.lock_loss:
                events.append((lane_index, lane.write, lane.end_of_burst, lane.lock_loss))
        if column is not None:
            self.columns[cycle + READ_RETURN] = (column, trailer)

        # FRAME BUILDER
        built = self.columns.pop(cycle, None)
        if built is not None:
            column, trailer = built
            for lane_index, (_, parity_error) in enumerate(column):
                if parity_error:
                    self.counters["parity_error"][lane_index] += 1
            for beat in range(self.beats_per_frame):
                data = 0
                for slot in range(8):
                    lane_index = 8 * beat + slot
                    if lane_index < self.lanes_total:
                        data |= column[lane_index][0] << (8 * slot)
                last = beat == self.beats_per_frame - 1
                if last:
                    data |= trailer << (64 - TRAILER_BITS)
                self.fifo.append((cycle + beat + FIFO_OUTPUT_DELAY, data, last))
            self.fifo_peak = max(self.fifo_peak, len(self.fifo))
            if len(self.fifo) > self.params.FIFO_DEPTH:
                raise AssertionError("uplink FIFO overflow in cycle %d" % cycle)

        # UPLINK
        popped = False
        if self.fifo and self.fifo[0][0] <= cycle and self.up_ready(cycle):
            _, data, last = self.fifo.popleft()
            popped = True
            self.beats.append((cycle, data, last))
            self.partial.append(data)
            if last:
                frame = []
                for data in self.partial:
                    frame.extend((data >> (8 * slot)) & 0xFF for slot in range(8))
                self.frames.append(frame[: self.lanes_total])
                self.trailers.append(decode_trailer(frame, self.lanes_total))
                self.partial = []

        # DESKEW
        self._deskew(cycle, self.pending_events, restart_request)
        self._number_and_flag(cycle)
        self.pending_events = events
        if popped:
            self.credit += 1
        self.cycle += 1

    def _configure(self, cycle):
        change = self.changes.get(cycle)
        if change is None:
            return False
        enable, realign = change
        if enable is None:
            enable = self.enable
        for lane_index in range(self.lanes_total):
            if enable >> lane_index & 1 and not self.enable >> lane_index & 1:
                lane = Lane(self.params, lane_index)
                lane.cycle = cycle - 1
                self.lanes[lane_index] = lane
        request = realign or enable != self.enable
        self.enable = enable
        self.enabled = [lane for lane in range(self.lanes_total) if enable >> lane & 1]
        return request

    def _number_and_flag(self, cycle):
        # Registers of cdr_frame_trailer, updated by this cycle's decisions as by
        # ctl_align, ctl_read and ctl_restart a cycle later. A read let through in a
        # restart's decision cycle keeps the old flag.
        restart, _, read, start = self.commands.get(cycle + COMMAND_DELAY, (False, False, False, False))
        if read:
            self.issued[cycle + COMMAND_DELAY + 1] = (self.enable, self.restart_flag, self.number)
        if start:
            self.number = 0
        elif read:
            self.number = (self.number + 1) % (1 << NUMBER_WIDTH)
        if restart:
            self.restart_flag = True
        elif read:
            self.restart_flag = False

    def _send(self, cycle, restart=False, align=False, read=False, start=False):
        key = cycle + COMMAND_DELAY
        old = self.commands.get(key, (False, False, False, False))
        self.commands[key] = (old[0] or restart, old[1] or align, old[2] or read, old[3] or start)

    def _restart(self, cycle, reason):
        self._send(cycle, restart=True)
        self.log.append((cycle, "restart", reason))
        self.restarts += 1
        self.state = WAIT
        self._clear_counts()
        self.marker_column = [0] * self.lanes_total
        self.marked = [False] * self.lanes_total
        self.writing = [False] * self.lanes_total
        self.timer = None
        self.timer_expired = False
        self.blind_until = cycle + RESTART_BLIND
        self.last_restart = cycle

    def _clear_counts(self):
        self.unread = [0] * self.lanes_total
        self.column = 0
        self.starts = set()

    def _deskew(self, cycle, events, restart_request=False):
        """Deskew of cdr_deskew: each character written inside a burst has a column, the
        column of the next read plus the lane's unread count. The first enabled lane records
        the start column of each burst behind the one read, reads stop there, and the next
        burst starts there without ctl_align, however many bursts are stacked."""
        par = self.params
        enabled = self.enabled
        bpf = self.beats_per_frame
        depth = par.BUFFER_DEPTH
        reference = enabled[0] if enabled else None

        # decisions on the state at the start of the cycle
        running = self.state == RUN
        ready = bool(enabled) and all(self.unread[lane] >= 1 for lane in enabled)
        at_start = self.column in self.starts
        at_marker = any(self.marked[lane] and self.marker_column[lane] == self.column for lane in enabled)
        any_marked = any(self.marked[lane] for lane in enabled)
        spaced = cycle - self.last_read >= bpf and cycle != self.last_start + 1
        stalled = running and spaced and (not ready or at_start or at_marker)
        drained = (stalled and not ready and not at_start and not at_marker and not any_marked
                   and not any(self.writing[lane] for lane in enabled))

        # column read
        if (running and ready and not at_start and not at_marker and spaced
                and self.credit >= bpf and not restart_request):
            self._send(cycle, read=True)
            self.last_read = cycle
            self.read_cycles.append(cycle)
            self.credit -= bpf
            self.reads += 1
            self.column = (self.column + 1) % depth
            for lane in enabled:
                self.unread[lane] -= 1

        # lane events
        if cycle > self.blind_until:
            for lane, write, end_of_burst, lock_loss in events:
                if write is not None:
                    symbol = write[1]
                    if symbol.code_error:
                        self.counters["code_error"][lane] += 1
                    if symbol.disparity_error:
                        self.counters["disparity_error"][lane] += 1
                    if symbol.marker:
                        self.marker_column[lane] = (self.column + self.unread[lane]) % depth
                        self.marked[lane] = True
                        self.writing[lane] = True
                        if self.timer is None:
                            self.timer = 0
                        if running and lane == reference:
                            self.starts.add(self.marker_column[lane])
                    if self.writing[lane]:
                        self.unread[lane] += 1
                if end_of_burst:
                    self.writing[lane] = False
                if lock_loss:
                    self.counters["lock_loss"][lane] += 1
            if any(lock_loss for _, _, _, lock_loss in events):
                self._restart(cycle, "lock loss")
                return
            full = [lane for lane in enabled if self.unread[lane] >= par.OVERFLOW_LEVEL]
            if full:
                for lane in full:
                    self.counters["overflow"][lane] += 1
                self._restart(cycle, "overflow")
                return

        for lane in enabled:
            self.unread_peak[lane] = max(self.unread_peak[lane], self.unread[lane])
        self.stacked_peak = max(self.stacked_peak, len(self.starts))

        # configuration
        # A restart is carried out in the cycle after its decision, in which the RTL takes
        # no other restart.
        if restart_request and self.last_restart != cycle - 1:
            self._restart(cycle, "configuration")
            return

        # skew window: opened by the first marker of a burst, closed when every enabled lane
        # has marked it. In RUN the markers must all lie in the reference's column.
        all_marked = bool(enabled) and all(self.marked[lane] for lane in enabled)
        if self.timer is not None and not all_marked:
            self.timer += 1
            if self.timer >= par.DESKEW_TIMEOUT:
                self.timer_expired = True
        if running and all_marked:
            if any(self.marker_column[lane] != self.marker_column[reference] for lane in enabled):
                self._restart(cycle, "marker columns")
                return
            self.marked = [False] * self.lanes_total
            self.timer = None

        # state
        if self.state == WAIT:
            if all_marked:
                self._align(cycle)
            elif self.timer_expired:
                self._restart(cycle, "skew timeout")
        elif stalled and self.timer_expired:
            self._restart(cycle, "skew timeout")
        elif stalled and at_start and not any_marked:
            self._send(cycle, start=True)
            self.log.append((cycle, "start", None))
            self.starts.discard(self.column)
            self.last_start = cycle
        elif drained:
            self.state = WAIT
            self._clear_counts()

    def _align(self, cycle):
        self._send(cycle, align=True, start=True)
        self.log.append((cycle, "align", None))
        self.aligns += 1
        self.state = RUN
        self.marked = [False] * self.lanes_total
        self.timer = None
        self.timer_expired = False


def expected_frames(streams, cycles=None, **options):
    """Frames that the uplink carries for the given lane sample streams.

    Returns (frames, aggregator). Each frame is a list of one byte per lane, lane 0 first,
    and aggregator.trailers holds its trailer.
    """
    if cycles is None:
        cycles = max(len(stream) for stream in streams) + 200
    aggregator = Aggregator(streams, **options)
    aggregator.run(cycles)
    return aggregator.frames, aggregator
