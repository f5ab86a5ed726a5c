"""Self-checks of the reference model and of the committed cases."""

import filecmp
import functools
import pathlib
import subprocess
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import furth_model as fm  # noqa: E402
import gen_cases  # noqa: E402

ONE = 1 << fm.MERGE_SHIFT
HALF = ONE >> 1

# Block bit of each column by victim block offset (block minus chip, mod 4),
# written out from the coefficient store description.
WORD_BY_OFFSET = {3: (fm.WEST, 0), 1: (fm.WEST, 1), 2: (fm.EAST, 0), 0: (fm.EAST, 1)}


def check(condition, message):
    if not condition:
        raise AssertionError(message)


@functools.lru_cache(maxsize=None)
def built(name):
    case = gen_cases.build_case(name)
    results, totals = gen_cases.run_case(case)
    return case, results, totals


# INDEPENDENT REFERENCE

def coefficients(words):
    """Complex coefficients [..., victim] of words, as floats."""
    words = np.asarray(words, dtype=np.uint64)

    def field(low, width):
        return ((words >> np.uint64(low)) & np.uint64((1 << width) - 1)).astype(np.int64)

    def signed(value):
        return np.where(value >= 64, value - 128, value)

    scale = 2.0 ** (-6 - field(56, 4))
    re = np.stack([signed(field(14 * v, 7)) for v in range(4)], axis=-1)
    im = np.stack([signed(field(14 * v + 7, 7)) for v in range(4)], axis=-1)
    return (re + 1j * im) * scale[..., None]


def complex_of(values):
    return (values[..., 0] + 1j * values[..., 1]) / 2048.0


def block_words(store, chip, block):
    column, block_bit = WORD_BY_OFFSET[(block - chip) % 4]
    return store.words[column, np.arange(fm.TONES) // 2, :, block_bit]


def contribution(symbols, store, chip, block):
    """Exact sum over own lines of coefficient times symbol, [tone, victim]."""
    return (complex_of(symbols)[:, :, None] * coefficients(block_words(store, chip, block))).sum(axis=1)


def bad_roundings(rounded, exact, bits):
    """Values not equal to round half to even of exact, saturated to bits.

    Every float here is a dyadic rational of at most 40 significant bits,
    so the sums are exact.
    """
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    bad = 0
    for part, target in ((0, exact.real), (1, exact.imag)):
        value = rounded[..., part].astype(np.float64)
        target = target * 2048.0
        wrong = np.abs(value - np.clip(target, low, high)) > 0.5
        inside = (value > low) & (value < high)
        tie = inside & (np.abs(value - target) == 0.5)
        wrong |= tie & (rounded[..., part] % 2 != 0)
        bad += int(np.count_nonzero(wrong))
    return bad


def stage_errors(case, results):
    """Stage results that are not the exact sum of their own inputs, rounded."""
    schedule = fm.stores_by_symbol(case.initial, case.writes, case.count)
    errors = 0
    for n in range(case.count):
        for chip in range(fm.CHIPS):
            for stage in range(1, 5):
                block = (chip - stage) % 4
                exact = contribution(case.symbols[n, chip], schedule[n][chip], chip, block)
                if stage > 1:
                    exact = exact + complex_of(results[n, (chip - 1) % 4, stage - 2])
                if stage == 4:
                    exact = exact + complex_of(case.symbols[n, chip])
                bits = fm.OUTPUT_BITS if stage == 4 else fm.SUM_BITS
                errors += bad_roundings(results[n, chip, stage - 1], exact, bits)
    return errors


def chain_errors(case, results):
    """Compare precoded outputs with the exact 16-line sum where no stage can
    saturate; four roundings allow 2 LSB. Returns (checked, errors)."""
    schedule = fm.stores_by_symbol(case.initial, case.writes, case.count)
    checked = errors = 0
    for n in range(case.count):
        for block in range(4):
            partial = np.zeros((fm.TONES, 4), dtype=complex)
            safe = np.ones((fm.TONES, 4), dtype=bool)
            for stage in range(1, 5):
                chip = (block + stage) % 4
                partial = partial + contribution(case.symbols[n, chip], schedule[n][chip],
                                                 chip, block)
                limit = 2047 - 2 if stage < 4 else 8191 - 2
                if stage == 4:
                    partial = partial + complex_of(case.symbols[n, block])
                for part in (partial.real, partial.imag):
                    safe &= np.abs(part * 2048.0) < limit
            output = complex_of(results[n, block, 3]) * 2048.0
            for value, target in ((output.real, partial.real), (output.imag, partial.imag)):
                checked += int(np.count_nonzero(safe))
                errors += int(np.count_nonzero(safe & (np.abs(value - target * 2048.0) > 2)))
    return checked, errors


# ROUNDING AND SATURATION

def test_round_half_even_on_ties():
    expected = {0: 0, 1: 2, 2: 2, 3: 4, -1: 0, -2: -2, -3: -2, -4: -4}
    for whole, rounded in expected.items():
        total = whole * ONE + HALF
        check(fm.round_half_even(total) == rounded, f"{whole}.5 gave {fm.round_half_even(total)}")
        check(fm.round_half_even(total - 1) == whole, f"just below {whole}.5")
        check(fm.round_half_even(total + 1) == whole + 1, f"just above {whole}.5")

    counts = fm.stage_counts(np.array([1 * ONE + HALF, 2 * ONE + HALF]).reshape(1, 1, 1, 2, 1)
                             * np.ones((1, 4, 1, 1, 2), dtype=np.int64))
    check(counts[0, 0] == 2 and counts[0, 1] == 2, f"tie counts {counts[0]}")


def test_saturation_at_both_ends():
    for bits, high in ((fm.SUM_BITS, 2047), (fm.OUTPUT_BITS, 8191)):
        for total, expected in ((high * ONE, high), ((high + 1) * ONE, high),
                                (high * ONE + HALF, high), (-(high + 1) * ONE, -high - 1),
                                (-(high + 2) * ONE, -high - 1), (5 << 32, high),
                                (-(5 << 32), -high - 1)):
            rounded, _ = fm.merge(np.array([total]), bits=bits)
            check(rounded[0] == expected, f"{bits} bits: {total} gave {rounded[0]}")

    rounded, _ = fm.merge(np.zeros((1, 4, 2), dtype=np.int64),
                          upstream=np.full((1, 4, 2), 2047), own=np.full((1, 4, 2), 2047),
                          bits=fm.OUTPUT_BITS)
    check((rounded == 4094).all(), "upstream plus own symbol")


def test_stage_sums_match_exact_values():
    for name in ("w3", "ring3"):
        case, results, _ = built(name)
        errors = stage_errors(case, results)
        check(errors == 0, f"{name}: {errors} stage sums off")


def test_wrong_rounding_is_caught():
    def half_up(total, shift=fm.MERGE_SHIFT):
        return (np.asarray(total, dtype=np.int64) + (1 << (shift - 1))) >> shift

    def truncate(total, shift=fm.MERGE_SHIFT):
        return np.asarray(total, dtype=np.int64) >> shift

    case, _, _ = built("w3")
    original = fm.round_half_even
    for wrong in (half_up, truncate):
        fm.round_half_even = wrong
        try:
            results, _ = gen_cases.run_case(case)
        finally:
            fm.round_half_even = original
        check(stage_errors(case, results) > 0, f"{wrong.__name__} rounding went unnoticed")


def test_outputs_match_sixteen_line_sum():
    for name in ("w3", "ring3"):
        case, results, _ = built(name)
        checked, errors = chain_errors(case, results)
        check(checked > 10000, f"{name}: only {checked} outputs checked")
        check(errors == 0, f"{name}: {errors} of {checked} outputs off")


# FORMATS

def test_coef_word_round_trip():
    rng = np.random.default_rng(7)
    mantissa = rng.integers(-64, 64, size=(500, 4, 2))
    exponent = rng.integers(0, 16, size=500)
    words = fm.pack_coef_words(mantissa, exponent)
    unpacked, exponents = fm.unpack_coef_words(words | np.uint64(0xF << 60))
    check((unpacked == mantissa).all() and (exponents == exponent).all(), "round trip")
    check((words >> np.uint64(60) == 0).all(), "bits 63:60 not zero")

    single = np.zeros((4, 2), dtype=np.int64)
    single[1, 1] = -1
    check(fm.pack_coef_word(single, 0) == 0x7F << 21, "victim 1 im not in bits 27:21")
    single[1, 1] = 0
    single[3, 0] = -64
    check(fm.pack_coef_word(single, 15) == (0x40 << 42) | (0xF << 56), "victim 3 re or exponent")
    check(np.allclose(coefficients(words), (mantissa[..., 0] + 1j * mantissa[..., 1])
                      * 2.0 ** (-6 - exponent[:, None])), "float decode")

    for bad in ((64, 0), (-65, 0)):
        single[0] = bad
        try:
            fm.pack_coef_word(single, 0)
        except ValueError:
            continue
        raise AssertionError(f"mantissa {bad} accepted")


def test_group_words_follow_block_offsets():
    for group in range(fm.GROUPS):
        offset = fm.GROUP_BLOCK_OFFSET[group] % 4
        check(fm.GROUP_WORD[group] == WORD_BY_OFFSET[offset], f"group {group}")
        check(offset == -(group + 1) % 4, f"group {group} is not stage {group + 1}")


def test_coef_addresses():
    address = fm.coef_addr(fm.EAST, 767, 3, 1)
    check(address == 0x2000 | (767 << 3) | 0b111, f"coef_addr {address:#x}")
    check(fm.split_coef_addr(address) == (1, 767, 3, 1), "split")

    check(fm.bank_address(600, 2, 1) == ((600 - 512) << 3) | 0b101, "bank address")
    store = fm.CoefStore()
    store.write(fm.coef_addr(fm.EAST, 600, 2, 0), 0x123)
    check(store.banks()["e2"][((600 - 512) << 3) | (2 << 1)] == 0x123, "bank e2 address")
    check(sum(int(bank.sum()) for bank in store.banks().values()) == 0x123, "other banks")


def test_link_words():
    check(fm.pack_complex(np.array([-1, 0]), 12) == 0x000FFF, "beat re")
    check(fm.pack_complex(np.array([0, -1]), 12) == 0xFFF000, "beat im")
    check(fm.pack_complex(np.array([-8192, 8191]), 14) == (0x1FFF << 14) | 0x2000, "output")

    tone = np.zeros((1, 4, 2), dtype=np.int64)
    tone[0, 0] = (1, 2)
    tone[0, 3] = (-1, 0)
    check(gen_cases.tone_lines(tone, 12) == "000fff" + "0" * 12 + "002001\n", "symbol word")


def test_ring_slot_layout():
    case, results, _ = built("w3")
    delay = case.delay
    for chip in range(fm.CHIPS):
        slots = fm.ring_slots(results[1, chip], delay)
        check(slots.shape == (fm.TONES + 2 * delay, 12, 2), "slot count")
        for slot in range(0, fm.TONES + 2 * delay, 7):
            valid = 0
            for group in range(3):
                tone = slot - group * delay
                beats = slots[slot, 4 * group:4 * group + 4]
                if 0 <= tone < fm.TONES:
                    valid += 1
                    check((beats == results[1, chip, group, tone]).all(), f"slot {slot}")
                else:
                    check((beats == 0).all(), f"slot {slot} group {group} not zero")
            check(valid > 0, f"slot {slot} empty")


# CASES

def test_coverage_check_flags_missing_kinds():
    case, _, _ = built("w3")
    case = gen_cases.Case(case.name, case.delay, case.count, case.dense, case.symbols,
                          case.initial, [[] for _ in range(fm.CHIPS)])
    _, totals = gen_cases.run_case(case)
    check(len(gen_cases.missing_coverage(fm.stage_counts(totals))) == 16, "zero case passed")

    _, _, totals = built("w3")
    check(gen_cases.missing_coverage(fm.stage_counts(totals)) == [], "w3 lacks a kind")


def test_late_writes_fit_their_symbol():
    for name, spec in gen_cases.CASES.items():
        if spec["dense"]:
            continue
        case, _, _ = built(name)
        for chip in range(fm.CHIPS):
            tags = [write[0] for write in case.writes[chip]]
            check(tags == sorted(tags), f"{name} chip {chip} not sorted")
            check(40 <= tags.count(0) <= 60, f"{name} chip {chip}: {tags.count(0)} first writes")
            for symbol, address, data in case.writes[chip]:
                pair = fm.split_coef_addr(address)[1]
                check(data >> 60 == 0, "bits 63:60 set")
                if symbol:
                    check(2 * pair + 1 + 3 * case.delay + 200 < fm.TONES, f"{name} pair {pair}")
            for symbol in range(1, case.count):
                check(4 <= tags.count(symbol) <= 8, f"{name} chip {chip} symbol {symbol}")


def test_committed_cases_match_generator():
    committed = gen_cases.CASES_DIR
    check(committed.is_dir(), f"{committed} missing")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(pathlib.Path(gen_cases.__file__)), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        for name in gen_cases.CASES:
            fresh = pathlib.Path(scratch) / name
            names = sorted(path.name for path in fresh.iterdir())
            check(names == sorted(path.name for path in (committed / name).glob("*.hex")),
                  f"{name}: file set differs")
            match, mismatch, missing = filecmp.cmpfiles(fresh, committed / name, names,
                                                        shallow=False)
            check(not mismatch and not missing, f"{name}: {mismatch + missing} differ")


# TONE-0 MARKS

def dsp_marks(strobes, lead, lost=()):
    """Marks of a DSP whose tone 0 comes lead cycles before each strobe.

    Each mark carries its symbol's number in place of the tone count, whose
    value repeats every symbol (1,536 is a multiple of 256).
    """
    return [(start - lead, index) for index, start in enumerate(strobes) if index not in lost]


def test_each_symbol_takes_its_own_mark():
    strobes = [21875 * index for index in range(1, 6)]
    for lead in (24, 1536, -3000):
        bases = fm.symbol_bases(strobes, dsp_marks(strobes, lead))
        check(bases == [0, 1, 2, 3, 4], f"lead {lead}: {bases}")


def test_lost_mark_leaves_the_next_symbol_in_step():
    strobes = [21875 * index for index in range(1, 6)]
    marks = dsp_marks(strobes, 24, lost={2})
    bases = fm.symbol_bases(strobes, marks)
    check(bases == [0, 1, None, 3, 4], f"bases {bases}")
    taken = fm.symbol_bases(strobes, marks, wait=10 ** 9)
    check(taken == [0, 1, 3, 4, None], f"without the wait: {taken}")


# PLAIN RUNNER

def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
