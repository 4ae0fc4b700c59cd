#!/usr/bin/env python3

import argparse
import re
import shlex
import sys
import time
from pathlib import Path

from scan_shift_sim import CANNOT_RUN, MISS, CannotRun, kit_flops, run, write_flop_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = "protocol_tb"
BENCH_SOURCES = ["rtl/car_pkg.sv", "tb/car_model_pkg.sv", "tb/car_tb_pkg.sv", "tb/ahb_master.sv", "tb/protocol_tb.sv"]

# STEPS
# Every step that the bench must report in each run, as phase and step. The good run follows
# the BIST procedure, one scan session and the procedure again after scan. The fault run
# follows the procedure once with a stuck bit planted in one SRAM.
PROCEDURE = ["setup", "b", "c1", "c2", "c3", "c4", "c5", "c6", "duration", "leaves"]
RUNS = {
    "good": [("start", "a")] + [("good", step) for step in PROCEDURE] +
            [("scan", "shift"), ("after_scan", "resets"), ("after_scan", "state")] +
            [("after_scan", step) for step in PROCEDURE] + [("bus", "checker")],
    "fault": [("start", "a")] + [("fault", step) for step in PROCEDURE] + [("bus", "checker")],
}

STEP_LINE = re.compile(r"^STEP (\S+) (\S+) (PASS|FAIL) (.*)$")
DURATION = re.compile(r"^(\d+) pix_clk cycles \(([\d.]+) us\)")
# Reports of the bus checker, the SRAM model's assertions and the simulators' own errors.
REPORTED_ERROR = re.compile(r"^(ERROR:|%Error|Error:)|Assertion failed")


# FILE LISTS
def write_file_list(path, netlists, cell_models, sram_model, flop_models=None):
    entries = ["--timescale 1ns/1ps", "+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    if flop_models:
        entries.append(str(flop_models.resolve()))
    entries += [f"-v {Path(model).resolve()}" for model in cell_models + [sram_model]]
    entries += [str(Path(netlist).resolve()) for netlist in netlists]
    entries += [str(ROOT / source) for source in BENCH_SOURCES]
    path.write_text("\n".join(entries) + "\n")


def plusargs(name, fault, period_ns):
    arguments = [f"+protocol_run={name}", f"+period_ns={period_ns:g}"]
    if name == "fault":
        sram, address, bit, value = fault
        arguments += [f"+sram_fault={sram}", f"+sram_fault_addr={address}", f"+sram_fault_bit={bit}",
                      f"+sram_fault_value={value}"]
    return arguments


def parse_fault(text):
    fields = text.split(":")
    if len(fields) != 4 or not re.fullmatch(r"u_sram_l[0-3]_b[01]", fields[0]) or not all(
            field.isdigit() for field in fields[1:]):
        raise CannotRun(f"--fault wants u_sram_lL_bB:ADDRESS:BIT:VALUE, got {text}")
    return fields


# SIMULATORS
def event_driven_runs(command_line, file_list, work, runs, fault, period_ns, timeout):
    logs = {}
    for name in runs:
        log = work / f"event_{name}.log"
        started = time.monotonic()
        status = run(shlex.split(command_line) + ["-f", str(file_list), "--top", BENCH] + plusargs(name, fault, period_ns),
                     log, timeout)
        logs[name] = (log, status, time.monotonic() - started)
    return logs, None


# Verilator keeps the first of two modules with one name, so the non-blocking flop models come
# ahead of the kit's, and a MODDUP warning that names them means the kit's model was taken.
def verilator_runs(program, file_list, flop_models, work, runs, fault, period_ns, timeout):
    build = work / "verilator"
    build_log = work / "verilator_build.log"
    command = shlex.split(program) + [
        "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", BENCH, "-Mdir", str(build), "-f", str(file_list),
    ]
    started = time.monotonic()
    status = run(command, build_log, timeout)
    build_time = time.monotonic() - started
    if status != 0:
        raise CannotRun(f"Verilator build exited with {status} (see {build_log})")
    own = str(flop_models.resolve())
    for duplicate in re.findall(r"%Warning-MODDUP: ([^:]+):", build_log.read_text()):
        if duplicate == own:
            raise CannotRun(f"Verilator took the kit's model in place of one in {own} (see {build_log})")
    logs = {}
    for name in runs:
        log = work / f"verilator_{name}.log"
        started = time.monotonic()
        status = run([str(build / f"V{BENCH}"), "+verilator+rand+reset+2", "+verilator+seed+1"] +
                     plusargs(name, fault, period_ns), log, timeout)
        logs[name] = (log, status, time.monotonic() - started)
    return logs, build_time


# JUDGEMENT
# A run that ends without its closing line, stops at the watchdog or leaves a step unreported
# cannot be judged. A failed step, an error report or a non-zero exit after the closing line is
# a miss.
def judge(simulator, name, log, status):
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    if any(line.startswith("PROTOCOL SETUP") for line in lines):
        raise CannotRun(f"{simulator} {name}: the bench refused its plusargs (see {log})")
    if any(line.startswith("PROTOCOL WATCHDOG") for line in lines):
        raise CannotRun(f"{simulator} {name}: the bench's watchdog ended the run (see {log})")
    if not any(line.startswith("PROTOCOL DONE") for line in lines):
        raise CannotRun(f"{simulator} {name}: the run ended without its closing line, exit status {status} (see {log})")
    steps = {}
    for line in lines:
        if not line.startswith("STEP"):
            continue
        match = STEP_LINE.match(line)
        if not match:
            raise CannotRun(f"{simulator} {name}: unparsed step line: {line}")
        key = (match.group(1), match.group(2))
        if key not in RUNS[name] or key in steps:
            raise CannotRun(f"{simulator} {name}: unexpected or repeated step {' '.join(key)}")
        steps[key] = (match.group(3), match.group(4))
    missing = [key for key in RUNS[name] if key not in steps]
    if missing:
        raise CannotRun(f"{simulator} {name}: steps not reported: {', '.join(' '.join(key) for key in missing)}")
    misses = [f"{simulator} {name}: {phase} {step}: {detail}" for (phase, step), (verdict, detail) in steps.items()
              if verdict == "FAIL"]
    misses += [f"{simulator} {name}: reported: {line.strip()}" for line in lines if REPORTED_ERROR.search(line)]
    if status != 0:
        misses.append(f"{simulator} {name}: the simulator exited with {status} after the closing line")
    return steps, misses


def main():
    parser = argparse.ArgumentParser(description="Test protocol BIST and after-scan steps on the final netlists.")
    parser.add_argument("--netlist", required=True, action="append", help="top netlist first, then the partition")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--sim", required=True, help="event-driven four-state simulator command")
    parser.add_argument("--verilator", help="Verilator program, for a second run")
    parser.add_argument("--work", required=True, help="folder for the file lists and logs")
    parser.add_argument("--runs", nargs="+", default=sorted(RUNS), choices=sorted(RUNS))
    parser.add_argument("--fault", default="u_sram_l1_b0:137:21:0", help="SRAM:ADDRESS:BIT:VALUE of the fault run")
    parser.add_argument("--period-ns", type=float, default=12.5, help="pix_clk period of BIST and capture")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and run")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    fault = parse_fault(arguments.fault)

    # INPUTS
    for path in arguments.netlist + arguments.cell_models + [arguments.sram_model] + \
            [str(ROOT / source) for source in BENCH_SOURCES]:
        if not Path(path).is_file():
            raise CannotRun(f"missing input: {path}")

    # SIMULATION
    file_list = work / "protocol.f"
    write_file_list(file_list, arguments.netlist, arguments.cell_models, arguments.sram_model)
    simulations = [("event-driven", *event_driven_runs(arguments.sim, file_list, work, arguments.runs, fault,
                                                       arguments.period_ns, arguments.timeout))]
    if arguments.verilator:
        flop_models = work / "flop_models.v"
        write_flop_models(flop_models, kit_flops(arguments.netlist, arguments.cell_models))
        verilator_list = work / "protocol_verilator.f"
        write_file_list(verilator_list, arguments.netlist, arguments.cell_models, arguments.sram_model, flop_models)
        simulations.append(("Verilator", *verilator_runs(arguments.verilator, verilator_list, flop_models, work,
                                                         arguments.runs, fault, arguments.period_ns,
                                                         arguments.timeout)))

    # REPORT
    results = []
    for simulator, logs, _ in simulations:
        for name, (log, status, _) in logs.items():
            results.append((simulator, name, *judge(simulator, name, log, status)))
    failures = [miss for *_, misses in results for miss in misses]

    print(f"protocol_sim: runs {' '.join(arguments.runs)}, fault {':'.join(fault)} (SRAM:address:bit:value), "
          f"pix_clk {arguments.period_ns:g} ns")
    print(f"{'simulator':<13} {'run':<6} {'phase':<11} {'step':<9} result  detail")
    for simulator, name, steps, _ in results:
        for (phase, step), (verdict, detail) in steps.items():
            print(f"{simulator:<13} {name:<6} {phase:<11} {step:<9} {verdict.lower():<7} {detail}")

    print(f"{'simulator':<13} {'run':<6} {'phase':<11} {'BIST cycles':>11} {'us':>7}")
    for simulator, name, steps, _ in results:
        for (phase, step), (_, detail) in steps.items():
            match = DURATION.match(detail)
            if step == "duration" and match:
                print(f"{simulator:<13} {name:<6} {phase:<11} {match.group(1):>11} {match.group(2):>7}")

    for simulator, logs, build_time in simulations:
        times = ", ".join(f"{name} {seconds:.0f} s" for name, (_, _, seconds) in logs.items())
        built = f"build {build_time:.0f} s, " if build_time is not None else ""
        print(f"protocol_sim: {simulator} wall time: {built}{times}")

    if failures:
        for failure in failures:
            print(f"protocol_sim: FAIL {failure}")
        return MISS
    covered = "the BIST procedure and the recovery after scan" if "good" in arguments.runs else "the BIST procedure"
    print(f"protocol_sim: PASS every step of {covered} ({', '.join(arguments.runs)} runs), "
          f"in {' and '.join(simulator for simulator, _, _ in simulations)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"protocol_sim: ERROR {error}")
        sys.exit(CANNOT_RUN)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"protocol_sim: ERROR {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
