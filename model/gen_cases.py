#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : generated stream test cases for the testbench
# ===========================================================================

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
    return cases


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
