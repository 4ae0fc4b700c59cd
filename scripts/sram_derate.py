#!/usr/bin/env python3
"""Derive the SRAM's timing derate at each sign-off corner from the kit's Liberty files."""

import argparse
import bisect
import glob
import math
import os
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SIBLING = "sram_1rw1r_32_256_8_sky130"
CELL_PREFIX = "sky130_fd_sc_hd__"

SLEW_NS = 0.1     # input and clock transition of the representative arcs
LOAD_PF = 0.005   # about three gate loads and a short wire
MARGIN = 0.10     # sign-off's derate on a typical-only view, kept around the scaled estimate


class LibertyError(Exception):
    pass


# LIBERTY READING
def read_text(path):
    if not os.path.isfile(path):
        raise LibertyError(f"missing file {path}")
    with open(path, encoding="ascii", errors="replace") as handle:
        return handle.read()


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+', re.S)


def tokens(text, where):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{where}: cannot read text at offset {position}: {text[position:position + 40]!r}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append(word.strip('"') if word.startswith('"') else word)
    return found


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or name in child.args)]


def parse_group(words, start, where):
    """Parse 'kind ( args ) { body }' from words[start]; return the group and the index after it."""
    kind = words[start]
    if words[start + 1] != "(":
        raise LibertyError(f"{where}: expected '(' after {kind}")
    index = start + 2
    args = []
    while words[index] != ")":
        if words[index] != ",":
            args.append(words[index])
        index += 1
    index += 1
    if words[index] != "{":
        raise LibertyError(f"{where}: expected '{{' after {kind}({', '.join(args)})")
    group = Group(kind, args)
    index += 1
    while words[index] != "}":
        name = words[index]
        if words[index + 1] == ":":
            value = []
            index += 2
            while words[index] != ";":
                value.append(words[index])
                index += 1
            group.attributes[name] = " ".join(value)
            index += 1
        elif words[index + 1] == "(":
            close = words.index(")", index + 2)
            if close + 1 < len(words) and words[close + 1] == "{":
                child, index = parse_group(words, index, where)
                group.children.append(child)
            else:
                group.complex.setdefault(name, []).append([word for word in words[index + 2:close] if word != ","])
                index = close + 1
                if words[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"{where}: unexpected {name!r} in {kind}({', '.join(args)})")
    return group, index + 1


def block_at(text, start, where):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise LibertyError(f"{where}: unbalanced braces")


class Library:
    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)
        self.text = read_text(path)
        first_cell = re.search(r'^\s*cell\s*\(', self.text, re.M)
        if not first_cell:
            raise LibertyError(f"{self.name}: no cell group")
        header = self.text[:first_cell.start()]
        self.conditions = {}
        for key in ("nom_process", "nom_voltage", "nom_temperature"):
            match = re.search(rf'^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;', header, re.M)
            if not match:
                raise LibertyError(f"{self.name}: no {key}")
            self.conditions[key] = float(match.group(1))
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)', header):
            template, _ = parse_group(tokens(block_at(header, match.start(), self.name), self.name), 0, self.name)
            self.templates[template.args[0]] = template
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)', self.text, re.M)
            if not match:
                raise LibertyError(f"{self.name}: no cell {name}")
            where = f"{self.name} cell {name}"
            self.cells[name], _ = parse_group(tokens(block_at(self.text, match.start(), where), where), 0, where)
        return self.cells[name]

    def table(self, cell, pin, related, timing_type, kind):
        where = f"{self.name} {cell}/{pin} from {related} ({timing_type}) {kind}"
        owner = self.cell(cell)
        pins = owner.find("pin", pin)
        if not pins:
            for bus in owner.find("bus"):
                pins += bus.find("pin", pin)
        if len(pins) != 1:
            raise LibertyError(f"{where}: {len(pins)} pins named {pin}")
        timings = [group for group in pins[0].find("timing")
                   if group.attributes.get("related_pin") == related
                   and group.attributes.get("timing_type", "combinational") == timing_type]
        if len(timings) != 1:
            raise LibertyError(f"{where}: {len(timings)} matching timing groups")
        tables = timings[0].find(kind)
        if len(tables) != 1:
            raise LibertyError(f"{where}: {len(tables)} tables")
        return Table(tables[0], self.templates, where)


def numbers(entries, where):
    values = []
    for entry in entries:
        for field in entry.split(","):
            field = field.strip()
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise LibertyError(f"{where}: {field!r} is not a number") from None
    return values


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template = templates.get(group.args[0]) if group.args else None
        indexes = []
        for key in ("index_1", "index_2"):
            source = group.complex.get(key) or (template.complex.get(key) if template else None)
            if source:
                indexes.append(numbers(source[0], where))
        if "values" not in group.complex:
            raise LibertyError(f"{where}: no values")
        rows = [numbers([row], where) for row in group.complex["values"][0]]
        self.index = indexes
        self.rows = rows
        shape = [len(index) for index in indexes] or [1]
        if len(indexes) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise LibertyError(f"{where}: values are not {shape[0]} x {shape[1]}")
        if len(indexes) == 1 and sum(len(row) for row in rows) != shape[0]:
            raise LibertyError(f"{where}: values do not match index_1")
        if not indexes and (len(rows) != 1 or len(rows[0]) != 1):
            raise LibertyError(f"{where}: a table without indexes must be scalar")

    def flat(self):
        return [value for row in self.rows for value in row]

    def at(self, first, second=None):
        if len(self.index) != 2 or second is None:
            raise LibertyError(f"{self.where}: a two-dimensional table is needed")
        (low_1, high_1, weight_1), (low_2, high_2, weight_2) = (
            bracket(self.index[0], first, self.where), bracket(self.index[1], second, self.where))
        row_low = self.rows[low_1][low_2] * (1 - weight_2) + self.rows[low_1][high_2] * weight_2
        row_high = self.rows[high_1][low_2] * (1 - weight_2) + self.rows[high_1][high_2] * weight_2
        return row_low * (1 - weight_1) + row_high * weight_1


def bracket(index, value, where):
    if not index[0] <= value <= index[-1]:
        raise LibertyError(f"{where}: {value} lies outside the index {index[0]} to {index[-1]}")
    high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


# SRAM VIEWS
def sibling_ratio(libraries, view, reference, cell):
    """Mean ratio of the read data delay and the minimum period of two sibling views, element by element."""
    ratios = []
    for kind in ("cell_rise", "cell_fall"):
        one = libraries[view].table(cell, "dout0[31:0]", "clk0", "falling_edge", kind)
        other = libraries[reference].table(cell, "dout0[31:0]", "clk0", "falling_edge", kind)
        if one.index != other.index or len(one.flat()) != len(other.flat()):
            raise LibertyError(f"{view} and {reference}: the read data tables have different indexes")
        ratios += [a / b for a, b in zip(one.flat(), other.flat())]
    period = [libraries[name].table(cell, "clk0", "clk0", "minimum_period", "rise_constraint").flat()[0]
              for name in (view, reference)]
    power = [clock_power(libraries[name], cell) for name in (view, reference)]
    return sum(ratios) / len(ratios), min(ratios), max(ratios), period[0] / period[1], power[0] / power[1]


def clock_power(library, cell):
    where = f"{library.name} {cell}/clk0 internal power"
    pins = library.cell(cell).find("pin", "clk0")
    groups = pins[0].find("internal_power") if len(pins) == 1 else []
    if not groups or len(groups[0].find("rise_power")) != 1:
        raise LibertyError(f"{where}: not found")
    return Table(groups[0].find("rise_power")[0], library.templates, where).flat()[0]


def sibling_checks(library, cell):
    values = set()
    for pin, kind in (("addr0[7:0]", "setup_rising"), ("addr0[7:0]", "hold_rising"), ("csb0", "setup_rising")):
        for edge in ("rise_constraint", "fall_constraint"):
            values.add((kind, tuple(library.table(cell, pin, "clk0", kind, edge).flat())))
    return sorted(values)


# STANDARD CELLS
ARCS = [
    ("buf_2", "X", "A", "combinational"),
    ("inv_2", "Y", "A", "combinational"),
    ("nand2_1", "Y", "A", "combinational"),
    ("dfxtp_1", "Q", "CLK", "rising_edge"),
]


def cell_delay(library):
    """Geometric mean over the representative arcs of the mean rise and fall delay."""
    logs = []
    for cell, pin, related, timing_type in ARCS:
        name = CELL_PREFIX + cell
        delays = [library.table(name, pin, related, timing_type, kind).at(SLEW_NS, LOAD_PF)
                  for kind in ("cell_rise", "cell_fall")]
        logs.append(math.log(sum(delays) / 2))
    return math.exp(sum(logs) / len(logs))


def flop_setup(library):
    table = library.table(CELL_PREFIX + "dfxtp_1", "D", "CLK", "setup_rising", "rise_constraint")
    fall = library.table(CELL_PREFIX + "dfxtp_1", "D", "CLK", "setup_rising", "fall_constraint")
    return max(table.at(SLEW_NS, SLEW_NS), fall.at(SLEW_NS, SLEW_NS))


def at_temperature(delays, temperature):
    """Linear in temperature between two views of one process and voltage."""
    (low_t, low_d), (high_t, high_d) = sorted(delays.items())
    return low_d + (high_d - low_d) * (temperature - low_t) / (high_t - low_t)


def at_voltage(delays, voltage):
    """Power law in voltage between two views of one process and temperature (straight in log-log)."""
    (low_v, low_d), (high_v, high_d) = sorted(delays.items())
    exponent = math.log(high_d / low_d) / math.log(high_v / low_v)
    return low_d * (voltage / low_v) ** exponent


# DERIVATION
def derive(pdk_root):
    sram_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "lib")
    cell_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    lines = []
    say = lines.append

    own_views = sorted(os.path.basename(path) for path in glob.glob(os.path.join(sram_dir, SRAM + "_*.lib")))
    if own_views != [f"{SRAM}_TT_1p8V_25C.lib"]:
        raise LibertyError(f"expected the typical view of {SRAM} alone, found {own_views or 'none'}")
    own = Library(os.path.join(sram_dir, own_views[0]))
    own_delay = own.table(SRAM, "dout0[31:0]", "clk0", "falling_edge", "cell_rise").flat()
    say(f"views of {SRAM}: {', '.join(own_views)} (read data {min(own_delay):.3f} to {max(own_delay):.3f} ns)")

    views = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]
    found = sorted(os.path.basename(path) for path in glob.glob(os.path.join(sram_dir, SIBLING + "_*.lib")))
    say(f"views of {SIBLING}: {', '.join(found)}")
    sibling = {view: Library(os.path.join(sram_dir, f"{SIBLING}_{view}.lib")) for view in views}
    ratio = {}
    for view in views[1:]:
        mean, low, high, period, power = sibling_ratio(sibling, view, "TT_1p8V_25C", SIBLING)
        ratio[view] = mean
        say(f"sibling {view} / TT_1p8V_25C: read data x{mean:.4f} (x{low:.4f} to x{high:.4f}), minimum period x{period:.4f},"
            f" clock pin energy x{power:.4f}")
    checks = {view: sibling_checks(sibling[view], SIBLING) for view in views}
    if all(checks[view] == checks["TT_1p8V_25C"] for view in views):
        shown = ", ".join(f"{kind} {values[0]:g} ns" for kind, values in checks["TT_1p8V_25C"])
        say(f"sibling setup and hold: the same in every view ({shown})")
    else:
        say("sibling setup and hold: differ between views")

    libraries = {}

    def cells(corner):
        if corner not in libraries:
            libraries[corner] = Library(os.path.join(cell_dir, f"{CELL_PREFIX}{corner}.lib"))
        return libraries[corner]

    present = sorted(re.sub(rf"^{CELL_PREFIX}|\.lib$", "", os.path.basename(path))
                     for path in glob.glob(os.path.join(cell_dir, CELL_PREFIX + "*.lib")) if "ccsnoise" not in path)
    say(f"standard cell corners: {', '.join(present)}")
    delay = {}
    for corner in ("tt_025C_1v80", "tt_100C_1v80", "ss_100C_1v60", "ss_n40C_1v60", "ss_n40C_1v76",
                   "ff_n40C_1v95", "ff_100C_1v95", "ff_n40C_1v76"):
        delay[corner] = cell_delay(cells(corner))
        say(f"cells {corner}: delay {delay[corner] * 1000:.1f} ps, x{delay[corner] / delay['tt_025C_1v80']:.4f} of tt_025C_1v80,"
            f" dfxtp_1 setup {flop_setup(cells(corner)) * 1000:.1f} ps")

    # Voltage: the sibling's own step to 1.7 V (1.9 V), and the cells' step on to the corner's supply.
    slow_cells_1v70 = at_voltage({1.60: delay["ss_n40C_1v60"], 1.76: delay["ss_n40C_1v76"]}, 1.70)
    step_slow = delay["ss_n40C_1v60"] / slow_cells_1v70
    fast_cells_1v90 = at_voltage({1.76: delay["ff_n40C_1v76"], 1.95: delay["ff_n40C_1v95"]}, 1.90)
    step_fast = delay["ff_n40C_1v95"] / fast_cells_1v90
    cells_1v70_step = slow_cells_1v70 / at_voltage({1.60: delay["ss_n40C_1v60"], 1.76: delay["ss_n40C_1v76"]}, 1.80)
    say(f"voltage: sibling 1.7 V x{ratio['TT_1p7V_25C']:.4f}, cells (ss, -40 C) 1.8 to 1.7 V x{cells_1v70_step:.4f},"
        f" 1.7 to 1.6 V x{step_slow:.4f}")
    say(f"voltage: sibling 1.9 V x{ratio['TT_1p9V_25C']:.4f}, cells (ff, -40 C) 1.9 to 1.95 V x{step_fast:.4f}")
    voltage_slow = ratio["TT_1p7V_25C"] * step_slow
    voltage_fast = ratio["TT_1p9V_25C"] * step_fast

    # Temperature: the cells' own, at each corner's process and supply.
    slow_25 = at_temperature({-40: delay["ss_n40C_1v60"], 100: delay["ss_100C_1v60"]}, 25)
    temperature_slow = delay["ss_100C_1v60"] / slow_25
    fast_25 = at_temperature({-40: delay["ff_n40C_1v95"], 100: delay["ff_100C_1v95"]}, 25)
    temperature_fast = delay["ff_n40C_1v95"] / fast_25
    temperature_typical = delay["tt_100C_1v80"] / delay["tt_025C_1v80"]
    say(f"temperature: cells ss 1.60 V 25 to 100 C x{temperature_slow:.4f}, tt 1.80 V 25 to 100 C x{temperature_typical:.4f},"
        f" ff 1.95 V 25 to -40 C x{temperature_fast:.4f}")
    say(f"temperature: sibling 100 C x{ratio['TT_1p8V_100C']:.3f} and 0 C x{ratio['TT_1p8V_0C']:.3f}, rejected")

    sensitivity = math.log(ratio["TT_1p7V_25C"]) / math.log(cells_1v70_step)
    say(f"voltage: sibling against cells from 1.8 to 1.7 V, x{sensitivity:.3f} in log; at that sensitivity 1.8 to 1.6 V"
        f" would be x{ratio['TT_1p7V_25C'] * step_slow ** sensitivity:.4f}, not taken")
    say(f"whole corner: cells ss_100C_1v60 x{delay['ss_100C_1v60'] / delay['tt_025C_1v80']:.4f},"
        f" ff_n40C_1v95 x{delay['ff_n40C_1v95'] / delay['tt_025C_1v80']:.4f} of tt_025C_1v80, not taken")

    # The cells run faster hot at these supplies. That inversion is not credited to the SRAM, whose
    # bit lines leak more when hot, so temperature may only widen the derate.
    corners = {
        "ss_100C_1v60": (ratio["SS_1p8V_25C"], voltage_slow, max(1.0, temperature_slow, temperature_typical)),
        "tt_025C_1v80": (1.0, 1.0, 1.0),
        "ff_n40C_1v95": (ratio["FF_1p8V_25C"], voltage_fast, min(1.0, temperature_fast)),
    }
    factors = {}
    say("")
    say(f"{'corner':<14} {'process':>8} {'voltage':>8} {'temp':>8} {'scale':>8} {'late':>6} {'early':>6}"
        f" {'setup':>6} {'hold':>6}")
    for corner, (process, voltage, temperature) in corners.items():
        scale = process * voltage * temperature
        late = math.ceil(max(1 + MARGIN, scale * (1 + MARGIN)) * 100 - 1e-9) / 100
        early = math.floor(min(1 - MARGIN, scale * (1 - MARGIN)) * 100 + 1e-9) / 100
        factors[corner] = (late, early, late, 1 + MARGIN)
        say(f"{corner:<14} {process:8.4f} {voltage:8.4f} {temperature:8.4f} {scale:8.4f} {late:6.2f} {early:6.2f}"
            f" {late:6.2f} {1 + MARGIN:6.2f}")
    return lines, factors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--tcl", action="store_true", help="print the factors as the constraints' dict")
    options = parser.parse_args()
    if not options.pdk_root:
        print("sram_derate: ERROR no PDK_ROOT", file=sys.stderr)
        return 2
    try:
        lines, factors = derive(options.pdk_root)
    except (LibertyError, OSError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"sram_derate: ERROR {error}", file=sys.stderr)
        return 2
    if options.tcl:
        for corner, values in factors.items():
            print(f"    {corner} {{{' '.join(f'{value:.2f}' for value in values)}}}")
    else:
        for line in lines:
            print(f"sram_derate: {line}" if line else "")
    return 0


if __name__ == "__main__":
    sys.exit(main())
