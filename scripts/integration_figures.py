#!/usr/bin/env python3
"""Pin heights and keep-out figures of a finished top, read from its final DEF."""
import argparse
import re
import sys
from collections import defaultdict

CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def statements(handle, section):
    words = []
    for line in handle:
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise CannotRun(f"the {section} section has no end")


def read_def(path):
    units = None
    die = None
    pins = {}
    wires = defaultdict(list)   # layer -> [(x0, y0, x1, y1)] centre lines of signal wires
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                for words in statements(handle, "PINS"):
                    name = words[1]
                    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                        continue
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                        pins[name] = (float(words[at + 2]), float(words[at + 3]), layer)
            elif line.startswith("NETS "):
                for words in statements(handle, "NETS"):
                    read_net(words, wires)
    if units is None or die is None:
        raise CannotRun(f"{path} gives no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    pins = {name: (x * scale, y * scale, layer) for name, (x, y, layer) in pins.items()}
    wires = {layer: [tuple(value * scale for value in segment) for segment in segments]
             for layer, segments in wires.items()}
    return die, pins, wires


def read_net(words, wires):
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL") and layer is not None:
            # A patch at the current point, or a point that no wire reaches.
            end = words.index(")", index)
            if word == "VIRTUAL":
                previous = (float(words[index + 2]), float(words[index + 3]))
            index = end + 1
            continue
        if word == "(" and layer is not None:
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                point = (float(x), float(y))
            else:
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            if previous is not None:
                wires[layer].append((previous[0], previous[1], point[0], point[1]))
            previous = point
            index = words.index(")", index) + 1
            continue
        if word in ("+", ";"):
            layer = None if word == ";" else layer
        index += 1


def pin_rows(pins, patterns):
    rows = []
    for label, pattern in patterns:
        heights = sorted(y for name, (x, y, layer) in pins.items() if re.fullmatch(pattern, name))
        if not heights:
            raise CannotRun(f"no pin matches {pattern}")
        rows.append((label, len(heights), heights[0], heights[-1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()
    die, pins, wires = read_def(arguments.def_path)
    x0, y0, x1, y1 = die
    print(arguments.title)
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {len(pins)} pins")

    # PINS
    lanes = [("scan lane 0 (bits 3:0, 16)", r"scan_(in|out)\[([0-3]|16)\]"),
             ("scan lane 1 (bits 7:4, 17)", r"scan_(in|out)\[([4-7]|17)\]"),
             ("scan lane 2 (bits 11:8, 18)", r"scan_(in|out)\[([89]|1[01]|18)\]"),
             ("scan lane 3 (bits 15:12, 19)", r"scan_(in|out)\[(1[2-5]|19)\]")]
    rows = pin_rows(pins, [("pix_clk", r"pix_clk"), ("hclk", r"hclk"),
                           ("host band", r"ahb_.*|strobe_.*|pix_rst_n|hresetn|test_mode|scan_en")]
                    + lanes + [("region codes", r"region_code\[\d+\]|region_valid")])
    for label, count, low, high in rows:
        span = f"{low:.2f}" if count == 1 else f"{low:.2f} to {high:.2f}"
        print(f"pins {label:32s} {count:4d}  centre heights {span} um")
    edges = defaultdict(int)
    for x, y, layer in pins.values():
        side = "west" if x < (x0 + x1) / 2 else "east"
        edges[(side, layer)] += 1
    for (side, layer), count in sorted(edges.items()):
        print(f"pins on the {side} edge, {layer}: {count}")

    # SIGNAL WIRES
    for layer in sorted(wires):
        segments = wires[layer]
        length = sum(abs(a - c) + abs(b - d) for a, b, c, d in segments)
        south = min(min(b, d) for a, b, c, d in segments) - y0
        north = y1 - max(max(b, d) for a, b, c, d in segments)
        west = min(min(a, c) for a, b, c, d in segments) - x0
        east = x1 - max(max(a, c) for a, b, c, d in segments)
        print(f"signal wire {layer}: {length:,.0f} um; nearest centre line to the south edge {south:.2f},"
              f" north {north:.2f}, west {west:.2f}, east {east:.2f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"integration_figures: ERROR {error}")
        sys.exit(CANNOT_RUN)
    except Exception as error:
        print(f"integration_figures: ERROR {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
