# --------------------------------------------------------------
# channel.py    Four-branch time-varying multipath channel
# --------------------------------------------------------------

import numpy as np

from .ofdm import CARRIERS, CENTRE, FFT_SIZE, GUARD, ONE_IN, SAMPLE_HZ

SYMBOL_SAMPLES = FFT_SIZE + GUARD
BINS = (np.arange(CARRIERS) - CENTRE) % FFT_SIZE


# Doppler settings. Airframe motion gives a Jakes spread of fd on every tap.
# The rotor chops the direct path at the blade-pass rate, which adds a slow
# amplitude modulation on top of it.
DOPPLER = {
    "low":  {"fd_hz": 40.0,  "blade_hz": 21.0, "blade_depth": 0.15},
    "high": {"fd_hz": 160.0, "blade_hz": 21.0, "blade_depth": 0.15},
}

# Power-delay profile (samples, dB)
PROFILE_DELAYS = np.array([0, 3, 7, 15])
PROFILE_DB = np.array([0.0, -3.0, -6.0, -10.0])


class TapProcess:
    """Sum-of-sinusoids fading of one tap, evaluated at sample times."""

    def __init__(self, rng, power, fd_hz, sinusoids=16):
        self.power = power
        self.fd = fd_hz
        self.angle = rng.uniform(0, 2 * np.pi, sinusoids)
        self.phase = rng.uniform(0, 2 * np.pi, sinusoids)

    def __call__(self, t_seconds):
        arg = (2 * np.pi * self.fd * np.cos(self.angle)[:, None] * t_seconds[None, :]
               + self.phase[:, None])
        gain = np.exp(1j * arg).sum(axis=0) / np.sqrt(len(self.angle))
        return np.sqrt(self.power) * gain


class BranchChannel:
    def __init__(self, rng, doppler, delays=PROFILE_DELAYS, profile_db=PROFILE_DB):
        setting = DOPPLER[doppler] if isinstance(doppler, str) else doppler
        power = 10.0 ** (np.asarray(profile_db) / 10.0)
        power = power / power.sum()
        self.delays = np.asarray(delays)
        self.taps = [TapProcess(rng, p, setting["fd_hz"]) for p in power]
        self.blade_hz = setting["blade_hz"]
        self.blade_depth = setting["blade_depth"]
        self.blade_phase = rng.uniform(0, 2 * np.pi)

    def gains(self, t_seconds):
        blade = 1.0 - self.blade_depth * 0.5 * (
            1 + np.cos(2 * np.pi * self.blade_hz * t_seconds + self.blade_phase))
        gains = np.array([tap(t_seconds) for tap in self.taps])
        gains[0] *= blade
        return gains


# ----------------------------------------------------------------
# Transmitter and receiver front end
# ----------------------------------------------------------------

def modulate(carriers):
    """Time samples of consecutive symbols, guard interval first."""
    out = []
    for x in carriers:
        bins = np.zeros(FFT_SIZE, dtype=complex)
        bins[BINS] = x
        useful = np.fft.ifft(bins)
        out.append(np.concatenate([useful[-GUARD:], useful]))
    return np.concatenate(out)


def propagate(samples, channel, start_seconds=0.0):
    """Apply the time-varying taps. Also return the gains per tap and sample."""
    n = len(samples)
    t = start_seconds + np.arange(n) / SAMPLE_HZ
    gains = channel.gains(t)
    out = np.zeros(n, dtype=complex)
    for delay, gain in zip(channel.delays, gains):
        shifted = np.concatenate([np.zeros(delay, dtype=complex), samples[:n - delay]])
        out += gain * shifted
    return out, gains


def demodulate(samples, symbols):
    out = []
    for l in range(symbols):
        start = l * SYMBOL_SAMPLES + GUARD
        out.append(np.fft.fft(samples[start:start + FFT_SIZE])[BINS])
    return np.array(out)


def noise(rng, count, snr_db):
    sigma = np.sqrt(10.0 ** (-snr_db / 10.0) / FFT_SIZE / 2.0)
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(y):
    """FFT output in the 12-bit input format (1.0 = 512)."""
    re = np.clip(np.round(y.real * ONE_IN), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(y.imag * ONE_IN), -2048, 2047).astype(np.int64)
    return re, im


def true_response(gains, delays, symbols):
    """Channel per carrier at the middle of each useful part."""
    freq = np.exp(-2j * np.pi * np.outer(delays, BINS) / FFT_SIZE)
    mids = []
    for l in range(symbols):
        centre = l * SYMBOL_SAMPLES + GUARD + FFT_SIZE // 2
        mids.append(gains[:, centre] @ freq)
    return np.array(mids)


def useful_slope(gains, delays, symbols):
    """Linear fit of the channel across each useful part, as change per
    useful period, per carrier."""
    freq = np.exp(-2j * np.pi * np.outer(delays, BINS) / FFT_SIZE)
    n = np.arange(FFT_SIZE)
    ramp = (n - (FFT_SIZE - 1) / 2.0) / FFT_SIZE
    ramp_norm = np.sum(ramp * ramp)
    out = []
    for l in range(symbols):
        start = l * SYMBOL_SAMPLES + GUARD
        segment = gains[:, start:start + FFT_SIZE]
        slope_taps = (segment * ramp[None, :]).sum(axis=1) / ramp_norm
        out.append(slope_taps @ freq)
    return np.array(out)


def simulate(rng, carriers, doppler, snr_db, branches=4, scale=None,
             channels=None, same_noise=False):
    """Received carriers of every branch: (re, im) int arrays [branch][symbol][k]
    plus the float values before quantization and the true channel."""
    symbols = len(carriers)
    tx = modulate(carriers)
    tx = np.concatenate([tx, np.zeros(64, dtype=complex)])
    if channels is None:
        channels = [BranchChannel(rng, doppler) for _ in range(branches)]
    start = rng.uniform(0, 1.0)
    shared = noise(rng, len(tx), snr_db) if same_noise else None
    result = {"y": [], "y_float": [], "h_mid": [], "h_slope": []}
    for b in range(branches):
        rx, gains = propagate(tx, channels[b], start)
        rx = rx + (shared if same_noise else noise(rng, len(tx), snr_db))
        if scale is not None:
            rx = rx * scale[b]
        y = demodulate(rx, symbols)
        result["y_float"].append(y)
        result["y"].append(quantize(y))
        h = true_response(gains, channels[b].delays, symbols)
        slope = useful_slope(gains, channels[b].delays, symbols)
        if scale is not None:
            h = h * scale[b]
            slope = slope * scale[b]
        result["h_mid"].append(h)
        result["h_slope"].append(slope)
    return result
