import argparse
import math
import multiprocessing
import os
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import study_acquisition as study  # noqa: E402

CHANNELS = 800
FIRST_SEED = 1000
SYMBOLS = 12
Z_SHIFT = 8
LLR_SHIFT = 12
JUDGED_FROM = 3  # the fourth symbol
LATE_FROM = 8  # symbols 9 to 12


# STATIONS
# A clean station anywhere inside the channel bounds, with its programme on: the analog carrier, the
# pilots, the three group levels, the delay, the phase and the front end's noise are drawn per channel.
class Station:
    def __init__(self, rng):
        self.analog = rng.uniform(3000, 9000)
        self.pilot = self.analog * rng.uniform(0.035, 0.07)
        primary = int(rng.integers(2, 5))
        secondary = int(rng.integers(3, 6))
        tertiary = int(rng.integers(3, 5))
        self.group_shift = primary | secondary << 4 | tertiary << 8
        self.delay = rng.uniform(-1, 1)
        self.phase = rng.uniform(0, 2 * math.pi)
        self.noise = rng.uniform(0.3, 1.5)

    def unit(self, group):
        if group == model.REFERENCE:
            return self.pilot
        return self.pilot / 2 ** model.group_shift_of(group, self.group_shift)

    def response(self, k):
        return np.exp(1j * (self.phase - 2 * math.pi * np.asarray(k) * self.delay / model.N))


def iterations_of(seed):
    return 2 if seed % 2 == 0 else 6


def run_station(job):
    """One channel from rst_n whose phase turns by degrees a symbol on every bin; returns its station and, per
    symbol, the wrong carriers and whether it acquired."""
    seed, audio, symbols, degrees = job
    rng = np.random.default_rng(seed)
    station = Station(rng)
    estimates = model.Estimates()
    settings = model.Settings(iterations_of(seed), Z_SHIFT, LLR_SHIFT, station.group_shift)
    start = station.phase
    history = []
    for n in range(symbols):
        station.phase = start + math.radians(degrees * n)
        window, bits = study.station_window(rng, station, audio=audio, noise=station.noise)
        acquired = not estimates.valid
        trace = {}
        model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
        decision = trace["passes"][-1]["decision"]
        wrong = [k for k, group, _ in model.BEAT_ORDER
                 if complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group)]
        history.append((wrong, acquired))
    return seed, station, history


# REPORT
def wrong_from(history, first):
    return sum(len(wrong) for wrong, _ in history[first:])


def data_wrong_from(history, first):
    """Wrong primary and secondary decisions, which a lost acquisition gives and a stray pair does not."""
    return sum(model.carrier_group(k) != model.TERTIARY for wrong, _ in history[first:] for k in wrong)


def right_from(history):
    """The symbol, counted from 1, from which every decision is right, or None if the last is wrong."""
    wrong = [n for n, (carriers, _) in enumerate(history) if carriers]
    if not wrong:
        return 1
    return wrong[-1] + 2 if wrong[-1] + 1 < len(history) else None


def symbol_marks(history):
    return " ".join("%d%s" % (len(wrong), "a" if acquired else "") for wrong, acquired in history)


def main(argv=None):
    parser = argparse.ArgumentParser(description="clean stations with quiet programme audio, from rst_n")
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--first-seed", type=int, default=FIRST_SEED)
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    parser.add_argument("--audio", type=float, default=study.AUDIO_DEPTH)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    jobs = [(seed, args.audio, args.symbols, 0.0) for seed in range(args.first_seed, args.first_seed + args.channels)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_station, jobs)

    print("Clean stations, %d channels from rst_n, one at a time, %d symbols each: analog carrier 3,000 to" % (
        args.channels, args.symbols))
    print("9,000, pilots at 3.5 to 7% of it, GROUP_SHIFT fields primary 2 to 4, secondary 3 to 5, tertiary 3 to 4,")
    print("delay -1 to 1 sample, noise 0.3 to 1.5 LSB rms per component, audio of %.2f/k of the analog carrier" % (
        args.audio))
    print("on bins 2 to 20 with random phases, no blanking. ITERATIONS 2 on even seeds and 6 on odd ones,")
    print("Z_SHIFT %d, LLR_SHIFT %d. A decision is wrong when a carrier's (or pair's) final decision is not the" % (
        Z_SHIFT, LLR_SHIFT))
    print("point sent, 100 decisions a symbol. Every channel must be right from its fourth symbol on.")
    print()

    print("%-30s %9s %10s %22s" % ("", "channels", "decisions", "primary or secondary"))
    for name, selected in (("right on the first symbol", [r for r in results if not r[2][0][0]]),
                           ("wrong on the first symbol", [r for r in results if r[2][0][0]])):
        print("%-30s %9d %10d %22d" % (name, len(selected), sum(len(h[0][0]) for _, _, h in selected),
                                       sum(1 for _, _, h in selected if data_wrong_from(h[:1], 0))))
    for name, first in (("wrong from the fourth symbol", JUDGED_FROM), ("wrong in symbols 9 to 12", LATE_FROM)):
        selected = [history for _, _, history in results if wrong_from(history, first)]
        print("%-30s %9d %10d %22d" % (name, len(selected), sum(wrong_from(h, first) for h in selected),
                                       sum(1 for h in selected if data_wrong_from(h, first))))
    print("The last column counts the channels with a wrong primary or secondary decision among them.")
    print()

    acquisitions = Counter(sum(acquired for _, acquired in history) for _, _, history in results)
    print("Acquisitions per channel: %s" % ", ".join(
        "%d on %d" % (count, channels) for count, channels in sorted(acquisitions.items())))
    acquired_wrong = [history for _, _, history in results if data_wrong_from(history[:1], 0)]
    recovered = Counter(right_from(history) for history in acquired_wrong)
    print("Of the %d with a wrong primary or secondary decision on the first symbol, right from symbol %s" % (
        len(acquired_wrong), ", ".join("%d on %d" % (symbol, recovered[symbol])
                                       for symbol in sorted(symbol for symbol in recovered if symbol)) or "none"))
    print("and %d wrong in symbol %d, %d of them on a primary or secondary carrier" % (
        recovered[None], args.symbols, sum(1 for history in acquired_wrong if data_wrong_from(history, -1))))

    carriers = Counter(k for _, _, history in results for wrong, _ in history[JUDGED_FROM:] for k in wrong)
    for group in (model.PRIMARY, model.SECONDARY, model.TERTIARY):
        selected = sorted((k, count) for k, count in carriers.items() if model.carrier_group(k) == group)
        if selected:
            print("Wrong %s decisions from the fourth symbol: %d, on carriers %s" % (
                group, sum(count for _, count in selected),
                ", ".join("%+d (%d)" % item for item in selected) if len(selected) <= 12
                else "%+d to %+d" % (selected[0][0], selected[-1][0])))
    print()

    judged = [result for result in results if wrong_from(result[2], JUDGED_FROM)]
    if judged:
        print("Channels wrong from the fourth symbol (wrong decisions per symbol, a where it acquired)")
        for seed, station, history in judged:
            print("seed %d analog %.0f pilot %.0f GROUP_SHIFT 0x%03X delay %+.2f noise %.2f iterations %d: %s" % (
                seed, station.analog, station.pilot, station.group_shift, station.delay, station.noise,
                iterations_of(seed), symbol_marks(history)))
        print()
        print("FAIL: %d channels of %d not demodulated right from their fourth symbol on, %d with a wrong "
              "primary or secondary decision" % (len(judged), len(results),
                                                  sum(1 for _, _, h in judged if data_wrong_from(h, JUDGED_FROM))))
        return 1
    print("PASS: every channel demodulated right from its fourth symbol on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
