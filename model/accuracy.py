#!/usr/bin/env python3
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import zfw_model as zfw

CHANNELS = 200
RMS = 0.25                      # of full scale, per I and Q component
SEED = 7100
BOUND_DB = -60.0


def noise_variance(snr_db, rms=RMS):
    """NOISE_VAR register value: 2 rms^2 / SNR in Gram LSBs (2^-30)."""
    return round(2 * rms ** 2 * 10 ** (-snr_db / 10) * 2 ** 30)


def random_channel(rng, gains, rms=RMS, correlation=0.0):
    scale = rms * 2 ** 15 * np.asarray(gains, dtype=float)
    parts = rng.standard_normal((2, zfw.ANTENNAS, zfw.LAYERS))
    if correlation:
        # layers 0 and 1 share a part of their channel
        parts[:, :, 1] = correlation * parts[:, :, 0] + np.sqrt(1 - correlation ** 2) * parts[:, :, 1]
    parts = np.clip(np.round(parts * scale), -2 ** 15, 2 ** 15 - 1).astype(np.int64)
    return parts[0] + 1j * parts[1], [[(int(parts[0, k, l]), int(parts[1, k, l]))
                                       for l in range(zfw.LAYERS)] for k in range(zfw.ANTENNAS)]


def reference(H, nv):
    h = H / 2 ** 15
    s2 = nv * 2.0 ** -30
    return np.linalg.pinv(h.conj().T @ h + s2 * np.eye(zfw.LAYERS)) @ h.conj().T


def engine(H_int, nv):
    result = zfw.group(zfw.pack_beats(H_int), nv)
    W = zfw.unpack_weights(result["weights"])
    values = np.array([[complex(*W[l][k]) for k in range(zfw.ANTENNAS)] for l in range(zfw.LAYERS)])
    return values * 2.0 ** (result["E"] - 15), values, result


def db(value):
    return 10 * np.log10(value) if value > 0 else -np.inf


def measure(name, gains_db, snr_db=30, rms=RMS, channels=CHANNELS, seed=0, correlation=0.0):
    """Total and per-layer NMSE over random channels; gains_db per layer, None for an empty layer."""
    rng = np.random.RandomState(SEED + seed)
    nv = noise_variance(snr_db, rms)
    gains = [0.0 if g is None else 10 ** (g / 20) for g in gains_db]
    totals = []
    layer_worst = np.full(zfw.LAYERS, -np.inf)
    saturated = 0
    clamped = 0
    largest_p = 0
    for _ in range(channels):
        H, H_int = random_channel(rng, gains, rms, correlation)
        W, values, result = engine(H_int, nv)
        W_ref = reference(H, nv)
        error = np.abs(W - W_ref) ** 2
        totals.append(error.sum() / (np.abs(W_ref) ** 2).sum())
        for l in range(zfw.LAYERS):
            own = (np.abs(W_ref[l]) ** 2).sum()
            if own > 0:
                layer_worst[l] = max(layer_worst[l], db(error[l].sum() / own))
        peak = max(abs(part) for value in result["P"] for part in value)
        largest_p = max(largest_p, peak)
        saturated += peak >= 2 ** 17 - 1
        clamped += result["clamped"]
    totals = np.array(totals)
    return {"name": name, "snr": snr_db, "nv": nv, "mean": db(totals.mean()), "worst": db(totals.max()),
            "layers": layer_worst, "saturated": saturated, "clamped": clamped, "largest_p": largest_p,
            "channels": channels}


def weaker(db_down):
    return [0.0] * (zfw.LAYERS - 1) + [-db_down]


def empty():
    return [0.0] * (zfw.LAYERS - 1) + [None]


SPREAD = [-20.0 * l / (zfw.LAYERS - 1) for l in range(zfw.LAYERS)]
EQUAL = [0.0] * zfw.LAYERS
RMS_LSB = (8192, 2048, 512, 128, 32, 8, 4)

# name, gains, SNR, rms, bounded
ROWS = (
    [(f"equal layers, {snr} dB SNR", EQUAL, snr, RMS, True) for snr in (0, 10, 20, 30)]
    + [(f"one layer {d} dB weaker", weaker(d), 30, RMS, True) for d in (10, 15, 20)]
    + [("powers spread over 0 to 20 dB", SPREAD, 30, RMS, True)]
    + [(f"one layer empty, {snr} dB SNR", empty(), snr, RMS, True) for snr in (10, 20, 30)]
    + [(f"equal layers, rms {lsb} LSB", EQUAL, 30, lsb / 2 ** 15, True) for lsb in RMS_LSB]
    + [(f"one layer {d} dB weaker", weaker(d), 30, RMS, False) for d in (25, 30)]
)


def correlated_sweep(channels=CHANNELS):
    """How often P' saturates with two layers of correlation 0.9 and 0.99."""
    rows = []
    for correlation in (0.9, 0.99):
        for snr in (10, 30):
            rows.append((correlation, measure(f"correlation {correlation}", EQUAL, snr, channels=channels,
                                              seed=1000 + snr, correlation=correlation)))
    return rows


def main():
    channels = int(sys.argv[1]) if len(sys.argv) > 1 else CHANNELS
    zfw.reset_largest()
    print(f"NMSE of the weights against (H^H H + s2 I)^-1 H^H, {channels} channels a row, "
          f"bound {BOUND_DB:.0f} dB on the worst total")
    print(f"{'case':<32} {'NOISE_VAR':>10} {'mean dB':>8} {'worst dB':>9} {'layer worst dB':>15} {'bound':>6}")
    failed = 0
    for index, (name, gains, snr, rms, bounded) in enumerate(ROWS):
        row = measure(name, gains, snr, rms, channels, seed=index)
        layers = row["layers"][np.isfinite(row["layers"])]
        verdict = "-"
        if bounded:
            verdict = "met" if row["worst"] <= BOUND_DB else "MISSED"
            failed += row["worst"] > BOUND_DB
        print(f"{name:<32} {row['nv']:>10} {row['mean']:>8.1f} {row['worst']:>9.1f} "
              f"{layers.max():>15.1f} {verdict:>6}")
        per_layer = " ".join(f"{value:6.1f}" for value in row["layers"])
        print(f"{'':<32} per layer, worst dB: {per_layer}")
    print()
    print("two layers correlated, P' saturation")
    print(f"{'correlation':>11} {'SNR dB':>6} {'saturated':>10} {'counted':>7} {'largest P':>10} {'worst dB':>9}")
    for correlation, row in correlated_sweep(channels):
        print(f"{correlation:>11} {row['snr']:>6} {row['saturated']:>5} of {row['channels']:<3} "
              f"{row['clamped']:>7} {row['largest_p']:>10} {row['worst']:>9.1f}")
    print()
    print("largest intermediate magnitudes over these channels, widths as signed values")
    print(f"{'value':>18} {'largest':>14} {'bits':>5} {'worst case':>14} {'bits':>5}")
    for name, limit in zfw.LIMITS.items():
        seen = zfw.largest[name]
        print(f"{name:>18} {seen:>14} {zfw.signed_bits(seen):>5} {limit:>14} {zfw.signed_bits(limit):>5}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
