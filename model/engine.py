# Engine datapath model
import sys

import numpy as np

from fixed import fits, rnd, sat, sgn3, twiddles

BLOCK = 128
FFT_POINTS = 64
BAND_BINS = 32
KEPT = 16
SYMBOLS = 8

FORWARD_64 = twiddles(64, 256)
FORWARD_128 = twiddles(128, 256)
INVERSE_32 = twiddles(32, 256, inverse=True)
EXACT_16 = twiddles(16, 64)

# Band bin j is inverse-FFT index q = j ^ 16, and the other way round
BIN_OF_INDEX = np.arange(BAND_BINS) ^ 16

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


def real_split(z_real, z_imag):
    k = np.arange(FFT_POINTS + 1)
    mirror = (FFT_POINTS - k) % FFT_POINTS
    k_real = z_real[..., k % FFT_POINTS]
    k_imag = z_imag[..., k % FFT_POINTS]
    m_real = z_real[..., mirror]
    m_imag = z_imag[..., mirror]

    # A = Z[k] + conj(Z[-k]), B = Z[k] - conj(Z[-k])
    a_real = k_real + m_real
    a_imag = k_imag - m_imag
    rot_real, rot_imag = rotate(k_real - m_real, k_imag + m_imag, FORWARD_128, k)

    # Multiply by -j and halve
    x_real = rnd(a_real + rot_imag, 1)
    x_imag = rnd(a_imag - rot_real, 1)
    assert fits(x_real, 16) and fits(x_imag, 16), "real split overflow"
    return x_real, x_imag


def split_band(x_real, x_imag, start):
    # Select 32 bins from start (per block), zero outside 0..64, scale to 12 bits
    index = start[..., None] + np.arange(BAND_BINS)
    inside = (index >= 0) & (index <= FFT_POINTS)
    safe = np.clip(index, 0, FFT_POINTS)
    real = np.take_along_axis(x_real, safe, axis=-1)
    imag = np.take_along_axis(x_imag, safe, axis=-1)
    real = np.where(inside, sat(rnd(real, 3), 12), 0)
    imag = np.where(inside, sat(rnd(imag, 3), 12), 0)
    return real, imag


def equalize(first, second, coef_first, coef_second):
    # Return sat(rnd(h1 * first + h2 * second, 7), 12) per part
    h1r, h1i = coef_first
    h2r, h2i = coef_second
    real = h1r * first[0] - h1i * first[1] + h2r * second[0] - h2i * second[1]
    imag = h1r * first[1] + h1i * first[0] + h2r * second[1] + h2i * second[0]
    return sat(rnd(real, 7), 12), sat(rnd(imag, 7), 12)


def error_spectrum(centre_real, centre_imag, radius):
    # Return eps[m] and F[k] = sum eps[m] W16^(m k), exact
    magnitude = centre_real * centre_real + centre_imag * centre_imag
    error = sgn3(radius - magnitude)
    eps_real = error * sgn3(centre_real)
    eps_imag = error * sgn3(centre_imag)
    exponent = (np.arange(16)[:, None] * np.arange(SYMBOLS)[None, :]) % 16
    wr = EXACT_16[0][exponent]
    wi = EXACT_16[1][exponent]
    f_real = eps_real @ wr.T - eps_imag @ wi.T
    f_imag = eps_real @ wi.T + eps_imag @ wr.T
    return eps_real, eps_imag, f_real, f_imag


def sign_product(error, data):
    # Return csgn3(csgn3(E) * conj(csgn3(X)))
    er, ei = sgn3(error[0]), sgn3(error[1])
    xr, xi = sgn3(data[0]), sgn3(data[1])
    return sgn3(er * xr + ei * xi), sgn3(ei * xr - er * xi)


def engine_batch(x, offset, coefs, radius):
    """Process blocks in parallel.

    x: (B, 128) samples; offset: (B,) bin offsets; coefs: (32, 4, 2) or (B, 32, 4, 2)
    broadcast values (band bin j, hxx hxy hyx hyy, re im); radius: cma_radius.
    """
    x = np.asarray(x, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    coefs = np.asarray(coefs, dtype=np.int64)
    if coefs.ndim == 3:
        coefs = np.broadcast_to(coefs, x.shape[:1] + coefs.shape)
    assert fits(x, 8) and np.all(np.abs(offset) <= 7) and fits(coefs, 10)
    result = {}

    # Real FFT
    z_real = x[:, 0::2]
    z_imag = x[:, 1::2]
    big_real, big_imag, stages = dif_fft(z_real, z_imag, FORWARD_64, 9)
    assert fits(big_real, 15) and fits(big_imag, 15)
    x_real, x_imag = real_split(big_real, big_imag)
    result.update(z=(z_real, z_imag), Z=(big_real, big_imag), X=(x_real, x_imag),
                  fft_stages=stages)

    # Split
    xx = split_band(x_real, x_imag, offset)
    xy = split_band(x_real, x_imag, offset + 32)

    # Equalize
    h = [(coefs[:, :, c, 0], coefs[:, :, c, 1]) for c in range(4)]
    yx = equalize(xx, xy, h[0], h[1])
    yy = equalize(xx, xy, h[2], h[3])
    result.update(Xx=xx, Xy=xy, Yx=yx, Yy=yy)

    # Inverse FFT per tributary
    for name, band in (("x", yx), ("y", yy)):
        u_real, u_imag, stages = dif_fft(band[0][:, BIN_OF_INDEX], band[1][:, BIN_OF_INDEX],
                                         INVERSE_32, 13)
        kept = (sat(rnd(u_real[:, KEPT:], 2), 8), sat(rnd(u_imag[:, KEPT:], 2), 8))
        result["u_" + name] = (u_real, u_imag)
        result["y_" + name] = kept
        result["ifft_stages_" + name] = stages

    # Output order and packing
    y_x, y_y = result["y_x"], result["y_y"]
    samples_real = np.stack([y_x[0][:, 0::2], y_y[0][:, 0::2], y_x[0][:, 1::2], y_y[0][:, 1::2]],
                            axis=-1).reshape(-1, 32)
    samples_imag = np.stack([y_x[1][:, 0::2], y_y[1][:, 0::2], y_x[1][:, 1::2], y_y[1][:, 1::2]],
                            axis=-1).reshape(-1, 32)
    result["out"] = ((samples_imag & 0xFF) << 8) | (samples_real & 0xFF)

    # Error spectra at the symbol centres
    sign = np.where(np.arange(BAND_BINS) % 2 == 0, 1, -1)
    spectra = {}
    for name in ("x", "y"):
        eps_real, eps_imag, f_real, f_imag = error_spectrum(result["y_" + name][0][:, 0::2],
                                                            result["y_" + name][1][:, 0::2],
                                                            radius)
        result["eps_" + name] = (eps_real, eps_imag)
        result["F_" + name] = (f_real, f_imag)
        spectra[name] = (sign * np.tile(f_real, 2), sign * np.tile(f_imag, 2))

    # Gradient signs in inverse-FFT order q, coefficient order hxx hxy hyx hyy
    inputs = {"x": (xx[0][:, BIN_OF_INDEX], xx[1][:, BIN_OF_INDEX]),
              "y": (xy[0][:, BIN_OF_INDEX], xy[1][:, BIN_OF_INDEX])}
    parts = []
    for out_name, in_name in (("x", "x"), ("x", "y"), ("y", "x"), ("y", "y")):
        parts.extend(sign_product(spectra[out_name], inputs[in_name]))
    signs = np.stack(parts, axis=-1)
    codes = np.where(signs < 0, 3, signs)
    result["grad"] = np.sum(codes << (2 * np.arange(8)), axis=-1)
    result["grad_signs"] = signs[:, BIN_OF_INDEX, :].reshape(-1, BAND_BINS, 4, 2)
    return result


def as_complex_list(pair):
    return [(int(r), int(i)) for r, i in zip(pair[0], pair[1])]


def engine_block(x, offset, coefs, radius):
    """Process one block; return every intermediate as Python ints.

    coefs[j] = (hxx, hxy, hyx, hyy), each an (re, im) pair of 10-bit broadcast values.
    """
    batch = engine_batch(np.asarray(x)[None, :], [offset], np.asarray(coefs)[None], radius)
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


def self_check(trials=200, seed=1):
    rng = np.random.default_rng(seed)
    identity = [((128, 0), (0, 0), (0, 0), (128, 0))] * BAND_BINS
    errors = {"FFT": [], "real split": []}
    for trial in range(trials):
        # Use full-scale noise and extreme values to exercise the widths
        scale = 128 if trial % 2 else 40
        x = np.clip(np.round(rng.normal(0, scale, BLOCK)), -128, 127).astype(np.int64)
        if trial % 5 == 0:
            x = rng.choice([-128, 127], BLOCK)
        result = engine_block(x, int(rng.integers(-7, 8)), identity, 2048)

        # Compare both FFT steps with floating point
        reference = np.fft.fft(x[0::2] + 1j * x[1::2])
        model = np.array([complex(*v) for v in result["Z"]])
        errors["FFT"].append(np.abs(model - reference))
        reference = np.fft.fft(x)[:FFT_POINTS + 1]
        model = np.array([complex(*v) for v in result["X"]])
        errors["real split"].append(np.abs(model - reference))

    # Compare the band, equalizer and inverse FFT with floating point at a moderate level
    coefs = rng.integers(-90, 91, (BAND_BINS, 4, 2))
    coefs[:, 0, 0] += 128
    coefs[:, 3, 0] += 128
    matrix = coefs[..., 0] + 1j * coefs[..., 1]
    output_errors = []
    worst_spectrum = 0
    for trial in range(trials):
        x = np.clip(np.round(rng.normal(0, 12, BLOCK)), -128, 127).astype(np.int64)
        offset = int(rng.integers(-7, 8))
        result = engine_block(x, offset, coefs.tolist(), 1024)
        spectrum = np.concatenate([np.fft.fft(x)[:FFT_POINTS + 1], np.zeros(8)])
        index = offset + np.arange(BAND_BINS)
        band_x = np.where(index >= 0, spectrum[index], 0) / 8
        band_y = spectrum[index + 32] / 8
        for name, row in (("y_x", 0), ("y_y", 2)):
            equalized = (matrix[:, row] * band_x + matrix[:, row + 1] * band_y) / 128
            reference = 32 * np.fft.ifft(equalized[BIN_OF_INDEX])[KEPT:] / 4
            model = np.array([complex(*v) for v in result[name]])
            output_errors.append(np.abs(model - reference))

        # Check the error spectrum against a 32-point DFT of the placed error signs
        for name in ("x", "y"):
            placed = np.zeros(BAND_BINS, dtype=complex)
            placed[KEPT::2] = [complex(*v) for v in result["eps_" + name]]
            reference = np.fft.fft(placed)[:16] * (-1) ** np.arange(16)
            model = np.array([complex(*v) for v in result["F_" + name]]) / 64
            worst_spectrum = max(worst_spectrum, np.max(np.abs(model - reference)))
    output_errors = np.concatenate(output_errors)
    output_rms = np.sqrt(np.mean(output_errors ** 2))
    print(f"engine self-check: kept output against floating point, error rms {output_rms:.2f} LSB, "
          f"worst {np.max(output_errors):.2f} LSB; error spectrum, worst {worst_spectrum:.3f}")
    assert output_rms < 1.5 and np.max(output_errors) < 6 and worst_spectrum < 0.1, \
        "engine does not match floating point"

    # Six unscaled stages each round by half an LSB, so a few LSB of error is expected
    for name, values in errors.items():
        values = np.concatenate(values)
        worst = np.max(values)
        rms = np.sqrt(np.mean(values ** 2))
        print(f"engine self-check: {name} against numpy.fft over {trials} blocks, "
              f"error rms {rms:.2f} LSB, worst {worst:.2f} LSB")
        assert rms < 4 and worst < 16, f"{name} does not match numpy.fft"


if __name__ == "__main__":
    self_check(int(sys.argv[1]) if len(sys.argv) > 1 else 200)
