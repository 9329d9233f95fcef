import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import study_acquisition as study  # noqa: E402
import study_clean_stations as clean  # noqa: E402

CHANNELS = 100
FIRST_SEED = 7000
SYMBOLS = 80
WINDOWS = [(0, 10), (10, 40), (40, 80)]
TURNING_CHANNELS = 40
TURNS = [0.1, 0.25, 0.4, 0.5, 0.6, 0.75, 1.0]  # degrees a symbol, the same on every bin
JUDGED_TURN = 0.6  # the fastest turn that must leave every decision right


def window_row(results, first, last):
    """Station-symbols in a window with a wrong tertiary decision, with three or more, and with any other."""
    symbols = [history[n] for _, _, history in results for n in range(first, min(last, len(history)))]
    tertiary = [sum(model.carrier_group(k) == model.TERTIARY for k in wrong) for wrong, _ in symbols]
    other = [sum(model.carrier_group(k) != model.TERTIARY for k in wrong) for wrong, _ in symbols]
    return (len(symbols), np.mean([count > 0 for count in tertiary]), np.mean([count >= 3 for count in tertiary]),
            np.mean([count > 0 for count in other]))


def turning_row(results):
    """From the fourth symbol on: station-symbols, those with a wrong tertiary decision and with any other
    wrong decision, and acquisitions after the first symbol."""
    symbols = [history[n] for _, _, history in results for n in range(clean.JUDGED_FROM, len(history))]
    tertiary = sum(any(model.carrier_group(k) == model.TERTIARY for k in wrong) for wrong, _ in symbols)
    other = sum(any(model.carrier_group(k) != model.TERTIARY for k in wrong) for wrong, _ in symbols)
    acquisitions = sum(acquired for _, _, history in results for _, acquired in history[1:])
    return len(symbols), tertiary, other, acquisitions


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="locked clean stations over many symbols, with and without audio, and with their phase turning")
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    parser.add_argument("--turning-channels", type=int, default=TURNING_CHANNELS)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    print("Clean stations drawn as in the clean-stations study, %d channels of %d symbols each, under its" % (
        args.channels, args.symbols))
    print("quiet programme audio (%.2f/k of the analog carrier on bins 2 to 20) and in silence. Each row gives" % (
        study.AUDIO_DEPTH))
    print("the station-symbols of a window with a tertiary decision wrong, with three or more, and with a")
    print("primary or secondary decision wrong. Every decision must be right from the fourth symbol on.")
    print()
    print("%-8s %-9s %8s %10s %12s %10s" % ("audio", "symbols", "count", "tertiary", "3 or more", "others"))
    failed = []
    for audio in (study.AUDIO_DEPTH, 0.0):
        jobs = [(seed, audio, args.symbols, 0.0) for seed in range(FIRST_SEED, FIRST_SEED + args.channels)]
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(clean.run_station, jobs)
        for first, last in WINDOWS:
            if first >= args.symbols:
                continue
            count, tertiary, several, other = window_row(results, first, last)
            print("%-8.2f %3d to %-3d %8d %9.1f%% %11.1f%% %9.2f%%" % (
                audio, first + 1, min(last, args.symbols), count, 100 * tertiary, 100 * several, 100 * other))
        late = sum(clean.wrong_from(history, clean.JUDGED_FROM) for _, _, history in results)
        if late:
            failed.append("%d wrong decisions from the fourth symbol with audio %.2f" % (late, audio))

    # TURNING CHANNELS
    print()
    print("The first %d of these stations again, with the channel's phase turning by the same angle on every" % (
        args.turning_channels))
    print("bin each symbol. Each row counts, from the fourth symbol on, the station-symbols with a tertiary")
    print("decision wrong and with a primary or secondary decision wrong, and the acquisitions after the first")
    print("symbol. Every decision must be right from the fourth symbol on at every turn up to %.2f degree a" % (
        JUDGED_TURN))
    print("symbol. Faster turns are reported and not judged.")
    print()
    print("%-8s %-10s %8s %10s %8s %13s" % ("audio", "degrees", "count", "tertiary", "others", "acquisitions"))
    runs = [(audio, degrees) for audio in (study.AUDIO_DEPTH, 0.0) for degrees in TURNS]
    seeds = range(FIRST_SEED, FIRST_SEED + args.turning_channels)
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(clean.run_station, [(seed, audio, args.symbols, degrees)
                                               for audio, degrees in runs for seed in seeds])
    fast = []
    for index, (audio, degrees) in enumerate(runs):
        run_results = results[index * len(seeds):(index + 1) * len(seeds)]
        count, tertiary, other, acquisitions = turning_row(run_results)
        print("%-8.2f %-10.2f %8d %10d %8d %13d" % (audio, degrees, count, tertiary, other, acquisitions))
        late = sum(clean.wrong_from(history, clean.JUDGED_FROM) for _, _, history in run_results)
        if degrees <= JUDGED_TURN and late:
            failed.append("%d wrong decisions from the fourth symbol at %.2f degree a symbol with audio %.2f" % (
                late, degrees, audio))
        if degrees > JUDGED_TURN:
            fast.append((audio, degrees, count, tertiary, other, acquisitions))
    print()
    for audio, degrees, count, tertiary, other, acquisitions in fast:
        interval = "%.1f" % (count / acquisitions) if acquisitions else "-"
        print("At %.2f degree a symbol with audio %.2f, %d of %d station-symbols acquire again (one every %s" % (
            degrees, audio, acquisitions, count, interval))
        print("symbols of a station), %d have a tertiary decision wrong and %d a primary or secondary one." % (
            tertiary, other))

    print()
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: every decision right from the fourth symbol on, without a turn and at every turn up to %.2f "
          "degree a symbol" % JUDGED_TURN)
    return 0


if __name__ == "__main__":
    sys.exit(main())
