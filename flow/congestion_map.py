"""Picture of global-route usage: guide length over track capacity in bins, by layer pair."""
import argparse
import sys

import struct
import zlib

import numpy
import odb

# Layer pairs shown side by side, each with its two pitches in um
PANELS = [("M2-M3", {"M2": 0.039, "M3": 0.036}), ("M4-M5", {"M4": 0.048, "M5": 0.048}),
          ("M6-M7", {"M6": 0.064, "M7": 0.064})]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.dx() / dbu / arguments.bin) + 1
    rows = int(die.dy() / dbu / arguments.bin) + 1
    size = arguments.bin * dbu
    layers = {layer: index for index, (_, pitches) in enumerate(PANELS) for layer in pitches}
    usage = numpy.zeros((len(PANELS), rows, columns))

    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in layers:
                continue
            box = guide.getBox()
            x0, x1 = int(box.xMin() / size), int(box.xMax() / size)
            y0, y1 = int(box.yMin() / size), int(box.yMax() / size)
            # A guide is one wire along its long side, shared over its bins
            length = max(box.dx(), box.dy()) / dbu
            bins = (x1 - x0 + 1) * (y1 - y0 + 1)
            usage[layers[name], y0:y1 + 1, x0:x1 + 1] += length / bins
            guides += 1
    if not guides:
        print("FAIL: no guides in the database")
        return 1

    # Capacity of a bin: the tracks of both layers of a pair, each bin long
    capacity = [sum(arguments.bin / pitch for pitch in pitches.values()) * arguments.bin
                for _, pitches in PANELS]
    # Panels side by side, north up, green at no use through red at full use
    scale = 2
    gap = 10
    width = len(PANELS) * columns * scale + (len(PANELS) - 1) * gap
    height = rows * scale
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for index, (name, _) in enumerate(PANELS):
        share = numpy.clip(usage[index] / capacity[index], 0, 1)
        colour = numpy.stack([numpy.minimum(1, 2 * share), numpy.minimum(1, 2 * (1 - share)),
                              numpy.zeros_like(share)], axis=-1)
        panel = numpy.repeat(numpy.repeat((colour * 255).astype(numpy.uint8)[::-1], scale, 0), scale, 1)
        left = index * (columns * scale + gap)
        pixels[:, left:left + columns * scale] = panel
        print(f"usage {name}: mean {numpy.mean(usage[index]) / capacity[index]:.1%}, "
              f"max {numpy.max(usage[index]) / capacity[index]:.1%} of the tracks in a {arguments.bin:.0f} um bin")
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(arguments.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
