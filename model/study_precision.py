import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402
import make_cases  # noqa: E402
import study_acquisition as study  # noqa: E402

# the generator's analog carrier at 30 dB over 30-LSB primary units, held there as by the front end's gain control
ANALOG_LEVEL = 10 ** (30.0 / 20) * math.sqrt(42) * 30.0
ANALOG_ABOVE_PRIMARY = [20, 30, 40]
TERTIARY_BELOW_ANALOG = [40, 45, 50, 55]
ERROR_BAR = 0.10
DECISION_RATIO = 1.5
DECISION_MARGIN = 0.002
LLR_RATIO = 0.5
PAIR_SNR = 8
Z_SHIFT = 10
SEED_RATIO = math.sqrt(2)
AUDIO_TOP = 8
AUDIO_BINS = study.AUDIO_BINS
TERTIARY_SIGNED = [sign * k for k in model.TERTIARY_CARRIERS for sign in (1, -1)]
TERTIARY_BINS = [model.bin_of(k) for k in TERTIARY_SIGNED]


class Channel(make_cases.ChannelModel):
    """The generator's channel with the primary and tertiary levels set against the analog carrier.

    The pilot stands half a step of GROUP_SHIFT off a power of two over the tertiary unit, so that every
    tertiary seed starts 41% high, the worst that the shift leaves. The primary and secondary groups stand
    at the levels that GROUP_SHIFT states, which the channel bounds ask for.
    """

    def __init__(self, rng, above_primary, below_analog):
        super().__init__(rng, 1.0, 0)
        self.primary_unit = ANALOG_LEVEL / (10 ** (above_primary / 20) * math.sqrt(42))
        self.tertiary_unit = ANALOG_LEVEL / (10 ** (below_analog / 20) * math.sqrt(2))
        tertiary_field = min(15, max(0, round(math.log2(16 * self.primary_unit / self.tertiary_unit))))
        self.pilot = self.tertiary_unit * 2 ** tertiary_field * SEED_RATIO
        primary_field = min(14, max(0, round(math.log2(self.pilot / self.primary_unit))))
        self.primary_unit = self.pilot / 2 ** primary_field
        self.group_shift = (tertiary_field << 8) | ((primary_field + 1) << 4) | primary_field

    def analog(self):
        return ANALOG_LEVEL

    def group_unit(self, group):
        if group == model.REFERENCE:
            return self.pilot
        if group == model.PRIMARY:
            return self.primary_unit
        if group == model.TERTIARY:
            return self.tertiary_unit
        return self.pilot / 2 ** model.group_shift_of(group, self.group_shift)


def ideal_wrong(ya, truth, k, level):
    """Decision of a tertiary pair from the same aligned spectrum with the true channel."""
    plus = complex(*ya[:, model.bin_of(k)]) * np.conj(truth[model.bin_of(k)])
    minus = complex(*ya[:, model.bin_of(-k)]) * np.conj(truth[model.bin_of(-k)])
    z = plus - np.conj(minus)
    return complex(1 if z.real >= 0 else -1, 1 if z.imag >= 0 else -1) != level


def audio_window(rng, channel, depth):
    """The analog audio of the acquisition study's stations: tones of depth / k on bins 2 to 20."""
    tones = np.zeros(model.N, dtype=complex)
    for k in AUDIO_BINS:
        tone = depth / k * channel.analog() * np.exp(1j * rng.uniform(0, 2 * math.pi))
        tones[model.bin_of(k)] += tone
        tones[model.bin_of(-k)] += np.conj(tone)
    carriers = np.array([b if b < 128 else b - model.N for b in range(model.N)])
    samples = np.fft.ifft(tones * channel.response(carriers) * model.N)
    return np.array([np.round(samples.real), np.round(samples.imag)]).astype(np.int64)


def run_point(above_primary, below_analog, channels, symbols, iterations, seed, pair_snr=None, audio=0.0):
    sizes = []
    errors = []
    wrong = 0
    acquired = 0
    ideal = 0
    decisions = 0
    group_shift = None
    exponents = set()
    audible_llrs = []
    for c in range(channels):
        rng = np.random.default_rng(seed + c)
        channel = Channel(rng, above_primary, below_analog)
        group_shift = channel.group_shift
        estimates = model.Estimates()
        settings = model.Settings(iterations, Z_SHIFT, 12, channel.group_shift)
        mask = np.zeros(model.N, dtype=bool)
        extra = 0.0
        if pair_snr is not None:
            total = math.sqrt(512 / 10 ** (pair_snr / 10)) * channel.tertiary_unit * channel.gain
            extra = math.sqrt(max(total ** 2 - make_cases.NOISE_SIGMA ** 2, 0.0))
        carriers = np.array([b if b < 128 else b - model.N for b in range(model.N)])
        for _ in range(symbols):
            symbol = make_cases.synth_symbol(rng, channel, audio=not audio)
            window = np.array([[i for i, q in symbol.samples[model.PREFIX:]],
                               [q for i, q in symbol.samples[model.PREFIX:]]], dtype=np.int64)
            if audio:
                window = window + audio_window(rng, channel, audio)
            if extra:
                window = np.clip(window + np.round(rng.normal(0, extra, window.shape)).astype(np.int64), -32768, 32767)
            trace = {}
            acquired += not estimates.valid
            beats = model.demodulate(window, mask, 0, estimates, settings, trace=trace)
            audible_llrs += [abs(llr) for k, data in beats if k in AUDIO_BINS
                             for llr in study.signed_llrs(data, 2)]
            exponents.add(estimates.data_exponent)
            scale = 2 ** (model.group_shift_of(model.TERTIARY, channel.group_shift) - estimates.data_exponent)
            truth = channel.tertiary_unit * channel.response(carriers) * 256 * scale
            final = trace["passes"][-1]["decision"]
            ya = trace["passes"][-1]["aligned"]
            for k in model.TERTIARY_CARRIERS:
                decisions += 1
                wrong += complex(*final[model.bin_of(k)]) != symbol.levels[k]
                ideal += ideal_wrong(ya, truth, k, symbol.levels[k])

        held = estimates.h_re[TERTIARY_BINS] + 1j * estimates.h_im[TERTIARY_BINS]
        sizes += list(np.abs(held))
        errors += list(np.abs(held - truth[TERTIARY_BINS]) / np.abs(truth[TERTIARY_BINS]))
    errors = np.array(errors)
    quiet = np.array([abs(k) > (AUDIO_BINS[-1] if audio else AUDIO_TOP) for k in TERTIARY_SIGNED] * channels)
    return {
        "group_shift": group_shift,
        "exponents": sorted(exponents),
        "size": float(np.median(sizes)),
        "rms_error": float(np.sqrt(np.mean(errors ** 2))),
        "quiet_error": float(np.sqrt(np.mean(errors[quiet] ** 2))),
        "worst_error": float(np.max(errors)),
        "wrong": wrong / decisions,
        "ideal": ideal / decisions,
        "llr": float(np.mean(audible_llrs)),
        "acquired": acquired / (channels * symbols),
    }


def print_rows(rows, args, pair_snr, estimate_bar, channels, audio=0.0, quiet_llrs=None):
    """Prints one line per row and returns the misses and each row's mean |LLR| on the audible pairs."""
    print("%6s %6s %6s %4s %8s %8s %8s %8s %8s %8s %6s %6s  %s" % (
        "analog", "tert.", "shift", "eD", "|H| LSB", "rms err", "no audio", "worst", "dec.err", "ideal", "|LLR|",
        "acq.", "verdict"))
    misses = 0
    llrs = {}
    for above_primary, below_analog in rows:
        row = run_point(above_primary, below_analog, channels, args.symbols, args.iterations,
                        1700 + 10 * above_primary + below_analog, pair_snr, audio)
        llrs[(above_primary, below_analog)] = row["llr"]
        passed = row["wrong"] <= DECISION_RATIO * row["ideal"] + DECISION_MARGIN
        if estimate_bar:
            passed = passed and row["rms_error"] < args.error_bar
        if quiet_llrs is not None:
            passed = passed and row["llr"] >= LLR_RATIO * quiet_llrs[(above_primary, below_analog)]
        misses += not passed
        print("%6d %6d %6s %4s %8.1f %8.3f %8.3f %8.3f %8.4f %8.4f %6.2f %6.3f  %s" % (
            above_primary, -below_analog, "0x%03X" % row["group_shift"],
            "/".join(str(e) for e in row["exponents"]), row["size"], row["rms_error"], row["quiet_error"],
            row["worst_error"], row["wrong"], row["ideal"], row["llr"], row["acquired"],
            "pass" if passed else "MISS"))
    return misses, llrs


def main(argv=None):
    parser = argparse.ArgumentParser(description="tertiary estimate precision against the analog carrier's level")
    parser.add_argument("--symbols", type=int, default=20)
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--noisy-channels", type=int, default=16)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--error-bar", type=float, default=ERROR_BAR)
    parser.add_argument("--below-analog", type=int, nargs="+", default=TERTIARY_BELOW_ANALOG)
    args = parser.parse_args(argv)

    print("Tertiary estimates after %d symbols from rst_n, %d channels per row, %d iterations, no blanking," % (
        args.symbols, args.channels, args.iterations))
    print("analog carrier %.0f LSB in the time domain, Z_SHIFT %d, tertiary seeds %.0f%% high, audio on" % (
        ANALOG_LEVEL, Z_SHIFT, 100 * (SEED_RATIO - 1)))
    print("carriers 2..%d. Errors are against the true channel, and the ideal decisions use the true" % AUDIO_TOP)
    print("channel on the same aligned spectrum. Decisions pass at most %.1f times the ideal rate plus %.3f." % (
        DECISION_RATIO, DECISION_MARGIN))
    print("acq. is the fraction of symbols that acquired the estimates.")
    print()
    print("Front-end noise only (%.0f LSB rms per component); the rms estimate error must stay under %.0f%%." % (
        make_cases.NOISE_SIGMA, 100 * args.error_bar))
    rows = [(above, below) for above in ANALOG_ABOVE_PRIMARY for below in args.below_analog]
    misses, quiet_llrs = print_rows(rows, args, None, True, args.channels)
    print()
    print("Noise raised to a tertiary pair SNR of %d dB, %d channels per row; decisions only, the update's own" % (
        PAIR_SNR, args.noisy_channels))
    print("noise sets the estimate error here.")
    noisy = [(30, below) for below in args.below_analog]
    misses += print_rows(noisy, args, PAIR_SNR, False, args.noisy_channels)[0]
    print()
    print("Front-end noise and the acquisition study's analog audio (%.2f / k of the analog carrier on bins %d" % (
        study.AUDIO_DEPTH, AUDIO_BINS[0]))
    print("to %d) in place of the generator's; the column without audio leaves out carriers up to %d. The" % (
        AUDIO_BINS[-1], AUDIO_BINS[-1]))
    print("mean |LLR| of the pairs under audio must be at least %.1f of the same row's without it." % LLR_RATIO)
    audible = [(30, below) for below in args.below_analog]
    misses += print_rows(audible, args, None, False, args.channels, study.AUDIO_DEPTH, quiet_llrs)[0]
    rows += noisy + audible
    print()
    if misses:
        print("FAIL: %d of %d rows miss the bar" % (misses, len(rows)))
        return 1
    print("PASS: every row meets the bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
