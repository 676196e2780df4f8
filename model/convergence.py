import argparse

import numpy as np

import mpc_model
import signals


def run_raw(stream):
    # The discriminator alone on the unequalized input, the baseline to beat.
    yp = (0, 0)
    q = 0
    mpx = np.zeros(len(stream["i"]), dtype=np.int64)
    for n, (i_part, q_part) in enumerate(zip(stream["i"], stream["q"])):
        y = (int(i_part), int(q_part))
        _, mpx[n], q = mpc_model.cm_disc(y, yp, q)
        yp = y
    return mpx


def lowpass(values, cutoff=60_000.0, taps=63):
    # The audio processor keeps only the multiplex band, so the error is measured there.
    n = np.arange(taps) - (taps - 1) / 2
    kernel = np.sinc(2 * cutoff / signals.SAMPLE_RATE * n) * np.hamming(taps)
    return np.convolve(values, kernel / kernel.sum(), mode="same")


def mpx_snr_db(mpx, reference):
    error = lowpass(mpx / 32768.0 - reference)
    reference = lowpass(reference)
    return 10 * np.log10(np.sum(reference**2) / max(np.sum(error**2), 1e-30))


def modulus_spread(values):
    modulus = np.abs(values)
    return np.std(modulus) / max(np.mean(modulus), 1e-30)


# SIMULATION
def simulate(samples, seed, **options):
    streams = signals.make_streams(samples, seed=seed, **options)
    chip = mpc_model.Chip()
    words = np.zeros((samples, mpc_model.STREAMS), dtype=np.int64)
    ys = np.zeros((samples, mpc_model.STREAMS), dtype=complex)
    for n, frame in enumerate(signals.frames(streams)):
        words[n] = chip.step(frame)
        for s, stream in enumerate(chip.streams):
            ys[n, s] = complex(*stream.last_y)
    mpx = ((words >> 16) ^ 0x8000) - 0x8000
    quality = words & 0xFFFF
    return streams, mpx, quality, ys


def report(samples, seed, window, **options):
    streams, mpx, quality, ys = simulate(samples, seed, **options)
    raw = [run_raw(stream) for stream in streams]
    rows = []
    for start in range(0, samples, window):
        stop = start + window
        quality_mean = np.mean(quality[start:stop])
        out_snr = [mpx_snr_db(mpx[start:stop, s], streams[s]["reference"][start:stop]) for s in range(len(streams))]
        raw_snr = [mpx_snr_db(raw[s][start:stop], streams[s]["reference"][start:stop]) for s in range(len(streams))]
        out_spread = np.mean([modulus_spread(ys[start:stop, s]) for s in range(len(streams))])
        raw_spread = np.mean([modulus_spread(streams[s]["i"][start:stop] + 1j * streams[s]["q"][start:stop])
                              for s in range(len(streams))])
        rows.append((start, stop, quality_mean, np.mean(raw_snr), np.mean(out_snr), raw_spread, out_spread,
                     out_snr, raw_snr))
    return streams, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--window", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--amplitude", type=float, default=0.35, help="mean input modulus")
    parser.add_argument("--snr", type=float, default=35.0, help="input signal-to-noise ratio in dB")
    parser.add_argument("--lambda-shift", type=int, default=mpc_model.LAMBDA_SHIFT)
    parser.add_argument("--ladder-shift", type=int, default=mpc_model.LADDER_SHIFT)
    parser.add_argument("--per-stream", action="store_true")
    arguments = parser.parse_args()

    mpc_model.LAMBDA_SHIFT = arguments.lambda_shift
    mpc_model.LADDER_SHIFT = arguments.ladder_shift

    streams, rows = report(arguments.samples, arguments.seed, arguments.window,
                           amplitude=arguments.amplitude, snr_db=arguments.snr)
    for s, stream in enumerate(streams):
        paths = ", ".join(f"{delay * 1e6:.1f} us {abs(gain):.2f}" for delay, gain in stream["channel"])
        print(f"stream {s} {'stereo' if stream['stereo'] else 'mono'}: {paths}")
    print()
    print(f"{'samples':>13} {'quality':>8} {'raw SNR':>8} {'out SNR':>8} {'raw mod':>8} {'out mod':>8}")
    for start, stop, quality_mean, raw_snr, out_snr, raw_spread, out_spread, per_out, per_raw in rows:
        print(f"{start:>6}-{stop:<6} {quality_mean:8.0f} {raw_snr:8.1f} {out_snr:8.1f} {raw_spread:8.3f} {out_spread:8.3f}")
        if arguments.per_stream:
            print("    out " + " ".join(f"{value:6.1f}" for value in per_out))
            print("    raw " + " ".join(f"{value:6.1f}" for value in per_raw))


if __name__ == "__main__":
    main()
