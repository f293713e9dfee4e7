"""Global-route length against pin span of the block's long nets, by group."""
import argparse
import re
import sys

import odb

GROUPS = [
    ("template", re.compile(r"u_fetch|g_set|tpl_data|fanout")),
    ("window", re.compile(r"u_window|win_")),
    ("result", re.compile(r"u_collect|res_|relay")),
]


def net_group(net):
    names = [net.getName()] + [iterm.getInst().getName() for iterm in net.getITerms()]
    for group, pattern in GROUPS:
        if any(pattern.search(name) for name in names):
            return group
    return "other"


def pin_span(net, dbu):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((x, y))
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def guide_length(net, dbu, gcell):
    """Length of the routing-layer guides, each counted along its long side less one cell."""
    length = 0.0
    for guide in net.getGuides():
        if guide.getLayer().getRoutingLevel() == 0:
            continue
        box = guide.getBox()
        length += max(0, max(box.dx(), box.dy()) - gcell)
    return length / dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--min-span", type=float, default=50.0)
    parser.add_argument("--limit", type=float, default=1.5)
    parser.add_argument("--gcell", type=float, default=0.57)
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    gcell = arguments.gcell * dbu

    counts = {}
    worst = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
            continue
        span = pin_span(net, dbu)
        if span < arguments.min_span:
            continue
        if not net.getGuides():
            continue
        routed += 1
        group = net_group(net)
        ratio = guide_length(net, dbu, gcell) / span
        total, over = counts.get(group, (0, 0))
        counts[group] = (total + 1, over + (ratio > arguments.limit))
        if ratio > worst.get(group, (0, ""))[0]:
            worst[group] = (ratio, net.getName(), span)
    if not routed:
        print("FAIL: no net with guides and a long span")
        return 1
    for group in sorted(counts):
        total, over = counts[group]
        ratio, name, span = worst[group]
        print(f"detours {group:9s} {total:6d} nets over {arguments.min_span:.0f} um, {over:5d} over "
              f"{arguments.limit} x span, worst {ratio:.2f} x {span:.0f} um ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
