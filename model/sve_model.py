# -----------------------------------------------------------------------------
# sve_model.py  Bit-exact reference model of the SVE engine
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# -----------------------------------------------------------------------------
# Sizes and formats
# -----------------------------------------------------------------------------

LOOKS          = 4
RANGE_BINS     = 64
LOOK_BINS      = 16
HEADER_WORDS   = 4
SAMPLE_WORDS   = RANGE_BINS * LOOKS * LOOK_BINS
CHIP_WORDS     = HEADER_WORDS + SAMPLE_WORDS
PAIRS          = LOOKS - 1
LAG_REACH      = 3
LAG_SIDE       = 2 * LAG_REACH + 1
LAGS           = LAG_SIDE * LAG_SIDE
BANK_WORDS     = 256

IFFT_MIN       = -(1 << 17)
IFFT_MAX       = (1 << 17) - 1
WORD16_MIN     = -(1 << 15)
WORD16_MAX     = (1 << 15) - 1
PIXEL_MAX      = 255
TWIDDLE_SHIFT  = 14
CENTROID_SHIFT = 14
CENTRE_LOOK    = 24576
FRACTION_ONE   = 256
CONTRAST_ONE   = 65536
DRIFT_SHIFT    = 9
VELOCITY_SHIFT = 14

# exp(+j 2 pi e / 16) in Q1.14, e = 0..9
TWIDDLES = (
    (16384,      0),
    (15137,   6270),
    (11585,  11585),
    ( 6270,  15137),
    (    0,  16384),
    (-6270,  15137),
    (-11585, 11585),
    (-15137,  6270),
    (-16384,     0),
    (-15137, -6270),
)

# twiddle exponent of slot 8h + 4g + i is i * (h + 2g)
TWIDDLE_EXPONENT = tuple(
    (slot % 4) * (slot // 8 + 2 * ((slot // 4) % 2)) for slot in range(LOOK_BINS)
)

BITREV4 = tuple(int(f"{t:04b}"[::-1], 2) for t in range(LOOK_BINS))


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

def rhe_div(num, den):
    """Quotient num / den rounded half to even; den > 0, num signed.

    Works on Python integers and on NumPy integer arrays alike.
    """
    quotient = num // den
    remainder = num - quotient * den
    round_up = (2 * remainder > den) | ((2 * remainder == den) & (quotient % 2 == 1))
    return quotient + round_up


def rhe_shift(value, bits):
    return rhe_div(value, 1 << bits)


def saturate(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat18(value):
    return saturate(value, IFFT_MIN, IFFT_MAX)


def sat16(value):
    return saturate(value, WORD16_MIN, WORD16_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------

@dataclass
class Chip:
    chip_id: int
    shift: int
    scale_along: int
    scale_cross: int
    real: np.ndarray
    imag: np.ndarray


def parse_chip(words):
    """Header and samples of one chip from its 4,100 data words.

    real and imag are indexed [look, range bin, look-local bin m].
    """
    words = [int(word) & 0xFFFFFFFF for word in words]
    if len(words) != CHIP_WORDS:
        raise ValueError(f"a chip has {CHIP_WORDS} words, got {len(words)}")

    samples = np.array(words[HEADER_WORDS:], dtype=np.int64)
    real = ((samples >> 16) ^ 0x8000) - 0x8000
    imag = ((samples & 0xFFFF) ^ 0x8000) - 0x8000
    shape = (RANGE_BINS, LOOKS, LOOK_BINS)
    real = real.reshape(shape).transpose(1, 0, 2).copy()
    imag = imag.reshape(shape).transpose(1, 0, 2).copy()

    return Chip(chip_id=words[0] & 0xFFFF,
                shift=words[1] & 0x1F,
                scale_along=signed(words[2], 16),
                scale_cross=signed(words[3], 16),
                real=real,
                imag=imag)


def chip_words(chip_id, shift, scale_along, scale_cross, real, imag, header_fill=(0, 0, 0, 0)):
    """The 4,100 data words of a chip; header_fill sets the ignored header bits."""
    header = [
        (header_fill[0] << 16) | (chip_id & 0xFFFF),
        (header_fill[1] << 5) | (shift & 0x1F),
        (header_fill[2] << 16) | (scale_along & 0xFFFF),
        (header_fill[3] << 16) | (scale_cross & 0xFFFF),
    ]
    header = [word & 0xFFFFFFFF for word in header]

    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    if real.min() < WORD16_MIN or real.max() > WORD16_MAX:
        raise ValueError("I outside 16 bits")
    if imag.min() < WORD16_MIN or imag.max() > WORD16_MAX:
        raise ValueError("Q outside 16 bits")
    samples = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
    samples = samples.transpose(1, 0, 2).reshape(-1)

    return header + [int(word) for word in samples]


def split_stream(beats):
    """Chips framed from (sop, data) beats, and the framing error count.

    A cut chip counts one error and is discarded. A run of words outside
    a chip counts one error however long it is.
    """
    chips = []
    errors = 0
    open_chip = None
    dropping = False

    for sop, data in beats:
        if sop:
            if open_chip is not None:
                errors += 1
            open_chip = [data]
            dropping = False
        elif open_chip is None:
            if not dropping:
                errors += 1
            dropping = True
        else:
            open_chip.append(data)
            if len(open_chip) == CHIP_WORDS:
                chips.append(open_chip)
                open_chip = None

    return chips, errors


# -----------------------------------------------------------------------------
# Look former
# -----------------------------------------------------------------------------

def _halve(real, imag):
    return sat18(rhe_shift(real, 1)), sat18(rhe_shift(imag, 1))


def _rotate_j(real, imag):
    return -imag, real


def ifft16(real, imag, trace=None):
    """Radix-2^2 16-point IFFT over the last axis, halved at every stage.

    Input is in arrival order m, output in pixel order a. If trace is a
    dict it receives each stage's (real, imag) in slot order.
    """
    xr = np.asarray(real, dtype=np.int64)
    xi = np.asarray(imag, dtype=np.int64)

    # stage A, span 8
    ar = np.empty_like(xr)
    ai = np.empty_like(xi)
    ar[..., :8], ai[..., :8] = _halve(xr[..., :8] + xr[..., 8:], xi[..., :8] + xi[..., 8:])
    ar[..., 8:], ai[..., 8:] = _halve(xr[..., :8] - xr[..., 8:], xi[..., :8] - xi[..., 8:])

    # stage B, span 4, lower half turned by j
    br = np.empty_like(xr)
    bi = np.empty_like(xi)
    for h in range(2):
        low = slice(8 * h, 8 * h + 4)
        high = slice(8 * h + 4, 8 * h + 8)
        ur, ui = ar[..., low], ai[..., low]
        vr, vi = ar[..., high], ai[..., high]
        if h == 1:
            vr, vi = _rotate_j(vr, vi)
        br[..., low], bi[..., low] = _halve(ur + vr, ui + vi)
        br[..., high], bi[..., high] = _halve(ur - vr, ui - vi)

    # twiddle
    tr = np.empty_like(xr)
    ti = np.empty_like(xi)
    for slot in range(LOOK_BINS):
        wr, wi = TWIDDLES[TWIDDLE_EXPONENT[slot]]
        pr, pi = br[..., slot], bi[..., slot]
        tr[..., slot] = sat18(rhe_shift(pr * wr - pi * wi, TWIDDLE_SHIFT))
        ti[..., slot] = sat18(rhe_shift(pr * wi + pi * wr, TWIDDLE_SHIFT))

    # stage C, span 2
    cr = np.empty_like(xr)
    ci = np.empty_like(xi)
    for q in range(4):
        low = slice(4 * q, 4 * q + 2)
        high = slice(4 * q + 2, 4 * q + 4)
        ur, ui = tr[..., low], ti[..., low]
        vr, vi = tr[..., high], ti[..., high]
        cr[..., low], ci[..., low] = _halve(ur + vr, ui + vi)
        cr[..., high], ci[..., high] = _halve(ur - vr, ui - vi)

    # stage D, span 1, odd pairs turned by j
    dr = np.empty_like(xr)
    di = np.empty_like(xi)
    for q in range(8):
        ur, ui = cr[..., 2 * q], ci[..., 2 * q]
        vr, vi = cr[..., 2 * q + 1], ci[..., 2 * q + 1]
        if q % 2 == 1:
            vr, vi = _rotate_j(vr, vi)
        dr[..., 2 * q], di[..., 2 * q] = _halve(ur + vr, ui + vi)
        dr[..., 2 * q + 1], di[..., 2 * q + 1] = _halve(ur - vr, ui - vi)

    if trace is not None:
        trace.update(a=(ar, ai), b=(br, bi), twiddle=(tr, ti), c=(cr, ci), d=(dr, di))

    # slot t carries pixel bitrev4(t)
    order = list(BITREV4)
    return dr[..., order], di[..., order]


def intensity(real, imag, shift):
    power = np.asarray(real, dtype=np.int64) ** 2 + np.asarray(imag, dtype=np.int64) ** 2
    return np.minimum(PIXEL_MAX, rhe_shift(power, shift)).astype(np.uint8)


def look_images(chip):
    """Pixels of the four looks, uint8 [look, range bin r, pixel a]."""
    real, imag = ifft16(chip.real, chip.imag)
    return intensity(real, imag, chip.shift)


def look_energies(images):
    return [int(total) for total in images.astype(np.int64).sum(axis=(1, 2))]


def centroid_shift(energies):
    """Centroid of the look energies less 1.5 looks, Q1.14."""
    den = sum(energies)
    num = sum(look * energy for look, energy in enumerate(energies))
    if den == 0:
        return 0
    return rhe_div(num << CENTROID_SHIFT, den) - CENTRE_LOOK


def pixel_address(look, bank, r, a):
    """Word and byte of a pixel in macro u_look<look>."""
    return BANK_WORDS * bank + 4 * r + a // 4, a % 4


# -----------------------------------------------------------------------------
# Correlator
# -----------------------------------------------------------------------------

def lag_index(dr, da):
    return LAG_SIDE * (dr + LAG_REACH) + (da + LAG_REACH)


def lag_of(index):
    return index // LAG_SIDE - LAG_REACH, index % LAG_SIDE - LAG_REACH


def surfaces(images):
    """Exact correlation sums [pair k, lag index l]; zero outside the look."""
    pixels = np.asarray(images, dtype=np.int64)
    padded = np.zeros((LOOKS, RANGE_BINS + 2 * LAG_REACH, LOOK_BINS + 2 * LAG_REACH), dtype=np.int64)
    padded[:, LAG_REACH:LAG_REACH + RANGE_BINS, LAG_REACH:LAG_REACH + LOOK_BINS] = pixels

    result = np.zeros((PAIRS, LAGS), dtype=np.int64)
    for k in range(PAIRS):
        for index in range(LAGS):
            dr, da = lag_of(index)
            rows = slice(LAG_REACH + dr, LAG_REACH + dr + RANGE_BINS)
            columns = slice(LAG_REACH + da, LAG_REACH + da + LOOK_BINS)
            result[k, index] = int((pixels[k] * padded[k + 1, rows, columns]).sum())
    return result


def surface_address(bank, k, l):
    return BANK_WORDS * bank + 64 * k + l


# -----------------------------------------------------------------------------
# Peak search
# -----------------------------------------------------------------------------

@dataclass
class Peak:
    index: int
    value: int
    total: int
    range_offset: int
    azimuth_offset: int
    contrast: int


def parabolic_fraction(peak_value, minus, plus):
    """Fraction of the parabolic fit in 1/256 lag, |result| <= 128."""
    numerator = minus - plus
    denominator = 2 * peak_value - minus - plus
    if denominator == 0:
        return 0
    magnitude = rhe_div(128 * abs(numerator), denominator)
    return -magnitude if numerator > 0 else magnitude


def peak(surface):
    values = [int(value) for value in surface]
    index = max(range(LAGS), key=lambda l: (values[l], -l))
    value = values[index]
    total = sum(values)

    if value == 0:
        return Peak(index, 0, total, 0, 0, 0)

    # fraction is zero at the surface edge
    dr, da = lag_of(index)
    range_offset = dr * FRACTION_ONE
    if abs(dr) < LAG_REACH:
        range_offset += parabolic_fraction(value, values[index - LAG_SIDE], values[index + LAG_SIDE])
    azimuth_offset = da * FRACTION_ONE
    if abs(da) < LAG_REACH:
        azimuth_offset += parabolic_fraction(value, values[index - 1], values[index + 1])

    contrast = rhe_div(CONTRAST_ONE * (LAGS * value - total), LAGS * value)
    return Peak(index, value, total, range_offset, azimuth_offset, contrast)


# -----------------------------------------------------------------------------
# Line fit and record
# -----------------------------------------------------------------------------

def mean14(offsets):
    """Mean of three Q3.8 offsets in 1/16384 pixel, rounded to nearest."""
    return (64 * sum(offsets) + 1) // 3


def lsq_fit(azimuth_offsets, centroid, scale_along, scale_cross):
    """Along-track and cross-track velocity in 1/128 m/s, and mean14."""
    a0, _, a2 = azimuth_offsets
    mean = mean14(azimuth_offsets)
    along = sat16(rhe_shift(scale_along * (a2 - a0), DRIFT_SHIFT))
    cross = sat16(rhe_shift(scale_cross * (mean + centroid), VELOCITY_SHIFT))
    return along, cross, mean


def pack_record(chip_id, along, cross, centroid, quality):
    return ((chip_id & 0xFFFF) << 64 | (along & 0xFFFF) << 48 | (cross & 0xFFFF) << 32
            | (centroid & 0xFFFF) << 16 | (quality & 0xFFFF))


def unpack_record(value):
    return {
        "chip_id":  (value >> 64) & 0xFFFF,
        "along":    signed(value >> 48, 16),
        "cross":    signed(value >> 32, 16),
        "centroid": signed(value >> 16, 16),
        "quality":  value & 0xFFFF,
    }


# -----------------------------------------------------------------------------
# Whole chip
# -----------------------------------------------------------------------------

@dataclass
class Result:
    images: np.ndarray
    energies: list
    centroid: int
    surfaces: np.ndarray
    peaks: list
    along: int
    cross: int
    mean: int
    quality: int
    record: int


def evaluate(chip):
    images = look_images(chip)
    energies = look_energies(images)
    centroid = centroid_shift(energies)
    sums = surfaces(images)
    peaks = [peak(sums[k]) for k in range(PAIRS)]
    along, cross, mean = lsq_fit([p.azimuth_offset for p in peaks], centroid,
                                 chip.scale_along, chip.scale_cross)
    quality = min(p.contrast for p in peaks)
    record_value = pack_record(chip.chip_id, along, cross, centroid, quality)
    return Result(images, energies, centroid, sums, peaks, along, cross, mean, quality, record_value)


def record(chip):
    """80-bit record: chip ID, va, vc, centroid shift, quality."""
    return evaluate(chip).record
