#!/usr/bin/env python3
# ===========================================================================
# run_tile.py : dmr_tile against the reference model, one lane
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
import dmr_model as model  # noqa: E402

PIPELINE = 14
BLOCK_REPORT = 4
COLUMNS = model.COLUMNS
ROWS_IN_WINDOW = model.WINDOW


# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------

def bayer(planes, rows):
    """Lane of RGGB samples from four per-phase functions of (y, x)."""
    y, x = np.mgrid[0:rows, 0:COLUMNS].astype(np.float64)
    lane = np.zeros((rows, COLUMNS))
    for phase, plane in enumerate(planes):
        mask = ((y % 2) * 2 + (x % 2)) == phase
        lane[mask] = plane(y, x)[mask]
    return np.clip(np.rint(lane), 0, model.PIXEL_MAX).astype(np.int64)


def flat_field(rng, rows):
    levels = rng.integers(0, 4096, 4)
    return bayer([lambda y, x, v=v: np.full_like(y, v) for v in levels], rows)


def moire(rng, rows, edges=False, amplitude=(100, 900), grey=False):
    """Colour moire: sinusoids near the Nyquist corners on a coloured or grey base."""
    components = []
    for _ in range(3):
        fx = rng.choice([0.375, 0.5, 0.25, 0.44, 0.31, 0.0, -0.375])
        fy = rng.choice([0.0, 0.125, 0.375, 0.5, -0.375, 0.25])
        components.append((fx, fy, rng.uniform(0, 2 * np.pi), rng.uniform(*amplitude)))
    base = np.full(4, rng.uniform(1200, 2800)) if grey else rng.uniform(1200, 2800, 4)

    def plane(offset, sign):
        def f(y, x):
            value = np.full_like(y, offset)
            for fx, fy, phase, amplitude in components:
                value += sign * amplitude * np.cos(2 * np.pi * (fx * x + fy * y) + phase)
            if edges:
                near_edge = np.minimum(x, COLUMNS - 1 - x) < 12
                value = np.where(near_edge, value, offset)
            return value
        return f

    return bayer([plane(base[0], 1), plane(base[1], -1), plane(base[2], -1), plane(base[3], 1)], rows)


def extremes(rng, rows):
    """Full-scale patterns that drive F towards its bound and c to 255."""
    y, x = np.mgrid[0:rows, 0:COLUMNS]
    kind = rng.integers(0, 3)
    if kind == 0:
        lane = np.where(((x // 2) + (y // 2)) % 2 == 0, 4095, 0)
    elif kind == 1:
        lane = np.where((x % 8 < 4) ^ (y % 8 < 4), 4095, 0)
    else:
        lane = np.where(rng.random((rows, COLUMNS)) < 0.5, 4095, 0)
    return lane.astype(np.int64)


def noise(rng, rows):
    return rng.integers(0, 4096, (rows, COLUMNS)).astype(np.int64)


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

class Stream:
    """Clock-by-clock tile inputs, with the expected outputs and their clocks."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.expected = []
        self.cfg = model.Config()

    def idle(self, clocks, rst_n=1):
        for _ in range(clocks):
            self.clock_line(rst_n, 0, self.rng.integers(0, 256), self.rng.integers(0, 8),
                            self.random_column(), int(self.rng.integers(0, 1 << 32)))

    def random_column(self):
        return [int(v) for v in self.rng.integers(0, 4096, ROWS_IN_WINDOW)]

    def clock_line(self, rst_n, valid, x, flags, samples, sconf):
        data = 0
        for y, value in enumerate(samples):
            data |= int(value) << (12 * y)
        cfg = self.cfg
        self.lines.append(f"{rst_n:x} {valid:x} {int(x):02x} {int(flags):x} {data:024x} {sconf:08x} "
                          f"{cfg.enable:x} {cfg.thresh:02x} {cfg.gain:02x}")

    def stripe(self, lane, sconf, cfg, gap=0.0, row_gap=0, abort_row=None):
        """Feeds one stripe. With abort_row, rst_n falls at the middle of that row."""
        self.cfg = cfg
        rows = lane.shape[0]
        result = model.process_lane(lane, sconf, cfg, n_bins=self.n_bins)
        column_clock = np.zeros((rows, COLUMNS), dtype=np.int64)
        reset_clock = None

        for r in range(rows):
            if r == abort_row:
                for c in range(COLUMNS // 2):
                    column_clock[r, c] = len(self.lines)
                    self.column(lane, sconf, r, c, rows)
                reset_clock = len(self.lines)
                self.idle(2, rst_n=0)
                self.idle(3)
                break
            for c in range(COLUMNS):
                while self.rng.random() < gap:
                    self.idle(1)
                column_clock[r, c] = len(self.lines)
                self.column(lane, sconf, r, c, rows)
            self.idle(int(self.rng.integers(0, row_gap + 1)))

        # Pixels in raster order
        for r in range(rows if abort_row is None else abort_row + 1):
            for c in range(COLUMNS if r != abort_row else COLUMNS // 2 - 3):
                clock = column_clock[r, min(c + 3, COLUMNS - 1)] + PIPELINE + max(0, c - (COLUMNS - 4))
                flags = int(c == COLUMNS - 1) | int(r == 0 and c == 0) << 1 \
                    | int(r == rows - 1 and c == COLUMNS - 1) << 2
                self.expected.append(("P", int(clock), int(result["out"][r, c]), flags, (r, c)))

        # Blocks
        blocks = result["blocks"]
        for j in range(blocks.shape[0]):
            for b in range(model.BLOCKS):
                r = 32 * j + 31
                c = 32 * b + 31
                if abort_row is not None and r >= abort_row:
                    continue
                clock = column_clock[r, min(c + 3, COLUMNS - 1)] + PIPELINE + max(0, c - (COLUMNS - 4)) \
                    - BLOCK_REPORT
                conf = 0
                for o in range(4):
                    conf |= int(blocks[j, b, o]) << (8 * o)
                self.expected.append(("B", int(clock), b, conf, (j, b)))

        # Outputs still in the pipeline when the reset acts are lost
        if reset_clock is not None:
            self.expected = [e for e in self.expected if e[1] <= reset_clock + 1]
        self.idle(30)

    def column(self, lane, sconf, r, c, rows):
        samples = []
        for y in range(ROWS_IN_WINDOW):
            q = r - (ROWS_IN_WINDOW - 1) + y
            q = q % 2 if q < 0 else q
            # Row 1 is not yet written while row 0 streams, so its bank holds stale data
            samples.append(int(lane[q, c]) if q < rows and q <= r else int(self.rng.integers(0, 4096)))
        flags = int(r == 0) | int(r % 32 == 31) << 1 | int(r == rows - 1 and c == COLUMNS - 1) << 2
        if c % 32 == 3:
            value = 0
            for o in range(4):
                value |= int(sconf[r // 32, c // 32, o]) << (8 * o)
        else:
            value = int(self.rng.integers(0, 1 << 32))
        self.clock_line(1, 1, c, flags, samples, value)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def random_sconf(rng, rows, level):
    shape = (model.block_rows(rows), model.BLOCKS, 4)
    return rng.integers(0, level + 1, shape) if level else np.zeros(shape, dtype=np.int64)


def build(stream, rng):
    """Stripes in the order fed; each entry names what it covers."""
    cases = []

    def stripe(name, lane, sconf_level=0, cfg=None, **options):
        cases.append(name)
        cfg = cfg or model.Config()
        stream.stripe(lane, random_sconf(rng, lane.shape[0], sconf_level), cfg, **options)

    stream.idle(3, rst_n=0)
    stream.idle(4)

    stripe("one row", moire(rng, 1))
    stripe("four rows, flat field", flat_field(rng, 4), gap=0.1, row_gap=5)
    stripe("33 rows, moire", moire(rng, 33), sconf_level=60, gap=0.05, row_gap=3)
    stripe("flat field with gaps", flat_field(rng, 40), sconf_level=255,
           cfg=model.Config(thresh=0, gain=255), gap=0.3, row_gap=6)
    stripe("faint moire on grey", moire(rng, 66, amplitude=(2, 60), grey=True), sconf_level=50,
           cfg=model.Config(thresh=8, gain=24), gap=0.05, row_gap=4)
    stripe("moire at the lane edges", moire(rng, 70, edges=True), sconf_level=40,
           cfg=model.Config(thresh=4, gain=64))
    stripe("full-scale patterns", extremes(rng, 40), cfg=model.Config(thresh=0, gain=255), gap=0.02)
    stripe("corrector disabled", moire(rng, 34), sconf_level=200, cfg=model.Config(enable=0))
    stripe("reset in mid-row", moire(rng, 20), sconf_level=30, abort_row=9)
    stripe("noise, 130 rows", noise(rng, 130), sconf_level=120,
           cfg=model.Config(thresh=30, gain=9), gap=0.02, row_gap=2)
    stripe("moire, 100 rows, high threshold", moire(rng, 100), sconf_level=255,
           cfg=model.Config(thresh=200, gain=255), gap=0.01, row_gap=1)
    return cases


# ---------------------------------------------------------------------------
# Build, run and compare
# ---------------------------------------------------------------------------

def sources(work, n_bins):
    package = ROOT / "rtl" / "dmr_pkg.sv"
    if n_bins != model.N_BINS:
        text = re.sub(r"(localparam\s+int\s+N_BINS\s*=\s*)\d+", rf"\g<1>{n_bins}", package.read_text())
        package = work / "dmr_pkg.sv"
        package.write_text(text)
    tile = sorted((ROOT / "rtl" / "tile").glob("*.sv"))
    return [package, ROOT / "rtl" / "tile" / "dmr_tile_pkg.sv"] + [p for p in tile if not p.name.endswith("_pkg.sv")]


def compile_tile(work, n_bins, threads):
    obj = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-O2", "-Wall", "--top-module", "dmr_tile",
               "-j", str(threads), "--Mdir", str(obj), "-o", "tile_tb", "-CFLAGS", "-O1",
               str(HERE / "lint.vlt")] + [str(p) for p in sources(work, n_bins)] + [str(HERE / "tile_tb.cpp")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return obj / "tile_tb"


def read_events(path):
    events = []
    for line in Path(path).read_text().split("\n"):
        if not line:
            continue
        kind, clock, a, b = line.split()
        events.append((kind, int(clock), int(a, 16), int(b, 16)))
    return events


def compare(expected, actual, cases):
    expected = sorted(expected, key=lambda e: (e[1], e[0]))
    actual = sorted(actual, key=lambda e: (e[1], e[0]))
    failures = []
    got = {(e[0], e[1]): e for e in actual}
    want = {(e[0], e[1]): e for e in expected}
    for key, e in want.items():
        a = got.get(key)
        if a is None:
            failures.append(f"missing {e[0]} at clock {e[1]} for {e[4]}")
        elif (a[2], a[3]) != (e[2], e[3]):
            failures.append(f"{e[0]} at clock {e[1]} for {e[4]}: got {a[2]:x} {a[3]:x}, expected {e[2]:x} {e[3]:x}")
    for key, a in got.items():
        if key not in want:
            failures.append(f"unexpected {a[0]} at clock {a[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "tile_rtl" / "unit"))
    parser.add_argument("--n-bins", type=int, default=model.N_BINS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work) / f"bins{args.n_bins}"
    work.mkdir(parents=True, exist_ok=True)
    binary = compile_tile(work, args.n_bins, args.threads)

    rng = np.random.default_rng(args.seed)
    stream = Stream(rng)
    stream.n_bins = args.n_bins
    cases = build(stream, rng)
    stimulus = work / "stimulus.txt"
    stimulus.write_text("\n".join(stream.lines) + "\n")
    result = work / "events.txt"
    subprocess.run([str(binary), str(stimulus), str(result)], check=True)

    failures = compare(stream.expected, read_events(result), cases)
    pixels = sum(1 for e in stream.expected if e[0] == "P")
    blocks = sum(1 for e in stream.expected if e[0] == "B")
    print(f"N_BINS {args.n_bins}, seed {args.seed}: {len(cases)} stripes, {pixels} pixels, {blocks} blocks, "
          f"{len(stream.lines)} clocks")
    for line in failures[:20]:
        print("  " + line)
    print(f"{int(not failures)} passed, {int(bool(failures))} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
