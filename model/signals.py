import numpy as np

SAMPLE_RATE = 576_000.0
DEVIATION = 75_000.0
PILOT = 19_000.0


# MESSAGE
def mpx_tones(rng, stereo):
    # Each tone is (amplitude, frequency, phase); the peak sum stays at or below 1.
    tones = []
    if stereo:
        left = [(0.5, rng.uniform(300, 3000), rng.uniform(0, 2 * np.pi)),
                (0.5, rng.uniform(3000, 12000), rng.uniform(0, 2 * np.pi))]
        right = [(0.5, rng.uniform(300, 3000), rng.uniform(0, 2 * np.pi)),
                 (0.5, rng.uniform(3000, 12000), rng.uniform(0, 2 * np.pi))]

        # sum and difference channels, the difference on the 38 kHz subcarrier
        for amplitude, frequency, phase in left + right:
            tones.append((0.45 * amplitude / 2, frequency, phase))
        for sign, channel in ((1.0, left), (-1.0, right)):
            for amplitude, frequency, phase in channel:
                difference = sign * 0.45 * amplitude / 2
                tones.append((difference / 2, 2 * PILOT + frequency, phase))
                tones.append((difference / 2, 2 * PILOT - frequency, -phase))
        tones.append((0.1, PILOT, 0.0))
    else:
        for amplitude, low, high in ((0.5, 200, 1500), (0.3, 1500, 6000), (0.15, 6000, 15000)):
            tones.append((amplitude, rng.uniform(low, high), rng.uniform(0, 2 * np.pi)))
    return tones


def phase(tones, time):
    # integral of the message times the deviation, in radians
    return DEVIATION * sum(a * np.sin(2 * np.pi * f * time + p) / f for a, f, p in tones)


# CHANNEL
def random_channel(rng):
    echoes = rng.integers(1, 4)
    delays = [0.0] + sorted(rng.uniform(2e-6, 20e-6, echoes))
    gains = [np.exp(2j * np.pi * rng.uniform())]
    for _ in range(echoes):
        gains.append(rng.uniform(0.15, 0.6) * np.exp(2j * np.pi * rng.uniform()))
    return list(zip(delays, gains))


def make_stream(samples, rng, stereo, amplitude=0.35, snr_db=35.0, channel=None):
    tones = mpx_tones(rng, stereo)
    if channel is None:
        channel = random_channel(rng)
    time = np.arange(samples) / SAMPLE_RATE

    received = np.zeros(samples, dtype=complex)
    for delay, gain in channel:
        received += gain * np.exp(1j * phase(tones, time - delay))

    # scale to the requested mean modulus, then add noise
    received *= amplitude / np.mean(np.abs(received))
    noise_rng = np.random.default_rng(rng.integers(1 << 62))
    noise_rms = amplitude * 10 ** (-snr_db / 20)
    received += noise_rms / np.sqrt(2) * (noise_rng.standard_normal(samples)
                                            + 1j * noise_rng.standard_normal(samples))

    i_part = np.round(received.real * 32768).astype(np.int64)
    q_part = np.round(received.imag * 32768).astype(np.int64)
    assert np.all(np.abs(i_part) < 32768) and np.all(np.abs(q_part) < 32768), "input would clip"

    # the discriminator of a clean direct path gives sin of the phase step
    reference = np.sin(np.diff(phase(tones, np.arange(-1, samples) / SAMPLE_RATE)))
    return {
        "i": i_part,
        "q": q_part,
        "words": ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF),
        "reference": reference,
        "channel": channel,
        "stereo": stereo,
    }


def make_streams(samples, seed=1, streams=8, **options):
    # One generator per stream, so a stream does not change with the run length or stream count.
    return [make_stream(samples, np.random.default_rng([seed, s]), stereo=(s % 2 == 1), **options)
            for s in range(streams)]


def frames(streams):
    words = np.stack([stream["words"] for stream in streams], axis=1)
    return [[int(word) for word in row] for row in words]
