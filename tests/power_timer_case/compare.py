"""Compares the power timer check's results with the recorded ones, or records them."""
import argparse
import csv
import sys

TOLERANCE = 0.005


def timer_lines(path):
    results = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("timer_case: "):
                continue
            fields = line.split()[1:]
            way, kind, name = fields[0], fields[1], fields[2] if len(fields) > 2 else ""
            if kind == "pin":
                results[f"{way} pin {name} density"] = fields[3]
                results[f"{way} pin {name} duty"] = fields[4]
                results[f"{way} pin {name} origin"] = fields[5]
            elif kind == "power":
                for column, value in zip(("internal_uw", "switching_uw", "leakage_uw"), fields[3:6]):
                    results[f"{way} power {name} {column}"] = value
            elif kind == "clocks":
                results[f"{way} clocks"] = name
            else:
                sys.exit(f"compare: unparsed line in {path}: {line.strip()}")
    if not results:
        sys.exit(f"compare: no results in {path}")
    return results


def split_rows(path):
    results = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            results[f"split {row['section']} {row['kind']} total_mw"] = row["total_mw"]
    if not results:
        sys.exit(f"compare: no rows in {path}")
    return results


def same(recorded, measured):
    try:
        recorded_value, measured_value = float(recorded), float(measured)
    except ValueError:
        return recorded == measured
    return abs(recorded_value - measured_value) <= TOLERANCE * abs(recorded_value) + 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True)
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--timer", action="append", required=True)
    parser.add_argument("--split", required=True)
    arguments = parser.parse_args()

    measured = {}
    for path in arguments.timer:
        measured.update(timer_lines(path))
    measured.update(split_rows(arguments.split))

    # The sign-off way sums the same instances that the split's timer total holds.
    signoff_uw = sum(float(value) for key, value in measured.items() if key.startswith("signoff power "))
    split_uw = float(measured["split figure timer_total total_mw"]) * 1e3
    if abs(signoff_uw - split_uw) > TOLERANCE * signoff_uw:
        sys.exit(f"compare: FAIL the split's timer total {split_uw:.4f} uW differs from the sign-off way's {signoff_uw:.4f} uW")

    if arguments.record:
        with open(arguments.expected, "w") as output:
            output.write("# Written by tests/power_timer_case/compare.py --record from the runs of make test-power-timer.\n")
            for key in sorted(measured):
                output.write(f"{key}\t{measured[key]}\n")
        print(f"compare: recorded {len(measured)} results in {arguments.expected}")
        return

    recorded = {}
    with open(arguments.expected) as expected:
        for line in expected:
            if line.startswith("#") or not line.strip():
                continue
            key, value = line.rstrip("\n").split("\t")
            recorded[key] = value
    changed = []
    for key in sorted(set(recorded) | set(measured)):
        if key not in measured or key not in recorded or not same(recorded[key], measured[key]):
            changed.append(f"{key}: recorded {recorded.get(key, 'nothing')}, now {measured.get(key, 'nothing')}")
    for line in changed:
        print(f"compare: changed {line}")
    if changed:
        sys.exit(f"compare: FAIL {len(changed)} of {len(recorded)} results differ from {arguments.expected}")
    print(f"compare: PASS {len(recorded)} results as recorded, split total {split_uw:.4f} uW, sign-off way {signoff_uw:.4f} uW")


if __name__ == "__main__":
    main()
