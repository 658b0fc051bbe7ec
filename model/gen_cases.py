#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : generated stream test cases for the testbench
# ===========================================================================

import functools
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmr_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ---------------------------------------------------------------------------
# Beat format
# ---------------------------------------------------------------------------

TLAST_BIT       = 128
TUSER_BIT       = 129
BEAT_DIGITS     = 33
COUNT_DIGITS    = 8
REGISTER_DIGITS = 8


def stripe_beats(raw):
    """Beats {tuser[1:0], tlast, tdata} of one (rows, 2048) stripe in order."""
    rows = raw.shape[0]
    lanes = raw.reshape(rows, model.LANES, model.COLUMNS).astype(np.int64)
    beats = []
    for r in range(rows):
        for n in range(model.COLUMNS):
            data = 0
            for k in range(model.LANES):
                data |= int(lanes[r, k, n]) << (16 * k)
            last = n == model.COLUMNS - 1
            first_of_stripe = r == 0 and n == 0
            last_of_stripe = r == rows - 1 and last
            tuser = int(first_of_stripe) | (int(last_of_stripe) << 1)
            beats.append((tuser << TUSER_BIT) | (int(last) << TLAST_BIT) | data)
    return beats


def beats_to_stripes(beats):
    """Split beats at tuser[1] and return each stripe as (rows, 2048) samples."""
    stripes = []
    current = []
    for beat in beats:
        current.append([(beat >> (16 * k)) & 0xFFF for k in range(model.LANES)])
        if (beat >> (TUSER_BIT + 1)) & 1:
            columns = np.array(current, dtype=np.int64).reshape(-1, model.COLUMNS, model.LANES)
            stripes.append(columns.transpose(0, 2, 1).reshape(-1, model.STRIPE_WIDTH))
            current = []
    assert not current, "beats after the last tuser[1]"
    return stripes


def write_counted(path, values, digits):
    lines = [f"{len(values):0{COUNT_DIGITS}x}"] + [f"{v:0{digits}x}" for v in values]
    path.write_text("\n".join(lines) + "\n")


def read_counted(path, group=1):
    """Values after the count line, checked against the count of groups."""
    words = Path(path).read_text().split()
    count = int(words[0], 16)
    values = [int(w, 16) for w in words[1:]]
    assert len(values) == group * count, f"{path}: {len(values)} values for a count of {count}"
    return values


def read_configs(path):
    values = read_counted(path, group=3)
    return [model.Config.from_registers(*values[i:i + 3]) for i in range(0, len(values), 3)]


# ---------------------------------------------------------------------------
# Scene building
# ---------------------------------------------------------------------------

def mosaic(red, green, blue):
    """RGGB Bayer mosaic of three planes, rounded and clipped to 12 bits."""
    raw = green.copy()
    raw[0::2, 0::2] = red[0::2, 0::2]
    raw[1::2, 1::2] = blue[1::2, 1::2]
    return np.clip(np.rint(raw), 0, model.PIXEL_MAX).astype(np.int64)


def grid(rows):
    return np.mgrid[0:rows, 0:model.STRIPE_WIDTH].astype(np.float64)


def smooth_background(y, x, base, spread, phase):
    """Slow colour gradients, one value per channel."""
    planes = []
    for channel in range(3):
        angle = phase + 2.1 * channel
        plane = (base[channel]
                 + spread * np.sin(2 * np.pi * x / 1700 + angle)
                 + 0.6 * spread * np.cos(2 * np.pi * y / 430 + 1.3 * angle))
        planes.append(plane)
    return planes


def grating(y, x, amplitude, fx, fy, phase=0.0):
    return amplitude * np.cos(2 * np.pi * (fx * x + fy * y) + phase)


def zone_plate(y, x, centre_y, centre_x, radius, amplitude):
    """Circular chirp reaching 0.5 cycle per pixel at the given radius."""
    distance2 = (y - centre_y) ** 2 + (x - centre_x) ** 2
    rate = 0.5 / radius
    envelope = np.clip(1.15 - np.sqrt(distance2) / radius, 0, 1)
    return amplitude * envelope * np.cos(np.pi * rate * distance2)


def band(x, start, stop, ramp=12.0):
    """Soft-edged band from start to stop along one coordinate."""
    rise = np.clip((x - start) / ramp, 0, 1)
    fall = np.clip((stop - x) / ramp, 0, 1)
    return np.minimum(rise, fall)


def patch(y, x, rows, columns):
    """Soft-edged rectangle of (first, last) rows and columns."""
    return band(y, *rows, ramp=6.0) * band(x, *columns)


def add_luminance(planes, pattern):
    return [plane + pattern for plane in planes]


def workload_scene(rng, rows=256):
    y, x = grid(rows)
    planes = smooth_background(y, x, base=(1440, 1490, 1420), spread=30, phase=0.4)

    # Zone plates
    pattern = zone_plate(y, x, 128, 200, 90, 520)
    pattern += zone_plate(y, x, 180, 1420, 75, 450)

    # Fine stripes of the four orientations
    pattern += patch(y, x, (20, 110), (560, 700)) * grating(y, x, 480, 0.385, 0.0)
    pattern += patch(y, x, (140, 240), (860, 1000)) * grating(y, x, 480, 0.0, 0.41)
    pattern += patch(y, x, (30, 130), (1600, 1740)) * grating(y, x, 430, 0.36, 0.36)
    pattern += patch(y, x, (150, 250), (1820, 1960)) * grating(y, x, 430, 0.36, -0.36)

    # Stripes across a lane seam
    pattern += patch(y, x, (100, 200), (1220, 1340)) * grating(y, x, 380, 0.44, 0.12, phase=1.0)

    planes = add_luminance(planes, pattern)
    raw = mosaic(*planes)
    noise = rng.normal(0, 5, raw.shape)
    return np.clip(np.rint(raw + noise), 0, model.PIXEL_MAX).astype(np.int64)


def timing_scene(rng, rows=40):
    y, x = grid(rows)
    planes = smooth_background(y, x, base=(1350, 1420, 1300), spread=70, phase=1.7)
    pattern = band(x, 0, 500) * grating(y, x, 900, 0.42, 0.05)
    pattern += band(x, 700, 1000) * grating(y, x, 700, 0.33, -0.37)
    pattern += zone_plate(y, x, 20, 1300, 90, 800)
    planes = add_luminance(planes, pattern)
    raw = mosaic(*planes)

    # Full-range noise, saturated patches and a dark patch
    raw[:, 1550:1700] = rng.integers(0, model.PIXEL_MAX + 1, (rows, 150))
    raw[5:30, 1750:1830] = model.PIXEL_MAX
    raw[10:40, 1900:2000] = 0
    return raw


def flat_stripe(quads, rows):
    """One Bayer quad (R, Gr, Gb, B) per lane."""
    raw = np.zeros((rows, model.STRIPE_WIDTH), dtype=np.int64)
    for k, (red, green_red, green_blue, blue) in enumerate(quads):
        lane = raw[:, k * model.COLUMNS:(k + 1) * model.COLUMNS]
        lane[0::2, 0::2] = red
        lane[0::2, 1::2] = green_red
        lane[1::2, 0::2] = green_blue
        lane[1::2, 1::2] = blue
    return raw


def seam_scene(rng, rows):
    """Moire patterns that run through every lane seam."""
    y, x = grid(rows)
    planes = smooth_background(y, x, base=(1500, 1700, 1300), spread=40, phase=2.5)
    pattern = grating(y, x, 500, 0.38, 0.0) * band(x, 200, 560)
    pattern += grating(y, x, 500, 0.36, 0.36) * band(x, 700, 1060)
    pattern += grating(y, x, 500, 0.0, 0.42) * band(x, 1220, 1560)
    pattern += grating(y, x, 500, 0.36, -0.36) * band(x, 1700, 2048)
    pattern += zone_plate(y, x, 6, 1024, 60, 600)
    planes = add_luminance(planes, pattern)
    raw = mosaic(*planes)
    return np.clip(raw + rng.integers(-4, 5, raw.shape), 0, model.PIXEL_MAX)


def patchwork_scene(rng, rows):
    """Block columns of gratings, with a random phase and strength in each 32x32 block.

    Each lane holds the six gratings and a plain column in a random order, and
    one of the gratings again. A grating is in luminance or in one colour
    plane alone, which gives the colour difference that the filters act on.
    Lane 0 starts with a strong grating and lane 7 ends with a plain column, so
    that the first and last entries of a smoothed block row differ.
    """
    y, x = grid(rows)
    planes = smooth_background(y, x, base=(1600, 1650, 1550), spread=50, phase=0.9)
    gratings = (None, (0.40, 0.0), (0.48, 0.12), (0.0, 0.40), (0.12, 0.48), (0.37, 0.37), (0.37, -0.37))
    colours = ((1, 1, 1), (1, 0, 0), (0, 1, 0), (0, 0, 1))
    patterns = np.zeros((3,) + x.shape)
    for k in range(model.LANES):
        kinds = list(rng.permutation(len(gratings))) + [int(rng.integers(1, len(gratings)))]
        strength = rng.uniform(20, 220, model.BLOCKS)
        if k == 0:
            kinds[0], kinds[-1] = kinds[-1], kinds[0]
            strength[0] = rng.uniform(150, 220)
        if k == model.LANES - 1:
            plain = kinds.index(0)
            kinds[plain], kinds[-1] = kinds[-1], kinds[plain]
        for block_row in range(model.block_rows(rows)):
            for b, kind in enumerate(kinds):
                if gratings[kind] is None:
                    continue
                fx, fy = gratings[kind]
                fx += rng.uniform(-0.02, 0.02)
                fy += rng.uniform(-0.02, 0.02)
                amplitude = strength[b] * rng.uniform(0.8, 1.2)
                phase = rng.uniform(0, 2 * np.pi)
                colour = colours[int(rng.integers(0, len(colours)))]

                # Block with a two-pixel margin, faded in and out
                top = block_row * model.BLOCK
                left = k * model.COLUMNS + b * model.BLOCK
                rows_in = slice(max(top - 2, 0), min(top + model.BLOCK + 2, rows))
                columns_in = slice(max(left - 2, 0), min(left + model.BLOCK + 2, model.STRIPE_WIDTH))
                by, bx = y[rows_in, columns_in], x[rows_in, columns_in]
                area = patch(by, bx, (top - 2, top + model.BLOCK + 1), (left - 2, left + model.BLOCK + 1))
                wave = area * grating(by, bx, amplitude, fx, fy, phase)
                for channel in range(3):
                    patterns[channel, rows_in, columns_in] += colour[channel] * wave
    planes = [plane + pattern for plane, pattern in zip(planes, patterns)]
    raw = mosaic(*planes)
    noise = rng.normal(0, 6, raw.shape)
    return np.clip(np.rint(raw + noise), 0, model.PIXEL_MAX).astype(np.int64)


# ---------------------------------------------------------------------------
# Windows on a confidence step
# ---------------------------------------------------------------------------

# A transform part one count off moves c(o) only where the magnitude sits on a
# multiple of 2^16, which plain scenes almost never give. These windows are
# moved onto such a step by changing two samples in rows that the corrector
# and the pixel itself do not read, so Q and X stay as they were.
STEP_FREE_ROWS = (0, 1, 2, 4, 6)
STEP_ROWS      = tuple(range(15, 3 * model.BLOCK, model.WINDOW))
STEP_COLUMNS   = tuple(range(model.WINDOW, model.COLUMNS - 7, model.WINDOW))
STEP_REACH     = 150
STEP_PAIRS     = 6
STEP_SLOTS     = 24


def bin_coefficients(n_bins=model.N_BINS):
    """A(v, y) A(u, x) of each evaluated bin as real and imaginary parts, shape (bins, 8, 8)."""
    real = []
    imag = []
    for u, v, _ in model.active_bins(n_bins):
        u_re, u_im = model.coefficient_rows(u)
        v_re, v_im = model.coefficient_rows(v)
        real.append(np.outer(v_re, u_re) - np.outer(v_im, u_im))
        imag.append(np.outer(v_re, u_im) + np.outer(v_im, u_re))
    return np.array(real), np.array(imag)


def window_parts(P, coefficients):
    real, imag = coefficients
    return np.stack([(real * P).sum(axis=(1, 2)), (imag * P).sum(axis=(1, 2))], axis=-1)


def window_output(parts, q, x_raw, cfg, n_bins=model.N_BINS):
    """Y of a pixel from row 1 on in block rows 0 to 2, from its transform parts."""
    magnitudes = model.magnitude(parts[:, 0], parts[:, 1])
    peak = np.zeros(model.ORIENTATIONS, dtype=np.int64)
    for i, (_, _, o) in enumerate(model.active_bins(n_bins)):
        peak[o] = max(peak[o], magnitudes[i])
    effective = np.minimum(model.CONF_MAX, peak >> model.CONF_SHIFT)
    orient = int(model.select_orientation(effective))
    w = int(model.weight(effective[orient], cfg.thresh, cfg.gain)) if cfg.enable else 0
    return int(model.blend(x_raw, q[orient], w))


def on_step(P, step, cfg, coefficients):
    """True when one count on transform part (bin, part, sign) changes the pixel's output."""
    i, part, sign = step
    parts = window_parts(P, coefficients)
    moved = parts.copy()
    moved[i, part] += sign
    q = model.filtered(P.tolist())
    return window_output(parts, q, int(P[7, 4]), cfg) != window_output(moved, q, int(P[7, 4]), cfg)


def move_onto_step(P, step, cfg, coefficients, rng):
    """Two free samples of window P changed so that P is on the step, or None."""
    i, part, sign = step
    real, imag = coefficients
    base = window_parts(P, coefficients)
    free = [(y, x) for y in STEP_FREE_ROWS for x in range(model.WINDOW)]
    for _ in range(STEP_PAIRS):
        first, second = rng.choice(len(free), size=2, replace=False)
        (y1, x1), (y2, x2) = free[first], free[second]
        d1 = np.arange(max(-STEP_REACH, -P[y1, x1]), min(STEP_REACH, model.PIXEL_MAX - P[y1, x1]) + 1)
        d2 = np.arange(max(-STEP_REACH, -P[y2, x2]), min(STEP_REACH, model.PIXEL_MAX - P[y2, x2]) + 1)
        d1, d2 = np.meshgrid(d1, d2, indexing="ij")
        re_part = base[i, 0] + d1 * real[i, y1, x1] + d2 * real[i, y2, x2]
        im_part = base[i, 1] + d1 * imag[i, y1, x1] + d2 * imag[i, y2, x2]
        level = model.magnitude(re_part, im_part) >> model.CONF_SHIFT
        if part == 0:
            moved = model.magnitude(re_part + sign, im_part) >> model.CONF_SHIFT
        else:
            moved = model.magnitude(re_part, im_part + sign) >> model.CONF_SHIFT
        hits = np.argwhere((level != moved) & (np.minimum(level, moved) > cfg.thresh)
                           & (np.maximum(level, moved) < model.CONF_MAX))
        for a, b in hits:
            candidate = P.copy()
            candidate[y1, x1] += d1[a, b]
            candidate[y2, x2] += d2[a, b]
            if on_step(candidate, step, cfg, coefficients):
                return candidate
    return None


def plant_steps(raw, cfg, rng, rows=STEP_ROWS):
    """Every (bin, part, sign) step in every lane, in block rows 0 to 2.

    A step is tried on the slots where its bin already leads the selected
    orientation, the largest |Q - X| first. Returns the changed stripe and the
    pixels as (row, stripe column, bin, part, sign).
    """
    raw = raw.copy()
    coefficients = bin_coefficients()
    orientation_of = [o for _, _, o in model.active_bins()]
    steps = [(i, part, sign) for i in range(model.N_BINS) for part in (0, 1) for sign in (1, -1)]
    planted = []
    for k in range(model.LANES):
        lane = raw[:, k * model.COLUMNS:(k + 1) * model.COLUMNS]

        # Leading bin and |Q - X| of each slot
        slots = {}
        for r in rows:
            for c in STEP_COLUMNS:
                P = lane[r - 7:r + 1, c - 4:c + 4]
                magnitudes = model.magnitude(*window_parts(P, coefficients).T)
                levels = np.minimum(model.CONF_MAX, magnitudes >> model.CONF_SHIFT)
                peak = [max(levels[i] for i in range(model.N_BINS) if orientation_of[i] == o)
                        for o in range(model.ORIENTATIONS)]
                orient = int(model.select_orientation(np.array(peak)))
                lead = max((i for i in range(model.N_BINS) if orientation_of[i] == orient),
                           key=lambda i: magnitudes[i])
                q = model.filtered(P.tolist())
                if cfg.thresh + 1 < peak[orient] < model.CONF_MAX - 1:
                    slots[(r, c)] = (lead, abs(q[orient] - int(P[7, 4])))

        for step in steps:
            tried = 0
            for slot in sorted(slots, key=lambda s: -slots[s][1]):
                if slots[slot][0] != step[0]:
                    continue
                r, c = slot
                P = lane[r - 7:r + 1, c - 4:c + 4]
                moved = move_onto_step(P.copy(), step, cfg, coefficients, rng)
                tried += 1
                if moved is not None:
                    P[:, :] = moved
                    del slots[slot]
                    planted.append((r, k * model.COLUMNS + c) + step)
                    break
                if tried == STEP_SLOTS:
                    break
    return raw, planted


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

FLAT_QUADS = (
    ((4095, 0, 0, 0), (0, 4095, 4095, 0), (0, 0, 0, 4095), (4095, 4095, 4095, 4095),
     (0, 0, 0, 0), (0, 4095, 0, 4095), (4095, 0, 4095, 0), (2048, 2047, 2049, 2046)),
    ((1200, 2400, 2380, 900), (3000, 100, 120, 3500), (17, 4000, 3990, 25), (4095, 2048, 0, 1024),
     (1, 2, 3, 4), (4094, 1, 4093, 2), (800, 800, 800, 800), (3333, 1111, 2222, 4044)),
)


def make_cases():
    """Every case as (name, [(raw, cfg), ...])."""
    cases = []

    rng = np.random.default_rng(0x0D4A)
    cases.append(("workload", [(workload_scene(rng), model.Config(thresh=0x60, gain=0x20))]))

    rng = np.random.default_rng(0x71A1)
    cases.append(("timing", [(timing_scene(rng), model.Config(thresh=0x40, gain=0x30))]))

    rng = np.random.default_rng(0x5A9E)
    scene = timing_scene(rng, rows=33)
    cases.append(("shapes", [
        (rng.integers(0, model.PIXEL_MAX + 1, (1, model.STRIPE_WIDTH)), model.Config(thresh=0x20, gain=0x08)),
        (scene[:4], model.Config(enable=0)),
        (scene, model.Config(block_en=0, thresh=0x30, gain=0x28)),
    ]))

    rng = np.random.default_rng(0xF1A7)
    cases.append(("flat", [
        (flat_stripe(FLAT_QUADS[0], 12), model.Config(thresh=0x00, gain=0xFF)),
        (flat_stripe(FLAT_QUADS[1], 13), model.Config(thresh=0x08, gain=0x40)),
        (flat_stripe([(4095, 0, 0, 0)] * model.LANES, 12), model.Config(thresh=0x00, gain=0xFF)),
        (seam_scene(rng, 16), model.Config(thresh=0x30, gain=0x20)),
    ]))

    # Block confidence off, then on, in back-to-back stripes
    rng = np.random.default_rng(0xB10C)
    cases.append(("blockrows", [
        (workload_scene(rng)[:100], model.Config(block_en=0, thresh=0x50, gain=0x20)),
        (workload_scene(rng)[156:], model.Config(block_en=1, thresh=0x50, gain=0x20)),
    ]))

    # Reset register values over windows on confidence steps, then eight block rows
    cases.append(("defaults", defaults_case()[0]))
    return cases


@functools.lru_cache(maxsize=1)
def defaults_case():
    """Stripes of the reset register values, and the windows put on confidence steps.

    The first stripe carries every step in every lane that a search finds. The
    second runs to eight block rows, so that the smoothed rows of the later
    horizontal passes reach the pixels.
    """
    rng = np.random.default_rng(0xDEF0)
    stepped, planted = plant_steps(patchwork_scene(rng, 128), model.Config(), rng)
    stripes = [
        (stepped, model.Config()),
        (patchwork_scene(rng, 256), model.Config()),
    ]
    return stripes, planted


def run_case(stripes):
    """Model outputs of every stripe of a case."""
    return [model.process_stripe(raw, cfg) for raw, cfg in stripes]


def write_case(name, stripes, results):
    in_beats = []
    out_beats = []
    registers = []
    for (raw, cfg), result in zip(stripes, results):
        in_beats += stripe_beats(raw)
        out_beats += stripe_beats(result["out"])
        registers += list(cfg.registers())
    write_counted(CASES / f"{name}.in.hex", in_beats, BEAT_DIGITS)
    write_counted(CASES / f"{name}.out.hex", out_beats, BEAT_DIGITS)

    # The count line of a configuration file counts stripes, not words
    lines = [f"{len(stripes):0{COUNT_DIGITS}x}"] + [f"{v:0{REGISTER_DIGITS}x}" for v in registers]
    (CASES / f"{name}.cfg.hex").write_text("\n".join(lines) + "\n")


def report(name, stripes, results):
    for index, ((raw, cfg), result) in enumerate(zip(stripes, results)):
        w = result["weight"]
        active = w > 0
        orient_counts = [int(np.sum(result["orient"][active] == o)) for o in range(model.ORIENTATIONS)]
        changed = int(np.sum(result["out"] != raw))
        smooth = np.repeat(np.repeat(result["smooth"], model.BLOCK, 0), model.BLOCK, 1)[:raw.shape[0]]
        pick = result["orient"][:, :, None]
        block_led = np.take_along_axis(smooth, pick, -1) > np.take_along_axis(result["conf"], pick, -1)
        block_share = 100 * np.mean(block_led[:, :, 0] & active)
        print(f"{name:9s} stripe {index}  rows {raw.shape[0]:3d}  ctrl {cfg.ctrl}  thresh 0x{cfg.thresh:02x}"
              f"  gain 0x{cfg.gain:02x}  W>0 {100 * active.mean():5.1f}%  W=256 {100 * (w == 256).mean():5.1f}%"
              f"  changed {100 * changed / raw.size:5.1f}%  s>c {block_share:4.1f}%  o* where W>0 {orient_counts}")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, stripes in make_cases():
        results = run_case(stripes)
        write_case(name, stripes, results)
        report(name, stripes, results)


if __name__ == "__main__":
    main()
