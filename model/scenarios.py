# --------------------------------------------------------------
# scenarios.py    Stimulus builders for the equalizer cases
# --------------------------------------------------------------

import numpy as np

from .channel import BranchChannel, TapProcess, simulate
from .ofdm import CARRIERS, SYMBOL_CYCLES, SYMBOL_SECONDS, symbol_carriers
from .receiver import Beat

START = 200
NOTCH_CARRIER = 426


def transmit(rng, symbols, qam16):
    return [symbol_carriers(rng, l, qam16) for l in range(symbols)]


def normal(rng, carriers, doppler, snr_db):
    return simulate(rng, carriers, doppler, snr_db)


def rank_one(rng, carriers, fd_hz=320.0):
    """One two-path channel with equal path powers (a moving deep notch)
    seen by all four branches times 1, j, -1 and -j, with no noise. The
    branch columns are then exactly proportional after quantization."""
    setting = {"fd_hz": fd_hz, "blade_hz": 21.0, "blade_depth": 0.0}
    channel = BranchChannel(rng, setting, delays=[0, 9], profile_db=[0.0, 0.0])
    scale = [1, 1j, -1, -1j]
    return simulate(rng, carriers, None, 200.0, channels=[channel] * 4,
                    scale=scale, same_noise=True)


def turning_paths(rng, carriers, snr_db, turn=0.01, max_delay=12, max_paths=3):
    """Every branch has one to max_paths paths of constant power, each of
    whose phase turns by up to `turn` cycles a symbol period."""
    fd_hz = turn / SYMBOL_SECONDS
    setting = {"fd_hz": fd_hz, "blade_hz": 0.0, "blade_depth": 0.0}
    channels = []
    for _ in range(4):
        paths = int(rng.integers(1, max_paths + 1))
        delays = np.sort(rng.choice(np.arange(1, max_delay + 1), paths - 1, replace=False))
        profile_db = np.concatenate([[0.0], -rng.uniform(3.0, 12.0, paths - 1)])
        channel = BranchChannel(rng, setting, np.concatenate([[0], delays]).astype(int), profile_db)
        # One sinusoid a tap: a pure phase turn at up to fd, without fading
        channel.taps = [TapProcess(rng, tap.power, fd_hz, sinusoids=1) for tap in channel.taps]
        channels.append(channel)
    return simulate(rng, carriers, None, snr_db, channels=channels)


def dead_branches(rng, carriers, doppler, snr_db, notch=NOTCH_CARRIER):
    """Branches 1 to 3 deliver zeros, branch 0 has one carrier notched out."""
    result = simulate(rng, carriers, doppler, snr_db)
    for b in range(1, 4):
        result["y"][b] = (0 * result["y"][b][0], 0 * result["y"][b][1])
    result["y"][0][0][:, notch] = 0
    result["y"][0][1][:, notch] = 0
    return result


def all_zero(symbols):
    zero = np.zeros((symbols, CARRIERS), dtype=np.int64)
    return {"y": [(zero, zero) for _ in range(4)]}


# ----------------------------------------------------------------
# Stream timing
# ----------------------------------------------------------------

def streams(received, symbols, skew=(0, 0, 0, 0), short=None, symbol_offset=None,
            late=None, start=START, period=SYMBOL_CYCLES):
    """Beats of the four streams.

    skew: first-beat offset of each stream in cycles.
    short: (stream, symbol) that loses its last beat.
    symbol_offset: (stream, symbol) whose fft_symbol is one higher.
    late: (stream, symbol, cycles) extra delay of that stream's symbol.
    """
    out = []
    for b in range(4):
        beats = []
        re_all, im_all = received["y"][b]
        for l in range(symbols):
            base = start + l * period + skew[b]
            if late is not None and (b, l) == late[:2]:
                base += late[2]
            count = CARRIERS - 1 if short == (b, l) else CARRIERS
            tag_symbol = (l + 1) % 4 if symbol_offset == (b, l) else l % 4
            for k in range(count):
                beats.append(Beat(base + k, k == 0, tag_symbol,
                                  int(re_all[l][k]), int(im_all[l][k]), l))
        out.append(beats)
    return out


def proportional_notch(carriers, slope_ramp, drift, at_symbol, notch=NOTCH_CARRIER // 3,
                       limit=1200):
    """Pilot-grid channel that is linear in time and in frequency, with a
    zero at grid point `notch` in symbol `at_symbol`, seen by the four
    branches times 1, j, -1 and -j. The pilots invert exactly, so every
    branch extrapolates the zero and the slope without error and the branch
    columns stay exactly proportional.

    slope_ramp: channel step per grid point (1.0 = 512), complex.
    drift: channel change per symbol period (1.0 = 512), complex.
    """
    from .ofdm import GRID_POINTS, pilot_mask, pilot_values
    m = np.arange(GRID_POINTS)
    ramp = slope_ramp * (m - notch)
    ramp = ramp * np.minimum(1.0, limit / np.maximum(np.abs(ramp), 1e-9))
    ramp = np.round(ramp.real) + 1j * np.round(ramp.imag)
    drift = complex(round(drift.real), round(drift.imag))
    pilots = pilot_values()
    k = np.arange(CARRIERS)
    out = []
    for c in (1, 1j, -1, -1j):
        re_rows, im_rows = [], []
        for l, x in enumerate(carriers):
            grid = ramp + (l - at_symbol) * drift
            lower = np.minimum(k // 3, GRID_POINTS - 1)
            upper = np.minimum(lower + 1, GRID_POINTS - 1)
            frac = (k - 3 * lower) / 3.0
            h = (1 - frac) * grid[lower] + frac * grid[upper]
            y = h * x
            mask = pilot_mask(l % 4)
            # pilots: round 4/3 of the grid value, then apply the sign, so that
            # rnd(3 * Y, 2) gives the grid value back exactly
            sign = np.sign(pilots[mask])
            g = grid[k[mask] // 3]
            y[mask] = sign * (np.round(4 * g.real / 3) + 1j * np.round(4 * g.imag / 3))
            y = np.round(y.real) + 1j * np.round(y.imag)
            y = c * y
            re_rows.append(np.clip(y.real, -2048, 2047).astype(np.int64))
            im_rows.append(np.clip(y.imag, -2048, 2047).astype(np.int64))
        out.append((np.array(re_rows), np.array(im_rows)))
    return {"y": out}
