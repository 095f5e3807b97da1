"""Hand-worked checks of the reference model."""

import random
import time
import unittest

import numpy as np

import rir_model as rir

END = rir.END_OF_TILE


def rectangle(x, y, width, height):
    return rir.pack_trapezoid(x, x + width, y, y + height)


def render(words):
    top = rir.Top(rir.kernel_sram_image([rir.Kernel.zero()] * rir.KERNELS))
    top.run(list(words) + [END])
    return top.rasters[-1], top


def unpack_intensities(output):
    values = [(data >> (16 * k)) & 0xFFFF for _, data in output for k in range(4)]
    return np.array(values).reshape(-1, rir.TILE, rir.TILE)


class Coverage(unittest.TestCase):
    def test_full_pixel(self):
        raster, _ = render([rectangle(160, 160, 16, 16)])
        self.assertEqual(raster[10, 10], 255)
        self.assertEqual(raster.sum(), 255)

    def test_half_pixel(self):
        raster, _ = render([rectangle(160, 160, 8, 16)])
        self.assertEqual(raster[10, 10], 128)
        raster, _ = render([rectangle(164, 164, 8, 8)])
        self.assertEqual(raster[10, 10], 64)

    def test_corner_pixel_shares(self):
        raster, _ = render([rectangle(20, 24, 16, 16)])
        self.assertEqual(raster[1, 1], 12 * 8)
        self.assertEqual(raster[1, 2], 4 * 8)
        self.assertEqual(raster[2, 1], 12 * 8)
        self.assertEqual(raster[2, 2], 4 * 8)

    def test_abutting_in_x(self):
        raster, _ = render([rectangle(160, 160, 8, 16), rectangle(168, 160, 8, 16)])
        self.assertEqual(raster[10, 10], 255)
        raster, _ = render([rectangle(160, 160, 5, 16), rectangle(165, 160, 5, 16)])
        self.assertEqual(raster[10, 10], 160)

    def test_abutting_across_bins(self):
        raster, top = render([rectangle(0, 136, 16, 8), rectangle(0, 144, 16, 8)])
        self.assertEqual(raster[8, 0], 128)
        self.assertEqual(raster[9, 0], 128)
        self.assertEqual(raster.sum(), 256)

    def test_spanning_bins(self):
        top = rir.Top([0] * rir.KERNEL_SRAM_WORDS)
        top.push(rectangle(0, 140, 16, 10))
        self.assertEqual([len(b) for b in top.pool.bins], [1, 1, 0, 0, 0, 0, 0, 0])
        top.push(END)
        self.assertEqual(top.rasters[0][8, 0], 64)
        self.assertEqual(top.rasters[0][9, 0], 96)

    def test_overlap_clamps(self):
        raster, _ = render([rectangle(160, 160, 16, 16), rectangle(160, 160, 2, 2)])
        self.assertEqual(raster[10, 10], 255)
        raster, _ = render([rectangle(160, 160, 15, 16), rectangle(160, 160, 2, 2)])
        self.assertEqual(raster[10, 10], 244)


class Clipping(unittest.TestCase):
    def test_clip_fields(self):
        self.assertEqual(rir.clip(rir.pack_trapezoid(-40, 8, -3, 20)), (0, 8, 0, 20))
        self.assertEqual(rir.clip(rir.pack_trapezoid(1100, 1200, 1150, 30000)), (1100, 1152, 1150, 1152))

    def test_clip_at_window(self):
        raster, top = render([rir.pack_trapezoid(-40, 8, -100, 16), rir.pack_trapezoid(1144, 1300, 1144, 2000)])
        self.assertEqual(raster[0, 0], 128)
        self.assertEqual(raster[71, 71], 64)
        self.assertEqual(raster.sum(), 192)
        self.assertEqual(top.status.as_tuple(), (0, 0, 0, 0))

    def test_outside_dropped_silently(self):
        words = [rectangle(1152, 0, 100, 100), rectangle(-200, 0, 200, 50), rectangle(0, -50, 16, 50),
                 rir.pack_trapezoid(500, 400, 100, 200), 0x7FFF_FFFF_FFFF_FFFF]
        raster, top = render(words)
        self.assertEqual(raster.sum(), 0)
        self.assertEqual(top.status.as_tuple(), (0, 0, 0, 0))


class ControlWords(unittest.TestCase):
    def test_end_of_tile(self):
        top = rir.Top([0] * rir.KERNEL_SRAM_WORDS)
        output, status = top.run([END, END])
        self.assertEqual(len(output), 2 * rir.WORDS_PER_TILE)
        self.assertEqual([n for n, (last, _) in enumerate(output) if last], [1023, 2047])
        self.assertEqual(status, (0, 0, 0, 0))
        self.assertEqual(top.tile_number, 2)

    def test_rejected(self):
        for word in (rir.pack_trapezoid(10, 200, 300, 300), rir.pack_trapezoid(10, 200, 400, 300),
                     0xFFFF_FFFF_FFFF_FFFE, 0, 0xFFFF_FFFF_0000_0000):
            raster, top = render([rectangle(160, 160, 16, 16), word, rectangle(176, 160, 16, 16)])
            self.assertEqual(top.status.as_tuple(), (0, 1, 0, 0))
            self.assertEqual(raster.sum(), 510)
            self.assertEqual(len(top.output), rir.WORDS_PER_TILE)


class PagePool(unittest.TestCase):
    def fill(self, bin_zero_entries, extra=()):
        words = [rectangle(16 * b, 16 * 9 * b, 16, 16) for b in range(1, 8)]
        words += [rectangle(16 * (n % 72), 16 * (n // 72), 16, 16) for n in range(bin_zero_entries)]
        top = rir.Top([0] * rir.KERNEL_SRAM_WORDS)
        top.push(END)
        for word in words + list(extra):
            top.push(word)
        return top

    def test_guaranteed_capacity(self):
        self.assertEqual(rir.GUARANTEED_ENTRIES, 463)
        top = self.fill(456)
        self.assertEqual(top.pool.pages_taken, 64)
        self.assertEqual(top.status.as_tuple(), (0, 0, 0, 0))
        top.push(END)
        self.assertEqual(top.rasters[-1][:9].sum(), 456 * 255)

    def test_457th_dropped(self):
        top = self.fill(457)
        self.assertEqual(len(top.pool.bins[0]), 456)
        self.assertEqual(top.status.as_tuple(), (1, 0, 1, 0))
        top.push(END)
        self.assertEqual(top.rasters[-1][6, 24], 0)
        self.assertEqual(top.rasters[-1][6, 23], 255)

    def test_other_bins_still_written(self):
        top = self.fill(456, [rectangle(16 * 30, 16 * 8, 16, 32), rectangle(16 * 31, 16 * 8, 16, 32)])
        self.assertEqual(len(top.pool.bins[0]), 456)
        self.assertEqual(len(top.pool.bins[1]), 3)
        self.assertEqual(top.status.as_tuple(), (1, 0, 1, 0))

    def test_overflow_tile_latches_first(self):
        top = self.fill(470)
        top.push(END)
        for n in range(520):
            top.push(rectangle(16 * (n % 72), 16 * (n // 72), 16, 16))
        top.push(END)
        self.assertEqual(top.status.as_tuple(), (1, 0, 1, 0))
        self.assertEqual(top.tile_number, 3)

    def test_full_height_lines(self):
        lines = [rectangle(16 * n + 4, 0, 8, rir.EXTENT) for n in range(65)]
        raster, top = render(lines)
        self.assertEqual(top.status.pool_overflow, 1)
        self.assertEqual(raster[:, 64].sum(), 0)
        self.assertEqual(raster[:, 63].sum(), 72 * 128)

    def test_buffer_cleared_per_tile(self):
        top = self.fill(456)
        top.push(END)
        for word in [rectangle(0, 0, 16, 16)] * 463:
            top.push(word)
        self.assertEqual(top.status.as_tuple(), (0, 0, 0, 0))


class Rounding(unittest.TestCase):
    def test_amplitude_points(self):
        self.assertEqual(rir.amplitude(-384), -1)
        self.assertEqual(rir.amplitude(384), 2)
        self.assertEqual(rir.amplitude(-128), 0)
        self.assertEqual(rir.amplitude(-129), -1)
        self.assertEqual(rir.amplitude(127), 0)
        self.assertEqual(rir.amplitude(128), 1)

    def test_intensity_points(self):
        self.assertEqual(rir.intensity(3 << 23), 2)
        self.assertEqual(rir.intensity((1 << 23) - 1), 0)
        self.assertEqual(rir.intensity(1 << 23), 1)

    def test_tile_amplitude_rounding(self):
        for coefficient, expected in ((-2, 1), (2, 4)):
            kernel = rir.Kernel.single_tap(3, 2, coefficient, 0, 1)
            rows = [[0] * 10 for _ in range(9)]
            rows[3][2] = 192
            segments = [(i, i == 8, rows[i]) for i in range(9)]
            self.assertEqual(rir.tile_run(kernel, segments)[0, 0], expected)

    def test_top_intensity_rounding(self):
        kernels = [rir.Kernel.single_tap(4, 4, -512, 0, 384)] + [rir.Kernel.zero()] * 7
        top = rir.Top(rir.kernel_sram_image(kernels))
        output, _ = top.run([rectangle(16 * 14, 16 * 9, 8, 16), END])
        image = unpack_intensities(output)[0]
        self.assertEqual(image[5, 10], 2)
        self.assertEqual(image.sum(), 2)


class Saturation(unittest.TestCase):
    def test_amplitude_ends(self):
        self.assertEqual(rir.amplitude(32767 * 256 + 127), 32767)
        self.assertEqual(rir.amplitude(32767 * 256 + 128), 32767)
        self.assertEqual(rir.amplitude(10_600_000), 32767)
        self.assertEqual(rir.amplitude(-32768 * 256 - 128), -32768)
        self.assertEqual(rir.amplitude(-32768 * 256 - 129), -32768)
        self.assertEqual(rir.amplitude(-10_600_000), -32768)

    def test_intensity_end(self):
        self.assertEqual(rir.intensity((65535 << 24) + (1 << 23) - 1), 65535)
        self.assertEqual(rir.intensity((65535 << 24) + (1 << 23)), 65535)
        self.assertEqual(rir.intensity(8 * (2 ** 31) * 4095), 65535)

    def test_tile_extremes(self):
        full = [[255] * 10 for _ in range(9)]
        segments = [(i, i == 8, full[i]) for i in range(9)]
        low = rir.Kernel(np.full(81, -512), np.full(81, -512), 4095)
        high = rir.Kernel(np.full(81, 511), np.full(81, -512), 4095)
        self.assertEqual(rir.tile_run(low, segments)[0, 1], (1 << 31) * 4095)
        self.assertEqual(rir.tile_run(high, segments)[0, 0], (32767 ** 2 + 32768 ** 2) * 4095)
        self.assertLess((1 << 31) * 4095, 1 << rir.MAG_BITS)

    def test_top_saturates(self):
        kernels = [rir.Kernel(np.full(81, 511), np.full(81, 511), 4095)] * rir.KERNELS
        output, status = rir.Top(rir.kernel_sram_image(kernels)).run([rectangle(0, 0, rir.EXTENT, rir.EXTENT), END])
        self.assertTrue((unpack_intensities(output) == 65535).all())
        self.assertEqual(status, (0, 0, 0, 1))


def spread(total):
    """80 coefficients adding up to total, tap (8, 8) left at 0."""
    values = np.full(81, total // 80, dtype=np.int64)
    values[:total % 80] += 1
    values[80] = 0
    return values.reshape(9, 9)


def full_coverage_sum(amplitude):
    """Smallest coefficient sum whose amplitude over fully covered pixels rounds to amplitude."""
    total = -(-(256 * amplitude - 128) // 255)
    assert rir.round_shift(255 * total, rir.AMPLITUDE_SHIFT) == amplitude
    return total


def largest_sum_kernels():
    """Kernel 0 gives 4091 x (12478^2 + 10627^2) and kernel 1 gives 22872^2 over a 9x9 block
    that leaves tap (8, 8) uncovered, 65535 x 2^24 + 2^23 - 1 together. Covering that tap
    makes kernel 1's imaginary amplitude 1, which adds one.
    """
    zero = np.zeros((9, 9), dtype=np.int64)
    corner = zero.copy()
    corner[8, 8] = 1
    first = rir.Kernel(spread(full_coverage_sum(12478)), spread(full_coverage_sum(10627)), 4091)
    second = rir.Kernel(spread(full_coverage_sum(22872)), corner, 1)
    return [first, second] + [rir.Kernel.zero()] * 6


class Saturated(unittest.TestCase):
    LARGEST = 65535 * 2 ** 24 + 2 ** 23 - 1

    def test_clamp_points(self):
        self.assertFalse(rir.clamped(self.LARGEST))
        self.assertEqual(rir.intensity(self.LARGEST), 65535)
        self.assertTrue(rir.clamped(self.LARGEST + 1))
        self.assertEqual(rir.intensity(self.LARGEST + 1), 65535)
        self.assertFalse(rir.clamped(0))
        self.assertTrue(rir.clamped(8 * (2 ** 31) * 4095))

    def test_largest_sum_not_flagged(self):
        top = rir.Top(rir.kernel_sram_image(largest_sum_kernels()))
        output, status = top.run([rectangle(160, 160, 144, 128), rectangle(160, 288, 128, 16), END])
        image = unpack_intensities(output)[0]
        self.assertEqual(rir.tile_sum(top.rasters[0], top.kernels)[10, 10], self.LARGEST)
        self.assertEqual(image[10, 10], 65535)
        self.assertEqual(np.count_nonzero(image == 65535), 1)
        self.assertEqual(status, (0, 0, 0, 0))

    def test_one_more_flagged(self):
        top = rir.Top(rir.kernel_sram_image(largest_sum_kernels()))
        output, status = top.run([rectangle(160, 160, 144, 144), END])
        self.assertEqual(rir.tile_sum(top.rasters[0], top.kernels)[10, 10], self.LARGEST + 1)
        self.assertEqual(unpack_intensities(output)[0][10, 10], 65535)
        self.assertEqual(np.argwhere(top.clamps[0]).tolist(), [[10, 10]])
        self.assertEqual(status, (0, 0, 0, 1))
        self.assertEqual(rir.pack_clamps(top.clamps[0])[10 * 16 + 2], 2)

    def test_amplitude_clamp_not_flagged(self):
        kernels = [rir.Kernel(np.full(81, 511), np.zeros(81), 1000)] + [rir.Kernel.zero()] * 7
        self.assertEqual(rir.round_shift(81 * 511 * 255, rir.AMPLITUDE_SHIFT), 41229)
        self.assertEqual(rir.amplitude(81 * 511 * 255), 32767)
        top = rir.Top(rir.kernel_sram_image(kernels))
        output, status = top.run([rectangle(0, 0, 480, 480), END])
        image = unpack_intensities(output)[0]
        self.assertEqual(image[10, 10], 63996)
        self.assertEqual(image.max(), 63996)
        self.assertEqual(status, (0, 0, 0, 0))

    def test_sticky_until_clear(self):
        top = rir.Top(rir.kernel_sram_image(largest_sum_kernels()))
        top.run([rectangle(160, 160, 144, 144), END, END])
        self.assertFalse(top.clamps[1].any())
        self.assertEqual(top.status.saturated, 1)
        top.status.clear()
        top.run([rectangle(0, 0, 16, 16), END])
        self.assertEqual(top.status.as_tuple(), (0, 0, 0, 0))
        top.run([rectangle(400, 400, 144, 144), END])
        self.assertEqual(top.status.saturated, 1)


class Packing(unittest.TestCase):
    def test_tile_words(self):
        rng = random.Random(1)
        kernel = rir.Kernel([rng.randint(-512, 511) for _ in range(81)],
                            [rng.randint(-512, 511) for _ in range(81)], 2748)
        self.assertEqual(rir.unpack_tile_words(rir.pack_tile_words(kernel, lambda w: rng.getrandbits(64))), kernel)
        words = rir.pack_tile_words(rir.Kernel.single_tap(1, 5, -1, 3, 7))
        self.assertEqual(words[4], (0x3FF | 3 << 10) << 40)
        self.assertEqual(words[27], 7)

    def test_segment_and_trapezoid(self):
        value = rir.pack_segment(8, True, list(range(10)))
        self.assertEqual(value >> 80, 0x81)
        self.assertEqual(rir.unpack_segment(value), (8, 1, list(range(10))))
        word = rir.pack_trapezoid(-1, 2, -3, 4)
        self.assertEqual(word, 0x0004_FFFD_0002_FFFF)
        self.assertEqual(rir.unpack_trapezoid(word), (-1, 2, -3, 4))

    def test_output_order(self):
        image = np.arange(4096).reshape(64, 64) & 0xFFFF
        words = rir.pack_output(image)
        self.assertEqual(words[0], (0, 0x0003_0002_0001_0000))
        self.assertEqual(words[17], (0, (68 << 0) | (69 << 16) | (70 << 32) | (71 << 48)))
        self.assertEqual(words[1023][0], 1)


class TileAgainstTop(unittest.TestCase):
    def test_feeder_path_matches_correlation(self):
        rng = np.random.default_rng(5)
        kernels = [rir.Kernel(rng.integers(-512, 512, 81), rng.integers(-512, 512, 81), int(rng.integers(0, 4096)))
                   for _ in range(rir.KERNELS)]
        raster = rng.integers(0, 256, (rir.WINDOW, rir.WINDOW))
        raster[10:30, 5:60] = 255
        segments = rir.feeder_segments(raster)
        total = sum(rir.tile_run(kernel, segments) for kernel in kernels)
        image = rir.intensity(total).reshape(rir.TILE, rir.TILE)
        self.assertTrue(np.array_equal(image, rir.tile_intensity(raster, kernels)))

    def test_correlation_not_convolution(self):
        raster = np.zeros((rir.WINDOW, rir.WINDOW), dtype=np.int64)
        raster[20, 30] = 100
        kernel = rir.Kernel.single_tap(2, 7, 256, 0, 1)
        real, _ = rir.correlate(raster, kernel)
        self.assertEqual(real[18, 23], 25600)
        self.assertEqual(np.count_nonzero(real), 1)

    def test_speed(self):
        rng = np.random.default_rng(6)
        kernels = [rir.Kernel(rng.integers(-512, 512, 81), rng.integers(-512, 512, 81), 4095)
                   for _ in range(rir.KERNELS)]
        words = [rectangle(int(x), int(y), 100, 60) for x, y in rng.integers(-50, 1150, (200, 2))] + [END]
        start = time.perf_counter()
        rir.Top(rir.kernel_sram_image(kernels)).run(words)
        self.assertLess(time.perf_counter() - start, 1.0)


if __name__ == "__main__":
    unittest.main()
