# ------------------------------------------------------------------
# basic_ops.py     speech-codec fixed-point basic operations
# ------------------------------------------------------------------

MAX_16 = 0x7FFF
MIN_16 = -0x8000
MAX_32 = 0x7FFFFFFF
MIN_32 = -0x80000000


# ------------------------------------------------------------------
# Conversions
# ------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


def unsigned32(value):
    return value & 0xFFFFFFFF


# ------------------------------------------------------------------
# 16-bit results
# ------------------------------------------------------------------

def saturate(value):
    if value > MAX_16:
        return MAX_16
    if value < MIN_16:
        return MIN_16
    return value


def extract_h(value):
    return signed16(signed32(value) >> 16)


def extract_l(value):
    return signed16(value)


def round_fx(value):
    return extract_h(L_add(value, 0x8000))


# The operator is called round in the reference code.
round = round_fx


# ------------------------------------------------------------------
# 32-bit results
# ------------------------------------------------------------------

def L_saturate(value):
    if value > MAX_32:
        return MAX_32
    if value < MIN_32:
        return MIN_32
    return value


def L_mult(a, b):
    product = signed16(a) * signed16(b)
    if product == 0x40000000:
        return MAX_32
    return product * 2


def L_add(a, b):
    return L_saturate(signed32(a) + signed32(b))


def L_sub(a, b):
    return L_saturate(signed32(a) - signed32(b))


def L_mac(accumulator, a, b):
    return L_add(accumulator, L_mult(a, b))


def L_msu(accumulator, a, b):
    return L_sub(accumulator, L_mult(a, b))


def L_negate(value):
    value = signed32(value)
    return MAX_32 if value == MIN_32 else -value


def L_abs(value):
    value = signed32(value)
    if value == MIN_32:
        return MAX_32
    return -value if value < 0 else value


def L_shr(value, count):
    value = signed32(value)
    if count < 0:
        return L_shl(value, min(-count, 32))
    if count >= 31:
        return -1 if value < 0 else 0
    return value >> count


def L_shl(value, count):
    value = signed32(value)
    if count <= 0:
        return L_shr(value, min(-count, 32))
    while count > 0:
        if value > 0x3FFFFFFF:
            return MAX_32
        if value < -0x40000000:
            return MIN_32
        value *= 2
        count -= 1
    return value


def norm_l(value):
    value = signed32(value)
    if value == 0:
        return 0
    if value == -1:
        return 31
    if value < 0:
        value = ~value
    shifts = 0
    while value < 0x40000000:
        value <<= 1
        shifts += 1
    return shifts


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

KNOWN_RESULTS = [
    ("L_mult", (0x8000, 0x8000), 0x7FFFFFFF),
    ("L_mult", (0x4000, 0x4000), 0x20000000),
    ("L_mult", (0x7FFF, 0x7FFF), 0x7FFE0002),
    ("L_mult", (0x7FFF, 0x8001), -0x7FFE0002),
    ("L_mult", (0xFFFF, 0x0001), -2),
    ("L_add", (0x7FFFFFFF, 1), 0x7FFFFFFF),
    ("L_add", (0x80000000, 0xFFFFFFFF), -0x80000000),
    ("L_add", (0x12345678, 0x11111111), 0x23456789),
    ("L_sub", (0x80000000, 1), -0x80000000),
    ("L_sub", (0x7FFFFFFF, 0xFFFFFFFF), 0x7FFFFFFF),
    ("L_sub", (0, 0x80000000), 0x7FFFFFFF),
    ("L_mac", (0x7FFFFFFF, 0x7FFF, 0x7FFF), 0x7FFFFFFF),
    ("L_mac", (0x00000000, 0x8000, 0x8000), 0x7FFFFFFF),
    ("L_msu", (0x80000000, 0x7FFF, 0x7FFF), -0x80000000),
    ("L_msu", (0x00000000, 0x8000, 0x8000), -0x7FFFFFFF),
    ("L_shl", (1, 30), 0x40000000),
    ("L_shl", (1, 31), 0x7FFFFFFF),
    ("L_shl", (0xFFFFFFFF, 31), -0x80000000),
    ("L_shl", (0x12345678, -4), 0x01234567),
    ("L_shl", (0x80000000, -32), -1),
    ("L_shl", (0x40000000, -31), 0),
    ("L_shr", (0x80000000, 31), -1),
    ("L_shr", (0x7FFFFFFF, 31), 0),
    ("L_shr", (0x00001000, -3), 0x00008000),
    ("norm_l", (0,), 0),
    ("norm_l", (1,), 30),
    ("norm_l", (0xFFFFFFFF,), 31),
    ("norm_l", (0xFFFFFFFE,), 30),
    ("norm_l", (0x40000000,), 0),
    ("norm_l", (0x80000000,), 0),
    ("norm_l", (0x00010000,), 14),
    ("round_fx", (0x7FFF8000,), 0x7FFF),
    ("round_fx", (0x12348000,), 0x1235),
    ("round_fx", (0x12347FFF,), 0x1234),
    ("round_fx", (0x80000000,), -0x8000),
    ("round_fx", (0xFFFF8000,), 0),
    ("saturate", (0x8000,), 0x7FFF),
    ("saturate", (-0x8001,), -0x8000),
    ("saturate", (-5,), -5),
    ("L_abs", (0x80000000,), 0x7FFFFFFF),
    ("L_abs", (0xFFFFFFFF,), 1),
    ("L_negate", (0x80000000,), 0x7FFFFFFF),
    ("L_negate", (0x7FFFFFFF,), -0x7FFFFFFF),
    ("extract_h", (0x80001234,), -0x8000),
    ("extract_h", (0x7FFF0000,), 0x7FFF),
]


def serial_chain(x, taps):
    accumulator = 0
    for tap in taps:
        accumulator = L_mac(accumulator, x, tap)
    return accumulator


def self_test():
    failures = []
    for name, arguments, expected in KNOWN_RESULTS:
        result = globals()[name](*arguments)
        if result != expected:
            failures.append(f"{name}{arguments} = {result:#x}, expected {expected:#x}")

    # Serial chain against split lanes with saturating inputs
    taps = [0x7FFF, 0x7FFF, 0x8001, 0x8001]
    serial = round_fx(serial_chain(0x7FFF, taps))
    split = round_fx(L_add(serial_chain(0x7FFF, taps[:2]), serial_chain(0x7FFF, taps[2:])))
    if unsigned32(serial) & 0xFFFF != 0x8004 or split != 0:
        failures.append(f"serial chain {serial & 0xFFFF:#06x}, split {split:#06x}")
    return failures


if __name__ == "__main__":
    problems = self_test()
    for line in problems:
        print("FAIL", line)
    print(f"basic_ops: {len(KNOWN_RESULTS) + 1} checks, {len(problems)} failed")
    raise SystemExit(1 if problems else 0)
