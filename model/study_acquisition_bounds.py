import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import make_cases  # noqa: E402
import study_acquisition as study  # noqa: E402

TURNED_CARRIER = 60
TURNED_PAIR = 40
LAST = 5


def lone_turn(carrier, degrees):
    turn = np.exp(1j * math.radians(degrees))
    return lambda k: np.where(k == carrier, turn, 1.0 + 0j)


def phase_slope(degrees):
    return lambda k: np.exp(1j * math.radians(degrees) * k)


def two_paths(delay, ratio, notch):
    """A second path of the given delay (samples) and relative size, turned so that it cancels the first at a carrier."""
    turn = math.pi + 2 * math.pi * notch * delay / model.N
    return lambda k: 1 + ratio * np.exp(1j * (turn - 2 * math.pi * k * delay / model.N))


def flat(k):
    return np.ones(np.shape(k), dtype=complex)


# CASES
# Inside cases stand at the specification's channel bounds and must lock no carrier, in silence and
# under the programme audio of the acquisition study. Outside cases are reported, and quarter must
# lock, so the test for a locked carrier is seen to work.
CASES = [
    ("flat", True, flat, False),
    ("slope", True, phase_slope(2.5), False),
    ("lone", True, lone_turn(TURNED_CARRIER, 10.0), False),
    ("echo", True, two_paths(1.8, 0.45, TURNED_CARRIER), False),
    ("single", False, lone_turn(TURNED_CARRIER, 100.0), False),
    ("quarter", False, lone_turn(TURNED_CARRIER, 90.0), False),
    ("pair", False, lone_turn(TURNED_PAIR, 90.0), False),
    ("notch", False, two_paths(256 / 120, 0.95, TURNED_CARRIER), False),
    ("flat", True, flat, True),
    ("slope", True, phase_slope(2.5), True),
    ("lone", True, lone_turn(TURNED_CARRIER, 10.0), True),
    ("echo", True, two_paths(1.8, 0.45, TURNED_CARRIER), True),
]
CONTROL = "quarter"
AUDIO_CASE_SEEDS = 1500


class Channel(make_cases.ChannelModel):
    """The generator's gain and phase with a fixed frequency response on top."""

    def __init__(self, rng, shape):
        super().__init__(rng, 30.0, study.GROUP_SHIFT)
        self.shape = shape

    def response(self, k):
        k = np.asarray(k)
        return self.gain * np.exp(1j * self.phase) * self.shape(k)


def programme(channel):
    """The acquisition study's audio over the channel's analog carrier, in place of the generator's."""
    def tones(rng):
        audio = {}
        for k in study.AUDIO_BINS:
            tone = study.AUDIO_DEPTH / k * channel.analog() * np.exp(1j * rng.uniform(0, 2 * math.pi))
            audio[model.bin_of(k)] = tone
            audio[model.bin_of(-k)] = np.conj(tone)
        return audio
    return tones


def run_channel(shape, symbols, iterations, llr_shift, seed, audio=False):
    rng = np.random.default_rng(seed)
    channel = Channel(rng, shape)
    estimates = model.Estimates()
    settings = model.Settings(iterations, study.Z_SHIFT, llr_shift, study.GROUP_SHIFT)
    mask = np.zeros(model.N, dtype=bool)
    history = []
    for _ in range(symbols):
        symbol = make_cases.synth_symbol(rng, channel, programme=programme(channel) if audio else None)
        window = np.array([[i for i, q in symbol.samples[model.PREFIX:]],
                           [q for i, q in symbol.samples[model.PREFIX:]]], dtype=np.int64)
        trace = {}
        beats = model.demodulate(window, mask, 0, estimates, settings, trace=trace)
        final = trace["passes"][-1]["decision"]
        record = {}
        for (k, group, paired), (carrier, data) in zip(model.BEAT_ORDER, beats):
            assert carrier == k, "beat order"
            bits = symbol.bits[k]
            wrong = complex(*final[model.bin_of(k)]) != symbol.levels[k]
            noise = int(estimates.noise[model.bin_of(k)])
            if paired:
                noise = max(noise, int(estimates.noise[model.bin_of(-k)]))
            record[k] = study.Carrier(wrong, bits, study.signed_llrs(data, len(bits)), noise)
        history.append(record)
    return history


# DELAYS AT THE BOUND
# Clean first symbols of stations at delays up to the bound. A first symbol that acquires a side
# wrong must be acquired again, so that no channel is still wrong from its fourth symbol on.
NEAR_BOUND = (1.35, 1.8)
AUDIO_DELAY_SEEDS = 200000
DELAY_SYMBOLS = 6
GOLDEN = 0.6180339887


def delay_of(index, near):
    low, high = NEAR_BOUND if near else (0.0, NEAR_BOUND[0])
    return low + (high - low) * ((index * GOLDEN) % 1)


def delay_history(index, near, audio):
    delay = delay_of(index, near)
    seed = 20000 + index + (0 if near else 100000) + (AUDIO_DELAY_SEEDS if audio else 0)
    return delay, study.run_station(seed, delay, DELAY_SYMBOLS, 2, audio=audio)


def delay_run(job):
    delay, history = delay_history(*job, 0.0)
    return delay, [wrong for wrong, _, _ in history], sum(acquired for _, _, acquired in history)


def delay_audio_run(job):
    delay, history = delay_history(*job, study.AUDIO_DEPTH)
    return (delay, [wrong for wrong, _, _ in history], sum(acquired for _, _, acquired in history),
            study.worst_after(history, 0))


def report_delays(near, far, jobs):
    stations = [(index, True) for index in range(near)] + [(index, False) for index in range(far)]
    with multiprocessing.Pool(jobs) as pool:
        silent = [result + (0.0,) for result in pool.map(delay_run, stations)]
        audio = pool.map(delay_audio_run, stations)
    print("Clean first symbols of %d stations at delays of %.2f to %.2f samples and %d at 0 to %.2f, %d symbols" % (
        near, NEAR_BOUND[0], NEAR_BOUND[1], far, NEAR_BOUND[0], DELAY_SYMBOLS))
    print("each, 2 iterations, noise %.0f LSB rms, in silence and again under the programme audio (other" % (
        study.STATION_NOISE))
    print("stations). Wrong symbols have an LLR bit whose sign disagrees with the data sent. From the fourth")
    print("symbol on no symbol may have a wrong bit in silence, or more than %.0f%% of its bits wrong under audio." % (
        100 * study.AUDIO_BOUND))
    print()
    print("%-19s %9s %10s %10s %10s %10s %10s %12s" % ("delays", "channels", "symbol 0", "symbol 1", "symbol 2",
                                                       "from 3", "over bound", "acquired"))
    late = []
    for name, bound, selected in (("near bound", 0.0, silent[:near]), ("below", 0.0, silent[near:]),
                                  ("near bound, audio", study.AUDIO_BOUND, audio[:near]),
                                  ("below, audio", study.AUDIO_BOUND, audio[near:])):
        counts = [sum(1 for _, wrong, _, _ in selected if wrong[n]) for n in range(3)]
        stuck = [(delay, wrong) for delay, wrong, _, _ in selected if any(wrong[3:])]
        over = [(delay, wrong) for delay, wrong, _, worst in selected if any(wrong[3:]) and worst > bound]
        late += over
        print("%-19s %9d %10d %10d %10d %10d %10d %12d" % (name, len(selected), *counts, len(stuck), len(over),
                                                           sum(acquired for _, _, acquired, _ in selected)))
    for name, results in (("silence", silent), ("audio", audio)):
        worst = sorted((wrong[0], delay) for delay, wrong, _, _ in results if wrong[0])[-3:]
        print("Largest first-symbol counts in %s: %s" % (
            name, ", ".join("%d bits at %.3f samples" % item for item in reversed(worst)) or "none"))
    for name, bound, selected in (("wrong from the fourth symbol", 0.0, audio),
                                  ("over the bound", study.AUDIO_BOUND, audio)):
        delays = [delay for delay, wrong, _, worst in selected if any(wrong[3:]) and worst > bound]
        if delays:
            print("Smallest delay of a channel %s under audio: %.3f samples" % (name, min(delays)))
    print()
    if late:
        print("FAIL: %d channels still wrong from their fourth symbol, the nearest to 0 at %.3f samples" % (
            len(late), min(delay for delay, _ in late)))
        return False
    print("PASS: every channel within its bound from its fourth symbol on")
    return True


# LOCK TESTS AGAINST NOISE AND BASS
# A correct station of carrier 6000 and pilots of 300, acquired on two clean symbols and then received at
# a primary Es/N0 (the pilots 24 dB over a primary unit) with the secondary group 0, 1 or 2 steps under
# the primary one, a station whose primary carriers alone carry that noise, and the first symbol of a
# station under the acquisition study's audio with a tone over the pilots.
NOISE_LEVELS = [17, 19, 20, 21, 22, 23, 24, 25]
NOISE_GROUP_SHIFTS = [0x444, 0x454, 0x464]
NOISE_CHANNELS = 8
NOISE_SYMBOLS = 40
NOISE_FROM = 4
PRIMARY_NOISE_LEVELS = [15, 18, 21]
BASS_LEVELS = [0.0, 0.05, 0.1, 0.2, 0.3, 1.0]
PRIMARY_POWER = 42  # mean 64-QAM power in units


def recording_lock_test(record):
    """The model's lock test, keeping for each call whether the primary and the secondary test failed."""
    test = model.lock_test

    def lock_test(side_error, secondary_error, pilot_noise, pilot_power, group_shift):
        secondary = model.group_shift_of(model.SECONDARY, group_shift)
        record.append((max(side_error.values()) > pilot_power >> 3,
                       secondary_error > pilot_power
                       and model.far_above(secondary_error, secondary, pilot_noise, model.SECONDARY_MARGIN)))
        return test(side_error, secondary_error, pilot_noise, pilot_power, group_shift)
    return lock_test


class LockCounts:
    FIELDS = ["symbols", "pilots lost", "data lost", "primary failed", "secondary failed", "secondary alone",
              "reads at r of 2", "far above", "acquired", "primary decisions", "primary wrong",
              "acquired decisions", "acquired wrong"]

    def __init__(self):
        self.counts = dict.fromkeys(self.FIELDS, 0)

    def add(self, other):
        for field in self.FIELDS:
            self.counts[field] += other.counts[field]

    def __getitem__(self, field):
        return self.counts[field]

    def fraction(self, field, of="symbols"):
        return self.counts[field] / self.counts[of] if self.counts[of] else 0.0


def primary_noise(rng, station, decibels):
    """Complex noise of a primary Es/N0 over the primary carriers alone, as window samples."""
    sigma = math.sqrt(PRIMARY_POWER / 2 / 10 ** (decibels / 10)) * station.unit(model.PRIMARY)
    tones = np.zeros(model.N, dtype=complex)
    for k in model.PRIMARY_LOW + model.PRIMARY_HIGH:
        tones[model.bin_of(k)] = rng.normal(0, sigma) + 1j * rng.normal(0, sigma)
    carriers = np.array([b if b < 128 else b - model.N for b in range(model.N)])
    noise = np.fft.ifft(tones * station.response(carriers) * model.N)
    return np.array([np.round(noise.real), np.round(noise.imag)]).astype(np.int64)


def noise_run(job):
    """A correct station under white noise (primary_only False) or noise on its primary carriers alone."""
    decibels, seed, group_shift, primary_only = job
    rng = np.random.default_rng(seed)
    station = study.Station(rng, 0.5, analog=6000.0, group_shift=group_shift)
    station.pilot = 300.0
    sigma = math.sqrt(PRIMARY_POWER * 128 * station.unit(model.PRIMARY) ** 2 / 10 ** (decibels / 10))
    estimates = model.Estimates()
    settings = model.Settings(2, study.Z_SHIFT, 12, group_shift)
    record = []
    counts = LockCounts()
    original = model.lock_test
    model.lock_test = recording_lock_test(record)
    try:
        for n in range(NOISE_SYMBOLS):
            noisy = n >= 2
            window, bits = study.station_window(rng, station, noise=sigma if noisy and not primary_only
                                                else study.STATION_NOISE)
            if noisy and primary_only:
                window = window + primary_noise(rng, station, decibels)
            acquired = not estimates.valid
            retries = estimates.retries
            trace = {}
            model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
            if n < NOISE_FROM:
                continue
            pilots_lost, data_lost, above = trace["lost"]
            primary_failed, secondary_failed = record[-1]
            decision = trace["passes"][-1]["decision"]
            wrong = sum(complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group)
                        for k, group, _ in model.BEAT_ORDER if group == model.PRIMARY)
            read_at_limit = not acquired and retries == model.RETRIES and data_lost and not pilots_lost
            for field, value in (("symbols", 1), ("pilots lost", pilots_lost), ("data lost", data_lost),
                                 ("primary failed", primary_failed), ("secondary failed", secondary_failed),
                                 ("secondary alone", secondary_failed and not primary_failed),
                                 ("reads at r of 2", read_at_limit), ("far above", read_at_limit and above),
                                 ("acquired", acquired), ("primary decisions", 50), ("primary wrong", wrong),
                                 ("acquired decisions", 50 * acquired), ("acquired wrong", wrong * acquired)):
                counts.counts[field] += int(value)
    finally:
        model.lock_test = original
    return job, counts


def bass_run(job):
    bass, seed = job
    rng = np.random.default_rng(seed)
    station = study.Station(rng, (seed % 7) / 4)
    window, bits = study.station_window(rng, station, audio=study.AUDIO_DEPTH)
    tones = np.zeros(model.N, dtype=complex)
    tones[model.bin_of(1)] = bass * station.pilot * np.exp(1j * rng.uniform(0, 2 * math.pi))
    tones[model.bin_of(-1)] = np.conj(tones[model.bin_of(1)])
    carriers = np.array([b if b < 128 else b - model.N for b in range(model.N)])
    tone = np.fft.ifft(tones * station.response(carriers) * model.N)
    window = window + np.array([np.round(tone.real), np.round(tone.imag)]).astype(np.int64)
    settings = model.Settings(6, study.Z_SHIFT, 12, study.GROUP_SHIFT)
    beats = model.demodulate(window, np.zeros(model.N, dtype=bool), 0, model.Estimates(), settings)
    return bass, study.wrong_bits(beats, bits)[0] == 0


def noise_channel_run(seed):
    """Symbols that acquire, of 40, on a channel that carries noise of rms 50 alone."""
    rng = np.random.default_rng(seed)
    station = study.Station(rng, 0.5)
    estimates = model.Estimates()
    settings = model.Settings(2, study.Z_SHIFT, 12, study.GROUP_SHIFT)
    acquired = 0
    for _ in range(40):
        window, _ = study.station_window(rng, station, on=False, noise=50.0)
        acquired += not estimates.valid
        model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings)
    return acquired


def totals(results, select):
    total = LockCounts()
    for job, counts in results:
        if select(*job):
            total.add(counts)
    return total


def report_lock_tests(jobs):
    white = [(db, 7000 + c, shift, False) for shift in NOISE_GROUP_SHIFTS for db in NOISE_LEVELS
             for c in range(NOISE_CHANNELS)]
    primary = [(db, 7500 + c, study.GROUP_SHIFT, True) for db in PRIMARY_NOISE_LEVELS for c in range(NOISE_CHANNELS)]
    with multiprocessing.Pool(jobs) as pool:
        noise = pool.map(noise_run, white + primary)
        bass = pool.map(bass_run, [(level, 5000 + c) for level in BASS_LEVELS for c in range(40)])
        noise_only = pool.map(noise_channel_run, range(3))
    print("Lock tests of a correct station against white noise, %d channels of %d symbols per level, %d" % (
        NOISE_CHANNELS, NOISE_SYMBOLS - NOISE_FROM, 2))
    print("iterations. Secondary counts the symbols whose secondary test failed, alone those among them whose")
    print("primary test passed. Far above counts, of the symbols that read their estimates at r of 2 with")
    print("their data carriers lost, those whose errors stood far above the pilots' noise, so that the next")
    print("symbol acquired.")
    print("%-11s %8s %12s %10s %10s %7s %14s %10s %9s" % (
        "GROUP_SHIFT", "Es/N0", "pilots lost", "data lost", "secondary", "alone", "reads at r 2", "far above",
        "acquired"))
    for shift in NOISE_GROUP_SHIFTS:
        for decibels in NOISE_LEVELS:
            total = totals(noise, lambda db, seed, gs, only: gs == shift and db == decibels and not only)
            print("0x%03X %11d dB %12.3f %10.3f %10.3f %7.3f %14d %10.3f %9.3f" % (
                shift, decibels, total.fraction("pilots lost"), total.fraction("data lost"),
                total.fraction("secondary failed"), total.fraction("secondary alone"), total["reads at r of 2"],
                total.fraction("far above", "reads at r of 2"), total.fraction("acquired")))
    print()
    print("Noise on the primary carriers alone, GROUP_SHIFT 0x%03X, %d channels of %d symbols per level. Wrong" % (
        study.GROUP_SHIFT, NOISE_CHANNELS, NOISE_SYMBOLS - NOISE_FROM))
    print("is the fraction of primary decisions wrong, over every symbol and over those that acquired.")
    print("%8s %10s %9s %14s %16s" % ("Es/N0", "data lost", "acquired", "wrong", "wrong, acquired"))
    for decibels in PRIMARY_NOISE_LEVELS:
        total = totals(noise, lambda db, seed, gs, only: db == decibels and only)
        print("%5d dB %10.3f %9.3f %14.4f %16.4f" % (
            decibels, total.fraction("data lost"), total.fraction("acquired"),
            total.fraction("primary wrong", "primary decisions"),
            total.fraction("acquired wrong", "acquired decisions")))
    print()
    print("A channel of noise alone acquires on %s of 40 symbols" % ", ".join(str(n) for n in noise_only))
    print()
    print("First symbol under audio on bins 2 to 20 and a tone over the pilots, 40 stations per level")
    print("%14s %14s" % ("tone / pilot", "first right"))
    for level in BASS_LEVELS:
        right = [ok for value, ok in bass if value == level]
        print("%14.2f %8d of %d" % (level, sum(right), len(right)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="acquisition at and beyond the channel bounds")
    parser.add_argument("--symbols", type=int, default=100)
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--llr-shift", type=int, default=12)
    parser.add_argument("--near", type=int, default=2000)
    parser.add_argument("--far", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    delays_right = report_delays(args.near, args.far, args.jobs)
    print()
    report_lock_tests(args.jobs)
    print()

    histories = {(name, audio): [run_channel(shape, args.symbols, args.iterations, args.llr_shift,
                                             (AUDIO_CASE_SEEDS if audio else 1400) + c, audio)
                                 for c in range(args.channels)] for name, _, shape, audio in CASES}

    # healthy LLR size per group, from the flat channel's last symbols in silence and under audio
    healthy = {}
    healthy_noise = {}
    for audio in (False, True):
        for group in study.GROUPS:
            carriers = [(history, k) for history in histories[("flat", audio)] for k in history[0]
                        if model.carrier_group(k) == group]
            healthy[audio, group] = float(np.median([abs(llr) for history, k in carriers
                                                     for record in history[-LAST:] for llr in record[k].llrs]))
            healthy_noise[audio, group] = max(record[k].noise for history, k in carriers for record in history[-LAST:])

    print("Acquisition from rst_n, %d channels of %d symbols per case, %d iterations, no blanking, the" % (
        args.channels, args.symbols, args.iterations))
    print("generator's audio or the programme audio of the acquisition study. Locked wrong as in the acquisition")
    for audio in (False, True):
        print("study, %s: healthy |LLR| primary %.1f, secondary %.1f, tertiary %.1f, flat noise code at most "
              "%d, %d, %d." % (("under audio" if audio else "in silence",)
                               + tuple(healthy[audio, g] for g in study.GROUPS)
                               + tuple(healthy_noise[audio, g] for g in study.GROUPS)))
    print()
    print("%-8s %-8s %-6s %-10s %12s %12s %8s %10s" % ("case", "bounds", "audio", "group", "first symbol",
                                                      "last %d" % LAST, "locked", "low noise"))

    locked_cases = {}
    worst_lines = []
    for name, inside, _, audio in CASES:
        locked = {group: 0 for group in study.GROUPS}
        quiet = {group: 0 for group in study.GROUPS}
        worst = None
        for index, history in enumerate(histories[name, audio]):
            last = history[-LAST:]
            for k in last[0]:
                group = model.carrier_group(k)
                wrong = sum(record[k].wrong for record in last)
                sizes = study.wrong_bit_llrs(last, k)
                size = float(np.median(sizes)) if sizes else 0.0
                if wrong == LAST and size >= healthy[audio, group] / 2:
                    locked[group] += 1
                    quiet[group] += last[-1][k].noise <= healthy_noise[audio, group]
                rank = (wrong, size)
                if worst is None or rank > worst[0]:
                    worst = (rank, index, k, group, last[-1][k].noise)
        for group in study.GROUPS:
            print("%-8s %-8s %-6s %-10s %12.3f %12.3f %8d %10d" % (
                name, "inside" if inside else "outside", "yes" if audio else "no", group,
                study.group_fraction(histories[name, audio], group, lambda h: h[:1]),
                study.group_fraction(histories[name, audio], group, lambda h: h[-LAST:]), locked[group],
                quiet[group]))
        (wrong, size), index, k, group, noise = worst
        worst_lines.append("%-8s %-6s channel %d carrier %+d (%s): %d of %d decisions wrong, median wrong |LLR| "
                           "%.1f, noise code %d" % (name, "audio" if audio else "", index, k, group, wrong, LAST,
                                                    size, noise))
        locked_cases[name, audio] = sum(locked.values())

    print()
    print("Worst carrier in the last %d symbols" % LAST)
    for line in worst_lines:
        print(line)
    print()

    failed = ["%s%s" % (name, " under audio" if audio else "") for name, inside, _, audio in CASES
              if inside and locked_cases[name, audio]]
    if failed:
        print("FAIL: carriers locked wrong inside the channel bounds on %s" % ", ".join(failed))
        return 1
    if not locked_cases[CONTROL, False]:
        print("FAIL: no carrier locked on %s, so the test for a locked carrier is not working" % CONTROL)
        return 1
    print("PASS: no carrier locked wrong inside the channel bounds, %d locked on %s" % (
        locked_cases[CONTROL, False], CONTROL))
    return 0 if delays_right else 1


if __name__ == "__main__":
    sys.exit(main())
