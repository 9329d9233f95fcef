import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import make_cases  # noqa: E402

GROUP_SHIFT = 0x454
Z_SHIFT = 10
GROUPS = [model.PRIMARY, model.SECONDARY, model.TERTIARY]
TURN = math.radians(100.0)
QUARTER = math.radians(90.0)
TURNED_CARRIER = 60
CASES = ["flat", "slope", "single", "quarter"]
LAST = 5

# STATIONS
# A station inside the channel bounds: a delay between the channel and the window, the groups at the
# levels that GROUP_SHIFT states and little noise.
STATION_NOISE = 1.0
AUDIO_DEPTH = 0.12
AUDIO_BINS = range(2, 21)
BASS_BINS = range(1, 21)  # the programme's bass adds bins +1 and -1, over the pilots
JUDGED_FROM = 3  # the fourth clean symbol


class Channel(make_cases.ChannelModel):
    """The generator's gain and phase with a fixed frequency response on top."""

    def __init__(self, rng, kind):
        super().__init__(rng, 30.0, GROUP_SHIFT)
        self.kind = kind

    def response(self, k):
        k = np.asarray(k)
        phase = np.full(k.shape, self.phase)
        if self.kind == "slope":
            # a delay of 1.2 samples turns carrier 60 by 100 degrees against carrier 1
            phase = phase + TURN * k / (TURNED_CARRIER - 1)
        if self.kind == "single":
            phase = phase + np.where(k == TURNED_CARRIER, TURN, 0.0)
        if self.kind == "quarter":
            phase = phase + np.where(k == TURNED_CARRIER, QUARTER, 0.0)
        return self.gain * np.exp(1j * phase)


class Station:
    """A station of the specification's channel bounds seen through a delay."""

    def __init__(self, rng, delay, analog=None, group_shift=GROUP_SHIFT):
        self.analog = analog if analog is not None else rng.uniform(3000, 9000)
        self.pilot = self.analog * rng.uniform(0.035, 0.07)
        self.delay = delay
        self.phase = rng.uniform(0, 2 * math.pi)
        self.group_shift = group_shift

    def unit(self, group):
        if group == model.REFERENCE:
            return self.pilot
        return self.pilot / 2 ** model.group_shift_of(group, self.group_shift)

    def response(self, k):
        return np.exp(1j * (self.phase - 2 * math.pi * np.asarray(k) * self.delay / model.N))


def station_window(rng, station, level=1.0, audio=0.0, on=True, noise=STATION_NOISE, bass=False):
    """One symbol's window of the station (or of noise alone) and the bits it carries."""
    tones = np.zeros(model.N, dtype=complex)
    bits = {}
    for k, group, paired in model.BEAT_ORDER:
        bits[k], d = make_cases.random_symbol(rng, group)
        tones[model.bin_of(k)] = d * station.unit(group)
        if paired:
            tones[model.bin_of(-k)] = -np.conj(d) * station.unit(group)
    tones[model.bin_of(1)] = station.pilot
    tones[model.bin_of(-1)] = -station.pilot
    tones[0] = station.analog
    for k in (BASS_BINS if bass else AUDIO_BINS) if audio else ():
        tone = audio / k * station.analog * np.exp(1j * rng.uniform(0, 2 * math.pi))
        tones[model.bin_of(k)] += tone
        tones[model.bin_of(-k)] += np.conj(tone)
    carriers = np.array([b if b < 128 else b - model.N for b in range(model.N)])
    tones = tones * station.response(carriers) * level * on
    samples = np.fft.ifft(tones * model.N) + rng.normal(0, noise, model.N) + 1j * rng.normal(0, noise, model.N)
    window = np.array([np.round(samples.real), np.round(samples.imag)]).astype(np.int64)
    assert np.max(np.abs(window)) < 32767, "station would clip"
    return window, bits


def sent_level(bits, group):
    """The constellation point that a carrier's bits were sent on."""
    per_axis = model.LLRS_PER_AXIS[group]
    return complex(make_cases.axis_level(bits[:per_axis], group), make_cases.axis_level(bits[per_axis:], group))


def wrong_bits(beats, bits):
    """LLR bits whose sign disagrees with the data sent, and the non-zero LLR bits."""
    wrong = 0
    counted = 0
    for k, data in beats:
        for llr, bit in zip(signed_llrs(data, len(bits[k])), bits[k]):
            if llr != 0:
                counted += 1
                wrong += (llr < 0) != (bit == 1)
    return wrong, counted


def run_station(seed, delay, symbols, iterations, levels=None, off=0, off_noise=50.0, impulse=False,
                audio=0.0, analog=None, audio_from=0, bass=False, llr_sizes=None):
    """One channel from rst_n; returns (wrong, counted, acquired) per symbol.

    The audio starts at symbol audio_from. A list given as llr_sizes receives each symbol's mean |LLR| over
    the tertiary pairs under audio.
    """
    rng = np.random.default_rng(seed)
    station = Station(rng, delay, analog)
    estimates = model.Estimates()
    settings = model.Settings(iterations, Z_SHIFT, 12, GROUP_SHIFT)
    history = []
    for n in range(symbols):
        if n < off:
            window, bits = station_window(rng, station, on=False, noise=off_noise)
        else:
            window, bits = station_window(rng, station, 1.0 if levels is None else levels[n],
                                          audio if n >= audio_from else 0.0, bass=bass)
        mask = np.zeros(model.N, dtype=bool)
        blanked = 0
        if impulse and n == 0:
            position = int(rng.integers(0, model.N))
            window[:, position] = (32000, -32000)
            mask[position] = True
            blanked = 1
        acquired = not estimates.valid
        beats = model.demodulate(window, mask, blanked, estimates, settings)
        history.append(wrong_bits(beats, bits) + (acquired,))
        if llr_sizes is not None:
            llr_sizes.append(float(np.mean([abs(llr) for k, data in beats if k in AUDIO_BINS
                                            for llr in signed_llrs(data, 2)])))
    return history


def worst_after(history, event):
    """Largest fraction of wrong LLR bits from the fourth clean symbol after the event."""
    return max(wrong / max(counted, 1) for wrong, counted, _ in history[event + JUDGED_FROM:])


class Carrier:
    def __init__(self, wrong, bits, llrs, noise):
        self.wrong = wrong
        self.bits = bits
        self.llrs = llrs
        self.noise = noise


def signed_llrs(data, count):
    values = []
    for slot in range(count):
        value = (data >> (6 * slot)) & 0x3F
        values.append(value - 64 if value & 0x20 else value)
    return values


def run_channel(kind, symbols, iterations, llr_shift, seed):
    """One channel from rst_n on; returns, per symbol, a Carrier for every beat."""
    rng = np.random.default_rng(seed)
    channel = Channel(rng, kind)
    estimates = model.Estimates()
    settings = model.Settings(iterations, Z_SHIFT, llr_shift, GROUP_SHIFT)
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
            record[k] = Carrier(wrong, bits, signed_llrs(data, len(bits)), noise)
        history.append(record)
    return history


def wrong_bit_llrs(records, k):
    """Magnitudes of the LLRs whose sign contradicts the bit sent (zero counts as wrong)."""
    return [abs(llr) for record in records for bit, llr in zip(record[k].bits, record[k].llrs)
            if llr == 0 or (llr < 0) != (bit == 1)]


def group_fraction(histories, group, symbols):
    decisions = [record[k].wrong for history in histories for record in symbols(history)
                 for k in record if model.carrier_group(k) == group]
    return sum(decisions) / len(decisions)


# ACQUISITION AGAIN
# Each run: (label, event, bound, keyword arguments of run_station). The event is the first clean
# symbol at the station's final state, and from the fourth clean symbol on no symbol may have more
# than the bound's fraction of its LLR bits wrong. Under audio the bound leaves room for a stray
# tertiary decision, which is not a lost acquisition; the clean stations study counts those.
AUDIO_BOUND = 0.01
AUDIO_SEEDS = 1000  # added to a silent run's seed for its run under audio


def level_steps(db, symbols):
    """Three symbols at the first level, then the change over the given symbols, then eight more."""
    change = [10 ** (db * n / symbols / 20) for n in range(1, symbols + 1)]
    return [1.0] * 3 + change + [change[-1]] * 8, 3 + symbols - 1


def recovery_runs():
    runs = []
    for index, delay in enumerate([0.3, 0.6, 0.9, 1.2, 1.5, 1.8] * 2):
        runs.append(("A", "impulse in the first symbol", 1, 0.0,
                     dict(seed=2100 + index, delay=delay, symbols=8, iterations=6, impulse=True)))
    for index, (noise, off) in enumerate([(20, 2), (53, 2), (100, 2), (20, 5), (53, 5), (100, 5)]):
        runs.append(("B", "on after %d symbols of noise %d" % (off, noise), off, 0.0,
                     dict(seed=2200 + index, delay=0.25 * index, symbols=off + 7, iterations=6, off=off,
                          off_noise=float(noise))))
    for index in range(8):
        runs.append(("C", "analog audio on", 0, AUDIO_BOUND,
                     dict(seed=2300 + index, delay=index / 7, symbols=8, iterations=6, audio=AUDIO_DEPTH)))
    for index in range(4):
        runs.append(("C", "audio with bass after 3 symbols", 0, 0.0,
                     dict(seed=2350 + index, delay=index / 3, symbols=10, iterations=6, audio=AUDIO_DEPTH,
                          audio_from=3, bass=True)))
    for index, (db, symbols) in enumerate([(12, 1), (12, 8), (12, 24), (12, 30), (12, 100),
                                           (-6, 1), (-6, 8), (-6, 10), (-6, 30), (-6, 100)]):
        levels, event = level_steps(db, symbols)
        analog = 3000 + 250 * index if db > 0 else None
        runs.append(("E", "%+d dB over %d symbols" % (db, symbols), event, 0.0,
                     dict(seed=2400 + index, delay=0.2 * (index % 8), symbols=len(levels), iterations=2,
                          levels=levels, analog=analog)))
    runs += [(label, name + " under audio", event, AUDIO_BOUND,
              dict(arguments, seed=arguments["seed"] + AUDIO_SEEDS, audio=AUDIO_DEPTH))
             for label, name, event, bound, arguments in runs if label in "ABE"]
    return runs


def recovery_run(run):
    return run_station(**run[4])


def right_from(history, event):
    """Clean symbols after the event until every later symbol is right."""
    wrong = [n for n, (count, _, _) in enumerate(history) if count and n >= event]
    return wrong[-1] + 1 - event if wrong else 0


def report_recovery(jobs):
    runs = recovery_runs()
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(recovery_run, runs)
    print("Acquisition again, %d channels: a station inside the channel bounds, GROUP_SHIFT 0x%03X, noise %.0f LSB" % (
        len(runs), GROUP_SHIFT, STATION_NOISE))
    print("rms per component. Wrong counts LLR bits whose sign disagrees with the data sent over the non-zero")
    print("ones, in the first symbol and in the event's (the first clean symbol after the impulse, the first")
    print("of the station, the first at the final level). Right counts the clean symbols from the event until")
    print("every later one is right, late is the worst fraction wrong from the fourth clean symbol on, which")
    print("must be 0 (0.01 with audio), and acquired counts the symbols that acquired the estimates.")
    print()
    print("%-4s %-44s %5s %7s %11s %11s %6s %6s %8s" % (
        "case", "run", "delay", "symbols", "symbol 0", "event", "right", "late", "acquired"))
    failed = []
    stray = 0
    for (label, name, event, bound, arguments), history in zip(runs, results):
        late = worst_after(history, event)
        print("%-4s %-44s %5.2f %7d %4d of %3d %4d of %3d %6d %6.3f %8d" % (
            label, name, arguments["delay"], len(history), history[0][0], history[0][1], history[event][0],
            history[event][1], right_from(history, event), late, sum(acquired for _, _, acquired in history)))
        if late > bound:
            failed.append("%s (%s, delay %.2f)" % (label, name, arguments["delay"]))
        elif late:
            stray += 1
    print()
    if failed:
        print("FAIL: symbols still wrong from the fourth clean one in %s" % ", ".join(failed))
        return False
    print("PASS: every channel within its bound from the fourth clean symbol on, %d under audio with wrong bits" % stray)
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description="acquisition on flat and turned channels, and again after events")
    parser.add_argument("--symbols", type=int, default=20)
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--llr-shift", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    recovered = report_recovery(args.jobs)
    print()

    histories = {kind: [run_channel(kind, args.symbols, args.iterations, args.llr_shift, 1400 + c)
                        for c in range(args.channels)] for kind in CASES}

    # healthy LLR size per group, from the flat channel's last symbols
    healthy = {}
    healthy_noise = {}
    for group in GROUPS:
        carriers = [(history, k) for history in histories["flat"] for k in history[0]
                    if model.carrier_group(k) == group]
        healthy[group] = float(np.median([abs(llr) for history, k in carriers for record in history[-LAST:]
                                          for llr in record[k].llrs]))
        healthy_noise[group] = max(record[k].noise for history, k in carriers for record in history[-LAST:])

    print("Acquisition from rst_n, %d channels of %d symbols per case, %d iterations, no blanking," % (
        args.channels, args.symbols, args.iterations))
    print("GROUP_SHIFT 0x%03X, Z_SHIFT %d, LLR_SHIFT %d. A carrier is locked wrong when every decision of" % (
        GROUP_SHIFT, Z_SHIFT, args.llr_shift))
    print("the last %d symbols is wrong and the median size of its wrong LLRs is at least half the median" % LAST)
    print("LLR size of its group on the flat channel (primary %.1f, secondary %.1f, tertiary %.1f). Low noise" % tuple(
        healthy[g] for g in GROUPS))
    print("counts the locked carriers whose noise code is no higher than any of the group's on the flat channel")
    print("(primary %d, secondary %d, tertiary %d)." % tuple(healthy_noise[g] for g in GROUPS))
    print()
    print("%-7s %-10s %12s %12s %8s %10s" % ("case", "group", "first symbol", "last %d" % LAST, "locked", "low noise"))

    failed = []
    worst_lines = []
    for kind in CASES:
        locked = {group: 0 for group in GROUPS}
        quiet = {group: 0 for group in GROUPS}
        worst = None
        for index, history in enumerate(histories[kind]):
            last = history[-LAST:]
            for k in last[0]:
                group = model.carrier_group(k)
                wrong = sum(record[k].wrong for record in last)
                sizes = wrong_bit_llrs(last, k)
                size = float(np.median(sizes)) if sizes else 0.0
                if wrong == LAST and size >= healthy[group] / 2:
                    locked[group] += 1
                    quiet[group] += last[-1][k].noise <= healthy_noise[group]
                rank = (wrong, size)
                if worst is None or rank > worst[0]:
                    worst = (rank, index, k, group, len(sizes), sum(len(record[k].llrs) for record in last),
                             last[-1][k].noise)
        for group in GROUPS:
            print("%-7s %-10s %12.3f %12.3f %8d %10d" % (
                kind, group, group_fraction(histories[kind], group, lambda h: h[:1]),
                group_fraction(histories[kind], group, lambda h: h[-LAST:]), locked[group], quiet[group]))
        (wrong, size), index, k, group, wrong_bits, bits, noise = worst
        verdict = "locked wrong" if wrong == LAST and size >= healthy[group] / 2 else "not locked wrong"
        worst_lines.append("%-7s channel %d carrier %+d (%s): %d of %d decisions wrong, %d of %d bits, "
                           "median wrong |LLR| %.1f, noise code %d (flat at most %d): %s" % (
                               kind, index, k, group, wrong, LAST, wrong_bits, bits, size, noise,
                               healthy_noise[group], verdict))
        if sum(locked.values()):
            failed.append(kind)

    print()
    print("Worst carrier in the last %d symbols" % LAST)
    for line in worst_lines:
        print(line)
    print()
    if failed:
        print("FAIL: carriers locked wrong with confident LLRs on %s" % ", ".join(failed))
    else:
        print("PASS: no carrier locked wrong")
    return 0 if recovered and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
