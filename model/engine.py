# Engine datapath model
import argparse
import sys

import numpy as np

from fixed import fits, rnd, sat, sgn3
from sizes import FFT_LENGTH, LENGTHS, Sizes


def rotate(real, imag, table, index):
    wr = table[0][index]
    wi = table[1][index]
    return rnd(real * wr - imag * wi, 8), rnd(real * wi + imag * wr, 8)


def bit_reversed(points):
    bits = points.bit_length() - 1
    return np.array([int(format(n, f"0{bits}b")[::-1], 2) for n in range(points)])


def dif_fft(real, imag, table, base_width):
    # Run the radix-2 DIF stages, stage s fitting base_width + s bits; return natural order
    points = real.shape[-1]
    stages = points.bit_length() - 1
    batch = real.shape[:-1]
    stage_outputs = []
    for s in range(1, stages + 1):
        span = points >> s
        shape = batch + (points // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)

        # Form sum and rotated difference of each butterfly
        sum_real = real[..., 0, :] + real[..., 1, :]
        sum_imag = imag[..., 0, :] + imag[..., 1, :]
        index = np.arange(span) << (s - 1)
        diff_real, diff_imag = rotate(real[..., 0, :] - real[..., 1, :],
                                      imag[..., 0, :] - imag[..., 1, :], table, index)
        real = np.stack([sum_real, diff_real], axis=-2).reshape(batch + (points,))
        imag = np.stack([sum_imag, diff_imag], axis=-2).reshape(batch + (points,))

        assert fits(real, base_width + s) and fits(imag, base_width + s), f"stage {s} overflow"
        stage_outputs.append((real, imag))
    order = bit_reversed(points)
    return real[..., order], imag[..., order], stage_outputs


def real_split(z_real, z_imag, sizes):
    points = sizes.fft_points
    k = np.arange(points + 1)
    mirror = (points - k) % points
    k_real = z_real[..., k % points]
    k_imag = z_imag[..., k % points]
    m_real = z_real[..., mirror]
    m_imag = z_imag[..., mirror]

    # A = Z[k] + conj(Z[-k]), B = Z[k] - conj(Z[-k])
    a_real = k_real + m_real
    a_imag = k_imag - m_imag
    rot_real, rot_imag = rotate(k_real - m_real, k_imag + m_imag, sizes.split_twiddles, k)

    # Multiply by -j and halve
    x_real = rnd(a_real + rot_imag, 1)
    x_imag = rnd(a_imag - rot_real, 1)
    width = sizes.spectrum_width
    assert fits(x_real, width) and fits(x_imag, width), "real split overflow"
    return x_real, x_imag


def split_band(x_real, x_imag, start, sizes):
    # Select the band bins from start (per block), zero outside 0..N/2, scale to 12 bits
    index = start[..., None] + np.arange(sizes.band_bins)
    inside = (index >= 0) & (index <= sizes.fft_points)
    safe = np.clip(index, 0, sizes.fft_points)
    real = np.take_along_axis(x_real, safe, axis=-1)
    imag = np.take_along_axis(x_imag, safe, axis=-1)
    real = np.where(inside, sat(rnd(real, sizes.split_shift), 12), 0)
    imag = np.where(inside, sat(rnd(imag, sizes.split_shift), 12), 0)
    return real, imag


def equalize(first, second, coef_first, coef_second):
    # Return sat(rnd(h1 * first + h2 * second, 7), 12) per part
    h1r, h1i = coef_first
    h2r, h2i = coef_second
    real = h1r * first[0] - h1i * first[1] + h2r * second[0] - h2i * second[1]
    imag = h1r * first[1] + h1i * first[0] + h2r * second[1] + h2i * second[0]
    return sat(rnd(real, 7), 12), sat(rnd(imag, 7), 12)


def error_spectrum(centre_real, centre_imag, radius, sizes):
    # Return eps[m] and F[k] = sum eps[m] W^(m k) over N/8 points, exact
    magnitude = centre_real * centre_real + centre_imag * centre_imag
    error = sgn3(radius - magnitude)
    eps_real = error * sgn3(centre_real)
    eps_imag = error * sgn3(centre_imag)
    points = sizes.error_points
    exponent = (np.arange(points)[:, None] * np.arange(sizes.symbols)[None, :]) % points
    wr = sizes.error_twiddles[0][exponent]
    wi = sizes.error_twiddles[1][exponent]
    f_real = eps_real @ wr.T - eps_imag @ wi.T
    f_imag = eps_real @ wi.T + eps_imag @ wr.T
    return eps_real, eps_imag, f_real, f_imag


def sign_product(error, data):
    # Return csgn3(csgn3(E) * conj(csgn3(X)))
    er, ei = sgn3(error[0]), sgn3(error[1])
    xr, xi = sgn3(data[0]), sgn3(data[1])
    return sgn3(er * xr + ei * xi), sgn3(ei * xr - er * xi)


def engine_batch(x, offset, coefs, radius, sizes):
    """Process blocks in parallel.

    x: (B, N) samples; offset: (B,) bin offsets; coefs: (N/4, 4, 2) or (B, N/4, 4, 2)
    broadcast values (band bin j, hxx hxy hyx hyy, re im); radius: cma_radius.
    """
    x = np.asarray(x, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    coefs = np.asarray(coefs, dtype=np.int64)
    if coefs.ndim == 3:
        coefs = np.broadcast_to(coefs, x.shape[:1] + coefs.shape)
    assert x.shape[-1] == sizes.fft_length and coefs.shape[-3] == sizes.band_bins
    assert fits(x, 8) and np.all(np.abs(offset) <= sizes.offset_limit) and fits(coefs, 10)
    bin_of_index = sizes.bin_of_index
    result = {}

    # Real FFT
    z_real = x[:, 0::2]
    z_imag = x[:, 1::2]
    big_real, big_imag, stages = dif_fft(z_real, z_imag, sizes.forward_twiddles, 9)
    assert fits(big_real, 9 + sizes.fft_stages) and fits(big_imag, 9 + sizes.fft_stages)
    x_real, x_imag = real_split(big_real, big_imag, sizes)
    result.update(z=(z_real, z_imag), Z=(big_real, big_imag), X=(x_real, x_imag),
                  fft_stages=stages)

    # Split
    xx = split_band(x_real, x_imag, offset, sizes)
    xy = split_band(x_real, x_imag, offset + sizes.band_bins, sizes)

    # Equalize
    h = [(coefs[:, :, c, 0], coefs[:, :, c, 1]) for c in range(4)]
    yx = equalize(xx, xy, h[0], h[1])
    yy = equalize(xx, xy, h[2], h[3])
    result.update(Xx=xx, Xy=xy, Yx=yx, Yy=yy)

    # Inverse FFT per tributary
    for name, band in (("x", yx), ("y", yy)):
        u_real, u_imag, stages = dif_fft(band[0][:, bin_of_index], band[1][:, bin_of_index],
                                         sizes.inverse_twiddles, 13)
        kept = (sat(rnd(u_real[:, sizes.kept:], 2), 8), sat(rnd(u_imag[:, sizes.kept:], 2), 8))
        result["u_" + name] = (u_real, u_imag)
        result["y_" + name] = kept
        result["ifft_stages_" + name] = stages

    # Output order and packing
    y_x, y_y = result["y_x"], result["y_y"]
    samples_real = np.stack([y_x[0][:, 0::2], y_y[0][:, 0::2], y_x[0][:, 1::2], y_y[0][:, 1::2]],
                            axis=-1).reshape(-1, 2 * sizes.kept)
    samples_imag = np.stack([y_x[1][:, 0::2], y_y[1][:, 0::2], y_x[1][:, 1::2], y_y[1][:, 1::2]],
                            axis=-1).reshape(-1, 2 * sizes.kept)
    result["out"] = ((samples_imag & 0xFF) << 8) | (samples_real & 0xFF)

    # Error spectra at the symbol centres
    sign = np.where(np.arange(sizes.band_bins) % 2 == 0, 1, -1)
    spectra = {}
    for name in ("x", "y"):
        eps_real, eps_imag, f_real, f_imag = error_spectrum(result["y_" + name][0][:, 0::2],
                                                            result["y_" + name][1][:, 0::2],
                                                            radius, sizes)
        result["eps_" + name] = (eps_real, eps_imag)
        result["F_" + name] = (f_real, f_imag)
        spectra[name] = (sign * np.tile(f_real, 2), sign * np.tile(f_imag, 2))

    # Gradient signs in inverse-FFT order q, coefficient order hxx hxy hyx hyy
    inputs = {"x": (xx[0][:, bin_of_index], xx[1][:, bin_of_index]),
              "y": (xy[0][:, bin_of_index], xy[1][:, bin_of_index])}
    parts = []
    for out_name, in_name in (("x", "x"), ("x", "y"), ("y", "x"), ("y", "y")):
        parts.extend(sign_product(spectra[out_name], inputs[in_name]))
    signs = np.stack(parts, axis=-1)
    codes = np.where(signs < 0, 3, signs)
    result["grad"] = np.sum(codes << (2 * np.arange(8)), axis=-1)
    result["grad_signs"] = signs[:, bin_of_index, :].reshape(-1, sizes.band_bins, 4, 2)
    return result


def as_complex_list(pair):
    return [(int(r), int(i)) for r, i in zip(pair[0], pair[1])]


def engine_block(x, offset, coefs, radius, sizes):
    """Process one block; return every intermediate as Python ints.

    coefs[j] = (hxx, hxy, hyx, hyy), each an (re, im) pair of 10-bit broadcast values.
    """
    batch = engine_batch(np.asarray(x)[None, :], [offset], np.asarray(coefs)[None], radius,
                         sizes)
    result = {}
    for name in ("z", "Z", "X", "Xx", "Xy", "Yx", "Yy", "u_x", "u_y", "y_x", "y_y",
                 "eps_x", "eps_y", "F_x", "F_y"):
        result[name] = as_complex_list((batch[name][0][0], batch[name][1][0]))
    for name in ("fft_stages", "ifft_stages_x", "ifft_stages_y"):
        result[name] = [as_complex_list((real[0], imag[0])) for real, imag in batch[name]]
    result["out"] = [int(v) for v in batch["out"][0]]
    result["grad"] = [int(v) for v in batch["grad"][0]]
    return result


def coef_word(bin_coefs):
    # Pack one bin's broadcast as the 80-bit coef_data value
    word = 0
    for index, (real, imag) in enumerate(bin_coefs):
        word |= (real & 0x3FF) << (20 * index)
        word |= (imag & 0x3FF) << (20 * index + 10)
    return word


def self_check(sizes, trials=200, seed=1):
    rng = np.random.default_rng(seed)
    length = sizes.fft_length
    limit = sizes.offset_limit
    band_bins = sizes.band_bins
    identity = [((128, 0), (0, 0), (0, 0), (128, 0))] * band_bins
    errors = {"FFT": [], "real split": []}
    for trial in range(trials):
        # Use full-scale noise and extreme values to exercise the widths
        scale = 128 if trial % 2 else 40
        x = np.clip(np.round(rng.normal(0, scale, length)), -128, 127).astype(np.int64)
        if trial % 5 == 0:
            x = rng.choice([-128, 127], length)
        result = engine_block(x, int(rng.integers(-limit, limit + 1)), identity, 2048, sizes)

        # Compare both FFT steps with floating point
        reference = np.fft.fft(x[0::2] + 1j * x[1::2])
        model = np.array([complex(*v) for v in result["Z"]])
        errors["FFT"].append(np.abs(model - reference))
        reference = np.fft.fft(x)[:sizes.fft_points + 1]
        model = np.array([complex(*v) for v in result["X"]])
        errors["real split"].append(np.abs(model - reference))

    # Compare the band, equalizer and inverse FFT with floating point at a moderate level
    coefs = rng.integers(-90, 91, (band_bins, 4, 2))
    coefs[:, 0, 0] += 128
    coefs[:, 3, 0] += 128
    matrix = coefs[..., 0] + 1j * coefs[..., 1]
    output_errors = []
    worst_spectrum = 0
    for trial in range(trials):
        x = np.clip(np.round(rng.normal(0, 12, length)), -128, 127).astype(np.int64)
        offset = int(rng.integers(-limit, limit + 1))
        result = engine_block(x, offset, coefs.tolist(), 1024, sizes)
        spectrum = np.concatenate([np.fft.fft(x)[:sizes.fft_points + 1], np.zeros(limit + 1)])
        index = offset + np.arange(band_bins)
        band_x = np.where(index >= 0, spectrum[index], 0) / 2 ** sizes.split_shift
        band_y = spectrum[index + band_bins] / 2 ** sizes.split_shift
        for name, row in (("y_x", 0), ("y_y", 2)):
            equalized = (matrix[:, row] * band_x + matrix[:, row + 1] * band_y) / 128
            reference = band_bins * np.fft.ifft(equalized[sizes.bin_of_index])[sizes.kept:] / 4
            model = np.array([complex(*v) for v in result[name]])
            output_errors.append(np.abs(model - reference))

        # Check the error spectrum against an N/4-point DFT of the placed error signs
        for name in ("x", "y"):
            placed = np.zeros(band_bins, dtype=complex)
            placed[sizes.kept::2] = [complex(*v) for v in result["eps_" + name]]
            points = sizes.error_points
            reference = np.fft.fft(placed)[:points] * (-1) ** np.arange(points)
            model = np.array([complex(*v) for v in result["F_" + name]]) / 64
            worst_spectrum = max(worst_spectrum, np.max(np.abs(model - reference)))
    output_errors = np.concatenate(output_errors)
    output_rms = np.sqrt(np.mean(output_errors ** 2))
    print(f"engine self-check: kept output against floating point, error rms {output_rms:.2f} LSB, "
          f"worst {np.max(output_errors):.2f} LSB; error spectrum, worst {worst_spectrum:.3f}")

    # Scale the limits set at length 128: rounding noise grows with the square root of the
    # transform size, and the twiddle errors of the N/16 error terms add up linearly
    growth = length / 128
    assert (output_rms < 1.5 * np.sqrt(growth) and np.max(output_errors) < 6 * np.sqrt(growth)
            and worst_spectrum < 0.1 * growth), "engine does not match floating point"

    # Every unscaled stage rounds by half an LSB, so a few LSB of error is expected
    for name, values in errors.items():
        values = np.concatenate(values)
        worst = np.max(values)
        rms = np.sqrt(np.mean(values ** 2))
        print(f"engine self-check: {name} against numpy.fft over {trials} blocks, "
              f"error rms {rms:.2f} LSB, worst {worst:.2f} LSB")
        assert rms < 4 * np.sqrt(growth) and worst < 16 * np.sqrt(growth), \
            f"{name} does not match numpy.fft"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trials", nargs="?", type=int, default=200)
    parser.add_argument("--length", type=int, choices=LENGTHS, default=FFT_LENGTH,
                        help="FFT_LENGTH of the design")
    arguments = parser.parse_args()
    self_check(Sizes(arguments.length), arguments.trials)
    return 0


if __name__ == "__main__":
    sys.exit(main())
