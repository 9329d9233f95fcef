import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import make_cases  # noqa: E402

PRIMARY_CARRIERS = model.PRIMARY_LOW + model.PRIMARY_HIGH


def primary_errors(decision, symbol):
    return sum(1 for k in PRIMARY_CARRIERS if complex(*decision[model.bin_of(k)]) != symbol.levels[k])


def trial(rng, blanked, iterations):
    channel = make_cases.ChannelModel(rng, 30.0, 0x454)
    symbol = make_cases.synth_symbol(rng, channel)
    window = np.array([[i for i, q in symbol.samples[model.PREFIX:]],
                       [q for i, q in symbol.samples[model.PREFIX:]]], dtype=np.int64)
    mask = np.zeros(model.N, dtype=bool)
    mask[rng.choice(model.N, blanked, replace=False)] = True
    settings = model.Settings(iterations, 10, 12, 0x454)

    # estimates equal to the channel, so only the leakage is left to cause errors
    errors = {}
    for include_bin0 in (True, False):
        estimates = make_cases.true_estimates(channel, window, np.zeros(model.N, dtype=bool))
        trace = {}
        model.demodulate(window, mask, blanked, estimates, settings, include_bin0, trace)
        errors["first pass"] = primary_errors(trace["passes"][0]["decision"], symbol)
        errors["with bin 0" if include_bin0 else "without bin 0"] = primary_errors(trace["passes"][-1]["decision"], symbol)
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="primary decision errors with and without bin 0 in the rebuild")
    parser.add_argument("--symbols", type=int, default=40)
    parser.add_argument("--iterations", type=int, default=3)
    args = parser.parse_args(argv)

    columns = ["first pass", "without bin 0", "with bin 0"]
    print("Primary 64-QAM decision error rate, analog carrier %.0f dB above a primary carrier," % make_cases.ANALOG_ABOVE_PRIMARY_DB)
    print("%d symbols of 50 primary carriers per row, %d iterations, estimates equal to the channel." % (args.symbols, args.iterations))
    print()
    print("%-8s %14s %14s %14s" % ("blanked", *columns))
    for blanked in range(0, 5):
        rng = np.random.default_rng(500 + blanked)
        totals = {name: 0 for name in columns}
        for _ in range(args.symbols):
            for name, count in trial(rng, blanked, args.iterations).items():
                totals[name] += count
        decisions = args.symbols * len(PRIMARY_CARRIERS)
        print("%-8d %14.4f %14.4f %14.4f" % (blanked, *(totals[name] / decisions for name in columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
