#!/usr/bin/env python3
"""Hold a placed level to its floorplan, layer and scan targets."""
import argparse
import os
import re
import shutil
import subprocess
import sys

LEVELS = {
    "tile": {
        "settings": "flow/saale_tile.mk",
        "floorplan": "build/saale_tile/results/asap7/saale_tile/base/2_floorplan.odb",
        "placed": "build/saale_tile/placed.odb",
        "utilisation": (0.58, 0.02),
        "max_layer": "M5",
        "pin_layers": {"M4"},
        "placer_layers": {"IO_PLACER_H": {"M4"}},
        "supply_pin_layer": "M5",
        "chains": 2,
        "first_chain": 0,
    },
    "top": {
        "settings": "flow/saale_tcl.mk",
        "floorplan": "build/saale_tcl/results/asap7/saale_tcl/base/2_floorplan.odb",
        "placed": "build/saale_tcl/placed.odb",
        "utilisation": (0.52, 0.01),
        "max_layer": "M7",
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "placer_layers": {"IO_PLACER_H": {"M4", "M6"}, "IO_PLACER_V": {"M5", "M7"}},
        "supply_pin_layer": "M9",
        "chains": 2,
        "first_chain": 16,
    },
}
PLACED_UTILISATION_LIMIT = 0.75
CHANNEL_LIMIT_UM = 10.0
TILE_MASTER = "saale_tile"


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self, level):
        self.level = level
        self.misses = []
        self.keyed = {}

    def expect(self, condition, message, key=None):
        if not condition:
            if key:
                self.keyed[key] = message
            else:
                self.misses.append(message)
        return condition


def listed_misses(path):
    """The own-check keys of the pending list (rows whose key has no colon)."""
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and ":" not in fields[0]:
                    keys.add(fields[0])
    return keys


def load(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def is_block(inst):
    return inst.getMaster().isBlock()


def is_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isFiller() and master.getType() != "CORE_WELLTAP"


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def utilisation(block, dbu):
    """Every instance over the core, tiles and macros included, as the floorplan tool counts it."""
    core = area(block.getCoreArea(), dbu)
    used = sum(area(inst.getBBox(), dbu) for inst in block.getInsts() if not inst.getMaster().isFiller())
    return used / core


def check_settings(check, target, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {target['max_layer']}")
    for key, allowed in target["placer_layers"].items():
        layers = set(settings.get(key, "").split())
        check.expect(layers and layers <= allowed, f"{key} is '{settings.get(key, '')}', outside {sorted(allowed)}")
    check.expect(settings.get("SCAN_CHAINS") == str(target["chains"]),
                 f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {target['chains']}")


def check_macros(check, block, dbu, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    macros = [inst for inst in block.getInsts() if is_block(inst)]
    check.expect(macros, "no macro in the design")
    for macro in macros:
        check.expect(macro.getOrient() == "R0", f"{macro.getName()} is {macro.getOrient()}, not R0")
        check.expect(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{macro.getName()} is {macro.getPlacementStatus()}, not fixed")
    boxes = []
    for macro in macros:
        box = macro.getBBox()
        boxes.append((macro.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                      box.xMax() + halo_x, box.yMax() + halo_y))
    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        for other, a0, b0, a1, b1 in boxes[index + 1:]:
            overlap = min(x1, a1) - max(x0, a0) > 2 * halo_x and min(y1, b1) - max(y0, b0) > 2 * halo_y
            check.expect(not overlap, f"macros {name} and {other} overlap")
    intruders = {}
    for inst in block.getInsts():
        if not is_cell(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders.setdefault(name, []).append(inst.getName())
    for name, cells in intruders.items():
        check.expect(False, f"{len(cells)} cells inside the keep-out of {name}, e.g. {cells[0]}")


def check_tile_column(check, block, dbu):
    """Tiles in one column on the west side with narrow channels; gives the channel widths in um."""
    tiles = {}
    channels = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE_MASTER:
            match = re.search(r"g_tile\\?\[(\d+)\\?\]", inst.getName())
            check.expect(match, f"tile {inst.getName()} has no index")
            if match:
                tiles[int(match.group(1))] = inst.getBBox()
    if not check.expect(len(tiles) == 8, f"{len(tiles)} tiles, not 8"):
        return channels
    core = block.getCoreArea()
    for index in sorted(tiles):
        box = tiles[index]
        check.expect(box.xMin() == tiles[0].xMin(), f"tile {index} is out of the column")
        check.expect(box.xMin() - core.xMin() <= CHANNEL_LIMIT_UM * dbu, f"tile {index} is not on the west side")
        if index:
            channel = (tiles[index - 1].yMin() - box.yMax()) / dbu
            channels.append(channel)
            check.expect(0 <= channel <= CHANNEL_LIMIT_UM,
                         f"channel between tiles {index - 1} and {index} is {channel:.2f} um")
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    for macro in macros:
        check.expect(macro.getBBox().xMin() > tiles[0].xMax(), f"{macro.getName()} is not east of the tiles")
    return channels


def pin_shapes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(check, block, level, target):
    die = block.getDieArea()
    signal_pins = {}
    for bterm in block.getBTerms():
        shapes = list(pin_shapes(bterm))
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in shapes}
            check.expect(layers == {target["supply_pin_layer"]},
                         f"supply {bterm.getName()} has pins on {sorted(layers)}, not {target['supply_pin_layer']}")
            continue
        if not check.expect(shapes, f"pin {bterm.getName()} is not placed"):
            continue
        box = shapes[0]
        layer = box.getTechLayer().getName()
        signal_pins[bterm.getName()] = (edge_of(box, die), layer, box.yMin())
        check.expect(layer in target["pin_layers"], f"pin {bterm.getName()} is on {layer}")

    for name, (edge, layer, y) in signal_pins.items():
        if level == "tile":
            wanted = "east"
        elif name.startswith("win_"):
            wanted = "north"
        elif name.startswith("trk_in"):
            wanted = "west"
        elif name.startswith("trk_out"):
            wanted = "east"
            twin = signal_pins.get(name.replace("trk_out", "trk_in"))
            check.expect(twin and twin[1:] == (layer, y), f"{name} does not face its trk_in twin")
        else:
            wanted = "south"
        check.expect(edge == wanted, f"pin {name} is on the {edge} edge, not {wanted}")


def read_pin_file(path):
    """Pin name to (layer, x, y) in um, from the tile's generated pin file."""
    pins = {}
    pattern = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{([\d.]+) ([\d.]+)\}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            name = match.group(1).replace("\\", "")
            pins[name] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins


def check_pin_file(check, shapes_of, path, dbu, where):
    """Every pin at the layer and centre that the pin file gives, within 1 nm."""
    wanted = read_pin_file(path)
    moved = []
    for name, (layer, x, y) in wanted.items():
        boxes = shapes_of(name)
        if not boxes:
            moved.append(f"{name} missing")
            continue
        box = boxes[0]
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if box.getTechLayer().getName() != layer or abs(centre[0] - x) > 0.001 or abs(centre[1] - y) > 0.001:
            moved.append(f"{name} at {box.getTechLayer().getName()} {centre[0]:.3f} {centre[1]:.3f}, "
                         f"file {layer} {x:.3f} {y:.3f}")
    extra = [name for name in shapes_of(None) if name not in wanted]
    check.expect(not moved, f"{len(moved)} {where} pins away from {path}, e.g. {moved[:2]}")
    check.expect(not extra, f"{len(extra)} {where} pins not in {path}, e.g. {extra[:2]}")
    print(f"  {where} pins: {len(wanted) - len(moved)} of {len(wanted)} where {path} puts them")


def tile_pin_shapes(block):
    """Shapes of the tile's own signal pins in its database, by name."""
    def shapes_of(name):
        if name is None:
            return [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
        bterm = block.findBTerm(name)
        return list(pin_shapes(bterm)) if bterm else []
    return shapes_of


def master_pin_shapes(master):
    """Shapes of a tile master's signal pins in the block's library, by name."""
    def shapes_of(name):
        if name is None:
            return [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        mterm = master.findMTerm(name)
        if not mterm:
            return []
        return [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    return shapes_of


def through_buffers(net):
    """The net itself and the nets behind the buffers, delay cells, inverters and lockup latches that it feeds."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "INV", "DLL", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        nets.append(output.getNet())
    return nets


def check_scan(check, block, target):
    found = 0
    for chain in range(target["first_chain"], target["first_chain"] + target["chains"]):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if not check.expect(start and end and start.getNet() and end.getNet(),
                            f"scan ports of chain {chain} are missing or open"):
            continue
        net = start.getNet()
        length = 0
        while True:
            following = [iterm for candidate in through_buffers(net) for iterm in candidate.getITerms()
                         if iterm.getMTerm().getName() == "SI"]
            if not following:
                break
            inst = following[0].getInst()
            check.expect("meta" not in inst.getName(),
                         f"chain {chain} passes a synchroniser's first stage {inst.getName()}")
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None or length > 1000000:
                break
        reaches = net is not None and end.getNet().getName() in [n.getName() for n in through_buffers(net)]
        if check.expect(length and reaches, f"chain {chain} is broken after {length} flops"):
            found += 1
            print(f"  chain {chain}: {length} flops")
    check.expect(found == target["chains"], f"{found} scan chains, not {target['chains']}")


def run(arguments):
    target = LEVELS[arguments.level]
    check = Check(arguments.level)
    for path in (arguments.settings, arguments.floorplan, arguments.placed):
        if not os.path.isfile(path):
            print(f"FAIL {arguments.level}: missing input {path}")
            return 1
    settings = read_settings(arguments.settings)
    check_settings(check, target, settings)

    block, dbu = load(arguments.floorplan)
    start, margin = target["utilisation"]
    start_utilisation = utilisation(block, dbu)
    check.expect(abs(start_utilisation - start) <= margin,
                 f"floorplan utilisation {start_utilisation:.1%}, target {start:.0%}",
                 key=f"floorplan_utilisation_{arguments.level}")

    block, dbu = load(arguments.placed)
    placed_utilisation = utilisation(block, dbu)
    check.expect(placed_utilisation <= PLACED_UTILISATION_LIMIT,
                 f"placed utilisation {placed_utilisation:.1%} over {PLACED_UTILISATION_LIMIT:.0%}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.expect(not unplaced, f"{len(unplaced)} instances unplaced")
    check_macros(check, block, dbu, settings)
    if arguments.level == "top":
        check_tile_column(check, block, dbu)
    check_pins(check, block, arguments.level, target)
    if arguments.level == "tile":
        check_pin_file(check, tile_pin_shapes(block), arguments.pin_file, dbu, "tile")
    else:
        master = block.getDb().findMaster(TILE_MASTER)
        if check.expect(master, "no tile master in the block"):
            check_pin_file(check, master_pin_shapes(master), arguments.pin_file, dbu, "tile master")
    check_scan(check, block, target)

    print(f"  utilisation {start_utilisation:.1%} at the floorplan, {placed_utilisation:.1%} placed")

    # A miss of a target stays a failure unless the pending list names it,
    # and a listed miss that no longer fails is a failure too.
    listed = listed_misses(arguments.pending)
    for key, miss in check.keyed.items():
        if key in listed:
            print(f"OPEN {arguments.level}: {miss} (listed as {key})")
        else:
            check.misses.append(miss)
    for key in sorted(listed):
        if key.endswith(f"_{arguments.level}") and key.startswith("floorplan_") and key not in check.keyed:
            check.misses.append(f"{key} is listed as pending but passes: remove the row")
    for miss in check.misses:
        print(f"FAIL {arguments.level}: {miss}")
    if check.misses:
        return 1
    print(f"{'OPEN' if check.keyed else 'PASS'} {arguments.level}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--settings")
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--pin-file", default="flow/saale_tile_pins.tcl")
    arguments = parser.parse_args()
    for key in ("settings", "floorplan", "placed"):
        if getattr(arguments, key) is None:
            setattr(arguments, key, LEVELS[arguments.level][key])

    # Plain Python has no odb: run again inside openroad.
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            print("FAIL: openroad is not on the path")
            return 1
        command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if "ORD-0039" not in line]
        print("\n".join(lines))
        verdict = [line for line in lines if line.startswith(("PASS", "FAIL", "OPEN"))]
        if result.returncode or not verdict or verdict[-1].startswith("FAIL"):
            return 1
        return 0
    try:
        return run(arguments)
    except Exception as error:
        print(f"FAIL {arguments.level}: could not read the inputs ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
