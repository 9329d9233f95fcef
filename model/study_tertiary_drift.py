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


def window_row(results, first, last):
    """Station-symbols in a window with a wrong tertiary decision, with three or more, and with any other."""
    symbols = [history[n] for _, _, history in results for n in range(first, min(last, len(history)))]
    tertiary = [sum(model.carrier_group(k) == model.TERTIARY for k in wrong) for wrong, _ in symbols]
    other = [sum(model.carrier_group(k) != model.TERTIARY for k in wrong) for wrong, _ in symbols]
    return (len(symbols), np.mean([count > 0 for count in tertiary]), np.mean([count >= 3 for count in tertiary]),
            np.mean([count > 0 for count in other]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="locked clean stations over many symbols, with and without audio")
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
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
        jobs = [(seed, audio, args.symbols) for seed in range(FIRST_SEED, FIRST_SEED + args.channels)]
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
    print()
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: every decision right from the fourth symbol on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
