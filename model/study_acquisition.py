import argparse
import math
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


def main(argv=None):
    parser = argparse.ArgumentParser(description="first-symbol acquisition on flat and turned channels")
    parser.add_argument("--symbols", type=int, default=20)
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--llr-shift", type=int, default=12)
    args = parser.parse_args(argv)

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
        return 1
    print("PASS: no carrier locked wrong")
    return 0


if __name__ == "__main__":
    sys.exit(main())
