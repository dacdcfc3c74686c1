# -----------------------------------------------------------------------------
# test_model.py  Arithmetic corners and case files of the model
# -----------------------------------------------------------------------------

import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sve_model as model
import write_cases


def surface_with(entries):
    surface = np.zeros(model.LAGS, dtype=np.int64)
    for (dr, da), value in entries.items():
        surface[model.lag_index(dr, da)] = value
    return surface


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("num, den, expected", [
    (5, 2, 2), (7, 2, 4), (3, 2, 2), (1, 2, 0),
    (-1, 2, 0), (-3, 2, -2), (-5, 2, -2), (-7, 2, -4),
    (10, 4, 2), (-10, 4, -2), (14, 4, 4), (-14, 4, -4),
    (7, 3, 2), (8, 3, 3), (-7, 3, -2), (-8, 3, -3),
])
def test_rhe_div_ties_to_even(num, den, expected):
    assert model.rhe_div(num, den) == expected


def test_rhe_div_matches_exact_rounding():
    # Fraction rounds half to even
    for den in range(1, 40):
        for num in range(-300, 301):
            assert model.rhe_div(num, den) == round(Fraction(num, den)), (num, den)


def test_rhe_div_arrays_match_scalars():
    nums = np.arange(-1000, 1001, dtype=np.int64)
    for den in (1, 2, 3, 8, 49, 16384):
        rounded = model.rhe_div(nums, den)
        assert [int(v) for v in rounded] == [model.rhe_div(int(n), den) for n in nums]


def test_rhe_shift_halves():
    values = [-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5]
    assert [model.rhe_shift(v, 1) for v in values] == [-2, -2, -2, -1, 0, 0, 0, 1, 2, 2, 2]


def test_sat18_limits():
    assert model.sat18(131071) == 131071
    assert model.sat18(131072) == 131071
    assert model.sat18(-131072) == -131072
    assert model.sat18(-131073) == -131072
    clipped = model.sat18(np.array([-10 ** 9, -131073, 0, 131072, 10 ** 9]))
    assert clipped.tolist() == [-131072, -131072, 0, 131071, 131071]


def test_sat16_limits():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768


# -----------------------------------------------------------------------------
# IFFT and intensity
# -----------------------------------------------------------------------------

def test_twiddle_table_follows_rule():
    for e, (wr, wi) in enumerate(model.TWIDDLES):
        assert wr == round(16384 * math.cos(2 * math.pi * e / 16))
        assert wi == round(16384 * math.sin(2 * math.pi * e / 16))


def test_twiddle_exponents():
    assert model.TWIDDLE_EXPONENT == (0, 0, 0, 0, 0, 2, 4, 6, 0, 1, 2, 3, 0, 3, 6, 9)


def test_ifft_matches_numpy_within_rounding():
    rng = np.random.default_rng(7)
    real = rng.integers(-32768, 32768, (4096, 16))
    imag = rng.integers(-32768, 32768, (4096, 16))
    xr, xi = model.ifft16(real, imag)
    error = (xr + 1j * xi) - np.fft.ifft(real + 1j * imag, axis=-1)

    # Bound: four roundings of at most sqrt(2)/2 each, plus the twiddle
    # quantization (sqrt(2)/2 / 16384 of a magnitude up to 32768 sqrt(2)).
    bound = 4 * math.sqrt(2) / 2 + (math.sqrt(2) / 2 / 16384) * 32768 * math.sqrt(2) * 1.001
    assert np.abs(error).max() <= bound

    # a floor or a half-up rounding would bias the mean
    assert abs(error.real.mean()) < 0.02
    assert abs(error.imag.mean()) < 0.02
    assert np.sqrt((np.abs(error) ** 2).mean()) < 0.8


@pytest.mark.parametrize("pixel", range(16))
def test_delta_lands_on_its_pixel(pixel):
    tone = np.rint(1000 * np.exp(-2j * np.pi * np.arange(16) * pixel / 16))
    xr, xi = model.ifft16(tone.real.astype(np.int64), tone.imag.astype(np.int64))
    image = model.intensity(xr, xi, 12)
    expected = np.zeros(16, dtype=np.uint8)
    expected[pixel] = 244
    assert image.tolist() == expected.tolist()


def test_single_bin_spreads_over_all_pixels():
    real = np.zeros(16, dtype=np.int64)
    imag = np.zeros(16, dtype=np.int64)
    real[0] = 16000
    xr, xi = model.ifft16(real, imag)
    assert xr.tolist() == [1000] * 16 and xi.tolist() == [0] * 16
    assert model.intensity(xr, xi, 12).tolist() == [244] * 16


def test_halving_clamps_18_bit_inputs():
    # Only reachable with 18-bit inputs, which the port cannot deliver.
    trace = {}
    real = np.zeros(16, dtype=np.int64)
    imag = np.zeros(16, dtype=np.int64)
    real[0] = model.IFFT_MAX
    real[8] = model.IFFT_MIN
    model.ifft16(real, imag, trace)
    assert trace["a"][0][8] == model.IFFT_MAX
    assert trace["a"][0][0] == 0


def test_ifft_headroom_is_never_used():
    # sat18 cannot trigger from 16-bit samples: each stage averages two
    # vectors, so no magnitude grows past 32768 sqrt(2) plus rounding. The
    # full_scale case therefore saturates pixels but never the IFFT.
    rng = np.random.default_rng(11)
    extremes = np.array([model.WORD16_MIN, model.WORD16_MAX])
    inputs = [
        (np.full(16, model.WORD16_MIN), np.full(16, model.WORD16_MIN)),
        (rng.choice(extremes, (20000, 16)), rng.choice(extremes, (20000, 16))),
    ]
    for m in range(16):
        tone = 32768 * np.exp(-2j * np.pi * np.arange(16) * (m + 0.5) / 16)
        inputs.append((np.clip(np.rint(tone.real), -32768, 32767), np.clip(np.rint(tone.imag), -32768, 32767)))

    for real, imag in inputs:
        trace = {}
        model.ifft16(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64), trace)
        for stage_real, stage_imag in trace.values():
            magnitude = np.sqrt(stage_real.astype(float) ** 2 + stage_imag.astype(float) ** 2)
            assert magnitude.max() < 32768 * math.sqrt(2) + 4
            assert max(np.abs(stage_real).max(), np.abs(stage_imag).max()) < model.IFFT_MAX


def test_intensity_shift_and_saturation():
    assert model.intensity(3, 0, 1) == 4
    assert model.intensity(1, 2, 1) == 2
    assert model.intensity(3, 2, 1) == 6
    assert model.intensity(15, 15, 0) == 255
    assert model.intensity(16, 0, 0) == 255
    assert model.intensity(model.IFFT_MIN, model.IFFT_MIN, 31) == 16
    assert model.intensity(model.IFFT_MIN, model.IFFT_MIN, 27) == 255
    assert model.intensity(0, 362, 9) == 255
    assert model.intensity(0, 361, 9) == 255
    assert model.intensity(0, 360, 9) == 253


# -----------------------------------------------------------------------------
# Stream, addresses and images
# -----------------------------------------------------------------------------

def test_parse_chip_places_samples():
    words = [0xBEEF1234, 0xFFFFFFE5, 0x1234FF00, 0x00000100] + [0] * model.SAMPLE_WORDS
    w = 64 * 10 + 16 * 2 + 5
    words[4 + w] = (0x8000 << 16) | 0x7FFF
    chip = model.parse_chip(words)
    assert (chip.chip_id, chip.shift, chip.scale_along, chip.scale_cross) == (0x1234, 5, -256, 256)
    assert chip.real[2, 10, 5] == -32768 and chip.imag[2, 10, 5] == 32767
    assert np.count_nonzero(chip.real) == 1 and np.count_nonzero(chip.imag) == 1


def test_chip_words_round_trip():
    rng = np.random.default_rng(3)
    shape = (model.LOOKS, model.RANGE_BINS, model.LOOK_BINS)
    real = rng.integers(-32768, 32768, shape)
    imag = rng.integers(-32768, 32768, shape)
    words = model.chip_words(0x4321, 9, -7, 300, real, imag, header_fill=(1, 2, 3, 4))
    assert words[:4] == [0x0001_4321, (2 << 5) | 9, 0x0003_FFF9, 0x0004_012C]
    chip = model.parse_chip(words)
    assert (chip.chip_id, chip.shift, chip.scale_along, chip.scale_cross) == (0x4321, 9, -7, 300)
    assert np.array_equal(chip.real, real) and np.array_equal(chip.imag, imag)


def test_split_stream_framing():
    chip = [0x11] + [0] * (model.CHIP_WORDS - 1)
    beats = [(0, 1), (0, 2)]
    beats += [(1, 0x22)] + [(0, 0)] * 100
    beats += [(1, word) if index == 0 else (0, word) for index, word in enumerate(chip)]
    beats += [(0, 5), (0, 6), (0, 7)]
    beats += [(1, word) if index == 0 else (0, word) for index, word in enumerate(chip)]
    chips, errors = model.split_stream(beats)
    assert len(chips) == 2 and chips[0] == chip
    assert errors == 3


def test_pixel_and_surface_addresses():
    assert model.pixel_address(0, 0, 0, 0) == (0, 0)
    assert model.pixel_address(2, 1, 5, 7) == (256 + 20 + 1, 3)
    assert model.pixel_address(3, 1, 63, 15) == (511, 3)
    assert model.surface_address(0, 0, 0) == 0
    assert model.surface_address(1, 2, 48) == 256 + 128 + 48


def test_surfaces_match_direct_sum():
    rng = np.random.default_rng(5)
    images = rng.integers(0, 256, (4, 64, 16)).astype(np.uint8)
    images[2] = 255
    sums = model.surfaces(images)
    pixels = images.astype(int)
    for k in range(3):
        for l in (0, 6, 10, 24, 38, 42, 48):
            dr, da = l // 7 - 3, l % 7 - 3
            total = 0
            for r in range(64):
                for a in range(16):
                    if 0 <= r + dr < 64 and 0 <= a + da < 16:
                        total += pixels[k, r, a] * pixels[k + 1, r + dr, a + da]
            assert sums[k, l] == total
    assert sums.max() < 1 << 26


# -----------------------------------------------------------------------------
# Centroid shift
# -----------------------------------------------------------------------------

def test_look_energies():
    images = np.zeros((4, 64, 16), dtype=np.uint8)
    images[1] = 1
    images[2, 63, 15] = 200
    images[3] = 255
    assert model.look_energies(images) == [0, 1024, 200, 261120]
    assert 261120 < 1 << 18


def test_centroid_of_equal_energies_is_zero():
    assert model.centroid_shift([1000, 1000, 1000, 1000]) == 0


def test_centroid_of_single_looks():
    assert model.centroid_shift([0, 0, 0, 5]) == 24576
    assert model.centroid_shift([7, 0, 0, 0]) == -24576
    assert model.centroid_shift([0, 0, 0, 0]) == 0


def test_centroid_rounds_half_to_even():
    assert model.centroid_shift([32767, 1, 0, 0]) == -24576
    assert model.centroid_shift([32766, 2, 0, 0]) == -24575
    assert model.centroid_shift([32765, 3, 0, 0]) == -24574


# -----------------------------------------------------------------------------
# Peak search
# -----------------------------------------------------------------------------

def test_peak_tie_picks_lowest_index():
    surface = surface_with({(1, 2): 900, (-2, -1): 900, (0, 0): 500})
    assert model.peak(surface).index == model.lag_index(-2, -1)


def test_zero_surface_gives_zeros():
    result = model.peak(np.zeros(model.LAGS, dtype=np.int64))
    assert (result.value, result.range_offset, result.azimuth_offset, result.contrast) == (0, 0, 0, 0)


def test_edge_peak_has_no_fraction():
    surface = surface_with({(3, 0): 1000, (2, 0): 800, (3, -1): 900, (3, 1): 100})
    result = model.peak(surface)
    assert (result.range_offset, result.azimuth_offset) == (768, -102)

    surface = surface_with({(1, -3): 1000, (1, -2): 900, (0, -3): 100, (2, -3): 700})
    result = model.peak(surface)
    assert (result.range_offset, result.azimuth_offset) == (320, -768)

    surface = surface_with({(-3, 3): 1000, (-2, 3): 100, (-3, 2): 600, (-3, 1): 999})
    result = model.peak(surface)
    assert (result.range_offset, result.azimuth_offset) == (-768, 768)


def test_zero_denominator_gives_no_fraction():
    assert model.parabolic_fraction(500, 500, 500) == 0


def test_flat_top_and_equal_neighbours():
    # The minus neighbour has the lower index, so it is always below the peak
    # and the denominator never reaches zero in a surface. A flat top on the
    # plus side gives exactly half a lag.
    surface = surface_with({(0, 0): 800, (0, 1): 800, (0, -1): 200, (-1, 0): 300, (1, 0): 300})
    result = model.peak(surface)
    assert (result.range_offset, result.azimuth_offset) == (0, 128)


def test_parabolic_fraction_rounding():
    assert model.parabolic_fraction(10, 4, 2) == -18
    assert model.parabolic_fraction(257, 2, 0) == 0
    assert model.parabolic_fraction(259, 6, 0) == -2
    assert model.parabolic_fraction(259, 0, 6) == 2
    assert model.parabolic_fraction(100, 0, 100) == 128
    assert model.parabolic_fraction(100, 100, 0) == -128


def test_contrast_of_lone_peak():
    result = model.peak(surface_with({(0, 0): 12345}))
    assert result.contrast == model.rhe_div(65536 * 48, 49) == 64199


def test_contrast_of_flat_surface_is_zero():
    result = model.peak(np.full(model.LAGS, 777, dtype=np.int64))
    assert result.contrast == 0 and result.index == 0


def test_contrast_rounding():
    surface = surface_with({(0, 0): 2, (0, 1): 1})
    assert model.peak(surface).contrast == 63530

    # 65536 * 49 / (49 * 131072) is exactly one half
    surface = np.full(model.LAGS, 131071, dtype=np.int64)
    surface[0] = 131072
    surface[48] = 131070
    assert model.peak(surface).contrast == 0

    # and 65536 * 147 / (49 * 131072) exactly three halves
    surface = np.full(model.LAGS, 131069, dtype=np.int64)
    surface[0] = 131072
    surface[48] = 131066
    assert model.peak(surface).contrast == 2


# -----------------------------------------------------------------------------
# Line fit and record
# -----------------------------------------------------------------------------

def test_mean14_rounding():
    for total in range(-2304, 2305):
        offsets = (total, 0, 0)
        assert model.mean14(offsets) == round(Fraction(64 * total, 3))
    assert [model.mean14((s, 0, 0)) for s in (1, 2, -1, -2)] == [21, 43, -21, -43]


def test_lsq_scaling():
    assert model.lsq_fit([0, 77, 256], 0, 0x0100, 0)[0] == 128
    assert model.lsq_fit([0, 0, 256], 0, 1, 0)[0] == 0
    assert model.lsq_fit([0, 0, 768], 0, 1, 0)[0] == 2
    assert model.lsq_fit([0, 0, -768], 0, 1, 0)[0] == -2
    assert model.lsq_fit([0, 0, 0], 8192, 0, 1)[1] == 0
    assert model.lsq_fit([0, 0, 0], 24576, 0, 1)[1] == 2
    assert model.lsq_fit([256, 256, 256], -16384, 0, 1000)[1] == 0
    assert model.lsq_fit([256, 256, 256], 0, 0, 1000)[1] == 1000


def test_lsq_saturation():
    assert model.lsq_fit([-768, 0, 768], 0, 32767, 0)[0] == 32767
    assert model.lsq_fit([-768, 0, 768], 0, -32768, 0)[0] == -32768
    assert model.lsq_fit([768, 768, 768], 24576, 0, 32767)[1] == 32767
    assert model.lsq_fit([768, 768, 768], 24576, 0, -32768)[1] == -32768


def test_record_fields():
    value = model.pack_record(0x1234, -2, 3, -4, 0xFFFF)
    assert value == 0x1234_FFFE_0003_FFFC_FFFF
    assert model.unpack_record(value) == {
        "chip_id": 0x1234, "along": -2, "cross": 3, "centroid": -4, "quality": 0xFFFF,
    }


def test_zero_chip_record():
    real = np.zeros((4, 64, 16), dtype=np.int64)
    chip = model.parse_chip(model.chip_words(0x0F0F, 3, 100, 100, real, real))
    assert model.record(chip) == 0x0F0F << 64


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def cases():
    return write_cases.build_cases()


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == write_cases.BANNER
    return [int(line, 16) for line in lines[1:]]


def test_case_properties(cases):
    write_cases.check_cases(cases)


def test_case_files_are_current(cases):
    names = set()
    for case in cases:
        for name, text in write_cases.case_files(case).items():
            path = write_cases.CASES_DIR / name
            assert path.is_file(), f"{name} missing, run model/write_cases.py"
            assert path.read_text() == text, f"{name} is stale, run model/write_cases.py"
            names.add(name)
    assert {path.name for path in write_cases.generated_files()} == names


def test_case_files_replay(cases):
    for case in cases:
        stem = write_cases.CASES_DIR / case.name
        beats = read_hex(stem.with_name(f"{case.name}.in.hex"))
        assert len(beats) == model.CHIP_WORDS and beats[0] >> 32 == 1
        assert all(beat >> 32 == 0 for beat in beats[1:])
        chips, errors = model.split_stream((beat >> 32, beat & 0xFFFFFFFF) for beat in beats)
        assert errors == 0 and len(chips) == 1

        result = model.evaluate(model.parse_chip(chips[0]))
        assert read_hex(stem.with_name(f"{case.name}.rec.hex")) == [result.record]
        assert read_hex(stem.with_name(f"{case.name}.pix.hex")) == result.images.reshape(-1).tolist()
        assert read_hex(stem.with_name(f"{case.name}.srf.hex")) == result.surfaces.reshape(-1).tolist()
        ranges = [model.signed(value, 12) for value in read_hex(stem.with_name(f"{case.name}.rng.hex"))]
        assert ranges == [p.range_offset for p in result.peaks]
