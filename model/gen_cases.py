"""Write the ring test cases under tests/cases from the reference model."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

import furth_model as fm

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# CASE TABLE

CASES = {
    "w6": dict(delay=6, count=3, dense=False, seed=1006),
    "w3": dict(delay=3, count=2, dense=False, seed=1003),
    "w10": dict(delay=10, count=2, dense=False, seed=1010),
    "ring6": dict(delay=6, count=3, dense=True, seed=2006),
    "ring3": dict(delay=3, count=2, dense=True, seed=2003),
    "ring10": dict(delay=10, count=2, dense=True, seed=2010),
}

# VALUE MIX

SYMBOL_EXTREMES = (-2048, 2047, 0)
MANTISSA_EXTREMES = (-64, 63, 0, 32, -32)
EXTREME_SHARE = 0.05
SPARSE_EXPONENT_WEIGHTS = [0.2, 0.16, 0.16, 0.14, 0.14] + [0.2 / 11] * 11
DENSE_EXPONENT_WEIGHTS = [0.08, 0.08, 0.12, 0.12, 0.12] + [0.48 / 11] * 11

# Orientations of a stress mantissa: with every own line at (x, x) the four
# products line up, so |A| is close to 4 and stages 1 to 3 saturate. Stage 4
# takes only (63, 0), whose products share the sign of the own symbol.
STRESS_MANTISSAS = ((63, 0), (-64, 0), (0, 63), (0, -64))
STRESS_HIGH = 2047
STRESS_LOW = -2048

# A lone word of exponent 0 with every mantissa part at +-32 makes each sum
# 2^20 times a sum of two symbol parts, so about half of them are exact ties.
TIE_MANTISSAS = (32, -32)

SPARSE_WORDS = (50, 58)
LATE_WRITES = (4, 8)
LATE_MARGIN = 200


@dataclasses.dataclass
class Case:
    name: str
    delay: int
    count: int
    dense: bool
    symbols: np.ndarray
    initial: list
    writes: list


# RANDOM VALUES

def with_extremes(rng, values, extremes):
    pick = rng.random(values.shape)
    for index, value in enumerate(extremes):
        chosen = (pick >= index * EXTREME_SHARE) & (pick < (index + 1) * EXTREME_SHARE)
        values[chosen] = value
    return values


def random_symbols(rng, shape):
    return with_extremes(rng, rng.integers(-2048, 2048, size=shape), SYMBOL_EXTREMES)


def random_words(rng, shape, weights):
    mantissa = with_extremes(rng, rng.integers(-64, 64, size=shape + (fm.VICTIMS, 2)),
                             MANTISSA_EXTREMES)
    exponent = rng.choice(16, size=shape, p=np.array(weights) / sum(weights))
    return fm.pack_coef_words(mantissa, exponent)


def random_word(rng):
    return int(random_words(rng, (), SPARSE_EXPONENT_WEIGHTS))


# SPARSE COEFFICIENTS

def stress_word(rng, last_stage):
    mantissa = np.zeros((fm.VICTIMS, 2), dtype=np.int64)
    for victim in range(fm.VICTIMS):
        mantissa[victim] = STRESS_MANTISSAS[0 if last_stage else rng.integers(4)]
    return fm.pack_coef_word(mantissa, 0)


def tie_word(rng):
    return fm.pack_coef_word(rng.choice(TIE_MANTISSAS, size=(fm.VICTIMS, 2)), 0)


def late_pair_limit(delay):
    return (fm.TONES - 2 - 3 * delay - LATE_MARGIN) // 2


def plant_stress(rng, words, stress_pairs):
    for group, pair in enumerate(stress_pairs):
        column, block_bit = fm.GROUP_WORD[group]
        for line in range(fm.LINES):
            words[fm.coef_addr(column, pair, line, block_bit)] = stress_word(rng, group == 3)


def sparse_writes(rng, delay, count, stress_pairs, tie_pairs):
    """Writes of one chip: stress clusters, tie words, one cluster per bank
    and block bit, single words, then a few changes for each later symbol."""
    words = {}
    reserved = set(stress_pairs) | set(tie_pairs)

    plant_stress(rng, words, stress_pairs)
    for group, pair in enumerate(tie_pairs):
        column, block_bit = fm.GROUP_WORD[group]
        words[fm.coef_addr(column, pair, int(rng.integers(fm.LINES)), block_bit)] = tie_word(rng)

    def free_pair(low, high):
        while True:
            pair = int(rng.integers(low, high))
            if pair not in reserved:
                return pair

    for column in (fm.WEST, fm.EAST):
        for bank in range(fm.BANKS):
            for block_bit in range(2):
                pair = free_pair(bank * fm.BANK_PAIRS, (bank + 1) * fm.BANK_PAIRS)
                lines = rng.choice(fm.LINES, size=int(rng.integers(2, 4)), replace=False)
                for line in lines:
                    words[fm.coef_addr(column, pair, int(line), block_bit)] = random_word(rng)

    target = int(rng.integers(SPARSE_WORDS[0], SPARSE_WORDS[1] + 1))
    while len(words) < target:
        address = fm.coef_addr(int(rng.integers(2)), free_pair(0, fm.PAIRS),
                               int(rng.integers(fm.LINES)), int(rng.integers(2)))
        words.setdefault(address, random_word(rng))

    writes = [(0, address, data) for address, data in words.items()]

    limit = late_pair_limit(delay)
    planted = {address for address in words if fm.split_coef_addr(address)[1] in reserved}
    for symbol in range(1, count):
        chosen = {}
        wanted = int(rng.integers(LATE_WRITES[0], LATE_WRITES[1] + 1))
        while len(chosen) < wanted:
            kind = rng.random()
            used = sorted(address for address, data in words.items()
                          if data and address not in planted
                          and fm.split_coef_addr(address)[1] <= limit)
            if kind < 0.7 and used:
                address = used[int(rng.integers(len(used)))]
                data = 0 if kind < 0.15 else random_word(rng)
            else:
                address = fm.coef_addr(int(rng.integers(2)), free_pair(0, limit + 1),
                                       int(rng.integers(fm.LINES)), int(rng.integers(2)))
                data = random_word(rng)
            if address not in chosen:
                chosen[address] = data
        for address, data in chosen.items():
            words[address] = data
            writes.append((symbol, address, data))

    return sorted(writes, key=lambda write: (write[0], fm.split_coef_addr(write[1])[1], write[1]))


# CASE BUILD

def build_case(name):
    spec = CASES[name]
    rng = np.random.default_rng(spec["seed"])
    delay, count = spec["delay"], spec["count"]
    symbols = random_symbols(rng, (count, fm.CHIPS, fm.TONES, fm.LINES, 2))

    reserved = rng.choice(late_pair_limit(delay) + 1, size=(2, fm.CHIPS, fm.GROUPS),
                          replace=False).tolist()
    stress, ties = reserved

    if spec["dense"]:
        initial = []
        for chip in range(fm.CHIPS):
            store = fm.CoefStore(random_words(rng, (2, fm.PAIRS, fm.LINES, 2),
                                              DENSE_EXPONENT_WEIGHTS))
            planted = {}
            plant_stress(rng, planted, stress[chip])
            for address, data in planted.items():
                store.write(address, data)
            initial.append(store)
        writes = [[] for _ in range(fm.CHIPS)]
    else:
        initial = [fm.CoefStore() for _ in range(fm.CHIPS)]
        writes = [sparse_writes(rng, delay, count, stress[chip], ties[chip])
                  for chip in range(fm.CHIPS)]

    for chip in range(fm.CHIPS):
        for pair in stress[chip]:
            symbols[:, chip, 2 * pair] = STRESS_HIGH
            symbols[:, chip, 2 * pair + 1] = STRESS_LOW

    return Case(name, delay, count, spec["dense"], symbols, initial, writes)


def run_case(case):
    schedule = fm.stores_by_symbol(case.initial, case.writes, case.count)
    return fm.run_ring(case.symbols, schedule)


def missing_coverage(counts):
    """Stages and kinds whose count is zero."""
    return [f"stage {stage + 1} {fm.COUNT_NAMES[kind]}"
            for stage in range(fm.GROUPS) for kind in range(len(fm.COUNT_NAMES))
            if counts[stage, kind] == 0]


# FILES

def hex_lines(values, digits):
    return "".join(f"{int(value):0{digits}x}\n" for value in np.ravel(values))


def tone_lines(values, bits):
    """Words {line3, line2, line1, line0} of [tone, line, re/im]."""
    fields = fm.pack_complex(values, bits)
    digits = 2 * bits // 4
    return "".join("".join(f"{int(field):0{digits}x}" for field in tone[::-1]) + "\n"
                   for tone in fields)


def write_case(case, results, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()
    slots = fm.TONES + 2 * case.delay

    params = [case.delay, case.count] + [len(w) for w in case.writes] + [slots, fm.TONES]
    (directory / "params.hex").write_text(hex_lines(params, 4))

    for chip in range(fm.CHIPS):
        prefix = directory / f"chip{chip}_"
        upstream = (chip - 1) % fm.CHIPS

        if case.dense:
            for name, bank in case.initial[chip].banks().items():
                pathlib.Path(f"{prefix}bank_{name}.hex").write_text(hex_lines(bank, 16))
        else:
            lines = "".join(f"{symbol:04x}{address:04x}{data:016x}\n"
                            for symbol, address, data in case.writes[chip])
            pathlib.Path(f"{prefix}coef.hex").write_text(lines)

            for name, source in (("ring_in", upstream), ("ring_out", chip)):
                beats = [fm.pack_complex(fm.ring_slots(results[n, source], case.delay),
                                         fm.SUM_BITS) for n in range(case.count)]
                pathlib.Path(f"{prefix}{name}.hex").write_text(hex_lines(np.stack(beats), 6))

        pathlib.Path(f"{prefix}sym_in.hex").write_text(
            "".join(tone_lines(case.symbols[n, chip], fm.SYMBOL_BITS)
                    for n in range(case.count)))
        pathlib.Path(f"{prefix}sym_out.hex").write_text(
            "".join(tone_lines(results[n, chip, 3], fm.OUTPUT_BITS)
                    for n in range(case.count)))


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR, help="output folder")
    args = parser.parse_args()

    failed = False
    print(f"{'case':8}{'stage':>6}" + "".join(f"{name:>11}" for name in fm.COUNT_NAMES))
    for name in args.cases:
        case = build_case(name)
        results, totals = run_case(case)
        counts = fm.stage_counts(totals)
        for stage in range(fm.GROUPS):
            print(f"{name:8}{stage + 1:>6}" + "".join(f"{n:>11}" for n in counts[stage]))

        missing = missing_coverage(counts)
        if missing:
            print(f"{name}: no {', '.join(missing)}", file=sys.stderr)
            failed = True
            continue
        write_case(case, results, args.out / name)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
