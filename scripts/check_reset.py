#!/usr/bin/env python3
"""Four-state reset of the gate-level netlist in Icarus: control outputs must be known after reset."""
import argparse
import os
import sys

import gatesim
from gatesim import CheckError

# Control outputs are those that the Saale-TCL interface, section Resets, and
# the tile ports of the specification define from reset on, with the inputs
# idle: the valids, readies and credit pulses that a neighbour acts on, the
# AXI outputs, which the AXI reset drops to 0, and trk_out, which follows
# trk_in by a cycle in reset too. res_data and scan_out carry flop contents
# that no reset clears, and they are read only beside a valid or in test.
CONTROL = {
    "tile": {"res_valid": "clk", "tpl_credit": "clk", "dup_row": "clk"},
    "top": {"res_valid": "clk", "trk_out": "clk",
            "s_axi_awready": "axi_clk", "s_axi_wready": "axi_clk", "s_axi_arready": "axi_clk",
            "s_axi_bvalid": "axi_clk", "s_axi_bresp": "axi_clk",
            "s_axi_rvalid": "axi_clk", "s_axi_rresp": "axi_clk", "s_axi_rdata": "axi_clk"},
}
CORE_RESET_CYCLES = 16       # clk cycles at 1 ns
AXI_RESET_CYCLES = 8         # axi_clk cycles at 2 ns
IDLE_CYCLES = 400


def testbench(module, level, path):
    control = CONTROL[level]
    missing = [port for port in control if port not in module.ports or module.ports[port][0] != "output"]
    if missing:
        raise CheckError(f"{module.name} has no output {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "module reset_tb;",
             "  reg clk = 0;", "  reg axi_clk = 0;", "  reg rst_n = 0;", "  reg axi_rst_n = 0;",
             "  always #0.5 clk = ~clk;",
             "  initial begin #0.3; forever #1 axi_clk = ~axi_clk; end  // asynchronous to clk",
             "  integer cycle;"]
    for port in control:
        _, msb, lsb = module.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  wire {width}{port};")
        lines.append(f"  integer samples_{port} = 0, unknown_{port} = 0, early_{port} = 0;")
        lines.append(f"  real first_{port} = -1;")
    connections = {port: port for port in control}
    connections.update({port: port for port in ("clk", "axi_clk", "rst_n", "axi_rst_n") if port in module.ports})
    lines += gatesim.instance(module, connections)

    # Both resets start together and each is held for its minimum length.
    core_end = CORE_RESET_CYCLES * 1.0 + 0.2
    axi_end = AXI_RESET_CYCLES * 2.0 + 0.2
    release = max(core_end, axi_end)
    lines += ["", "  initial begin",
              f"    #{core_end} rst_n = 1;", "  end",
              "  initial begin",
              f"    #{axi_end} axi_rst_n = 1;", "  end", ""]
    for domain, period in (("clk", 1.0), ("axi_clk", 2.0)):
        ports = [port for port, clock in control.items() if clock == domain]
        if not ports:
            continue
        # Unknowns before the first edge and in reset are counted apart, to
        # show that the netlist starts from X.
        lines.append(f"  initial #0.25 begin")
        for port in ports:
            lines.append(f"    if (^{port} === 1'bx) early_{port} = early_{port} + 1;")
        lines.append("  end")
        lines.append(f"  always @(negedge {domain}) if ($realtime <= {release}) begin")
        for port in ports:
            lines.append(f"    if (^{port} === 1'bx) early_{port} = early_{port} + 1;")
        lines.append("  end else begin")
        for port in ports:
            lines.append(f"    samples_{port} = samples_{port} + 1;")
            lines.append(f"    if (^{port} === 1'bx) begin")
            lines.append(f"      unknown_{port} = unknown_{port} + 1;")
            lines.append(f"      if (first_{port} < 0) first_{port} = $realtime;")
            lines.append("    end")
        lines.append("  end")
    lines += ["", "  initial begin",
              f"    #{release + IDLE_CYCLES * 1.0};"]
    for port, domain in control.items():
        lines.append(f"    $display(\"PORT {port} {domain} samples %0d unknown %0d first %0.1f early %0d\", "
                     f"samples_{port}, unknown_{port}, first_{port}, early_{port});")
    lines += ["    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/check_reset.py.\n" + "\n".join(lines) + "\n")
    return release


def run(arguments):
    models = gatesim.prepare_models()
    _, top, sources = gatesim.load_design(arguments.level, arguments.tile, arguments.block)
    name = f"reset_{arguments.level}"
    bench = os.path.join(gatesim.WORK, f"{name}_tb.v")
    release = testbench(top, arguments.level, bench)
    print(f"  resets released at {release} ns, then {IDLE_CYCLES} clk cycles idle")
    log = gatesim.simulate(name, [bench] + models + sources, "reset_tb", arguments.timeout)

    results = {}
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            results[words[1]] = (int(words[4]), int(words[6]), float(words[8]), int(words[10]))
    misses = []
    for port, domain in CONTROL[arguments.level].items():
        if port not in results:
            misses.append(f"{port}: no result in the simulation log")
            continue
        samples, unknown, first, early = results[port]
        print(f"  {port} ({domain}): {samples} samples, {unknown} unknown; unknown in {early} samples from the start to the release")
        if samples < IDLE_CYCLES // 2 - 1:
            misses.append(f"{port}: only {samples} samples")
        if unknown:
            misses.append(f"{port} is X or Z in {unknown} of {samples} samples, the first at {first} ns")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CONTROL), required=True)
    parser.add_argument("--tile", default=gatesim.DESIGNS["tile"][1], help="tile database or netlist")
    parser.add_argument("--block", default=gatesim.DESIGNS["top"][1], help="block database or netlist")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    try:
        misses = run(arguments)
    except CheckError as error:
        misses = [str(error)]
    for miss in misses:
        print(f"FAIL reset {arguments.level}: {miss}")
    if misses:
        return 1
    print(f"PASS reset {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
