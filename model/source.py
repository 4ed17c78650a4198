import numpy as np

# 8B/10B TABLES, bit a in the most significant bit, negative running disparity form
CODE_6B = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
CODE_4B = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
K28_6B = 0b001111
ALTERNATE_7 = 0b0111
CONTROL_7 = (23, 27, 29, 30)

D21_5 = 0xB5
K28_5 = 0xBC
K27_7 = 0xFB

PREAMBLE_CHARS = 48
COMMA_CHARS = 24


def ones(value):
    return bin(value).count("1")


def sub_block_disparity(code, width, disparity):
    # Balanced 111000 and 1100 leave the disparity negative, 000111 and 0011 positive.
    count = ones(code)
    half = width // 2
    if count > half:
        return 1
    if count < half:
        return -1
    if code == (0b111000 if width == 6 else 0b1100):
        return -1
    if code == (0b000111 if width == 6 else 0b0011):
        return 1
    return disparity


def encode(byte, control=False, disparity=-1):
    """Return the 10-bit character and the running disparity after it."""
    x = byte & 31
    y = byte >> 5
    if control and not (x == 28 or (y == 7 and x in CONTROL_7)):
        raise ValueError("no control character K%d.%d" % (x, y))

    six = K28_6B if control and x == 28 else CODE_6B[x]
    if disparity > 0 and (ones(six) != 3 or six == 0b111000):
        six ^= 0b111111
    disparity = sub_block_disparity(six, 6, disparity)

    if y == 7 and (control or (disparity < 0 and x in (17, 18, 20)) or (disparity > 0 and x in (11, 13, 14))):
        four = ALTERNATE_7
    else:
        four = CODE_4B[y]
    if disparity > 0 and (ones(four) != 2 or four == 0b1100):
        four ^= 0b1111
    if control and x == 28 and disparity < 0 and y in (1, 2, 5, 6):
        four ^= 0b1111
    disparity = sub_block_disparity(four, 4, disparity)

    return (six << 4) | four, disparity


def encode_stream(symbols, disparity=-1):
    """symbols is a list of (byte, control). Returns the characters and the final disparity."""
    characters = []
    for byte, control in symbols:
        character, disparity = encode(byte, control, disparity)
        characters.append(character)
    return characters, disparity


def burst_symbols(data, preamble=PREAMBLE_CHARS, commas=COMMA_CHARS):
    symbols = [(D21_5, False)] * preamble + [(K28_5, True)] * commas + [(K27_7, True)]
    return symbols + [(byte, False) for byte in data]


def burst_characters(data, disparity=-1, preamble=PREAMBLE_CHARS, commas=COMMA_CHARS):
    return encode_stream(burst_symbols(data, preamble, commas), disparity)


def character_bits(characters):
    bits = np.zeros(10 * len(characters), dtype=np.uint8)
    for index, character in enumerate(characters):
        for bit in range(10):
            bits[10 * index + bit] = (character >> (9 - bit)) & 1
    return bits


# OVERSAMPLING
def oversample(bits, start, samples, ppm=0.0, jitter=0.0, idle=0, rng=None, shifts=None):
    """Sample a bit sequence 4x.

    Bit n starts at start + n * 4 / (1 + ppm * 1e-6) sample periods. Sample k is taken at
    time k and gets the bit whose interval holds it, and the idle level outside the bits.
    jitter is the RMS displacement of every bit boundary in unit intervals, clipped at 0.3 UI
    so that boundaries keep their order. shifts maps the number of a bit to a further
    displacement of its leading boundary, in samples.
    """
    period = 4.0 / (1.0 + ppm * 1e-6)
    edges = start + np.arange(len(bits) + 1) * period
    if jitter > 0.0:
        rng = rng if rng is not None else np.random.default_rng(0)
        noise = np.clip(rng.normal(0.0, jitter, len(edges) - 2), -0.3, 0.3) * 4.0
        edges[1:-1] += noise
    for bit, shift in (shifts or {}).items():
        edges[bit] += shift
    time = np.arange(samples)
    index = np.searchsorted(edges, time, side="right") - 1
    inside = (index >= 0) & (index < len(bits))
    values = np.full(samples, idle, dtype=np.uint8)
    values[inside] = bits[index[inside]]
    return values


def pack_cycles(samples):
    """Pack samples into one 8-bit word per cycle, sample 0 in bit 0."""
    count = len(samples) // 8
    words = samples[: 8 * count].reshape(count, 8).astype(np.int64) << np.arange(8)
    return [int(word) for word in words.sum(axis=1)]


class LaneSource:
    """Serial stream of one lane: bursts separated by idle, sampled 4x.

    start is the time of the first bit in samples. It carries the lane's skew and phase.
    Every burst is placed after gap bits of idle that follow the previous one.
    """

    def __init__(self, start=64.0, ppm=0.0, jitter=0.0, idle=0, seed=0):
        self.start = start
        self.ppm = ppm
        self.jitter = jitter
        self.idle = idle
        self.rng = np.random.default_rng(seed)
        self.bits = []
        self.bursts = []
        self.shifts = {}

    def add_bits(self, bits):
        self.bits.extend(int(bit) for bit in bits)

    def add_idle(self, count):
        self.bits.extend([self.idle] * count)

    def add_burst(self, data, disparity=-1, gap=0, preamble=PREAMBLE_CHARS, commas=COMMA_CHARS, flips=()):
        """Append a burst. flips holds bit positions, counted from its first bit, to invert."""
        self.add_idle(gap)
        characters, _ = burst_characters(data, disparity, preamble, commas)
        bits = character_bits(characters)
        for position in flips:
            bits[position] ^= 1
        self.bursts.append({"first_bit": len(self.bits), "data": list(data), "characters": characters})
        self.add_bits(bits)

    def bit_time(self, bit):
        return self.start + bit * 4.0 / (1.0 + self.ppm * 1e-6)

    def cycles(self, count):
        samples = oversample(np.array(self.bits, dtype=np.uint8), self.start, 8 * count,
                             self.ppm, self.jitter, self.idle, self.rng, self.shifts)
        return pack_cycles(samples)
