#!/usr/bin/env python3
"""Flat timing of the block with all eight tiles at SS and FF, and the flat clock tree."""
import argparse
import os
import re
import shutil
import subprocess
import sys

import gatesim
from gatesim import CheckError

TILE_BASE = "build/saale_tile/results/asap7/saale_tile/base"
BLOCK_BASE = "build/saale_tcl/results/asap7/saale_tcl/base"
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TILES = 8


def corner_run(corner, arguments, tile_netlist, block_netlist):
    sta = shutil.which("sta")
    if not sta:
        raise CheckError("sta is not on the path")
    paths = {"FLAT_TILE_NETLIST": tile_netlist, "FLAT_BLOCK_NETLIST": block_netlist,
             "FLAT_TILE_SPEF": arguments.tile_spef, "FLAT_BLOCK_SPEF": arguments.block_spef}
    environment = dict(os.environ, FLAT_CORNER=corner, FLOW_HOME=gatesim.FLOW_HOME)
    environment.update({key: os.path.abspath(path) if path else "" for key, path in paths.items()})
    log_path = os.path.join(gatesim.WORK, f"flat_{corner}.log")
    script = os.path.join(gatesim.ROOT, "scripts", "flat_timing.tcl")
    with open(log_path, "w") as log:
        process = subprocess.Popen([sta, "-no_splash", "-exit", script], cwd=gatesim.ROOT, env=environment,
                                   stdout=log, stderr=subprocess.STDOUT, text=True)
    return process, log_path


def figures(process, log_path, timeout):
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"sta ran out of its {timeout} s, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if process.returncode or errors:
        raise CheckError(f"sta failed ({process.returncode}), see {log_path}: {' '.join(errors[:3])}")
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, flags=re.M))
    if found.get("done") != "1":
        raise CheckError(f"sta stopped early, see {log_path}")
    return found, text


def latencies(text):
    """Sinks, lowest and highest clock arrival of each clock, over all registers and by level."""
    clocks = {}
    for clock, level, count, low, high, low_pin, high_pin in re.findall(
            r"^LATENCY (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, flags=re.M):
        clocks.setdefault(clock, {})[level] = (int(count), float(low), float(high), low_pin, high_pin)
    if not clocks:
        raise CheckError("no clock arrivals in the sta log")
    unclocked = re.findall(r"^FIGURE unclocked_(\S+) (\S+)$", text, flags=re.M)
    if unclocked:
        raise CheckError(f"{len(unclocked)} register clock pins without arrival, e.g. {unclocked[0][1]}")
    return clocks


def annotation(corner, found, text):
    """Drivers without parasitics: open outputs and unloaded nets need none, any other is a miss."""
    misses = []
    unannotated = int(number(found, "unannotated"))
    partial = int(number(found, "partially_unannotated"))
    listed = int(number(found, "unannotated_listed"))
    unparsed = re.findall(r"^UNPARSED (.*)$", text, flags=re.M)
    if unparsed or listed != unannotated:
        misses.append(f"{corner}: {listed} of {unannotated} drivers without parasitics found in the netlist, "
                      f"{len(unparsed)} names unparsed, e.g. {unparsed[:1]}")
    kinds = {}
    for kind, cell, count in re.findall(r"^NOWIRE (\S+) (\S+) (\d+)$", text, flags=re.M):
        kinds.setdefault(kind, {})[cell] = int(count)
    if sum(sum(cells.values()) for cells in kinds.values()) != listed:
        misses.append(f"{corner}: the kinds of drivers without parasitics do not add up to {listed}")
    print(f"  {corner}: drivers without parasitics {unannotated}, partly without {partial}")
    for kind, label in (("open", "output open"), ("unloaded", "net without load"), ("missing", "with load, missed")):
        cells = kinds.get(kind, {})
        listing = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items(), key=lambda item: -item[1])[:6])
        print(f"    {label}: {sum(cells.values())}" + (f" ({listing})" if listing and kind != "open" else ""))
    missing = re.findall(r"^MISSING (\S+) (\S+) (\d+)$", text, flags=re.M)
    if missing:
        misses.append(f"{corner}: {len(missing)} drivers with loads and no parasitics, e.g. "
                      + ", ".join(name for name, _, _ in missing[:3]))
    if partial:
        misses.append(f"{corner}: {partial} drivers with parasitics that miss some of their loads")
    return misses


def number(found, key):
    try:
        return float(found[key])
    except (KeyError, ValueError):
        raise CheckError(f"sta gave no figure {key}")


def run(arguments):
    misses = []
    missing = [path for path in (arguments.tile_spef, arguments.block_spef) if not os.path.isfile(path)]
    if missing:
        misses.append(f"no parasitics ({', '.join(missing)} missing): no figure of the routed design")
        arguments.tile_spef = arguments.block_spef = None
        if not arguments.without_parasitics:
            return misses
    tile_netlist = gatesim.netlist_of(arguments.tile, "saale_tile")
    block_netlist = gatesim.netlist_of(arguments.block, "saale_tcl")

    # One corner at a time, to keep to one flat session in memory
    corners = ["slow", "fast"] if arguments.measure == "slack" else ["slow"]
    results = {}
    for corner in corners:
        results[corner] = figures(*corner_run(corner, arguments, tile_netlist, block_netlist), arguments.timeout)

    slow, slow_text = results["slow"]
    tiles = int(number(slow, "tiles"))
    print(f"  {tiles} tiles, {int(number(slow, 'registers'))} registers flat")
    if tiles != TILES:
        misses.append(f"{tiles} tile instances, not {TILES}")
    if arguments.tile_spef:
        for corner in corners:
            misses += annotation(corner, *results[corner])

    if arguments.measure == "slack":
        setup = number(slow, "setup_wns_ps")
        total = number(slow, "setup_tns_ps")
        hold = number(results["fast"][0], "hold_wns_ps")
        print(f"  setup at SS: WNS {setup:.1f} ps, TNS {total / 1000:.3f} ns")
        print(f"  hold at FF: WNS {hold:.1f} ps")
        if setup < 0:
            misses.append(f"setup WNS {setup:.1f} ps at SS")
        if hold < 0:
            misses.append(f"hold WNS {hold:.1f} ps at FF")
    else:
        for clock, levels in sorted(latencies(slow_text).items()):
            for level in ("block", "tile"):
                if level in levels:
                    count, low, high, _, _ = levels[level]
                    print(f"  {clock} at SS, {level} registers: {count} sinks, {low:.1f} to {high:.1f} ps")
            count, low, high, low_pin, high_pin = levels["all"]
            skew = high - low
            print(f"  {clock} at SS, flat: insertion {high:.1f} ps at {high_pin}, "
                  f"skew {skew:.1f} ps (earliest {low_pin})")
            if high > INSERTION_LIMIT_PS:
                misses.append(f"{clock} insertion delay {high:.1f} ps, over {INSERTION_LIMIT_PS:.0f} ps")
            if skew > SKEW_LIMIT_PS:
                misses.append(f"{clock} skew {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measure", choices=("slack", "clock"), required=True)
    parser.add_argument("--tile", default=f"{TILE_BASE}/6_final.odb", help="tile database or netlist")
    parser.add_argument("--block", default=f"{BLOCK_BASE}/6_final.odb", help="block database or netlist")
    parser.add_argument("--tile-spef", default=f"{TILE_BASE}/6_final.spef")
    parser.add_argument("--block-spef", default=f"{BLOCK_BASE}/6_final.spef")
    parser.add_argument("--without-parasitics", action="store_true",
                        help="print the figures without parasitics; the check still fails")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta run")
    arguments = parser.parse_args()
    os.makedirs(gatesim.WORK, exist_ok=True)
    try:
        misses = run(arguments)
    except CheckError as error:
        misses = [str(error)]
    for miss in misses:
        print(f"FAIL {arguments.measure}: {miss}")
    if misses:
        return 1
    print(f"PASS {arguments.measure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
