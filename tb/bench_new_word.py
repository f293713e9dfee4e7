#!/usr/bin/env python3
"""Run the sign-off command on a level with the register file model returning the new word."""
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFINE = "FAKEREGFILE_64X64_NEW_WORD"
WORK = os.path.join("build", "bench_new_word")
DESIGN_LINE = re.compile(r'^design = "([^"]+)"$', re.M)


def main():
    if len(sys.argv) < 2 or not sys.argv[1].endswith(".toml"):
        sys.exit("usage: tb/bench_new_word.py signoff/LEVEL.toml [signoff run options]")
    os.chdir(ROOT)
    config_path = sys.argv[1]
    with open(config_path) as handle:
        config = handle.read()
    found = DESIGN_LINE.findall(config)
    if len(found) != 1:
        sys.exit(f"{config_path}: expected one design line, found {len(found)}")
    with open(found[0]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    defines = bench.get("defines") or []
    if DEFINE in defines:
        sys.exit(f"{found[0]} already defines {DEFINE}")
    bench["defines"] = defines + [DEFINE]

    # Variant files under build/, named as the originals so that the
    # configuration keeps its name
    os.makedirs(WORK, exist_ok=True)
    design_copy = os.path.join(WORK, os.path.basename(found[0]))
    config_copy = os.path.join(WORK, os.path.basename(config_path))
    with open(design_copy, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    with open(config_copy, "w") as handle:
        handle.write(DESIGN_LINE.sub(f'design = "{design_copy}"', config))

    command = ["signoff", "run", config_copy] + sys.argv[2:]
    print("bench_new_word:", " ".join(command), flush=True)
    return subprocess.call(command)


if __name__ == "__main__":
    sys.exit(main())
