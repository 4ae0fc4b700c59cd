import argparse
import os
import re
import shutil
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a layout netlist equal to the RTL with eqcheck.")
    parser.add_argument("--synth", default="gatesyn", help="synthesis program that writes the reference")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-list", required=True, help="file with one RTL source a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="Liberty file of a macro, compared at its pins")
    parser.add_argument("--work", required=True, help="working folder, written anew")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE held during the check")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only the netlist drives")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="let each library clock gate stand for the enable of the registers behind it")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=1800, help="wall-clock budget in seconds")
    return parser.parse_args()


# Removing a port turns it into a plain wire of the same width, so whatever drives it stays
# and nothing outside reads it.
def drop_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"equiv: port {port} is not an output of the netlist")
    return text


def main():
    arguments = parse_arguments()

    # WORKING FOLDER
    # eqcheck refuses inputs in its own folder and any path through a symbolic link, so it runs
    # in the resolved folder with its inputs one level below.
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # REFERENCE
    with open(arguments.rtl_list) as channel:
        sources = [line.strip() for line in channel if line.strip() and not line.startswith(("#", "//"))]
    reference = os.path.join(inputs, "reference.v")
    command = [arguments.synth, "ref", "--top", arguments.top, "-o", reference,
               "--findings", os.path.join(inputs, "reference.findings")]
    for lib in arguments.lib + arguments.macro_lib:
        command += ["--lib", lib]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)
    boxes = reference + ".boxes"

    # NETLIST COPY
    with open(arguments.netlist) as channel:
        text = channel.read()
    netlist = os.path.join(inputs, "netlist.v")
    with open(netlist, "w") as channel:
        channel.write(drop_ports(text, arguments.remove_port))

    # JOB
    constants = ", ".join(item.replace("=", ": ") for item in arguments.const)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in arguments.lib + arguments.macro_lib)
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as channel:
        channel.write("input_paths:\n")
        channel.write("  - ['in/reference.v', 'in/reference.v.boxes']\n")
        channel.write("  - ['in/netlist.v', 'in/reference.v.boxes']\n")
        channel.write(f"verilog_design1_top: '{arguments.top}'\n")
        channel.write(f"verilog_design2_top: '{arguments.top}'\n")
        channel.write(f"liberty_files: [{libs}]\n")
        channel.write("registers: paired\n")
        channel.write("coarse_cells: true\n")
        channel.write("golden_x: free\n")
        # Against RTL without clock gates, each library gate of the netlist is read as the
        # enable of the flip-flops behind it. The pass line names the key.
        if arguments.gates_as_enables:
            channel.write("clock_gates: as_enables\n")
        channel.write(f"clock: [{clocks}]\n")
        if constants:
            channel.write(f"constants: {{{constants}}}\n")
        # With more than one clock the control rule is off: eqcheck then sees no glitch and no
        # crossing, which the constraints and the crossing checks cover instead.
        if len(arguments.clock) > 1:
            channel.write("control_rule: off\n")
        channel.write(f"threads: {arguments.threads}\n")
        channel.write(f"budget_wall_s: {arguments.wall}\n")
        channel.write("report_json: report.json\n")
        channel.write("log_file: eqcheck.log\n")
    if not os.path.isfile(boxes):
        raise SystemExit(f"equiv: gatesyn wrote no {boxes}")

    # CHECK
    # Only exit 0 is a proof. 2 is no answer, which a real difference can also end in.
    result = subprocess.run([arguments.checker, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    rule = ", control rule off (glitches and crossings unchecked)" if len(arguments.clock) > 1 else ""
    gates = ", clock gates read as enables" if arguments.gates_as_enables else ""
    print(f"equiv: {arguments.netlist} against the RTL: {verdict} (exit {result.returncode}){rule}{gates}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
