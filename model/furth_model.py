"""Bit-exact model of the Furth-VP ring of four chips."""

import numpy as np

# SIZES

CHIPS = 4
LINES = 4
VICTIMS = 4
GROUPS = 4
TONES = 1536
PAIRS = 768
BANKS = 3
BANK_PAIRS = 256
BANK_WORDS = 2048
BEATS_PER_SLOT = 12

# NUMBER FORMATS

SYMBOL_BITS = 12
MANTISSA_BITS = 7
EXPONENT_BITS = 4
SUM_BITS = 12
OUTPUT_BITS = 14

PRODUCT_SHIFT = 15
MERGE_SHIFT = 21

# COEFFICIENT STORE LAYOUT

WEST = 0
EAST = 1
COLUMN_NAMES = ("w", "e")

# Column and block bit of each group, and its victim block relative to c.
GROUP_WORD = ((WEST, 0), (EAST, 0), (WEST, 1), (EAST, 1))
GROUP_BLOCK_OFFSET = (-1, -2, 1, 0)


# INTEGER HELPERS

def to_signed(field, bits):
    field = np.asarray(field, dtype=np.int64) & ((1 << bits) - 1)
    return field - ((field >> (bits - 1)) << bits)


def to_field(value, bits):
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def round_half_even(total, shift=MERGE_SHIFT):
    total = np.asarray(total, dtype=np.int64)
    quotient = total >> shift
    remainder = total & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    carry = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + carry


# COEFFICIENT WORD

def pack_coef_words(mantissa, exponent):
    """Pack mantissas [..., victim, re/im] and exponents [...] into words."""
    mantissa = np.asarray(mantissa, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64)
    low = -(1 << (MANTISSA_BITS - 1))
    if mantissa.min(initial=0) < low or mantissa.max(initial=0) > -low - 1:
        raise ValueError("mantissa out of range")
    if exponent.min(initial=0) < 0 or exponent.max(initial=0) > 15:
        raise ValueError("exponent out of range")

    word = to_field(exponent, EXPONENT_BITS).astype(np.uint64) << np.uint64(56)
    for victim in range(VICTIMS):
        for part in range(2):
            field = to_field(mantissa[..., victim, part], MANTISSA_BITS)
            word |= field.astype(np.uint64) << np.uint64(14 * victim + 7 * part)
    return word


def unpack_coef_words(words):
    """Split words into mantissas [..., victim, re/im] and exponents [...]."""
    words = np.asarray(words, dtype=np.uint64)
    mantissa = np.empty(words.shape + (VICTIMS, 2), dtype=np.int64)
    for victim in range(VICTIMS):
        for part in range(2):
            field = (words >> np.uint64(14 * victim + 7 * part)) & np.uint64(0x7F)
            mantissa[..., victim, part] = to_signed(field.astype(np.int64), MANTISSA_BITS)
    exponent = ((words >> np.uint64(56)) & np.uint64(0xF)).astype(np.int64)
    return mantissa, exponent


def pack_coef_word(mantissa, exponent):
    return int(pack_coef_words(mantissa, exponent))


def coef_addr(column, pair, line, block_bit):
    if not 0 <= pair < PAIRS:
        raise ValueError("tone pair out of range")
    return (column << 13) | (pair << 3) | (line << 1) | block_bit


def split_coef_addr(address):
    return (address >> 13) & 1, (address >> 3) & 0x3FF, (address >> 1) & 3, address & 1


def bank_address(pair, line, block_bit):
    return ((pair % BANK_PAIRS) << 3) | (line << 1) | block_bit


class CoefStore:
    """Six banks of one chip, held as words[column, pair, line, block bit]."""

    def __init__(self, words=None):
        if words is None:
            words = np.zeros((2, PAIRS, LINES, 2), dtype=np.uint64)
        self.words = np.array(words, dtype=np.uint64)

    def copy(self):
        return CoefStore(self.words)

    def write(self, address, data):
        column, pair, line, block_bit = split_coef_addr(address)
        if pair >= PAIRS:
            raise ValueError("tone pair out of range")
        self.words[column, pair, line, block_bit] = np.uint64(data)

    def bank(self, column, index):
        pairs = slice(BANK_PAIRS * index, BANK_PAIRS * (index + 1))
        return self.words[column, pairs].reshape(BANK_WORDS)

    def banks(self):
        return {f"{COLUMN_NAMES[column]}{index}": self.bank(column, index)
                for column in (WEST, EAST) for index in range(BANKS)}

    def tone_words(self, group):
        column, block_bit = GROUP_WORD[group]
        return self.words[column, np.arange(TONES) // 2, :, block_bit]


def stores_by_symbol(initial, writes, count):
    """Stores in force for symbols 0 to count-1, one list of chips each.

    writes[chip] is a list of (symbol, coef_addr, data); a write tagged n
    takes effect from symbol n on.
    """
    current = [store.copy() for store in initial]
    schedule = []
    for symbol in range(count):
        for chip in range(CHIPS):
            for tag, address, data in writes[chip]:
                if tag == symbol:
                    current[chip].write(address, data)
        schedule.append([store.copy() for store in current])
    return schedule


# TONE ARITHMETIC

def accumulate(symbols, words):
    """Exact sum of the four own-line products, scale 2^-32.

    symbols is [tone, line, re/im], words is [tone, line]; the result is
    [tone, victim, re/im].
    """
    mantissa, exponent = unpack_coef_words(words)
    x_re = symbols[:, :, 0, None]
    x_im = symbols[:, :, 1, None]
    m_re = mantissa[..., 0]
    m_im = mantissa[..., 1]

    product_re = x_re * m_re - x_im * m_im
    product_im = x_re * m_im + x_im * m_re

    weight = (np.int64(1) << (PRODUCT_SHIFT - exponent))[:, :, None]
    return np.stack([(product_re * weight).sum(axis=1),
                     (product_im * weight).sum(axis=1)], axis=-1)


def merge(accumulator, upstream=None, own=None, bits=SUM_BITS):
    total = np.array(accumulator, dtype=np.int64)
    if upstream is not None:
        total += np.asarray(upstream, dtype=np.int64) * (1 << MERGE_SHIFT)
    if own is not None:
        total += np.asarray(own, dtype=np.int64) * (1 << MERGE_SHIFT)
    return saturate(round_half_even(total), bits), total


# RING

def run_symbol(symbols, stores):
    """One symbol of the whole ring.

    symbols is [chip, tone, line, re/im]. Returns results and unrounded
    sums S, both [chip, group, tone, victim, re/im]; group g of chip c is
    stage g+1 of victim block c+GROUP_BLOCK_OFFSET[g].
    """
    shape = (CHIPS, GROUPS, TONES, VICTIMS, 2)
    results = np.zeros(shape, dtype=np.int64)
    totals = np.zeros(shape, dtype=np.int64)

    for group in range(GROUPS):
        last = group == GROUPS - 1
        for chip in range(CHIPS):
            accumulator = accumulate(symbols[chip], stores[chip].tone_words(group))
            upstream = results[(chip - 1) % CHIPS, group - 1] if group else None
            own = symbols[chip] if last else None
            bits = OUTPUT_BITS if last else SUM_BITS
            results[chip, group], totals[chip, group] = merge(accumulator, upstream, own, bits)
    return results, totals


def run_ring(symbols, schedule):
    """All symbols: symbols is [symbol, chip, tone, line, re/im]."""
    runs = [run_symbol(symbols[n], schedule[n]) for n in range(len(schedule))]
    return np.stack([r for r, _ in runs]), np.stack([t for _, t in runs])


def ring_slots(results, delay):
    """Ring slots one chip sends in a symbol, [slot, beat, re/im].

    results is the chip's [group, tone, victim, re/im].
    """
    slots = np.zeros((TONES + 2 * delay, BEATS_PER_SLOT, 2), dtype=np.int64)
    for group in range(3):
        slots[group * delay:group * delay + TONES, 4 * group:4 * group + 4] = results[group]
    return slots


# LINK WORDS

def pack_complex(values, bits):
    """{im, re} of [..., re/im] as one unsigned field of 2*bits."""
    values = np.asarray(values, dtype=np.int64)
    return (to_field(values[..., 1], bits) << bits) | to_field(values[..., 0], bits)


# ROUNDING AND SATURATION COUNTS

COUNT_NAMES = ("ties_up", "ties_down", "sat_high", "sat_low")


def stage_counts(totals):
    """Counts [stage, kind] over totals [..., group, tone, victim, re/im]."""
    counts = np.zeros((GROUPS, len(COUNT_NAMES)), dtype=np.int64)
    half = 1 << (MERGE_SHIFT - 1)
    for group in range(GROUPS):
        total = totals[..., group, :, :, :]
        bits = OUTPUT_BITS if group == GROUPS - 1 else SUM_BITS
        high = (1 << (bits - 1)) - 1
        tie = (total & ((1 << MERGE_SHIFT) - 1)) == half
        odd = ((total >> MERGE_SHIFT) & 1) == 1
        rounded = round_half_even(total)
        counts[group] = (np.count_nonzero(tie & odd), np.count_nonzero(tie & ~odd),
                         np.count_nonzero(rounded > high), np.count_nonzero(rounded < -high - 1))
    return counts


# TONE-0 MARKS

MARK_WAIT = 8192


def symbol_bases(strobes, marks, wait=MARK_WAIT):
    """Mark count each symbol takes as its base, or None.

    strobes are the cycles at which symbols start, marks (cycle, count)
    pairs in arrival order. A symbol takes the newest unused mark at its
    strobe, or else the first one to arrive within wait cycles of it and
    before the next strobe. Taking a mark uses every older one too.
    """
    bases = []
    used = 0
    for index, start in enumerate(strobes):
        end = start + wait
        if index + 1 < len(strobes):
            end = min(end, strobes[index + 1])
        ready = [i for i in range(used, len(marks)) if marks[i][0] <= start]
        later = [i for i in range(used, len(marks)) if start < marks[i][0] < end]
        if ready:
            taken = ready[-1]
        elif later:
            taken = later[0]
        else:
            bases.append(None)
            continue
        bases.append(marks[taken][1])
        used = taken + 1
    return bases
