#!/usr/bin/env python3
"""Compare a level's Liberty models with its layout's own port timing, corner by corner."""

import argparse
import os
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A model arc passes when it is within 10 ps of the layout's or within 3% of the arc.
LIMIT_PS = 10.0
LIMIT_SHARE = 0.03


def flow_variable(config, name):
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"FLOW_HOME={FLOW_HOME}",
               f"PROJECT_ROOT={ROOT}", f"DESIGN_CONFIG={config}", "WORK_HOME=/tmp/saale_print", f"print-{name}"]
    text = subprocess.run(command, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    for line in text.splitlines():
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].strip()
    raise SystemExit(f"check_model: the flow gave no {name}")


def run_side(side, corner, args, libraries, work, period=None):
    out = os.path.join(work, f"{side}_{corner}.txt")
    env = dict(os.environ)
    env.update({
        "MODEL_SIDE": side, "MODEL_CORNER": corner, "MODEL_LEVEL": args.level, "MODEL_OUT": out,
        "MODEL_ODB": args.odb, "MODEL_SPEF": args.spef.format(corner=corner) if args.spef else "",
        "MODEL_SDC": args.sdc, "MODEL_SDC_MODE": args.sdc_mode,
        "MODEL_CLOCKS": os.path.join(work, f"clocks_{corner}.txt"), "MODEL_LIB": args.lib.format(corner=corner),
        "MODEL_WRAPPER": os.path.join(work, "wrapper.v"), "MODEL_PERIOD": str(period or ""),
        f"{corner.upper()}_LIB_FILES": libraries,
        "PLATFORM_DIR": f"{FLOW_HOME}/platforms/asap7",
    })
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(work, f"{side}_{corner}.log")
    with open(log, "w") as stream:
        tool = ["openroad", "-no_splash", "-exit"] if side == "layout" else ["sta", "-no_splash", "-exit"]
        result = subprocess.run(tool + [os.path.join(ROOT, "scripts/model_arcs.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(out):
        raise SystemExit(f"check_model: the {side} session at {corner} failed, see {log}")
    return read_arcs(out)


def read_arcs(path):
    arcs = {}
    period = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "period":
                period = float(fields[1])
            elif len(fields) == 4 and fields[0] in ("in", "out"):
                arcs[(fields[0], fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            else:
                raise SystemExit(f"check_model: unparsed line in {path}: {line.strip()}")
    if period is None or not arcs:
        raise SystemExit(f"check_model: {path} holds no period or no arcs")
    return period, arcs


def compare(corner, layout, model):
    period, layout_arcs = layout
    _, model_arcs = model
    misses = []
    worst = (0.0, None)
    if set(layout_arcs) != set(model_arcs):
        missing = sorted(set(layout_arcs) ^ set(model_arcs))
        misses.append(f"{corner}: ports differ between layout and model: {missing[:5]}")
    for key in sorted(set(layout_arcs) & set(model_arcs)):
        theirs = model_arcs[key]
        ours = layout_arcs[key]
        if (ours is None) != (theirs is None):
            misses.append(f"{corner}: {' '.join(key)} timed on one side only (layout {ours}, model {theirs})")
            continue
        if ours is None:
            continue
        arc = period - ours if key[2] == "max" else abs(ours)
        error = abs(ours - theirs)
        if error > worst[0]:
            worst = (error, key)
        if error > LIMIT_PS and error > LIMIT_SHARE * abs(arc):
            misses.append(f"{corner}: {' '.join(key)} layout slack {ours:.1f} ps, model {theirs:.1f} ps, arc {arc:.1f} ps")
    timed = sum(1 for value in layout_arcs.values() if value is not None)
    if timed == 0:
        misses.append(f"{corner}: no port arc is timed")
    print(f"check_model {corner}: {timed} timed arcs, worst difference {worst[0]:.1f} ps"
          + (f" at {' '.join(worst[1])}" if worst[1] else ""))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics, {corner} for the corner's name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sdc-mode", default="views", help="the SDC's mode that the model was written in")
    parser.add_argument("--lib", required=True, help="the level's Liberty model, {corner} for the corner's name")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.odb, args.sdc] + [args.lib.format(corner=c) for c in args.corners] \
            + ([args.spef.format(corner=c) for c in args.corners] if args.spef else []):
        if not os.path.exists(path):
            raise SystemExit(f"check_model: {path} is missing")

    config = os.path.abspath(args.config)
    misses = []
    for corner in args.corners:
        libraries = flow_variable(config, f"{corner.upper()}_LIB_FILES")
        own = os.path.abspath(args.lib.format(corner=corner))
        libraries = " ".join(lib for lib in libraries.split() if os.path.abspath(lib) != own)
        layout = run_side("layout", corner, args, libraries, args.work)
        model = run_side("model", corner, args, libraries, args.work, period=layout[0])
        misses += compare(corner, layout, model)

    for miss in misses:
        print(f"check_model FAIL {miss}")
    print(f"check_model {'FAIL' if misses else 'PASS'} {args.level}: {len(misses)} arcs off")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
