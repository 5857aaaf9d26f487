#!/usr/bin/env python3
# ============================================================================
# config_period.py : core period of a sign-off configuration, in ps
# ============================================================================
# Prints CORE_PERIOD_PS from the configuration's own mode tables, which the
# constraints read (constraints/tomcod_csi.period.sdc). Both modes must set
# the same value; anything else stops with a message and exit 1.
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"config_period: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: config_period.py signoff/NAME.toml")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path}: no such configuration")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    modes = config.get("mode", [])
    if not modes:
        fail(f"{path}: no mode tables")
    periods = {}
    for mode in modes:
        value = mode.get("vars", {}).get("CORE_PERIOD_PS")
        if value is None:
            fail(f"{path}: mode {mode.get('name', '?')} sets no CORE_PERIOD_PS")
        try:
            period = float(value)
        except ValueError:
            fail(f"{path}: mode {mode.get('name', '?')}: CORE_PERIOD_PS = {value!r} is not a number")
        periods[mode.get("name", "?")] = period
    if len(set(periods.values())) != 1:
        fail(f"{path}: the modes set different core periods: {periods}")
    period = next(iter(periods.values()))
    print(f"{period:g}")


if __name__ == "__main__":
    main()
