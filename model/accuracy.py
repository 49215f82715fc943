#!/usr/bin/env python3
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import zfw_model as zfw

SNRS_DB = (0, 10, 20, 30)
CHANNELS = 200
RMS = 0.25                      # of full scale, per I and Q component
SEED = 7100
LAYER_POWER = 2 * RMS ** 2
WEAK_DB = (0, 10, 15, 20)      # mean |h|^2 of one estimate, full scale = 1


def noise_variance(snr_db):
    """NOISE_VAR register value: LAYER_POWER / SNR in Gram LSBs (2^-30)."""
    return round(LAYER_POWER * 10 ** (-snr_db / 10) * 2 ** 30)


def random_channel(rng, layer_gain=None):
    scale = RMS * 2 ** 15 * (np.ones(zfw.LAYERS) if layer_gain is None else np.asarray(layer_gain))
    parts = np.clip(np.round(rng.standard_normal((2, zfw.ANTENNAS, zfw.LAYERS)) * scale),
                    -2 ** 15, 2 ** 15 - 1).astype(np.int64)
    return parts[0] + 1j * parts[1], [[(int(parts[0, k, l]), int(parts[1, k, l]))
                                       for l in range(zfw.LAYERS)] for k in range(zfw.ANTENNAS)]


def reference(H, nv):
    h = H / 2 ** 15
    s2 = nv * 2.0 ** -30
    return np.linalg.solve(h.conj().T @ h + s2 * np.eye(zfw.LAYERS), h.conj().T)


def engine(H_int, nv):
    E, beats = zfw.group_weights(zfw.pack_beats(H_int), nv)
    W = zfw.unpack_weights(beats)
    values = np.array([[complex(*W[l][k]) for k in range(zfw.ANTENNAS)] for l in range(zfw.LAYERS)])
    return values * 2.0 ** (E - 15), np.abs(values.real).max(), np.abs(values.imag).max()


def measure(snr_db, channels=CHANNELS, weak_db=0):
    rng = np.random.RandomState(SEED + snr_db)
    nv = noise_variance(snr_db)
    gain = np.ones(zfw.LAYERS)
    gain[zfw.LAYERS - 1] = 10 ** (-weak_db / 20)
    errors = []
    peak = 0
    for _ in range(channels):
        H, H_int = random_channel(rng, gain)
        W, peak_re, peak_im = engine(H_int, nv)
        W_ref = reference(H, nv)
        errors.append(np.sum(np.abs(W - W_ref) ** 2) / np.sum(np.abs(W_ref) ** 2))
        peak = max(peak, peak_re, peak_im)
    errors = np.array(errors)
    return {"snr": snr_db, "nv": nv, "mean": 10 * np.log10(errors.mean()),
            "worst": 10 * np.log10(errors.max()), "best": 10 * np.log10(errors.min()),
            "peak_weight": int(peak)}


def main():
    zfw.reset_largest()
    print(f"NMSE of the weights against (H^H H + s2 I)^-1 H^H, {CHANNELS} channels per SNR")
    print(f"{'SNR dB':>6} {'NOISE_VAR':>10} {'mean dB':>8} {'worst dB':>9} {'best dB':>8} {'largest |w|':>12}")
    for snr_db in SNRS_DB:
        row = measure(snr_db)
        print(f"{row['snr']:>6} {row['nv']:>10} {row['mean']:>8.1f} {row['worst']:>9.1f} "
              f"{row['best']:>8.1f} {row['peak_weight']:>12}")
    print()
    print("one layer weaker than the others, 30 dB SNR, 50 channels each")
    print(f"{'weaker by dB':>12} {'mean dB':>8} {'worst dB':>9}")
    for weak_db in WEAK_DB:
        row = measure(30, channels=50, weak_db=weak_db)
        print(f"{weak_db:>12} {row['mean']:>8.1f} {row['worst']:>9.1f}")
    print()
    print("largest intermediate magnitudes over these channels, widths as signed values")
    print(f"{'value':>14} {'largest':>14} {'bits':>5} {'worst case':>14} {'bits':>5}")
    for name, limit in zfw.LIMITS.items():
        seen = zfw.largest[name]
        print(f"{name:>14} {seen:>14} {zfw.signed_bits(seen):>5} {limit:>14} {zfw.signed_bits(limit):>5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
