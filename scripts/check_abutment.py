#!/usr/bin/env python3
"""Hold two abutted copies of the block to the track bus seam: pin geometry from the LEF, setup and hold from the Liberty views."""

import argparse
import os
import re
import subprocess
import sys

# Both copies take their clock with the same insertion, so the seam gets the
# core clock's uncertainty and no other skew.
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 8.0
PERIOD_PS = 1000.0
BUS = 256


def read_lef_pins(path, macro):
    """Pins of one macro: name -> (direction, [(layer, x0, y0, x1, y1)]), and the size."""
    text = open(path).read()
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        raise SystemExit(f"check_abutment: no MACRO {macro} in {path}")
    end = text.find(f"END {macro}", start.end())
    body = text[start.end():end]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"check_abutment: no SIZE for {macro} in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(float(value) for value in fields[1:5]))
        pins[name] = (direction.group(1) if direction else "", shapes)
    return pins, float(size.group(1)), float(size.group(2))


def check_geometry(pins, width):
    misses = []
    for index in range(BUS):
        west = pins.get(f"trk_in[{index}]")
        east = pins.get(f"trk_out[{index}]")
        if not west or not east or not west[1] or not east[1]:
            misses.append(f"trk_in[{index}] or trk_out[{index}] has no shape")
            continue
        west_edge = [shape for shape in west[1] if shape[1] <= 1e-6 <= shape[3]]
        east_edge = [shape for shape in east[1] if shape[1] <= width - 1e-6 and shape[3] >= width - 1e-6]
        if not west_edge:
            misses.append(f"trk_in[{index}] does not touch the west edge")
        if not east_edge:
            misses.append(f"trk_out[{index}] does not touch the east edge")
        if west_edge and east_edge:
            west_key = sorted((shape[0], shape[2], shape[4]) for shape in west_edge)
            east_key = sorted((shape[0], shape[2], shape[4]) for shape in east_edge)
            if west_key != east_key:
                misses.append(f"bit {index}: west {west_key} against east {east_key}")
    return misses


def pair_netlist(pins, macro, path):
    lines = ["module seam_pair (clk, bus_in, bus_out);", "  input clk;",
             f"  input [{BUS - 1}:0] bus_in;", f"  output [{BUS - 1}:0] bus_out;", f"  wire [{BUS - 1}:0] seam;"]
    lines.append(f"  {macro} west_copy (.clk(clk), .trk_in(bus_in), .trk_out(seam));")
    lines.append(f"  {macro} east_copy (.clk(clk), .trk_in(seam), .trk_out(bus_out));")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


SEAM_TCL = """
read_liberty {lib}
read_verilog {netlist}
link_design seam_pair
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup {setup} [get_clocks clk]
set_clock_uncertainty -hold {hold} [get_clocks clk]
foreach copy {{west_copy east_copy}} {{
  foreach pin {{scan_en test_mode}} {{
    set_case_analysis 0 [get_pins $copy/$pin]
  }}
}}
set seam [get_pins east_copy/trk_in*]
foreach delay {{max min}} {{
  set ends [find_timing_paths -to $seam -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {{
    set slack [get_property $end slack]
    if {{$worst eq "" || $slack < $worst}} {{ set worst $slack }}
  }}
  puts "seam $delay [llength $ends] $worst"
}}
"""


def check_timing(lib, netlist, work, corner):
    script = os.path.join(work, f"seam_{corner}.tcl")
    with open(script, "w") as stream:
        stream.write(SEAM_TCL.format(lib=lib, netlist=netlist, period=PERIOD_PS,
                                     setup=SETUP_UNCERTAINTY_PS, hold=HOLD_UNCERTAINTY_PS))
    result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=600)
    with open(os.path.join(work, f"seam_{corner}.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    found = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["seam"]:
            if len(fields) != 4:
                raise SystemExit(f"check_abutment: {corner}: no seam path for {fields[1]}")
            found[fields[1]] = (int(fields[2]), float(fields[3]))
    if result.returncode != 0 or set(found) != {"max", "min"}:
        raise SystemExit(f"check_abutment: the seam timing at {corner} did not run, see {work}/seam_{corner}.log")
    misses = []
    for delay, (count, slack) in found.items():
        check = "setup" if delay == "max" else "hold"
        print(f"check_abutment {corner}: {check} across the seam, {count} of {BUS} bits timed, worst slack {slack:.1f} ps")
        if count != BUS:
            misses.append(f"{corner}: {check} times {count} of {BUS} seam bits")
        if slack < 0:
            misses.append(f"{corner}: {check} slack {slack:.1f} ps across the seam")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="Liberty view, {corner} for the corner's name")
    parser.add_argument("--macro", default="saale_tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.lef] + [args.lib.format(corner=corner) for corner in args.corners]:
        if not os.path.exists(path):
            raise SystemExit(f"check_abutment: {path} is missing")

    pins, width, height = read_lef_pins(args.lef, args.macro)
    misses = check_geometry(pins, width)
    print(f"check_abutment: {args.macro} is {width} x {height} um; {BUS} track bus bits, {len(misses)} geometry misses")
    netlist = os.path.join(args.work, "seam_pair.v")
    pair_netlist(pins, args.macro, netlist)
    for corner in args.corners:
        misses += check_timing(os.path.abspath(args.lib.format(corner=corner)), netlist, args.work, corner)

    for miss in misses:
        print(f"check_abutment FAIL {miss}")
    print(f"check_abutment {'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
