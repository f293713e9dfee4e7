#!/usr/bin/env python3
"""Write the tile's pin file from its ports and the block's floorplan."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

TILE_SOURCES = [
    "rtl/saale_pkg.sv", "rtl/saale_clock_gate.sv", "rtl/saale_win_ram.sv",
    "rtl/saale_tile_window.sv", "rtl/saale_tile_template.sv", "rtl/saale_tile_sequencer.sv",
    "rtl/saale_tile_fit.sv", "rtl/saale_tile_result.sv", "rtl/saale_tile.sv",
    "rtl/macros/fakeregfile_64x64.sv",
]
CELL_STUB = "module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);\nendmodule\n"

# M4 on the east edge: tracks at 0.012 + 0.048 k um, pins 0.084 um deep
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_SIZE = (0.084, 0.024)

# BANDS
# Heights in um from the tile's south edge. Every pin takes an even track,
# so that neighbouring pins stand two tracks apart, as the stock pin placer
# leaves them. The window rows and the template control stand in the south
# band, where the block's last window stage stands, the template data in the
# middle, each bit with a fan-out buffer of the block at its own height, and
# the result and status outputs in the north band, where the block's result
# relay stands. The clock and the static controls stand at the middle of the
# edge, where the tile's tree is shortest, and the scan ports at the ends of
# the chains that the flow stitches north first. Bands are filled in this
# order, each on the tracks that the bands before it left.
BANDS = [
    # group, from, to, ports in order
    ("clock and controls", 37.6, 38.8, ["scan_in[1]", "scan_out[0]", "rst_n", "clk", "test_mode", "scan_en"]),
    ("scan chain 0 in", 77.4, 77.6, ["scan_in[0]"]),
    ("scan chain 1 out", 1.0, 1.2, ["scan_out[1]"]),
    ("window and template control", 7.6, 17.2,
     ["win_valid", "win_data", "win_close", "win_close_order", "tpl_valid", "tpl_xing", "tpl_order", "tpl_n", "tpl_id"]),
    ("template data", 17.3, 62.9, ["tpl_data"]),
    ("results and status", 63.0, 77.3,
     ["res_valid", "res_data", "res_credit", "tpl_credit", "close_valid", "close_order", "close_mask",
      "drop_valid", "drop_xing", "drop_n", "drop_id", "drop_credit", "dup_row"]),
]


def tile_ports(root):
    """Port names and widths of saale_tile, from its RTL."""
    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as stub:
        stub.write(CELL_STUB)
    try:
        files = [stub.name] + [os.path.join(root, path) for path in TILE_SOURCES]
        script = f"read_slang {' '.join(files)} --top saale_tile; portlist saale_tile"
        result = subprocess.run(["yosys", "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    finally:
        os.unlink(stub.name)
    if result.returncode:
        sys.exit(f"yosys could not read the tile's ports:\n{result.stdout[-2000:]}")
    ports = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(input|output|inout) \[(\d+):0\] (\w+)$", line)
        if match:
            ports[match.group(3)] = int(match.group(2)) + 1
    if not ports:
        sys.exit("no tile ports in the yosys output")
    return ports


def die_size(settings):
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
            if match:
                return float(match.group(3)), float(match.group(4))
    sys.exit(f"no DIE_AREA in {settings}")


def expand(names, ports):
    bits = []
    for name in names:
        if "[" in name:
            base = name.split("[")[0]
            if base not in ports:
                sys.exit(f"the tile has no port {base}")
            bits.append(name)
        elif name not in ports:
            sys.exit(f"the tile has no port {name}")
        elif ports[name] == 1:
            bits.append(name)
        else:
            bits.extend(f"{name}[{bit}]" for bit in range(ports[name]))
    return bits


def assign(ports, height):
    placed = {}
    used = set()
    for group, low, high, names in BANDS:
        bits = expand(names, ports)
        first = int((low - TRACK_OFFSET) / TRACK_PITCH + 0.999)
        last = int((high - TRACK_OFFSET) / TRACK_PITCH)
        tracks = [track for track in range(first, last + 1) if track % 2 == 0 and track not in used]
        if len(tracks) < len(bits):
            sys.exit(f"band '{group}' has {len(tracks)} tracks for {len(bits)} pins")
        # Spread evenly, with the first and the last track of the band taken
        step = (len(tracks) - 1) / max(1, len(bits) - 1)
        for index, bit in enumerate(bits):
            track = tracks[round(index * step)] if len(bits) > 1 else tracks[len(tracks) // 2]
            if bit in placed:
                sys.exit(f"pin {bit} is in two bands")
            placed[bit] = track
            used.add(track)
        if TRACK_OFFSET + TRACK_PITCH * max(tracks) > height:
            sys.exit(f"band '{group}' runs past the tile's north edge")
    wanted = set(expand(list(ports), ports))
    missing = sorted(wanted - set(placed))
    extra = sorted(set(placed) - wanted)
    if missing or extra:
        sys.exit(f"pins without a band: {missing[:8]}; bands without a pin: {extra[:8]}")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--settings", default="flow/saale_tile.mk")
    parser.add_argument("--output", default="flow/saale_tile_pins.tcl")
    arguments = parser.parse_args()

    ports = tile_ports(arguments.root)
    width, height = die_size(os.path.join(arguments.root, arguments.settings))
    placed = assign(ports, height)
    x = width - PIN_SIZE[0] / 2
    lines = [
        "# Generated by scripts/tile_pins.py from the tile's ports and the bands",
        "# of the block's floorplan. Do not edit: run the script again.",
    ]
    for bit, track in sorted(placed.items(), key=lambda item: item[1]):
        y = TRACK_OFFSET + TRACK_PITCH * track
        name = bit.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"place_pin -pin_name {name} -layer M4 -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}")
    with open(os.path.join(arguments.root, arguments.output), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(placed)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
