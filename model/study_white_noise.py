"""Stations limited by white noise: how often they acquire, and how many decisions they get wrong.

An acquisition from a symbol with noise seeds the primary carriers next to the gap off the channel, and the
seeds settle over the next symbols while the decisions are right. The primary carrier test must not take
that for a carrier held a grid position off, so such stations must acquire no more often than the
specification states for stations limited by white noise (at most 8.0% of their symbols). Each row runs the
same stations with the carrier test and without it, which are release 1.7's rules.
"""
import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import study_acquisition as study  # noqa: E402

STATIONS = 40
FIRST_SEED = 1000
SYMBOLS = 41
JUDGED_FROM = 6  # acquisitions and wrong decisions are counted over symbols 6 to 40
ITERATIONS = 2
Z_SHIFT = 8
LLR_SHIFT = 12
ACQUIRED_LIMIT = 0.080  # the specification's bound for stations limited by white noise
# GROUP_SHIFT, primary Es/N0 (the mean 64-QAM power of 42 primary units over the noise of a bin). The
# secondary 16-QAM carriers stand two group steps under the primary ones, near 17 dB at 35 dB and 20 dB at
# 38 dB.
ROWS = [(0x342, 35), (0x453, 35), (0x564, 35), (0x342, 38), (0x453, 38), (0x564, 38)]


class Station:
    def __init__(self, rng, group_shift, es_n0):
        self.analog = rng.uniform(3000, 8000)
        self.pilot = rng.uniform(150, 520)
        self.group_shift = group_shift
        self.delay = rng.uniform(-1, 1)
        self.phase = rng.uniform(0, 2 * math.pi)
        unit = self.pilot / 2 ** model.group_shift_of(model.PRIMARY, group_shift)
        self.noise = math.sqrt(42 * model.N / 2 * unit ** 2 / 10 ** (es_n0 / 10))

    def unit(self, group):
        if group == model.REFERENCE:
            return self.pilot
        return self.pilot / 2 ** model.group_shift_of(group, self.group_shift)

    def response(self, k):
        return np.exp(1j * (self.phase - 2 * math.pi * np.asarray(k) * self.delay / model.N))


def run_station(job):
    """Acquisitions and wrong decisions over the judged symbols, with and without the carrier test."""
    seed, group_shift, es_n0 = job
    results = []
    limit = model.CARRIER_LOST_LIMIT
    for test in (True, False):
        model.CARRIER_LOST_LIMIT = limit if test else 0  # P1 itself, which no noise value reaches
        rng = np.random.default_rng(seed)
        station = Station(rng, group_shift, es_n0)
        estimates = model.Estimates()
        settings = model.Settings(ITERATIONS, Z_SHIFT, LLR_SHIFT, group_shift)
        acquired = 0
        wrong = 0
        for n in range(SYMBOLS):
            window, bits = study.station_window(rng, station, audio=0.0, noise=station.noise)
            first = not estimates.valid
            trace = {}
            model.demodulate(window, np.zeros(model.N, dtype=bool), 0, estimates, settings, trace=trace)
            decision = trace["passes"][-1]["decision"]
            if n >= JUDGED_FROM:
                acquired += first
                wrong += sum(1 for k, group, _ in model.BEAT_ORDER
                             if complex(*decision[model.bin_of(k)]) != study.sent_level(bits[k], group))
        results.append((acquired, wrong))
    model.CARRIER_LOST_LIMIT = limit
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stations", type=int, default=STATIONS)
    args = parser.parse_args()
    judged = args.stations * (SYMBOLS - JUDGED_FROM)
    print("%d stations per row (analog 3,000 to 8,000, pilots 150 to 520, delay under 1 sample), %d symbols "
          "each from rst_n, %d iterations, no audio; symbols %d to %d judged, %d decisions a symbol." % (
              args.stations, SYMBOLS, ITERATIONS, JUDGED_FROM, SYMBOLS - 1, len(model.BEAT_ORDER)))
    print("%-12s %6s %22s %22s" % ("GROUP_SHIFT", "Es/N0", "with the carrier test", "without it"))
    print("%-12s %6s %10s %11s %10s %11s" % ("", "", "acquired", "wrong", "acquired", "wrong"))
    failures = []
    with multiprocessing.Pool(args.jobs) as pool:
        for group_shift, es_n0 in ROWS:
            jobs = [(FIRST_SEED + s, group_shift, es_n0) for s in range(args.stations)]
            results = pool.map(run_station, jobs)
            share = [sum(r[i][0] for r in results) / judged for i in (0, 1)]
            wrong = [sum(r[i][1] for r in results) for i in (0, 1)]
            print("0x%03X %12d dB %9.1f%% %11d %9.1f%% %11d" % (
                group_shift, es_n0, 100 * share[0], wrong[0], 100 * share[1], wrong[1]), flush=True)
            if share[0] > ACQUIRED_LIMIT:
                failures.append("0x%03X at %d dB acquires on %.1f%% of its symbols" % (
                    group_shift, es_n0, 100 * share[0]))
    if failures:
        print("FAIL: over %.1f%%: %s" % (100 * ACQUIRED_LIMIT, "; ".join(failures)))
        return 1
    print("PASS: every row acquires on at most %.1f%% of its judged symbols with the carrier test" % (
        100 * ACQUIRED_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
