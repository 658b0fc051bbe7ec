#!/usr/bin/env python3
# ===========================================================================
# make_vectors.py : stripes and expected smoothing for the top harness
# ===========================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import dmr_model as model  # noqa: E402

# Stripe heights and settings (CTRL, THRESH, GAIN) of one pass
STRIPES = (
    (1,   3, 0x10, 0x10),
    (4,   1, 0x20, 0x08),
    (33,  3, 0x10, 0x10),
    (130, 3, 0x05, 0x30),
    (97,  1, 0x10, 0x10),
    (131, 2, 0x40, 0x01),
)


def stub_blocks(raw):
    """R(o) that the stand-in tile reports, (Y[11:4] + 61 o) mod 256 of each block's last pixel."""
    complete = raw.shape[0] // model.BLOCK
    lanes = raw.reshape(raw.shape[0], model.LANES, model.COLUMNS)
    blocks = np.zeros((complete, model.STRIPE_BLOCKS, model.ORIENTATIONS), dtype=np.int64)
    for j in range(complete):
        for k in range(model.LANES):
            for b in range(model.BLOCKS):
                last = int(lanes[model.BLOCK * j + model.BLOCK - 1, k, model.BLOCK * b + model.BLOCK - 1])
                for o in range(model.ORIENTATIONS):
                    blocks[j, model.BLOCKS * k + b, o] = ((last >> 4) + 61 * o) % 256
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tile", choices=("stub", "real"), default="stub")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(args.seed)

    stripe_lines = []
    pixel_lines = []
    sconf_lines = []
    output_lines = []
    for rows, ctrl, thresh, gain in STRIPES:
        cfg = model.Config.from_registers(ctrl, thresh, gain)

        # Random field with a moire-like pattern in the lower half of the lanes
        raw = generator.integers(0, 4096, size=(rows, model.STRIPE_WIDTH), dtype=np.int64)
        columns = np.arange(model.STRIPE_WIDTH)
        raw[:, 1024:] = 2048 + 1500 * ((columns[None, 1024:] // 1) % 2) * ((np.arange(rows)[:, None] % 2) * 2 - 1) // 2
        raw = np.clip(raw, 0, 4095)

        if args.tile == "stub":
            blocks = stub_blocks(raw)
            smooth = model.smooth_blocks(blocks, rows, cfg.block_en)
            out = raw
        else:
            result = model.process_stripe(raw, cfg)
            smooth = result["smooth"]
            out = result["out"]

        stripe_lines.append(f"{rows} {ctrl} {thresh} {gain}")
        lanes = raw.reshape(rows, model.LANES, model.COLUMNS)
        lanes_out = out.reshape(rows, model.LANES, model.COLUMNS)
        for r in range(rows):
            for n in range(model.COLUMNS):
                word = 0
                word_out = 0
                for k in range(model.LANES):
                    word |= int(lanes[r, k, n]) << (model.PIXEL_MAX.bit_length() * k)
                    word_out |= int(lanes_out[r, k, n]) << (model.PIXEL_MAX.bit_length() * k)
                pixel_lines.append(f"{word:024x}")
                output_lines.append(f"{word_out:024x}")
        for j in range(smooth.shape[0]):
            for i in range(model.STRIPE_BLOCKS):
                value = sum(int(smooth[j, i, o]) << (8 * o) for o in range(model.ORIENTATIONS))
                sconf_lines.append(f"{value:08x}")

    (args.folder / "stripes.txt").write_text("\n".join(stripe_lines) + "\n")
    (args.folder / "pixels.hex").write_text("\n".join(pixel_lines) + "\n")
    (args.folder / "expected.hex").write_text("\n".join(output_lines) + "\n")
    (args.folder / "sconf.hex").write_text("\n".join(sconf_lines) + "\n")
    print(f"{len(STRIPES)} stripes, {len(pixel_lines)} beats, {len(sconf_lines)} block values")


if __name__ == "__main__":
    main()
