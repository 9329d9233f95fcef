#!/usr/bin/env python3
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import numpy as np  # noqa: E402
import amdem_model as model  # noqa: E402

N = model.N


def as_array(points):
    return np.array([[p[0] for p in points], [p[1] for p in points]], dtype=np.int64)


def as_points(array):
    return [(int(array[0, x]), int(array[1, x])) for x in range(N)]


def peak_of(points):
    return max(max(abs(re), abs(im)) for re, im in points)


def forward(points, peak):
    output, exponent, output_peak = model.fft_forward_dit(as_array(points), peak)
    return as_points(output), exponent, output_peak


def inverse(points, peak):
    output, exponent, output_peak = model.fft_inverse_dif(as_array(points), peak)
    return as_points(output), exponent, output_peak


def bitrev(value):
    return model.bitrev(value)


def word(point):
    return ((point[1] & 0xFFFF) << 16) | (point[0] & 0xFFFF)


def random_point(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def make_job(rng, chan, start, iterations, amplitude, blank_count, zero=False, first=False):
    ring = [random_point(rng, amplitude) for _ in range(512)]
    if amplitude >= 32767:
        ring[rng.randrange(512)] = (-32768, -32768)
        ring[rng.randrange(512)] = (-32768, 32767)
    mask = [0] * 512
    for _ in range(blank_count):
        mask[(start + 14 + rng.randrange(256)) % 512] = 1
    for _ in range(3):
        mask[(start + 14 + 256 + rng.randrange(256)) % 512] = 1
    return dict(chan=chan, start=start, iterations=iterations, zero=zero, first=first,
                ring=ring, mask=mask, amplitude=amplitude)


def run_job(job, rng, passes, transforms, loads):
    window_mask = [job["mask"][(job["start"] + 14 + n) % 512] for n in range(N)]
    job["blanked"] = sum(window_mask)
    if job["zero"]:
        passes.append(dict(zero=True, exponent=0, bank=[(0, 0)] * N, rebuild=[(0, 0)] * N, rebuild_peak=0,
                           last=True, index_zero=True, chan=job["chan"], blanked=job["blanked"]))
        return
    points = [(0, 0)] * N
    for n in range(N):
        sample = job["ring"][(job["start"] + 14 + n) % 512]
        points[bitrev(n)] = (0, 0) if window_mask[n] else sample
    load_peak = peak_of(points)
    loads.append(load_peak)
    spectrum, exponent_spectrum, peak = forward(points, load_peak)
    transforms.append((exponent_spectrum, peak))
    bank = spectrum
    exponent = exponent_spectrum
    for index in range(job["iterations"] + 1):
        last = index == job["iterations"]
        level = rng.choice([300, 5000, 9000, 20000, 32767])
        rebuild = [(0, 0)] * N
        if not last:
            for bin_index in range(N):
                if rng.random() < 0.7:
                    rebuild[bin_index] = random_point(rng, level)
        rebuild_peak = peak_of(rebuild)
        passes.append(dict(zero=False, exponent=exponent & 0xFF, bank=bank, rebuild=rebuild,
                           rebuild_peak=rebuild_peak, last=last, index_zero=index == 0,
                           chan=job["chan"], blanked=job["blanked"]))
        if last:
            break
        samples, exponent_inverse, _ = inverse(rebuild, rebuild_peak)
        kept = [samples[x] if window_mask[bitrev(x)] else (0, 0) for x in range(N)]
        kept_peak = peak_of(kept)
        transforms.append((exponent_inverse, kept_peak))
        bank, exponent_forward, peak = forward(kept, kept_peak)
        transforms.append((exponent_forward, peak))
        exponent = exponent_inverse + exponent_forward - 8


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for value in words:
            handle.write(f"{value:0{digits}x}\n")
        handle.write("f" * digits + "\n")


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    jobs = [
        make_job(rng, 3, 0, 1, 32767, 0),
        make_job(rng, 11, 101, 2, 20000, 5),
        make_job(rng, 23, 500, 1, 9000, 12, first=True),
        make_job(rng, 7, 33, 0, 0, 0, zero=True),
        make_job(rng, 0, 255, 0, 4000, 2),
        make_job(rng, 16, 497, 1, 32767, 30),
        make_job(rng, 5, 17, 6, 12000, 4),
        make_job(rng, 9, 240, 1, 50, 1),
    ]
    passes, transforms, loads = [], [], []
    for job in jobs:
        run_job(job, rng, passes, transforms, loads)

    job_words = []
    for job in jobs:
        job_words.append((int(job["zero"]) << 28) | (int(job["first"]) << 27) | (job["iterations"] << 24)
                         | (job["blanked"] << 14) | (job["start"] << 5) | job["chan"])
    write_hex(out / "jobs.hex", job_words, 8)
    write_hex(out / "ring.hex", [word(p) for job in jobs for p in job["ring"]], 8)
    mask_words = []
    for job in jobs:
        for index in range(16):
            mask_words.append(sum(job["mask"][32 * index + bit] << bit for bit in range(32)))
    write_hex(out / "mask.hex", mask_words, 8)
    write_hex(out / "pass_bank.hex", [word(p) for item in passes for p in item["bank"]], 8)
    write_hex(out / "pass_rebuild.hex", [word(p) for item in passes for p in item["rebuild"]], 8)
    write_hex(out / "pass_info.hex", [(item["chan"] << 52) | (item["blanked"] << 40) | (int(item["index_zero"]) << 26)
                                      | (int(item["last"]) << 25) | (int(item["zero"]) << 24)
                                      | (item["exponent"] << 16) | item["rebuild_peak"]
                                      for item in passes], 16)
    write_hex(out / "transforms.hex", [(exponent << 16) | peak for exponent, peak in transforms], 8)
    write_hex(out / "loads.hex", loads, 8)
    print(f"{len(jobs)} jobs, {len(passes)} passes, {len(transforms)} transforms")


if __name__ == "__main__":
    main()
