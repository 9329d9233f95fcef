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


# CASES
# Inside cases stand at the specification's channel bounds and must lock no carrier.
# Outside cases are reported, and quarter must lock, so the test for a locked carrier is seen to work.
CASES = [
    ("flat", True, lambda k: np.ones(np.shape(k), dtype=complex)),
    ("slope", True, phase_slope(2.5)),
    ("lone", True, lone_turn(TURNED_CARRIER, 10.0)),
    ("echo", True, two_paths(1.8, 0.45, TURNED_CARRIER)),
    ("single", False, lone_turn(TURNED_CARRIER, 100.0)),
    ("quarter", False, lone_turn(TURNED_CARRIER, 90.0)),
    ("pair", False, lone_turn(TURNED_PAIR, 90.0)),
    ("notch", False, two_paths(256 / 120, 0.95, TURNED_CARRIER)),
]
CONTROL = "quarter"


class Channel(make_cases.ChannelModel):
    """The generator's gain and phase with a fixed frequency response on top."""

    def __init__(self, rng, shape):
        super().__init__(rng, 30.0, study.GROUP_SHIFT)
        self.shape = shape

    def response(self, k):
        k = np.asarray(k)
        return self.gain * np.exp(1j * self.phase) * self.shape(k)


def run_channel(shape, symbols, iterations, llr_shift, seed):
    rng = np.random.default_rng(seed)
    channel = Channel(rng, shape)
    estimates = model.Estimates()
    settings = model.Settings(iterations, study.Z_SHIFT, llr_shift, study.GROUP_SHIFT)
    mask = np.zeros(model.N, dtype=bool)
    history = []
    for _ in range(symbols):
        symbol = make_cases.synth_symbol(rng, channel)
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
DELAY_SYMBOLS = 6
GOLDEN = 0.6180339887


def delay_of(index, near):
    low, high = NEAR_BOUND if near else (0.0, NEAR_BOUND[0])
    return low + (high - low) * ((index * GOLDEN) % 1)


def delay_run(job):
    index, near = job
    delay = delay_of(index, near)
    history = study.run_station(20000 + index + (0 if near else 100000), delay, DELAY_SYMBOLS, 2)
    return delay, [wrong for wrong, _, _ in history], sum(acquired for _, _, acquired in history)


def report_delays(near, far, jobs):
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(delay_run, [(index, True) for index in range(near)]
                           + [(index, False) for index in range(far)])
    print("Clean first symbols of %d stations at delays of %.2f to %.2f samples and %d at 0 to %.2f, %d symbols" % (
        near, NEAR_BOUND[0], NEAR_BOUND[1], far, NEAR_BOUND[0], DELAY_SYMBOLS))
    print("each, 2 iterations, noise %.0f LSB rms. Wrong symbols have an LLR bit whose sign disagrees with the" % (
        study.STATION_NOISE))
    print("data sent.")
    print()
    print("%-12s %9s %10s %10s %10s %10s %12s" % ("delays", "channels", "symbol 0", "symbol 1", "symbol 2",
                                                  "from 3", "acquired"))
    late = []
    for name, selected in (("near bound", results[:near]), ("below", results[near:])):
        counts = [sum(1 for _, wrong, _ in selected if wrong[n]) for n in range(3)]
        stuck = [(delay, wrong) for delay, wrong, _ in selected if any(wrong[3:])]
        late += stuck
        print("%-12s %9d %10d %10d %10d %10d %12d" % (name, len(selected), *counts, len(stuck),
                                                        sum(acquired for _, _, acquired in selected)))
    worst = sorted((wrong[0], delay) for delay, wrong, _ in results if wrong[0])[-3:]
    print()
    print("Largest first-symbol counts: %s" % ", ".join("%d bits at %.3f samples" % item for item in reversed(worst)))
    print()
    if late:
        print("FAIL: %d channels still wrong from their fourth symbol, first at %.3f samples" % (len(late), late[0][0]))
        return False
    print("PASS: every channel right from its fourth symbol on")
    return True


# LOCK TESTS AGAINST NOISE AND BASS
# A correct station of carrier 6000 and pilots of 300, acquired on two clean symbols and then received at
# a primary Es/N0 (the pilots 24 dB over a primary unit), and the first symbol of a station under the
# acquisition study's audio with a tone over the pilots.
NOISE_LEVELS = [17, 19, 20, 21, 22, 23, 25]
BASS_LEVELS = [0.0, 0.05, 0.1, 0.2, 0.3, 1.0]


def noise_run(job):
    decibels, seed = job
    rng = np.random.default_rng(seed)
    station = study.Station(rng, 0.5, analog=6000.0)
    station.pilot = 300.0
    sigma = math.sqrt(42 * 128 * station.unit(model.PRIMARY) ** 2 / 10 ** (decibels / 10))
    estimates = model.Estimates()
    settings = model.Settings(2, study.Z_SHIFT, 12, study.GROUP_SHIFT)
    counts = [0, 0, 0, 0]  # symbols, pilots lost, data lost, acquired
    for n in range(40):
        window, _ = study.station_window(rng, station, noise=study.STATION_NOISE if n < 2 else sigma)
        acquired = not estimates.valid
        trace = {}
        model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
        if n >= 4:
            counts = [counts[0] + 1, counts[1] + trace["lost"][0], counts[2] + trace["lost"][1],
                      counts[3] + acquired]
    return decibels, counts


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


def report_lock_tests(jobs):
    with multiprocessing.Pool(jobs) as pool:
        noise = pool.map(noise_run, [(db, 7000 + c) for db in NOISE_LEVELS for c in range(3)])
        bass = pool.map(bass_run, [(level, 5000 + c) for level in BASS_LEVELS for c in range(40)])
        noise_only = pool.map(noise_channel_run, range(3))
    print("Lock tests of a correct station against noise, 3 channels of 36 symbols per level, 2 iterations")
    print("%8s %12s %10s %9s" % ("Es/N0", "pilots lost", "data lost", "acquired"))
    for decibels in NOISE_LEVELS:
        totals = np.sum([counts for level, counts in noise if level == decibels], axis=0)
        print("%5d dB %12.2f %10.2f %9.2f" % (decibels, totals[1] / totals[0], totals[2] / totals[0],
                                             totals[3] / totals[0]))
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

    histories = {name: [run_channel(shape, args.symbols, args.iterations, args.llr_shift, 1400 + c)
                        for c in range(args.channels)] for name, _, shape in CASES}

    # healthy LLR size per group, from the flat channel's last symbols
    healthy = {}
    healthy_noise = {}
    for group in study.GROUPS:
        carriers = [(history, k) for history in histories["flat"] for k in history[0]
                    if model.carrier_group(k) == group]
        healthy[group] = float(np.median([abs(llr) for history, k in carriers for record in history[-LAST:]
                                          for llr in record[k].llrs]))
        healthy_noise[group] = max(record[k].noise for history, k in carriers for record in history[-LAST:])

    print("Acquisition from rst_n, %d channels of %d symbols per case, %d iterations, no blanking." % (
        args.channels, args.symbols, args.iterations))
    print("Locked wrong as in the acquisition study (healthy |LLR| primary %.1f, secondary %.1f, tertiary %.1f," % tuple(
        healthy[g] for g in study.GROUPS))
    print("flat noise code at most %d, %d, %d)." % tuple(healthy_noise[g] for g in study.GROUPS))
    print()
    print("%-8s %-8s %-10s %12s %12s %8s %10s" % ("case", "bounds", "group", "first symbol", "last %d" % LAST,
                                                 "locked", "low noise"))

    locked_cases = {}
    worst_lines = []
    for name, inside, _ in CASES:
        locked = {group: 0 for group in study.GROUPS}
        quiet = {group: 0 for group in study.GROUPS}
        worst = None
        for index, history in enumerate(histories[name]):
            last = history[-LAST:]
            for k in last[0]:
                group = model.carrier_group(k)
                wrong = sum(record[k].wrong for record in last)
                sizes = study.wrong_bit_llrs(last, k)
                size = float(np.median(sizes)) if sizes else 0.0
                if wrong == LAST and size >= healthy[group] / 2:
                    locked[group] += 1
                    quiet[group] += last[-1][k].noise <= healthy_noise[group]
                rank = (wrong, size)
                if worst is None or rank > worst[0]:
                    worst = (rank, index, k, group, last[-1][k].noise)
        for group in study.GROUPS:
            print("%-8s %-8s %-10s %12.3f %12.3f %8d %10d" % (
                name, "inside" if inside else "outside", group,
                study.group_fraction(histories[name], group, lambda h: h[:1]),
                study.group_fraction(histories[name], group, lambda h: h[-LAST:]), locked[group], quiet[group]))
        (wrong, size), index, k, group, noise = worst
        worst_lines.append("%-8s channel %d carrier %+d (%s): %d of %d decisions wrong, median wrong |LLR| %.1f, "
                           "noise code %d" % (name, index, k, group, wrong, LAST, size, noise))
        locked_cases[name] = sum(locked.values())

    print()
    print("Worst carrier in the last %d symbols" % LAST)
    for line in worst_lines:
        print(line)
    print()

    failed = [name for name, inside, _ in CASES if inside and locked_cases[name]]
    if failed:
        print("FAIL: carriers locked wrong inside the channel bounds on %s" % ", ".join(failed))
        return 1
    if not locked_cases[CONTROL]:
        print("FAIL: no carrier locked on %s, so the test for a locked carrier is not working" % CONTROL)
        return 1
    print("PASS: no carrier locked wrong inside the channel bounds, %d locked on %s" % (
        locked_cases[CONTROL], CONTROL))
    return 0 if delays_right else 1


if __name__ == "__main__":
    sys.exit(main())
