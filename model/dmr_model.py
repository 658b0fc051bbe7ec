# ===========================================================================
# dmr_model.py : bit-exact reference model of Souris-DMR
# ===========================================================================

import math
import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

LANES         = 8
COLUMNS       = 256
STRIPE_WIDTH  = LANES * COLUMNS
PIXEL_MAX     = 4095
WINDOW        = 8
BLOCK         = 32
BLOCKS        = COLUMNS // BLOCK
STRIPE_BLOCKS = LANES * BLOCKS
ORIENTATIONS  = 4
CONF_SHIFT    = 16
CONF_MAX      = 255
WEIGHT_MAX    = 256

# Pixel position in its window
PIXEL_Y = 7
PIXEL_X = 4

# Transform bounds
G_BOUND = 1 << 21
F_BOUND = 1 << 30

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "dmr_pkg.sv"


def read_n_bins(path=PACKAGE):
    """N_BINS as the package sets it."""
    match = re.search(r"localparam\s+int\s+N_BINS\s*=\s*(\d+)\s*;", Path(path).read_text())
    assert match, f"N_BINS not found in {path}"
    n_bins = int(match.group(1))
    assert 4 <= n_bins <= 16, f"N_BINS {n_bins} outside 4 to 16"
    return n_bins


N_BINS = read_n_bins()

# ---------------------------------------------------------------------------
# Window coefficients
# ---------------------------------------------------------------------------

# Coefficients as tabulated in the specification, k = 0 to 4
TABLE_RE = (
    ( 5,  39,  88, 122,  122,  88,  39,  5),
    (-4, -15,  34, 113,  113,  34, -15, -4),
    ( 3, -28, -62,  86,   86, -62, -28,  3),
    (-2,  36, -81,  47,   47, -81,  36, -2),
    ( 0,   0,   0,   0,    0,   0,   0,  0),
)
TABLE_IM = (
    ( 0,   0,   0,   0,    0,   0,   0,  0),
    ( 2,  36,  81,  47,  -47, -81, -36, -2),
    (-3, -28,  62,  86,  -86, -62,  28,  3),
    ( 4, -15, -34, 113, -113,  34,  15, -4),
    (-5,  39, -88, 122, -122,  88, -39,  5),
)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def hann(n):
    return 0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / WINDOW)


def formula_coefficients():
    """Ar(k, n) and Ai(k, n) for k = 0 to 4 from the window formula."""
    real = []
    imag = []
    for k in range(5):
        angles = [math.pi * k * (2 * n - 7) / WINDOW for n in range(WINDOW)]
        real.append(tuple(round_half_away(127 * hann(n) * math.cos(a)) for n, a in enumerate(angles)))
        imag.append(tuple(-round_half_away(127 * hann(n) * math.sin(a)) for n, a in enumerate(angles)))
    return tuple(real), tuple(imag)


COEF_RE, COEF_IM = formula_coefficients()
assert COEF_RE == TABLE_RE, "coefficient formula disagrees with the table (real part)"
assert COEF_IM == TABLE_IM, "coefficient formula disagrees with the table (imaginary part)"
assert all(-128 <= a <= 127 for row in COEF_RE + COEF_IM for a in row)


def coefficient(k, n):
    """A(k, n) as an integer pair (re, im), k from -4 to 4."""
    sign = -1 if k < 0 else 1
    return COEF_RE[abs(k)][n], sign * COEF_IM[abs(k)][n]


def coefficient_rows(k):
    """A(k, 0..7) as two int64 vectors."""
    sign = -1 if k < 0 else 1
    real = np.array(COEF_RE[abs(k)], dtype=np.int64)
    imag = sign * np.array(COEF_IM[abs(k)], dtype=np.int64)
    return real, imag


# ---------------------------------------------------------------------------
# Bin table
# ---------------------------------------------------------------------------

# (u, v, orientation) in table order
BIN_TABLE = (
    ( 3,  0, 0), ( 0,  3, 1), ( 3,  3, 2), ( 3, -3, 3),
    ( 4,  1, 0), ( 1,  4, 1), ( 2,  3, 2), ( 2, -3, 3),
    ( 3,  1, 0), ( 1,  3, 1), ( 3,  2, 2), ( 3, -2, 3),
    ( 3, -1, 0), (-1,  3, 1), ( 2,  2, 2), ( 2, -2, 3),
)


def active_bins(n_bins=N_BINS):
    bins = BIN_TABLE[:n_bins]
    assert {o for _, _, o in bins} == set(range(ORIENTATIONS))
    return bins


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

@dataclass
class Config:
    enable: int = 1
    block_en: int = 1
    thresh: int = 0x10
    gain: int = 0x10

    def __post_init__(self):
        assert self.enable in (0, 1) and self.block_en in (0, 1)
        assert 0 <= self.thresh <= 255 and 0 <= self.gain <= 255

    @property
    def ctrl(self):
        return self.enable | (self.block_en << 1)

    def registers(self):
        """CTRL, THRESH and GAIN as the register file holds them."""
        return self.ctrl, self.thresh, self.gain

    @classmethod
    def from_registers(cls, ctrl, thresh, gain):
        return cls(enable=ctrl & 1, block_en=(ctrl >> 1) & 1, thresh=thresh & 0xFF, gain=gain & 0xFF)


# ---------------------------------------------------------------------------
# Period-2 extension
# ---------------------------------------------------------------------------

def extend_column(q):
    if q < 0:
        return q % 2
    if q > COLUMNS - 1:
        return COLUMNS - 2 + q % 2
    return q


def extend_row(q):
    return q % 2 if q < 0 else q


def extended_lane(lane):
    """Lane rows -7 to rows-1 and columns -4 to 258 after the extension.

    Element [r + y, c + x] is window sample P[y][x] of pixel (r, c).
    """
    rows = lane.shape[0]
    row_source = [extend_row(q) for q in range(-(WINDOW - 1), rows)]
    # A one-row stripe has no row 1; its row 0 is never processed.
    row_source = [min(q, rows - 1) for q in row_source]
    column_source = [extend_column(q) for q in range(-PIXEL_X, COLUMNS + WINDOW - 1 - PIXEL_X)]
    return lane.astype(np.int64)[row_source][:, column_source]


def window(lane, r, c):
    """Window P[y][x] of pixel (r, c) of a lane, as nested lists."""
    assert r >= 1, "row 0 of a stripe has no window"
    return [[int(lane[extend_row(r - 7 + y), extend_column(c - 4 + x)]) for x in range(WINDOW)]
            for y in range(WINDOW)]


# ---------------------------------------------------------------------------
# Transform of one window
# ---------------------------------------------------------------------------

def complex_product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def column_stage(P, v):
    """G(v, x) for x = 0 to 7."""
    columns = []
    for x in range(WINDOW):
        re_sum = sum(coefficient(v, y)[0] * P[y][x] for y in range(WINDOW))
        im_sum = sum(coefficient(v, y)[1] * P[y][x] for y in range(WINDOW))
        assert abs(re_sum) < G_BOUND and abs(im_sum) < G_BOUND
        columns.append((re_sum, im_sum))
    return columns


def transform(P, u, v):
    """F for horizontal index u and vertical index v, as (re, im)."""
    G = column_stage(P, v)
    re_sum = 0
    im_sum = 0
    for x in range(WINDOW):
        term = complex_product(coefficient(u, x), G[x])
        re_sum += term[0]
        im_sum += term[1]

    # Direct double sum, as the specification writes it
    direct_re = 0
    direct_im = 0
    for y in range(WINDOW):
        for x in range(WINDOW):
            weight = complex_product(coefficient(v, y), coefficient(u, x))
            direct_re += weight[0] * P[y][x]
            direct_im += weight[1] * P[y][x]
    assert (re_sum, im_sum) == (direct_re, direct_im)

    assert abs(re_sum) < F_BOUND and abs(im_sum) < F_BOUND
    return re_sum, im_sum


def magnitude(re_part, im_part):
    a = np.abs(re_part)
    b = np.abs(im_part)
    return np.maximum(a, b) + (3 * np.minimum(a, b)) // 8


def pixel_confidence(P, n_bins=N_BINS):
    """c(0..3) of one window."""
    peak = [0] * ORIENTATIONS
    for u, v, o in active_bins(n_bins):
        peak[o] = max(peak[o], int(magnitude(*transform(P, u, v))))
    return [min(CONF_MAX, k >> CONF_SHIFT) for k in peak]


# ---------------------------------------------------------------------------
# Corrector of one window
# ---------------------------------------------------------------------------

def difference(P, y, x):
    return 2 * P[y][x] - P[y][x - 1] - P[y][x + 1]


def filter_sums(P):
    """E(0..3) of one window."""
    return [
        difference(P, 7, 2) + 2 * difference(P, 7, 4) + difference(P, 7, 6),
        difference(P, 3, 4) + difference(P, 5, 4) + 2 * difference(P, 7, 4),
        2 * difference(P, 5, 2) + 2 * difference(P, 7, 4),
        2 * difference(P, 5, 6) + 2 * difference(P, 7, 4),
    ]


def filtered(P):
    """Q(0..3) of one window."""
    h = P[7][3] + P[7][5]
    return [(4 * h + e + 4) // 8 for e in filter_sums(P)]


# ---------------------------------------------------------------------------
# Weight and blend
# ---------------------------------------------------------------------------

def weight(effective, thresh, gain):
    """W from e(o*), T and G; works on scalars and arrays."""
    excess = np.maximum(np.asarray(effective, dtype=np.int64) - thresh, 0)
    return np.minimum(WEIGHT_MAX, (excess * gain) // 16)


def blend(raw, filtered_pixel, w):
    """Y from X, Q and W; works on scalars and arrays."""
    raw = np.asarray(raw, dtype=np.int64)
    step = ((np.asarray(filtered_pixel, dtype=np.int64) - raw) * w + 128) // 256
    return np.clip(raw + step, 0, PIXEL_MAX)


def select_orientation(effective):
    """o* over the last axis, the lowest index winning a tie."""
    return np.argmax(effective, axis=-1)


def pixel(lane, r, c, smoothed, cfg, n_bins=N_BINS):
    """Every intermediate value of pixel (r, c), for debugging."""
    x_raw = int(lane[r, c])
    if r == 0:
        conf = [0] * ORIENTATIONS
        effective = [int(s) for s in smoothed]
        orient = int(select_orientation(np.array(effective)))
        return dict(conf=conf, effective=effective, orient=orient, q=[x_raw] * ORIENTATIONS,
                    weight=0, out=x_raw)

    P = window(lane, r, c)
    conf = pixel_confidence(P, n_bins)
    q = filtered(P)
    effective = [max(a, int(s)) for a, s in zip(conf, smoothed)]
    orient = int(select_orientation(np.array(effective)))
    w = int(weight(effective[orient], cfg.thresh, cfg.gain)) if cfg.enable else 0
    out = int(blend(x_raw, q[orient], w))
    return dict(window=P, conf=conf, effective=effective, orient=orient, q=q, weight=w, out=out)


# ---------------------------------------------------------------------------
# Lane confidence
# ---------------------------------------------------------------------------

def lane_confidence(lane, n_bins=N_BINS):
    """c(o) of every pixel of a lane, shape (rows, 256, 4)."""
    rows = lane.shape[0]
    ext = extended_lane(lane)
    columns_ext = ext.shape[1]

    # Column stage
    stages = {}
    for v in sorted({v for _, v, _ in active_bins(n_bins)}):
        real, imag = coefficient_rows(v)
        g_re = np.zeros((rows, columns_ext), dtype=np.int64)
        g_im = np.zeros((rows, columns_ext), dtype=np.int64)
        for y in range(WINDOW):
            g_re += real[y] * ext[y:y + rows]
            g_im += imag[y] * ext[y:y + rows]
        assert np.abs(g_re).max() < G_BOUND and np.abs(g_im).max() < G_BOUND
        stages[v] = g_re, g_im

    # Row stage, magnitude and peak
    peak = np.zeros((rows, COLUMNS, ORIENTATIONS), dtype=np.int64)
    for u, v, o in active_bins(n_bins):
        real, imag = coefficient_rows(u)
        g_re, g_im = stages[v]
        f_re = np.zeros((rows, COLUMNS), dtype=np.int64)
        f_im = np.zeros((rows, COLUMNS), dtype=np.int64)
        for x in range(WINDOW):
            column_re = g_re[:, x:x + COLUMNS]
            column_im = g_im[:, x:x + COLUMNS]
            f_re += real[x] * column_re - imag[x] * column_im
            f_im += real[x] * column_im + imag[x] * column_re
        assert np.abs(f_re).max() < F_BOUND and np.abs(f_im).max() < F_BOUND
        peak[:, :, o] = np.maximum(peak[:, :, o], magnitude(f_re, f_im))

    # Confidence, row 0 excluded
    conf = np.minimum(CONF_MAX, peak >> CONF_SHIFT)
    conf[0] = 0
    return conf


# ---------------------------------------------------------------------------
# Block accumulation and smoothing
# ---------------------------------------------------------------------------

def block_rows(rows):
    """Block rows touched by a stripe of this height."""
    return -(-rows // BLOCK)


def lane_blocks(conf):
    """R(o) of the complete block rows of a lane, shape (J, 8, 4)."""
    complete = conf.shape[0] // BLOCK
    tiles = conf[:complete * BLOCK].reshape(complete, BLOCK, BLOCKS, BLOCK, ORIENTATIONS)
    return tiles.sum(axis=(1, 3)) // (BLOCK * BLOCK)


def smooth_row(raw_blocks, j):
    """S_J of one block row from R_{J-1} to R_{J+1}, shape (64, 4)."""
    above = raw_blocks[max(j - 1, 0)]
    vertical = (above + 2 * raw_blocks[j] + raw_blocks[j + 1]) // 4
    left = np.concatenate([vertical[:1], vertical[:-1]])
    right = np.concatenate([vertical[1:], vertical[-1:]])
    return (left + 2 * vertical + right) // 4


def smooth_blocks(raw_blocks, rows, block_en=1):
    """s(o) applied to each block of each block row, shape (block rows, 64, 4).

    Block row J+3 gets S_J, and block rows 0 to 2 get 0.
    """
    count = block_rows(rows)
    smoothed = np.zeros((count, STRIPE_BLOCKS, ORIENTATIONS), dtype=np.int64)
    if not block_en:
        return smoothed
    for target in range(3, count):
        smoothed[target] = smooth_row(raw_blocks, target - 3)
    return smoothed


# ---------------------------------------------------------------------------
# Lane corrector
# ---------------------------------------------------------------------------

def lane_filtered(lane):
    """Q(o) of every pixel of a lane, shape (rows, 256, 4)."""
    rows = lane.shape[0]
    ext = extended_lane(lane)

    def sample(y, x):
        return ext[y:y + rows, x:x + COLUMNS]

    def difference_at(y, x):
        return 2 * sample(y, x) - sample(y, x - 1) - sample(y, x + 1)

    d72 = difference_at(7, 2)
    d74 = difference_at(7, 4)
    d76 = difference_at(7, 6)
    d34 = difference_at(3, 4)
    d54 = difference_at(5, 4)
    d52 = difference_at(5, 2)
    d56 = difference_at(5, 6)
    sums = np.stack([
        d72 + 2 * d74 + d76,
        d34 + d54 + 2 * d74,
        2 * d52 + 2 * d74,
        2 * d56 + 2 * d74,
    ], axis=-1)
    h = sample(7, 3) + sample(7, 5)
    return (4 * h[:, :, None] + sums + 4) // 8


def lane_correct(lane, conf, sconf, cfg):
    """Weight, orientation and output of every pixel of a lane."""
    rows = lane.shape[0]
    raw = lane.astype(np.int64)

    # Smoothed confidence per pixel
    per_pixel = np.repeat(np.repeat(sconf, BLOCK, axis=0), BLOCK, axis=1)[:rows]
    effective = np.maximum(conf, per_pixel)

    # Orientation and weight
    orient = select_orientation(effective)
    chosen = np.take_along_axis(effective, orient[:, :, None], axis=-1)[:, :, 0]
    w = weight(chosen, cfg.thresh, cfg.gain)
    if not cfg.enable:
        w[:] = 0
    w[0] = 0

    # Blend
    q_all = lane_filtered(lane)
    q = np.take_along_axis(q_all, orient[:, :, None], axis=-1)[:, :, 0]
    q[0] = raw[0]
    out = blend(raw, q, w)
    return dict(out=out, weight=w, orient=orient, q=q)


# ---------------------------------------------------------------------------
# Stream framing
# ---------------------------------------------------------------------------

# Marks the point in a beat list at which rst_n cleared the block
RESET = None


def frame_stream(beats):
    """Stripes that the block forms from its accepted input beats.

    beats lists every accepted beat in order as (tuser0, tuser1, tlast), with
    RESET where rst_n cleared the block; the beats lost at its assertion edges
    are left out. After RESET, and at the start, beats up to the first with
    tuser0 are discarded without FRAME_ERR. Otherwise a beat is placed by the
    count alone, and one whose framing disagrees with the count sets FRAME_ERR
    (interface section 2.5). A stripe closes only on tuser1 at counted column
    255, so one still open at RESET or at the end is left out.

    Returns (stripes, frame_err): each stripe lists the indices into beats of
    its beats, row by row, and frame_err is FRAME_ERR after the last beat.
    """
    stripes = []
    frame_err = False
    seeking = True
    current = None
    for index, beat in enumerate(beats):
        if beat is RESET:
            seeking = True
            current = None
            frame_err = False
            continue
        first, last_of_stripe, last_of_row = (bool(bit) for bit in beat)
        if seeking and not first:
            continue
        seeking = False
        opening = current is None
        column_last = not opening and len(current) % COLUMNS == COLUMNS - 1
        if first != opening or last_of_row != column_last or (last_of_stripe and not column_last):
            frame_err = True
        if opening:
            current = []
        current.append(index)
        if last_of_stripe and column_last:
            stripes.append(current)
            current = None
    return stripes, frame_err


# ---------------------------------------------------------------------------
# Public entry points
# ---------------------------------------------------------------------------

def check_raw(raw, width):
    raw = np.asarray(raw)
    assert raw.ndim == 2 and raw.shape[1] == width, f"expected (rows, {width}), got {raw.shape}"
    assert 1 <= raw.shape[0] <= 65535, "a stripe has 1 to 65,535 rows"
    assert raw.min() >= 0 and raw.max() <= PIXEL_MAX, "samples are 12-bit"
    return raw.astype(np.int64)


def process_lane(lane_raw, sconf=None, cfg=None, n_bins=N_BINS):
    """One 256-column lane as its tile sees it.

    sconf holds s(o) as presented to the lane, shape (block rows, 8, 4), and
    is used as given (the top already presents 0 where section 4.7 says so).
    """
    cfg = cfg or Config()
    lane = check_raw(lane_raw, COLUMNS)
    rows = lane.shape[0]
    if sconf is None:
        sconf = np.zeros((block_rows(rows), BLOCKS, ORIENTATIONS), dtype=np.int64)
    sconf = np.asarray(sconf, dtype=np.int64)
    assert sconf.shape == (block_rows(rows), BLOCKS, ORIENTATIONS)

    conf = lane_confidence(lane, n_bins)
    result = lane_correct(lane, conf, sconf, cfg)
    result.update(conf=conf, blocks=lane_blocks(conf), smooth=sconf)
    return result


def process_stripe(raw, cfg=None, n_bins=N_BINS):
    """One stripe of (rows, 2048) samples, lane k at columns 256k to 256k+255."""
    cfg = cfg or Config()
    raw = check_raw(raw, STRIPE_WIDTH)
    rows = raw.shape[0]
    lanes = [raw[:, k * COLUMNS:(k + 1) * COLUMNS] for k in range(LANES)]

    # Pixel and block confidence
    conf = [lane_confidence(lane, n_bins) for lane in lanes]
    blocks = np.concatenate([lane_blocks(c) for c in conf], axis=1)

    # Smoothing across lanes
    smooth = smooth_blocks(blocks, rows, cfg.block_en)

    # Correction per lane
    results = [lane_correct(lanes[k], conf[k], smooth[:, k * BLOCKS:(k + 1) * BLOCKS], cfg)
               for k in range(LANES)]

    stripe = {name: np.concatenate([r[name] for r in results], axis=1)
              for name in ("out", "weight", "orient", "q")}
    stripe.update(conf=np.concatenate(conf, axis=1), blocks=blocks, smooth=smooth)
    return stripe
