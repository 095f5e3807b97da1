"""Bit-exact reference model of the Boatbill-RIR renderer, tile and top."""

import numpy as np

# geometry
WINDOW = 72
TILE = 64
HALO = 4
SUBPIXEL = 16
EXTENT = WINDOW * SUBPIXEL
TAPS = 9
LANES = 2
GROUPS = TILE // LANES
SEGMENT_PIXELS = LANES + TAPS - 1

# arithmetic
AMPLITUDE_SHIFT = 8
INTENSITY_SHIFT = 24
AMPLITUDE_MIN = -(1 << 15)
AMPLITUDE_MAX = (1 << 15) - 1
INTENSITY_MAX = (1 << 16) - 1
COVERAGE_MAX = 255
MAG_BITS = 44

# bins and page pool
BINS = 8
ROWS_PER_BIN = 9
PAGES = 64
PAGE_ENTRIES = 8
GUARANTEED_ENTRIES = (PAGES - (BINS - 1)) * PAGE_ENTRIES + (BINS - 1)

# kernels
KERNELS = 8
TILE_WORDS = 28
KERNEL_STRIDE = 32
KERNEL_SRAM_WORDS = 256

# output
WORDS_PER_ROW = TILE // 4
WORDS_PER_TILE = TILE * WORDS_PER_ROW
END_OF_TILE = 0xFFFF_FFFF_FFFF_FFFF
MASK64 = (1 << 64) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """Round half up: add half an LSB, then shift right arithmetically (works on numpy arrays)."""
    return (value + (1 << (shift - 1))) >> shift


def amplitude(accumulator):
    return np.clip(round_shift(np.asarray(accumulator, dtype=np.int64), AMPLITUDE_SHIFT),
                   AMPLITUDE_MIN, AMPLITUDE_MAX)


def intensity(total):
    return np.minimum(round_shift(np.asarray(total, dtype=np.int64), INTENSITY_SHIFT), INTENSITY_MAX)


def clamped(total):
    """True where the rounded intensity exceeds 65535, which is what sets SATURATED."""
    return round_shift(np.asarray(total, dtype=np.int64), INTENSITY_SHIFT) > INTENSITY_MAX


def weighted_magnitude(real, imag, weight):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return (real * real + imag * imag) * np.int64(weight)


# ---------------------------------------------------------------- kernels

class Kernel:
    """9x9 complex coefficients (signed 10-bit parts) and an unsigned 12-bit weight."""

    def __init__(self, real, imag, weight):
        self.real = np.array(real, dtype=np.int64).reshape(TAPS, TAPS)
        self.imag = np.array(imag, dtype=np.int64).reshape(TAPS, TAPS)
        self.weight = int(weight)
        for part in (self.real, self.imag):
            if part.min() < -512 or part.max() > 511:
                raise ValueError("coefficient outside signed 10 bits")
        if not 0 <= self.weight < 4096:
            raise ValueError("weight outside unsigned 12 bits")

    @classmethod
    def zero(cls):
        return cls(np.zeros((TAPS, TAPS)), np.zeros((TAPS, TAPS)), 0)

    @classmethod
    def single_tap(cls, row, column, real, imag, weight):
        re = np.zeros((TAPS, TAPS), dtype=np.int64)
        im = np.zeros((TAPS, TAPS), dtype=np.int64)
        re[row, column] = real
        im[row, column] = imag
        return cls(re, im, weight)

    def __eq__(self, other):
        return (np.array_equal(self.real, other.real) and np.array_equal(self.imag, other.imag)
                and self.weight == other.weight)


def pack_tile_words(kernel, filler=None):
    """Words 0..27 as the tile's coef_data. filler(word) gives bits the tile ignores."""
    words = []
    for word in range(TILE_WORDS - 1):
        row = word // 3
        value = 0
        for slot in range(3):
            column = 3 * (word % 3) + slot
            real = int(kernel.real[row, column]) & 0x3FF
            imag = int(kernel.imag[row, column]) & 0x3FF
            value |= (real | imag << 10) << (20 * slot)
        if filler is not None:
            value |= (filler(word) & 0xF) << 60
        words.append(value)
    weight_word = kernel.weight
    if filler is not None:
        weight_word |= (filler(TILE_WORDS - 1) << 12) & MASK64 & ~0xFFF
    words.append(weight_word)
    return words


def unpack_tile_words(words):
    real = np.zeros((TAPS, TAPS), dtype=np.int64)
    imag = np.zeros((TAPS, TAPS), dtype=np.int64)
    for word in range(TILE_WORDS - 1):
        row = word // 3
        for slot in range(3):
            column = 3 * (word % 3) + slot
            field = words[word] >> (20 * slot)
            real[row, column] = to_signed(field, 10)
            imag[row, column] = to_signed(field >> 10, 10)
    return Kernel(real, imag, words[TILE_WORDS - 1] & 0xFFF)


def kernel_sram_image(kernels, filler=None):
    """256-word kernel SRAM image, kernel k at words 32k .. 32k+27."""
    image = [0] * KERNEL_SRAM_WORDS
    for index, kernel in enumerate(kernels):
        base = KERNEL_STRIDE * index
        image[base:base + TILE_WORDS] = pack_tile_words(kernel, filler)
        if filler is not None:
            for word in range(TILE_WORDS, KERNEL_STRIDE):
                image[base + word] = filler(word) & MASK64
    return image


def kernels_from_sram(image):
    return [unpack_tile_words(image[KERNEL_STRIDE * k:KERNEL_STRIDE * k + TILE_WORDS])
            for k in range(KERNELS)]


# ---------------------------------------------------------------- tile

def pack_segment(row, last, pixels):
    """96-bit vector word: seg_data [79:0], seg_last [80], seg_row [87:84]."""
    data = 0
    for index, pixel in enumerate(pixels):
        data |= (int(pixel) & 0xFF) << (8 * index)
    return data | (int(bool(last)) << 80) | ((int(row) & 0xF) << 84)


def unpack_segment(value):
    pixels = [(value >> (8 * index)) & 0xFF for index in range(SEGMENT_PIXELS)]
    return (value >> 84) & 0xF, (value >> 80) & 1, pixels


def pack_mag(lanes):
    value = 0
    for lane, mag in enumerate(lanes):
        value |= (int(mag) & ((1 << MAG_BITS) - 1)) << (MAG_BITS * lane)
    return value


def tile_accumulators(kernel, rows, lasts, pixels):
    """Exact amplitude accumulators (real, imag), shape (groups, LANES), one per seg_last.

    The accumulator is cleared by a row-0 segment and read out with seg_last, the same
    as the tile, so a malformed row order is modelled too.
    """
    rows = np.asarray(rows, dtype=np.int64)
    lasts = np.asarray(lasts, dtype=bool)
    pixels = np.asarray(pixels, dtype=np.int64).reshape(-1, SEGMENT_PIXELS)
    count = len(rows)

    # per-segment partial sums
    windows = np.stack([pixels[:, lane:lane + TAPS] for lane in range(LANES)], axis=1)
    real_rows = kernel.real[rows]
    imag_rows = kernel.imag[rows]
    partial_real = np.einsum("nlj,nj->nl", windows, real_rows)
    partial_imag = np.einsum("nlj,nj->nl", windows, imag_rows)

    # accumulate from the latest row 0
    index = np.arange(count)
    start = np.maximum.accumulate(np.where(rows == 0, index, -1)) if count else index
    zero = np.zeros((1, LANES), dtype=np.int64)
    sum_real = np.concatenate([zero, np.cumsum(partial_real, axis=0)])
    sum_imag = np.concatenate([zero, np.cumsum(partial_imag, axis=0)])
    ends = index[lasts]
    begins = np.maximum(start[lasts], 0)
    return sum_real[ends + 1] - sum_real[begins], sum_imag[ends + 1] - sum_imag[begins]


def tile_run(kernel, segments):
    """Weighted magnitudes per lane group: array (groups, LANES) of 44-bit values.

    segments is a list of (row, last, ten pixels).
    """
    rows = [segment[0] for segment in segments]
    lasts = [segment[1] for segment in segments]
    pixels = [segment[2] for segment in segments]
    real, imag = tile_accumulators(kernel, rows, lasts, pixels)
    return weighted_magnitude(amplitude(real), amplitude(imag), kernel.weight)


def feeder_segments(raster):
    """Feeder schedule for one raster: y = 0..63, g = 0..31, i = 0..8."""
    raster = np.asarray(raster)
    segments = []
    for y in range(TILE):
        for group in range(GROUPS):
            for row in range(TAPS):
                column = LANES * group
                pixels = raster[y + row, column:column + SEGMENT_PIXELS]
                segments.append((row, row == TAPS - 1, [int(p) for p in pixels]))
    return segments


# ---------------------------------------------------------------- trapezoids

def pack_trapezoid(x_left, x_right, y_bottom, y_top):
    return ((x_left & 0xFFFF) | (x_right & 0xFFFF) << 16
            | (y_bottom & 0xFFFF) << 32 | (y_top & 0xFFFF) << 48)


def unpack_trapezoid(word):
    return tuple(to_signed(word >> shift, 16) for shift in (0, 16, 32, 48))


def is_control(word):
    _, _, y_bottom, y_top = unpack_trapezoid(word)
    return y_top <= y_bottom


def clip(word):
    """Clipped coordinates (xl, xr, yb, yt), or None when nothing is left."""
    x_left, x_right, y_bottom, y_top = unpack_trapezoid(word)
    xl = max(x_left, 0)
    xr = min(x_right, EXTENT)
    yb = max(y_bottom, 0)
    yt = min(y_top, EXTENT)
    if xl >= xr or yb >= yt:
        return None
    return xl, xr, yb, yt


def bins_touched(entry):
    _, _, yb, yt = entry
    first_row = yb >> 4
    last_row = (yt - 1) >> 4
    return range(first_row // ROWS_PER_BIN, last_row // ROWS_PER_BIN + 1)


def overlap(low, high):
    """Overlap of [low, high) with every pixel span [16p, 16p+16), p = 0..71."""
    edges = np.arange(WINDOW, dtype=np.int64) * SUBPIXEL
    return np.maximum(0, np.minimum(high, edges + SUBPIXEL) - np.maximum(low, edges))


def coverage(bins):
    """72x72 coverage raster, row r from bin r/9 only, clamped at 255."""
    column_weights = []
    row_weights = []
    for index, entries in enumerate(bins):
        in_bin = np.zeros(WINDOW, dtype=np.int64)
        in_bin[ROWS_PER_BIN * index:ROWS_PER_BIN * (index + 1)] = 1
        for xl, xr, yb, yt in entries:
            column_weights.append(overlap(xl, xr))
            row_weights.append(overlap(yb, yt) * in_bin)
    if not column_weights:
        return np.zeros((WINDOW, WINDOW), dtype=np.int64)
    total = np.stack(row_weights).T @ np.stack(column_weights)
    return np.minimum(total, COVERAGE_MAX)


def correlate(raster, kernel):
    """Exact accumulators A[y][x] = sum raster[y+i][x+j] * c[i][j], 64x64 each part."""
    raster = np.asarray(raster, dtype=np.int64)
    real = np.zeros((TILE, TILE), dtype=np.int64)
    imag = np.zeros((TILE, TILE), dtype=np.int64)
    for i in range(TAPS):
        for j in range(TAPS):
            window = raster[i:i + TILE, j:j + TILE]
            real += window * kernel.real[i, j]
            imag += window * kernel.imag[i, j]
    return real, imag


def tile_sum(raster, kernels):
    """Exact sum of the weighted magnitudes, 64x64, before rounding."""
    total = np.zeros((TILE, TILE), dtype=np.int64)
    for kernel in kernels:
        real, imag = correlate(raster, kernel)
        total += weighted_magnitude(amplitude(real), amplitude(imag), kernel.weight)
    return total


def tile_intensity(raster, kernels):
    return intensity(tile_sum(raster, kernels))


def pack_output(image):
    """1024 (pix_last, pix_data) words, word n = y*16 + x/4, pixel x mod 4 in bits [16k+15:16k]."""
    image = np.asarray(image, dtype=np.int64)
    words = []
    for y in range(TILE):
        for quad in range(WORDS_PER_ROW):
            data = 0
            for k in range(4):
                data |= int(image[y, 4 * quad + k]) << (16 * k)
            words.append((int(len(words) == WORDS_PER_TILE - 1), data))
    return words


def pack_clamps(mask):
    """Per output word: bit 0 when pixel 0 or 1 clamps, bit 1 when pixel 2 or 3 clamps."""
    mask = np.asarray(mask, dtype=bool)
    flags = []
    for y in range(TILE):
        for quad in range(WORDS_PER_ROW):
            lower = mask[y, 4 * quad] or mask[y, 4 * quad + 1]
            upper = mask[y, 4 * quad + 2] or mask[y, 4 * quad + 3]
            flags.append(int(lower) | int(upper) << 1)
    return flags


# ---------------------------------------------------------------- top

class BinPool:
    """One bin buffer: eight bins sharing 64 pages of 8 entries."""

    def __init__(self):
        self.bins = [[] for _ in range(BINS)]
        self.pages_taken = 0

    def insert(self, index, entry):
        """Write one entry into bin index; False when it is dropped."""
        bin_entries = self.bins[index]
        if len(bin_entries) % PAGE_ENTRIES == 0:
            if self.pages_taken == PAGES:
                return False
            self.pages_taken += 1
        bin_entries.append(entry)
        return True


class Status:
    """Sticky status since the core reset or the last CLEAR. SATURATED is revision 0x02."""

    def __init__(self):
        self.pool_overflow = 0
        self.bad_word = 0
        self.overflow_tile = 0
        self.saturated = 0

    def clear(self):
        self.__init__()

    def as_tuple(self):
        return self.pool_overflow, self.bad_word, self.overflow_tile, self.saturated


class Top:
    """rir_top from the polygon stream to the output words, with the APB status.

    kernel_image is the 256-word kernel SRAM image as loaded into the tiles. clamps holds
    one 64x64 mask per tile of the pixels whose intensity was clamped.
    """

    def __init__(self, kernel_image):
        self.kernels = kernels_from_sram(kernel_image)
        self.status = Status()
        self.tile_number = 0
        self.pool = BinPool()
        self.output = []
        self.rasters = []
        self.clamps = []

    def push(self, word):
        word &= MASK64
        if is_control(word):
            if word == END_OF_TILE:
                self.end_of_tile()
            else:
                self.status.bad_word = 1
            return
        entry = clip(word)
        if entry is None:
            return
        for index in bins_touched(entry):
            if not self.pool.insert(index, entry):
                if not self.status.pool_overflow:
                    self.status.overflow_tile = self.tile_number
                self.status.pool_overflow = 1

    def end_of_tile(self):
        raster = coverage(self.pool.bins)
        self.rasters.append(raster)
        total = tile_sum(raster, self.kernels)
        self.clamps.append(clamped(total))
        if self.clamps[-1].any():
            self.status.saturated = 1
        self.output.extend(pack_output(intensity(total)))
        self.pool = BinPool()
        self.tile_number = (self.tile_number + 1) & 0xFFFF

    def run(self, words):
        for word in words:
            self.push(word)
        return self.output, self.status.as_tuple()


def run_top(words, kernel_image):
    top = Top(kernel_image)
    return top.run(words)
