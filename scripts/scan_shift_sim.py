#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

from verilog_ports import module_text, top_ports

# LEVELS
# Chain counts and the longest chain come from the specification, section Scan.
LEVELS = {
    "layer_engine": {
        "chains": 4,
        "clocks": ["pix_clk"],
        "resets": ["pix_rst_n"],
    },
    "brassica_car": {
        "chains": 20,
        "clocks": ["pix_clk", "hclk"],
        "resets": ["pix_rst_n", "hresetn"],
    },
}
MAX_CHAIN_LENGTH = 800
SHIFT_PERIOD_NS = 40.0
ALTERNATING_BITS = 32
LFSR_BITS = 96

MISS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# CHAIN FILES
# A file's chains may be numbered from 0 or already from their first scan port, so chains
# numbered below first_chain are moved up by it.
def read_chain_file(path, first_chain=0):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read chain file {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: expected 'chain position cell', got: {text}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    if chains and max(chains) >= first_chain > min(chains):
        raise CannotRun(f"{path}: chains {min(chains)} to {max(chains)} straddle first chain {first_chain}")
    if chains and min(chains) < first_chain:
        chains = {chain + first_chain: cells for chain, cells in chains.items()}
    ordered = {}
    for chain, cells in chains.items():
        cells.sort()
        positions = [position for position, _ in cells]
        if positions != list(range(len(cells))):
            raise CannotRun(f"{path}: chain {chain} positions are not 0..{len(cells) - 1}")
        ordered[chain] = [name for _, name in cells]
    if not ordered:
        raise CannotRun(f"{path}: no chain listed")
    return ordered


# NETLIST
def instance_names(netlists):
    names = set()
    instance = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    for netlist in netlists:
        for name in instance.findall(Path(netlist).read_text()):
            names.add(name.lstrip("\\"))
    return names


# PATTERNS
# Every chain gets its own stream: 0011 repeated, so each cell sees both values and both
# transitions, then a 16-bit LFSR sequence, so a shift by any number of cells is seen.
def stream(chain, length):
    bits = [(index >> 1) & 1 for index in range(ALTERNATING_BITS)]
    state = (0xACE1 ^ (chain * 0x1F3D)) & 0xFFFF or 1
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


# TESTBENCH
def write_testbench(path, top, level, ports, chain_count, cycles, streams):
    half = SHIFT_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    inputs = {name: width for name, (direction, width) in ports.items() if direction == "input"}
    outputs = {name: width for name, (direction, width) in ports.items() if direction != "input"}
    for name, width in sorted(inputs.items()):
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in sorted(outputs.items()):
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append(f"  logic [{cycles}:0] shift_stream [{chain_count}];")
    lines.append(f"  logic [{cycles - 1}:0] observed [{chain_count}];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for clock in level["clocks"]:
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chain_count):
        text = "".join(str(bit) for bit in reversed(streams[chain]))
        lines.append(f"    shift_stream[{chain}] = {cycles + 1}'b{text};")
    for name in sorted(inputs):
        if name in level["clocks"]:
            value = "'0"
        elif name in level["resets"] or name in ("test_mode", "scan_en"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (int chain = 0; chain < {chain_count}; chain++) scan_in[chain] = shift_stream[chain][0];")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      @(posedge {level['clocks'][0]});")
    lines.append(f"      @(negedge {level['clocks'][0]});")
    lines.append(f"      for (int chain = 0; chain < {chain_count}; chain++) begin")
    lines.append("        observed[chain][cycle] = scan_out[chain];")
    lines.append("        scan_in[chain] = shift_stream[chain][cycle + 1];")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {chain_count}; chain++)")
    lines.append('      $display("SCAN_OBSERVED %0d %b", chain, observed[chain]);')
    lines.append('    $display("SCAN_DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# FLIP-FLOP MODELS
# The kit models each flip-flop with a sequential UDP. Verilator evaluates such a UDP early, in
# the region where it computes clock and reset triggers, whenever the flop's output reaches a
# clock gate's enable or an asynchronous reset that leads to one (the clock mux enable registers
# and the reset synchronizer outputs behind the bypass mux). Their scan successors then capture
# the new value, and each such flop drops one cell from the chain. Verilator therefore gets
# these models, written with non-blocking assignments, and the event-driven run keeps the kit's.
FLOP_FAMILY = re.compile(r"sky130_fd_sc_hd__(s?)df([xrs])tp_\d+")
FLOP_PORTS = {"x": "", "r": ", RESET_B", "s": ", SET_B"}


def kit_flops(netlists, cell_models):
    bodies = {}
    module = re.compile(r"^\s*module\s+(sky130_fd_sc_hd__\w+)\s*\((.*?)^\s*endmodule", re.S | re.M)
    for model in cell_models:
        for name, body in module.findall(Path(model).read_text(errors="replace")):
            bodies[name] = bodies.get(name, "") + body

    def is_flop(name, depth=0):
        body = bodies.get(name, "")
        if "udp_dff" in body:
            return True
        bases = set(re.findall(r"\b(sky130_fd_sc_hd__[a-z0-9]+)\s+base\b", body))
        return depth < 2 and any(is_flop(base, depth + 1) for base in bases if base != name)

    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M))
    flops = sorted(name for name in used if is_flop(name))
    unknown = [name for name in flops if not FLOP_FAMILY.fullmatch(name)]
    if unknown:
        raise CannotRun(f"no Verilator model for the flip-flops {' '.join(unknown)}")
    return flops


def write_flop_models(path, flops):
    lines = ["`timescale 1ns/1ps"]
    for name in flops:
        scan, kind = FLOP_FAMILY.fullmatch(name).groups()
        data = "SCE ? SCD : D" if scan else "D"
        lines.append("")
        lines.append(f"module {name} (Q, CLK, D{', SCD, SCE' if scan else ''}{FLOP_PORTS[kind]});")
        lines.append("  output reg Q;")
        lines.append(f"  input CLK, D{', SCD, SCE' if scan else ''}{FLOP_PORTS[kind]};")
        if kind == "x":
            lines.append("  always @(posedge CLK)")
            lines.append(f"    Q <= {data};")
        else:
            pin, value = ("RESET_B", "1'b0") if kind == "r" else ("SET_B", "1'b1")
            lines.append(f"  always @(posedge CLK or negedge {pin})")
            lines.append(f"    if (!{pin})")
            lines.append(f"      Q <= {value};")
            lines.append("    else")
            lines.append(f"      Q <= {data};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_file_list(path, testbench, netlists, cell_models, flop_models=None):
    entries = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    if flop_models:
        entries.append(str(flop_models.resolve()))
    entries += [f"-v {model}" for model in cell_models]
    entries += [str(Path(netlist).resolve()) for netlist in netlists]
    entries.append(str(testbench.resolve()))
    path.write_text("\n".join(entries) + "\n")


# SIMULATORS
# Each command runs in its own process group, so a time-out also stops the compilers that a
# Verilator build starts.
def run(command, log, timeout, cwd=None):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CannotRun(f"program not found: {command[0]}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"timed out after {timeout} s: {' '.join(command)} (see {log})")


def simulate_event_driven(command_line, file_list, log, timeout, top="scan_shift_tb"):
    command = shlex.split(command_line) + ["-f", str(file_list), "--top", top]
    status = run(command, log, timeout)
    if status != 0:
        raise CannotRun(f"simulator exited with {status} (see {log})")
    return log


# Verilator is two-state, so its registers start from a random state in place of X. It keeps
# the first of two modules with one name and warns (MODDUP) of the second, which must always be
# the kit's.
def simulate_verilator(program, file_list, flop_models, work, log, timeout, top="scan_shift_tb"):
    build = work / "verilator"
    command = shlex.split(program) + [
        "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", top, "-Mdir", str(build), "-f", str(file_list),
    ]
    build_log = work / "verilator_build.log"
    status = run(command, build_log, timeout)
    if status != 0:
        raise CannotRun(f"Verilator build exited with {status} (see {build_log})")
    own = str(flop_models.resolve())
    for duplicate in re.findall(r"%Warning-MODDUP: ([^:]+):", build_log.read_text()):
        if duplicate == own:
            raise CannotRun(f"Verilator took the kit's model in place of one in {own} (see {build_log})")
    status = run([str(build / f"V{top}"), "+verilator+rand+reset+2", "+verilator+seed+1"], log, timeout)
    if status != 0:
        raise CannotRun(f"Verilator run exited with {status} (see {log})")
    return log


def read_observations(log, chain_count, cycles):
    text = Path(log).read_text()
    if "SCAN_DONE" not in text:
        raise CannotRun(f"simulation did not finish (see {log})")
    observed = {}
    for chain, bits in re.findall(r"SCAN_OBSERVED\s+(\d+)\s+([01xzXZ]+)", text):
        observed[int(chain)] = bits.lower()[::-1]
    for chain in range(chain_count):
        if chain not in observed or len(observed[chain]) != cycles:
            raise CannotRun(f"no complete observation of chain {chain} in {log}")
    return observed


# JUDGEMENT
# observed[k] is scan_out after clock edge k + 1, so a chain of L cells shows stream bit
# k + 1 - L there. The measured length is the first offset at which the pattern appears.
def measured_length(bits, expected, window):
    text = "".join(str(bit) for bit in expected[:window])
    position = bits.find(text)
    return position + 1 if position >= 0 else None


def judge(observed, streams, lengths, cycles):
    results = {}
    for chain, length in lengths.items():
        bits = observed[chain]
        expected = streams[chain]
        window = ALTERNATING_BITS + LFSR_BITS
        measured = measured_length(bits, expected, window)
        errors = 0
        for cycle in range(length - 1, cycles):
            if bits[cycle] != str(expected[cycle + 1 - length]):
                errors += 1
        results[chain] = (measured, errors, cycles - length + 1)
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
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
    parser.add_argument("--timeout", type=int, default=1200)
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
    for entry in arguments.partition_chains:
        first, _, path = entry.partition(":")
        if not first.isdigit() or not path:
            raise CannotRun(f"--partition-chains wants FIRST:FILE, got {entry}")
        for chain, cells in read_chain_file(path, int(first)).items():
            if chain in chains:
                raise CannotRun(f"chain {chain} is listed twice")
            chains[chain] = cells
    lengths = {chain: len(cells) for chain, cells in sorted(chains.items())}

    chain_count = level["chains"]
    if sorted(lengths) != list(range(chain_count)):
        failures.append(f"chains listed: {sorted(lengths)}, expected 0..{chain_count - 1}")
    for chain, length in lengths.items():
        if length > MAX_CHAIN_LENGTH:
            failures.append(f"chain {chain} has {length} cells, more than {MAX_CHAIN_LENGTH}")

    known = instance_names(arguments.netlist)
    unknown = {chain: [cell for cell in cells if cell not in known and cell.split("/")[-1] not in known]
               for chain, cells in chains.items()}

    text = module_text(arguments.netlist, arguments.level)
    if text is None:
        raise CannotRun(f"module {arguments.level} not found in {' '.join(arguments.netlist)}")
    ports = top_ports(text)
    for name in level["clocks"] + level["resets"] + ["test_mode", "scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            raise CannotRun(f"port {name} missing from {arguments.level}")
    if ports["scan_in"][1] < chain_count or ports["scan_out"][1] < chain_count:
        failures.append(f"scan ports are narrower than {chain_count} chains")
        chain_count = min(ports["scan_in"][1], ports["scan_out"][1])
    lengths = {chain: length for chain, length in lengths.items() if chain < chain_count}
    if not lengths:
        raise CannotRun("no chain of the chain files reaches a scan port")

    # SIMULATION
    longest = max(lengths.values())
    cycles = longest + ALTERNATING_BITS + LFSR_BITS + 4
    streams = {chain: stream(chain, cycles + 1) for chain in range(chain_count)}
    testbench = work / "scan_shift_tb.sv"
    file_list = work / "scan_shift.f"
    write_testbench(testbench, arguments.level, level, ports, chain_count, cycles, streams)
    write_file_list(file_list, testbench, arguments.netlist, arguments.cell_models)

    runs = [("event-driven", simulate_event_driven(arguments.sim, file_list, work / "sim.log", arguments.timeout))]
    if arguments.verilator:
        flop_models = work / "flop_models.v"
        write_flop_models(flop_models, kit_flops(arguments.netlist, arguments.cell_models))
        verilator_list = work / "scan_shift_verilator.f"
        write_file_list(verilator_list, testbench, arguments.netlist, arguments.cell_models, flop_models)
        runs.append(("Verilator", simulate_verilator(arguments.verilator, verilator_list, flop_models, work,
                                                     work / "verilator.log", arguments.timeout)))

    # REPORT
    print(f"scan_shift_sim: {arguments.level}, {len(lengths)} chains, shift period {SHIFT_PERIOD_NS:g} ns, "
          f"{cycles} cycles")
    print(f"{'simulator':<13} {'chain':>5} {'length':>6} {'measured':>8} {'compared':>8} {'errors':>6} "
          f"{'unknown cells':>13}  result")
    for simulator, log in runs:
        observed = read_observations(log, chain_count, cycles)
        results = judge(observed, streams, lengths, cycles)
        for chain, length in lengths.items():
            measured, errors, compared = results[chain]
            missing = len(unknown.get(chain, []))
            passed = measured == length and errors == 0 and missing == 0 and length <= MAX_CHAIN_LENGTH
            shown = "none" if measured is None else str(measured)
            print(f"{simulator:<13} {chain:>5} {length:>6} {shown:>8} {compared:>8} {errors:>6} {missing:>13}  "
                  f"{'pass' if passed else 'FAIL'}")
            if not passed:
                failures.append(f"{simulator}: chain {chain}: length {length}, measured {shown}, "
                                f"{errors} of {compared} bits wrong, {missing} cells not in the netlist")
            for cell in unknown.get(chain, [])[:3]:
                failures.append(f"chain {chain}: cell {cell} is not in the netlist")

    if failures:
        for failure in failures:
            print(f"scan_shift_sim: FAIL {failure}")
        return MISS
    print(f"scan_shift_sim: PASS {arguments.level}, every chain shifts end to end")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_shift_sim: ERROR {error}")
        sys.exit(CANNOT_RUN)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"scan_shift_sim: ERROR {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
