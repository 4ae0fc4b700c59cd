#!/usr/bin/env python3
"""Writes a top's signal pin positions from a final DEF as a settings file of the layout."""
import argparse
import sys

CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def read_pins(path):
    units = None
    pins = []
    with open(path) as handle:
        words = []
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif inside and line.startswith("END PINS"):
                break
            elif inside:
                words.extend(line.split())
                if words and words[-1] == ";":
                    pin, words = words, []
                    if "USE" in pin and pin[pin.index("USE") + 1] in ("POWER", "GROUND"):
                        continue
                    status = "FIXED" if "FIXED" in pin else "PLACED"
                    if status not in pin or "LAYER" not in pin:
                        raise CannotRun(f"pin {pin[1]} has no layer or position")
                    at = pin.index(status)
                    pins.append((pin[1], int(pin[at + 2]), int(pin[at + 3]), pin[pin.index("LAYER") + 1]))
    if units is None or not pins:
        raise CannotRun(f"{path} gives no units or no signal pins")
    return [(name, x / units, y / units, layer) for name, x, y, layer in pins]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="the layout that the DEF is, for the file's first line")
    arguments = parser.parse_args()
    pins = read_pins(arguments.def_path)
    print(f"# Signal pin centres of {arguments.source}, in um, written by")
    print("# scripts/pin_table.py from its final DEF. The floorplan places every signal pin here, an")
    print("# east edge pin at its height on the die's east edge.")
    print("set pin_table {")
    for name, x, y, layer in pins:
        print(f"    {{{name}}} {x:.3f} {y:.3f} {layer}")
    print("}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"pin_table: ERROR {error}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
    except Exception as error:
        print(f"pin_table: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
