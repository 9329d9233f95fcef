#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import amdem_model as model  # noqa: E402

CARRIED = [k for k in model.USED_CARRIERS]
FIELD = {model.PRIMARY: 0, model.SECONDARY: 4, model.TERTIARY: 8}
FLAT_CHANNELS = (0, 5, 7, 12, 13, 14, 17)
NOISE = 0.05  # of a carrier's level
OUTSIDE_POINT = 8  # a primary carrier sent at (8, 8) is decided as (7, 7), its error about P1 >> 5 at g = 0

# Audio on tertiary pairs as a fraction of the pilots and an angle, negated on
# the minus side. The acquisition's pair signs measure these pairs with the
# audio over their data.
AUDIO = {4: (0.6, 0.0), 9: (0.9, 90.0), 15: (0.3, 0.0), 22: (1.3, 90.0)}


def sat(x, w):
    return model.sat(x, w)


def slot_list():
    return [(model.carrier_group(k), k) for k in range(-81, -56)] + [(model.ANALOG, 0)] \
        + [(model.carrier_group(k), k) for k in list(range(1, 27)) + list(range(28, 53))] \
        + [(model.carrier_group(k), k) for k in range(57, 82)]


def group(k):
    return model.carrier_group(k)


# PASS AND SYMBOL


def run_symbol(state, job, banks, exponents):
    """Return (rebuild list, beats) of one channel-symbol and update the channel's estimates.

    Pass 0 takes the forward spectrum from banks[0]. Later passes take the rebuilt spectrum
    from banks[p] with the bank exponent exponents[p] instead of running the transforms.
    """
    chan = job["chan"]
    if job["zero"]:
        return [], [(chan, k & 255, 0) for k, _, _ in model.BEAT_ORDER]

    estimates = state.setdefault(chan, model.Estimates())
    settings = model.Settings(len(banks) - 1, job["z_shift"], job["llr_shift"], job["group_shift"])
    spectrum = np.array([[value[0] for value in banks[0]], [value[1] for value in banks[0]]],
                        dtype=np.int64)
    e_s = exponents[0]
    first = not estimates.valid
    if first:
        model.seed_estimates(spectrum[0], spectrum[1], e_s, estimates, settings.group_shift, job["blanked"])
    e_h = estimates.exponent
    carrier_exponents = model.bin_exponents(estimates, settings.group_shift)

    rebuilds = []
    beats = []
    for p in range(len(banks)):
        last = p == len(banks) - 1
        if p == 0:
            y = spectrum
            e_y = e_s
        else:
            rebuilt = np.array([[value[0] for value in banks[p]], [value[1] for value in banks[p]]],
                               dtype=np.int64)
            e_r = e_h + exponents[p]
            e_y = max(e_s, e_r) + 1
            y = model.rnd(spectrum, e_y - e_s) + model.rnd(rebuilt, e_y - e_r)
        ya = model.align_bins(y, e_y, carrier_exponents)
        decision, pass_beats = model.run_pass(ya[0], ya[1], estimates, settings, job["blanked"], last)
        if last:
            beats = [(chan, k & 255, data) for k, data in pass_beats]
            job["lost"] = model.update_estimates(ya[0], ya[1], decision, estimates, first,
                                                 settings.group_shift)
            job["retries"] = estimates.retries
            if job["blanked"] == 0 or first:
                model.judge(estimates, *job["lost"], job["blanked"] != 0, first)
        else:
            v = model.rebuild_input(decision, estimates, settings.group_shift)
            values = [(int(v[0, b]), int(v[1, b])) for b in range(256)]
            peak = max(max(abs(a), abs(b)) for a, b in values)
            rebuilds.append((values, peak))
    return rebuilds, beats


def estimate_words(chan, estimates):
    base = chan * 82
    words = {}
    for j, word in enumerate(estimates.words()):
        if j == 0:
            h_re, h_im, noise, exponent, data_exponent, age = word
            words[base] = ((h_re & 0xFFFFF) | (h_im & 0xFFFFF) << 20 | noise << 40
                           | (exponent & 63) << 48 | (data_exponent & 63) << 54 | age << 60)
        elif j in CARRIED:
            hp_re, hp_im, hm_re, hm_im, noise_plus, noise_minus = word
            words[base + j] = ((hp_re & 0xFFF) | (hp_im & 0xFFF) << 12 | (hm_re & 0xFFF) << 24
                               | (hm_im & 0xFFF) << 36 | noise_plus << 48 | noise_minus << 56)
    return words


# REACH OF THE JOBS
# The model's lock test and pair signs are wrapped to record what each job
# reached, so that the run can show the jobs reach every term of both.
lock_tests = []
pair_signs = []
model_lock_test = model.lock_test
model_pair_signs = model.pair_signs


def recorded_lock_test(side_error, secondary_error, pilot_noise, pilot_power, group_shift):
    result = model_lock_test(side_error, secondary_error, pilot_noise, pilot_power, group_shift)
    lock_tests.append(((dict(side_error), secondary_error, pilot_noise, pilot_power, group_shift), result))
    return result


def recorded_pair_signs(spectrum, seeds):
    """Also records the decision's signs, those of zr and zi, beside the pair's signs."""
    signs = model_pair_signs(spectrum, seeds)
    (ar, ai), (br, bi) = spectrum[1], spectrum[-1]
    (hr, hi), (mr, mi) = seeds[1], seeds[-1]
    zr = (ar * hr + ai * hi) - (br * mr + bi * mi)
    zi = (ai * hr - ar * hi) + (bi * mr - br * mi)
    pair_signs.append((zr >= 0, zi >= 0) + signs)
    return signs


model.lock_test = recorded_lock_test
model.pair_signs = recorded_pair_signs

# The update's tertiary steps, its tertiary errors at the audio limit and the
# octants of the new estimates are recorded the same way.
tertiary_steps = []
own_steps = []
audio_limits = []
continuity = []
updating = [False]
ages = []
noise_updates = []
model_update_estimates = model.update_estimates
model_pair_step = model.pair_step
model_audio_error = model.audio_error
model_update_noise = model.update_noise
model_side_broken = model.side_broken


def recorded_update_estimates(*arguments):
    updating[0] = True
    ages.append(arguments[3].age)
    before = len(tertiary_steps)
    try:
        return model_update_estimates(*arguments)
    finally:
        updating[0] = False
        decided = sum(1 for b in arguments[2] if model.carrier_group(b if b < 128 else b - model.N) == model.TERTIARY)
        own_steps.append(decided - (len(tertiary_steps) - before))


def recorded_pair_step(seed, signs, turn, side):
    if updating[0]:
        tertiary_steps.append((side,) + tuple(signs) + (turn,))
    return model_pair_step(seed, signs, turn, side)


def recorded_update_noise(estimates, b, err, first, held):
    noise, rising = model_update_noise(estimates, b, err, first, held)
    if updating[0]:
        noise_updates.append((b if b < 128 else b - model.N, noise, rising, err))
    return noise, rising


def recorded_audio_error(group, err, pilot_power):
    held = model_audio_error(group, err, pilot_power)
    if updating[0] and group == model.TERTIARY and held:
        audio_limits.append(err)
    return held


def recorded_side_broken(estimates):
    broken = model_side_broken(estimates)
    octants = {side: [model.octant(int(estimates.h_re[model.bin_of(side * k)]),
                                   int(estimates.h_im[model.bin_of(side * k)])) for k in model.SIDE_CARRIERS]
               for side in (1, -1)}
    continuity.append((broken, octants))
    return broken


common_turns = []
model_common_turn = model.common_turn


def recorded_common_turn(*arguments):
    steps = model_common_turn(*arguments)
    common_turns.append(steps)
    return steps


model.common_turn = recorded_common_turn
model.update_estimates = recorded_update_estimates
model.pair_step = recorded_pair_step
model.audio_error = recorded_audio_error
model.update_noise = recorded_update_noise
model.side_broken = recorded_side_broken


def continuity_pairs(octants):
    """(side, inner carrier, outer carrier, octant step) of every pair that the continuity test compares."""
    span = model.CONTINUITY_SPAN
    return [(side, model.SIDE_CARRIERS[i], model.SIDE_CARRIERS[i + span], (row[i + span] - row[i]) % 8)
            for side, row in octants.items() for i in range(len(row) - span)]


def jumps(octants):
    return {(side, inner, outer) for side, inner, outer, step in continuity_pairs(octants)
            if step not in (7, 0, 1)}


# Where a broken pair lies. The pass meets the minus side's primary carriers
# from -81 inward and keeps the octants of -57 to -60 for -49 to -52.
def jump_place(side, inner, outer):
    across_gap = 49 <= inner <= 52 and 57 <= outer <= 60
    if side > 0:
        return "across the plus side's gap" if across_gap else "at the plus side's last pair" if outer == 81 \
            else "on the plus side"
    if across_gap:
        return "across the minus side's gap"
    return "on the minus side's primary run" if inner >= 57 else "on the minus side from the pilot to 52"


def lengths(lock):
    side_error, secondary_error, pilot_noise, pilot_power, group_shift = lock
    return (side_error[1].bit_length(), side_error[-1].bit_length(), secondary_error.bit_length(),
            pilot_noise.bit_length(), group_shift & 15, group_shift >> 4 & 15)


def at_margin(boundary, lock):
    """A sum one bit over its margin, or at it for the secondary pairs, with every other sum well clear."""
    side_error, secondary_error, pilot_noise, pilot_power, _ = lock
    high, low, secondary, noise, gp, gs = lengths(lock)
    if pilot_noise == 0:
        return False
    primary_limit = noise + 2 * gp + model.PRIMARY_MARGIN
    secondary_limit = noise + 2 * gs + model.SECONDARY_MARGIN
    if boundary == "secondary":
        return (secondary == secondary_limit and secondary_error > pilot_power
                and max(high, low) < primary_limit and max(side_error.values()) <= pilot_power >> 3)
    side, other = (high, low) if boundary == "high side" else (low, high)
    return side == primary_limit + 1 and other < primary_limit and secondary < secondary_limit


# Carriers that a boundary job disturbs, and the disturbances that it tries
BOUNDARY_CARRIERS = {"high side": lambda k: k >= 57, "low side": lambda k: k <= -57,
                     "secondary": lambda k: 28 <= abs(k) <= 52}
DISTURBANCES = [0.01 * 1.04 ** n for n in range(160)]


# STIMULUS


def random_complex(rng, magnitude):
    return (rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude))


def make_truth(rng, strong, flat=False):
    """A channel of random carriers, or a flat one whose estimates pass the lock test."""
    pilot_level = 32000 if strong else rng.randint(400, 1800)
    truth = {"analog": rng.randint(8000, 30000) if not strong else 32767}
    truth["pilot_plus"] = random_complex(rng, pilot_level)
    truth["pilot_minus"] = truth["pilot_plus"] if flat else random_complex(rng, pilot_level)
    truth["spread"] = {k: (1.0, 0.0) if flat else (1 + rng.uniform(-0.15, 0.15), rng.uniform(-0.15, 0.15))
                       for k in CARRIED}
    return truth


def add_audio(value, truth, k, group_shift):
    """Adds f e^(j a) P+ at +k and f e^(-j a) P- at -k, the pilots' estimates taken at the tertiary level."""
    fraction, angle = AUDIO[abs(k)]
    side = 1 if k > 0 else -1
    pilot = truth["pilot_plus"] if k > 0 else truth["pilot_minus"]
    a, b = truth["spread"][side]
    p = complex(pilot[0] * a - pilot[1] * b, pilot[0] * b + pilot[1] * a)
    audio = fraction * np.exp(1j * side * np.radians(angle)) * p / (1 << ((group_shift >> 8) & 15))
    return (value[0] + audio.real, value[1] + audio.imag)


def make_spectrum(rng, truth, job, scale):
    gs = job.get("sent_shift", job["group_shift"])
    symbol = {}
    for kind, k in slot_list():
        if kind == "analog":
            continue
        kind = group(k)
        if kind == "reference":
            d = (1, 0)
        else:
            top = {"tertiary": 1, "secondary": 3, "primary": 7}[kind]
            d = (rng.choice(range(-top, top + 1, 2)), rng.choice(range(-top, top + 1, 2)))
        symbol[k] = d
        if kind != "primary":
            symbol[-k] = (-d[0], d[1])
    bank = [(0, 0)] * 256
    for k in range(256):
        bank[k] = random_complex(rng, 2000)
    for k in CARRIED:
        if k == 0:
            h = (truth["analog"], 0)
            d = (1, 0)
        else:
            pilot = truth["pilot_plus"] if k > 0 else truth["pilot_minus"]
            shift = 0 if abs(k) == 1 else (gs >> FIELD[group(k)]) & 15
            a, b = truth["spread"][k]
            h = (pilot[0] * a - pilot[1] * b, pilot[0] * b + pilot[1] * a)
            h = (h[0] / (1 << shift), h[1] / (1 << shift))
            d = (OUTSIDE_POINT, OUTSIDE_POINT) if k in job.get("outside", ()) else symbol[k]
        noise = max(abs(h[0]), abs(h[1]), 64) * NOISE
        # white noise, a fraction of the pilots' level
        if "noise" in job and k != 0:
            noise = max(abs(x) for x in truth["pilot_plus"] + truth["pilot_minus"]) * job["noise"]
        value = (d[0] * h[0] - d[1] * h[1], d[0] * h[1] + d[1] * h[0])
        if job.get("turned") and k <= -2:
            value = (-value[1], value[0])
        if job.get("audio") and abs(k) in AUDIO:
            value = add_audio(value, truth, k, gs)
        if "boundary" in job and BOUNDARY_CARRIERS[job["boundary"]](k):
            f = job["disturbance"]
            value = (value[0] - f * value[1], value[1] + f * value[0])
        value = (value[0] * scale + rng.gauss(0, noise * scale),
                 value[1] * scale + rng.gauss(0, noise * scale))
        bank[k & 255] = (sat(int(round(value[0])), 16), sat(int(round(value[1])), 16))
    return bank


# CRAFTED ESTIMATES
# A crafted job writes its channel's estimate words before its pass, each
# carrier's estimate at a chosen angle along its side, and sends a spectrum
# made from those estimates. The continuity test then meets a known geometry:
# a turn across four carriers that a span of three passes, a ramp that only a
# span of five breaks, turns across the gap of each side, exact diagonals, and
# ramps through every quadrant that keep neighbours one octant apart.
CRAFTED_LEVEL = 600
CRAFTED_NOISE = 0.02  # of a carrier's level
CRAFTED_EXPONENT = 6
CRAFTED_ANALOG = 20000


def steps(*points):
    """Angle in degrees, or an exact estimate, of each carrier along a side: each (carrier, angle) holds
    from that carrier outward until the next."""
    starts = {model.SIDE_CARRIERS.index(k): angle for k, angle in points}

    def angle(place):
        return starts[max(start for start in starts if start <= place)]
    return angle


def sweep(start, step):
    """Held at start up to carrier 26, then turning by step at each carrier outward."""
    first = model.SIDE_CARRIERS.index(28)
    return lambda place: start + step * max(0, place - first + 1)


# plus side, minus side, the pairs that the test must find broken (side, inner, outer), noise off
CRAFTED = {
    "plus side turned over four carriers": (
        steps((1, 84.5), (37, 98.5), (38, 112.5), (39, 126.5), (40, 140.5)), steps((1, 200.0)),
        {(1, 36, 40)}, False),
    "minus primary run turned over four carriers": (
        steps((1, 30.0)), steps((1, 219.5), (67, 233.5), (68, 247.5), (69, 261.5), (70, 275.5)),
        {(-1, 66, 70)}, False),
    "minus primary run turned over five carriers": (
        steps((1, 30.0)), steps((1, 311.0), (63, 321.5), (64, 332.0), (65, 342.5), (66, 353.0), (67, 363.5)),
        set(), False),
    "both sides turning through every quadrant": (
        sweep(10.5, 7.0), sweep(250.5, -7.0), set(), False),
    "minus side, -52 against -60": (
        steps((1, 300.0)),
        steps((1, 127.5), (49, 157.5), (52, 127.5), (57, 157.5), (60, 187.5), (61, 157.5), (64, 187.5)),
        {(-1, 52, 60)}, False),
    "plus side, 52 against 60": (
        steps((1, 307.5), (49, 337.5), (52, 307.5), (57, 337.5), (60, 367.5), (61, 337.5), (64, 367.5)),
        steps((1, 100.0)), {(1, 52, 60)}, False),
    "plus side, 77 against 81": (
        steps((1, 217.5), (81, 277.5)), steps((1, 150.0)), {(1, 77, 81)}, False),
    "minus pilot against -5": (
        steps((1, 330.0)), steps((1, 37.5), (2, 67.5), (5, 97.5)), {(-1, 1, 5)}, False),
    "plus side, a diagonal at 135 degrees two octants from 66": (
        steps((1, 200.0), (67, 170.0), (70, complex(-500, 500)), (71, 120.0)), steps((1, 60.0)),
        {(1, 66, 70)}, True),
    "minus side, a diagonal at 225 degrees beside 160": (
        steps((1, 20.0)), steps((1, 160.0), (57, complex(-500, -500)), (58, 160.0)), set(), True),
    "loud audio over tertiary pairs": (
        steps((1, 20.0)), steps((1, 340.0)), set(), False),
    "tertiary pairs off the channel under audio": (
        steps((1, 20.0)), steps((1, 340.0)), set(), False),
}

# PRIMARY CARRIER TEST
# Each job holds some primary carriers at LOST_CARRIER_POINT with a chosen
# noise value, off the channel or on it. Off the channel, the carrier's
# channel is its estimate divided by 1.15 and turned back by 10 degrees, so
# that it is decided as sent with an error of about 2 P1 >> 7, as after
# several symbols of such decisions. The channel's age, the carrier's noise
# value and the pilots' noise then place it on each side of the test's
# conditions.
for name in ("primary carrier -58 off its estimate", "primary carrier -58 on its estimate",
             "primary carrier -58 off its estimate under a higher noise value",
             "primary carrier -58 with its noise value landing on P1 >> 7", "primary carriers on their estimates",
             "primary carrier -70 off its estimate", "primary carrier -70 off its estimate, secondary carriers turned",
             "primary carriers -81 and +70 off their estimates", "primary carrier +81 off its estimate",
             "primary carrier -81 off its estimate under a higher noise value",
             "secondary carrier 40 off its estimate"):
    CRAFTED[name] = (steps((1, 20.0)), steps((1, 340.0)), set(), False)

LOST_CARRIER_CHANNEL = 1 / (1.15 * np.exp(1j * np.radians(10.0)))
LOST_CARRIER_NOISE = 2700  # P1 >> 7 is 2813 at CRAFTED_LEVEL
LOST_CARRIER_POINT = (3, 3)
SETTLED = model.SETTLED_AGE
WEAK_LEVEL = 400  # P1 >> 7 is 1251
STRONG_LEVEL = 1600  # P1 >> 7 is 20009

# The pilots are sent without noise, the +1 pilot scaled by 1 + f and the -1
# pilot by 1 - f, which sets the pilots' noise and leaves their pair test and
# the common turn alone. At CRAFTED_LEVEL, f = 0.05 gives a noise of 28, under
# which a side that holds one carrier off its estimate stays within the
# margin, and f = 0 gives none, over which that side stands far above.
PILOTS_NOISY = 0.05
PILOTS_QUIET = 0.0
SECONDARY_TURN = 10.8  # degrees; the secondary pairs' errors far above a pilots' noise of 28, and under P1

# What each job shows, checked on the model's values before its outcome
CARRIER_CASES = {
    "settled": "a settled carrier's rising noise value passes P1 >> 7 with every sum within the pilots' noise",
    "at the limit": "a settled carrier's rising noise value lands exactly on P1 >> 7 and is the peak",
    "unsettled": "a rising noise value passes P1 >> 7 before the channel settles, every sum within the noise",
    "minus side above": "the same with the minus primary side alone far above the pilots' noise",
    "plus side above": "the same with the plus primary side alone far above, which carrier 81 sets",
    "secondary above": "the same with the secondary pairs alone far above the pilots' noise",
    "acquiring": "a primary carrier's error passes P1 >> 7 and reaches its seed's noise value in an "
                 "acquisition far above the pilots' noise",
    "falling": "a settled carrier's noise value passes P1 >> 7 while its error stays under it",
    "own power": "the outcome differs with the previous job's P1",
    "no stale peak": "no carrier passes P1 >> 7 after a job whose peak passes this job's P1 >> 7",
    "largest kept": "the largest judged value passes P1 >> 7 and a later judged one does not",
    "other group": "a settled secondary carrier's rising noise value passes P1 >> 7",
}
SETTLED_CASES = ("settled", "at the limit", "falling", "own power", "no stale peak", "largest kept",
                 "other group")
ABOVE_CASES = {"minus side above": "low side", "plus side above": "high side",
               "secondary above": "secondary"}

# Channel of each tertiary pair against its estimates in the profile above:
# scale, common turn and opposite turn in degrees, cycled over the pairs so
# that the pair steps take every sign of sr, si and t on both sides, under
# audio of a random phase at OFF_CHANNEL_AUDIO times the plus estimate.
OFF_CHANNEL = [(0.8, 8.0, 5.0), (0.8, 0.0, -5.0), (1.25, 8.0, -5.0), (0.8, -8.0, 5.0),
               (0.8, 0.0, 5.0), (1.25, -8.0, 5.0), (0.8, 0.0, -5.0), (1.25, 0.0, 5.0), (0.8, 0.0, 5.0)]
OFF_CHANNEL_AUDIO = 2.5

# Audio over some tertiary pairs, in multiples of the plus carrier's estimate
# turned by a quarter turn and conjugate at the minus carrier, whose errors
# pass the audio limit.
LOUD_AUDIO = {3: 2.5, 8: 3.0, 14: 2.5, 20: 3.5}


def crafted_estimates(job):
    plus, minus, _, _ = CRAFTED[job["profile"]]
    level = job.get("level", CRAFTED_LEVEL)
    estimates = model.Estimates()
    estimates.valid = True
    estimates.age = job.get("age", 0)
    estimates.exponent = CRAFTED_EXPONENT
    estimates.data_exponent = CRAFTED_EXPONENT
    estimates.h_re[0] = CRAFTED_ANALOG << model.ANALOG_FRACTION
    for side, angle in ((1, plus), (-1, minus)):
        for place, k in enumerate(model.SIDE_CARRIERS):
            value = angle(place)
            if not isinstance(value, complex):
                value = level * np.exp(1j * np.radians(value))
            b = model.bin_of(side * k)
            estimates.h_re[b] = int(round(value.real))
            estimates.h_im[b] = int(round(value.imag))
    for k in model.USED_CARRIERS:
        estimates.noise[model.bin_of(k)] = model.noise_encode(64)
    for k, (noise, _) in job.get("carriers", {}).items():
        estimates.noise[model.bin_of(k)] = model.noise_encode(noise)
    return estimates


def crafted_spectrum(rng, estimates, job):
    """Each carrier's decision times its estimate, at GROUP_SHIFT 0 and the estimates' exponent."""
    quiet = CRAFTED[job["profile"]][3]
    held = job.get("carriers", {})
    bank = [random_complex(rng, 2000) for _ in range(256)]
    for kind, k in slot_list():
        if kind in (model.ANALOG, model.REFERENCE):
            d = (1, 0)
        else:
            top = {model.TERTIARY: 1, model.SECONDARY: 3, model.PRIMARY: 7}[kind]
            d = (rng.choice(range(-top, top + 1, 2)), rng.choice(range(-top, top + 1, 2)))
        if k in held:
            d = LOST_CARRIER_POINT
        sides = [(k, d)] if kind in (model.ANALOG, model.PRIMARY) else [(k, d), (-k, (-d[0], d[1]))]
        audio = 0j
        if job["profile"] == "loud audio over tertiary pairs" and k in LOUD_AUDIO:
            audio = LOUD_AUDIO[k] * 1j * complex(*estimates.carrier(model.bin_of(k)))
        off = job["profile"] == "tertiary pairs off the channel under audio" and kind == model.TERTIARY
        if off:
            audio = OFF_CHANNEL_AUDIO * np.exp(1j * rng.uniform(0, 2 * np.pi))
        for carrier, (dr, di) in sides:
            hr, hi = estimates.carrier(model.bin_of(carrier))
            heard = audio if carrier > 0 else audio.conjugate()
            if carrier in held and held[carrier][1]:
                h = complex(hr, hi) * LOST_CARRIER_CHANNEL
                hr, hi = h.real, h.imag
            if kind == model.REFERENCE and job.get("pilot_turn"):
                h = complex(hr, hi) * np.exp(1j * np.radians(job["pilot_turn"]))
                hr, hi = h.real, h.imag
            if kind == model.REFERENCE and "pilots" in job:
                h = complex(hr, hi) * (1 + job["pilots"] * (1 if carrier > 0 else -1))
                hr, hi = h.real, h.imag
            if kind == model.SECONDARY and "secondary_turn" in job:
                h = complex(hr, hi) * np.exp(1j * np.radians(job["secondary_turn"]))
                hr, hi = h.real, h.imag
            if off:
                scale, common, opposite = OFF_CHANNEL[(k + job["cycle"]) % len(OFF_CHANNEL)]
                h = complex(hr, hi) * scale * np.exp(1j * np.radians(common + opposite * (1 if carrier > 0 else -1)))
                hr, hi = h.real, h.imag
                heard = heard * h
            value = (dr * hr - di * hi + heard.real, dr * hi + di * hr + heard.imag)
            exact = kind == model.REFERENCE and ("pilot_turn" in job or "pilots" in job)
            if carrier == job.get("tie"):
                value = tie_value(estimates, carrier, (dr, di))
                exact = True
            noise = 0.0 if quiet or exact else max(abs(hr), abs(hi), 64) * CRAFTED_NOISE
            bank[model.bin_of(carrier)] = (sat(int(round(value[0] + rng.gauss(0, noise))), 16),
                                           sat(int(round(value[1] + rng.gauss(0, noise))), 16))
    return bank


def tie_value(estimates, carrier, point):
    """A received value of the carrier, decided as sent, whose error moves its stored noise value n exactly onto
    P1 >> 7: an err of n + 8 (P1 >> 7 - n) or up to 7 more."""
    b = model.bin_of(carrier)
    limit = (int(estimates.h_re[1]) ** 2 + int(estimates.h_im[1]) ** 2) >> model.CARRIER_LOST_LIMIT
    n = model.noise_decode(int(estimates.noise[b]))
    low = n + 8 * (limit - n)
    hr, hi = estimates.carrier(b)
    sent = complex(point[0] * hr - point[1] * hi, point[0] * hi + point[1] * hr)
    error = -sent / abs(sent) * np.sqrt(64 * (low + 4))
    for er in range(int(round(error.real)) - 4, int(round(error.real)) + 5):
        for ei in range(int(round(error.imag)) - 4, int(round(error.imag)) + 5):
            if low <= (er * er + ei * ei) >> 6 <= low + 7:
                return (sent.real + er, sent.imag + ei)
    sys.exit("no error of carrier %d lands its noise value on P1 >> 7 (%d)" % (carrier, limit))


def sums_above(lock):
    """Names of the lock test's sums that stand far above the pilots' noise."""
    side_error, secondary_error, pilot_noise, _, group_shift = lock
    gp = model.group_shift_of(model.PRIMARY, group_shift)
    gs = model.group_shift_of(model.SECONDARY, group_shift)
    far = {"low side": model.far_above(side_error[-1], gp, pilot_noise, model.PRIMARY_MARGIN),
           "high side": model.far_above(side_error[1], gp, pilot_noise, model.PRIMARY_MARGIN),
           "secondary": model.far_above(secondary_error, gs, pilot_noise, model.SECONDARY_MARGIN)}
    return {name for name, above in far.items() if above}


def carrier_case(job, carriers, settled, peak, lock, previous):
    """What keeps a carrier job from showing its case, or None."""
    pilot_power = lock[3]
    limit = pilot_power >> model.CARRIER_LOST_LIMIT
    case = job["case"]
    above = sums_above(lock)
    if job["first"] != (case == "acquiring"):
        return "the job %s" % ("acquires" if job["first"] else "does not acquire")
    if case == "acquiring":
        seed = model.noise_decode(model.noise_encode(64))
        if not any(model.carrier_group(k) == model.PRIMARY and err > limit and err >= seed
                   for k, (_, _, err) in carriers.items()):
            return "no primary carrier's error passes P1 >> 7 (%d) and reaches the seeds' noise value %d" % (
                limit, seed)
        if not above:
            return "no sum stands far above the pilots' noise"
        return None
    held = {k: carriers[k] for k in job.get("carriers", {})}
    reaching = [k for k, (noise, _, _) in held.items() if noise > limit]
    rising = [k for k, (_, up, _) in held.items() if up]
    if (case in SETTLED_CASES) != settled:
        return "the channel is %ssettled" % ("" if settled else "not ")
    if above != ({ABOVE_CASES[case]} if case in ABOVE_CASES else set()):
        return "the sums far above the pilots' noise are %s" % (sorted(above) or "none")
    if case == "plus side above":
        side_error, _, pilot_noise, _, group_shift = lock
        gp = model.group_shift_of(model.PRIMARY, group_shift)
        if model.far_above(side_error[1] - carriers[81][2], gp, pilot_noise, model.PRIMARY_MARGIN):
            return "the plus side stands far above the pilots' noise without carrier 81"
    if (case in ("settled", "unsettled", "largest kept", "other group") or case in ABOVE_CASES) \
            and not set(reaching) & set(rising):
        return "no held carrier's rising noise value passes P1 >> 7 (%d): %s" % (limit, held)
    if case == "at the limit" and (peak != limit or not any(up and noise == limit for noise, up, _ in held.values())):
        return "the peak %s is not a held carrier's rising noise value at P1 >> 7 (%d): %s" % (peak, limit, held)
    if case == "own power" and not rising:
        return "no held carrier's noise value is rising: %s" % held
    if case == "falling" and (not reaching or rising):
        return "the held carriers %s do not pass P1 >> 7 (%d) with a falling error" % (held, limit)
    if case == "own power":
        if previous is None or previous[0] == job["chan"]:
            return "the previous job is not another channel's"
        if (peak > previous[1] >> model.CARRIER_LOST_LIMIT) == (peak > limit):
            return "the peak %d gives the same outcome with the previous job's P1 %d" % (peak, previous[1])
    if case == "no stale peak":
        if previous is None or previous[0] == job["chan"] or previous[2] is None or previous[2] <= limit:
            return "the previous job %s leaves no peak above P1 >> 7 (%d) of another channel" % (previous, limit)
    primary = all(model.carrier_group(k) == model.PRIMARY for k in held)
    if primary == (case == "other group"):
        return "the held carriers %s are %sprimary carriers" % (list(held), "" if primary else "not all ")
    if case == "largest kept":
        largest = max(held, key=lambda k: held[k][0])
        if not any(k > largest and up and noise <= limit and model.carrier_group(k) == model.PRIMARY
                   for k, (noise, up, _) in carriers.items()):
            return "no judged carrier after %d stays under P1 >> 7 (%d)" % (largest, limit)
    return None


def make_jobs(rng):
    plan = [
        dict(chan=3, iterations=2, blanked=0),
        dict(chan=17, iterations=0),
        dict(chan=3, iterations=1),
        dict(chan=23, iterations=1, strong=True),
        dict(chan=3, zero=True),
        dict(chan=17, iterations=3, step=9),
        dict(chan=23, iterations=1, step=-9, blanked=256, z_shift=20, llr_shift=31),
        dict(chan=0, iterations=6),
        dict(chan=3, iterations=2, step=-1),
        dict(chan=0, iterations=1, step=2),
        dict(chan=17, iterations=2, step=-3, blanked=0),
        dict(chan=0, iterations=0, step=0, z_shift=0, llr_shift=0),
        dict(chan=9, iterations=1, blanked=0, group_shift=0x222, sent_shift=0x000),
        dict(chan=11, zero=True),
        dict(chan=17, iterations=0, blanked=0),
        dict(chan=17, iterations=0, blanked=0, step=1),
        dict(chan=17, iterations=0, blanked=3),
        dict(chan=9, iterations=0, blanked=0),
        dict(chan=9, iterations=0, blanked=0),
        dict(chan=9, iterations=0, blanked=0),

        # audio at the acquisition, then the minus side turned by a quarter turn
        dict(chan=5, iterations=1, blanked=0, group_shift=0x121, audio=True),
        dict(chan=5, iterations=0, blanked=0, group_shift=0x121),
        dict(chan=5, iterations=0, blanked=0, group_shift=0x121, turned=True),
        dict(chan=5, iterations=0, blanked=0, group_shift=0x121),

        # data carriers lost in noise at the retry limit, then turned
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08),
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08),
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08),
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08),
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08, turned=True),
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, noise=0.08),

        # each sum of the lock test at its margin over the pilots' noise
        dict(chan=12, iterations=0, blanked=0, group_shift=0x121),
        dict(chan=12, iterations=0, blanked=0, group_shift=0x121, boundary="high side"),
        dict(chan=13, iterations=0, blanked=0, group_shift=0x121),
        dict(chan=13, iterations=0, blanked=0, group_shift=0x121, boundary="low side"),
        dict(chan=14, iterations=0, blanked=0, group_shift=0x230),
        dict(chan=14, iterations=0, blanked=0, group_shift=0x230, boundary="secondary"),

        # the primary carrier test, on channels that the crafted jobs below write again, except channel 11,
        # whose last job keeps its age at the limit
        dict(chan=11, profile="primary carrier -58 off its estimate", age=SETTLED, pilots=PILOTS_NOISY,
             carriers={-58: (LOST_CARRIER_NOISE, True)}, carrier_lost=True, case="settled"),
        dict(chan=1, profile="primary carriers on their estimates", age=SETTLED, pilots=PILOTS_NOISY,
             carrier_lost=False, case="no stale peak"),
        dict(chan=11, profile="primary carrier -58 off its estimate", age=SETTLED - 1, pilots=PILOTS_NOISY,
             carriers={-58: (LOST_CARRIER_NOISE, True)}, carrier_lost=False, case="unsettled"),
        dict(chan=11, profile="primary carrier -58 off its estimate", age=8, pilots=PILOTS_NOISY,
             carriers={-58: (LOST_CARRIER_NOISE, True)}, carrier_lost=False, case="unsettled"),
        dict(chan=11, profile="primary carrier -58 off its estimate under a higher noise value", age=SETTLED,
             pilots=PILOTS_NOISY, carriers={-58: (8000, True)}, carrier_lost=False, case="falling"),
        dict(chan=20, profile="primary carrier -58 with its noise value landing on P1 >> 7", age=SETTLED,
             pilots=PILOTS_NOISY, carriers={-58: (LOST_CARRIER_NOISE, False)}, tie=-58, carrier_lost=False,
             case="at the limit"),
        # the data carriers' errors far above the pilots' noise on one sum alone, before the channel settles
        dict(chan=16, profile="primary carrier -58 off its estimate", age=3, pilots=PILOTS_QUIET,
             carriers={-58: (LOST_CARRIER_NOISE, True)}, carrier_lost=True, case="minus side above"),
        dict(chan=18, profile="primary carrier +81 off its estimate", age=SETTLED - 1, pilots=PILOTS_QUIET,
             carriers={81: (LOST_CARRIER_NOISE, True)}, carrier_lost=True, case="plus side above"),
        dict(chan=19, profile="primary carrier -70 off its estimate, secondary carriers turned", age=0,
             pilots=PILOTS_NOISY, secondary_turn=SECONDARY_TURN, carriers={-70: (LOST_CARRIER_NOISE, True)},
             carrier_lost=True, case="secondary above"),
        # a weak and a strong channel in turn, their P1 16 times apart
        dict(chan=2, profile="primary carrier -70 off its estimate", age=SETTLED, level=WEAK_LEVEL,
             pilots=PILOTS_NOISY, carriers={-70: (1300, True)}, carrier_lost=True, case="settled"),
        dict(chan=4, profile="primary carrier -70 off its estimate", age=SETTLED, level=STRONG_LEVEL,
             pilots=PILOTS_NOISY, carriers={-70: (9000, True)}, carrier_lost=False, case="own power"),
        dict(chan=2, profile="primary carrier -70 off its estimate", age=SETTLED, level=WEAK_LEVEL,
             pilots=PILOTS_NOISY, carriers={-70: (1300, True)}, carrier_lost=True, case="own power"),
        dict(chan=4, profile="primary carrier -70 off its estimate", age=SETTLED, level=STRONG_LEVEL,
             pilots=PILOTS_NOISY, carriers={-70: (9000, True)}, carrier_lost=False, case="own power"),

        # the pass's first and last primary carriers, and a secondary carrier, which the test leaves out
        dict(chan=6, profile="primary carriers -81 and +70 off their estimates", age=SETTLED,
             pilots=PILOTS_NOISY, carriers={-81: (LOST_CARRIER_NOISE, True), 70: (500, True)},
             carrier_lost=True, case="largest kept"),
        dict(chan=8, profile="primary carrier -81 off its estimate under a higher noise value", age=SETTLED,
             pilots=PILOTS_NOISY, carriers={-81: (8000, True)}, carrier_lost=False, case="falling"),
        dict(chan=15, profile="secondary carrier 40 off its estimate", age=SETTLED, pilots=PILOTS_NOISY,
             carriers={40: (LOST_CARRIER_NOISE, True)}, carrier_lost=False, case="other group"),
        dict(chan=10, profile="primary carrier +81 off its estimate", age=SETTLED, pilots=PILOTS_NOISY,
             carriers={81: (LOST_CARRIER_NOISE, True)}, carrier_lost=True, case="settled"),
        dict(chan=11, profile="primary carrier -58 on its estimate", age=model.AGE_LIMIT, pilots=PILOTS_NOISY,
             carriers={-58: (LOST_CARRIER_NOISE, False)}, carrier_lost=False, case="no stale peak"),

        # crafted estimates before a read symbol
        dict(chan=1, profile="plus side turned over four carriers"),
        dict(chan=2, profile="minus primary run turned over four carriers"),
        dict(chan=4, profile="minus primary run turned over five carriers"),
        dict(chan=6, profile="both sides turning through every quadrant"),
        dict(chan=8, profile="minus side, -52 against -60"),
        dict(chan=10, profile="plus side, 52 against 60"),
        dict(chan=15, profile="plus side, 77 against 81"),
        dict(chan=16, profile="minus pilot against -5"),
        dict(chan=18, profile="plus side, a diagonal at 135 degrees two octants from 66"),
        dict(chan=19, profile="minus side, a diagonal at 225 degrees beside 160"),
        dict(chan=20, profile="loud audio over tertiary pairs"),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=0),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=3),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=5),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=1),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=2),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=4),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=6),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=8),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=7),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=1),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=3),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=5),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=0),

        # the pilots' channel turned from their estimates, which sets the common turn of every tertiary
        # estimate: 3.5 and 8.5 degrees each give one step, either way, and 1 degree none
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=2, pilot_turn=3.5),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=4, pilot_turn=-3.5),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=6, pilot_turn=8.5),
        dict(chan=22, profile="tertiary pairs off the channel under audio", cycle=8, pilot_turn=-8.5),
        dict(chan=20, profile="loud audio over tertiary pairs", pilot_turn=8.5),
        dict(chan=19, profile="both sides turning through every quadrant", pilot_turn=-3.5),
        dict(chan=20, profile="loud audio over tertiary pairs", pilot_turn=3.5),
        dict(chan=19, profile="both sides turning through every quadrant", pilot_turn=-8.5),
        dict(chan=21, profile="tertiary pairs off the channel under audio", cycle=1, pilot_turn=1.0),

        # data carriers lost without noise at the retry limit, far above the pilots' noise
        dict(chan=7, iterations=0, blanked=0, group_shift=0x213, turned=True),

        # an acquisition whose carrier 81 is sent past the corner of its constellation
        dict(chan=17, acquire=True, outside=(81,), carrier_lost=False, case="acquiring"),
    ]
    jobs = []
    for entry in plan:
        job = dict(first=False, zero=False, strong=False, step=0)
        job.update(entry)
        if "profile" in entry or "case" in entry:
            job.update(iterations=0, blanked=0, group_shift=0, z_shift=10, llr_shift=9)
            jobs.append(job)
            continue
        job.setdefault("blanked", rng.randint(0, 40))
        job.setdefault("z_shift", rng.randint(6, 14))
        job.setdefault("llr_shift", rng.randint(4, 12))
        job.setdefault("group_shift", rng.randint(0, 3) | rng.randint(0, 3) << 4
                       | rng.randint(0, 3) << 8)
        jobs.append(job)
    return jobs


def pass_word(job, p, passes, exponent):
    word = job["chan"]
    word |= int(job["first"]) << 5
    word |= int(p == 0) << 6
    word |= int(p == passes - 1) << 7
    word |= int(job["zero"]) << 8
    word |= job["blanked"] << 9
    word |= (exponent & 255) << 18
    word |= job["z_shift"] << 26
    word |= job["llr_shift"] << 31
    word |= job["group_shift"] << 36
    word |= int(job["zero"]) << 48
    if p == passes - 1 and not job["zero"]:
        word |= int(job["lost"][0]) << 49
        word |= int(job["lost"][1]) << 50
        word |= int(job["lost"][2]) << 51
    return word


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        handle.write("f" * digits + "\n")


def pack_complex(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def boundary_disturbance(rng, state, truth, job, scale, e_s):
    """The first disturbance that puts the job's sum at its margin, tried on copies with the same noise."""
    assert not job["first"] and job["iterations"] == 0
    saved = rng.getstate()
    for f in DISTURBANCES:
        trial = dict(job, disturbance=f)
        run_symbol(copy.deepcopy(state), trial, [make_spectrum(rng, truth, trial, scale)], [e_s])
        rng.setstate(saved)
        if at_margin(job["boundary"], lock_tests[-1][0]):
            return f
    sys.exit(f"no disturbance puts channel {job['chan']}'s {job['boundary']} at its margin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default="",
                        choices=["", "beat", "carrier", "rebuild", "peak", "estimate", "untouched", "lost",
                                 "above", "preload"])
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    state = {}
    truths = {}
    started = set()
    pass_words = []
    bank_words = []
    rebuild_words = []
    beat_words = []
    preload_lines = []
    judged = []
    reached = {name: 0 for name in ("data lost by the secondary pairs alone", "far above the pilots' noise",
                                    "within the pilots' noise", "data lost within the pilots' noise",
                                    "pair signs used, scale low", "pair signs used, scale high",
                                    "pair signs used, turned +", "pair signs used, turned -",
                                    "pair signs used, each quadrant of D",
                                    "acquired again at the retry limit", "high side at its margin",
                                    "low side at its margin", "secondary at its margin")}
    minimum = {name: 1 for name in reached}
    # jobs whose lock test is set by the continuity test alone, each with every broken pair in one place
    for place, count in (("on the plus side", 4), ("across the plus side's gap", 1),
                         ("at the plus side's last pair", 1), ("on the minus side from the pilot to 52", 1),
                         ("on the minus side's primary run", 1), ("across the minus side's gap", 1)):
        reached["continuity alone " + place] = 0
        minimum["continuity alone " + place] = count
    for name in ("one octant up", "one octant down"):
        reached["neighbours " + name + " without a jump"] = 0
        minimum["neighbours " + name + " without a jump"] = 3
    for side in ("plus", "minus"):
        for sr in (1, -1):
            for si in (1, -1):
                name = "tertiary steps of the %s side with sr %+d si %+d" % (side, sr, si)
                reached[name] = 0
                minimum[name] = 50
        for turn in (1, -1):
            name = "tertiary steps of the %s side with t %+d" % (side, turn)
            reached[name] = 0
            minimum[name] = 50
    reached["tertiary steps by the carrier's own error"] = 0
    minimum["tertiary steps by the carrier's own error"] = 50
    reached["tertiary errors at the audio limit"] = 0
    minimum["tertiary errors at the audio limit"] = 8
    for steps in (-1, 1):
        reached["common turn of %+d steps" % steps] = 0
        minimum["common turn of %+d steps" % steps] = 4
    reached["data lost by one primary carrier alone"] = 0
    minimum["data lost by one primary carrier alone"] = 1
    for case in CARRIER_CASES:
        reached["carrier test, " + case] = 0
        minimum["carrier test, " + case] = 1
    reached["age kept at its limit in the checked words"] = 0
    minimum["age kept at its limit in the checked words"] = 1
    last_age = {}
    previous = None  # channel, P1 and judged peak of the last job that ran the lanes
    for job in make_jobs(rng):
        chan = job["chan"]
        if "profile" in job:
            state[chan] = crafted_estimates(job)
            started.add(chan)
            preload_lines += [len(pass_words) << 76 | address << 64 | word
                              for address, word in sorted(estimate_words(chan, state[chan]).items())]
        if job.get("acquire"):
            state[chan].valid = False
        job["first"] = chan not in state or not state[chan].valid
        if job["zero"]:
            pass_words.append(pass_word(job, 0, 1, 0))
            _, beats = run_symbol(state, job, [], [])
            beat_words += [c << 48 | k << 36 | data for c, k, data in beats]
            continue
        if chan not in started:
            truths[chan] = make_truth(rng, job["strong"], chan in FLAT_CHANNELS)
        started.add(chan)
        if job["first"]:
            e_s = rng.randint(2, 10)
            e_h = e_s
        else:
            e_h = state[chan].exponent
            e_s = max(0, min(16, e_h + job["step"]))
        scale = 2.0 ** (e_h - e_s)
        passes = job["iterations"] + 1
        if "boundary" in job:
            job["disturbance"] = boundary_disturbance(rng, state, truths[chan], job, scale, e_s)
        pair_count = len(pair_signs)
        noise_count = len(noise_updates)
        step_count = len(tertiary_steps)
        own_count = len(own_steps)
        limit_count = len(audio_limits)
        if "profile" in job:
            banks = [crafted_spectrum(rng, state[chan], job)]
        else:
            banks = [make_spectrum(rng, truths[chan], job, scale)]
        exponents = [e_s]
        for p in range(1, passes):
            bits = rng.randint(4, 15)
            banks.append([random_complex(rng, (1 << bits) - 1) for _ in range(256)])
            exponent = e_s - e_h + rng.randint(-3, 3)
            if p == 2:
                exponent = rng.choice([-8, 24, exponent])
            exponents.append(max(-8, min(24, exponent)))
        rebuilds, beats = run_symbol(state, job, banks, exponents)
        for p in range(passes):
            pass_words.append(pass_word(job, p, passes, exponents[p]))
            bank_words += [pack_complex(value) for value in banks[p]]
        judged.append((chan, job["first"], job["blanked"], job["lost"]))
        lock, (data_lost, above) = lock_tests[-1]
        last_age[chan] = ages[-1]
        pilot_power = lock[3]
        carriers = {k: (noise, rising, err) for k, noise, rising, err in noise_updates[noise_count:]}
        rising_values = [noise for k, (noise, rising, _) in carriers.items()
                         if rising and model.carrier_group(k) == model.PRIMARY]
        settled = ages[-1] >= model.SETTLED_AGE
        peak = max(rising_values) if rising_values else None
        reached["data lost by the secondary pairs alone"] += data_lost and max(lock[0].values()) <= lock[3] >> 3
        reached["far above the pilots' noise" if above else "within the pilots' noise"] += 1
        reached["data lost within the pilots' noise"] += data_lost and not above
        # the signs of carrier 26 are never used
        used = [signs for index, signs in enumerate(pair_signs[pair_count:]) if index % 25 != 24]
        reached["pair signs used, scale low"] += sum(1 for signs in used if signs[2] < 0)
        reached["pair signs used, scale high"] += sum(1 for signs in used if signs[2] > 0)
        reached["pair signs used, turned +"] += sum(1 for signs in used if signs[3] > 0)
        reached["pair signs used, turned -"] += sum(1 for signs in used if signs[3] < 0)
        reached["pair signs used, each quadrant of D"] += len(set(signs[:2] for signs in used)) == 4
        if not job["first"] and job["retries"] == model.RETRIES and data_lost and not state[chan].valid:
            reached["acquired again at the retry limit"] += 1
        for side, sr, si, turn in tertiary_steps[step_count:]:
            place = "plus" if side > 0 else "minus"
            if turn:
                reached["tertiary steps of the %s side with t %+d" % (place, turn)] += 1
            else:
                reached["tertiary steps of the %s side with sr %+d si %+d" % (place, sr, si)] += 1
        reached["tertiary steps by the carrier's own error"] += sum(own_steps[own_count:])
        reached["tertiary errors at the audio limit"] += len(audio_limits) - limit_count
        if common_turns[-1]:
            reached["common turn of %+d steps" % common_turns[-1]] += 1

        broken, octants = continuity[-1]
        broken_pairs = jumps(octants)
        assert broken == bool(broken_pairs)
        test_alone = not job["lost"][0] and (data_lost, above) == (False, False)
        if broken and test_alone:
            places = {jump_place(*pair) for pair in broken_pairs}
            if len(places) == 1:
                reached["continuity alone " + next(iter(places))] += 1
            if places != {"on the plus side"} and all(side > 0 for side, _, _ in broken_pairs):
                reached["continuity alone on the plus side"] += 1
        steps_seen = {step for _, _, _, step in continuity_pairs(octants)}
        if not job["lost"][1]:
            reached["neighbours one octant up without a jump"] += 1 in steps_seen
            reached["neighbours one octant down without a jump"] += 7 in steps_seen
        wrong = False
        if "profile" in job:
            _, _, designed, _ = CRAFTED[job["profile"]]
            wrong = broken_pairs != designed or job["lost"][:2] != (False, bool(designed))
            wrong = wrong or bool(designed) and not test_alone
            if job["profile"] == "loud audio over tertiary pairs":
                wrong = wrong or len(audio_limits) - limit_count < 2 * len(LOUD_AUDIO)
            if "pilot_turn" in job:
                expected = min(1, max(-1, round(16 * np.sin(np.radians(job["pilot_turn"])))))
                if common_turns[-1] != expected:
                    sys.exit("crafted job %s: pilots turned by %.1f degrees give a common turn of %d steps, not %d" % (
                        job["profile"], job["pilot_turn"], common_turns[-1], expected))
        if "case" in job:
            problem = carrier_case(job, carriers, settled, peak, lock, previous)
            if problem:
                sys.exit("carrier job of channel %d, %s, age %d: %s" % (chan, job["case"], ages[-1], problem))
            reached["carrier test, " + job["case"]] += 1
            wrong = bool(broken_pairs) or data_lost or job["lost"][:2] != (False, job["carrier_lost"])
            reached["data lost by one primary carrier alone"] += job["lost"][1] and not wrong
        if wrong:
            sys.exit("crafted job of channel %d, %s: broken pairs %s, lock test %s" % (
                chan, job.get("profile", job.get("case")), sorted(broken_pairs), job["lost"]))

        if "boundary" in job:
            reached[job["boundary"] + " at its margin"] += at_margin(job["boundary"], lock)
            print("channel %d, %s disturbed by %.3f: bit lengths high %d, low %d, secondary %d, pilots %d, "
                  "groups %d, %d" % ((chan, job["boundary"], job["disturbance"]) + lengths(lock)))
        previous = (chan, pilot_power, peak)
        for v, rebuild_peak in rebuilds:
            rebuild_words += [pack_complex(value) for value in v]
            rebuild_words.append(rebuild_peak)
        beat_words += [c << 48 | k << 36 | data for c, k, data in beats]

    reached["age kept at its limit in the checked words"] = sum(
        1 for chan, age in last_age.items() if age == model.AGE_LIMIT and state[chan].age == model.AGE_LIMIT)
    estimate_lines = []
    for chan in sorted(state):
        for address, word in sorted(estimate_words(chan, state[chan]).items()):
            estimate_lines.append(address << 64 | word)

    lost_pass = max(index for index, word in enumerate(pass_words) if word >> 7 & 1 and not word >> 8 & 1)

    if args.corrupt == "beat":
        beat_words[7] ^= 1 << 3
    elif args.corrupt == "carrier":
        beat_words[30] ^= 1 << 36
    elif args.corrupt == "rebuild":
        rebuild_words[3] ^= 1 << 17
    elif args.corrupt == "peak":
        rebuild_words[256] ^= 1
    elif args.corrupt == "estimate":
        estimate_lines[5] ^= 1 << 40

    elif args.corrupt == "untouched":
        pass_words[0] |= 1 << 48
    elif args.corrupt == "lost":
        pass_words[lost_pass] ^= 1 << 50
    elif args.corrupt == "above":
        pass_words[lost_pass] ^= 1 << 51
    elif args.corrupt == "preload":
        preload_lines[-100] ^= 1 << 5

    write_hex(os.path.join(args.out, "passes.hex"), pass_words, 16)
    write_hex(os.path.join(args.out, "banks.hex"), bank_words, 8)
    write_hex(os.path.join(args.out, "rebuild.hex"), rebuild_words, 8)
    write_hex(os.path.join(args.out, "beats.hex"), beat_words, 14)
    write_hex(os.path.join(args.out, "estimate.hex"), estimate_lines, 19)
    write_hex(os.path.join(args.out, "preload.hex"), preload_lines, 21)
    print(f"{len(pass_words)} passes, {len(beat_words)} beats, "
          f"{len(rebuild_words) // 257} rebuilds, {len(estimate_lines)} estimate words, "
          f"{len(preload_lines)} crafted estimate words")
    print("symbols (channel, acquired, blanked, pilots lost, data lost, above noise): " + ", ".join(
        f"({chan}, {int(first)}, {blanked}, {int(lost[0])}, {int(lost[1])}, {int(lost[2])})"
        for chan, first, blanked, lost in judged))
    print("reached: " + ", ".join(f"{name} {count}" for name, count in reached.items()))
    missed = [f"{name} ({count} of {minimum[name]})" for name, count in reached.items()
              if count < minimum[name]]
    if missed:
        sys.exit("the jobs reach too few cases of: " + ", ".join(missed))


if __name__ == "__main__":
    main()
