#!/usr/bin/env python3
"""Utilization, outline, channels and SLVT share of both levels in their final databases."""
import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from check_floorplan import Check  # noqa: E402

DATABASES = {
    "tile": "build/saale_tile/results/asap7/saale_tile/base/6_final.odb",
    "top": "build/saale_tcl/results/asap7/saale_tcl/base/6_final.odb",
}
OUTLINE_RATIO = 5.0
OUTLINE_TOLERANCE = 0.01     # of the ratio
SLVT_LIMIT = 0.32


def slvt_share(block):
    cells = [inst for inst in block.getInsts() if check_floorplan.is_cell(inst)]
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
    return len(slvt), len(cells)


def run(level, path):
    check = Check(level)
    if not os.path.isfile(path):
        print(f"FAIL area {level}: missing input {path}")
        return 1
    block, dbu = check_floorplan.load(path)

    used = check_floorplan.utilisation(block, dbu)
    print(f"  utilization {used:.1%}")
    check.expect(used <= check_floorplan.PLACED_UTILISATION_LIMIT,
                 f"utilization {used:.1%} over {check_floorplan.PLACED_UTILISATION_LIMIT:.0%}")

    slvt, cells = slvt_share(block)
    share = slvt / cells if cells else 1.0
    print(f"  SLVT {slvt} of {cells} cells, {share:.1%}")
    check.expect(cells, "no standard cells")
    check.expect(share <= SLVT_LIMIT, f"SLVT share {share:.1%} over {SLVT_LIMIT:.0%}")

    if level == "top":
        die = block.getDieArea()
        width = (die.xMax() - die.xMin()) / dbu
        height = (die.yMax() - die.yMin()) / dbu
        ratio = height / width
        print(f"  outline {width:.2f} x {height:.2f} um, {ratio:.3f}:1 north-south")
        check.expect(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO,
                     f"outline ratio {ratio:.3f}:1, not {OUTLINE_RATIO:.0f}:1 (north-south)")
        channels = check_floorplan.check_tile_column(check, block, dbu)
        if check.expect(len(channels) == 7, f"{len(channels)} channels between tiles, not 7"):
            print(f"  channels {min(channels):.2f} to {max(channels):.2f} um")

    for miss in check.misses:
        print(f"FAIL area {level}: {miss}")
    if check.misses:
        return 1
    print(f"PASS area {level}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(DATABASES), required=True)
    parser.add_argument("--odb")
    arguments = parser.parse_args()
    path = arguments.odb or DATABASES[arguments.level]

    # Plain Python has no odb: run again inside openroad.
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            print("FAIL: openroad is not on the path")
            return 1
        command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--level", arguments.level, "--odb", path]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if "ORD-0039" not in line]
        print("\n".join(lines))
        verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        if result.returncode or not verdict or any(line.startswith("FAIL") for line in verdict):
            return 1
        return 0
    try:
        return run(arguments.level, path)
    except Exception as error:
        print(f"FAIL area {arguments.level}: could not read {path} ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
