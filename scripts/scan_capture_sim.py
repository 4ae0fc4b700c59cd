#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

from scan_shift_sim import (CANNOT_RUN, LEVELS, MISS, SHIFT_PERIOD_NS, CannotRun, kit_flops, read_chain_file,
                            simulate_event_driven, simulate_verilator, write_file_list, write_flop_models)
from verilog_ports import module_text, top_ports

# LEVELS
# Chain clocks and capture periods come from the test protocol, sections Scan and Capture.
# Partition chains are mapped to the instance that holds them by their first top chain.
CAPTURE_PERIOD_NS = {"pix_clk": 12.5, "hclk": 20.0}
CHAIN_CLOCKS = {
    "layer_engine": {},
    "brassica_car": {19: "hclk"},
}
DEFAULT_CLOCK = "pix_clk"
PARTITIONS = {
    "layer_engine": {},
    "brassica_car": {0: "u_engine0", 4: "u_engine1", 8: "u_engine2", 12: "u_engine3"},
}
PATTERNS_PER_CLOCK = 2
SEED = 20261225
BENCH = "scan_capture_tb"

FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?df[xrs]tp_\d+")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


# NETLIST
# Spare flops are added after stitching, held in reset with their clock tied low, and stay off
# every chain (specification, section Spare cells), so they have no capture to check.
SPARE_PREFIX = "spare_"


def flop_instances(netlists, module):
    text = module_text(netlists, module)
    if text is None:
        raise CannotRun(f"module {module} not found in {' '.join(netlists)}")
    return {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(text)
            if FLOP_CELL.fullmatch(cell) and not name.lstrip("\\").startswith(SPARE_PREFIX)}


def reference(path, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        leaf = name
    else:
        leaf = "\\" + name + " "
    return ".".join(["dut"] + path + [leaf])


# TESTBENCH
# Every pattern is loaded while the previous one is unloaded, with both clocks at the shift
# period. Q and D of every scan flop are sampled 1 ns before the capture edge, the one clock
# pulses once at its capture period, and the other stays low.
# The samples are taken in one always block on a strobe, into one-bit elements at fixed
# indices. Do not move them into a task that takes the pattern number: Verilator then turns
# every read into an update of a packed word at a run-time index, once for each call, and the
# C++ compiler needs hours for the 25,510 reads of the top.
def write_testbench(path, level, ports, chain_count, longest, patterns, flops, capture_periods):
    half = SHIFT_PERIOD_NS / 2
    clocks = LEVELS[level]["clocks"]
    count = len(patterns)
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]
    inputs = {name: width for name, (direction, width) in ports.items() if direction == "input"}
    outputs = {name: width for name, (direction, width) in ports.items() if direction != "input"}
    for name, width in sorted(inputs.items()):
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in sorted(outputs.items()):
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append(f"  logic [{longest - 1}:0] load_stream [{count}][{chain_count}];")
    lines.append(f"  logic [{longest - 1}:0] unloaded [{count}][{chain_count}];")
    lines.append(f"  logic q_now [{chain_count}][{longest}];")
    lines.append(f"  logic d_now [{chain_count}][{longest}];")
    lines.append("  logic sample_strobe;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  always @(posedge sample_strobe) begin")
    for chain, cells in sorted(flops.items()):
        for position, cell in enumerate(cells):
            lines.append(f"    q_now[{chain}][{position}] = {cell}.Q;")
            lines.append(f"    d_now[{chain}][{position}] = {cell}.D;")
    lines.append("  end")
    lines.append("")

    lines.append("  task automatic report(input int pattern);")
    lines.append(f"    logic [{longest - 1}:0] q_bits, d_bits;")
    lines.append(f"    for (int chain = 0; chain < {chain_count}; chain++) begin")
    lines.append(f"      for (int position = 0; position < {longest}; position++) begin")
    lines.append("        q_bits[position] = q_now[chain][position];")
    lines.append("        d_bits[position] = d_now[chain][position];")
    lines.append("      end")
    lines.append('      $display("CAPTURE_Q %0d %0d %b", pattern, chain, q_bits);')
    lines.append('      $display("CAPTURE_D %0d %0d %b", pattern, chain, d_bits);')
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task automatic shift(input int pattern);")
    lines.append(f"    for (int cycle = 0; cycle < {longest}; cycle++) begin")
    lines.append(f"      for (int chain = 0; chain < {chain_count}; chain++) begin")
    lines.append("        if (pattern > 0)")
    lines.append("          unloaded[pattern - 1][chain][cycle] = scan_out[chain];")
    lines.append(f"        scan_in[chain] = pattern < {count} ? load_stream[pattern][chain][cycle] : 1'b0;")
    lines.append("      end")
    lines.append(f"      #{half / 2:g};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{half:g};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      #{half / 2:g};")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    sample_strobe = 1'b0;")
    for index, (_, streams) in enumerate(patterns):
        for chain in range(chain_count):
            text = "".join(str(bit) for bit in reversed(streams[chain]))
            lines.append(f"    load_stream[{index}][{chain}] = {longest}'b{text};")
    for name in sorted(inputs):
        if name in LEVELS[level]["resets"] or name in ("test_mode", "scan_en"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    #{half:g};")
    for index, (clock, _) in enumerate(patterns):
        lines.append("")
        lines.append(f"    // pattern {index}, {clock} capture")
        lines.append(f"    shift({index});")
        lines.append("    scan_en = 1'b0;")
        lines.append("    #9;")
        lines.append("    sample_strobe = 1'b1;")
        lines.append("    #1;")
        lines.append("    sample_strobe = 1'b0;")
        lines.append(f"    report({index});")
        lines.append(f"    {clock} = 1'b1;")
        lines.append(f"    #{capture_periods[clock] / 2:g};")
        lines.append(f"    {clock} = 1'b0;")
        lines.append("    #10;")
        lines.append("    scan_en = 1'b1;")
        lines.append("    #10;")
    lines.append("")
    lines.append(f"    shift({count});")
    lines.append(f"    for (int pattern = 0; pattern < {count}; pattern++)")
    lines.append(f"      for (int chain = 0; chain < {chain_count}; chain++)")
    lines.append('        $display("CAPTURE_OUT %0d %0d %b", pattern, chain, unloaded[pattern][chain]);')
    lines.append('    $display("CAPTURE_DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_samples(log, count, chain_count, longest):
    text = Path(log).read_text()
    if "CAPTURE_DONE" not in text:
        raise CannotRun(f"simulation did not finish (see {log})")
    samples = {}
    for kind, pattern, chain, bits in re.findall(r"CAPTURE_(Q|D|OUT)\s+(\d+)\s+(\d+)\s+([01xzXZ]+)", text):
        samples[(kind, int(pattern), int(chain))] = bits.lower()[::-1]
    for kind in ("Q", "D", "OUT"):
        for pattern in range(count):
            for chain in range(chain_count):
                bits = samples.get((kind, pattern, chain))
                if bits is None or len(bits) != longest:
                    raise CannotRun(f"no complete {kind} sample of chain {chain}, pattern {pattern} in {log}")
    return samples


# JUDGEMENT
# After a load of M cycles the cell at position p holds the bit shifted in at cycle M - 1 - p,
# and the unload shows the cell at position L - 1 - k at its cycle k.
def judge(samples, patterns, lengths, chain_clocks, longest):
    results = {}
    for index, (clock, streams) in enumerate(patterns):
        for chain, length in lengths.items():
            pulsed = chain_clocks[chain] == clock
            loaded = [str(streams[chain][longest - 1 - position]) for position in range(length)]
            q_bits = samples[("Q", index, chain)]
            d_bits = samples[("D", index, chain)]
            out_bits = samples[("OUT", index, chain)]
            counts = results.setdefault((clock, chain), {"pulsed": pulsed, "compared": 0, "load": 0,
                                                          "changed": 0, "unknown": 0, "x_out": 0, "wrong": 0,
                                                          "first": None})
            for position in range(length):
                unloaded = out_bits[length - 1 - position]
                if q_bits[position] != loaded[position]:
                    counts["load"] += 1
                if pulsed:
                    expected = d_bits[position]
                    if expected not in "01":
                        counts["unknown"] += 1
                        continue
                else:
                    expected = loaded[position]
                counts["compared"] += 1
                if expected != loaded[position]:
                    counts["changed"] += 1
                if unloaded not in "01":
                    counts["x_out"] += 1
                elif unloaded != expected:
                    counts["wrong"] += 1
                    if counts["first"] is None:
                        counts["first"] = (index, position, expected, unloaded)
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation on both capture clocks of a netlist.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, action="append", help="top netlist first, then partitions")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--chain-offset", type=int, default=0, help="first scan port of the file's chains")
    parser.add_argument("--partition-chains", action="append", default=[], metavar="FIRST:FILE",
                        help="chain file of a partition whose chains start at top chain FIRST")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--sim", required=True, help="event-driven four-state simulator command")
    parser.add_argument("--verilator", help="Verilator program, for a second run")
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--pix-period-ns", type=float, default=CAPTURE_PERIOD_NS["pix_clk"],
                        help="pix_clk capture period")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each build and run")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # INPUTS
    for path in arguments.netlist + arguments.cell_models + [arguments.chains]:
        if not Path(path).is_file():
            raise CannotRun(f"missing input: {path}")
    chains = read_chain_file(arguments.chains, arguments.chain_offset)
    owners = {chain: [] for chain in chains}
    for entry in arguments.partition_chains:
        first, _, path = entry.partition(":")
        if not first.isdigit() or not path:
            raise CannotRun(f"--partition-chains wants FIRST:FILE, got {entry}")
        instance = PARTITIONS[arguments.level].get(int(first))
        if instance is None:
            raise CannotRun(f"no partition instance holds the chains from {first}")
        for chain, cells in read_chain_file(path, int(first)).items():
            if chain in chains:
                raise CannotRun(f"chain {chain} is listed twice")
            chains[chain] = cells
            owners[chain] = [instance]
    chain_count = level["chains"]
    if sorted(chains) != list(range(chain_count)):
        failures.append(f"chains listed: {sorted(chains)}, expected 0..{chain_count - 1}")
    chains = {chain: cells for chain, cells in sorted(chains.items()) if chain < chain_count}
    lengths = {chain: len(cells) for chain, cells in chains.items()}
    longest = max(lengths.values())
    chain_clocks = {chain: CHAIN_CLOCKS[arguments.level].get(chain, DEFAULT_CLOCK) for chain in chains}

    text = module_text(arguments.netlist, arguments.level)
    if text is None:
        raise CannotRun(f"module {arguments.level} not found in {' '.join(arguments.netlist)}")
    ports = top_ports(text)
    for name in level["clocks"] + level["resets"] + ["test_mode", "scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            raise CannotRun(f"port {name} missing from {arguments.level}")
    if ports["scan_in"][1] < chain_count or ports["scan_out"][1] < chain_count:
        raise CannotRun(f"scan ports are narrower than {chain_count} chains")

    # FLOPS AND REFERENCES
    # Every kit flop of the level and of each partition instance must sit in exactly one chain,
    # or its capture would go unchecked.
    netlist_flops = {(): flop_instances(arguments.netlist, arguments.level)}
    for instance in sorted(set(PARTITIONS[arguments.level].values())):
        netlist_flops[(instance,)] = flop_instances(arguments.netlist, "layer_engine")
    references = {}
    listed = set()
    for chain, cells in chains.items():
        path = tuple(owners[chain])
        references[chain] = []
        for cell in cells:
            if cell not in netlist_flops.get(path, {}):
                failures.append(f"chain {chain}: cell {'.'.join(path + (cell,))} is not a flop of the netlist")
            if (path, cell) in listed:
                failures.append(f"chain {chain}: cell {'.'.join(path + (cell,))} is listed twice")
            listed.add((path, cell))
            references[chain].append(reference(list(path), cell))
    for path, flops in netlist_flops.items():
        missing = sorted(set(flops) - {name for owner, name in listed if owner == path})
        if missing:
            failures.append(f"{len(missing)} flops of {'.'.join(('dut',) + path)} are in no chain, "
                            f"such as {'.'.join(path + (missing[0],))}")
    if any("is not a flop" in failure or "in no chain" in failure for failure in failures):
        for failure in failures:
            print(f"scan_capture_sim: FAIL {failure}")
        return MISS

    # PATTERNS
    # Random loads from a fixed seed, alternating the capture clock.
    generator = random.Random(SEED)
    patterns = []
    for _ in range(PATTERNS_PER_CLOCK):
        for clock in level["clocks"]:
            patterns.append((clock, {chain: [generator.randint(0, 1) for _ in range(longest)]
                                     for chain in range(chain_count)}))

    # SIMULATION
    testbench = work / f"{BENCH}.sv"
    file_list = work / "scan_capture.f"
    write_testbench(testbench, arguments.level, ports, chain_count, longest, patterns, references,
                    {**CAPTURE_PERIOD_NS, "pix_clk": arguments.pix_period_ns})
    write_file_list(file_list, testbench, arguments.netlist, arguments.cell_models)
    runs = [("event-driven", simulate_event_driven(arguments.sim, file_list, work / "sim.log", arguments.timeout,
                                                   top=BENCH))]
    if arguments.verilator:
        flop_models = work / "flop_models.v"
        write_flop_models(flop_models, kit_flops(arguments.netlist, arguments.cell_models))
        verilator_list = work / "scan_capture_verilator.f"
        write_file_list(verilator_list, testbench, arguments.netlist, arguments.cell_models, flop_models)
        runs.append(("Verilator", simulate_verilator(arguments.verilator, verilator_list, flop_models, work,
                                                     work / "verilator.log", arguments.timeout, top=BENCH)))

    # REPORT
    print(f"scan_capture_sim: {arguments.level}, {len(lengths)} chains, {len(patterns)} patterns "
          f"({PATTERNS_PER_CLOCK} per capture clock), seed {SEED}, pix_clk capture period {arguments.pix_period_ns:g} ns")
    print(f"{'simulator':<13} {'capture':<8} {'chain':>5} {'clock':<7} {'flops':>5} {'compared':>8} "
          f"{'changed':>7} {'load':>4} {'unknown D':>9} {'X out':>5} {'wrong':>5}  result")
    for simulator, log in runs:
        samples = read_samples(log, len(patterns), chain_count, longest)
        results = judge(samples, patterns, lengths, chain_clocks, longest)
        for (clock, chain), counts in sorted(results.items(), key=lambda item: (item[0][0] != DEFAULT_CLOCK,
                                                                                 item[0][0], item[0][1])):
            passed = not (counts["load"] or counts["unknown"] or counts["x_out"] or counts["wrong"])
            state = "pulsed" if counts["pulsed"] else "held"
            print(f"{simulator:<13} {clock:<8} {chain:>5} {state:<7} {lengths[chain]:>5} {counts['compared']:>8} "
                  f"{counts['changed']:>7} {counts['load']:>4} {counts['unknown']:>9} {counts['x_out']:>5} "
                  f"{counts['wrong']:>5}  {'pass' if passed else 'FAIL'}")
            if not passed:
                message = (f"{simulator}: {clock} capture, chain {chain} ({state}): {counts['wrong']} wrong, "
                           f"{counts['x_out']} X on scan_out, {counts['unknown']} D unknown, "
                           f"{counts['load']} not loaded")
                if counts["first"]:
                    pattern, position, expected, unloaded = counts["first"]
                    cell = ".".join(owners[chain] + [chains[chain][position]])
                    message += f"; first: pattern {pattern}, {cell} expected {expected}, unloaded {unloaded}"
                failures.append(message)

    if failures:
        for failure in failures:
            print(f"scan_capture_sim: FAIL {failure}")
        return MISS
    if len(level["clocks"]) > 1:
        print(f"scan_capture_sim: PASS {arguments.level}, every chain captures on its own clock "
              f"and keeps its state while the other clock pulses")
    else:
        print(f"scan_capture_sim: PASS {arguments.level}, every chain captures on {level['clocks'][0]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_capture_sim: ERROR {error}")
        sys.exit(CANNOT_RUN)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"scan_capture_sim: ERROR {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
