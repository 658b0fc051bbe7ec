# ===========================================================================
# test_model.py : self-checks of the Souris-DMR reference model
# ===========================================================================

import functools
import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmr_model as model  # noqa: E402
import gen_cases  # noqa: E402

# ---------------------------------------------------------------------------
# Package tables
# ---------------------------------------------------------------------------

def package_text():
    return model.PACKAGE.read_text()


def package_coefficients(name):
    body = re.search(name + r"\s*\[0:4\]\[0:7\]\s*=\s*'\{(.*?)\};", package_text(), re.S).group(1)
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)\s*8'sd(\d+)", body)]
    assert len(values) == 40
    return tuple(tuple(values[8 * k:8 * k + 8]) for k in range(5))


def package_list(name):
    body = re.search(name + r"\s*\[0:15\]\s*=\s*'\{([^}]*)\}", package_text()).group(1)
    return [int(v) for v in body.split(",")]


def test_coefficients_match_package():
    assert model.formula_coefficients() == (model.TABLE_RE, model.TABLE_IM)
    assert model.COEF_RE == package_coefficients("COEF_RE")
    assert model.COEF_IM == package_coefficients("COEF_IM")


def test_conjugate_coefficients():
    for k in range(1, 5):
        for n in range(8):
            re_pos, im_pos = model.coefficient(k, n)
            re_neg, im_neg = model.coefficient(-k, n)
            assert (re_neg, im_neg) == (re_pos, -im_pos)


def test_bin_table_matches_package():
    u, v, o = zip(*model.BIN_TABLE)
    assert list(u) == package_list("BIN_U")
    assert list(v) == package_list("BIN_V")
    assert list(o) == package_list("BIN_O")


def test_n_bins_from_package(tmp_path):
    assert model.N_BINS == int(re.search(r"N_BINS\s*=\s*(\d+)", package_text()).group(1))
    for bad in (3, 17):
        path = tmp_path / "pkg.sv"
        path.write_text(f"  localparam int N_BINS       = {bad};\n")
        with pytest.raises(AssertionError):
            model.read_n_bins(path)


# ---------------------------------------------------------------------------
# Window and extension
# ---------------------------------------------------------------------------

def test_window_extension():
    lane = np.arange(10 * 256).reshape(10, 256) % 4096
    P = model.window(lane, 1, 0)
    assert P[7][:4] == [lane[1, c] for c in (0, 1, 0, 1)]
    assert [row[4] for row in P] == [lane[q, 0] for q in (0, 1, 0, 1, 0, 1, 0, 1)]

    P = model.window(lane, 9, 255)
    assert P[7][4:] == [lane[9, c] for c in (255, 254, 255, 254)]
    assert [row[4] for row in P] == [lane[q, 255] for q in range(2, 10)]


def test_row_zero_is_raw():
    rng = np.random.default_rng(3)
    raw = rng.integers(0, 4096, (5, 2048))
    result = model.process_stripe(raw, model.Config(thresh=0, gain=255))
    assert np.array_equal(result["out"][0], raw[0])
    assert not result["conf"][0].any()
    assert not result["weight"][0].any()
    assert result["weight"][1:].any()


# ---------------------------------------------------------------------------
# Flat fields
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("quads", gen_cases.FLAT_QUADS)
def test_flat_field_passes_through(quads):
    raw = gen_cases.flat_stripe(quads, 12)
    result = model.process_stripe(raw, model.Config(thresh=0, gain=255))
    assert result["weight"].max() == 256
    assert np.array_equal(result["out"], raw)
    assert np.array_equal(result["q"][1:], raw[1:])


# ---------------------------------------------------------------------------
# Transform
# ---------------------------------------------------------------------------

def sinusoid_lane(u, v, amplitude, phase=0.3, rows=16):
    y, x = np.mgrid[0:rows, 0:256]
    wave = 2048 + amplitude * np.cos(2 * np.pi * (u * x + v * y) / 8 + phase)
    return np.rint(wave).astype(np.int64)


@pytest.mark.parametrize("index", range(model.N_BINS))
def test_sinusoid_peaks_at_its_bin(index):
    u, v, o = model.BIN_TABLE[index]
    lane = sinusoid_lane(u, v, 60)
    P = model.window(lane, 12, 100)
    magnitudes = [int(model.magnitude(*model.transform(P, bu, bv))) for bu, bv, _ in model.BIN_TABLE]
    assert int(np.argmax(magnitudes)) == index

    # c of about 2A, in every pixel away from the edges
    conf = model.process_lane(lane)["conf"][8:, 8:248]
    assert np.all(np.argmax(conf, axis=-1) == o)
    assert 110 <= conf[:, :, o].min() and conf[:, :, o].max() <= 125


def worst_column(v, part):
    real, imag = model.coefficient_rows(v)
    coefficients = real if part == 0 else imag
    return np.where(coefficients > 0, 4095, 0)


def test_column_stage_bound_is_reached():
    for v in range(-4, 5):
        for part in (0, 1):
            column = worst_column(v, part)
            P = [[int(column[y])] * 8 for y in range(8)]
            G = model.column_stage(P, v)
            real, imag = model.coefficient_rows(v)
            coefficients = real if part == 0 else imag
            expected = 4095 * int(coefficients[coefficients > 0].sum())
            assert G[0][part] == expected
            assert abs(G[0][part]) < model.G_BOUND


def test_transform_bound_on_extreme_windows():
    largest = 0
    for u, v, _ in model.BIN_TABLE:
        for part in (0, 1):
            for sign in (1, -1):
                products = np.zeros((8, 8), dtype=np.int64)
                for y in range(8):
                    for x in range(8):
                        products[y, x] = model.complex_product(model.coefficient(v, y), model.coefficient(u, x))[part]
                P = np.where(sign * products > 0, 4095, 0)
                F = model.transform(P.tolist(), u, v)
                assert abs(F[part]) == 4095 * int(np.abs(products[sign * products > 0]).sum())
                assert abs(F[0]) < model.F_BOUND and abs(F[1]) < model.F_BOUND
                largest = max(largest, abs(F[part]))

    # The table's bins stay well inside the bound, at 345,323,160
    assert largest == 345323160


@pytest.mark.parametrize("pattern", ["checker", "quad", "columns", "rows", "diagonal"])
def test_extreme_checkerboards(pattern):
    y, x = np.mgrid[0:40, 0:2048]
    masks = {
        "checker": (x + y) % 2,
        "quad": (x // 2 + y // 2) % 2,
        "columns": x % 2,
        "rows": y % 2,
        "diagonal": ((x + y) // 2) % 2,
    }
    raw = 4095 * masks[pattern]
    result = model.process_stripe(raw, model.Config(thresh=0, gain=255))
    assert result["out"].min() >= 0 and result["out"].max() <= 4095


def test_vector_path_matches_pixel_path():
    rng = np.random.default_rng(11)
    raw = rng.integers(0, 4096, (70, 2048))
    raw[:, 512:1024] = sinusoid_lane(3, 3, 900, rows=70)[:, :256].repeat(2, axis=1)
    cfg = model.Config(thresh=0x90, gain=0x0B)
    result = model.process_stripe(raw, cfg)
    for _ in range(300):
        r = int(rng.integers(0, 70))
        column = int(rng.integers(0, 2048))
        lane = raw[:, 256 * (column // 256):256 * (column // 256 + 1)]
        p = model.pixel(lane, r, column % 256, result["smooth"][r // 32, column // 32], cfg)
        assert p["conf"] == result["conf"][r, column].tolist()
        assert p["orient"] == result["orient"][r, column]
        assert p["weight"] == result["weight"][r, column]
        assert p["out"] == result["out"][r, column]


# ---------------------------------------------------------------------------
# Blocks and smoothing
# ---------------------------------------------------------------------------

def test_block_accumulation():
    conf = np.zeros((70, 256, 4), dtype=np.int64)
    conf[32:64, 64:96, 2] = 3
    conf[32, 64, 2] = 3 + 1023
    conf[64:, :, :] = 255
    blocks = model.lane_blocks(conf)
    assert blocks.shape == (2, 8, 4)
    assert blocks[1, 2, 2] == 3
    conf[33, 64, 2] += 1
    assert model.lane_blocks(conf)[1, 2, 2] == 4
    assert blocks.sum() == 3


def impulse_blocks():
    raw_blocks = np.zeros((6, 64, 4), dtype=np.int64)
    raw_blocks[1, 10, 2] = 255
    raw_blocks[0, 0, 1] = 200
    raw_blocks[2, 63, 3] = 100
    return raw_blocks


def test_smoothing_values_and_schedule():
    smooth = model.smooth_blocks(impulse_blocks(), rows=6 * 32)
    assert smooth.shape == (6, 64, 4)
    assert not smooth[:3].any()

    # S_0 in block row 3, S_1 in 4, S_2 in 5
    expected = np.zeros((3, 64, 4), dtype=np.int64)
    expected[0, 9:12, 2] = (15, 31, 15)
    expected[1, 9:12, 2] = (31, 63, 31)
    expected[2, 9:12, 2] = (15, 31, 15)
    expected[0, 0:2, 1] = (112, 37)
    expected[1, 0:2, 1] = (37, 12)
    expected[1, 62:64, 3] = (6, 18)
    expected[2, 62:64, 3] = (12, 37)
    assert np.array_equal(smooth[3:], expected)


def test_smoothing_partial_block_row_and_disable():
    smooth = model.smooth_blocks(impulse_blocks()[:4], rows=4 * 32 + 1)
    assert smooth.shape == (5, 64, 4)
    assert smooth[4, 10, 2] == 63
    assert not model.smooth_blocks(impulse_blocks(), rows=6 * 32, block_en=0).any()
    assert model.smooth_blocks(impulse_blocks()[:2], rows=96).shape == (3, 64, 4)


def test_block_confidence_reaches_block_row_three_only():
    lane = gen_cases.flat_stripe([(1500, 1500, 1500, 1500)] * 8, 130)[:, :256]
    sconf = np.zeros((5, 8, 4), dtype=np.int64)
    sconf[3, 2, 1] = 200
    result = model.process_lane(lane, sconf, model.Config(thresh=100, gain=16))
    active = np.argwhere(result["weight"] > 0)
    assert active[:, 0].min() == 96 and active[:, 0].max() == 127
    assert active[:, 1].min() == 64 and active[:, 1].max() == 95
    assert np.all(result["weight"][96:128, 64:96] == 100)
    assert np.all(result["orient"][96:128, 64:96] == 1)


# ---------------------------------------------------------------------------
# Weight and blend
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("effective, thresh, gain, expected", [
    (16, 16, 16, 0),
    (17, 16, 16, 1),
    (17, 16, 8, 0),
    (18, 16, 8, 1),
    (0, 255, 255, 0),
    (100, 0, 0x28, 250),
    (100, 0, 0x29, 256),
    (255, 0, 255, 256),
    (40, 8, 0x18, 48),
])
def test_weight_examples(effective, thresh, gain, expected):
    assert model.weight(effective, thresh, gain) == expected


@pytest.mark.parametrize("raw, filtered, w, expected", [
    (100, 101, 128, 101),
    (100, 99, 128, 100),
    (100, 103, 128, 102),
    (100, 97, 128, 99),
    (100, 101, 127, 100),
    (100, 99, 129, 99),
    (1000, 1234, 256, 1234),
    (1000, 1234, 0, 1000),
    (4095, 5000, 256, 4095),
    (4000, 4200, 256, 4095),
    (10, -30, 256, 0),
    (10, -30, 128, 0),
])
def test_blend_examples(raw, filtered, w, expected):
    assert model.blend(raw, filtered, w) == expected


def test_orientation_tie_takes_lowest():
    assert model.select_orientation(np.array([5, 9, 9, 2])) == 1
    assert model.select_orientation(np.array([7, 7, 7, 7])) == 0
    assert model.select_orientation(np.array([0, 0, 1, 1])) == 2


def test_enable_off_keeps_raw():
    rng = np.random.default_rng(5)
    raw = rng.integers(0, 4096, (40, 2048))
    result = model.process_stripe(raw, model.Config(enable=0, thresh=0, gain=255))
    assert not result["weight"].any()
    assert np.array_equal(result["out"], raw)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def generated_cases():
    return dict(gen_cases.make_cases())


@pytest.mark.parametrize("name", ["workload", "timing", "shapes", "flat", "blockrows", "defaults"])
def test_committed_case_matches_model(name):
    cases = generated_cases()
    in_beats = gen_cases.read_counted(gen_cases.CASES / f"{name}.in.hex")
    out_beats = gen_cases.read_counted(gen_cases.CASES / f"{name}.out.hex")
    configs = gen_cases.read_configs(gen_cases.CASES / f"{name}.cfg.hex")

    # Inputs as the generator makes them
    stripes = cases[name]
    assert in_beats == [beat for raw, _ in stripes for beat in gen_cases.stripe_beats(raw)]
    assert configs == [cfg for _, cfg in stripes]

    # Outputs as the model makes them, framing included
    expected = []
    for raw, cfg in zip(gen_cases.beats_to_stripes(in_beats), configs):
        expected += gen_cases.stripe_beats(model.process_stripe(raw, cfg)["out"])
    assert out_beats == expected


# ---------------------------------------------------------------------------
# Windows on confidence steps
# ---------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def defaults_case():
    return gen_cases.defaults_case()


def test_defaults_case_at_reset_values():
    stripes, _ = defaults_case()
    assert all(cfg == model.Config() for _, cfg in stripes)
    assert model.Config().registers() == (0x3, 0x10, 0x10)


def test_steps_cover_every_bin_part_and_sign():
    _, planted = defaults_case()
    every = {(i, part, sign) for i in range(model.N_BINS) for part in (0, 1) for sign in (1, -1)}
    assert {(i, part, sign) for _, _, i, part, sign in planted} == every
    assert {(i, part, sign) for _, column, i, part, sign in planted if column < model.COLUMNS} == every


def test_steps_move_the_output():
    stripes, planted = defaults_case()
    raw, cfg = stripes[0]
    result = model.process_stripe(raw, cfg)
    coefficients = gen_cases.bin_coefficients()
    for r, column, i, part, sign in planted:
        assert r >= model.WINDOW - 1 and r < 3 * model.BLOCK
        k, c = divmod(column, model.COLUMNS)
        lane = raw[:, k * model.COLUMNS:(k + 1) * model.COLUMNS]
        P = lane[r - 7:r + 1, c - 4:c + 4]

        # Fast path against the model's own
        parts = gen_cases.window_parts(P, coefficients)
        bins = model.active_bins()
        assert [tuple(p) for p in parts] == [model.transform(P.tolist(), u, v) for u, v, _ in bins]
        x_raw = int(P[7, 4])
        output = gen_cases.window_output(parts, model.filtered(P.tolist()), x_raw, cfg)
        assert output == result["out"][r, column]
        assert output == model.pixel(lane, r, c, [0] * model.ORIENTATIONS, cfg)["out"]

        # One count on the part moves the output
        assert gen_cases.on_step(P, (i, part, sign), cfg, coefficients)


# ---------------------------------------------------------------------------
# Stream framing
# ---------------------------------------------------------------------------

def source_stripe(rows):
    """Correctly framed beats of one stripe."""
    beats = []
    for r in range(rows):
        for c in range(model.COLUMNS):
            beats.append((r == 0 and c == 0, r == rows - 1 and c == model.COLUMNS - 1, c == model.COLUMNS - 1))
    return beats


def test_framing_clean_stripes():
    beats = source_stripe(2) + source_stripe(1)
    stripes, frame_err = model.frame_stream(beats)
    assert [len(s) for s in stripes] == [512, 256]
    assert not frame_err


def test_framing_reset_inside_stripe():
    # Columns 100 and 101 of row 0 are lost at the assertion edges
    cut = source_stripe(2)
    beats = cut[:100] + [model.RESET] + cut[102:]
    tail = [source_stripe(1) for _ in range(3)]
    for stripe in tail:
        beats += stripe
    stripes, frame_err = model.frame_stream(beats)
    start = 100 + 1 + len(cut) - 102
    assert stripes == [list(range(start + 256 * k, start + 256 * (k + 1))) for k in range(3)]
    assert not frame_err


@pytest.mark.parametrize("lost", [1, 2])
def test_framing_reset_at_stripe_start(lost):
    first = source_stripe(1)
    beats = [model.RESET] + first[lost:] + source_stripe(1) + source_stripe(1)
    stripes, frame_err = model.frame_stream(beats)
    start = 1 + 256 - lost
    assert stripes == [list(range(start, start + 256)), list(range(start + 256, start + 512))]
    assert not frame_err


def test_framing_errors_follow_the_count():
    # A lost tuser[1] joins two stripes, a stray tuser[0] is a column
    first, second = source_stripe(1), source_stripe(1)
    joined = first[:255] + [(False, False, True)] + second
    stripes, frame_err = model.frame_stream(joined)
    assert [len(s) for s in stripes] == [512]
    assert frame_err
    # A beat without tuser[0] after a closed stripe opens the next
    beats = source_stripe(1) + [(False, False, False)] + source_stripe(1)[1:]
    stripes, frame_err = model.frame_stream(beats)
    assert [len(s) for s in stripes] == [256, 256]
    assert frame_err
    # tuser[1] off column 255 does not close the stripe
    beats = source_stripe(1)
    beats[10] = (False, True, False)
    stripes, frame_err = model.frame_stream(beats)
    assert [len(s) for s in stripes] == [256]
    assert frame_err
