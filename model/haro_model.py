"""Haro-RAST reference model"""

import math

# Fixed-point constants
T_ONE = 65535
T_STOP = 8
ALPHA_MAX = 64880
ALPHA_MIN = 258
THREE_SIGMA_R2 = 9 << 24
PIXELS = 256
MAX_RECORDS = 256


def _recip_seed(index):
    return (1 << 25) // (513 + 2 * index)


def _exp_entry(index):
    value = int(math.floor(65536.0 * math.exp(-index / 8.0) + 0.5))
    return min(value, 65535)


# Tables
RECIP_SEED = [_recip_seed(i) for i in range(256)]
EXP_VALUE = [_exp_entry(i) for i in range(64)]
EXP_SLOPE = [_exp_entry(i) - _exp_entry(i + 1) for i in range(64)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(record, low, bits):
    return (record >> low) & ((1 << bits) - 1)


def unpack_record(record):
    """Split a 256-bit record into its named fields."""
    return {
        "w": [signed(field(record, 0 + 16 * i, 16), 16) for i in range(3)],
        "exponent": signed(field(record, 48, 8), 8),
        "opacity": field(record, 56, 8),
        "u": [signed(field(record, 64 + 16 * i, 16), 16) for i in range(3)],
        "color": [field(record, 112, 8), field(record, 120, 8), field(record, 176, 8)],
        "v": [signed(field(record, 128 + 16 * i, 16), 16) for i in range(3)],
        "normal": [field(record, 184, 8), field(record, 240, 8), field(record, 248, 8)],
        "depth": [signed(field(record, 192 + 16 * i, 16), 16) for i in range(3)],
    }


def pack_record(fields):
    """Build a 256-bit record from named fields (inverse of unpack_record)."""
    record = 0

    def put(value, low, bits):
        nonlocal record
        record |= (value & ((1 << bits) - 1)) << low

    for i in range(3):
        put(fields["w"][i], 16 * i, 16)
        put(fields["u"][i], 64 + 16 * i, 16)
        put(fields["v"][i], 128 + 16 * i, 16)
        put(fields["depth"][i], 192 + 16 * i, 16)
    put(fields["exponent"], 48, 8)
    put(fields["opacity"], 56, 8)
    put(fields["color"][0], 112, 8)
    put(fields["color"][1], 120, 8)
    put(fields["color"][2], 176, 8)
    put(fields["normal"][0], 184, 8)
    put(fields["normal"][1], 240, 8)
    put(fields["normal"][2], 248, 8)
    return record


def plane_at(coefficients, x, y):
    """Twice the plane's value at the pixel centre (x + 0.5, y + 0.5) of the bin."""
    a, b, c = coefficients
    return a * (2 * x + 1) + b * (2 * y + 1) + 2 * c


def reciprocal(w2):
    """Return (r1, shift) with r1 / 2**18 close to 2**shift / w2, for w2 > 0."""
    shift = w2.bit_length() - 1
    if shift <= 15:
        mantissa = w2 << (15 - shift)
    else:
        mantissa = w2 >> (shift - 15)
    seed = RECIP_SEED[(mantissa >> 7) & 0xFF]
    error = (1 << 32) - mantissa * seed
    r1 = (seed * (error >> 14)) >> 15
    return min(r1, (1 << 18) - 1), shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def gaussian(r2):
    index = r2 >> 22
    fraction = (r2 >> 14) & 0xFF
    return EXP_VALUE[index] - ((EXP_SLOPE[index] * fraction) >> 8)


def depth_value(coefficients, exponent, u, v):
    du, dv, d0 = coefficients
    fixed = (d0 << 12) + du * u + dv * v
    shift = exponent - 12
    if shift >= 0:
        value = fixed << min(shift, 16)
    else:
        value = fixed >> min(-shift, 40)
    return max(0, min(65535, value))


def evaluate_pair(fields, x, y):
    """Return None when the pair contributes nothing, else (alpha, depth)."""
    w2 = plane_at(fields["w"], x, y)
    if w2 <= 0:
        return None
    r1, shift = reciprocal(w2)
    u = saturate((plane_at(fields["u"], x, y) * r1) >> (6 + shift), 16)
    v = saturate((plane_at(fields["v"], x, y) * r1) >> (6 + shift), 16)
    r2 = u * u + v * v
    if r2 > THREE_SIGMA_R2:
        return None
    alpha = min((gaussian(r2) * fields["opacity"]) >> 8, ALPHA_MAX)
    if alpha < ALPHA_MIN:
        return None
    return alpha, depth_value(fields["depth"], fields["exponent"], u, v)


def round_half_even(value, bits):
    quotient = value >> bits
    remainder = value & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def render_pixel(records, x, y):
    """Composite one pixel front to back; return (result fields, pairs used, stopped)."""
    transmittance = T_ONE
    color = [0, 0, 0]
    normal = [0, 0, 0]
    depth = 0
    stopped = False
    for fields in records:
        pair = evaluate_pair(fields, x, y)
        if pair is None:
            continue
        alpha, z = pair
        weight = (transmittance * alpha) >> 16
        remaining = transmittance - weight
        if remaining < T_STOP:
            stopped = True
            break
        transmittance = remaining
        for i in range(3):
            color[i] += weight * fields["color"][i]
            normal[i] += weight * fields["normal"][i]
        depth += weight * z
    result = {
        "color": [round_half_even(c, 14) for c in color],
        "normal": [round_half_even(n, 14) for n in normal],
        "depth": round_half_even(depth, 16),
        "t": transmittance,
    }
    return result, stopped


def pack_result(result, index, bin_x, bin_y):
    """Build the 128-bit result beat."""
    beat = 0
    values = result["color"] + result["normal"]
    for i, value in enumerate(values):
        beat |= value << (10 * i)
    beat |= result["depth"] << 60
    beat |= result["t"] << 76
    beat |= index << 92
    beat |= bin_x << 100
    beat |= bin_y << 108
    return beat


def render_bin(bin_x, bin_y, records):
    """Return the 256 result beats of one bin, and the number of stopped pixels."""
    kept = [unpack_record(r) for r in records[:MAX_RECORDS]]
    beats = []
    stopped_count = 0
    for index in range(PIXELS):
        x = index % 16
        y = index // 16
        result, stopped = render_pixel(kept, x, y)
        stopped_count += int(stopped)
        beats.append(pack_result(result, index, bin_x, bin_y))
    return beats, stopped_count


def render_stream(bins):
    """Render bins given as (bin_x, bin_y, records); return beats and the overflow count."""
    beats = []
    overflows = 0
    for bin_x, bin_y, records in bins:
        if len(records) > MAX_RECORDS:
            overflows += 1
        bin_beats, _ = render_bin(bin_x, bin_y, records)
        beats.extend(bin_beats)
    return beats, overflows
