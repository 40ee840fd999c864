"""Checks the reference model against exact rational arithmetic and the packet rules of the interface."""

import itertools
import math
import pathlib
import random
import struct
import subprocess
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import rre_model as rm  # noqa: E402

MAX_FINITE = 0x7FEFFFFFFFFFFFFF
MIN_SUBNORMAL = 0x0000000000000001
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000


def bits_of(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def exact(bits):
    """Exact value of a finite FP64 pattern."""
    sign, exponent, fraction = rm.fields(bits)
    significand = fraction | (1 << 52) if exponent else fraction
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 1075)
    return -value if sign else value


def nearest_even(value):
    """FP64 pattern nearest to an exact rational, ties to even, +0.0 for zero."""
    if value == 0:
        return 0
    try:
        rounded = float(value)
    except OverflowError:
        rounded = math.inf if value > 0 else -math.inf
    return bits_of(rounded)


def expected_sum(contributions):
    """The result the interface defines, from exact arithmetic on truncated values."""
    nan = any(rm.is_nan(b) for b in contributions)
    pinf = any(rm.is_inf(b) and not b >> 63 for b in contributions)
    ninf = any(rm.is_inf(b) and b >> 63 for b in contributions)
    if nan or (pinf and ninf):
        return rm.QUIET_NAN
    if pinf:
        return rm.POS_INF
    if ninf:
        return rm.NEG_INF

    finite = [b for b in contributions if not rm.is_nan(b) and not rm.is_inf(b)]
    top = max([2] + [(max(rm.fields(b)[1], 1) + 51) // 40 for b in finite])

    # every slice below the final window is dropped, so each value is cut toward zero there
    quantum = Fraction(2) ** (40 * (top - 2) - 1074)
    total = Fraction(0)
    for bits in finite:
        value = exact(bits)
        kept = abs(value) // quantum * quantum
        total += kept if value > 0 else -kept
    return nearest_even(total)


def random_finite(rng, low=0, high=2046):
    exponent = rng.randint(low, high)
    return rng.getrandbits(1) << 63 | exponent << 52 | rng.getrandbits(52)


def random_value(rng):
    pick = rng.random()
    if pick < 0.02:
        return 0x7FF << 52 | rng.getrandbits(1) << 63 | rng.randint(1, (1 << 52) - 1)
    if pick < 0.05:
        return rm.POS_INF if rng.getrandbits(1) else rm.NEG_INF
    if pick < 0.15:
        return random_finite(rng, 0, 0)
    if pick < 0.55:
        centre = rng.choice([1, 300, 1023, 1800, 2040])
        return random_finite(rng, max(0, centre - 60), min(2046, centre + 60))
    return random_finite(rng)


def check(contributions):
    got = rm.reduce_values(contributions)
    want = expected_sum(contributions)
    assert got == want, f"{[hex(b) for b in contributions]}: model {got:#018x}, exact {want:#018x}"


# rounding alone

def test_rounding_matches_exact():
    rng = random.Random(1)
    for _ in range(20000):
        size = rng.getrandbits(rng.randint(1, 141))
        total = -size if rng.getrandbits(1) else size
        scale = 40 * rng.randint(0, 50) - 1074
        want = nearest_even(Fraction(total) * Fraction(2) ** scale)
        assert rm.round_to_fp64(total, scale) == want, (total, scale)


def test_rounding_boundaries():
    top = 40 * 50 - 1074
    largest = ((1 << 53) - 1) << 971
    assert rm.round_to_fp64(largest >> top, top) == MAX_FINITE
    assert rm.round_to_fp64((largest + (1 << 970)) >> top, top) == rm.POS_INF
    assert rm.round_to_fp64((largest + (1 << 969)) >> top, top) == MAX_FINITE
    assert rm.round_to_fp64(-((largest + (1 << 970)) >> top), top) == rm.NEG_INF
    assert rm.round_to_fp64(1, -1074) == MIN_SUBNORMAL
    assert rm.round_to_fp64(-1, -1074) == 1 << 63 | MIN_SUBNORMAL
    assert rm.round_to_fp64((1 << 52) - 1, -1074) == MAX_SUBNORMAL
    assert rm.round_to_fp64(1 << 52, -1074) == MIN_NORMAL
    assert rm.round_to_fp64((1 << 53) + 1, 0) == bits_of(2.0 ** 53)
    assert rm.round_to_fp64((1 << 53) + 3, 0) == bits_of(2.0 ** 53 + 4)


# sums

def test_interface_example():
    values = [bits_of(1.0), bits_of(2.0 ** -60), bits_of(-1.0)]
    for order in itertools.permutations(values):
        assert rm.reduce_values(order) == bits_of(2.0 ** -60)


def test_directed_sums():
    one = bits_of(1.0)
    cases = [
        ([MAX_FINITE, MAX_FINITE], rm.POS_INF),
        ([1 << 63 | MAX_FINITE] * 2, rm.NEG_INF),
        ([MAX_FINITE, bits_of(2.0 ** 970)], rm.POS_INF),
        ([MAX_FINITE, bits_of(2.0 ** 969)], MAX_FINITE),
        ([MAX_FINITE, 1 << 63 | MAX_FINITE], 0),
        ([MIN_SUBNORMAL, MIN_SUBNORMAL], 2),
        ([MIN_SUBNORMAL, 1 << 63 | MIN_SUBNORMAL], 0),
        ([1 << 63, 1 << 63], 0),
        ([1 << 63 | MIN_SUBNORMAL], 1 << 63 | MIN_SUBNORMAL),
        ([MAX_SUBNORMAL, MIN_SUBNORMAL], MIN_NORMAL),
        ([MIN_NORMAL, 1 << 63 | MIN_SUBNORMAL], MAX_SUBNORMAL),
        ([one, bits_of(2.0 ** -53)], one),
        ([bits_of(1.0 + 2.0 ** -52), bits_of(2.0 ** -53)], bits_of(1.0 + 2.0 ** -51)),
        ([bits_of(2.0 ** 1023), MIN_SUBNORMAL, bits_of(-2.0 ** 1023)], 0),
        ([rm.POS_INF, rm.NEG_INF], rm.QUIET_NAN),
        ([rm.POS_INF, one], rm.POS_INF),
        ([rm.NEG_INF, MAX_FINITE, MAX_FINITE], rm.NEG_INF),
        ([0xFFF0000000000001], rm.QUIET_NAN),
        ([rm.POS_INF, 0x7FF8000000000123], rm.QUIET_NAN),
    ]
    for contributions, want in cases:
        for order in itertools.permutations(contributions):
            got = rm.reduce_values(order)
            assert got == want, f"{[hex(b) for b in order]}: {got:#018x}, want {want:#018x}"
        check(contributions)


def test_random_sums_match_exact():
    rng = random.Random(2)
    for _ in range(6000):
        check([random_value(rng) for _ in range(rng.randint(1, 12))])


def test_narrow_sums_are_correctly_rounded():
    """Inside one window nothing is dropped, so the result is the correctly rounded sum."""
    rng = random.Random(3)
    for _ in range(3000):
        centre = rng.randint(60, 1980)
        values = [random_finite(rng, centre - 20, centre + 20) for _ in range(rng.randint(2, 40))]
        total = sum((exact(b) for b in values), Fraction(0))
        assert rm.reduce_values(values) == nearest_even(total)


def test_order_does_not_matter():
    rng = random.Random(4)
    for _ in range(500):
        values = [random_value(rng) for _ in range(rng.randint(2, 10))]
        first = rm.reduce_values(values)
        for _ in range(4):
            rng.shuffle(values)
            assert rm.reduce_values(values) == first


def test_many_contributions():
    rng = random.Random(5)
    values = [random_finite(rng, 1040, 1060) for _ in range(3000)]
    values += [bits_of(-2.0 ** 30)] * 500
    check(values)


# packets

def run(engine, packets):
    for packet in packets:
        engine.run(packet)
    return engine.output


def test_config_checks_in_order():
    engine = rm.Engine(lanes=4)
    packets = [
        rm.config_packet(0, 0, 8, 1, 0x11),
        rm.config_packet(0, 0, 8, 1, 0x12),                  # active
        rm.config_packet(1, 0, 8, 1, 0x13),                  # overlap
        rm.config_packet(0, 4, 8, 1, 0x14),                  # range beats active
        rm.config_packet(2, 1016, 9, 1, 0),                  # one past the last slot
        rm.config_packet(2, 1016, 8, 1, 0),                  # ends at the last slot
        rm.config_packet(3, 0xFFF8, 16, 1, 0),               # sum wraps in 16 bits
        rm.config_packet(4, 16, 0, 1, 0),
        rm.config_packet(4, 16, 513, 1, 0),
        rm.config_packet(4, 16, 8, 0, 0),
        [(rm.config_header(4, 16, 8, 1, 0), False), (0, True)],
    ]
    output = run(engine, packets)
    codes = [rm.field(p.beats[0], 8, 8) for p in output]
    assert codes == [1, 2, 3, 3, 3, 3, 3, 3, 3], codes
    assert engine.entries[2].active and engine.entries[0].tag == 0x11
    assert rm.field(output[0].beats[0], 64, 112) == rm.config_header(0, 0, 8, 1, 0x12)


def test_short_and_long_packets():
    engine = rm.Engine()
    one = bits_of(1.0)
    packets = [
        rm.config_packet(5, 64, 12, 3, 0xCAFE),
        rm.data_packet(5, [one] * 8, beats=1),               # short
        rm.data_packet(5, [one] * 24, beats=3),              # long
        rm.data_packet(5, [one] * 12),
    ]
    output = run(engine, packets)
    assert len(output) == 1
    header = output[0].beats[0]
    assert header == rm.result_header(5, 1, 1, 12, 0xCAFE)
    assert output[0].beats[1] == rm.pack_beat([bits_of(3.0)] * 8)
    assert output[0].beats[2] == rm.pack_beat([bits_of(2.0)] * 4)


def test_short_last_packet_gives_status_after_result():
    engine = rm.Engine()
    packets = [
        rm.config_packet(1, 8, 8, 1, 0xAB),
        [(rm.data_header(1, 7), True)],
        rm.data_packet(1, [0] * 8),                          # entry idle now
    ]
    output = run(engine, packets)
    assert [p.kind for p in output] == ["result", "status", "status"]
    assert output[0].beats == [rm.result_header(1, 0, 0, 8, 0xAB), 0]
    assert output[1].beats[0] == rm.status_beat(6, 0xAB, rm.data_header(1, 7))
    assert rm.field(output[2].beats[0], 8, 8) == 4


def test_unknown_opcode_discards_packet():
    engine = rm.Engine()
    output = run(engine, [[(0x7F, False), (rm.config_header(0, 0, 8, 1, 1), True)]])
    assert len(output) == 1 and output[0].beats[0] == rm.status_beat(5, 0, 0x7F)
    assert not engine.entries[0].active


def test_elements_past_length_are_ignored():
    engine = rm.Engine()
    nan = rm.QUIET_NAN
    output = run(engine, [rm.config_packet(0, 0, 3, 1, 9), rm.data_packet(0, [bits_of(2.0)] * 3 + [nan] * 5)])
    assert output[0].beats[1] == rm.pack_beat([bits_of(2.0)] * 3)


def test_cases_are_current():
    """The committed vector files are what the generator writes now, its lane check included."""
    folder = ROOT / "tests" / "cases"
    paths = sorted(folder.glob("*.hex"))
    assert sorted(path.name for path in paths) == sorted(gen_cases.NAMES)
    for path in paths:
        done = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--print", path.name],
                              capture_output=True, text=True)
        assert done.returncode == 0, f"{path.name}: {done.stderr.strip()}"
        assert done.stdout == path.read_text(), f"{path.name} is stale, run model/gen_cases.py"


# the vector files at every lane count

def read_case(name):
    """The beats of a committed vector file, up to its all-zero end line."""
    beats = []
    for line in (ROOT / "tests" / "cases" / name).read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        if not value >> 513 & 1:
            break
        beats.append((value & ((1 << 512) - 1), bool(value >> 512 & 1)))
    return beats


def test_case_lanes_agree():
    """Each committed ingress file gives the committed egress file at LANES = 3, 4, 5 and 6."""
    assert gen_cases.LANE_COUNTS == (3, 4, 5, 6)
    for stem in ("extremes", "errors", "limit"):
        if stem == "limit":
            ingress = [beat for packet in gen_cases.limit() for beat in packet]
        else:
            ingress = read_case(f"{stem}_in.hex")
        want = read_case(f"{stem}_out.hex")
        for lanes in gen_cases.LANE_COUNTS:
            got = gen_cases.egress_beats(gen_cases.run_checked(ingress, lanes))
            assert got == want, f"{stem}_out.hex differs from the model at LANES = {lanes}"


def test_lane_check_stops_on_bad_cases():
    """The generator's check stops on a case whose egress depends on LANES, and on an accepted zero tag."""
    def egress(*packets):
        return gen_cases.checked_egress([beat for packet in packets for beat in packet])

    one = [bits_of(1.0)] * 8
    egress(rm.config_packet(2, 760, 8, 1, 0xA8), rm.data_packet(2, one))
    egress(rm.config_packet(2, 1528, 9, 1, 0))
    bad = [
        # the four-lane case of release 2.3: a range error only up to LANES = 4, so 0x07 where it is not one
        (rm.config_packet(2, 1016, 9, 1, 0),),
        # a legal chunk at the top of the four-lane slots: 0x03 and 0x04 at LANES = 3, a RESULT at 4 and up
        (rm.config_packet(2, 1016, 8, 1, 0xA8), rm.data_packet(2, one)),
        # legal at every LANES, but a zero tag
        (rm.config_packet(2, 0, 8, 1, 0),),
    ]
    for packets in bad:
        try:
            egress(*packets)
        except gen_cases.CaseError:
            continue
        raise AssertionError(f"no CaseError for {packets}")
    try:
        gen_cases.build("errors_out.hex", {"errors": (lambda: bad[1], "bad")})
    except gen_cases.CaseError as error:
        assert str(error).startswith("errors: egress differs between LANES = 3"), error
    else:
        raise AssertionError("build wrote a file from a lane-dependent case")


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    print("model tests", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)
