import argparse
import math
import sys

import numpy as np

# SIZES
N = 256
RING = 512
SYMBOL = 270
PREFIX = 14
CHANNELS = 24
STRIDE = 48  # cycles in which at most SAMPLES_PER_STRIDE samples may arrive
SAMPLES_PER_STRIDE = 24
LEVEL_RUN = 16  # blanked samples in a row that restart the running mean

# REGISTERS
ID = 0x000
ITERATIONS = 0x008
BLANK_MULT = 0x00C
Z_SHIFT = 0x010
LLR_SHIFT = 0x014
GROUP_SHIFT = 0x018
DEADLINE = 0x01C
FIFO_OVERFLOW = 0x040
TAG_DROPS = 0x044
SHORT_SYMBOLS = 0x048
DROPPED_SYMBOLS = 0x04C
CUT_SYMBOLS = 0x050
SYMBOLS = 0x054
BLANKED_SAMPLES = 0x058
RING_WAITS = 0x05C
SYMBOL_CYCLES = 0x060

REGISTER_RESET = {
    ITERATIONS: 6,
    BLANK_MULT: 32,
    Z_SHIFT: 8,
    LLR_SHIFT: 12,
    GROUP_SHIFT: 0,
    DEADLINE: 863,
}
REGISTER_MASK = {
    ITERATIONS: 0x7,
    BLANK_MULT: 0xFF,
    Z_SHIFT: 0x1F,
    LLR_SHIFT: 0x1F,
    GROUP_SHIFT: 0xFFF,
    DEADLINE: 0x3FF,
}

# CARRIERS
PRIMARY, SECONDARY, TERTIARY, REFERENCE, ANALOG = "primary", "secondary", "tertiary", "reference", "analog"
TERTIARY_CARRIERS = list(range(2, 27))
SECONDARY_CARRIERS = list(range(28, 53))
PRIMARY_LOW = list(range(-81, -56))
PRIMARY_HIGH = list(range(57, 82))

# one entry per beat: (carrier, group, paired)
BEAT_ORDER = (
    [(k, PRIMARY, False) for k in PRIMARY_LOW]
    + [(k, TERTIARY, True) for k in TERTIARY_CARRIERS]
    + [(k, SECONDARY, True) for k in SECONDARY_CARRIERS]
    + [(k, PRIMARY, False) for k in PRIMARY_HIGH]
)

STEP_SIZE = {PRIMARY: 8, SECONDARY: 6, TERTIARY: 4, REFERENCE: 3, ANALOG: 3}
TERTIARY_OWN_LIMIT = 7  # a tertiary carrier whose err is under P1 >> 7 steps by its own error
TERTIARY_PAIR_STEP = 5  # shift of a tertiary step by the pair's signs
TERTIARY_TURN_STEP = 7  # shift of a tertiary step by the pair's turn
TURN_DROP = 12  # low bits of z(-k) that the pair's turn leaves out
CARRIER_LOST_LIMIT = 7  # a primary carrier whose rising noise value passes P1 >> 7 is lost (see update_estimates)
SETTLED_AGE = 15  # age from which the carrier test needs no errors far above the pilots' noise: the age at its limit
AGE_LIMIT = 15  # the age held in the bin 0 estimate word saturates here
COMMON_TURN_STEP = 7  # shift of every tertiary carrier's common turn, taken from the +1 pilot
ANALOG_FRACTION = 4  # bits of the bin 0 estimate below its exponent's unit
LLRS_PER_AXIS = {PRIMARY: 3, SECONDARY: 2, TERTIARY: 1}


def carrier_group(k):
    a = abs(k)
    if a == 0:
        return ANALOG
    if a == 1:
        return REFERENCE
    if 2 <= a <= 26:
        return TERTIARY
    if 28 <= a <= 52:
        return SECONDARY
    if 57 <= a <= 81:
        return PRIMARY
    return None


# every carrier that holds an estimate in use
USED_CARRIERS = [k for k in range(-127, 128) if carrier_group(k) is not None]


def bin_of(k):
    return k % N


def group_shift_of(group, group_shift):
    if group == PRIMARY:
        return group_shift & 0xF
    if group == SECONDARY:
        return (group_shift >> 4) & 0xF
    if group == TERTIARY:
        return (group_shift >> 8) & 0xF
    return 0


# ARITHMETIC HELPERS
def rnd(x, n):
    assert np.all(np.asarray(n) >= 0), "negative rounding shift"
    n = min(int(n), 17)
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return max(low, min(high, x))


def bitrev(n):
    r = 0
    for b in range(8):
        if n & (1 << b):
            r |= 1 << (7 - b)
    return r


BITREV = np.array([bitrev(n) for n in range(N)], dtype=np.int64)


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# TWIDDLES
QUARTER_WAVE = [round_half_away(16384 * math.sin(2 * math.pi * j / N)) for j in range(65)]


def twiddle_tables(quarter):
    cos_table = []
    sin_table = []
    for k in range(128):
        if k <= 64:
            cos_table.append(quarter[64 - k])
            sin_table.append(quarter[k])
        else:
            cos_table.append(-quarter[k - 64])
            sin_table.append(quarter[128 - k])
    return np.array(cos_table, dtype=np.int64), np.array(sin_table, dtype=np.int64)


TWIDDLE_COS, TWIDDLE_SIN = twiddle_tables(QUARTER_WAVE)


def stage_shift(peak):
    if peak >= 16384:
        return 2
    if peak >= 8192:
        return 1
    return 0


def peak_of(points):
    return int(np.max(np.abs(points))) if points.size else 0


def complex_product(br, bi, wr, wi):
    return rnd(br * wr - bi * wi, 14), rnd(br * wi + bi * wr, 14)


# TRANSFORMS
def fft_forward_dit(points, peak, twiddles=None):
    """points: int array (2, 256) of re and im at transform addresses, bit-reversed in."""
    cos_table, sin_table = twiddles if twiddles is not None else (TWIDDLE_COS, TWIDDLE_SIN)
    x = np.array(points, dtype=np.int64).copy()
    m = np.arange(128, dtype=np.int64)
    exponent = 0
    for s in range(8):
        sh = stage_shift(peak)
        span = 1 << s
        j = m % span
        a = ((m >> s) << (s + 1)) + j
        b = a + span
        k = j << (7 - s)
        wr = cos_table[k]
        wi = -sin_table[k]
        tr, ti = complex_product(x[0, b], x[1, b], wr, wi)
        ar = x[0, a]
        ai = x[1, a]
        x[0, a] = sat(rnd(ar + tr, sh), 16)
        x[1, a] = sat(rnd(ai + ti, sh), 16)
        x[0, b] = sat(rnd(ar - tr, sh), 16)
        x[1, b] = sat(rnd(ai - ti, sh), 16)
        exponent += sh
        peak = peak_of(x)
    return x, exponent, peak


def fft_inverse_dif(points, peak, twiddles=None):
    """points: int array (2, 256) in natural order, bit-reversed out."""
    cos_table, sin_table = twiddles if twiddles is not None else (TWIDDLE_COS, TWIDDLE_SIN)
    x = np.array(points, dtype=np.int64).copy()
    m = np.arange(128, dtype=np.int64)
    exponent = 0
    for s in range(8):
        sh = stage_shift(peak)
        span = 128 >> s
        j = m % span
        a = ((m >> (7 - s)) << (8 - s)) + j
        b = a + span
        k = j << s
        wr = cos_table[k]
        wi = sin_table[k]
        ur = x[0, a] + x[0, b]
        ui = x[1, a] + x[1, b]
        dr = x[0, a] - x[0, b]
        di = x[1, a] - x[1, b]
        vr, vi = complex_product(dr, di, wr, wi)
        x[0, a] = sat(rnd(ur, sh), 16)
        x[1, a] = sat(rnd(ui, sh), 16)
        x[0, b] = sat(rnd(vr, sh), 16)
        x[1, b] = sat(rnd(vi, sh), 16)
        exponent += sh
        peak = peak_of(x)
    return x, exponent, peak


def fft_forward_masked(points, mask_by_address, twiddles=None):
    """Forward transform of an inverse's output, keeping only the blanked addresses."""
    kept = np.where(mask_by_address[np.newaxis, :], points, 0).astype(np.int64)
    return fft_forward_dit(kept, peak_of(kept), twiddles)


def load_window(window, window_mask):
    """window: int array (2, 256) of window samples n; returns bank points and peak."""
    points = np.zeros((2, N), dtype=np.int64)
    kept = np.where(window_mask[np.newaxis, :], 0, window)
    points[:, BITREV] = kept
    return points, peak_of(points)


# NOISE CODES
def noise_encode(x):
    if x < 16:
        return 0
    e = x.bit_length() - 1 - 4
    if e > 15:
        return 255
    f = (x >> e) - 16
    return (e << 4) | f


def noise_decode(code):
    e = code >> 4
    f = code & 0xF
    return (16 + f) << e


RECIPROCAL = [int(math.floor(2048 / (16 + f) + 0.5)) for f in range(16)]


# ESTIMATE MEMORY
class Estimates:
    """One channel's estimate words, held per bin (bin 0, and +k/-k of words 1..81).

    Bin 0 holds 20-bit components with ANALOG_FRACTION bits below the unit of eH.
    """

    def __init__(self):
        self.valid = False
        self.retries = 0
        self.age = 0  # update passes since the acquisition, up to AGE_LIMIT, bits 63:60 of the bin 0 word
        self.exponent = 0  # eH, bin 0 and the rebuild input
        self.data_exponent = 0  # eD, every other carrier
        self.h_re = np.zeros(N, dtype=np.int64)
        self.h_im = np.zeros(N, dtype=np.int64)
        self.noise = np.zeros(N, dtype=np.int64)

    def words(self):
        """Packed view of the 82 words: bin 0 then (Hp, Hm, Np, Nm) for j = 1..81."""
        words = [(int(self.h_re[0]), int(self.h_im[0]), int(self.noise[0]), self.exponent, self.data_exponent,
                  self.age)]
        for j in range(1, 82):
            plus = bin_of(j)
            minus = bin_of(-j)
            words.append((int(self.h_re[plus]), int(self.h_im[plus]), int(self.h_re[minus]),
                          int(self.h_im[minus]), int(self.noise[plus]), int(self.noise[minus])))
        return words

    def carrier(self, b):
        """The estimate that bin b is equalized and rebuilt with."""
        if b == 0:
            return int(self.h_re[0]) >> ANALOG_FRACTION, int(self.h_im[0]) >> ANALOG_FRACTION
        return int(self.h_re[b]), int(self.h_im[b])


class Settings:
    def __init__(self, iterations=6, z_shift=8, llr_shift=12, group_shift=0):
        self.iterations = iterations
        self.z_shift = z_shift
        self.llr_shift = llr_shift
        self.group_shift = group_shift


# EQUALIZER AND DEMAPPER
def axis_decision(a, q, group):
    s = 1 if a >= 0 else -1
    magnitude = abs(a)
    if group == TERTIARY:
        level = 1
    elif group == SECONDARY:
        level = 1 if magnitude < 2 * q else 3
    else:
        if magnitude < 2 * q:
            level = 1
        elif magnitude < 4 * q:
            level = 3
        elif magnitude < 6 * q:
            level = 5
        else:
            level = 7
    return s * level


def axis_llrs(a, q, group):
    if group == TERTIARY:
        return [a]
    if group == SECONDARY:
        return [a, 2 * q - abs(a)]
    return [a, 4 * q - abs(a), 2 * q - abs(abs(a) - 4 * q)]


def weight_llr(raw, noise_code, blanked, llr_shift):
    e = noise_code >> 4
    f = noise_code & 0xF
    g = (RECIPROCAL[f] * (256 - blanked)) >> 8
    return sat(rnd(raw * g, e + llr_shift), 6)


def pack_llrs(llrs):
    data = 0
    for index, value in enumerate(llrs):
        data |= (value & 0x3F) << (6 * index)
    return data


def equalize(ya_re, ya_im, h_re, h_im, k):
    b = bin_of(k)
    yr, yi = int(ya_re[b]), int(ya_im[b])
    hr, hi = int(h_re[b]), int(h_im[b])
    return yr * hr + yi * hi, yi * hr - yr * hi, hr * hr + hi * hi


def run_pass(ya_re, ya_im, estimates, settings, blanked, last):
    """Decides every carrier; returns decisions per bin and, in the last pass, the beats' data."""
    decision = {0: (1, 0), bin_of(1): (1, 0), bin_of(-1): (-1, 0)}
    beats = []
    for k, group, paired in BEAT_ORDER:
        zr, zi, power = equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, k)
        if paired:
            zr_minus, zi_minus, power_minus = equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, -k)
            zr = zr - zr_minus
            zi = zi + zi_minus
            power = power + power_minus
        u = sat(rnd(zr, settings.z_shift), 20)
        w = sat(rnd(zi, settings.z_shift), 20)
        q = min(rnd(power, settings.z_shift), (1 << 18) - 1)
        dr = axis_decision(u, q, group)
        di = axis_decision(w, q, group)
        decision[bin_of(k)] = (dr, di)
        if paired:
            decision[bin_of(-k)] = (-dr, di)
        if last:
            code = int(estimates.noise[bin_of(k)])
            if paired:
                code = max(code, int(estimates.noise[bin_of(-k)]))
            raw = axis_llrs(u, q, group) + axis_llrs(w, q, group)
            llrs = [weight_llr(value, code, blanked, settings.llr_shift) for value in raw]
            llrs += [0] * (6 - len(llrs))
            beats.append((k, pack_llrs(llrs)))
    return decision, beats


def rebuild_input(decision, estimates, group_shift, include_bin0=True):
    """Decisions times estimates, each carrier moved from its own exponent to eH."""
    exponents = bin_exponents(estimates, group_shift)
    v = np.zeros((2, N), dtype=np.int64)
    for b, (dr, di) in decision.items():
        if b == 0 and not include_bin0:
            continue
        hr, hi = estimates.carrier(b)
        assert abs(dr * hr - di * hi) <= 32767 and abs(dr * hi + di * hr) <= 32767, "rebuild product exceeds 16 bits"
        v[0, b] = align(dr * hr - di * hi, int(exponents[b]), estimates.exponent)
        v[1, b] = align(dr * hi + di * hr, int(exponents[b]), estimates.exponent)
    return v


RETRIES = 2  # acquisitions that a channel repeats in a row for its data carriers alone
PRIMARY_MARGIN = 10  # bits of a primary side's errors over the pilots' noise, less 2 g
SECONDARY_MARGIN = 10  # the same for the 50 secondary carriers


def judge(estimates, pilots_lost, data_lost, above_noise, blanked, acquired):
    """Decides after the update whether the channel's next symbol acquires its estimates again.

    A channel whose data carriers are still lost after RETRIES more acquisitions keeps its estimates and
    their update while its data carriers' errors stand within what the pilots' noise explains. A symbol that
    read its estimates with errors far above that noise acquires again. Acquisitions on blanked symbols hold
    the chains and are not counted.
    """
    if pilots_lost:
        estimates.valid = False
        estimates.retries = 0
    elif not data_lost:
        estimates.valid = True
        estimates.retries = 0
    elif blanked:
        estimates.valid = False
    elif estimates.retries < RETRIES:
        estimates.valid = False
        estimates.retries += 1
    else:
        estimates.valid = acquired or not above_noise


def pilot_pair_lost(ya_re, ya_im, estimates, pilot_power):
    """Scale test of the pilot pair's combination, in which conjugate-symmetric audio cancels."""
    plus_r, _, plus_power = equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, 1)
    minus_r, _, minus_power = equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, -1)
    return abs(plus_r - minus_r - plus_power - minus_power) > pilot_power >> 2


def audio_error(group, err, pilot_power):
    """A tertiary error the size of a QPSK point, or a pilot error of a third of the pilot, is analog audio."""
    return group == TERTIARY and err >= pilot_power >> 5 or group == REFERENCE and err >= pilot_power >> 9


def update_noise(estimates, b, err, first, held):
    """Returns the carrier's new noise value n before its coding, or None where it keeps its code, and whether
    the error reaches the noise value that it updates (err >= n before the update)."""
    if held:
        return None, False
    if first:
        n = err
        rising = False
    else:
        n = noise_decode(int(estimates.noise[b]))
        rising = err >= n
        n = n + ((err - n) >> 3)
    estimates.noise[b] = noise_encode(n)
    return n, rising


def far_above(error, group, pilot_noise, margin):
    """A sum of errors whose bit length passes the pilots' noise's by 2 g + margin: errors at least about
    2**margin times what the pilots' noise explains in the group."""
    return error.bit_length() > pilot_noise.bit_length() + 2 * group + margin


def lock_test(side_error, secondary_error, pilot_noise, pilot_power, group_shift):
    """Returns whether the data carriers are lost, and whether their errors stand far above the pilots' noise.

    The data carriers are lost when a primary side's errors pass P1 >> 3, or when the secondary pairs' errors
    pass P1 and stand far above the pilots' noise, which a side turned against the other gives.
    """
    gp = group_shift_of(PRIMARY, group_shift)
    gs = group_shift_of(SECONDARY, group_shift)
    secondary_above = far_above(secondary_error, gs, pilot_noise, SECONDARY_MARGIN)
    turned = secondary_error > pilot_power and secondary_above
    data_lost = max(side_error.values()) > pilot_power >> 3 or turned
    above = secondary_above or any(far_above(side_error[side], gp, pilot_noise, PRIMARY_MARGIN)
                                   for side in (1, -1))
    return data_lost, above


def update_estimates(ya_re, ya_im, decision, estimates, first, group_shift):
    """Updates every estimate; returns whether the pilots and the data carriers have lost the channel, and
    whether the data carriers' errors stand far above the pilots' noise."""
    pilot_power = int(estimates.h_re[1]) ** 2 + int(estimates.h_im[1]) ** 2
    pilots_lost = pilot_pair_lost(ya_re, ya_im, estimates, pilot_power)
    steps = common_turn(ya_re, ya_im, estimates, pilot_power)
    side_error = {1: 0, -1: 0}
    secondary_error = 0
    pilot_noise = 0
    carrier_peak = None  # the largest rising noise value of a primary carrier
    settled = estimates.age >= SETTLED_AGE
    signs = {}
    turns = {}
    for k in TERTIARY_CARRIERS:
        spectrum = {side: (int(ya_re[bin_of(side * k)]), int(ya_im[bin_of(side * k)])) for side in (1, -1)}
        seeds = {side: tuple(int(v) for v in estimates.carrier(bin_of(side * k))) for side in (1, -1)}
        signs[k] = pair_signs(spectrum, seeds)
        turns[k] = pair_turn(spectrum, seeds)
    for b, (dr, di) in decision.items():
        k = b if b < 128 else b - N
        group = carrier_group(k)
        hr, hi = estimates.carrier(b)
        er = int(ya_re[b]) - (dr * hr - di * hi)
        ei = int(ya_im[b]) - (dr * hi + di * hr)
        err = min((er * er + ei * ei) >> 6, (1 << 20) - 1)
        if group == PRIMARY:
            side_error[1 if k > 0 else -1] += err
        elif group == SECONDARY:
            secondary_error += err
        elif group == REFERENCE:
            pilot_noise += err
        held = audio_error(group, err, pilot_power)
        noise, rising = update_noise(estimates, b, err, first, held)
        if group == PRIMARY and rising:
            carrier_peak = noise if carrier_peak is None else max(carrier_peak, noise)
        mu = STEP_SIZE[group]
        if group == TERTIARY and err >= pilot_power >> TERTIARY_OWN_LIMIT:
            turn = turns[abs(k)]
            xr, xi = pair_step((hr, hi), signs[abs(k)], turn, 1 if k > 0 else -1)
            shift = TERTIARY_TURN_STEP if turn else TERTIARY_PAIR_STEP
            cr, ci = common_step((hr, hi), steps)
            estimates.h_re[b] = sat(hr + rnd(xr, shift) + cr, 12)
            estimates.h_im[b] = sat(hi + rnd(xi, shift) + ci, 12)
            continue
        if group == TERTIARY:
            cr, ci = common_step((hr, hi), steps)
            estimates.h_re[b] = sat(hr + rnd(er * dr + ei * di, mu) + cr, 12)
            estimates.h_im[b] = sat(hi + rnd(ei * dr - er * di, mu) + ci, 12)
            continue
        if held:
            continue
        if b == 0:
            estimates.h_re[0] = sat(int(estimates.h_re[0]) + rnd((er * dr + ei * di) << ANALOG_FRACTION, mu), 20)
            estimates.h_im[0] = sat(int(estimates.h_im[0]) + rnd((ei * dr - er * di) << ANALOG_FRACTION, mu), 20)
        else:
            estimates.h_re[b] = sat(hr + rnd(er * dr + ei * di, mu), 12)
            estimates.h_im[b] = sat(hi + rnd(ei * dr - er * di, mu), 12)
    data_lost, above = lock_test(side_error, secondary_error, pilot_noise, pilot_power, group_shift)
    broken = side_broken(estimates)
    # A primary carrier whose rising noise value passes P1 >> 7 is lost where the channel has settled, or,
    # before that, where the data carriers' errors stand far above the pilots' noise. The seeds next to the
    # gap that an acquisition from a symbol with noise sets off the channel settle within that noise.
    carrier_lost = (carrier_peak is not None and carrier_peak > pilot_power >> CARRIER_LOST_LIMIT
                    and (settled or above or broken))
    estimates.age = min(estimates.age + 1, AGE_LIMIT)
    return pilots_lost, data_lost or broken or carrier_lost, above or broken


def octant(re, im):
    """Octant 0 to 7 of a complex value, counted anticlockwise from the positive real axis."""
    quadrant = (0 if im >= 0 else 3) if re >= 0 else (1 if im >= 0 else 2)
    upper = abs(im) > abs(re) if quadrant % 2 == 0 else abs(re) > abs(im)
    return 2 * quadrant + int(upper)


# Carriers of one side in the order of the acquisition's chains, from the pilot outward.
SIDE_CARRIERS = [1] + TERTIARY_CARRIERS + SECONDARY_CARRIERS + PRIMARY_HIGH


CONTINUITY_SPAN = 4  # places along SIDE_CARRIERS between the two estimates compared


def side_broken(estimates):
    """True when two carriers of a side CONTINUITY_SPAN places apart have estimates more than one octant
    apart."""
    for side in (1, -1):
        octants = [octant(int(estimates.h_re[bin_of(side * k)]), int(estimates.h_im[bin_of(side * k)]))
                   for k in SIDE_CARRIERS]
        if any((after - before) % 8 not in (7, 0, 1)
               for before, after in zip(octants, octants[CONTINUITY_SPAN:])):
            return True
    return False


def carrier_shift(b, group_shift):
    k = b if b < N // 2 else b - N
    return group_shift_of(carrier_group(k), group_shift)


def bin_exponents(estimates, group_shift):
    """Exponent of every bin's estimate: eH on bin 0, eD less the group's shift elsewhere."""
    exponents = np.array([estimates.data_exponent - carrier_shift(b, group_shift) for b in range(N)],
                         dtype=np.int64)
    exponents[0] = estimates.exponent
    return exponents


def align(y, ey, eh):
    d = ey - eh
    if d >= 0:
        return sat(y << d, 16)
    return rnd(y, -d)


def align_bins(y, ey, exponents):
    aligned = np.empty_like(y)
    for eh in set(int(e) for e in exponents):
        chosen = exponents == eh
        aligned[:, chosen] = align(y[:, chosen], ey, eh)
    return aligned


def data_shift(s_re, s_im):
    """m of eD = eS - m: brings the larger pilot's largest component to 512..1024."""
    peak = max(abs(int(s_re[1])), abs(int(s_im[1])), abs(int(s_re[N - 1])), abs(int(s_im[N - 1])))
    return 9 - (max(peak, 1).bit_length() - 1)


# Outward order of acquisition: carrier and its distance from the carrier acquired before it.
ACQUISITION_ORDER = ([(k, 1) for k in TERTIARY_CARRIERS] + [(28, 2)] + [(k, 1) for k in SECONDARY_CARRIERS[1:]]
                     + [(57, 5)] + [(k, 1) for k in PRIMARY_HIGH[1:]])
ACQUISITION_STEP = {TERTIARY: 6, SECONDARY: 6, PRIMARY: 8}
ACQUISITION_SLOPE = {TERTIARY: 8, SECONDARY: 7, PRIMARY: 9}


def acquire(s_re, s_im, level, slope, step, group, follow=True):
    """One carrier: returns its seed from the level and slope, then the corrected level and slope."""
    p = [sat(level[c] + step * slope[c], 16) for c in range(2)]
    hr, hi = sat(p[0], 12), sat(p[1], 12)
    q = hr * hr + hi * hi
    dr = axis_decision(s_re * hr + s_im * hi, q, group)
    di = axis_decision(s_im * hr - s_re * hi, q, group)
    energy = dr * dr + di * di
    xr = s_re * dr + s_im * di - energy * hr
    xi = s_im * dr - s_re * di - energy * hi
    if not follow:
        return (hr, hi), (dr, di), p, slope
    shift = ACQUISITION_STEP[group]
    level = [sat(p[0] + rnd(xr, shift), 16), sat(p[1] + rnd(xi, shift), 16)]
    slope = [sat(slope[0] + rnd(xr, ACQUISITION_SLOPE[group]), 16),
             sat(slope[1] + rnd(xi, ACQUISITION_SLOPE[group]), 16)]
    return (hr, hi), (dr, di), level, slope


def pair_signs(spectrum, seeds):
    """Signs of a tertiary pair's error against the chains' seeds, in the demapper's pair combination.

    The combination z = z(+k) - conj(z(-k)) cancels the conjugate-symmetric audio. With the pair's QPSK
    decision D, z conj(D) - |D|**2 Q holds the chains' common scale error in its real part and their opposite
    turn, which a delay gives, in its imaginary part. A sign is +1 for a component at or above 0, else -1.
    """
    (ar, ai), (br, bi) = spectrum[1], spectrum[-1]
    (hr, hi), (mr, mi) = seeds[1], seeds[-1]
    zr = (ar * hr + ai * hi) - (br * mr + bi * mi)
    zi = (ai * hr - ar * hi) + (bi * mr - br * mi)
    q = hr * hr + hi * hi + mr * mr + mi * mi
    dr = 1 if zr >= 0 else -1
    di = 1 if zi >= 0 else -1
    er = zr * dr + zi * di - 2 * q
    ei = zi * dr - zr * di
    return (1 if er >= 0 else -1), (1 if ei >= 0 else -1)


def pair_turn(spectrum, seeds):
    """Direction -1, 0 or +1 in which to turn both estimates of a tertiary pair, from the audio that a common
    turn of the two leaks into the pair combination.

    With both estimates turned by t from the channel, the error of the combination z = z(+k) - conj(z(-k))
    holds -2 j A t, A being the audio on the plus bin, and conj(z(-k)) holds A - l d. The error rotated by the
    pair's decision D, (er, ei) as in pair_signs, is then -j t times v = conj(z(-k)) conj(D), so that
    sgn(ei) sgn(vr) and -sgn(er) sgn(vi) are both -sgn(t) while the audio stands above the data and the noise.
    The result is their half sum, 0 where they disagree. v is taken from z(-k) without its TURN_DROP low bits:
    with c = conj(z(-k)), P = cr + ci and M = cr - ci, sgn(vr) = dr sgn(P) and sgn(vi) = -dr sgn(M) where dr di
    is +1, and sgn(vr) = dr sgn(M) and sgn(vi) = dr sgn(P) where it is -1.
    """
    (ar, ai), (br, bi) = spectrum[1], spectrum[-1]
    (hr, hi), (mr, mi) = seeds[1], seeds[-1]
    zr = (ar * hr + ai * hi) - (br * mr + bi * mi)
    zi = (ai * hr - ar * hi) + (bi * mr - br * mi)
    q = hr * hr + hi * hi + mr * mr + mi * mi
    dr = 1 if zr >= 0 else -1
    di = 1 if zi >= 0 else -1
    er = zr * dr + zi * di - 2 * q
    ei = zi * dr - zr * di

    def sign(x):
        return 1 if x >= 0 else -1
    cr = (br * mr + bi * mi) >> TURN_DROP
    ci = -((bi * mr - br * mi) >> TURN_DROP)
    plus = sign(cr + ci)
    minus = sign(cr - ci)
    if dr == di:
        real, imag = dr * plus, -dr * minus
    else:
        real, imag = dr * minus, dr * plus
    return (sign(ei) * real - sign(er) * imag) // 2


def common_turn(ya_re, ya_im, estimates, pilot_power):
    """Step of 1/128 radian, -1, 0 or 1, by which every tertiary estimate turns with the channel's common phase.

    The +1 pilot's estimate lags a channel that turns by w a symbol by about 8 w, and steps by an eighth of
    its lag, so that 16 zi / P1 of z = Ya(+1) conj(H(+1)) is its turn in steps of 1/128 radian. The result is
    1 with the sign of zi where that turn reaches half a step, |zi| >= P1 >> 5, and 0 below; a negative zi is
    sized as -zi - 1.
    """
    _, zi, _ = equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, 1)
    size = zi if zi >= 0 else -zi - 1
    if size < pilot_power >> 5:
        return 0
    return 1 if zi >= 0 else -1


def common_step(seed, steps):
    """The common turn of one tertiary estimate, rnd(j m H, 7) per component."""
    hr, hi = seed
    return rnd(-steps * hi, COMMON_TURN_STEP), rnd(steps * hr, COMMON_TURN_STEP)


def pair_step(seed, signs, turn, side):
    """X of a tertiary pair step, H (sr + j m): m is the pair's turn on both sides where it has one, and
    otherwise its sign si, opposite on the minus side. Each m keeps the two estimates' sizes equal."""
    hr, hi = seed
    sr, si = signs[0], turn if turn else signs[1] * side
    return sr * hr - si * hi, sr * hi + si * hr


def pair_correction(seed, signs, side):
    """X of a tertiary step: the seed turned and scaled by the previous pair's signs, oppositely on the
    minus side."""
    if signs is None:
        return 0, 0
    hr, hi = seed
    sr, si = signs[0], signs[1] * side
    return sr * hr - si * hi, sr * hi + si * hr


def seed_estimates(s_re, s_im, exponent, estimates, group_shift, blanked=0, trace=None):
    estimates.exponent = exponent
    estimates.data_exponent = exponent - data_shift(s_re, s_im)
    estimates.age = 0
    estimates.h_re[:] = 0
    estimates.h_im[:] = 0
    estimates.h_re[0] = int(s_re[0]) << ANALOG_FRACTION
    estimates.h_im[0] = int(s_im[0]) << ANALOG_FRACTION
    aligned = align_bins(np.array([s_re, s_im], dtype=np.int64), exponent, bin_exponents(estimates, group_shift))
    plus = bin_of(1)
    minus = bin_of(-1)
    seeds = {plus: (int(aligned[0, plus]), int(aligned[1, plus])),
             minus: (-int(aligned[0, minus]), -int(aligned[1, minus]))}
    for b, (re, im) in seeds.items():
        estimates.h_re[b] = sat(re, 12)
        estimates.h_im[b] = sat(im, 12)
        if trace is not None and (sat(re, 12) != re or sat(im, 12) != im):
            trace["seed_saturated"] = trace.get("seed_saturated", 0) + 1

    # acquisition outward from the pilots
    chains = {1: ([int(estimates.h_re[plus]), int(estimates.h_im[plus])], [0, 0]),
              -1: ([int(estimates.h_re[minus]), int(estimates.h_im[minus])], [0, 0])}
    signs = None
    for k, step in ACQUISITION_ORDER:
        group = carrier_group(k)
        spectrum = {side: (int(aligned[0, bin_of(side * k)]), int(aligned[1, bin_of(side * k)])) for side in (1, -1)}
        follow = blanked == 0
        if group == TERTIARY and follow:
            seeds = {}
            for side in (1, -1):
                level, slope = chains[side]
                prediction = [sat(level[c] + step * slope[c], 16) for c in range(2)]
                seeds[side] = (sat(prediction[0], 12), sat(prediction[1], 12))
                xr, xi = pair_correction(seeds[side], signs, side)
                level = [sat(prediction[c] + rnd(x, ACQUISITION_STEP[group]), 16) for c, x in enumerate((xr, xi))]
                slope = [sat(slope[c] + rnd(x, ACQUISITION_SLOPE[group]), 16) for c, x in enumerate((xr, xi))]
                chains[side] = (level, slope)
                estimates.h_re[bin_of(side * k)], estimates.h_im[bin_of(side * k)] = seeds[side]
            signs = pair_signs(spectrum, seeds)
            continue
        for side in (1, -1):
            level, slope = chains[side]
            seed, _, level, slope = acquire(*spectrum[side], level, slope, step, group, follow)
            chains[side] = (level, slope)
            estimates.h_re[bin_of(side * k)], estimates.h_im[bin_of(side * k)] = seed
    for k in USED_CARRIERS:
        estimates.noise[bin_of(k)] = noise_encode(64)


# ONE CHANNEL-SYMBOL
def demodulate(window, window_mask, blanked, estimates, settings, include_bin0=True, trace=None):
    """Runs load, transforms and passes of one symbol; returns [(carrier, data)] of its 100 beats."""
    first = not estimates.valid
    mask_by_address = window_mask[BITREV]

    points, peak = load_window(window, window_mask)
    spectrum, es, _ = fft_forward_dit(points, peak)
    if trace is not None:
        trace.update(points=points, spectrum=spectrum)
    if first:
        seed_estimates(spectrum[0], spectrum[1], es, estimates, settings.group_shift, blanked, trace)
    eh = estimates.exponent
    assert -32 <= eh <= 31 and -32 <= estimates.data_exponent <= 31, "estimate exponent exceeds 6 bits"
    exponents = bin_exponents(estimates, settings.group_shift)

    passes = settings.iterations + 1
    y = spectrum
    ey = es
    beats = []
    if trace is not None:
        trace.update(es=es, eh=eh, passes=[])
    for p in range(passes):
        if p > 0:
            time, ei, _ = fft_inverse_dif(rebuild, peak_of(rebuild))
            rebuilt, ef, _ = fft_forward_masked(time, mask_by_address)
            er = eh + ei + ef - 8
            ey = max(es, er) + 1
            y = np.empty_like(spectrum)
            y[0] = rnd(spectrum[0], ey - es) + rnd(rebuilt[0], ey - er)
            y[1] = rnd(spectrum[1], ey - es) + rnd(rebuilt[1], ey - er)
            assert np.all(np.abs(y) <= 32767) and np.all(y >= -32768), "combined spectrum exceeds 16 bits"
        ya = align_bins(y, ey, exponents)
        last = p == passes - 1
        decision, pass_beats = run_pass(ya[0], ya[1], estimates, settings, blanked, last)
        if trace is not None:
            record = {"ey": ey, "decision": decision, "aligned": ya}
            if p > 0:
                record.update(ei=ei, ef=ef, er=er, time=time, rebuilt=rebuilt)
            trace["passes"].append(record)
        if last:
            beats = pass_beats
            lost = update_estimates(ya[0], ya[1], decision, estimates, first, settings.group_shift)
            if blanked == 0 or first:
                judge(estimates, *lost, blanked != 0, first)
            if trace is not None:
                trace["lost"] = lost
        else:
            rebuild = rebuild_input(decision, estimates, settings.group_shift, include_bin0)
            if trace is not None:
                record["rebuild"] = rebuild
    return beats


# INGEST AND BLANKER
class ChannelState:
    def __init__(self):
        self.synchronized = False
        self.mean = 0
        self.run = 0
        self.wp = 0
        self.start = 0
        self.count = 0
        self.blanked = 0
        self.restarted = False
        self.ring = np.zeros((2, RING), dtype=np.int64)
        self.mask = np.zeros(RING, dtype=bool)


class Job:
    def __init__(self, channel, start, blanked, window, window_mask, sample_index, restarted=False):
        self.channel = channel
        self.start = start
        self.blanked = blanked
        self.restarted = restarted
        self.window = window
        self.window_mask = window_mask
        self.sample_index = sample_index


class Block:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.registers = dict(REGISTER_RESET)
        self.state = [ChannelState() for _ in range(channels)]
        self.estimates = [Estimates() for _ in range(channels)]
        self.queue = []
        self.counters = {FIFO_OVERFLOW: 0, TAG_DROPS: 0, SHORT_SYMBOLS: 0, DROPPED_SYMBOLS: 0,
                         CUT_SYMBOLS: 0, SYMBOLS: 0, BLANKED_SAMPLES: 0}
        self.rate_violations = 0
        self.sample_cycles = []
        self.sample_count = 0

    def reset(self):
        """rst_n: clears all clk state but keeps the SRAM contents, which are never read again before rewrite."""
        self.registers = dict(REGISTER_RESET)
        for state in self.state:
            state.synchronized = False
            state.count = 0
        for estimates in self.estimates:
            estimates.valid = False
            estimates.retries = 0
        self.queue = []
        for address in self.counters:
            self.counters[address] = 0
        self.sample_cycles = []

    def write_register(self, address, data):
        if address in REGISTER_MASK:
            value = data & REGISTER_MASK[address]
            if address == ITERATIONS:
                value = min(value, 6)
            self.registers[address] = value
        elif address in self.counters:
            self.counters[address] = 0

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, 0xFFFF)

    def settings(self):
        return Settings(self.registers[ITERATIONS], self.registers[Z_SHIFT],
                        self.registers[LLR_SHIFT], self.registers[GROUP_SHIFT])

    def sample(self, i, q, channel, start, cycle=None):
        """Takes one sample from the pins; returns the job it completes, if any."""
        index = self.sample_count
        self.sample_count += 1
        if cycle is not None:
            self.sample_cycles.append(cycle)
            window = self.sample_cycles[-(SAMPLES_PER_STRIDE + 1):]
            if len(window) == SAMPLES_PER_STRIDE + 1 and window[-1] - window[0] < STRIDE:
                self.rate_violations += 1
        if channel >= self.channels:
            self.count(TAG_DROPS)
            return None
        state = self.state[channel]
        e = abs(i) + abs(q)
        restart = False
        if not state.synchronized:
            if not start:
                return None
            state.synchronized = True
            state.mean = e << 5
            state.run = 0
            state.wp = 0
            state.count = 0
            blank = False
        else:
            mult = self.registers[BLANK_MULT]
            threshold = (mult * (state.mean >> 5)) >> 3
            blank = mult != 0 and e > threshold
            if not blank:
                state.mean = state.mean + e - (state.mean >> 5)
                state.run = 0
            elif state.run == LEVEL_RUN - 1:
                state.mean = e << 5
                state.run = 0
                restart = True
            else:
                state.run += 1
        assert 0 <= state.mean < (1 << 22)

        state.ring[0, state.wp] = i
        state.ring[1, state.wp] = q
        state.mask[state.wp] = blank
        job = None
        if start:
            if 1 <= state.count <= SYMBOL - 1:
                self.count(SHORT_SYMBOLS)
            state.start = state.wp
            state.count = 1
            state.blanked = 0
            state.restarted = restart
        else:
            state.restarted = state.restarted or restart
            if state.count < SYMBOL:
                if blank and state.count >= PREFIX:
                    state.blanked += 1
                    self.count(BLANKED_SAMPLES)
                state.count += 1
                if state.count == SYMBOL:
                    pointers = (state.start + PREFIX + np.arange(N)) % RING
                    job = Job(channel, state.start, state.blanked, state.ring[:, pointers].copy(),
                              state.mask[pointers].copy(), index, state.restarted)
                    self.queue.append(job)
        state.wp = (state.wp + 1) % RING
        return job

    def run_job(self, job, include_bin0=True, trace=None):
        # a restart of the running mean during the symbol is a level change, which the symbol acquires
        if job.restarted:
            self.estimates[job.channel].valid = False
        beats = demodulate(job.window, job.window_mask, job.blanked, self.estimates[job.channel],
                           self.settings(), include_bin0, trace)
        self.count(SYMBOLS)
        return [(job.channel, k, data) for k, data in beats]

    def run(self):
        beats = []
        while self.queue:
            beats += self.run_job(self.queue.pop(0))
        return beats


# CASE FILES
def sample_word(gap, start, channel, i, q):
    return (gap << 40) | (int(start) << 37) | (channel << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def parse_sample_word(word):
    gap = (word >> 40) & 0xFF
    start = (word >> 37) & 1
    channel = (word >> 32) & 0x1F
    q = (word >> 16) & 0xFFFF
    i = word & 0xFFFF
    return gap, start, channel, i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q


def beat_word(channel, carrier, data):
    return (channel << 48) | ((carrier & 0xFF) << 36) | data


def register_word(address, data):
    return (address << 32) | (data & 0xFFFFFFFF)


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.upper() == "F" * digits:
                break
            words.append(int(line, 16))
    return words


def write_hex(path, words, digits, note):
    with open(path, "w") as handle:
        handle.write("// %s\n" % note)
        for word in words:
            handle.write("%0*X\n" % (digits, word))
        handle.write("F" * digits + "\n")


def run_stream(samples, registers, channels=CHANNELS):
    """samples: [(gap, start, channel, i, q)], registers: [(address, data)]."""
    block = Block(channels)
    for address, data in registers:
        block.write_register(address, data)
    cycle = -1
    for gap, start, channel, i, q in samples:
        cycle += gap + 1
        block.sample(i, q, channel, start, cycle)
    beats = block.run()
    return block, beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Drayton-AMDEM reference model")
    parser.add_argument("case", help="case folder holding samples.hex and registers.hex")
    parser.add_argument("--beats", help="write the expected beats here")
    parser.add_argument("--compare", action="store_true", help="compare with the folder's beats.hex")
    args = parser.parse_args(argv)

    samples = [parse_sample_word(w) for w in read_hex(args.case + "/samples.hex", 12)]
    registers = [((w >> 32) & 0xFFF, w & 0xFFFFFFFF) for w in read_hex(args.case + "/registers.hex", 12)]
    block, beats = run_stream(samples, registers)
    words = [beat_word(*beat) for beat in beats]
    print("%d samples, %d beats, %d rate violations" % (len(samples), len(beats), block.rate_violations))
    if args.beats:
        write_hex(args.beats, words, 14, "generated by model/amdem_model.py")
    if args.compare:
        expected = read_hex(args.case + "/beats.hex", 14)
        if expected != words:
            mismatches = sum(1 for a, b in zip(expected, words) if a != b) + abs(len(expected) - len(words))
            print("MISMATCH: %d beats differ" % mismatches)
            return 1
        print("beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
