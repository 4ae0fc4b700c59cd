#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION_CELL = "layer_engine"
RESET_PORTS = {"pix_rst_n", "hresetn"}
REPEATER = re.compile(r"^(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|dlybuf)\w*_\d+$")
PATHS_PER_CLASS = 3
WIRE_SHOWN = 0.05   # ns, a wire into a cell at least this long is named beside the cell's stage
LINE_WIDTH = 110


class ReportError(Exception):
    pass


# REPORT READING
# Reads report_checks text in full_clock_expanded form with input pins. A line that is not
# understood stops the run, so that a changed or cut report cannot pass as fewer violations.
CLOCK_LABELS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
CHECK_LABELS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating setup",
    "clock gating hold time": "gating hold",
    "output external delay": "output delay",
    "max_delay": "max_delay",
    "min_delay": "min_delay",
}
REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")


def read_paths(text, source):
    paths = []
    path = None
    section = "none"
    last_header = None
    empty = False
    for number, line in enumerate(text.split("\n"), 1):
        where = f"{source}:{number}"
        found = re.match(r"^Startpoint: (\S+)(?: \((.*)\))?$", line)
        if found:
            if section != "none":
                raise ReportError(f"{where}: a path starts inside the one before")
            path = dict(start=found[1], start_kind=found[2] or "", end_kind="", launch=[], capture=[])
            section = "header"
            last_header = "start"
            continue
        if line.strip() == "" or re.match(r"^-+$", line):
            continue
        if section == "none":
            if line.strip() == "No paths found." and not paths:
                empty = True
                continue
            raise ReportError(f"{where}: unparsed line outside a path: {line}")
        if section == "header":
            if found := re.match(r"^Endpoint: (\S+)(?: \((.*)\))?$", line):
                path["end"] = found[1]
                path["end_kind"] = found[2] or ""
                last_header = "end"
            elif found := re.match(r"^Path Group: (.+)$", line):
                path["group"] = found[1]
            elif found := re.match(r"^Path Type: (max|min)$", line):
                path["type"] = found[1]
            elif re.match(r"^\s+Delay\s+Time\s+Description$", line):
                if "end" not in path or "type" not in path:
                    raise ReportError(f"{where}: the path header has no endpoint or type")
                section = "launch"
            elif found := re.match(r"^\s+\((.*)\)$", line):
                path[f"{last_header}_kind"] = found[1]
            else:
                raise ReportError(f"{where}: unparsed report header line: {line}")
            continue
        fields = REPORT_LINE.match(line)
        if not fields:
            raise ReportError(f"{where}: unparsed report line: {line}")
        delay = float(fields[1]) if fields[1] is not None else None
        time = float(fields[2])
        label = fields[4]
        if section == "launch":
            if label == "data arrival time":
                path["arrival"] = time
                section = "capture"
            else:
                path["launch"].append((delay, time, label))
        elif section == "capture":
            if label == "data required time":
                path["required"] = time
                section = "summary"
            else:
                path["capture"].append((delay, time, label))
        elif section == "summary":
            if found := re.match(r"^slack \((MET|VIOLATED)\)$", label):
                path["slack"] = time
                path["violated"] = found[1] == "VIOLATED"
                paths.append(path)
                section = "none"
            elif label not in ("data required time", "data arrival time"):
                raise ReportError(f"{where}: unparsed report line: {line}")
    if section != "none":
        raise ReportError(f"{source}: the report ends inside a path")
    if not paths and not empty:
        raise ReportError(f"{source}: the report holds neither a path nor 'No paths found.'")
    return paths


# PATH CONDENSING
# As the worst paths script condenses them: the launch lines split where the data starts, at
# the input delay of a port or after the start instance's clock pin.
def pin_and_cell(label):
    found = re.match(r"^(\S+) \(([^()]*)\)$", label)
    return (found[1], found[2]) if found else None


def instance_of(pin):
    slash = pin.rfind("/")
    return "" if slash < 0 else pin[:slash]


def short_cell(cell):
    return cell.replace(CELL_PREFIX, "")


def header_clock(kind):
    if found := re.search(r"clocked by (\S+?)\)?$", kind):
        return found[1]
    if found := re.search(r"clock (\S+)$", kind):
        return found[1]
    return "unclocked"


def condense(path):
    start = path["start"]
    lines = path["launch"]
    launch_clock = header_clock(path["start_kind"])
    edge = None
    clock_at = None
    clock_pin = ""
    data_from = None
    for index, (delay, time, label) in enumerate(lines):
        if found := re.match(r"^clock (\S+) \((rise|fall) edge\)$", label):
            launch_clock = f"{found[1]} {found[2]}"
            edge = time
        elif label == "input external delay":
            data_from = index
            break
        elif (pair := pin_and_cell(label)) and instance_of(pair[0]) == start:
            clock_at = time
            clock_pin = pair[0]
            data_from = index + 1
            break
        elif label not in CLOCK_LABELS and not pin_and_cell(label):
            raise ReportError(f"unexpected launch clock line: {label}")
        clock_at = time
    if data_from is None:
        raise ReportError(f"cannot find where the data starts on the path from {start}")

    # DATA STAGES
    # An input pin's delay is its wire, an output pin's the cell's own arc.
    stages = []
    pins = []
    wire = 0.0
    previous = clock_pin
    external = 0.0
    from_pin = ""
    to_pin = ""
    to_cell = ""
    for delay, time, label in lines[data_from:]:
        if label == "input external delay":
            external = delay
            continue
        pair = pin_and_cell(label)
        if not pair:
            raise ReportError(f"unexpected data path line: {label}")
        pin, cell = pair
        pins.append(pin)
        if not from_pin:
            from_pin = pin
        if cell == "in":
            stages.append(dict(cell="in", delay=delay, wire=0.0, pin=pin))
        elif cell == "out":
            wire += delay
            to_pin = pin
            to_cell = "port"
        elif previous and instance_of(pin) == instance_of(previous):
            stages.append(dict(cell=short_cell(cell), delay=delay, wire=wire, pin=pin))
            wire = 0.0
        else:
            wire += delay
            to_pin = pin
            to_cell = short_cell(cell)
        previous = pin
    if not to_pin:
        raise ReportError(f"no endpoint pin on the path from {start}")

    # CAPTURE
    capture_clock = header_clock(path["end_kind"])
    capture_edge = None
    capture_at = None
    adjustments = []
    checks = []
    output_delay = 0.0
    for delay, time, label in path["capture"]:
        if found := re.match(r"^clock (\S+) \((rise|fall) edge\)$", label):
            capture_clock = f"{found[1]} {found[2]}"
            capture_edge = time
            capture_at = time
        elif label in CHECK_LABELS:
            name = CHECK_LABELS[label]
            checks.append(name)
            if name == "output delay":
                output_delay = delay
            if name != "crpr" or delay != 0:
                adjustments.append(f"{name} {delay:.3f}")
        elif label in CLOCK_LABELS or pin_and_cell(label):
            capture_at = time
        else:
            raise ReportError(f"unexpected capture line: {label}")

    check = "setup" if path["type"] == "max" else "hold"
    for name in ("max_delay", "min_delay", "setup", "hold", "recovery", "removal", "gating setup", "gating hold",
                 "output delay"):
        if name in checks:
            check = name
            break

    return dict(path=path, check=check, checks=checks, launch_clock=launch_clock, capture_clock=capture_clock,
                edge=edge, clock_at=clock_at, capture_edge=capture_edge, capture_at=capture_at,
                external=external, output_delay=output_delay, stages=stages, wire_end=wire, pins=pins,
                from_pin=from_pin, to_pin=to_pin, to_cell=to_cell, adjustments=adjustments)


def wrapped(indent, items):
    lines = []
    line = ""
    for item in items:
        joint = " " if line.endswith("|") or item.startswith("|") else ", "
        if line and not item.startswith("|") and len(f"{indent}{line}{joint}{item}") > LINE_WIDTH:
            lines.append(f"{indent}{(line + joint).rstrip()}")
            line = item
        elif not line:
            line = item
        else:
            line += joint + item
    if line:
        lines.append(f"{indent}{line}")
    return lines


def condensed_text(condensed):
    path = condensed["path"]
    if condensed["edge"] is None:
        launch_items = ["no clock latency"]
    else:
        launch_items = [f"launch {condensed['edge']:.3f}, clock {condensed['clock_at']:.3f}"]
    if condensed["external"]:
        launch_items.append(f"input delay {condensed['external']:.3f}")
    launch_items[-1] += " |"
    stages = []
    for stage in condensed["stages"]:
        if stage["cell"] == "in":
            stages.append(f"in {stage['delay']:.3f}")
            continue
        text = f"{stage['cell']} {stage['delay'] + stage['wire']:.3f}"
        if stage["wire"] >= WIRE_SHOWN:
            text += f" (wire {stage['wire']:.3f})"
        stages.append(text)
    stages.append(f"wire {condensed['wire_end']:.3f}")
    stages.append(f"| arrival {path['arrival']:.3f}")
    capture_items = []
    if condensed["capture_edge"] is not None:
        capture_items.append(f"capture {condensed['capture_edge']:.3f}, clock {condensed['capture_at']:.3f}")
    capture_items += condensed["adjustments"] + [f"| required {path['required']:.3f}"]
    header = (f"slack {path['slack']:.3f}, {condensed['check']}, {condensed['launch_clock']} to "
              f"{condensed['capture_clock']}")
    return [header, f"   {condensed['from_pin']} -> {condensed['to_pin']} ({condensed['to_cell']})"] + \
        wrapped("   ", launch_items + stages) + wrapped("   ", capture_items)


# CLASSES
# A unit is the instance below the top that holds a start or end register: u_engine2/u_group[3]
# in a partition, u_collar_l1_b0 or u_region_combiner at the top, or a port bus.
def unit_of(name, is_port, level):
    if is_port:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    if level == "layer_engine":
        first = re.split(r"[./]", name)[0]
        return first if first.startswith("u_") else "layer_engine"
    parts = name.split("/")
    first = parts[0].split(".")[0]
    if len(parts) > 1 and first.startswith("u_engine"):
        inner = parts[1].split(".")[0]
        return f"{first}/{inner}" if inner.startswith("u_") else first
    return first if first.startswith("u_") else "brassica_car"


def pattern_of(unit):
    return re.sub(r"\d+", "*", unit)


def kind_of(condensed):
    path = condensed["path"]
    start_port = "port" in path["start_kind"]
    end_port = condensed["to_cell"] == "port"
    launch = condensed["launch_clock"].split()[0]
    capture = condensed["capture_clock"].split()[0]
    checks = condensed["checks"]
    if "recovery" in checks:
        return "recovery"
    if "removal" in checks:
        return "removal"
    if "gating setup" in checks or "gating hold" in checks:
        return "clock gating"
    if "max_delay" in checks or "min_delay" in checks:
        if start_port and path["start"] in RESET_PORTS:
            return "reset bound"
        if end_port:
            return "output bound"
        if start_port:
            return "input bound"
        if launch != capture:
            return "crossing bound"
        return "bound"
    if start_port:
        return "input"
    if end_port:
        return "output"
    if launch != capture:
        return "crossing"
    return "reg-to-reg"


def breakdown(condensed):
    path = condensed["path"]
    parts = dict(logic=0.0, repeaters=0.0, wire=condensed["wire_end"], sram=0.0, partition=0.0, port=0.0)
    cells = dict(logic=0, repeaters=0, sram=0, partition=0)
    for stage in condensed["stages"]:
        parts["wire"] += stage["wire"]
        cell = stage["cell"]
        if cell == "in":
            parts["port"] += stage["delay"]
        elif cell == SRAM_CELL:
            parts["sram"] += stage["delay"]
            cells["sram"] += 1
        elif cell == PARTITION_CELL:
            parts["partition"] += stage["delay"]
            cells["partition"] += 1
        elif REPEATER.match(cell):
            parts["repeaters"] += stage["delay"]
            cells["repeaters"] += 1
        else:
            parts["logic"] += stage["delay"]
            cells["logic"] += 1
    launch_latency = 0.0 if condensed["edge"] is None else condensed["clock_at"] - condensed["edge"]
    capture_latency = 0.0 if condensed["capture_edge"] is None else condensed["capture_at"] - condensed["capture_edge"]
    if path["type"] == "max":
        skew = launch_latency - capture_latency
    else:
        skew = capture_latency - launch_latency
    budget = condensed["external"] + condensed["output_delay"]

    # What limits a setup path is its largest share of the period; a hold path is limited by
    # the capture clock's lead, or else by a data path too short for the hold time.
    if path["type"] == "max":
        shares = {
            "logic depth": parts["logic"],
            "wire length (repeaters and wire)": parts["repeaters"] + parts["wire"],
            "clock skew and latency": max(skew, 0.0),
            "SRAM access time": parts["sram"],
            "budget": budget,
            "partition arc (timing view)": parts["partition"],
        }
        ranked = sorted(shares.items(), key=lambda item: -item[1])
        limit = ranked[0][0]
        second = ranked[1][0] if ranked[1][1] > 0 else ""
    else:
        limit = "clock skew" if skew > 0 else "short data path"
        second = ""
    return dict(parts=parts, cells=cells, launch_latency=launch_latency, capture_latency=capture_latency,
                skew=skew, budget=budget, limit=limit, second=second)


# LOCATIONS
# Cell centres, block pins and ports of each routed database, in um. A flat name inside a
# partition is placed through its instance's box and orientation at the top.
class Locations:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.die = None
        for number, line in enumerate(Path(path).read_text().split("\n"), 1):
            if not line:
                continue
            fields = line.split()
            try:
                if fields[0] == "die":
                    self.die = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "cell":
                    self.cells[fields[1]] = (fields[2], tuple(float(value) for value in fields[3:7]))
                elif fields[0] == "pin":
                    self.pins[fields[1]] = tuple(float(value) for value in fields[2:6])
                elif fields[0] == "port":
                    self.ports[fields[1]] = tuple(float(value) for value in fields[2:6])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: unparsed location line: {line}")
        if self.die is None:
            raise ReportError(f"{path}: no die line")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def placed(point, orient, box, die):
    x = point[0] - die[0]
    y = point[1] - die[1]
    if orient == "R0":
        return (box[0] + x, box[1] + y)
    if orient == "MX":
        return (box[0] + x, box[3] - y)
    if orient == "MY":
        return (box[2] - x, box[1] + y)
    if orient == "R180":
        return (box[2] - x, box[3] - y)
    raise ReportError(f"partition orientation {orient} is not handled")


def location(pin, level, tops):
    local = tops.get("layer_engine" if level == "layer_engine" else "brassica_car")
    instance = instance_of(pin)
    if not instance:
        if pin not in local.ports:
            raise ReportError(f"no port {pin} in the {level} locations")
        return centre(local.ports[pin])
    if pin in local.pins:
        return centre(local.pins[pin])
    if instance in local.cells:
        return centre(local.cells[instance][1])
    if level == "flat" and "/" in instance:
        block, inner = instance.split("/", 1)
        partition = tops["layer_engine"]
        if block in local.cells and inner in partition.cells:
            orient, box = local.cells[block]
            return placed(centre(partition.cells[inner][1]), orient, box, partition.die)
    raise ReportError(f"no location for {pin} at level {level}")


def route_length(condensed, level, tops):
    points = []
    for pin in condensed["pins"]:
        point = location(pin, level, tops)
        if not points or point != points[-1]:
            points.append(point)
    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
    span = abs(points[-1][0] - points[0][0]) + abs(points[-1][1] - points[0][1]) if points else 0.0
    return length, span


# SESSION LOGS
SUMMARY = re.compile(r"^what_if_timing: (\S+)\s+(\S+)\s+(setup|hold)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+(\d+)$")
CLOCK = re.compile(r"^what_if_timing: clock (\S+)\s+sinks\s+(\d+) min (-?\d+\.\d+) mean (-?\d+\.\d+) "
                   r"max (-?\d+\.\d+) spread (-?\d+\.\d+)$")
SESSION_NOTES = [
    re.compile(r"^what_if_timing: mode \S+, corner \S+, .+$"),
    re.compile(r"^what_if_timing: clock \S+: \d+ register clock pins are reached by another clock in this mode$"),
    re.compile(r"^what_if_timing: clock \S+ reaches no register$"),
]


def read_session_log(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"missing session log {path}")
    figures = {}
    clocks = {}
    done = False
    for line in path.read_text().split("\n"):
        if not line.startswith("what_if_timing: "):
            continue
        if found := SUMMARY.match(line):
            if (found[1], found[2]) != (mode, corner):
                raise ReportError(f"{path}: summary of {found[1]} {found[2]}, expected {mode} {corner}")
            timed = found[4] != "-"
            figures[found[3]] = dict(wns=float(found[4]) if timed else None, tns=float(found[5]) if timed else None,
                                     count=int(found[6]))
        elif found := CLOCK.match(line):
            clocks[found[1]] = dict(sinks=int(found[2]), min=float(found[3]), mean=float(found[4]),
                                    max=float(found[5]), spread=float(found[6]))
        elif line == f"what_if_timing: {mode} {corner} done":
            done = True
        elif not any(note.match(line) for note in SESSION_NOTES):
            raise ReportError(f"{path}: unparsed session line: {line}")
    if not done or set(figures) != {"setup", "hold"}:
        raise ReportError(f"{path}: the session did not finish with setup and hold figures")
    return figures, clocks


def read_session(root, level, mode, corner):
    base = root / level / "timing"
    figures, clocks = read_session_log(base / f"{mode}.{corner}.txt", mode, corner)
    failing = {}
    for check in ("setup", "hold"):
        report = base / f"{mode}.{corner}" / f"{check}.rpt"
        if not report.is_file():
            raise ReportError(f"missing report {report}")
        worst = {}
        for path in read_paths(report.read_text(), str(report)):
            if not path["violated"]:
                continue
            if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
                worst[path["end"]] = path

        # The report must hold every endpoint that the timer counts, with the same sums.
        expected = figures[check]
        if len(worst) != expected["count"]:
            raise ReportError(f"{report}: {len(worst)} failing endpoints, the timer counts {expected['count']}")
        if worst:
            least = min(path["slack"] for path in worst.values())
            total = sum(path["slack"] for path in worst.values())
            if abs(least - expected["wns"]) > 0.0006:
                raise ReportError(f"{report}: worst slack {least:.4f}, the timer gives {expected['wns']:.3f}")
            if abs(total - expected["tns"]) > 0.001 + 0.0001 * len(worst):
                raise ReportError(f"{report}: total slack {total:.4f}, the timer gives {expected['tns']:.3f}")
        failing[check] = worst
    return dict(level=level, mode=mode, corner=corner, figures=figures, clocks=clocks, failing=failing)


CLOCK_REPORT = re.compile(r"^clock_report: (\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                          r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s+(\d+)$")


def read_clock_report(path):
    if not path.is_file():
        raise ReportError(f"missing clock report {path}")
    clocks = {}
    passed = False
    for line in path.read_text().split("\n"):
        if found := CLOCK_REPORT.match(line):
            clocks[found[1]] = dict(sinks=int(found[2]), buffers=int(found[3]), min=float(found[5]),
                                    mean=float(found[6]), max=float(found[7]), spread=float(found[8]))
        elif re.match(r"^clock_report: \S+ \S+ passed$", line):
            passed = True
    if not passed or not clocks:
        raise ReportError(f"{path}: the clock report did not pass")
    return clocks


SRAM_ROW = re.compile(r"^sram_pin_slack: (u_sram_\S+)\s+(\d+)\s+(-?\d+\.?\d*)\s+(\S+)\s+(\d+)\s+(-?\d+\.?\d*)\s+(\S+)\s+"
                      r"(\d+)\s+(pass|FAIL)$")
SRAM_UNDER = re.compile(r"^sram_pin_slack: FAIL .* setup slack -?\d+\.\d+ ns is under \d+\.\d+ ns$")
SRAM_UNTIMED = re.compile(r"^sram_pin_slack: FAIL \S+ is not timed$")


def read_sram_report(path):
    if not path.is_file():
        raise ReportError(f"missing SRAM pin report {path}")
    rows = []
    under = 0
    untimed = 0
    ended = False
    for line in path.read_text().split("\n"):
        if found := SRAM_ROW.match(line):
            rows.append(dict(macro=found[1], pins=int(found[2]), worst_in=float(found[3]), in_pin=found[4],
                             captures=int(found[5]), worst_capture=float(found[6]), capture_pin=found[7]))
        elif SRAM_UNDER.match(line):
            under += 1
        elif SRAM_UNTIMED.match(line):
            untimed += 1
        elif line.startswith("sram_pin_slack: FAIL") or line.startswith("sram_pin_slack: ERROR"):
            raise ReportError(f"{path}: {line}")
        elif re.match(r"^sram_pin_slack: (passed|failed with)", line):
            ended = True
    if not ended or len(rows) != 8:
        raise ReportError(f"{path}: the SRAM pin report did not finish with eight macros")
    return rows, under, untimed


# TABLES
def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def endpoints_text(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", help="folder of the sessions, LEVEL/timing/MODE.CORNER")
    parser.add_argument("--baseline-root", help="the same sessions at the release constraints")
    parser.add_argument("--session", action="append", default=[], help="LEVEL/MODE/CORNER")
    parser.add_argument("--locations", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--clock-report", action="append", default=[], help="LEVEL/MODE/CORNER=FILE")
    parser.add_argument("--sram-report", action="append", default=[], help="MODE/CORNER=FILE")
    parser.add_argument("--summary", help="file for the tables")
    parser.add_argument("--excerpt", help="file for the condensed paths of each class")
    parser.add_argument("--title", default="")
    parser.add_argument("--parse-only", nargs="*", help="report files to read and count, nothing more")
    arguments = parser.parse_args()

    try:
        if arguments.parse_only is not None:
            for name in arguments.parse_only:
                paths = read_paths(Path(name).read_text(), name)
                for path in paths:
                    condense(path)
                print(f"what_if_classes: {name}: {len(paths)} paths, "
                      f"{sum(path['violated'] for path in paths)} violated")
            return 0
        return run(arguments)
    except (ReportError, OSError) as error:
        print(f"what_if_classes: ERROR {error}")
        return 2


def run(arguments):
    root = Path(arguments.root)
    tops = {}
    for entry in arguments.locations:
        level, _, name = entry.partition("=")
        tops[level] = Locations(name)
    if set(tops) != {"layer_engine", "brassica_car"}:
        raise ReportError("give --locations for layer_engine and brassica_car")

    # SESSIONS
    sessions = []
    baselines = {}
    classes = {}
    for entry in arguments.session:
        level, mode, corner = entry.split("/")
        session = read_session(root, level, mode, corner)
        sessions.append(session)
        if arguments.baseline_root:
            baselines[entry] = read_session(Path(arguments.baseline_root), level, mode, corner)
        for check, worst in session["failing"].items():
            for path in worst.values():
                condensed = condense(path)
                split = breakdown(condensed)
                length, span = route_length(condensed, level, tops)
                start_unit = unit_of(path["start"], "port" in path["start_kind"], level)
                end_unit = unit_of(path["end"], condensed["to_cell"] == "port", level)
                key = (check, kind_of(condensed), pattern_of(start_unit), pattern_of(end_unit))
                classes.setdefault(key, []).append(dict(
                    level=level, mode=mode, corner=corner, path=path, condensed=condensed, split=split,
                    length=length, span=span, start_unit=start_unit, end_unit=end_unit))

    # TIMING TABLE
    lines = [arguments.title, ""] if arguments.title else []
    lines += ["Slack by level, mode and corner (ns; failing endpoints counted by the timer)", ""]
    headers = ["level", "mode", "corner"]
    if baselines:
        headers += ["setup WNS at 12.5", "failing at 12.5"]
    headers += ["setup WNS", "setup TNS", "failing"]
    if baselines:
        headers += ["hold WNS at 12.5", "failing at 12.5"]
    headers += ["hold WNS", "hold TNS", "failing"]
    rows = []
    for session in sessions:
        row = [session["level"], session["mode"], session["corner"]]
        before = baselines.get(f"{session['level']}/{session['mode']}/{session['corner']}")
        for check in ("setup", "hold"):
            figures = session["figures"][check]
            if before:
                row += [slack_text(before["figures"][check]["wns"]), before["figures"][check]["count"]]
            row += [slack_text(figures["wns"]), slack_text(figures["tns"]), figures["count"]]
        rows.append(row)
    lines += table(headers, rows)

    # CLASS TABLE
    ordered = sorted(classes.items(), key=lambda item: min(entry["path"]["slack"] for entry in item[1]))
    lines += ["", "Failing endpoints by class (the worst path of each class and level is described)", ""]
    rows = []
    shares = []
    for number, (key, entries) in enumerate(ordered, 1):
        check, kind, start_pattern, end_pattern = key
        for level in ("layer_engine", "brassica_car", "flat"):
            mine = [entry for entry in entries if entry["level"] == level]
            if not mine:
                continue
            worst = min(mine, key=lambda entry: entry["path"]["slack"])
            split = worst["split"]
            cells = split["cells"]
            parts = split["parts"]
            seen = sorted({f"{entry['mode']} {entry['corner'][:2]}" for entry in mine})
            rows.append([number, check, kind, f"{start_pattern} -> {end_pattern}", level,
                         len({entry["path"]["end"] for entry in mine}), f"{worst['path']['slack']:.3f}",
                         f"{cells['logic']}+{cells['repeaters']}", f"{worst['length']:.0f}",
                         split["limit"] + (f", then {split['second']}" if split["second"] else ""),
                         ", ".join(seen)])
            shares.append([number, level, worst["start_unit"], worst["end_unit"], f"{split['launch_latency']:.3f}",
                           f"{split['capture_latency']:.3f}", f"{split['budget']:.3f}", f"{parts['logic']:.3f}",
                           f"{parts['repeaters']:.3f}", f"{parts['wire']:.3f}", f"{parts['sram']:.3f}",
                           f"{parts['partition']:.3f}", f"{worst['span']:.0f}"])
    lines += table(["class", "check", "kind", "start unit -> end unit", "level", "endpoints", "worst", "cells",
                    "route um", "limited by", "modes and corners"], rows)
    lines += ["", "Shares of the worst path of each class and level (ns)", ""]
    lines += table(["class", "level", "start", "end", "launch clk", "capture clk", "budget", "logic", "repeaters",
                    "wire", "SRAM", "view arc", "span um"], shares)

    # CLOCKS
    # The clock report takes each pin's latest arrival over all clocks, so in func its pix_clk
    # rows at the top include hclk at the collars' port 0 registers. The timing sessions count a
    # sink only where pix_clk alone reaches it. Modes with the same figures share a row.
    lines += ["", "pix_clk insertion delay at the register clock pins, late rise (ns)", ""]
    merged = {}
    for entry in arguments.clock_report:
        name, _, report = entry.partition("=")
        level, mode, corner = name.split("/")
        clock = read_clock_report(Path(report)).get("pix_clk")
        if clock is None:
            raise ReportError(f"{report}: no pix_clk row")
        figures = (clock["sinks"], f"{clock['min']:.3f}", f"{clock['mean']:.3f}", f"{clock['max']:.3f}",
                   f"{clock['spread']:.3f}")
        merged.setdefault((level, "clock_report.tcl", corner, figures), []).append(mode)
    for session in sessions:
        clock = session["clocks"].get("pix_clk")
        if clock is None:
            raise ReportError(f"{session['level']} {session['mode']} {session['corner']}: no pix_clk latencies")
        figures = (clock["sinks"], f"{clock['min']:.3f}", f"{clock['mean']:.3f}", f"{clock['max']:.3f}",
                   f"{clock['spread']:.3f}")
        merged.setdefault((session["level"], "what_if_timing.tcl", session["corner"], figures), []).append(
            session["mode"])
    rows = [[level, script, corner, ", ".join(modes), *figures]
            for (level, script, corner, figures), modes in merged.items()]
    lines += table(["level", "script", "corner", "modes", "sinks", "min", "mean", "max", "skew"], rows)

    # SRAM PINS
    if arguments.sram_report:
        lines += ["", "SRAM pins and read-data capture against the 0.5 ns margin (estimates: typical SRAM view)", ""]
        rows = []
        for entry in arguments.sram_report:
            name, _, report = entry.partition("=")
            mode, corner = name.split("/")
            found, under, untimed = read_sram_report(Path(report))
            worst_in = min(found, key=lambda row: row["worst_in"])
            worst_capture = min(found, key=lambda row: row["worst_capture"])
            rows.append([mode, corner, f"{worst_in['worst_in']:.3f}", f"{worst_in['macro']}/{worst_in['in_pin']}",
                         f"{worst_capture['worst_capture']:.3f}", worst_capture["capture_pin"], under, untimed])
        lines += table(["mode", "corner", "worst in", "at pin", "worst capture", "at register pin", "under margin",
                        "held, not timed"], rows)

    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # EXCERPT
    # The worst paths of each class and level. A flat list that repeats the top's is named, not
    # printed again.
    if arguments.excerpt:
        excerpt = [arguments.title] if arguments.title else []
        excerpt += [
            "Times in ns. Cells are sky130_fd_sc_hd__ unless named in full. Launch and capture give the",
            "clock edge and the clock's arrival at the register, or at the budget's reference pin for a",
            "port. A bound that ignores clock latency shows none. Each stage is a cell's delay with the",
            "wire into it, and the last one is the wire into the endpoint. Route is the Manhattan length",
            "from cell to cell along the path in the routed database.",
        ]
        if not ordered:
            excerpt += ["", "No endpoint fails in any session."]
        for number, (key, entries) in enumerate(ordered, 1):
            check, kind, start_pattern, end_pattern = key
            excerpt += ["", f"== class {number}: {check}, {kind}, {start_pattern} -> {end_pattern} =="]
            shown_by_level = {}
            for level in ("layer_engine", "brassica_car", "flat"):
                mine = sorted((entry for entry in entries if entry["level"] == level),
                              key=lambda entry: entry["path"]["slack"])
                shown = []
                for entry in mine:
                    if entry["path"]["end"] in [other["path"]["end"] for other in shown]:
                        continue
                    shown.append(entry)
                    if len(shown) == PATHS_PER_CLASS:
                        break
                if not shown:
                    continue
                count = len({entry["path"]["end"] for entry in mine})
                texts = [condensed_text(entry["condensed"]) for entry in shown]
                shown_by_level[level] = texts
                if level == "flat" and texts == shown_by_level.get("brassica_car"):
                    excerpt += ["", f"flat: {endpoints_text(count)}, the same paths and slacks as brassica_car"]
                    continue
                excerpt += ["", f"{level}: {endpoints_text(count)}, {len(shown)} worst shown"]
                for index, (entry, text) in enumerate(zip(shown, texts), 1):
                    split = entry["split"]
                    cells = split["cells"]
                    excerpt.append(f"{index}. {text[0]} ({entry['mode']}, {entry['corner']})")
                    excerpt += text[1:]
                    excerpt.append(f"   {cells['logic']} logic cells, {cells['repeaters']} repeaters, route "
                                   f"{entry['length']:.0f} um, limited by {split['limit']}")
        Path(arguments.excerpt).write_text("\n".join(excerpt) + "\n")

    endpoints = sum(len({(entry["level"], entry["path"]["end"]) for entry in entries}) for entries in classes.values())
    print(f"what_if_classes: {len(sessions)} sessions, {len(ordered)} classes, {endpoints} failing endpoints "
          f"over the levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
