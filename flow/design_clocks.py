#!/usr/bin/env python3
# ============================================================================
# design_clocks.py : a configuration's design file, with its own clocks
# ============================================================================
# Each sign-off configuration names a design file (its key "design"). The
# sign-off command reads the clocks of that file: the bench gets the first
# clock's period_ns as +period_ns, the constraints' target items and the
# power check's clock survey take target_ns. A speed grade therefore needs a
# design file whose clocks are its own and whose other entries are the
# product's.
#
# This script writes that file from the source design file (design.json),
# with period_ns and target_ns of each clock set to the period that the
# configuration's limits give the clock in mode func, after checking that
# the core period agrees with the configuration's CORE_PERIOD_PS. With
# --check it writes nothing: it rebuilds the file that the configuration
# names and fails when that file differs in anything, which covers a file
# that differs from the source in anything but the clocks.
#
#   design_clocks.py --source design.json --config signoff/NAME.toml --out FILE
#   design_clocks.py --source design.json --config signoff/NAME.toml --check [--design FILE]
#
# --design compares FILE in place of the file that the configuration names
# (the bad inputs of tests/cases/checks).
#
# Exit 0 on success, 1 on any failure (a missing or unreadable file, a clock
# without a period, a difference).
import argparse
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"design_clocks: FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read_toml(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def read_json(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def configuration(path):
    """The configuration with its included files' clock tables."""
    config = read_toml(path)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    clocks = list(config.get("timing", {}).get("clock", []))
    for name in includes:
        clocks += read_toml(Path(name)).get("timing", {}).get("clock", [])
    return config, clocks


def func_period(clocks, port):
    """The period that the limits give PORT in mode func (a table naming the
    port wins over a '*' table)."""
    named, wild = [], []
    for table in clocks:
        if "func" not in table.get("modes", ["func"]):
            continue
        names = table.get("name", [])
        if isinstance(names, str):
            names = [names]
        if port in names:
            named.append(table)
        elif "*" in names:
            wild.append(table)
    tables = named or wild
    periods = {table.get("period_ns") for table in tables}
    if len(periods) != 1 or None in periods:
        fail(f"the configuration's limits give {port} in mode func {len(periods)} periods ({sorted(map(str, periods))})")
    return periods.pop()


def core_period_ps(config, path):
    values = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in config.get("mode", [])}
    if len(values) != 1 or None in values:
        fail(f"{path}: the mode tables set CORE_PERIOD_PS {sorted(map(str, values))}, not one value")
    try:
        return float(values.pop())
    except ValueError:
        fail(f"{path}: CORE_PERIOD_PS is not a number")


def build(source, config_path):
    design = read_json(source)
    config, clocks = configuration(config_path)
    if not design.get("clocks"):
        fail(f"{source}: no clocks")
    for clock in design["clocks"]:
        period = func_period(clocks, clock["port"])
        clock["period_ns"] = period
        clock["target_ns"] = period
    core = design["clocks"][0]
    core_ps = core_period_ps(config, config_path)
    if abs(core["period_ns"] * 1000.0 - core_ps) > 0.0005:
        fail(f"{config_path}: CORE_PERIOD_PS {core_ps:g} against {core['port']} at {core['period_ns']} ns in the limits")
    return config, json.dumps(design, indent=2) + "\n"


def differences(old, new, where=""):
    """Key paths at which two JSON values differ."""
    if isinstance(old, dict) and isinstance(new, dict):
        found = []
        for key in sorted(set(old) | set(new)):
            if key not in old or key not in new:
                found.append(f"{where}/{key} (only in {'the file' if key in old else 'the rebuilt file'})")
            else:
                found += differences(old[key], new[key], f"{where}/{key}")
        return found
    if isinstance(old, list) and isinstance(new, list) and len(old) == len(new):
        found = []
        for index, (a, b) in enumerate(zip(old, new)):
            found += differences(a, b, f"{where}[{index}]")
        return found
    return [] if old == new else [f"{where or '/'}: {json.dumps(old)} against {json.dumps(new)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the source design file (design.json)")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="write the configuration's design file here")
    group.add_argument("--check", action="store_true",
                       help="rebuild the design file that the configuration names and compare")
    parser.add_argument("--design", help="with --check: compare this file in place of the configuration's")
    args = parser.parse_args()

    source, config_path = Path(args.source), Path(args.config)
    config, text = build(source, config_path)
    clocks = ", ".join(f"{c['port']} {c['period_ns']} ns" for c in json.loads(text)["clocks"])
    if args.out:
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
        print(f"design_clocks: wrote {out} from {source} with {clocks} ({config_path})")
        return

    named = args.design or config.get("design")
    if not named:
        fail(f"{config_path}: names no design file")
    named_path = Path(named)
    # A configuration whose design file is under the source's folder names
    # it from the project's root, as sign-off reads it.
    committed = read_json(named_path)
    if committed != json.loads(text) or named_path.read_text() != text:
        found = differences(committed, json.loads(text)) or ["layout of the text (not written by this script)"]
        for line in found:
            print(f"design_clocks:   {named_path}{line}" if line.startswith(("/", "[")) else f"design_clocks:   {named_path}: {line}",
                  file=sys.stderr)
        fail(f"{named_path} differs from {source} with the clocks of {config_path} in {len(found)} place(s)")
    print(f"design_clocks: PASS  {named_path} is {source} with {clocks} ({config_path})")


if __name__ == "__main__":
    main()
