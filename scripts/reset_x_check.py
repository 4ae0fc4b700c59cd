#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from verilog_ports import module_text, top_ports

# LEVELS
# Control inputs stay at their quiet value from the start, so only the reset decides the
# state. Every other input that is not a clock or a reset is driven to X throughout. The
# checked outputs are the control outputs of the specification, section Resets.
LEVELS = {
    "layer_engine": {
        "clocks": {"pix_clk": 12.5},
        "resets": ["pix_rst_n"],
        "quiet": {"seq_tile_start": 0, "seq_line_start": 0, "edge_valid": 0, "test_mode": 0, "scan_en": 0},
        "outputs": ["cov_valid", "status_overflow", "status_odd_line", "status_busy"],
        "rtl_only_outputs": [],
    },
    "brassica_car": {
        "clocks": {"pix_clk": 12.5, "hclk": 20.0},
        "resets": ["pix_rst_n", "hresetn"],
        "quiet": {"ahb_hsel": 0, "ahb_htrans": 0, "ahb_hready": 1, "strobe_tile": 0, "strobe_line": 0,
                  "test_mode": 0, "scan_en": 0},
        "outputs": ["ahb_hreadyout", "ahb_hresp", "region_valid"],
        # After scan insertion scan_out is the last cell of a chain, which may be a data
        # register without reset, so it is checked only where the RTL ties it off.
        "rtl_only_outputs": ["scan_out"],
    },
}
RESET_NS = 80.0   # four cycles of hclk, the specification's minimum for either reset
CHECK_CYCLES = 16

MISS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# TESTBENCH
# The resets are asserted at time 0 and released together at their minimum length. From the
# release on, every falling edge of every clock samples the checked outputs.
def write_testbench(path, top, level, ports, outputs):
    slowest = max(level["clocks"].values())
    release = RESET_NS
    end = release + CHECK_CYCLES * slowest
    inputs = {name: width for name, (direction, width) in ports.items() if direction == "input"}
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append("  logic checking = 1'b0;")
    lines.append("  int samples = 0;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for clock, period in level["clocks"].items():
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    for name in sorted(inputs):
        if name in level["clocks"]:
            value = "'0"
        elif name in level["resets"]:
            value = "'0"
        elif name in level["quiet"]:
            value = f"{inputs[name]}'d{level['quiet'][name]}"
        else:
            value = "'x"
        lines.append(f"    {name} = {value};")
    lines.append(f"    #{release:g};")
    for name in level["resets"]:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #{end - release:g};")
    lines.append('    $display("RESET_X_DONE %0d", samples);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    for clock in level["clocks"]:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        lines.append("      samples++;")
        for name in outputs:
            lines.append(f'      $display("RESET_X_SAMPLE %0.2f {name} %b", $realtime, {name});')
        lines.append("    end")
        lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_file_list(path, testbench, design_files, models):
    entries = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    entries += [f"-v {Path(model).resolve()}" for model in models]
    entries += [str(Path(name).resolve()) for name in design_files]
    entries.append(str(testbench.resolve()))
    path.write_text("\n".join(entries) + "\n")


def simulate(command_line, file_list, log, timeout):
    command = shlex.split(command_line) + ["-f", str(file_list), "--top", "reset_x_tb"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"program not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        raise CannotRun(f"simulator exited with {result.returncode} (see {log})")
    text = log.read_text()
    done = re.search(r"RESET_X_DONE\s+(\d+)", text)
    if not done or int(done.group(1)) == 0:
        raise CannotRun(f"simulation did not finish or took no sample (see {log})")
    return text


# JUDGEMENT
def judge(text, outputs):
    results = {}
    for name in outputs:
        values = re.findall(r"RESET_X_SAMPLE\s+(\S+)\s+" + re.escape(name) + r"\s+([01xzXZ]+)", text)
        if not values:
            raise CannotRun(f"no sample of {name}")
        unknown = [(time, value) for time, value in values if re.search(r"[xzXZ]", value)]
        results[name] = (len(values), len(unknown), unknown[0][0] if unknown else "")
    return results


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", nargs="+", help="RTL files of the level, package first")
    parser.add_argument("--netlist", nargs="+", help="netlist of the level, then its partitions")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--sim", required=True, help="four-state simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pix-period-ns", type=float, default=12.5, help="pix_clk period of the grade")
    arguments = parser.parse_args()

    if not arguments.rtl and not arguments.netlist:
        raise CannotRun("give --rtl, --netlist or both")
    level = dict(LEVELS[arguments.level])
    level["clocks"] = dict(level["clocks"], pix_clk=arguments.pix_period_ns)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    views = [(view, files) for view, files in (("rtl", arguments.rtl), ("netlist", arguments.netlist)) if files]

    failures = []
    print(f"reset_x_check: {arguments.level}, resets held {RESET_NS:g} ns, "
          f"then {CHECK_CYCLES} cycles of the slowest clock")
    print(f"{'view':<8} {'output':<16} {'samples':>7} {'unknown':>7} {'first unknown (ns)':>18}  result")
    for view, files in views:
        for path in files + arguments.models:
            if not Path(path).is_file():
                raise CannotRun(f"missing input: {path}")
        text = module_text(files, arguments.level)
        if text is None:
            raise CannotRun(f"module {arguments.level} not found in the {view} files")
        ports = top_ports(text)
        outputs = level["outputs"] + (level["rtl_only_outputs"] if view == "rtl" else [])
        for name in list(level["clocks"]) + level["resets"] + list(level["quiet"]) + outputs:
            if name not in ports:
                raise CannotRun(f"port {name} missing from the {view} of {arguments.level}")

        testbench = work / f"reset_x_tb_{view}.sv"
        file_list = work / f"reset_x_{view}.f"
        write_testbench(testbench, arguments.level, level, ports, outputs)
        write_file_list(file_list, testbench, files, arguments.models)
        log = simulate(arguments.sim, file_list, work / f"{view}.log", arguments.timeout)

        for name, (samples, unknown, first) in judge(log, outputs).items():
            print(f"{view:<8} {name:<16} {samples:>7} {unknown:>7} {first or '-':>18}  {'FAIL' if unknown else 'pass'}")
            if unknown:
                failures.append(f"{view}: {name} is X or Z in {unknown} of {samples} samples after reset, "
                                f"first at {first} ns")

    if failures:
        for failure in failures:
            print(f"reset_x_check: FAIL {failure}")
        return MISS
    print(f"reset_x_check: PASS {arguments.level}, every control output is known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"reset_x_check: ERROR {error}")
        sys.exit(CANNOT_RUN)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"reset_x_check: ERROR {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
