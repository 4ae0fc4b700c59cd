import sys
import tomllib


def mode_periods(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        raise ValueError(f"{path} has no modes")
    for mode in modes:
        value = mode.get("vars", {}).get("PIX_PERIOD_NS")
        if value is None:
            raise ValueError(f"{path}: mode {mode.get('name')} gives no PIX_PERIOD_NS")
        yield path, mode.get("name"), float(value)


# Every mode of every configuration must give the same period, so that the layout is built at the
# period that sign-off judges. Anything else prints nothing and exits 1.
def main(paths):
    periods = {}
    try:
        for path in paths:
            for config, mode, period in mode_periods(path):
                periods[(config, mode)] = period
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"grade_period: {error}", file=sys.stderr)
        return 1
    values = sorted(set(periods.values()))
    if len(values) != 1:
        listing = ", ".join(f"{config} {mode} {period:g}" for (config, mode), period in sorted(periods.items()))
        print(f"grade_period: the modes disagree: {listing}", file=sys.stderr)
        return 1
    print(f"{values[0]:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]) if len(sys.argv) > 1 else 1)
