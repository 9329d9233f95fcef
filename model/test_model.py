import contextlib
import math
import os
import shutil
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import make_cases  # noqa: E402
import study_acquisition as study  # noqa: E402
import study_acquisition_bounds as bounds  # noqa: E402
import study_clean_stations as clean  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

# Tolerances in output LSBs (one LSB is 2**exponent in input units), measured
# over full-scale, small, constant and single-point inputs with margin.
FORWARD_MAX_LSB = 16
FORWARD_RMS_LSB = 4
INVERSE_MAX_LSB = 24
INVERSE_RMS_LSB = 6
ROUND_TRIP_MAX_LSB = 48
ROUND_TRIP_RMS_LSB = 8


@contextlib.contextmanager
def corrupted(name, value):
    saved = getattr(model, name)
    setattr(model, name, value)
    try:
        yield
    finally:
        setattr(model, name, saved)


def corrupt_twiddle():
    cos_table = model.TWIDDLE_COS.copy()
    cos_table[37] += 1000
    return corrupted("TWIDDLE_COS", cos_table)


# TEST INPUTS
def test_inputs(seed=3):
    rng = np.random.default_rng(seed)
    inputs = []
    for amplitude in (30, 300, 3000, 12000, 32767):
        for _ in range(8):
            inputs.append(rng.integers(-amplitude, amplitude + 1, 256) + 1j * rng.integers(-amplitude, amplitude + 1, 256))
        inputs.append(np.full(256, amplitude) + 0j)
        single = np.zeros(256, dtype=complex)
        single[int(rng.integers(256))] = -amplitude
        inputs.append(single)
    inputs.append(np.full(256, -32768) + 1j * np.full(256, -32768))
    return inputs


def as_points(x):
    return np.array([x.real, x.imag]).astype(np.int64)


def forward_of(x):
    points = np.zeros((2, model.N), dtype=np.int64)
    points[:, model.BITREV] = as_points(x)
    output, exponent, peak = model.fft_forward_dit(points, model.peak_of(points))
    return output[0] + 1j * output[1], exponent


def inverse_of(x):
    output, exponent, peak = model.fft_inverse_dif(as_points(x), model.peak_of(as_points(x)))
    natural = np.zeros(model.N, dtype=complex)
    natural[model.BITREV] = output[0] + 1j * output[1]
    return natural, exponent


# SPEC TRANSCRIPTION
def literal_rnd(x, n):
    n = min(n, 17)
    return x if n == 0 else (x + 2 ** (n - 1)) >> n


def literal_sat(x):
    return max(-32768, min(32767, x))


def literal_twiddle(k):
    table = [int(math.floor(abs(16384 * math.sin(2 * math.pi * j / 256)) + 0.5)) for j in range(65)]
    c = table[64 - k] if k <= 64 else -table[k - 64]
    s = table[k] if k <= 64 else table[128 - k]
    return c, s


def literal_shift(peak):
    return 2 if peak >= 16384 else 1 if peak >= 8192 else 0


def literal_transform(points, peak, forward):
    x = [[int(points[0, a]), int(points[1, a])] for a in range(256)]
    total = 0
    for s in range(8):
        sh = literal_shift(peak)
        for m in range(128):
            if forward:
                span = 2 ** s
                j = m % span
                a = ((m >> s) << (s + 1)) + j
                k = j << (7 - s)
            else:
                span = 128 >> s
                j = m % span
                a = ((m >> (7 - s)) << (8 - s)) + j
                k = j << s
            b = a + span
            c, sn = literal_twiddle(k)
            wr, wi = (c, -sn) if forward else (c, sn)
            if forward:
                br, bi = x[b]
                tr = literal_rnd(br * wr - bi * wi, 14)
                ti = literal_rnd(br * wi + bi * wr, 14)
                ar, ai = x[a]
                x[a] = [literal_sat(literal_rnd(ar + tr, sh)), literal_sat(literal_rnd(ai + ti, sh))]
                x[b] = [literal_sat(literal_rnd(ar - tr, sh)), literal_sat(literal_rnd(ai - ti, sh))]
            else:
                ur, ui = x[a][0] + x[b][0], x[a][1] + x[b][1]
                dr, di = x[a][0] - x[b][0], x[a][1] - x[b][1]
                vr = literal_rnd(dr * wr - di * wi, 14)
                vi = literal_rnd(dr * wi + di * wr, 14)
                x[a] = [literal_sat(literal_rnd(ur, sh)), literal_sat(literal_rnd(ui, sh))]
                x[b] = [literal_sat(literal_rnd(vr, sh)), literal_sat(literal_rnd(vi, sh))]
        total += sh
        peak = max(max(abs(p[0]), abs(p[1])) for p in x)
    return np.array([[p[0] for p in x], [p[1] for p in x]], dtype=np.int64), total, peak


# CHECKS
def check_twiddles():
    failures = []
    for k in range(128):
        c = math.cos(2 * math.pi * k / 256) * 16384
        s = math.sin(2 * math.pi * k / 256) * 16384
        expected = (int(math.floor(abs(c) + 0.5)) * (1 if c >= 0 else -1), int(math.floor(abs(s) + 0.5)))
        if (int(model.TWIDDLE_COS[k]), int(model.TWIDDLE_SIN[k])) != expected:
            failures.append("twiddle %d is %d,%d, expected %d,%d" % (
                k, model.TWIDDLE_COS[k], model.TWIDDLE_SIN[k], *expected))
    return failures


def check_forward_numpy():
    failures = []
    for index, x in enumerate(test_inputs()):
        output, exponent = forward_of(x)
        error = np.abs(output * 2.0 ** exponent - np.fft.fft(x)) / 2.0 ** exponent
        if error.max() > FORWARD_MAX_LSB or math.sqrt(np.mean(error ** 2)) > FORWARD_RMS_LSB:
            failures.append("forward input %d: max %.1f rms %.2f LSB" % (index, error.max(), math.sqrt(np.mean(error ** 2))))
    return failures


def check_inverse_numpy():
    failures = []
    for index, x in enumerate(test_inputs()):
        output, exponent = inverse_of(x)
        error = np.abs(output * 2.0 ** exponent - np.fft.ifft(x) * 256) / 2.0 ** exponent
        if error.max() > INVERSE_MAX_LSB or math.sqrt(np.mean(error ** 2)) > INVERSE_RMS_LSB:
            failures.append("inverse input %d: max %.1f rms %.2f LSB" % (index, error.max(), math.sqrt(np.mean(error ** 2))))
    return failures


def check_round_trip():
    failures = []
    for index, x in enumerate(test_inputs(5)):
        time, ei, _ = model.fft_inverse_dif(as_points(x), model.peak_of(as_points(x)))
        back, ef, _ = model.fft_forward_dit(time, model.peak_of(time))
        scale = 2.0 ** (ei + ef - 8)
        error = np.abs((back[0] + 1j * back[1]) * scale - x) / max(scale, 1.0)
        if error.max() > ROUND_TRIP_MAX_LSB or math.sqrt(np.mean(error ** 2)) > ROUND_TRIP_RMS_LSB:
            failures.append("round trip input %d: max %.1f rms %.2f LSB" % (index, error.max(), math.sqrt(np.mean(error ** 2))))
    return failures


def check_literal():
    failures = []
    rng = np.random.default_rng(11)
    for index, x in enumerate(test_inputs(7)[::4] + [rng.integers(-32768, 32768, 256) * (1 + 0j)]):
        points = as_points(x)
        for forward in (True, False):
            function = model.fft_forward_dit if forward else model.fft_inverse_dif
            got = function(points, model.peak_of(points))
            expected = literal_transform(points, model.peak_of(points), forward)
            if not (np.array_equal(got[0], expected[0]) and got[1:] == expected[1:]):
                failures.append("%s input %d differs from the literal transform" % (
                    "forward" if forward else "inverse", index))
    return failures


def expected_order():
    order = list(range(-81, -56)) + list(range(2, 27)) + list(range(28, 53)) + list(range(57, 82))
    assert len(order) == 100
    return order


def check_beat_order():
    failures = []
    case = make_cases.case_small(np.random.default_rng(1))
    channel = list(case.symbols)[0]
    for iterations in (0, 1):
        registers = make_cases.registers_for(iterations, 32, 4, 12, 0x454)
        stream = list(case.stream) + [(1, 1, 9, 100, 100)] + [(1, 0, 9, 100, 100)] * 269
        block, beats = model.run_stream(stream, registers)
        if len(beats) != 200:
            failures.append("%d beats for two symbols" % len(beats))
            continue
        if [b[0] for b in beats] != [channel] * 100 + [9] * 100:
            failures.append("channel order wrong")
        if [b[1] for b in beats] != expected_order() * 2:
            failures.append("carrier order wrong")
        for channel_tag, carrier, data in beats:
            unused = data >> (12 * model.LLRS_PER_AXIS[model.carrier_group(carrier)])
            if unused:
                failures.append("carrier %d has data in its unused LLRs" % carrier)
                break
    return failures


def clean_symbol(seed, flat, impulse_positions=()):
    rng = np.random.default_rng(seed)
    channel = make_cases.ChannelModel(rng, 30.0, 0x454)
    if flat:
        channel.slope = 0.0
        channel.rotation = 0.0
    saved = make_cases.NOISE_SIGMA
    make_cases.NOISE_SIGMA = 0.0
    try:
        symbol = make_cases.synth_symbol(rng, channel, audio=False)
    finally:
        make_cases.NOISE_SIGMA = saved
    window = np.array([[i for i, q in symbol.samples[14:]], [q for i, q in symbol.samples[14:]]], dtype=np.int64)
    mask = np.zeros(model.N, dtype=bool)
    for n in impulse_positions:
        mask[n] = True
    return channel, symbol, window, mask


def sign_failures(symbol, beats, label):
    failures = []
    for k, data in beats:
        for slot, bit in enumerate(symbol.bits[k]):
            value = (data >> (6 * slot)) & 0x3F
            value = value - 64 if value & 0x20 else value
            if value == 0 or (value < 0) != (bit == 1):
                failures.append("%s carrier %d LLR %d is %d for bit %d" % (label, k, slot, value, bit))
    return failures


def check_clean_symbol(negate=False):
    failures = []
    for seed in range(4):
        for iterations in (0, 2):
            settings = model.Settings(iterations, 10, 12, 0x454)

            channel, symbol, window, mask = clean_symbol(seed, flat=False)
            estimates = make_cases.true_estimates(channel, window, mask, negate)
            beats = model.demodulate(window, mask, 0, estimates, settings)
            failures += sign_failures(symbol, beats, "known channel")

            channel, symbol, window, mask = clean_symbol(seed, flat=True)
            estimates = model.Estimates()
            beats = model.demodulate(window, mask, 0, estimates, settings)
            failures += sign_failures(symbol, beats, "seeded")[:5]

        # two blanked samples, cancelled in two iterations
        channel, symbol, window, mask = clean_symbol(seed, flat=False, impulse_positions=(60 + seed, 180))
        estimates = make_cases.true_estimates(channel, window, np.zeros(model.N, dtype=bool), negate)
        beats = model.demodulate(window, mask, 2, estimates, model.Settings(2, 10, 12, 0x454))
        failures += sign_failures(symbol, beats, "blanked")[:5]
    return failures


def crafted_stream(bad_tag=False):
    stream = []
    rng = np.random.default_rng(4)

    def add(start, channel, i=None, q=None):
        i = int(rng.integers(3000, 4000)) if i is None else i
        q = int(rng.integers(3000, 4000)) if q is None else q
        stream.append((1, int(start), channel, i, q))

    add(0, 3)
    add(0, 3)
    add(1, 3)
    for n in range(1, 50):
        add(0, 3)
    add(0, 23 if bad_tag else 24)
    add(1, 31)
    add(1, 3)
    for n in range(1, 270):
        if n in (13, 14, 100, 101):
            add(0, 3, 30000, -30000)
        else:
            add(0, 3)
    add(0, 3, -30000, 30000)
    add(0, 3)
    return stream


def check_counters(bad_tag=False):
    failures = []
    block, beats = model.run_stream(crafted_stream(bad_tag), [(model.BLANK_MULT, 32), (model.ITERATIONS, 0)])
    expected = {model.TAG_DROPS: 2, model.SHORT_SYMBOLS: 1, model.SYMBOLS: 1, model.BLANKED_SAMPLES: 3,
                model.FIFO_OVERFLOW: 0}
    for address, value in expected.items():
        if block.counters[address] != value:
            failures.append("counter 0x%03X is %d, expected %d" % (address, block.counters[address], value))
    if len(beats) != 100:
        failures.append("%d beats" % len(beats))
    state = block.state[3]
    if state.start != 50 or state.wp != 322:
        failures.append("ring pointers start %d wp %d" % (state.start, state.wp))
    if np.count_nonzero(state.mask) != 5 or not state.mask[50 + 13] or not state.mask[320]:
        failures.append("mask bits %s" % np.flatnonzero(state.mask).tolist())
    if block.rate_violations:
        failures.append("rate rule broken")
    return failures


# BLANKER INPUTS
def station_entries(rng, symbols, carrier=5907, impulses=None):
    """Symbols of one station with its analog carrier at `carrier` and its pilots at 5% of it."""
    link = make_cases.ChannelModel(rng, 0.05 * carrier / 2 ** model.group_shift_of(model.PRIMARY, 0x454), 0x454)
    analog = carrier / link.analog()
    entries = []
    for s in range(symbols):
        symbol = make_cases.synth_symbol(rng, link, impulses=(impulses or {}).get(s, ()), analog=analog)
        entries += make_cases.symbol_entries(symbol)
    return entries


def noise_entries(rng, symbols, sigma=53):
    return [(n % model.SYMBOL == 0, int(round(rng.normal(0, sigma))), int(round(rng.normal(0, sigma))))
            for n in range(symbols * model.SYMBOL)]


def blanker_inputs(seed=11):
    """The level changes of the blanker's tests: a first sample of (0, 0) before six symbols of a
    station, noise of rms 53 for two symbols before five of a station, and a station with impulse
    bursts of 1 to 4 samples."""
    rng = np.random.default_rng(seed)
    small_start = [(True, 0, 0)] + station_entries(rng, 6)
    on_air = noise_entries(rng, 2) + station_entries(rng, 5)
    bursts = {s: make_cases.random_impulses(rng, 4, 4) for s in range(3)}
    impulses = station_entries(rng, 3, impulses=bursts)
    impulse_count = sum(1 for s in bursts.values() for position, length in s for n in range(length)
                        if position + n >= model.PREFIX)
    return {"small start": small_start, "on air": on_air, "impulses": impulses}, impulse_count


def blanked_per_symbol(entries, blank_mult=32):
    block = model.Block()
    block.write_register(model.BLANK_MULT, blank_mult)
    for start, i, q in entries:
        block.sample(i, q, 0, start)
    return [job.blanked for job in block.queue]


def check_blanker_level_change():
    failures = []
    inputs, impulse_count = blanker_inputs()
    for name, first in (("small start", 0), ("on air", 2)):
        counts = blanked_per_symbol(inputs[name])
        if counts[first] > 16 or any(counts[first + 1:]):
            failures.append("%s: blanked per symbol %s" % (name, counts))
    counts = blanked_per_symbol(inputs["impulses"])
    if sum(counts) != impulse_count:
        failures.append("impulses: %d blanked for %d impulse samples" % (sum(counts), impulse_count))
    if any(blanked_per_symbol(inputs["small start"], blank_mult=0)):
        failures.append("BLANK_MULT 0 blanks")
    return failures


def with_endless_run():
    with corrupted("LEVEL_RUN", 1 << 30):
        return check_blanker_level_change()


# LEVEL STEP
# A station locked at one level steps up by 15 dB at window sample 100 of its fourth symbol, more than the
# threshold of BLANK_MULT 32, so the blanker restarts its mean inside that symbol.
STEP_SYMBOL = 3


def level_step_wrong(ignore_restart=False, seed=14):
    rng = np.random.default_rng(seed)
    link = make_cases.ChannelModel(rng, 0.05 * 3000 / 2 ** model.group_shift_of(model.PRIMARY, 0x454), 0x454)
    analog = 3000 / link.analog()
    symbols = []
    for s in range(STEP_SYMBOL + 4):
        symbol = make_cases.synth_symbol(rng, link, level=1.0 if s < STEP_SYMBOL else 5.6, analog=analog, noise=1.0)
        if s == STEP_SYMBOL:
            before = make_cases.synth_symbol(rng, link, analog=analog, noise=1.0)
            symbol.samples[:model.PREFIX + 100] = before.samples[:model.PREFIX + 100]
        symbols.append(symbol)
    block = model.Block()
    for address, data in make_cases.registers_for(2, 32, 10, 12, 0x454):
        block.write_register(address, data)
    for symbol in symbols:
        for start, i, q in make_cases.symbol_entries(symbol):
            block.sample(i, q, 0, start)
    wrong = []
    for job, symbol in zip(list(block.queue), symbols):
        job.restarted = job.restarted and not ignore_restart
        beats = [(k, data) for _, k, data in block.run_job(job)]
        wrong.append(len(sign_failures(symbol, beats, "")))
    return wrong, [job.restarted for job in block.queue]


def check_level_step(ignore_restart=False):
    wrong, _ = level_step_wrong(ignore_restart)
    if any(wrong[:STEP_SYMBOL]) or any(wrong[STEP_SYMBOL + 1:]):
        return ["wrong or zero LLR bits per symbol %s, the step in symbol %d" % (wrong, STEP_SYMBOL)]
    return []


def check_reset(skip_reset=False):
    channel, symbol, window, mask = clean_symbol(2, flat=True)
    stream = [(1, int(n == 0), 5, i, q) for n, (i, q) in enumerate(symbol.samples)]
    registers = make_cases.registers_for(1, 32, 10, 13, 0x454)
    block = model.Block()
    runs = []
    for attempt in range(2):
        if attempt == 0 or not skip_reset:
            block.reset()
        for address, data in registers:
            block.write_register(address, data)
        for gap, start, tag, i, q in stream:
            block.sample(i, q, tag, start)
        runs.append(block.run())
    return [] if runs[0] == runs[1] else ["beats after rst_n differ from the first run"]


# ACQUISITION AGAIN
# Stations inside the channel bounds must be right from the fourth clean symbol after each event.
def late_failures(runs):
    failures = []
    for label, name, event, bound, arguments in runs:
        history = study.run_station(**arguments)
        late = study.worst_after(history, event)
        if late > bound:
            failures.append("%s, delay %.2f: %.1f%% of the LLR bits wrong from the fourth clean symbol" % (
                name, arguments["delay"], 100 * late))
    return failures


def selected_runs(label, names=None):
    return [run for run in study.recovery_runs() if run[0] == label and (names is None or run[1] in names)]


def check_impulse_first():
    return late_failures([run for run in selected_runs("A") if run[4]["delay"] in (0.3, 1.2, 1.8)][:3])


def check_station_on():
    return late_failures(selected_runs("B", ["on after 2 symbols of noise 53", "on after 5 symbols of noise 20"]))


def check_audio():
    return late_failures(selected_runs("C")[::2])


def check_level_change():
    return late_failures(selected_runs("E", ["+12 dB over 24 symbols", "-6 dB over 10 symbols",
                                             "+12 dB over 1 symbols", "-6 dB over 1 symbols"]))


# A station locked during speech keeps its estimates when music with bass in bins +1 and -1 starts, and
# the LLRs of its tertiary pairs under the audio keep at least half their size before it.
def check_bass():
    failures = late_failures(selected_runs("C", ["audio with bass after 3 symbols"]))
    for run in selected_runs("C", ["audio with bass after 3 symbols"]):
        sizes = []
        history = study.run_station(**dict(run[4], llr_sizes=sizes))
        arguments = run[4]
        if sum(acquired for _, _, acquired in history[1:]):
            failures.append("delay %.2f: acquired again under the bass" % arguments["delay"])
        before = np.mean(sizes[1:arguments["audio_from"]])
        after = min(sizes[arguments["audio_from"]:])
        if after < 0.5 * before:
            failures.append("delay %.2f: tertiary |LLR| %.2f under audio against %.2f before" % (
                arguments["delay"], after, before))
    return failures


def pilots_apart(ya_re, ya_im, estimates, pilot_power):
    error = 0
    for k, d in ((1, 1), (-1, -1)):
        b = model.bin_of(k)
        er = int(ya_re[b]) - d * int(estimates.h_re[b])
        ei = int(ya_im[b]) - d * int(estimates.h_im[b])
        error += min((er * er + ei * ei) >> 6, (1 << 20) - 1)
    return error > pilot_power >> 10


def with_pilots_apart():
    with corrupted("pilot_pair_lost", pilots_apart):
        return check_bass()


def with_noise_under_audio():
    update = model.update_noise
    with corrupted("update_noise", lambda estimates, b, err, first, held: update(estimates, b, err, first, False)):
        return check_bass()


# Stations near the delay bound whose first symbol acquires a primary side wrong, and some that do not.
DELAY_FAILING_FIRST = [53, 286, 307, 723, 744, 1117, 1202]


def check_delay_bound():
    failures = []
    jobs = [(index, True) for index in DELAY_FAILING_FIRST + [5, 600, 1500]] + [(index, False) for index in range(3)]
    for index, near in jobs:
        delay, wrong, _ = bounds.delay_run((index, near))
        if any(wrong[study.JUDGED_FROM:]):
            failures.append("delay %.3f: wrong LLR bits %s" % (delay, wrong))
        if not near and wrong[0]:
            failures.append("clean first symbol at delay %.3f: %d wrong LLR bits" % (delay, wrong[0]))
    return failures


def keep_estimates(estimates, pilots_lost, data_lost, above_noise, blanked, acquired):
    estimates.valid = True


def never_acquired_again(check):
    def run():
        with corrupted("judge", keep_estimates):
            return check()
    return run


# LOCK TEST
# Literal cases of the pilots' noise rule: bit lengths of the sums, 2 g of the group and the margin.
FAR_ABOVE_CASES = [  # error, group shift, pilots' noise, margin, far above
    ((1 << 11) - 1, 0, 1, 10, False), (1 << 11, 0, 1, 10, True),
    ((1 << 10) - 1, 0, 0, 10, False), (1 << 10, 0, 0, 10, True),
    ((1 << 16) - 1, 2, 3, 10, False), (1 << 16, 2, 3, 10, True),
    ((1 << 23) - 1, 3, 100, 10, False), (1 << 23, 3, 100, 10, True),
]


def check_far_above():
    return ["far_above(%d, %d, %d, %d) is %s" % (error, group, noise, margin, not expected)
            for error, group, noise, margin, expected in FAR_ABOVE_CASES
            if model.far_above(error, group, noise, margin) != expected]


def with_far_above_from_equal_lengths():
    rule = lambda error, group, noise, margin: error.bit_length() >= noise.bit_length() + 2 * group + margin
    with corrupted("far_above", rule):
        return check_far_above()


P1 = 1 << 20
LOCK_TEST_CASES = [  # primary sides +, -, secondary pairs, pilots' noise, P1, GROUP_SHIFT, data lost, far above
    ("clean", 1000, 1000, 2000, 100, P1, 0x000, False, False),
    ("primary side in noise", P1 // 8 + 1, 1000, 2000, 1 << 12, P1, 0x000, True, False),
    ("primary side at P1 >> 3", P1 // 8, 1000, 2000, 1 << 12, P1, 0x000, False, False),
    ("side turned", 1000, 1000, 3 * P1, 100, P1, 0x000, True, True),
    ("secondary pairs over P1 in noise", 1000, 1000, 3 * P1, 1 << 14, P1, 0x000, False, False),
    ("secondary pairs at P1", 1000, 1000, P1, 100, P1, 0x000, False, True),
    ("primary side far above", 1000, 100000, 2000, 2, P1, 0x000, False, True),
    ("secondary over its margin, g 2", 0, 0, 1 << 15, 1, 1 << 14, 0x020, True, True),
    ("secondary at its margin, g 2", 0, 0, (1 << 15) - 1, 1, 1 << 14, 0x020, False, False),
    ("secondary at its margin, g 3", 0, 0, 1 << 16, 1, 1 << 14, 0x030, False, False),
    ("primary over its margin, g 2", 1 << 15, 0, 0, 1, P1, 0x002, False, True),
    ("primary at its margin, g 2", (1 << 15) - 1, 0, 0, 1, P1, 0x002, False, False),
    ("primary at its margin, g 3, pilots' noise 0", 0, 1 << 15, 0, 0, P1, 0x003, False, False),
    ("primary over its margin, g 3, pilots' noise 0", 0, 1 << 16, 0, 0, P1, 0x003, False, True),
]


def check_lock_test():
    failures = []
    for name, plus, minus, secondary, noise, power, group_shift, lost, above in LOCK_TEST_CASES:
        result = model.lock_test({1: plus, -1: minus}, secondary, noise, power, group_shift)
        if result != (lost, above):
            failures.append("%s: data lost %s, far above %s" % (name, *result))
    return failures


def with_margin(name, step):
    def run():
        with corrupted(name, getattr(model, name) + step):
            return check_lock_test()
    return run


def without_secondary_test():
    rule = model.lock_test

    def primary_sides_alone(side_error, secondary_error, pilot_noise, pilot_power, group_shift):
        _, above = rule(side_error, secondary_error, pilot_noise, pilot_power, group_shift)
        return max(side_error.values()) > pilot_power >> 3, above
    with corrupted("lock_test", primary_sides_alone):
        return check_lock_test()


# Rows of the retry rule: retries before, pilots lost, data lost, far above, blanked, acquired, then the
# flag and retries after.
JUDGE_CASES = [
    (1, True, True, True, False, False, False, 0),
    (2, False, False, True, False, False, True, 0),
    (1, False, True, True, True, True, False, 1),
    (0, False, True, True, False, True, False, 1),
    (1, False, True, False, False, True, False, 2),
    (2, False, True, True, False, True, True, 2),
    (2, False, True, False, False, True, True, 2),
    (2, False, True, False, False, False, True, 2),
    (2, False, True, True, False, False, False, 2),
]


def check_judge():
    failures = []
    for retries, pilots_lost, data_lost, above, blanked, acquired, valid, retries_after in JUDGE_CASES:
        estimates = model.Estimates()
        estimates.valid = not acquired
        estimates.retries = retries
        model.judge(estimates, pilots_lost, data_lost, above, blanked, acquired)
        if (estimates.valid, estimates.retries) != (valid, retries_after):
            failures.append("r %d, pilots lost %s, data lost %s, above %s, blanked %s, acquired %s: flag %s, r %d" % (
                retries, pilots_lost, data_lost, above, blanked, acquired, estimates.valid, estimates.retries))
    return failures


# The rule before the pilots' noise came in: a channel at its retry limit keeps its estimates.
def with_judge_keeping_at_limit(check):
    def run():
        rule = model.judge

        def keeping(estimates, pilots_lost, data_lost, above_noise, blanked, acquired):
            rule(estimates, pilots_lost, data_lost, False, blanked, acquired)
        with corrupted("judge", keeping):
            return check()
    return run


def station_windows(seed, symbols):
    rng = np.random.default_rng(seed)
    channel = make_cases.ChannelModel(rng, 30.0, 0x454)
    windows = []
    for _ in range(symbols):
        symbol = make_cases.synth_symbol(rng, channel, audio=False, noise=1.0)
        window = np.array([[i for i, q in symbol.samples[14:]], [q for i, q in symbol.samples[14:]]], dtype=np.int64)
        windows.append((symbol, window))
    return windows


# A channel at its retry limit whose minus side turns by a quarter turn against its estimates fails the
# secondary pairs' test far above the pilots' noise, acquires again and is right on the symbol after.
def check_turned_at_limit():
    failures = []
    settings = model.Settings(0, 10, 12, 0x454)
    mask = np.zeros(model.N, dtype=bool)
    for seed in range(3):
        windows = station_windows(20 + seed, 4)
        estimates = model.Estimates()
        trace = {}
        for index, (symbol, window) in enumerate(windows):
            if index == 1:
                estimates.retries = model.RETRIES
                for k in range(-81, -1):
                    b = model.bin_of(k)
                    estimates.h_re[b], estimates.h_im[b] = -estimates.h_im[b], estimates.h_re[b]
            if index == 2 and estimates.valid:
                failures.append("seed %d: the symbol after the turn reads its estimates" % seed)
            beats = model.demodulate(window, mask, 0, estimates, settings, trace=trace)
            if index == 1 and tuple(trace["lost"]) != (False, True, True):
                failures.append("seed %d: lock test of the turned side %s" % (seed, trace["lost"]))
            if index >= 2:
                failures += sign_failures(symbol, beats, "seed %d, symbol %d" % (seed, index))[:3]
    return failures


# The generator of lock_interferer asserts that its station reads its estimates at the retry limit with
# errors far above the pilots' noise and acquires again on the next symbol.
def check_interferer_case():
    make_cases.case_lock_interferer(None)
    return []


# PAIR SIGNS
# Seeds H+ (600, 0) and H- (800, 0) give Q 1,000,000. A pair that carries d = 1 + j or -1 + j over
# exactly these seeds has zr and zi of 1,000,000 in size, so both errors are 0, and one unit more on
# a component of S(+k) moves the scale error or the turn by 600.
PAIR_SEEDS = {1: (600, 0), -1: (800, 0)}
PAIR_SIGN_CASES = [  # S(+k), S(-k), (sr, si)
    ((600, 600), (-800, 800), (1, 1)),
    ((-600, 600), (800, 800), (1, 1)),
    ((599, 600), (-800, 800), (-1, 1)),
    ((601, 600), (-800, 800), (1, -1)),
    ((600, 599), (-800, 800), (-1, -1)),
    ((-600, 601), (800, 800), (1, -1)),
    ((-601, 600), (800, 800), (1, 1)),
    ((600, -600), (-800, -800), (1, 1)),
    ((0, 0), (0, 0), (-1, 1)),
]


def pair_signs_with(power=2, at_zero=1, minus=-1):
    """Pair signs against power times Q, with at_zero the sign of a zero error and minus the sign
    of the minus carrier's term in z."""
    def rule(spectrum, seeds):
        (ar, ai), (br, bi) = spectrum[1], spectrum[-1]
        (hr, hi), (mr, mi) = seeds[1], seeds[-1]
        zr = (ar * hr + ai * hi) + minus * (br * mr + bi * mi)
        zi = (ai * hr - ar * hi) - minus * (bi * mr - br * mi)
        q = hr * hr + hi * hi + mr * mr + mi * mi
        dr = 1 if zr >= 0 else -1
        di = 1 if zi >= 0 else -1
        er = zr * dr + zi * di - power * q
        ei = zi * dr - zr * di
        return tuple((1 if e > 0 else -1) if e else at_zero for e in (er, ei))
    return rule


# In z(+k) + conj(z(-k)) the audio adds and the data cancel.
def with_signs_of_the_sum(check):
    def run():
        with corrupted("pair_signs", pair_signs_with(minus=1)):
            return check()
    return run


def check_pair_signs():
    failures = ["S(+k) %s, S(-k) %s: signs %s, expected %s" % (plus, minus, model.pair_signs(
        {1: plus, -1: minus}, PAIR_SEEDS), signs) for plus, minus, signs in PAIR_SIGN_CASES
        if model.pair_signs({1: plus, -1: minus}, PAIR_SEEDS) != signs]

    # audio whose products with the seeds are conjugate on the two sides cancels in the combination
    audio = {1: (400, 200), -1: (300, -150)}
    for plus, minus, signs in PAIR_SIGN_CASES:
        heard = {1: (plus[0] + audio[1][0], plus[1] + audio[1][1]),
                 -1: (minus[0] + audio[-1][0], minus[1] + audio[-1][1])}
        if model.pair_signs(heard, PAIR_SEEDS) != signs:
            failures.append("S(+k) %s, S(-k) %s under audio: signs %s" % (plus, minus, model.pair_signs(
                heard, PAIR_SEEDS)))
    return failures


def check_pair_signs_literal():
    rng = np.random.default_rng(8)
    failures = []
    literal = pair_signs_with()
    for _ in range(20000):
        spectrum = {side: tuple(int(x) for x in rng.integers(-32768, 32768, 2)) for side in (1, -1)}
        seeds = {side: tuple(int(x) for x in rng.integers(-2048, 2048, 2)) for side in (1, -1)}
        if model.pair_signs(spectrum, seeds) != literal(spectrum, seeds):
            failures.append("S %s, H %s: signs %s" % (spectrum, seeds, model.pair_signs(spectrum, seeds)))
    return failures


def with_pair_signs(rule, check):
    def run():
        with corrupted("pair_signs", rule):
            return check()
    return run


# Seed (100, 30): the plus side turns it by sr + j si, the minus side by sr - j si.
PAIR_CORRECTION_CASES = [  # signs, side, X
    (None, 1, (0, 0)),
    (None, -1, (0, 0)),
    ((1, 1), 1, (70, 130)),
    ((1, 1), -1, (130, -70)),
    ((-1, 1), 1, (-130, 70)),
    ((-1, 1), -1, (-70, -130)),
    ((1, -1), 1, (130, -70)),
    ((-1, -1), -1, (-130, 70)),
]


def check_pair_correction():
    return ["signs %s, side %+d: X %s, expected %s" % (signs, side, model.pair_correction((100, 30), signs, side), x)
            for signs, side, x in PAIR_CORRECTION_CASES if model.pair_correction((100, 30), signs, side) != x]


def with_pair_correction(rule, check):
    def run():
        with corrupted("pair_correction", rule):
            return check()
    return run


model_pair_correction = model.pair_correction


def correction_of_one_turn(seed, signs, side):
    return model_pair_correction(seed, signs, 1)


def correction_dropped(seed, signs, side):
    return 0, 0


# PAIR TURN
# Both estimates of a pair stand turned by the same angle from a channel of equal power on the two
# carriers, under audio at angles away from the axes of the decision. The audio leaks into the combination
# as -2 j A sin t, and conj(z(-k)) holds A - d. Where the audio is 6 or 9 QPSK units, well above the data
# and still too small to move the decision, the turn must come out against the estimates' turn. At 1.5 and
# 3 units one sign product can disagree with the other, so the turn may be 0 but never the wrong way.
PAIR_TURN_CHANNELS = [
    {1: (600, 200), -1: (-520, 360)},
    {1: (300, -700), -1: (700, 300)},
    {1: (240, 70), -1: (-150, 200)},
]
PAIR_TURN_LOUD = [6.0, 9.0]
PAIR_TURN_QUIET = [1.5, 3.0]
PAIR_TURN_ANGLES = [20, 65, 110, 200, 290]
PAIR_TURN_DEGREES = [-4, -1, 1, 4]


def turned_pair(channel, d, audio, degrees):
    """Spectrum and seeds of a pair that carries d under audio, both seeds turned by degrees."""
    spectrum = {}
    seeds = {}
    for side in (1, -1):
        h = complex(*channel[side])
        sent = d + audio if side > 0 else -np.conj(d) + np.conj(audio)
        y = sent * h
        seed = h * np.exp(1j * np.radians(degrees))
        spectrum[side] = (int(round(y.real)), int(round(y.imag)))
        seeds[side] = (int(round(seed.real)), int(round(seed.imag)))
    return spectrum, seeds


def check_pair_turn():
    failures = []
    for channel in PAIR_TURN_CHANNELS:
        for d in (1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j):
            for size in PAIR_TURN_LOUD + PAIR_TURN_QUIET:
                for angle in PAIR_TURN_ANGLES:
                    audio = size * np.exp(1j * np.radians(angle))
                    for degrees in PAIR_TURN_DEGREES:
                        turn = model.pair_turn(*turned_pair(channel, d, audio, degrees))
                        against = -1 if degrees > 0 else 1
                        allowed = (against,) if size in PAIR_TURN_LOUD else (against, 0)
                        if turn not in allowed:
                            failures.append("H+ %s, d %s, audio %.1f at %d degrees, seeds turned %+d: turn %+d" % (
                                channel[1], d, size, angle, degrees, turn))
    return failures


def pair_turn_with(power=2, drop=12, conjugate_first=False, minus_conjugate=True):
    """Pair turn from complex products: the error against power times Q, and v = c conj(D) with c the
    conjugate of z(-k) floored by drop bits. The variants conjugate before the floor, or take z(-k) as it is."""
    def sign(x):
        return 1 if x >= 0 else -1

    def rule(spectrum, seeds):
        plus = complex(*spectrum[1]) * complex(*seeds[1]).conjugate()
        minus = complex(*spectrum[-1]) * complex(*seeds[-1]).conjugate()
        z = plus - minus.conjugate()
        q = sum(h ** 2 for seed in seeds.values() for h in seed)
        dr, di = sign(z.real), sign(z.imag)
        e = z * complex(dr, -di) - power * q

        # c = conj(z(-k)) without its low bits
        re, im = int(minus.real), int(minus.imag)
        if not minus_conjugate:
            c = (re >> drop, im >> drop)
        elif conjugate_first:
            c = (re >> drop, -im >> drop)
        else:
            c = (re >> drop, -(im >> drop))

        # signs of v = c conj(D) by P = cr + ci and M = cr - ci
        p, m = sign(c[0] + c[1]), sign(c[0] - c[1])
        vr, vi = (dr * p, -dr * m) if dr == di else (dr * m, dr * p)
        return (sign(e.imag) * vr - sign(e.real) * vi) // 2
    return rule


# Products stay under 2**31, so the complex arithmetic is exact. Draws of the middle size put z(-k) within
# a few units of 4096, where the number of dropped bits moves the signs of P and M. Small draws hit zero
# errors, ties of P and M, and negative parts of z(-k) under 4096, where the floor gives -1.
PAIR_TURN_DRAWS = [(32768, 2048), (128, 64), (3, 3)]  # spectrum and seed limits


def check_pair_turn_literal():
    rng = np.random.default_rng(9)
    failures = []
    literal = pair_turn_with()
    for index in range(30000):
        top, seed_top = PAIR_TURN_DRAWS[index % 3]
        spectrum = {side: tuple(int(x) for x in rng.integers(-top, top, 2)) for side in (1, -1)}
        seeds = {side: tuple(int(x) for x in rng.integers(-seed_top, seed_top, 2)) for side in (1, -1)}
        if model.pair_turn(spectrum, seeds) != literal(spectrum, seeds):
            failures.append("S %s, H %s: turn %+d" % (spectrum, seeds, model.pair_turn(spectrum, seeds)))
    return failures


def with_pair_turn(rule, check):
    def run():
        with corrupted("pair_turn", rule):
            return check()
    return run


def turn_dropped(spectrum, seeds):
    return 0


# PAIR STEP
# Seed (100, 30) times sr + j m: m is the pair's turn on both sides where it has one, and otherwise si,
# opposite on the minus side.
PAIR_STEP_CASES = [  # signs, turn, side, X
    ((1, 1), 0, 1, (70, 130)),
    ((1, 1), 0, -1, (130, -70)),
    ((1, -1), 0, 1, (130, -70)),
    ((-1, 1), 0, -1, (-70, -130)),
    ((1, 1), 1, 1, (70, 130)),
    ((1, 1), 1, -1, (70, 130)),
    ((1, 1), -1, -1, (130, -70)),
    ((1, -1), 1, -1, (70, 130)),
    ((-1, -1), 1, 1, (-130, 70)),
    ((-1, 1), -1, 1, (-70, -130)),
    ((-1, -1), -1, -1, (-70, -130)),
]


def check_pair_step():
    failures = []
    for signs, turn, side, x in PAIR_STEP_CASES:
        got = model.pair_step((100, 30), signs, turn, side)
        if got != x:
            failures.append("signs %s, turn %+d, side %+d: X %s, expected %s" % (signs, turn, side, got, x))
    return failures


def with_pair_step(rule, check):
    def run():
        with corrupted("pair_step", rule):
            return check()
    return run


model_pair_step = model.pair_step


def step_turned_by_side(seed, signs, turn, side):
    return model_pair_step(seed, signs, side * turn, side)


def step_of_signs_alone(seed, signs, turn, side):
    return model_pair_step(seed, signs, 0, side)


def step_of_one_turn(seed, signs, turn, side):
    return model_pair_step(seed, signs, turn, 1)


# OCTANTS
# The axes fall by the quadrant's sign rule: +re and -im open quadrants 0 and 3, +im and -re close
# quadrants 0 and 1. Each diagonal is a tie of the two halves and lies in the lower half of its quadrant.
OCTANT_CASES = [  # re, im, octant
    (0, 0, 0), (500, 0, 0), (0, 500, 1), (-500, 0, 3), (0, -500, 6),
    (500, 500, 0), (-500, 500, 2), (-500, -500, 4), (500, -500, 6),
    (2, 1, 0), (1, 2, 1), (-1, 2, 2), (-2, 1, 3), (-2, -1, 4), (-1, -2, 5), (1, -2, 6), (2, -1, 7),
    (-2048, 0, 3), (0, -2048, 6), (-2048, -2048, 4), (2047, -2048, 6), (-2048, 2047, 3), (2047, 2047, 0),
]


def check_octant():
    return ["octant(%d, %d) is %d, expected %d" % (re, im, model.octant(re, im), octant)
            for re, im, octant in OCTANT_CASES if model.octant(re, im) != octant]


def octant_with(upper_ties=False, turned_quadrant=None, axis_in_quadrant=False):
    """The octant with ties of the halves taken upper, one quadrant's halves swapped, or re = 0 counted
    with the left half-plane."""
    def rule(re, im):
        right = re > 0 if axis_in_quadrant else re >= 0
        quadrant = (0 if im >= 0 else 3) if right else (1 if im >= 0 else 2)
        larger, smaller = (abs(im), abs(re)) if quadrant % 2 == 0 else (abs(re), abs(im))
        upper = larger >= smaller if upper_ties else larger > smaller
        if quadrant == turned_quadrant:
            upper = not upper
        return 2 * quadrant + int(upper)
    return rule


def with_octant(rule, check):
    def run():
        with corrupted("octant", rule):
            return check()
    return run


# SIDE CONTINUITY
# Hand-built estimates of 700 along each side, at an angle per carrier in degrees. Places count along
# SIDE_CARRIERS from the pilot, so 52 and 57 are neighbours. A quarter turn spread over four places
# leaves every neighbour 22.5 degrees from the next, and 56 degrees over four places leaves three places
# 42 degrees apart. The ramp of 90 degrees over eight places holds each pair four apart 45 degrees apart,
# 5 degrees inside their octants. The legal channel turns 2.5 degrees a carrier, so 12.5 from 52 to 57,
# with carrier 57 another 10 degrees off its line on each side.
def continuity_estimates(plus, minus):
    estimates = model.Estimates()
    for side, angle in ((1, plus), (-1, minus)):
        for k in model.SIDE_CARRIERS:
            value = 700 * np.exp(1j * np.radians(angle(k)))
            b = model.bin_of(side * k)
            estimates.h_re[b] = int(round(value.real))
            estimates.h_im[b] = int(round(value.imag))
    return estimates


def turned_from(first, start, step, places):
    """start up to carrier first, then step degrees a place for the next places, then held."""
    origin = model.SIDE_CARRIERS.index(first)
    return lambda k: start + step * min(places, max(0, model.SIDE_CARRIERS.index(k) - origin))


def held_at(angle):
    return lambda k: angle


def legal_channel(start, turn):
    return lambda k: start + turn * k + (4 * turn if k == 57 else 0)


CONTINUITY_CASES = [  # name, plus side, minus side, broken
    ("a quarter turn over 36 to 40", turned_from(36, 15.0, 22.5, 4), held_at(20.0), True),
    ("a quarter turn over -66 to -70", held_at(20.0), turned_from(66, 15.0, 22.5, 4), True),
    ("a quarter turn over 49 to 57", turned_from(49, 100.0, 22.5, 4), held_at(20.0), True),
    ("a quarter turn over -1 to -5", held_at(20.0), turned_from(1, 200.0, 22.5, 4), True),
    ("56 degrees over 40 to 44", turned_from(40, 39.5, 14.0, 4), held_at(20.0), True),
    ("90 degrees over 30 to 38", turned_from(30, 5.0, 11.25, 8), held_at(20.0), False),
    ("90 degrees over -60 to -68", held_at(20.0), turned_from(60, 185.0, 11.25, 8), False),
    ("2.5 degrees a carrier, 57 off by 10", legal_channel(3.0, 2.5), legal_channel(100.0, -2.5), False),
]


def check_side_broken():
    failures = []
    for name, plus, minus, broken in CONTINUITY_CASES:
        if model.side_broken(continuity_estimates(plus, minus)) != broken:
            failures.append("%s: broken %s" % (name, not broken))
    return failures


def with_span(span):
    def run():
        with corrupted("CONTINUITY_SPAN", span):
            return check_side_broken()
    return run


def broken_when(apart, sides=(1, -1)):
    """side_broken with octants apart when their step is in apart, on the given sides."""
    def rule(estimates):
        for side in sides:
            octants = [model.octant(int(estimates.h_re[model.bin_of(side * k)]),
                                    int(estimates.h_im[model.bin_of(side * k)])) for k in model.SIDE_CARRIERS]
            if any((after - before) % 8 in apart
                   for before, after in zip(octants, octants[model.CONTINUITY_SPAN:])):
                return True
        return False
    return rule


def with_side_broken(rule):
    def run():
        with corrupted("side_broken", rule):
            return check_side_broken()
    return run


# TERTIARY UPDATE
# One pass over four tertiary pairs whose seeds are conjugate, the first near saturation, beside pilots at
# (1000, 0), so P1 is 1,000,000. Each is received as d H (1 + s) e^(j t) on the plus carrier and
# -conj(d) H (1 + s) e^(-j t) on the minus carrier, so the pair's signs are those of s and t. In silence
# every error stays under P1 >> 7 and each carrier takes its own step. Conjugate audio of 2,000 on both
# carriers cancels in the pair's combination and passes P1 >> 5, so both take the pair step and keep N.
# Under that audio pair 7 has no turn and steps at shift 5, the others turn and step at shift 7.
TERTIARY_PAIRS = [  # k, plus seed, decision, s, t, signs, turn under audio
    (3, (2040, 90), (1, 1), 0.05, 0.05, (1, 1), -1),
    (7, (-350, 480), (-1, 1), 0.05, -0.05, (1, -1), 0),
    (12, (130, -610), (1, -1), -0.05, 0.05, (-1, 1), -1),
    (20, (600, 200), (-1, -1), -0.05, -0.05, (-1, -1), 1),
]
TERTIARY_NOISE = model.noise_encode(4096)
TERTIARY_OWN_ERROR = 7812  # P1 >> 7


def tertiary_carriers(audio):
    carriers = {}
    for k, (hr, hi), (dr, di), scale, turn, _, _ in TERTIARY_PAIRS:
        for side, seed, d in ((1, (hr, hi), (dr, di)), (-1, (hr, -hi), (-dr, di))):
            y = complex(*d) * complex(*seed) * (1 + scale) * np.exp(side * 1j * turn)
            y += 2000 * np.exp(side * 1j) if audio else 0
            carriers[side * k] = (seed, d, (int(round(y.real)), int(round(y.imag))))
    return carriers


def tertiary_update(carriers):
    """One update of the pilots and the given tertiary carriers, {k: (seed, decision, received)}."""
    estimates = model.Estimates()
    ya_re = np.zeros(model.N, dtype=np.int64)
    ya_im = np.zeros(model.N, dtype=np.int64)
    decision = {}
    for side in (1, -1):
        b = model.bin_of(side)
        estimates.h_re[b] = 1000
        ya_re[b] = side * 1000
        decision[b] = (side, 0)
    for k, (seed, d, received) in carriers.items():
        b = model.bin_of(k)
        estimates.h_re[b], estimates.h_im[b] = seed
        estimates.noise[b] = TERTIARY_NOISE
        ya_re[b], ya_im[b] = received
        decision[b] = d
    model.update_estimates(ya_re, ya_im, decision, estimates, False, 0)
    return estimates


def pair_of(carriers, k):
    spectrum = {side: carriers[side * abs(k)][2] for side in (1, -1)}
    seeds = {side: carriers[side * abs(k)][0] for side in (1, -1)}
    return spectrum, seeds


def literal_tertiary(carriers, k, signs, turn):
    """Carrier k after its own step rnd(E conj(D), 4) when its error is under P1 >> 7, else after
    rnd(H (sr + j m), 7) with m = t where the pair turns, or rnd(H (sr + j si side), 5) where it does not."""
    (hr, hi), (dr, di), (yr, yi) = carriers[k]
    er = yr - (dr * hr - di * hi)
    ei = yi - (dr * hi + di * hr)
    if (er * er + ei * ei) >> 6 < TERTIARY_OWN_ERROR:
        step = "own"
        x = (er * dr + ei * di, ei * dr - er * di)
        shift = 4
    else:
        sr, si = signs
        m = turn if turn else si * (1 if k > 0 else -1)
        step = "turn" if turn else "pair"
        product = complex(hr, hi) * complex(sr, m)
        x = (int(product.real), int(product.imag))
        shift = 7 if turn else 5
    h = tuple(max(-2048, min(2047, h + ((v + (1 << (shift - 1))) >> shift))) for h, v in zip((hr, hi), x))
    return h, step


def tertiary_failures(audio):
    failures = []
    carriers = tertiary_carriers(audio)
    estimates = tertiary_update(carriers)
    label = " under audio" if audio else ""
    for k, _, _, _, _, signs, turn in TERTIARY_PAIRS:
        if audio and pair_turn_with()(*pair_of(carriers, k)) != turn:
            failures.append("pair %d%s: the case's pair turn is not %+d" % (k, label, turn))
        for side in (1, -1):
            b = model.bin_of(side * k)
            expected, step = literal_tertiary(carriers, side * k, signs, turn)
            if step != (("turn" if turn else "pair") if audio else "own"):
                failures.append("carrier %+d%s: the case's error leads to the %s step" % (side * k, label, step))
            got = (int(estimates.h_re[b]), int(estimates.h_im[b]))
            if got != expected:
                failures.append("carrier %+d%s: H %s, expected %s by its %s step" % (
                    side * k, label, got, expected, step))
            if (int(estimates.noise[b]) == TERTIARY_NOISE) != audio:
                failures.append("carrier %+d%s: N 0x%02X from 0x%02X" % (
                    side * k, label, estimates.noise[b], TERTIARY_NOISE))
    return failures


def check_tertiary_step():
    return tertiary_failures(False)


def check_tertiary_under_audio():
    return tertiary_failures(True)


# Errors on either side of P1 >> 7 with the pilots at (1000, 0). An error E with |E|**2 of 499,949 gives
# err 7,811 and its own step, one of 499,970 gives err 7,812 and a pair step. Pairs 9 and 23 turn, so
# their pair steps are at shift 7, and pairs 4 and 16 do not, so theirs are at shift 5.
TERTIARY_SWITCH = [  # k, plus seed, minus seed, decision, plus error, minus error, steps
    (4, (600, 200), (600, -200), (1, 1), (707, 10), (707, 11), ("own", "pair")),
    (9, (-300, 500), (-280, -520), (-1, 1), (11, -707), (-10, 707), ("turn", "own")),
    (16, (900, -100), (850, 150), (1, -1), (-707, -11), (10, -707), ("pair", "own")),
    (23, (150, 700), (160, -690), (-1, -1), (-10, 707), (-707, -11), ("own", "turn")),
]


def check_tertiary_switch():
    carriers = {}
    for k, plus_seed, minus_seed, (dr, di), plus_error, minus_error, _ in TERTIARY_SWITCH:
        for side, (hr, hi), (pr, pi), (er, ei) in ((1, plus_seed, (dr, di), plus_error),
                                                     (-1, minus_seed, (-dr, di), minus_error)):
            carriers[side * k] = ((hr, hi), (pr, pi), (pr * hr - pi * hi + er, pr * hi + pi * hr + ei))
    estimates = tertiary_update(carriers)
    failures = []
    for k, _, _, _, _, _, steps in TERTIARY_SWITCH:
        signs = pair_signs_with()(*pair_of(carriers, k))
        turn = pair_turn_with()(*pair_of(carriers, k))
        for side, wanted in zip((1, -1), steps):
            b = model.bin_of(side * k)
            expected, step = literal_tertiary(carriers, side * k, signs, turn)
            if step != wanted:
                failures.append("carrier %+d: the case's error leads to the %s step" % (side * k, step))
            got = (int(estimates.h_re[b]), int(estimates.h_im[b]))
            if got != expected:
                failures.append("carrier %+d: H %s, expected %s by its %s step" % (side * k, got, expected, step))
    return failures


def with_tertiary_step(mu):
    def run():
        with corrupted("STEP_SIZE", dict(model.STEP_SIZE, **{model.TERTIARY: mu})):
            return check_tertiary_step()
    return run


def with_constant(name, value, check):
    def run():
        with corrupted(name, value):
            return check()
    return run


model_pair_signs = model.pair_signs


def signs_of_scale_inverted(spectrum, seeds):
    sr, si = model_pair_signs(spectrum, seeds)
    return -sr, si


model_update_estimates = model.update_estimates


def update_holding_audio(ya_re, ya_im, decision, estimates, first, group_shift):
    """The update before the pair's signs: a tertiary error at the audio limit also keeps H."""
    pilot_power = int(estimates.h_re[1]) ** 2 + int(estimates.h_im[1]) ** 2
    kept = {}
    for b, (dr, di) in decision.items():
        hr, hi = estimates.carrier(b)
        er = int(ya_re[b]) - (dr * hr - di * hi)
        ei = int(ya_im[b]) - (dr * hi + di * hr)
        k = b if b < model.N // 2 else b - model.N
        if model.carrier_group(k) == model.TERTIARY and (er * er + ei * ei) >> 6 >= pilot_power >> 5:
            kept[b] = (hr, hi)
    result = model_update_estimates(ya_re, ya_im, decision, estimates, first, group_shift)
    for b, (hr, hi) in kept.items():
        estimates.h_re[b], estimates.h_im[b] = hr, hi
    return result


def with_update(rule, check):
    def run():
        with corrupted("update_estimates", rule):
            return check()
    return run


def with_noise_followed(check):
    def run():
        update = model.update_noise
        with corrupted("update_noise", lambda estimates, b, err, first, held: update(estimates, b, err, first,
                                                                                      False)):
            return check()
    return run


# Audio of 0.6 to 0.9 of a tertiary unit over every tertiary pair, on alternate axes, in the acquiring
# symbol of a flat channel: every LLR bit of the symbol must be right.
def check_acquired_under_audio():
    failures = []
    settings = model.Settings(0, 10, 12, 0x454)
    for fraction in (0.6, 0.75, 0.9):
        for seed in range(4):
            rng = np.random.default_rng(seed)
            channel = make_cases.ChannelModel(rng, 30.0, 0x454)
            channel.slope = 0.0
            channel.rotation = 0.0

            def programme(rng):
                tones = {}
                for k in model.TERTIARY_CARRIERS:
                    a = fraction * channel.group_unit(model.TERTIARY) * (1 if k % 2 else 1j)
                    tones[model.bin_of(k)] = a
                    tones[model.bin_of(-k)] = np.conj(a)
                return tones
            symbol = make_cases.synth_symbol(rng, channel, programme=programme)
            window = np.array([[i for i, q in symbol.samples[14:]], [q for i, q in symbol.samples[14:]]],
                              dtype=np.int64)
            beats = model.demodulate(window, np.zeros(model.N, dtype=bool), 0, model.Estimates(), settings)
            failures += sign_failures(symbol, beats, "audio %.2f, seed %d" % (fraction, seed))[:2]
    return failures


# TURNING CHANNEL
# A station locked under programme audio whose channel turns by the same angle on every bin, 0.25 degree
# a symbol, keeps its estimates and every decision right from the fourth symbol over 60 symbols
# (15 degrees). Steps by the pair's signs alone cannot see such a common turn of a pair's estimates.
TURNING_SEEDS = range(4)
TURNING_DEGREES = 0.25
TURNING_SYMBOLS = 60


def turning_failures(seed, degrees=TURNING_DEGREES):
    rng = np.random.default_rng(seed)
    station = study.Station(rng, rng.uniform(-0.5, 0.5))
    estimates = model.Estimates()
    settings = model.Settings(2, study.Z_SHIFT, 12, study.GROUP_SHIFT)
    start = station.phase
    failures = []
    for n in range(TURNING_SYMBOLS):
        station.phase = start + math.radians(degrees * n)
        window, bits = study.station_window(rng, station, audio=study.AUDIO_DEPTH)
        acquired = not estimates.valid
        trace = {}
        model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
        decision = trace["passes"][-1]["decision"]
        wrong = [k for k, group, _ in model.BEAT_ORDER
                 if complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group)]
        tertiary = sum(model.carrier_group(k) == model.TERTIARY for k in wrong)
        if n > 0 and acquired:
            failures.append("seed %d, symbol %d: acquired again" % (seed, n + 1))
        if n >= study.JUDGED_FROM and wrong:
            failures.append("seed %d, symbol %d, turned %.2f degrees: %d tertiary and %d other decisions wrong" % (
                seed, n + 1, degrees * n, tertiary, len(wrong) - tertiary))
    return failures


def check_turning_channel(degrees=TURNING_DEGREES):
    failures = []
    for seed in TURNING_SEEDS:
        found = turning_failures(seed, degrees)
        if found:
            failures.append("%s (%d failures over %d symbols)" % (found[0], len(found), TURNING_SYMBOLS))
    return failures


def check_fast_turning_channel():
    return check_turning_channel(FAST_TURNING_DEGREES)


FAST_TURNING_DEGREES = 0.5


# COMMON TURN
# The +1 pilot's channel turned by phi from its estimate, at four angles of the estimate: the common turn
# is one step with the sign of phi from 16 sin(phi) = 1/2 (1.79 degrees) on, and none below. The angles keep
# clear of that edge.
COMMON_TURN_CASES = [(-10.0, -1), (-3.5, -1), (-2.2, -1), (-1.4, 0), (0.0, 0), (1.4, 0), (2.2, 1), (3.5, 1),
                     (10.0, 1)]


def check_common_turn():
    failures = []
    for angle in (20, 110, 200, 290):
        for phi, expected in COMMON_TURN_CASES:
            estimates = model.Estimates()
            h = 600 * np.exp(1j * np.radians(angle))
            estimates.h_re[1], estimates.h_im[1] = int(round(h.real)), int(round(h.imag))
            h = complex(int(estimates.h_re[1]), int(estimates.h_im[1]))
            y = h * np.exp(1j * np.radians(phi))
            ya_re = np.zeros(model.N, dtype=np.int64)
            ya_im = np.zeros(model.N, dtype=np.int64)
            ya_re[1], ya_im[1] = int(round(y.real)), int(round(y.imag))
            power = int(estimates.h_re[1]) ** 2 + int(estimates.h_im[1]) ** 2
            steps = model.common_turn(ya_re, ya_im, estimates, power)
            if steps != expected:
                failures.append("pilot estimate at %d degrees, channel turned %+.1f: %+d steps, expected %+d" % (
                    angle, phi, steps, expected))
    return failures


def with_common_turn(rule, check):
    def run():
        with corrupted("common_turn", rule):
            return check()
    return run


model_common_turn = model.common_turn


def common_turn_dropped(ya_re, ya_im, estimates, pilot_power):
    return 0


def common_turn_from_one_step(ya_re, ya_im, estimates, pilot_power):
    """The step taken only where the pilot's turn reaches a whole step, |zi| >= P1 >> 4."""
    steps = model_common_turn(ya_re, ya_im, estimates, pilot_power >> 1 << 1)
    _, zi, _ = model.equalize(ya_re, ya_im, estimates.h_re, estimates.h_im, 1)
    return steps if abs(zi) >= pilot_power >> 4 else 0


# LOST PRIMARY CARRIER
# A locked clean station in silence whose estimate of one primary carrier is made 1.15 times too large
# and turned by 10 degrees, as a carrier that its own decisions hold a grid position off. Its noise value
# must pass P1 >> 7 and the channel acquire again within LOST_WITHIN symbols, after which every decision is
# right to the end.
LOST_SEEDS = range(8000, 8004)
LOST_CARRIERS = (-58, -70)
LOST_WITHIN = 20
LOST_SYMBOLS = 40


def lost_carrier_failures(seed, carrier):
    rng = np.random.default_rng(seed)
    station = clean.Station(rng)
    station.delay = rng.uniform(-0.5, 0.5)
    estimates = model.Estimates()
    settings = model.Settings(2, study.Z_SHIFT, 12, station.group_shift)
    acquired_at = None
    last_wrong = None
    for n in range(10 + LOST_SYMBOLS):
        if n == 10:
            b = model.bin_of(carrier)
            h = complex(int(estimates.h_re[b]), int(estimates.h_im[b])) * 1.15 * np.exp(1j * np.radians(10.0))
            estimates.h_re[b], estimates.h_im[b] = int(round(h.real)), int(round(h.imag))
        window, bits = study.station_window(rng, station, audio=0.0, noise=station.noise)
        acquired = not estimates.valid
        trace = {}
        model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
        decision = trace["passes"][-1]["decision"]
        wrong = [k for k, group, _ in model.BEAT_ORDER
                 if complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group)]
        if n > 10 and acquired and acquired_at is None:
            acquired_at = n - 10
        if wrong:
            last_wrong = n - 10
    if acquired_at is None or acquired_at > LOST_WITHIN:
        return ["seed %d, carrier %+d: no acquisition within %d symbols (wrong up to symbol %s)" % (
            seed, carrier, LOST_WITHIN, last_wrong)]
    if last_wrong is not None and last_wrong >= acquired_at:
        return ["seed %d, carrier %+d: acquired again at symbol %d, wrong at symbol %d" % (
            seed, carrier, acquired_at, last_wrong)]
    return []


# Near the delay bound: a station whose acquisition seeds one primary carrier a grid position off, which
# its own decisions then held there in release 1.7's rules (carrier -58 from symbol 2 on, carrier 59 on
# symbols 2 to 7). The draws were found by a search of 40,000 draws of this station. The lock test must
# fail on the symbol after the acquiring one, and every decision of the symbols after the acquisition
# that follows must be right.
OFF_SEED_STATION = dict(analog=7797, pilot=409, group_shift=0x442, delay=-1.476, phase=3.661, noise=1.15)
OFF_SEED_DRAWS = (31661, 39899)
OFF_SEED_SYMBOLS = 32


class OffSeedStation:
    def __init__(self):
        self.__dict__.update(OFF_SEED_STATION)

    def unit(self, group):
        if group == model.REFERENCE:
            return self.pilot
        return self.pilot / 2 ** model.group_shift_of(group, self.group_shift)

    def response(self, k):
        return np.exp(1j * (self.phase - 2 * math.pi * np.asarray(k) * self.delay / model.N))


def check_off_seed():
    failures = []
    for draw in OFF_SEED_DRAWS:
        rng = np.random.default_rng(draw)
        station = OffSeedStation()
        estimates = model.Estimates()
        settings = model.Settings(0, study.Z_SHIFT, 12, station.group_shift)
        acquisitions = []
        wrong_after = []
        for n in range(OFF_SEED_SYMBOLS):
            window, bits = study.station_window(rng, station, audio=0.0, noise=station.noise)
            if not estimates.valid:
                acquisitions.append(n)
            trace = {}
            model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
            decision = trace["passes"][-1]["decision"]
            wrong = [k for k, group, _ in model.BEAT_ORDER
                     if complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group)]
            if len(acquisitions) > 1 and n > acquisitions[-1] and wrong:
                wrong_after.append((n, wrong))
        if acquisitions != [0, 2]:
            failures.append("draw %d: acquired on symbols %s, expected 0 and 2" % (draw, acquisitions))
        elif wrong_after:
            failures.append("draw %d: symbol %d wrong on %s after acquiring again" % ((draw,) + wrong_after[0]))
    return failures


# Release 1.9's carrier test: a channel judged only once settled, as where no errors stand far above the
# pilots' noise.
def with_nothing_far_above(check):
    def run():
        with corrupted("far_above", lambda error, group, pilot_noise, margin: False):
            return check()
    return run


# Stations limited by white noise (bench case lock_noise): an acquisition from a symbol with noise seeds the
# primary carriers next to the gap off the channel, and the seeds settle with every decision right. The
# case's generator asserts that the stations acquire on at most NOISE_ACQUISITIONS per cent of symbols 6 to
# 39. Release 1.8's carrier test judged every carrier on every symbol after the acquiring one, rising or not.
def check_noise_case():
    try:
        make_cases.case_lock_noise(None)
    except AssertionError as error:
        return [str(error)]
    return []


def with_carrier_test_of_release18(check):
    def run():
        rule = model.update_noise

        def always_rising(estimates, b, err, first, held):
            noise, _ = rule(estimates, b, err, first, held)
            return noise, not first
        with corrupted("SETTLED_AGE", 1), corrupted("update_noise", always_rising):
            return check()
    return run


# Bench case lock_own_power: the weak station's carrier -70, turned against its channel, fails the carrier
# test against its own P1 >> 7 (the generator asserts it), where the stronger station's would pass it.
def check_own_power_case():
    try:
        make_cases.case_lock_own_power(None)
    except AssertionError as error:
        return [str(error)]
    return []


def with_lost_limit(limit, check):
    def run():
        with corrupted("CARRIER_LOST_LIMIT", limit):
            return check()
    return run


def check_lost_carrier():
    return [failure for seed in LOST_SEEDS for carrier in LOST_CARRIERS
            for failure in lost_carrier_failures(seed, carrier)]


# Release 1.5's update: every tertiary carrier steps by rnd(H (sr + j si side), 4) of the pair's signs. A
# limit shift of 63 puts every error at or over it, and with no turn pair_step is that step.
def with_release_update(check):
    def run():
        with corrupted("TERTIARY_OWN_LIMIT", 63), corrupted("TERTIARY_PAIR_STEP", 4), \
                corrupted("pair_turn", turn_dropped):
            return check()
    return run


def check_rate_rule(stream=None):
    stream = stream or [(0, 0, 0, 0, 0)] * 24 + [(24, 0, 0, 0, 0)] + [(0, 0, 0, 0, 0)] * 23
    block, _ = model.run_stream(stream, [])
    return ["%d rate violations" % block.rate_violations] if block.rate_violations else []


def check_noise_codes():
    failures = []
    if model.noise_encode(64) != 0x20 or model.noise_encode(15) != 0 or model.noise_encode((1 << 20) - 1) != 0xFF:
        failures.append("enc of 64, 15 or 2**20-1 wrong")
    for x in range(16, 1 << 20, 97):
        code = model.noise_encode(x)
        decoded = model.noise_decode(code)
        if not (decoded <= x < decoded + (1 << (code >> 4))):
            failures.append("enc(%d) = 0x%02X decodes to %d" % (x, code, decoded))
            break
    return failures


def check_case_files(root=CASES):
    failures = []
    names = sorted(n for n in os.listdir(root) if os.path.isfile(os.path.join(root, n, "samples.hex")))
    if not names:
        return ["no case folders in %s" % root]
    for name in names:
        folder = os.path.join(root, name)
        samples = [model.parse_sample_word(w) for w in model.read_hex(folder + "/samples.hex", 12)]
        registers = [((w >> 32) & 0xFFF, w & 0xFFFFFFFF) for w in model.read_hex(folder + "/registers.hex", 12)]
        block, beats = model.run_stream(samples, registers)
        expected = model.read_hex(folder + "/beats.hex", 14)
        if [model.beat_word(*b) for b in beats] != expected:
            failures.append("%s: beats.hex differs from a fresh run" % name)
        if block.rate_violations:
            failures.append("%s: rate rule broken" % name)
    return failures


def corrupted_case_copy():
    scratch = tempfile.mkdtemp(prefix="amdem_case_")
    shutil.copytree(os.path.join(CASES, "small"), os.path.join(scratch, "small"))
    path = os.path.join(scratch, "small", "beats.hex")
    lines = open(path).read().splitlines()
    lines[50] = "%014X" % (int(lines[50], 16) ^ 1)
    open(path, "w").write("\n".join(lines) + "\n")
    return scratch


def bad_case_files():
    scratch = corrupted_case_copy()
    try:
        return check_case_files(scratch)
    finally:
        shutil.rmtree(scratch)


def with_reversed_order():
    with corrupted("BEAT_ORDER", list(reversed(model.BEAT_ORDER))):
        return check_beat_order()


def with_flat_encoder():
    with corrupted("noise_encode", lambda x: 0x20):
        return check_noise_codes()


def with_twiddle(check):
    def run():
        with corrupt_twiddle():
            return check()
    return run


CHECKS = [
    ("twiddle table", check_twiddles, with_twiddle(check_twiddles)),
    ("forward against numpy", check_forward_numpy, with_twiddle(check_forward_numpy)),
    ("inverse against numpy", check_inverse_numpy, with_twiddle(check_inverse_numpy)),
    ("inverse then forward", check_round_trip, with_twiddle(check_round_trip)),
    ("transforms against the literal loops", check_literal, with_twiddle(check_literal)),
    ("carrier order and beat count", check_beat_order, with_reversed_order),
    ("clean symbol LLR signs", check_clean_symbol, lambda: check_clean_symbol(negate=True)),
    ("blanker and counters", check_counters, lambda: check_counters(bad_tag=True)),
    ("blanker follows a level change", check_blanker_level_change, with_endless_run),
    ("reset keeps no state", check_reset, lambda: check_reset(skip_reset=True)),
    ("a level step acquires at once", check_level_step, lambda: check_level_step(ignore_restart=True)),
    ("rate rule", check_rate_rule, lambda: check_rate_rule([(0, 0, 0, 0, 0)] * 25)),
    ("noise codes", check_noise_codes, with_flat_encoder),
    ("acquired again after an impulse in the first symbol", check_impulse_first, never_acquired_again(check_impulse_first)),
    ("acquired again when the station comes on the air", check_station_on, never_acquired_again(check_station_on)),
    ("acquired under analog audio", check_audio, with_signs_of_the_sum(check_audio)),
    ("acquired under analog audio by the pair correction", check_audio,
     with_pair_correction(correction_dropped, check_audio)),
    ("locked through bass on the pilots", check_bass, with_pilots_apart),
    ("tertiary LLRs kept under audio", check_bass, with_noise_under_audio),
    ("acquired again near the delay bound", check_delay_bound, never_acquired_again(check_delay_bound)),
    ("acquired again after a level change", check_level_change, never_acquired_again(check_level_change)),
    ("far above the pilots' noise", check_far_above, with_far_above_from_equal_lengths),
    ("lock test margins, primary one lower", check_lock_test, with_margin("PRIMARY_MARGIN", -1)),
    ("lock test margins, primary one higher", check_lock_test, with_margin("PRIMARY_MARGIN", 1)),
    ("lock test margins, secondary one lower", check_lock_test, with_margin("SECONDARY_MARGIN", -1)),
    ("lock test margins, secondary one higher", check_lock_test, with_margin("SECONDARY_MARGIN", 1)),
    ("lock test of the secondary pairs", check_lock_test, without_secondary_test),
    ("retry rule", check_judge, with_judge_keeping_at_limit(check_judge)),
    ("acquired again at the retry limit after a turn", check_turned_at_limit,
     with_judge_keeping_at_limit(check_turned_at_limit)),
    ("lock_interferer acquires again at the retry limit", check_interferer_case,
     with_judge_keeping_at_limit(check_interferer_case)),
    ("pair signs against the literal rule", check_pair_signs_literal,
     with_pair_signs(pair_signs_with(power=1), check_pair_signs_literal)),
    ("pair signs at a zero error", check_pair_signs, with_pair_signs(pair_signs_with(at_zero=-1), check_pair_signs)),
    ("pair signs against twice the seeds' power", check_pair_signs,
     with_pair_signs(pair_signs_with(power=1), check_pair_signs)),
    ("pair signs under audio", check_pair_signs, with_signs_of_the_sum(check_pair_signs)),
    ("pair correction of each side", check_pair_correction,
     with_pair_correction(correction_of_one_turn, check_pair_correction)),
    ("acquired under audio over every tertiary pair", check_acquired_under_audio,
     with_signs_of_the_sum(check_acquired_under_audio)),
    ("acquired near the delay bound, each side turned by its own sign", check_delay_bound,
     with_pair_correction(correction_of_one_turn, check_delay_bound)),
    ("octants of the axes and diagonals", check_octant, with_octant(octant_with(upper_ties=True), check_octant)),
    ("octants of the axes and diagonals, quadrant 1 turned", check_octant,
     with_octant(octant_with(turned_quadrant=1), check_octant)),
    ("octants of the axes and diagonals, +im in quadrant 1", check_octant,
     with_octant(octant_with(axis_in_quadrant=True), check_octant)),
    ("continuity over four carriers, neighbours alone", check_side_broken, with_span(1)),
    ("continuity over four carriers, span of three", check_side_broken, with_span(3)),
    ("continuity over four carriers, span of five", check_side_broken, with_span(5)),
    ("continuity with neighbours one octant apart", check_side_broken, with_side_broken(broken_when(range(1, 8)))),
    ("continuity of the minus side", check_side_broken, with_side_broken(broken_when((2, 3, 4, 5, 6), (1,)))),
    ("continuity with octants turned in quadrant 1", check_side_broken,
     with_octant(octant_with(turned_quadrant=1), check_side_broken)),
    ("pair turn against the literal rule", check_pair_turn_literal,
     with_pair_turn(pair_turn_with(power=1), check_pair_turn_literal)),
    ("pair turn from z(-k) without its 12 low bits, one fewer", check_pair_turn_literal,
     with_pair_turn(pair_turn_with(drop=11), check_pair_turn_literal)),
    ("pair turn from z(-k) without its 12 low bits, one more", check_pair_turn_literal,
     with_pair_turn(pair_turn_with(drop=13), check_pair_turn_literal)),
    ("pair turn from z(-k) floored before its conjugate", check_pair_turn_literal,
     with_pair_turn(pair_turn_with(conjugate_first=True), check_pair_turn_literal)),
    ("pair turn of two estimates turned together under audio", check_pair_turn,
     with_pair_turn(pair_turn_with(minus_conjugate=False), check_pair_turn)),
    ("pair step by the turn, the same on both sides", check_pair_step,
     with_pair_step(step_turned_by_side, check_pair_step)),
    ("pair step by the turn where the pair has one", check_pair_step,
     with_pair_step(step_of_signs_alone, check_pair_step)),
    ("pair step by the signs, minus side turned the other way", check_pair_step,
     with_pair_step(step_of_one_turn, check_pair_step)),
    ("tertiary own step of rnd(E conj(D), 4)", check_tertiary_step, with_tertiary_step(3)),
    ("tertiary own step under P1 >> 7, shift one lower", check_tertiary_switch,
     with_constant("TERTIARY_OWN_LIMIT", model.TERTIARY_OWN_LIMIT - 1, check_tertiary_switch)),
    ("tertiary own step under P1 >> 7, shift one higher", check_tertiary_switch,
     with_constant("TERTIARY_OWN_LIMIT", model.TERTIARY_OWN_LIMIT + 1, check_tertiary_switch)),
    ("tertiary pair step without a turn at shift 5, one lower", check_tertiary_under_audio,
     with_constant("TERTIARY_PAIR_STEP", model.TERTIARY_PAIR_STEP - 1, check_tertiary_under_audio)),
    ("tertiary pair step without a turn at shift 5, one higher", check_tertiary_under_audio,
     with_constant("TERTIARY_PAIR_STEP", model.TERTIARY_PAIR_STEP + 1, check_tertiary_under_audio)),
    ("tertiary pair step with a turn at shift 7, one lower", check_tertiary_under_audio,
     with_constant("TERTIARY_TURN_STEP", model.TERTIARY_TURN_STEP - 1, check_tertiary_under_audio)),
    ("tertiary pair step with a turn at shift 7, one higher", check_tertiary_under_audio,
     with_constant("TERTIARY_TURN_STEP", model.TERTIARY_TURN_STEP + 1, check_tertiary_under_audio)),
    ("tertiary steps beside the switch, a turn at shift 7", check_tertiary_switch,
     with_constant("TERTIARY_TURN_STEP", model.TERTIARY_PAIR_STEP, check_tertiary_switch)),
    ("tertiary pair step, minus side turned the other way", check_tertiary_under_audio,
     with_pair_step(step_of_one_turn, check_tertiary_under_audio)),
    ("tertiary pair step with the scale's sign", check_tertiary_under_audio,
     with_pair_signs(signs_of_scale_inverted, check_tertiary_under_audio)),
    ("tertiary pair step with the pair's turn", check_tertiary_under_audio,
     with_pair_turn(turn_dropped, check_tertiary_under_audio)),
    ("tertiary estimates step under audio", check_tertiary_under_audio,
     with_update(update_holding_audio, check_tertiary_under_audio)),
    ("tertiary noise kept under audio", check_tertiary_under_audio,
     with_noise_followed(check_tertiary_under_audio)),
    ("locked under audio through a channel turning 0.25 degree a symbol", check_turning_channel,
     with_release_update(check_turning_channel)),
    ("locked through a turning channel by the pair's turn", check_turning_channel,
     with_pair_turn(turn_dropped, check_turning_channel)),
    ("common turn of the tertiary estimates from the +1 pilot", check_common_turn,
     with_common_turn(common_turn_from_one_step, check_common_turn)),
    ("locked under audio through a channel turning 0.5 degree a symbol", check_fast_turning_channel,
     with_common_turn(common_turn_dropped, check_fast_turning_channel)),
    ("a primary carrier held off the channel makes the channel acquire again (wrong input: limit P1)", check_lost_carrier,
     with_lost_limit(0, check_lost_carrier)),
    ("near the delay bound a carrier seeded off makes the channel acquire again (wrong input: limit P1)",
     check_off_seed, with_lost_limit(0, check_off_seed)),
    ("near the delay bound a carrier seeded off fails the lock test on the next symbol (wrong input: no errors far "
     "above the pilots' noise)", check_off_seed, with_nothing_far_above(check_off_seed)),
    ("stations limited by white noise keep a right acquisition (wrong input: release 1.8's carrier test)",
     check_noise_case, with_carrier_test_of_release18(check_noise_case)),
    ("a carrier judged against its own pass's P1 (wrong input: limit P1)", check_own_power_case,
     with_lost_limit(0, check_own_power_case)),
    ("case files", check_case_files, bad_case_files),
]


def run(check):
    try:
        return check()
    except Exception:
        return ["raised: " + traceback.format_exc().strip().splitlines()[-1]]


def broken(caught):
    """A wrong input that fails on a call, rather than on a result, has not been judged."""
    return bool(caught) and caught[0].startswith(("raised: TypeError", "raised: NameError", "raised: AttributeError"))


def main():
    only = sys.argv[1:]
    failed = 0
    selected = [check for check in CHECKS if not only or any(word in check[0] for word in only)]
    if not selected:
        print("FAIL no check matches %s" % " ".join(only))
        return 1
    for name, good, bad in selected:
        failures = run(good)
        caught = run(bad)
        if failures:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(failures[:3])))
        elif not caught:
            failed += 1
            print("FAIL %s: the wrong input passed too" % name)
        elif broken(caught):
            failed += 1
            print("FAIL %s: the wrong input was not judged, %s" % (name, caught[0]))
        else:
            print("PASS %s (wrong input caught: %s)" % (name, caught[0]))
    print("%d of %d checks failed" % (failed, len(selected)) if failed else "all %d checks passed" % len(selected))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
