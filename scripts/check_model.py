#!/usr/bin/env python3
"""Compare a level's Liberty models with its layout's own port timing, corner by corner and mode by mode."""

import argparse
import fnmatch
import os
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A model arc passes when it is within 10 ps of the layout's or within 3% of the arc.
LIMIT_PS = 10.0
LIMIT_SHARE = 0.03

# Output load on both sides, the level SDCs' own.
LOAD_FF = 5.0


def flow_variable(config, name):
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"FLOW_HOME={FLOW_HOME}",
               f"PROJECT_ROOT={ROOT}", f"DESIGN_CONFIG={config}", "WORK_HOME=/tmp/saale_print", f"print-{name}"]
    text = subprocess.run(command, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    for line in text.splitlines():
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].strip()
    raise SystemExit(f"check_model: the flow gave no {name}")


def run_side(side, corner, mode, ports, args, libraries):
    stem = f"{mode}_{corner}"
    out = os.path.join(args.work, f"{side}_{stem}.txt")
    env = dict(os.environ)
    env.update({
        "MODEL_SIDE": side, "MODEL_CORNER": corner, "MODEL_LEVEL": args.level, "MODEL_OUT": out,
        "MODEL_ODB": args.odb, "MODEL_SPEF": args.spef.format(corner=corner) if args.spef else "",
        "MODEL_SDC": args.sdc, "MODEL_SDC_MODE": mode, "MODEL_LOAD": str(LOAD_FF), "MODEL_PORTS": " ".join(ports),
        "MODEL_CLOCKS": os.path.join(args.work, f"clocks_{stem}.txt"), "MODEL_LIB": args.lib.format(corner=corner),
        "MODEL_WRAPPER": os.path.join(args.work, "wrapper.v"),
        f"{corner.upper()}_LIB_FILES": libraries,
        "PLATFORM_DIR": f"{FLOW_HOME}/platforms/asap7",
    })
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(args.work, f"{side}_{stem}.log")
    tool = ["openroad", "-no_splash", "-threads", "4", "-exit"] if side == "layout" else ["sta", "-no_splash", "-exit"]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(tool + [os.path.join(ROOT, "scripts/model_arcs.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=3600)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"check_model: the {side} session at {corner} in {mode} timed out, see {log}")
    if result.returncode != 0 or not os.path.exists(out):
        raise SystemExit(f"check_model: the {side} session at {corner} in {mode} failed, see {log}")
    return read_arcs(out)


def read_arcs(path):
    arcs = {}
    period = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "period" and len(fields) == 2:
                period = float(fields[1])
            elif len(fields) == 5 and fields[0] in ("in", "out") and fields[2] in ("max", "min") \
                    and fields[3] in ("rise", "fall"):
                arcs[tuple(fields[:4])] = None if fields[4] == "none" else float(fields[4])
            else:
                raise SystemExit(f"check_model: unparsed line in {path}: {line.strip()}")
    if period is None or not arcs:
        raise SystemExit(f"check_model: {path} holds no period or no arcs")
    return period, arcs


# A bus bit's name is matched as it stands too, since its brackets read as a
# set in a glob.
def listed_untimed(mode, key, untimed):
    for index, entry in enumerate(untimed):
        if entry[0] == mode and entry[1] == key[0] and entry[3] in (key[2], "*") \
                and (key[1] == entry[2] or fnmatch.fnmatchcase(key[1], entry[2])):
            return index
    return None


def compare(corner, mode, layout, model, untimed):
    period, layout_arcs = layout
    _, model_arcs = model
    misses = []
    worst = (0.0, None)
    if set(layout_arcs) != set(model_arcs):
        missing = sorted(set(layout_arcs) ^ set(model_arcs))
        misses.append(f"{corner} {mode}: {len(missing)} arcs on one side only, {missing[:5]}")
    timed = 0
    excused = 0
    used = set()
    for key in sorted(set(layout_arcs) & set(model_arcs)):
        name = " ".join(key)
        ours = layout_arcs[key]
        theirs = model_arcs[key]
        # The model carries no path exceptions, so it may time a listed arc.
        # Shift mode holds the scan ports' arcs to the layout.
        listed = listed_untimed(mode, key, untimed)
        if listed is not None:
            used.add(listed)
            if ours is None:
                excused += 1
            else:
                misses.append(f"{corner} {mode}: {name} is listed as untimed, but the layout times it ({ours:.1f} ps)")
            continue
        if ours is None or theirs is None:
            misses.append(f"{corner} {mode}: {name} not timed (layout {ours}, model {theirs})")
            continue
        timed += 1
        arc = period - ours if key[2] == "max" else abs(ours)
        error = abs(ours - theirs)
        if error > worst[0]:
            worst = (error, key)
        if error > LIMIT_PS and error > LIMIT_SHARE * abs(arc):
            misses.append(f"{corner} {mode}: {name} layout slack {ours:.1f} ps, model {theirs:.1f} ps, arc {arc:.1f} ps")
    if timed == 0:
        misses.append(f"{corner} {mode}: no port arc is timed")
    for index, entry in enumerate(untimed):
        if entry[0] == mode and index not in used:
            misses.append(f"{corner} {mode}: the untimed entry {' '.join(entry)} matches no arc")
    print(f"check_model {corner} {mode}: {timed} arcs compared, {excused} listed as untimed, "
          f"worst difference {worst[0]:.1f} ps" + (f" at {' '.join(worst[1])}" if worst[1] else ""))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics, {corner} for the corner's name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", nargs="+", action="append", metavar=("MODE", "PORT"),
                        help="an SDC mode and the port globs compared in it (all ports if none)")
    parser.add_argument("--untimed", nargs=4, action="append", default=[], metavar=("MODE", "KIND", "PORT", "DELAY"),
                        help="an arc that the SDC or the netlist leaves untimed in a mode (kind in or out, delay max, min or *)")
    parser.add_argument("--lib", required=True, help="the level's Liberty model, {corner} for the corner's name")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    modes = args.mode or [["views"]]

    os.makedirs(args.work, exist_ok=True)
    for path in [args.odb, args.sdc] + [args.lib.format(corner=c) for c in args.corners] \
            + ([args.spef.format(corner=c) for c in args.corners] if args.spef else []):
        if not os.path.exists(path):
            raise SystemExit(f"check_model: {path} is missing")
    for entry in args.untimed:
        if entry[0] not in [mode[0] for mode in modes] or entry[1] not in ("in", "out") \
                or entry[3] not in ("max", "min", "*"):
            raise SystemExit(f"check_model: bad --untimed entry {' '.join(entry)}")

    config = os.path.abspath(args.config)
    misses = []
    for corner in args.corners:
        libraries = flow_variable(config, f"{corner.upper()}_LIB_FILES")
        own = os.path.abspath(args.lib.format(corner=corner))
        libraries = " ".join(lib for lib in libraries.split() if os.path.abspath(lib) != own)
        for mode, *ports in modes:
            layout = run_side("layout", corner, mode, ports, args, libraries)
            model = run_side("model", corner, mode, ports, args, libraries)
            misses += compare(corner, mode, layout, model, args.untimed)

    for miss in misses:
        print(f"check_model FAIL {miss}")
    print(f"check_model {'FAIL' if misses else 'PASS'} {args.level}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
