"""Reference model of the Lilongwe-SPB lanes, shuffle crossbar and constant store."""

from collections import namedtuple

# FORMS AND OPCODES
FFMA = 1
FMUL = 2
FADD = 3
SHFL = 4
LD = 5
ST = 6

# SHUFFLE MODES
IDX = 0
UP = 1
DOWN = 2
XOR = 3
QUAD_COARSE = 4
QUAD_FINE = 5

# SIZES
THREADS = 32
LANES = 8
BEATS = 4
PARTITIONS = 4
BANKS = 4
WARPS = 8
REGISTERS = 32
CONSTANTS = 1024

# BINARY32 FIELDS
SIGN_BIT = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
HIDDEN_BIT = 1 << 23
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000
PRECISION = 24
MIN_EXPONENT = -149  # weight of the lowest significand bit of a subnormal
MAX_EXPONENT = 104   # weight of the lowest significand bit at the largest finite

# SHUFFLE TIMING
SHUFFLE_LATENCY_NOMINAL = 13
SHUFFLE_LATENCY_LIMIT = 14
SHUFFLE_INGRESS_STAGES = 6
SHUFFLE_RELEASE_STAGES = 2
SHUFFLE_LATENCY_OFFSET = SHUFFLE_INGRESS_STAGES + SHUFFLE_RELEASE_STAGES + 1


# BINARY32 DECODE

def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_infinity(bits):
    return (bits & ~SIGN_BIT) == POSITIVE_INFINITY


def is_zero(bits):
    return (bits & ~SIGN_BIT) == 0


def sign_of(bits):
    return bits >> 31


def finite_parts(bits):
    """Return (significand, exponent) with |value| = significand * 2**exponent."""
    field = (bits & EXPONENT_MASK) >> 23
    fraction = bits & FRACTION_MASK
    if field == 0:
        return fraction, MIN_EXPONENT
    return fraction | HIDDEN_BIT, field - 150


def infinity(sign):
    return POSITIVE_INFINITY | (sign << 31)


# ROUNDING

def round_binary32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent to binary32, nearest even."""
    if magnitude == 0:
        return sign << 31

    lsb = max(exponent + magnitude.bit_length() - PRECISION, MIN_EXPONENT)
    shift = lsb - exponent
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift

    if kept == 1 << PRECISION:
        kept >>= 1
        lsb += 1

    if lsb > MAX_EXPONENT:
        return infinity(sign)

    # A subnormal keeps lsb at MIN_EXPONENT, so its field is 0.
    field = lsb - MIN_EXPONENT + 1 if kept & HIDDEN_BIT else 0
    return (sign << 31) | (field << 23) | (kept & FRACTION_MASK)


# FUSED MULTIPLY-ADD

def fma32(form, neg_product, neg_addend, a, b, c):
    """Result bits of one thread of FFMA, FMUL or FADD."""
    if form == FMUL:
        c = NEGATIVE_ZERO
        neg_addend = 0
    elif form == FADD:
        b = POSITIVE_ONE
    elif form != FFMA:
        raise ValueError(f"form {form} is not an arithmetic op")

    if neg_product:
        a ^= SIGN_BIT
    if neg_addend:
        c ^= SIGN_BIT

    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    addend_sign = sign_of(c)

    # Infinities and invalid operations
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinity(c) and addend_sign != product_sign:
            return CANONICAL_NAN
        return infinity(product_sign)
    if is_infinity(c):
        return c

    # Exact sum
    a_significand, a_exponent = finite_parts(a)
    b_significand, b_exponent = finite_parts(b)
    c_significand, c_exponent = finite_parts(c)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent

    if product == 0 and c_significand == 0:
        return (product_sign & addend_sign) << 31

    exponent = min(product_exponent, c_exponent)
    total = (product << (product_exponent - exponent)) * (-1 if product_sign else 1)
    total += (c_significand << (c_exponent - exponent)) * (-1 if addend_sign else 1)
    if total == 0:
        return POSITIVE_ZERO

    return round_binary32(1 if total < 0 else 0, abs(total), exponent)


# REGISTER FILE AND THREAD MAPPING

ThreadLocation = namedtuple("ThreadLocation", "lane beat partition half")


def register_location(register, warp, beat):
    """Return (bank, row) of one beat of a register in every partition."""
    if not (0 <= register < REGISTERS and 0 <= warp < WARPS and 0 <= beat < BEATS):
        raise ValueError("register, warp or beat out of range")
    return register % BANKS, (warp << 5) | ((register >> 2) << 2) | beat


def thread_location(thread):
    """Half 0 is bits 31:0 of the beat and half 1 bits 63:32."""
    if not 0 <= thread < THREADS:
        raise ValueError("thread out of range")
    lane = thread % LANES
    return ThreadLocation(lane, thread // LANES, lane // 2, lane % 2)


def thread_at(partition, beat, half):
    return LANES * beat + 2 * partition + half


def pack_beat(values, partition, beat):
    """64-bit beat of one partition from the 32 thread values of a register."""
    low = values[thread_at(partition, beat, 0)] & 0xFFFFFFFF
    high = values[thread_at(partition, beat, 1)] & 0xFFFFFFFF
    return (high << 32) | low


# SHUFFLE

def shuffle_source(mode, b, c, thread):
    """Source thread j whose ra value thread t writes to rd."""
    if not (0 <= mode < 8 and 0 <= b < 32 and 0 <= c < 32 and 0 <= thread < THREADS):
        raise ValueError("shuffle field out of range")

    if mode == IDX:
        source = b
        return source if source <= c else thread
    if mode == UP:
        source = thread - b
        return source if source >= c else thread
    if mode == DOWN:
        source = thread + b
        return source if source <= c else thread
    if mode == XOR:
        source = thread ^ b
        return source if source <= c else thread

    # Derivative patterns; b[4:2] and c take no part
    quad_base = thread & ~3
    position = thread & 3
    axis_bit = 2 if b & 1 else 1
    side = (b >> 1) & 1
    if mode == QUAD_COARSE:
        return quad_base | (axis_bit if side else 0)
    if mode == QUAD_FINE:
        return quad_base | (position & ~axis_bit) | (axis_bit if side else 0)

    return thread


def shuffle(mode, b, c, values):
    return [values[shuffle_source(mode, b, c, t)] for t in range(THREADS)]


# CONSTANT STORE

def constant_location(index):
    """Return (bank, row, half) of a constant; half 1 is bits 63:32."""
    if not 0 <= index < CONSTANTS:
        raise ValueError("constant index out of range")
    return index >> 9, (index >> 1) & 0xFF, index & 1


def fill_address(index):
    return index >> 1


def constant_seen(fills, op_edge, index):
    """Value an op accepted at op_edge reads for constant index.

    fills holds (edge, fill_addr, fill_data) for every accepted fill. None
    means that no visible fill has written the row, so the value is undefined.
    """
    edges = [edge for edge, _, _ in fills]
    if len(set(edges)) != len(edges):
        raise ValueError("two fills accepted at one edge")

    value = None
    for edge, address, data in sorted(fills, key=lambda fill: fill[0]):
        if edge >= op_edge:
            break
        if address == fill_address(index):
            value = (data >> (32 * (index & 1))) & 0xFFFFFFFF
    return value


# SHUFFLE LATENCY AT THE PORTS

def shuffle_latency(accept_edge, release_edge):
    """Bank-to-bank shuffle latency from the op and release edges seen at the ports."""
    return release_edge - accept_edge - SHUFFLE_LATENCY_OFFSET
