# ============================================================================
# frame.py
# Frame-level reference model of comber_dwu
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import geometry
import photometric as photo

INFO_PROBE = 1 << 0
INFO_CAM = 1 << 1
INFO_SEAM = 1 << 2
INFO_PAIR_B = 1 << 3


def info_blend_weight(info):
    return (info >> 4) & 0x3F


def info_segment(info):
    return (info >> 10) & 0xF


# ----------------------------------------------------------------------------
# Test image
# ----------------------------------------------------------------------------

def image_word(address, seed):
    h = (((address >> 2) ^ seed) * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0x3FFFFFFF


class Camera:
    def __init__(self, regs, cam):
        base = photo.camera_base(cam)
        self.address = regs[base + 0x00] | ((regs[base + 0x04] & 0xFF) << 32)
        self.address &= ~0x3F
        self.pitch = regs[base + 0x08] & 0xFFC0
        size = regs[base + 0x0C]
        self.width = size & 0xFFF
        self.height = (size >> 16) & 0xFFF
        self.scale_x, self.scale_y = photo.gain_scale(regs, cam)

    def pixel(self, x, y, seed):
        return image_word(self.address + y * self.pitch + x * 4, seed)

    def neighbourhood(self, source_x, source_y, seed):
        x0 = source_x >> 5
        y0 = source_y >> 5
        x1 = min(x0 + 1, self.width - 1)
        y1 = min(y0 + 1, self.height - 1)
        return (self.pixel(x0, y0, seed), self.pixel(x1, y0, seed),
                self.pixel(x0, y1, seed), self.pixel(x1, y1, seed),
                source_x & 31, source_y & 31)


# ----------------------------------------------------------------------------
# START decision
# ----------------------------------------------------------------------------

def start_refused(regs):
    """A START ends with ERROR and starts nothing while either camera's
    image has a width or height of zero. The smallest image is 1 x 1."""
    for cam in (0, 1):
        camera = Camera(regs, cam)
        if camera.width == 0 or camera.height == 0:
            return True
    return False


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

def corrected_sample(regs, cameras, gains, seed, cam, column, row):
    camera = cameras[cam]
    source_x, source_y = geometry.source_xy(regs, cam, column, row)
    sampled = photo.sample(*camera.neighbourhood(source_x, source_y, seed))
    gain = photo.gain_at(gains[cam], source_x, source_y, camera.scale_x, camera.scale_y)
    return photo.correct(sampled, gain)


def render(regs, gains, seed, trace=None):
    """Returns (pixels, gains_after). trace, if a list, receives one tuple per
    corrected sample: (info, column, row, corrected pixel)."""
    assert not start_refused(regs), "no frame runs on an empty camera image"
    cameras = [Camera(regs, 0), Camera(regs, 1)]
    sums = [[0] * photo.SEGMENTS, [0] * photo.SEGMENTS]
    sum_mask = (1 << photo.EXPOSURE_SUM_BITS) - 1
    exposure_on = photo.exposure_enabled(regs)
    pixels = []
    held_a = None

    for info, column, row in geometry.walk(regs):
        if info & INFO_PROBE:
            continue
        cam = 1 if info & INFO_CAM else 0
        corrected = corrected_sample(regs, cameras, gains, seed, cam, column, row)
        if trace is not None:
            trace.append((info, column, row, corrected))

        if not info & INFO_SEAM:
            pixels.append(corrected)
            continue

        if exposure_on:
            segment = info_segment(info)
            sums[cam][segment] = (sums[cam][segment] + (corrected & 0x3FF)) & sum_mask
        if info & INFO_PAIR_B:
            pixels.append(photo.blend(held_a, corrected, info_blend_weight(info)))
        else:
            held_a = corrected

    gains_after = [list(gains[0]), list(gains[1])]
    if exposure_on:
        cells = [[photo.exposure_cell(regs, cam, s) for s in range(photo.SEGMENTS)] for cam in (0, 1)]
        gains_after = photo.exposure_rewrite(gains, sums, cells, photo.exposure_step(regs))
    return pixels, gains_after
