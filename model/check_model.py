#!/usr/bin/env python3
# Run python3 model/check_model.py to check the reference model against floating point (exit status 1 on a failure).
import math
import random
import sys

import numpy

import swd_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


def wave_tile(k, wavenumber, amplitude, towards, phase=0.3):
    return [[int(round(amplitude * math.cos(2 * math.pi * (k * f / 64 - towards * wavenumber * l / 32) + phase)))
             for l in range(model.LATERAL)] for f in range(model.FRAMES)]


def spectrum_of(samples):
    return model.transform(*model.load_tile(model.tile_words(samples)))


# PRIMITIVES

for value, rounded in ((512, 0), (1536, 2), (-512, 0), (-1536, -2), (513, 1), (-513, -1), (2047, 2)):
    expect(model.rhe(value) == rounded, f"rhe({value}) is {model.rhe(value)}, not {rounded}")
expect(model.TWIDDLES[0] == (1024, 0) and model.TWIDDLES[16] == (0, -1024), "twiddle ROM ends")
for exponent, (real, imaginary) in enumerate(model.TWIDDLES):
    expect(abs(math.hypot(real, imaginary) - 1024) < 1.0, f"twiddle {exponent} magnitude")
expect(model.fit_div(5, 0) == 0x7FFF_FFFF and model.fit_div(-5, 0) == -(1 << 31), "divide by zero")
expect(model.fit_div(-3, 2 << 16) == -1, "divide rounds toward zero")
expect(model.fit_mul(-1, 1 << 15) == 0 and model.fit_mul(1, 1 << 15) == 1, "product rounds half up")
expect(model.fit_sqrt(4 << 16) == 2 << 16 and model.fit_sqrt(-1) == 0, "square root")

# BANK MAPPING

slots = {(model.bank(f, l), model.address(f, l)) for f in range(model.FRAMES) for l in range(model.LATERAL)}
expect(len(slots) == model.POINTS, "bank and address are not unique")
for number, butterflies in enumerate(model.PASSES, start=1):
    for position, (points, _) in enumerate(butterflies):
        group = list(points)
        if len(points) == 2:
            f, l = divmod(points[0], model.LATERAL)
            if l & 1:
                continue
            group += [point + 1 for point in points]
        banks = {model.bank(*divmod(point, model.LATERAL)) for point in group}
        expect(len(banks) == len(group), f"pass {number} butterfly {position} shares a bank")
for f in range(model.FRAMES):
    for pair in range(model.LATERAL // 2):
        expect(model.bank(f, 2 * pair) != model.bank(f, 2 * pair + 1), f"loader pair {f}, {pair} shares a bank")
image = model.set_image(*model.load_tile([(2 * beat + 1) << 16 | 2 * beat for beat in range(model.BEATS)]))
loaded = sorted(word >> 16 for contents in image for word in contents)
expect(loaded == list(range(model.POINTS)) and image[1][16] == 1 << 16, "loaded set image")
positions = {model.spectrum_position(k, m) for k in range(model.FRAMES) for m in range(model.LATERAL)}
expect(len(positions) == model.POINTS, "spectrum positions are not a permutation")

# TRANSFORM AGAINST FLOATING POINT

rng = random.Random(11)
tiles = {
    "noise": [[rng.randint(-32768, 32767) for _ in range(model.LATERAL)] for _ in range(model.FRAMES)],
    "wave": wave_tile(9, 5.6, 12000, 1),
    "small wave": wave_tile(3, 2.2, 300, -1),
    "dc": [[-32768] * model.LATERAL for _ in range(model.FRAMES)],
}
for name, samples in tiles.items():
    spectrum = spectrum_of(samples)
    reference = numpy.fft.fft2(numpy.array(samples, dtype=float))
    fixed = numpy.array([[complex(*spectrum.bin(k, m)) for m in range(model.LATERAL)]
                         for k in range(model.FRAMES)]) * 2.0 ** spectrum.exponent
    error = numpy.abs(fixed - reference)
    peak = numpy.abs(reference).max()
    rms = math.sqrt((numpy.abs(reference) ** 2).mean())
    # The floor of the pre-shift biases the DC bin by up to 0.375 of a pass-1 step a point.
    expect(error[0, 0] <= 0.375 * 4 * model.POINTS + 0.01 * peak, f"DC of the {name} tile is off by {error[0, 0]:.0f}")
    error[0, 0] = 0.0
    expect(error.max() < 0.005 * peak, f"transform of the {name} tile is off by {error.max() / peak:.2%} of its peak")
    expect(math.sqrt((error ** 2).mean()) < 0.01 * rms, f"transform of the {name} tile has an RMS error above 1%")
    expect(spectrum.saturations == 0, f"transform of the {name} tile saturates")

# BUTTERFLY OUTPUT RANGE

# Each tile reaches one of the largest butterfly outputs of a legal tile, and none is clamped.
def square_tone(k, m):
    return [[32767 if math.cos(2 * math.pi * (k * f / 64 + m * l / 32) + 0.01) >= 0 else -32768
             for l in range(model.LATERAL)] for f in range(model.FRAMES)]


extremes = {
    "full-scale DC": ([[-32768] * model.LATERAL for _ in range(model.FRAMES)], {1: 32768, 3: 32768}),
    "bin 2 square wave": ([[32767 if (f >> 4) % 2 == 0 else -32768] * model.LATERAL for f in range(model.FRAMES)],
                          {1: 32766, 2: 21408}),
    "square tone (4, 0)": (square_tone(4, 0), {2: 23167}),
    "square tone (16, 2)": (square_tone(16, 2), {5: 23165}),
}
for name, (samples, largest) in extremes.items():
    spectrum = spectrum_of(samples)
    expect(spectrum.saturations == 0, f"transform of the {name} tile saturates")
    for number, part in largest.items():
        found = spectrum.passes[number - 1].largest
        expect(found == part, f"largest part of pass {number} for the {name} tile is {found}, not {part}")

# A pass input that no tile produces: output 1 of the butterfly turns its four inputs into equal
# terms of 8,191 + 8,191j, and the 45-degree twiddle takes the real part of their sum to 46,330.
coherent = [(32764, 32764), (-32764, 32764), (-32764, -32764), (32764, -32764)]
real, imaginary = [list(parts) for parts in zip(*coherent)]
statistics = model.PassStatistics()
model.run_pass(real, imaginary, [((0, 1, 2, 3), (0, 8, 0, 0))], 2, statistics)
expect(statistics.largest == 46330 and statistics.saturations == 1 and real[1] == 32767,
       f"coherent butterfly gives {statistics.largest}, {statistics.saturations} clamped, {real[1]}")

# VELOCITY AGAINST TRAVELLING WAVES

# The parabola on the power of an unwindowed peak is biased towards the nearest bin by up
# to 0.28 bin, so the refined wavenumber is held to 0.3 bin, and to rounding at whole and half bins.
vscale = 0x1800
for towards, direction in ((1, 0), (-1, 1)):
    for k, wavenumber in ((4, 3.0), (7, 4.5), (12, 6.3), (18, 9.0), (23, 11.7), (30, 13.2)):
        config = model.Config(band_lo=k, band_hi=k, direction=direction, vscale=vscale)
        other = float(int(16.0 - wavenumber) if abs(8.0 - wavenumber) > 1.5 else int(wavenumber) + 4)
        samples = (numpy.array(wave_tile(k, wavenumber, 8000, towards))
                   + numpy.array(wave_tile(k, other, 8000, -towards, 1.1)))
        result = model.search(spectrum_of(samples.tolist()), config)[0]
        analytic = (vscale / 4096) * k / wavenumber
        refined = (128 * result.peak + result.fraction) / 128
        label = f"wave at bin {k}, wavenumber {wavenumber}, direction {direction}"
        expect(result.status == model.STATUS_VALID, f"{label} is not valid")
        expect(abs(refined - wavenumber) < 0.3, f"{label} found at {refined}")
        expect(abs(result.velocity / 4096 - analytic) < analytic * 0.3 / (wavenumber - 0.3),
               f"{label}: {result.velocity / 4096:.3f} m/s, not {analytic:.3f}")
        if wavenumber * 2 == int(wavenumber * 2):
            expect(abs(refined - wavenumber) <= (0 if wavenumber == int(wavenumber) else 2 / 128), f"{label} not exact")

# FIT AGAINST THE KELVIN-VOIGT MODEL

fstep = 0xFB54
for energy, viscosity, band in ((1.5, 0.3, (2, 25)), (6.0, 0.5, (4, 19)), (12.0, 1.5, (4, 19)),
                                (25.0, 1.0, (1, 24)), (50.0, 2.0, (1, 24)), (3.0, 0.6, (1, 8))):
    points = []
    for k in range(band[0], band[1] + 1):
        omega = k * fstep / 65536
        s = math.sqrt(energy ** 2 + (omega * viscosity) ** 2)
        velocity = int(math.sqrt(2 * s * s / (energy + s)) * 4096)
        points.append((k, velocity << 4))
    fitted_energy, fitted_viscosity = model.kelvin_voigt_fit(points, fstep, 0x10000)
    expect(abs(fitted_energy / 65536 - energy) < 0.001 * energy,
           f"fit E {fitted_energy / 65536:.4f}, not {energy}")
    expect(abs(fitted_viscosity / 65536 - viscosity) < 0.001 * viscosity,
           f"fit V {fitted_viscosity / 65536:.4f}, not {viscosity}")

# STREAM, FRAMING AND RECORDS

samples = wave_tile(5, 4.4, 6000, 1)
data = model.tile_words(samples)
clean = [(word, position == 0, position == 0) for position, word in enumerate(data)]
writes = [(0, model.ADDR_BAND, 3 | (8 << 8)), (0, model.ADDR_BAND, 3 | (30 << 8)), (500, model.ADDR_BAND, 4 | (6 << 8))]
outcome = model.run_stream(writes, clean)
expect(outcome.configs[0].band_hi == 8, "rejected BAND write was taken")
words = outcome.words()
header, bins, fit = words[0], words[1:7], words[7]
valid = sum(1 for word in bins if word >> 28 == model.RECORD_BIN << 2)
expect(header >> 30 == model.RECORD_TILE and (header >> 21) & 1 == 1, "tile header")
expect(all(word >> 30 == model.RECORD_BIN for word in bins), "six bin words with band 3 to 8")
expect(fit >> 30 == model.RECORD_FIT and (fit >> 8) & 0xFF == valid and fit & 0xFF == 1, "fit header")
expect(len(words) == 8 + (2 if valid >= 3 else 0), "fit record length")
noisy = [(7, False, False)] + [(word, position == 0, False) for position, word in enumerate(data[:40])] + clean
framed = model.run_stream(writes, noisy)
expect(framed.frame_errors == 2, "framing errors")
expect(framed.words() == outcome.words(), "a dropped partial tile changed the records")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_model: {len(failures)} failures")
sys.exit(1 if failures else 0)
