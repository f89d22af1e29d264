#!/usr/bin/env python3
"""Picture of a static drop map.

Reads the voltage files that analyze_power_grid writes (one row an instance
terminal: Instance,Terminal,Layer,X,Y,Voltage), bins the drop at 1 um (the worst
value in each bin), and writes a PNG with the two nets side by side and the
hardened blocks outlined in white. Needs only numpy; the PNG is written by hand.

  drop_picture.py OUT.png DEF VDD.voltage.csv VSS.voltage.csv [--vdd 0.7] [--master mgr_bank]

The DEF gives the die and the blocks' placements; the blocks' size is read from
their LEF (--lef) or given with --size W H (um).
"""
import argparse
import re
import struct
import zlib

import numpy as np


def read_voltages(path):
    data = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    return data[:, 0], data[:, 1], data[:, 2]


def read_def(path, master):
    die, units, blocks = None, 1000.0, []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            else:
                match = pattern.search(line)
                if match:
                    blocks.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
    return die, blocks


def lef_size(path, master):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit(f"no SIZE for {master} in {path}")


def colour(t):
    """Blue (no drop) through green and yellow to red (worst)."""
    stops = np.array([[0.0, 0, 0, 120], [0.25, 0, 90, 255], [0.5, 0, 200, 120],
                      [0.75, 255, 220, 0], [1.0, 220, 0, 0]])
    out = np.zeros(t.shape + (3,))
    for channel in range(3):
        out[..., channel] = np.interp(t, stops[:, 0], stops[:, channel + 1])
    return out.astype(np.uint8)


def drop_image(path, vdd, die, scale, ground):
    x, y, v = read_voltages(path)
    drop = v if ground else vdd - v
    width, height = int(np.ceil(die[2] / scale)), int(np.ceil(die[3] / scale))
    image = np.full((height, width), np.nan)
    col = np.clip((x / scale).astype(int), 0, width - 1)
    row = np.clip(((die[3] - y) / scale).astype(int), 0, height - 1)
    flat = np.full(width * height, -np.inf)
    np.maximum.at(flat, row * width + col, drop)
    flat[np.isinf(flat)] = np.nan
    image = flat.reshape(height, width)
    return image, float(np.nanmax(drop)), x[np.nanargmax(drop)], y[np.nanargmax(drop)]


def fill_holes(image):
    """Give empty bins (no terminal there, e.g. inside a block) their neighbours' worst value."""
    out = image.copy()
    for _ in range(200):
        holes = np.isnan(out)
        if not holes.any():
            break
        padded = np.pad(out, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            best = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        best[np.isinf(best)] = np.nan
        out[holes] = best[holes]
    return out


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[r].tobytes() for r in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("png")
    parser.add_argument("def_file")
    parser.add_argument("vdd_csv")
    parser.add_argument("vss_csv")
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--master", default="mgr_bank")
    parser.add_argument("--lef")
    parser.add_argument("--size", type=float, nargs=2)
    parser.add_argument("--scale", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--top", type=float, help="drop (V) at the red end; default the worst of both nets")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, args.master)
    size = args.size if args.size else lef_size(args.lef, args.master)
    panels, worst = [], []
    for path, ground in ((args.vdd_csv, False), (args.vss_csv, True)):
        image, peak, px, py = drop_image(path, args.vdd, die, args.scale, ground)
        panels.append(fill_holes(image))
        worst.append(peak)
        print(f"{path}: worst drop {peak * 1e3:.2f} mV ({100 * peak / args.vdd:.2f}%) at ({px:.1f}, {py:.1f})")
    top = args.top if args.top else max(worst)
    pictures = []
    for image in panels:
        t = np.nan_to_num(image / top, nan=0.0).clip(0, 1)
        rgb = colour(t)
        height = rgb.shape[0]
        for _, bx, by in blocks:
            c0, c1 = int(bx / args.scale), int((bx + size[0]) / args.scale)
            r0, r1 = int((die[3] - by - size[1]) / args.scale), int((die[3] - by) / args.scale)
            c1, r1 = min(c1, rgb.shape[1] - 1), min(r1, height - 1)
            rgb[r0:r1 + 1, c0] = rgb[r0:r1 + 1, c1] = 255
            rgb[r0, c0:c1 + 1] = rgb[r1, c0:c1 + 1] = 255
        pictures.append(rgb)
    gap = np.full((pictures[0].shape[0], 10, 3), 255, np.uint8)
    # a colour bar under the maps, from no drop (left) to the top value (right)
    strip = np.concatenate([pictures[0], gap, pictures[1]], axis=1)
    bar = colour(np.tile(np.linspace(0, 1, strip.shape[1]), (12, 1)))
    write_png(args.png, np.concatenate([strip, np.full((4, strip.shape[1], 3), 255, np.uint8), bar], axis=0))
    print(f"{args.png}: VDD left, VSS right, colour bar 0 to {top * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
