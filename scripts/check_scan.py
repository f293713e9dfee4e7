#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the gate-level netlist in Icarus."""
import argparse
import os
import random
import sys

import gatesim
from gatesim import CheckError

CHAINS = {"tile": 2, "top": 18}
TILE_CHAINS = 2
MARGIN = 64                  # pattern bits beyond each chain's length
CLOCKS = ("clk", "axi_clk")
ACTIVE = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "axi_rst_n": 1}


def base(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def follow(graph, net):
    """Nets reached from net through buffers, inverters and lockup latches, with their inversion."""
    reached = [(graph.find(net), 0, 0)]
    seen = {reached[0][0]}
    for current, parity, latches in reached:
        for master, name, pin in graph.loads.get(current, []):
            kind = base(master)
            if kind.startswith(("BUF", "HB", "INV")) and pin == "A":
                output, flip, latch = "Y", kind.startswith("INV"), 0
            elif kind.startswith("DLL") and pin == "D":
                output, flip, latch = "Q", 0, 1
            else:
                continue
            bits = graph.pin_cache[name].get(output)
            if not bits:
                continue
            following = graph.find(bits[0])
            if following not in seen:
                seen.add(following)
                reached.append((following, parity ^ flip, latches + latch))
    return reached


def trace(graph, chain, tiles):
    """Length, inversion parity and lockup latches of one chain, from its pins."""
    start = f"scan_in[{chain}]"
    end = graph.find(f"scan_out[{chain}]")
    pins = graph.pin_cache
    net = start
    length = parity = latches = 0
    while True:
        stops = []
        for current, flip, latch in follow(graph, net):
            if current == end:
                stops.append(("end", None, None, flip, latch))
            for master, name, pin in graph.loads.get(current, []):
                if pin == "SI" and base(master).startswith("SDFH"):
                    stops.append(("flop", name, pin, flip, latch))
                elif master in tiles and pin.startswith("scan_in["):
                    stops.append(("tile", name, pin, flip, latch))
        if not stops:
            raise CheckError(f"chain {chain} is open after {length} flops, at net {net}")
        if len(stops) > 1:
            found = ", ".join(f"{kind} {name or ''}".strip() for kind, name, *_ in stops[:4])
            raise CheckError(f"chain {chain} forks after {length} flops, at net {net}: {found}")
        kind, name, pin, flip, latch = stops[0]
        parity ^= flip
        latches += latch
        if kind == "end":
            return length, parity, latches
        if kind == "flop":
            length += 1
            parity ^= 1
            output = pins[name].get("QN")
        else:
            tile_length, tile_parity, tile_latches = tiles[graph.masters[name]][int(pin[8:-1])]
            length += tile_length
            parity ^= tile_parity
            latches += tile_latches
            output = pins[name].get("scan_out" + pin[7:])
        if not output:
            raise CheckError(f"chain {chain} ends at {name}, whose output is open")
        net = output[0]
        if length > 1000000:
            raise CheckError(f"chain {chain} does not reach scan_out[{chain}]")


def enable_tree(graph, port):
    """Nets that follow the scan enable through buffers and inverters, with their inversion."""
    return {net: parity for net, parity, latches in follow(graph, port) if not latches}


def isolation(graph, tiles, level):
    """Misses of the function-mode isolation of the scan inputs and lockup latches.

    With scan_en held at 0 a scan flop takes D, so a scan input may reach
    only SI pins of flops whose SE follows scan_en uninverted, tile scan
    inputs, and buffers, inverters and lockup latches on the way. Setup from
    the scan inputs is false in function mode on that ground.
    """
    misses = []
    enable = enable_tree(graph, "scan_en")
    for name, pins in graph.pin_cache.items():
        master = graph.masters[name]
        if base(master).startswith("SDFH"):
            net = graph.find(pins.get("SE", [None])[0]) if pins.get("SE") else None
            if enable.get(net) != 0:
                misses.append(f"{name}.SE does not follow scan_en")
        elif master in tiles:
            net = graph.find(pins["scan_en"][0]) if pins.get("scan_en") else None
            if enable.get(net) != 0:
                misses.append(f"{name}.scan_en does not follow scan_en")
    sources = [f"scan_in[{chain}]" for chain in range(CHAINS[level])]
    sources += [pins["Q"][0] for name, pins in graph.pin_cache.items()
                if base(graph.masters[name]).startswith("DLL") and name.startswith("scan_lockup") and pins.get("Q")]
    for source in sources:
        for net, _, _ in follow(graph, source):
            for master, name, pin in graph.loads.get(net, []):
                kind = base(master)
                if (kind.startswith(("BUF", "HB", "INV")) and pin == "A") or (kind.startswith("DLL") and pin == "D"):
                    continue
                if kind.startswith("SDFH") and pin == "SI":
                    continue
                if master in tiles and pin.startswith("scan_in["):
                    continue
                misses.append(f"{source} reaches {name}.{pin} ({master}), which scan_en does not hold")
    if len(misses) > 20:
        misses = misses[:20] + [f"{len(misses) - 20} more isolation misses"]
    return misses


def graph_of(module, modules, outputs):
    graph = gatesim.Graph(module, modules, outputs)
    graph.pin_cache = {}
    graph.masters = {}
    for master, name, pins in module.instances:
        # Bus pins of a tile are split into bits here, most significant first.
        expanded = {}
        for pin, bits in pins.items():
            if master in modules and len(bits) > 1:
                for pin_bit, net in zip(modules[master].bits(pin), bits):
                    expanded[pin_bit] = [net]
            elif master in modules and modules[master].ports.get(pin, (None, None, None))[1] is not None:
                expanded[modules[master].bits(pin)[0]] = bits
            else:
                expanded[pin] = bits
        graph.pin_cache[name] = expanded
        graph.masters[name] = master
    return graph


def testbench(module, chains, lengths, parities, path):
    # Each chain takes a pattern of its own length and then zeros, so that the
    # tiles' short chains settle and stop toggling while the block's shift on.
    bits = [length + MARGIN for length in lengths]
    pattern_bits = max(bits)
    cycles = max(length + count for length, count in zip(lengths, bits))
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 0;",
             "  always #5 clock = ~clock;  // 100 MHz shift",
             f"  reg [{chains - 1}:0] scan_in_bits;", f"  wire [{chains - 1}:0] scan_out_bits;",
             f"  reg [{chains - 1}:0] pattern [0:{pattern_bits - 1}];",
             f"  integer length [0:{chains - 1}];", f"  integer bits [0:{chains - 1}];",
             f"  reg parity [0:{chains - 1}];",
             f"  integer compared [0:{chains - 1}];", f"  integer mismatches [0:{chains - 1}];",
             f"  integer first [0:{chains - 1}];", "  integer cycle, chain, index;", "  reg expected;", ""]
    connections = {"scan_in": "scan_in_bits", "scan_out": "scan_out_bits"}
    connections.update({port: "clock" for port in CLOCKS})
    connections.update({port: f"1'b{value}" for port, value in ACTIVE.items()})
    lines += gatesim.instance(module, {port: value for port, value in connections.items() if port in module.ports})
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{os.path.splitext(path)[0]}.pattern\", pattern);")
    for chain in range(chains):
        lines.append(f"    length[{chain}] = {lengths[chain]}; bits[{chain}] = {bits[chain]};"
                     f" parity[{chain}] = {parities[chain]};"
                     f" compared[{chain}] = 0; mismatches[{chain}] = 0; first[{chain}] = -1;")
    lines += [
        "    scan_in_bits = pattern[0];",
        "    $display(\"SHIFT start\");",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        index = cycle - length[chain];",
        "        if (index >= 0 && index < bits[chain]) begin",
        "          expected = pattern[index][chain] ^ parity[chain];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out_bits[chain] !== expected) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "            if (first[chain] < 0) first[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1)",
        "        scan_in_bits[chain] = cycle < bits[chain] ? pattern[cycle][chain] : 1'b0;",
        "      if (cycle % 1000 == 0) begin $display(\"SHIFT cycle %0d\", cycle); $fflush; end",
        "    end",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1)",
        "      $display(\"CHAIN %0d length %0d bits %0d parity %0d compared %0d mismatches %0d first %0d\",",
        "               chain, length[chain], bits[chain], parity[chain], compared[chain], mismatches[chain],",
        "               first[chain]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/check_scan.py.\n" + "\n".join(lines) + "\n")
    return cycles


def run(arguments):
    models = gatesim.prepare_models()
    outputs, _ = gatesim.model_ports()
    outputs.update(gatesim.macro_outputs())

    modules, top, sources = gatesim.load_design(arguments.level, arguments.tile, arguments.block)
    tile_graph = graph_of(modules["saale_tile"], modules, outputs)
    found = [trace(tile_graph, chain, {}) for chain in range(TILE_CHAINS)]
    for chain, (length, parity, latches) in enumerate(found):
        print(f"  tile chain {chain}: {length} flops, {latches} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}")
    misses = isolation(tile_graph, {}, "tile")
    print(f"  tile scan inputs isolated with scan_en at 0: {'no' if misses else 'yes'}")

    if arguments.level == "top":
        graph = graph_of(top, modules, outputs)
        tiles = {"saale_tile": found}
        found = [trace(graph, chain, tiles) for chain in range(CHAINS["top"])]
        for chain, (length, parity, latches) in enumerate(found):
            print(f"  block chain {chain}: {length} flops, {latches} lockup latches, "
                  f"{'inverting' if parity else 'not inverting'}")
        block_misses = isolation(graph, tiles, "top")
        print(f"  block scan inputs and lockup latches isolated with scan_en at 0: {'no' if block_misses else 'yes'}")
        misses += block_misses
    if arguments.structure:
        return misses

    chains = CHAINS[arguments.level]
    if top.bits("scan_in") != [f"scan_in[{index}]" for index in range(chains - 1, -1, -1)]:
        raise CheckError(f"{top.name} has no scan_in[{chains - 1}:0]")
    lengths = [length for length, _, _ in found]
    parities = [parity for _, parity, _ in found]
    pattern_bits = max(lengths) + MARGIN

    name = f"scan_{arguments.level}"
    bench = os.path.join(gatesim.WORK, f"{name}_tb.v")
    generator = random.Random(7)
    with open(os.path.splitext(bench)[0] + ".pattern", "w") as handle:
        for _ in range(pattern_bits):
            handle.write("".join(str(generator.randint(0, 1)) for _ in range(chains)) + "\n")
    cycles = testbench(top, chains, lengths, parities, bench)
    print(f"  shifting {MARGIN} bits more than its length through each of {chains} chains, {cycles} cycles")
    log = gatesim.simulate(name, [bench] + models + sources, "scan_tb", arguments.timeout)

    results = {}
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["CHAIN"]:
            results[int(words[1])] = dict(zip(words[2::2], map(int, words[3::2])))
    for chain in range(chains):
        result = results.get(chain)
        if result is None:
            misses.append(f"chain {chain}: no result in the simulation log")
            continue
        print(f"  chain {chain}: {result['length']} flops, {result['compared']} bits compared, "
              f"{result['mismatches']} mismatches")
        if result["compared"] != lengths[chain] + MARGIN or result["length"] != lengths[chain]:
            misses.append(f"chain {chain}: {result['compared']} bits compared, not {lengths[chain] + MARGIN}")
        if result["mismatches"]:
            misses.append(f"chain {chain}: {result['mismatches']} of {result['compared']} bits wrong, "
                          f"the first at cycle {result['first']}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--tile", default=gatesim.DESIGNS["tile"][1], help="tile database or netlist")
    parser.add_argument("--block", default=gatesim.DESIGNS["top"][1], help="block database or netlist")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for the simulation")
    parser.add_argument("--structure", action="store_true",
                        help="trace the chains and the scan inputs' isolation, without the shift simulation")
    arguments = parser.parse_args()
    try:
        misses = run(arguments)
    except CheckError as error:
        misses = [str(error)]
    for miss in misses:
        print(f"FAIL scan {arguments.level}: {miss}")
    if misses:
        return 1
    print(f"PASS scan {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
