# ============================================================================
# read_bounds.py
# Source read bounds of the reference model
# ============================================================================
"""Drives the reference model over camera, window and seam settings and
records how far its pixel reads and tile bursts reach against each camera's
image and frame buffer. Usage: python3 tests/read_bounds.py [case ...] [--list]."""

import json
import os
import sys
import time

import numpy

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")

# keep the model checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, MODEL)

import frame
import geometry
import photometric

ADDRESS_BITS = 40
ADDRESS_SPACE = 1 << ADDRESS_BITS
UNITY_GAIN = 512 | (512 << 10) | (512 << 20)
SWEEP_ROWS = 64
RESULTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "read_bounds")

DEFAULT_WINDOWS = [
    (1904, 1912, 32, 16),
    (0, 0, 32, 8),
    (7648, 3832, 32, 8),
    (5744, 0, 32, 8),
    (3824, 1912, 32, 8),
]


# ----------------------------------------------------------------------------
# Register sets
# ----------------------------------------------------------------------------

def block(cam):
    return geometry.camera_block(cam)


def set_camera(regs, cam, width, height, pitch, base=0, yaw=None):
    """Equidistant 210-degree lens filling the image, centre in the middle."""
    if yaw is None:
        yaw = 180.0 if cam else 0.0
    centre_x = max(width - 1, 0) / 2.0
    centre_y = max(height - 1, 0) / 2.0
    regs.update(geometry.camera_regs(cam, width, height, centre_x, centre_y,
                                     210.0, yaw, 0.0, base, pitch))
    return regs


def set_raw(regs, cam, offset, value):
    regs[block(cam) + offset] = value
    return regs


def reset_regs():
    return geometry.default_regs()


def camera_a(width, height, pitch, **extra):
    regs = reset_regs()
    set_camera(regs, 0, width, height, pitch, **extra)
    return regs


def with_raw(regs, cam, pairs):
    for offset, value in pairs:
        set_raw(regs, cam, offset, value)
    return regs


def with_frame(regs, pairs):
    regs.update(pairs)
    return regs


def seam_word(seam0, seam1):
    return (seam1 << 16) | seam0


def window_word(x0, y0, width, height):
    return (y0 << 16) | x0, (height << 16) | width


MATRIX_ZERO = [(geometry.CAM_MATRIX + 4 * i, 0) for i in range(9)]
MATRIX_EXTREME = [(geometry.CAM_MATRIX + 4 * i, 0x1FFFF if i % 2 else 0x20000) for i in range(9)]
POLY_MAX = [(geometry.CAM_POLY + 4 * i, 0x7FFFFF) for i in range(4)]
POLY_MIN = [(geometry.CAM_POLY + 4 * i, 0x800000) for i in range(4)]
CENTRE_MAX = [(geometry.CAM_CENTRE, 0xFFFFFFFF)]
CENTRE_ZERO = [(geometry.CAM_CENTRE, 0)]


def mixed_sizes():
    regs = reset_regs()
    set_camera(regs, 0, 17, 4095, 128)
    set_camera(regs, 1, 4095, 1, 16384, base=1 << 30)
    return regs


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
#   class legal       every rule of Interface Specification 4.3 and 4.4 met
#   class pitch       legal by 4.4, but PITCH below 4 W (a premise of 7.6 only)
#   class address     legal by 4.4, frame buffer runs past 2^40
#   class illegal     a SIZE field of zero, the change under ECO 1

def cases():
    seam_edges = [(0, 0, 32, 8), (7648, 0, 32, 8), (208, 1912, 32, 8), (7424, 1912, 32, 8)]
    seam_middle = [(3600, 1912, 32, 8), (3824, 1912, 32, 8), (4064, 0, 32, 8)]
    return [
        ("reset", "legal", "reset values", reset_regs, None),
        ("height_2879", "legal", "A SIZE 2880 x 2879, PITCH 11520", lambda: camera_a(2880, 2879, 11520), None),
        ("height_2888", "legal", "A SIZE 2880 x 2888 (multiple of 8, not 16)", lambda: camera_a(2880, 2888, 11520), None),
        ("width_2879", "legal", "A SIZE 2879 x 2880, PITCH 11520 (4 W = 11516)", lambda: camera_a(2879, 2880, 11520), None),
        ("width_2881", "legal", "A SIZE 2881 x 2881, PITCH 11584 (4 W = 11524)", lambda: camera_a(2881, 2881, 11584), None),
        ("size_17", "legal", "A SIZE 17 x 17, PITCH 128", lambda: camera_a(17, 17, 128), None),
        ("size_1", "legal", "A SIZE 1 x 1, PITCH 64", lambda: camera_a(1, 1, 64), None),
        ("width_1", "legal", "A SIZE 1 x 2880, PITCH 64", lambda: camera_a(1, 2880, 64), None),
        ("height_1", "legal", "A SIZE 2880 x 1, PITCH 11520", lambda: camera_a(2880, 1, 11520), None),
        ("size_4095", "legal", "A SIZE 4095 x 4095, PITCH 16384", lambda: camera_a(4095, 4095, 16384), None),
        ("pitch_max", "legal", "A SIZE 4095 x 4095, PITCH 65472", lambda: camera_a(4095, 4095, 65472), None),
        ("mixed_sizes", "legal", "A 17 x 4095 PITCH 128, B 4095 x 1 PITCH 16384", mixed_sizes, None),
        ("centre_zero", "legal", "A SIZE 100 x 100, PITCH 448, CENTRE 0", lambda: with_raw(camera_a(100, 100, 448), 0, CENTRE_ZERO), None),
        ("centre_max", "legal", "A SIZE 100 x 100, PITCH 448, CENTRE 0xFFFF_FFFF", lambda: with_raw(camera_a(100, 100, 448), 0, CENTRE_MAX), None),
        ("centre_max_2880", "legal", "A reset size, CENTRE 0xFFFF_FFFF", lambda: with_raw(reset_regs(), 0, CENTRE_MAX), None),
        ("gain_scale_max", "legal", "A and B GAIN_SCALE 0xFFFF_FFFF", lambda: with_raw(with_raw(reset_regs(), 0, [(geometry.CAM_GAIN_SCALE, 0xFFFFFFFF)]), 1, [(geometry.CAM_GAIN_SCALE, 0xFFFFFFFF)]), None),
        ("gain_scale_zero", "legal", "A GAIN_SCALE 0", lambda: with_raw(reset_regs(), 0, [(geometry.CAM_GAIN_SCALE, 0)]), None),
        ("matrix_zero", "legal", "A MATRIX all 0", lambda: with_raw(reset_regs(), 0, MATRIX_ZERO), None),
        ("matrix_extreme", "legal", "A MATRIX 0x2_0000 and 0x1_FFFF alternating", lambda: with_raw(reset_regs(), 0, MATRIX_EXTREME), None),
        ("poly_max", "legal", "A K1 to K7 0x7F_FFFF, SIZE 100 x 100", lambda: with_raw(camera_a(100, 100, 448), 0, POLY_MAX), None),
        ("poly_min", "legal", "A K1 to K7 0x80_0000, SIZE 100 x 100", lambda: with_raw(camera_a(100, 100, 448), 0, POLY_MIN), None),
        ("window_first", "legal", "WIN_ORIGIN 0, WIN_SIZE 16 x 8", lambda: with_frame(reset_regs(), dict(zip((geometry.REG_WIN_ORIGIN, geometry.REG_WIN_SIZE), window_word(0, 0, 16, 8)))), "own"),
        ("window_last", "legal", "WIN_ORIGIN (7664, 3832), WIN_SIZE 16 x 8", lambda: with_frame(reset_regs(), dict(zip((geometry.REG_WIN_ORIGIN, geometry.REG_WIN_SIZE), window_word(7664, 3832, 16, 8)))), "own"),
        ("window_strip", "legal", "WIN_ORIGIN (0, 3832), WIN_SIZE 7680 x 8, A SIZE 17 x 17", lambda: with_frame(camera_a(17, 17, 128), dict(zip((geometry.REG_WIN_ORIGIN, geometry.REG_WIN_SIZE), window_word(0, 3832, 7680, 8)))), "own"),
        ("seam_edges", "legal", "SEAM_COLS 230 and 7450", lambda: with_frame(reset_regs(), {geometry.REG_SEAM_COLS: seam_word(230, 7450)}), seam_edges),
        ("seam_equal", "legal", "SEAM_COLS 3840 and 3840", lambda: with_frame(reset_regs(), {geometry.REG_SEAM_COLS: seam_word(3840, 3840)}), seam_middle),
        ("seam_reversed", "legal", "SEAM_COLS 7450 and 230", lambda: with_frame(reset_regs(), {geometry.REG_SEAM_COLS: seam_word(7450, 230)}), seam_edges),
        ("base_top", "address", "A BASE 0xFF_FFF0_0000 (2^40 - 2^20), reset size and pitch", lambda: camera_a(2880, 2880, 11520, base=ADDRESS_SPACE - (1 << 20)), None),
        ("pitch_zero", "pitch", "A PITCH 0, reset size", lambda: camera_a(2880, 2880, 0), None),
        ("pitch_64", "pitch", "A PITCH 64, reset size", lambda: camera_a(2880, 2880, 64), None),
        ("pitch_11456", "pitch", "A PITCH 11456 (4 W - 64), reset size", lambda: camera_a(2880, 2880, 11456), None),
        ("pitch_11456_corner", "pitch", "A PITCH 11456, reset size, CENTRE 0xFFFF_FFFF", lambda: with_raw(camera_a(2880, 2880, 11456), 0, CENTRE_MAX), None),
        ("pitch_width_2881", "pitch", "A SIZE 2881 x 2881, PITCH 11520 (4 W = 11524)", lambda: camera_a(2881, 2881, 11520), None),
        ("pitch_size_17", "pitch", "A SIZE 17 x 17, PITCH 64 (4 W = 68)", lambda: camera_a(17, 17, 64), None),
        ("width_zero", "illegal", "A SIZE width 0, height 2880", lambda: with_raw(reset_regs(), 0, [(geometry.CAM_SIZE, 2880 << 16)]), None),
        ("height_zero", "illegal", "A SIZE width 2880, height 0", lambda: with_raw(reset_regs(), 0, [(geometry.CAM_SIZE, 2880)]), None),
    ]


# ----------------------------------------------------------------------------
# Camera geometry
# ----------------------------------------------------------------------------

class Geometry:
    def __init__(self, regs, cam):
        base_word = block(cam)
        self.cam = cam
        self.base = (regs[base_word + geometry.CAM_BASE_LO] | ((regs[base_word + geometry.CAM_BASE_HI] & 0xFF) << 32)) & ~0x3F
        self.pitch = regs[base_word + geometry.CAM_PITCH] & 0xFFC0
        size = regs[base_word + geometry.CAM_SIZE]
        self.width = size & 0xFFF
        self.height = (size >> 16) & 0xFFF
        scale = regs[base_word + geometry.CAM_GAIN_SCALE]
        self.scale_x = scale & 0xFFFF
        self.scale_y = (scale >> 16) & 0xFFFF
        self.xmax = (self.width - 1) & 0xFFF
        self.ymax = (self.height - 1) & 0xFFF
        self.buffer_end = self.base + self.pitch * self.height

    def address(self, x, y):
        return self.base + y * self.pitch + 4 * x


def neighbour_model(coordinate, size):
    """x1 as frame.Camera computes it, min(x0 + 1, W - 1) on integers."""
    return numpy.minimum(coordinate + 1, size - 1)


def neighbour_rtl(coordinate, limit):
    """x1 as the tile directory computes it, with W - 1 in 12 bits."""
    return numpy.where(coordinate >= limit, coordinate, coordinate + 1)


def unclamped_xy(fields, ray):
    """Lens mapper output before the clamp, same steps as geometry.lens_map."""
    ray_x, ray_y, ray_z = ray
    u, q = geometry.theta_terms(ray_x, ray_y, ray_z)
    gain = geometry.radial_gain(fields.poly, u)
    scaled_x = (ray_x * q + 0x8000) >> 16
    scaled_y = -((ray_y * q + 0x8000) >> 16)
    source_x = (scaled_x * gain + (fields.centre_x << 24) + (1 << 22)) >> 23
    source_y = (scaled_y * gain + (fields.centre_y << 24) + (1 << 22)) >> 23
    return source_x, source_y


def grid_index_max(source_x, source_y, scale_x, scale_y):
    def axis(source, scale):
        grid = numpy.minimum((source * scale + (1 << 14)) >> 15, photometric.GRID_COORD_MAX)
        return numpy.minimum(grid >> photometric.GAIN_FRAC_BITS, photometric.GRID_CELL_MAX)
    cell_x = axis(source_x, scale_x)
    cell_y = axis(source_y, scale_y)
    return int(((cell_y + 1) * photometric.GRID_POINTS + cell_x + 1).max())


# ----------------------------------------------------------------------------
# Full-frame sweep
# ----------------------------------------------------------------------------

def camera_key(regs, cam):
    return tuple(regs.get(block(cam) + offset, 0) for offset in range(0, 0x80, 4))


def sweep(regs, cam):
    """Every column and row of the frame mapped through camera cam."""
    fields = geometry.CameraFields(regs, cam)
    shape = Geometry(regs, cam)
    found = {"x0": [1 << 30, -(1 << 30)], "y0": [1 << 30, -(1 << 30)],
             "x1_model": [1 << 30, -(1 << 30)], "y1_model": [1 << 30, -(1 << 30)],
             "x1_rtl": [1 << 30, -(1 << 30)], "y1_rtl": [1 << 30, -(1 << 30)],
             "raw_x": [1 << 30, -(1 << 30)], "raw_y": [1 << 30, -(1 << 30)],
             "bytes": [1 << 60, -(1 << 60)]}
    codes = set()
    grid_max = 0
    columns = numpy.arange(geometry.FRAME_WIDTH, dtype=numpy.int64)

    for start in range(0, geometry.FRAME_HEIGHT, SWEEP_ROWS):
        rows = numpy.arange(start, start + SWEEP_ROWS, dtype=numpy.int64)
        grid_columns, grid_rows = numpy.meshgrid(columns, rows)
        ray = geometry.camera_ray(fields, grid_columns, grid_rows)
        source_x, source_y = geometry.lens_map(fields, ray)
        raw_x, raw_y = unclamped_xy(fields, ray)

        x0 = source_x >> 5
        y0 = source_y >> 5
        values = {"x0": x0, "y0": y0,
                  "x1_model": neighbour_model(x0, shape.width), "y1_model": neighbour_model(y0, shape.height),
                  "x1_rtl": neighbour_rtl(x0, shape.xmax), "y1_rtl": neighbour_rtl(y0, shape.ymax),
                  "raw_x": raw_x, "raw_y": raw_y}
        for name, value in values.items():
            found[name][0] = min(found[name][0], int(value.min()))
            found[name][1] = max(found[name][1], int(value.max()))

        # byte offsets from BASE of the pixels each sample reads, both rules
        for x1, y1 in ((values["x1_model"], values["y1_model"]), (values["x1_rtl"], values["y1_rtl"])):
            low = numpy.minimum(y0, y1) * shape.pitch + 4 * numpy.minimum(x0, x1)
            high = numpy.maximum(y0, y1) * shape.pitch + 4 * numpy.maximum(x0, x1) + 3
            found["bytes"][0] = min(found["bytes"][0], int(low.min()))
            found["bytes"][1] = max(found["bytes"][1], int(high.max()))

        # tiles of the four neighbours, RTL neighbour rule
        both_x = numpy.stack([x0 >> 4, values["x1_rtl"] >> 4])
        both_y = numpy.stack([y0 >> 4, values["y1_rtl"] >> 4])
        for dx in (0, 1):
            for dy in (0, 1):
                codes.update(numpy.unique(((both_x[dx] & 0xFFFF) << 16) | (both_y[dy] & 0xFFFF)).tolist())
        grid_max = max(grid_max, grid_index_max(source_x, source_y, shape.scale_x, shape.scale_y))

    tiles = numpy.array(sorted(codes), dtype=numpy.int64)
    return {"coordinates": found, "tiles": tiles, "grid_max": grid_max}


# ----------------------------------------------------------------------------
# Bursts of a set of tiles
# ----------------------------------------------------------------------------

def rtl_address(shape, line, tile_x):
    """axi_araddr as dwu_tile_fill forms it: 22-bit offset, carry into the top."""
    pitch_units = (shape.pitch >> 6) & 0x3FF
    offset = (line & 0xFFF) * pitch_units + (tile_x & 0xFF)
    base_units = shape.base >> 6
    low = (base_units & 0x3FFFFF) + offset
    upper = (base_units >> 22) & 0xFFF
    upper = numpy.where(low >= (1 << 22), (upper + 1) & 0xFFF, upper)
    return ((upper << 22) | (low & 0x3FFFFF)) << 6


def bursts(shape, tiles):
    """Fill rows by the RTL rule (row 15 or line equal to H - 1 in 12 bits)."""
    tile_x = (tiles >> 16) & 0xFFFF
    tile_y = tiles & 0xFFFF
    tile_x = numpy.where(tile_x >= 0x8000, tile_x - 0x10000, tile_x)
    tile_y = numpy.where(tile_y >= 0x8000, tile_y - 0x10000, tile_y)

    row = numpy.arange(16, dtype=numpy.int64)
    line = 16 * tile_y[:, None] + row[None, :]
    past_last = numpy.cumsum(line == shape.ymax, axis=1) - (line == shape.ymax)
    issued = past_last == 0
    line = line[issued]
    column = numpy.broadcast_to(tile_x[:, None], issued.shape)[issued]

    spec_rows = numpy.minimum(15, shape.height - 1 - 16 * tile_y)
    spec_count = int(numpy.maximum(spec_rows + 1, 0).sum())

    address = shape.base + line * shape.pitch + 64 * column
    wrapped = address % ADDRESS_SPACE
    rtl = rtl_address(shape, line, column)
    last_byte = address + 63
    return {
        "count": int(line.size),
        "spec_count": spec_count,
        "line": (int(line.min()), int(line.max())) if line.size else None,
        "first_column": int((16 * column).min()) if line.size else None,
        "last_column": int((16 * column + 15).max()) if line.size else None,
        "byte_low": int(address.min() - shape.base) if line.size else None,
        "byte_high": int(last_byte.max() - shape.base) if line.size else None,
        "line_cross": int(((64 * column + 64) > shape.pitch).sum()),
        "line_cross_bytes": int((64 * column + 64 - shape.pitch).max()) if line.size else 0,
        "wrapped": int((address >= ADDRESS_SPACE).sum()),
        "rtl_mismatch": int((rtl != wrapped).sum()),
    }


# ----------------------------------------------------------------------------
# Window run through frame.render
# ----------------------------------------------------------------------------

class Recorder:
    def __init__(self):
        self.reads = {0: [], 1: []}
        self.grid = []

    def camera_class(self):
        recorder = self

        class RecordingCamera(frame.Camera):
            def __init__(self, regs, cam):
                super().__init__(regs, cam)
                self.cam = cam

            def pixel(self, x, y, seed):
                recorder.reads[self.cam].append((x, y))
                return super().pixel(x, y, seed)

        return RecordingCamera

    def gain_function(self, original):
        recorder = self

        def gain_at(grid, source_x, source_y, scale_x, scale_y):
            cell_x, _ = photometric.grid_coordinate(source_x, scale_x)
            cell_y, _ = photometric.grid_coordinate(source_y, scale_y)
            recorder.grid.extend(photometric.corner_indices(cell_x, cell_y))
            return original(grid, source_x, source_y, scale_x, scale_y)

        return gain_at


def render_window(regs, window):
    x0, y0, width, height = window
    regs = dict(regs)
    regs[geometry.REG_WIN_ORIGIN] = (y0 << 16) | x0
    regs[geometry.REG_WIN_SIZE] = (height << 16) | width
    return walk_window(regs)


def walk_window(regs):
    """Pixel reads of frame.render, and tiles of every sample and probe."""
    recorder = Recorder()
    saved_camera = frame.Camera
    saved_gain = frame.photo.gain_at
    frame.Camera = recorder.camera_class()
    frame.photo.gain_at = recorder.gain_function(saved_gain)
    try:
        gains = [[UNITY_GAIN] * 256, [UNITY_GAIN] * 256]
        pixels, _ = frame.render(regs, gains, seed=0x5A5A)
    finally:
        frame.Camera = saved_camera
        frame.photo.gain_at = saved_gain

    tiles = {0: set(), 1: set()}
    probes = 0
    for info, column, row in geometry.walk(regs):
        cam = 1 if info & geometry.INFO_CAM else 0
        probes += info & geometry.INFO_PROBE
        shape = Geometry(regs, cam)
        source_x, source_y = geometry.source_xy(regs, cam, column, row)
        x0 = source_x >> 5
        y0 = source_y >> 5
        x1 = x0 if x0 >= shape.xmax else x0 + 1
        y1 = y0 if y0 >= shape.ymax else y0 + 1
        for tile_x in (x0 >> 4, x1 >> 4):
            for tile_y in (y0 >> 4, y1 >> 4):
                tiles[cam].add(((tile_x & 0xFFFF) << 16) | (tile_y & 0xFFFF))
    return {"pixels": len(pixels), "probes": probes, "reads": recorder.reads,
            "grid": recorder.grid, "tiles": tiles}


# ----------------------------------------------------------------------------
# Case evaluation
# ----------------------------------------------------------------------------

def read_extent(shape, reads):
    if not reads:
        return None
    xs = numpy.array([x for x, _ in reads], dtype=numpy.int64)
    ys = numpy.array([y for _, y in reads], dtype=numpy.int64)
    address = shape.base + ys * shape.pitch + 4 * xs
    return {"count": len(reads), "x": (int(xs.min()), int(xs.max())), "y": (int(ys.min()), int(ys.max())),
            "byte_low": int(address.min() - shape.base), "byte_high": int(address.max() + 3 - shape.base)}


def judge(shape, coordinates, window_reads, burst):
    """Distances outside the image and the frame buffer, zero when inside."""
    size_bytes = shape.pitch * shape.height
    out = {}
    low_x = min(coordinates["x0"][0], coordinates["x1_model"][0], coordinates["x1_rtl"][0])
    high_x = max(coordinates["x0"][1], coordinates["x1_model"][1], coordinates["x1_rtl"][1])
    low_y = min(coordinates["y0"][0], coordinates["y1_model"][0], coordinates["y1_rtl"][0])
    high_y = max(coordinates["y0"][1], coordinates["y1_model"][1], coordinates["y1_rtl"][1])
    out["pixel_columns_out"] = max(0, -low_x, high_x - (shape.width - 1))
    out["pixel_rows_out"] = max(0, -low_y, high_y - (shape.height - 1))
    pixel_low, pixel_high = coordinates["bytes"]
    if window_reads:
        pixel_low = min(pixel_low, window_reads["byte_low"])
        pixel_high = max(pixel_high, window_reads["byte_high"])
    out["pixel_bytes_out"] = max(0, -pixel_low, pixel_high - (size_bytes - 1))
    if burst["count"]:
        out["burst_rows_out"] = max(0, burst["line"][1] - (shape.height - 1), -burst["line"][0])
        out["burst_columns_past_width"] = max(0, burst["last_column"] - (shape.width - 1))
        out["burst_bytes_out"] = max(0, -burst["byte_low"], burst["byte_high"] - (size_bytes - 1))
    else:
        out["burst_rows_out"] = out["burst_columns_past_width"] = out["burst_bytes_out"] = 0
    out["burst_line_cross"] = burst["line_cross"]
    out["burst_wrapped"] = burst["wrapped"]
    return out


def run_case(name, klass, text, build, windows, sweep_cache):
    regs = build()
    started = time.time()
    result = {"name": name, "class": klass, "setting": text, "cameras": {}}

    if windows is None:
        windows = DEFAULT_WINDOWS
    window_runs = []
    if windows == "own":
        window_runs.append((geometry.window(regs), walk_window(regs)))
    else:
        for window in windows:
            window_runs.append((window, render_window(regs, window)))

    for cam in (0, 1):
        shape = Geometry(regs, cam)
        key = camera_key(regs, cam)
        if key not in sweep_cache:
            sweep_cache[key] = sweep(regs, cam)
        swept = sweep_cache[key]

        reads = [read for _, run in window_runs for read in run["reads"][cam]]
        extent = read_extent(shape, reads)
        window_tiles = set()
        for _, run in window_runs:
            window_tiles |= run["tiles"][cam]
        missing = len(window_tiles - set(swept["tiles"].tolist()))
        burst = bursts(shape, swept["tiles"])
        result["cameras"][cam] = {
            "width": shape.width, "height": shape.height, "pitch": shape.pitch, "base": shape.base,
            "coordinates": swept["coordinates"], "tiles": int(swept["tiles"].size),
            "grid_max": swept["grid_max"], "window_reads": extent,
            "window_tiles": len(window_tiles), "window_tiles_not_in_sweep": missing,
            "bursts": burst, "verdict": judge(shape, swept["coordinates"], extent, burst),
        }

    grid_reads = [index for _, run in window_runs for index in run["grid"]]
    result["window_grid_max"] = max(grid_reads) if grid_reads else None
    result["windows"] = [list(window) for window, _ in window_runs]
    result["window_pixels"] = sum(run["pixels"] for _, run in window_runs)
    result["window_probes"] = sum(run["probes"] for _, run in window_runs)
    result["seconds"] = round(time.time() - started, 1)
    return result


# ----------------------------------------------------------------------------
# Kept tiles across a size change
# ----------------------------------------------------------------------------

def kept_tiles_case():
    """Frame 1 fills camera A tiles of a 32 x 20 image, frame 2 runs with
    KEEP_TILES and a 32 x 32 image at the same base. The kept bottom tile row
    was filled only down to line 19."""
    window = (3824, 3264, 32, 64)
    first = camera_a(32, 20, 128)
    second = camera_a(32, 32, 128)
    second[geometry.REG_MODE] |= geometry.MODE_KEEP_TILES
    runs = []
    for regs in (first, second):
        runs.append(render_window(regs, window))
    shape_first = Geometry(first, 0)
    fetched = set()
    for code in runs[0]["tiles"][0]:
        tile_x, tile_y = code >> 16, code & 0xFFFF
        for row in range(16):
            line = 16 * tile_y + row
            fetched.add((tile_x, line))
            if line == shape_first.ymax:
                break
    slots = len(runs[0]["tiles"][0]) + len(runs[0]["tiles"][1])
    unfetched = [(x, y) for x, y in runs[1]["reads"][0]
                 if (x >> 4) << 16 | (y >> 4) in runs[0]["tiles"][0] and (x >> 4, y) not in fetched]
    lines = sorted({y for _, y in unfetched})
    return {"window": list(window), "frame1_tiles": slots,
            "frame1_tile_codes": sorted(runs[0]["tiles"][0]),
            "frame1_fetched_lines": (min(y for _, y in fetched), max(y for _, y in fetched)),
            "frame2_read_lines": (min(y for _, y in runs[1]["reads"][0]), max(y for _, y in runs[1]["reads"][0])),
            "frame2_reads": len(runs[1]["reads"][0]), "reads_of_unfetched_lines": len(unfetched),
            "unfetched_lines": (lines[0], lines[-1]) if lines else None}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv):
    table = cases()
    if "--list" in argv:
        for name, klass, text, _, _ in table:
            print(f"{name:18s} {klass:8s} {text}")
        return 0
    chosen = [item for item in table if not argv or item[0] in argv]
    sweep_cache = {}
    results = []
    for name, klass, text, build, windows in chosen:
        result = run_case(name, klass, text, build, windows, sweep_cache)
        results.append(result)
        for cam in (0, 1):
            verdict = result["cameras"][cam]["verdict"]
            outside = {key: value for key, value in verdict.items() if value}
            print(f"{name:18s} cam {'AB'[cam]}  {outside if outside else 'inside'}  ({result['seconds']} s)", flush=True)

    kept = None
    if not argv or "kept_tiles" in argv:
        kept = kept_tiles_case()
        print(f"kept_tiles         {kept}")

    # bad input must be caught
    failed = []
    for result in results:
        if result["class"] == "illegal":
            verdict = result["cameras"][0]["verdict"]
            caught = verdict["pixel_columns_out"] or verdict["pixel_rows_out"]
            print(f"{result['name']}: read outside image {'caught' if caught else 'NOT caught'}")
            if not caught:
                failed.append(result["name"])

    tag = "all" if not argv else "_".join(argv)[:60]
    os.makedirs(RESULTS, exist_ok=True)
    with open(os.path.join(RESULTS, f"results_{tag}.json"), "w") as handle:
        json.dump({"cases": results, "kept_tiles": kept}, handle, indent=1, default=int)
    if failed:
        print("FAIL: bad input not caught:", failed)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
