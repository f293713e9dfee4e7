#!/usr/bin/env python3
"""Print the block's assumed supply bumps as the sign-off's power sources."""
import argparse
import os
import shutil
import subprocess
import sys

# The assumed bump array: bumps of 16 um, each rail's rows 50 um apart and
# the VDD and VSS rows 25 um apart, from the south edge up to the north
# edge, in three column pairs. Two pairs stand over the tile column and the
# strip, and one over the middle of the SRAM column, its rails staggered by
# the 25 um between their rows.
BUMP_WIDTH = 16.0
ROW_PITCH = 50.0
FIRST_ROW = {"VDD": 20.0, "VSS": 45.0}
COLUMNS = {"VDD": [28.0, 88.0, 148.0], "VSS": [46.0, 106.0, 146.0]}
POINTS = (-6.0, 0.0, 6.0)   # along the strap under a bump


def straps(block, dbu, net_name):
    """Centres and spans in um of the net's M9 straps, which run north to south."""
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/saale_tcl/results/asap7/saale_tcl/base/2_floorplan.odb")
    arguments = parser.parse_args()
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            sys.exit("openroad is not on the path")
        command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write("\n".join(line for line in result.stdout.splitlines() if "ORD-0039" not in line) + "\n")
        return result.returncode
    if not os.path.isfile(arguments.odb):
        sys.exit(f"missing {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    top = die.yMax() / dbu

    print("[power]")
    for net_name in ("VDD", "VSS"):
        net_straps = straps(block, dbu, net_name)
        if not net_straps:
            sys.exit(f"no M9 straps of {net_name}")
        points = []
        y = FIRST_ROW[net_name]
        while y + BUMP_WIDTH / 2 <= top:
            for column in COLUMNS[net_name]:
                under = [strap for strap in net_straps
                         if abs(strap[0] - column) <= BUMP_WIDTH / 2 and strap[1] <= y - 6 and strap[2] >= y + 6]
                if not under:
                    sys.exit(f"no {net_name} strap under the bump at {column}, {y} um")
                x = min(under, key=lambda strap: abs(strap[0] - column))[0]
                points.extend((x, y + offset) for offset in POINTS)
            y += ROW_PITCH
        rows = [f'  ["M9", {x:.3f}, {y:.2f}],' for x, y in points]
        print(f"sources.{net_name} = [")
        print("\n".join(rows))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
