#!/usr/bin/env python3
# ============================================================================
# metal_correlate.py : metal stage timing against a sign-off run
# ============================================================================
# Compares the endpoint slacks of make metal-timing (setup at SS, hold at
# FF, in each mode) with those of a sign-off run of the same layout
# (timing/MODE/SS/sta.tsv and timing/MODE/FF/sta.tsv). The error of an
# endpoint is the stage's slack less sign-off's, so a positive error is
# optimistic. Any unparsed line, missing table, or mode and check without
# a matched endpoint fails.
import argparse
import math
import sys
from pathlib import Path

SETUP_CHECKS = {"setup", "latch setup", "output setup"}
HOLD_CHECKS = {"hold", "output hold"}
CORNER_OF_CHECK = {"setup": "SS", "hold": "FF"}


def fail(message):
    print(f"metal_correlate: FAIL: {message}")
    sys.exit(1)


def read_stage(path):
    """(mode, check) -> {endpoint: slack in ps}"""
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "mode\tcheck\tendpoint\tslack_ps":
        fail(f"{path}:1: header is not mode, check, endpoint, slack_ps")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in CORNER_OF_CHECK or not fields[0] or not fields[2]:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            slack_ps = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack {fields[3]!r}")
        if not math.isfinite(slack_ps):
            fail(f"{path}:{number}: slack {fields[3]!r} is not a number")
        table = slacks.setdefault((fields[0], fields[1]), {})
        if fields[2] in table:
            fail(f"{path}:{number}: {fields[2]} listed twice for {fields[0]} {fields[1]}")
        table[fields[2]] = slack_ps
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def read_signoff(path, check):
    """Worst slack in ps of each endpoint of one check in a sign-off table"""
    if not path.is_file():
        fail(f"missing {path}")
    kinds = SETUP_CHECKS if check == "setup" else HOLD_CHECKS
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or fields[2] not in SETUP_CHECKS | HOLD_CHECKS:
            fail(f"{path}:{number}: unparsed slack line")
        if fields[2] not in kinds:
            continue
        try:
            slack_ps = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
        endpoint = fields[5]
        slacks[endpoint] = min(slack_ps, slacks.get(endpoint, slack_ps))
    if not slacks:
        fail(f"{path} has no {check} slack line")
    return slacks


def summary(errors, stage, signoff):
    """Count, mean error, mean and largest absolute error, and the most optimistic endpoint"""
    worst_error, worst_name = max(errors)
    return (len(errors), sum(error for error, _ in errors) / len(errors),
            sum(abs(error) for error, _ in errors) / len(errors), max(abs(error) for error, _ in errors),
            worst_error, f"{worst_name} (stage {stage[worst_name]:.2f}, sign-off {signoff[worst_name]:.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="endpoints.tsv of make metal-timing")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder of the same layout")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    # Ports are kept apart: their budgets count from a reference register
    # that each timer picks by itself, so their errors are not the wires'.
    stage = read_stage(Path(args.stage))
    modes = args.modes.split(",")
    for mode, check in stage:
        if mode not in modes:
            fail(f"{args.stage} holds mode {mode}, not one of {args.modes}")
    for mode in modes:
        for check in CORNER_OF_CHECK:
            if (mode, check) not in stage:
                fail(f"{args.stage} has no {check} endpoint of mode {mode}")
    print(f"{'mode':<6} {'check':<6} {'endpoints':<9} {'matched':>8} {'unmatched':>9} "
          f"{'mean ps':>8} {'mean abs':>8} {'max abs':>8} {'optimistic':>10}  most optimistic endpoint")
    totals = {}
    for (mode, check), stage_slacks in sorted(stage.items()):
        table = Path(args.signoff) / "timing" / mode / CORNER_OF_CHECK[check] / "sta.tsv"
        signoff_slacks = read_signoff(table, check)
        matched = sorted(set(stage_slacks) & set(signoff_slacks))
        if not matched:
            fail(f"no endpoint of {mode} {check} in both {args.stage} and {table}")
        unmatched = len(set(stage_slacks) ^ set(signoff_slacks))
        for kind in ("pins", "ports"):
            names = [name for name in matched if ("/" in name) == (kind == "pins")]
            if not names:
                continue
            errors = [(stage_slacks[name] - signoff_slacks[name], name) for name in names]
            totals.setdefault((check, kind), []).extend(
                (error, f"{name} in {mode}", stage_slacks[name], signoff_slacks[name]) for error, name in errors)
            count, mean, mean_abs, largest, worst, where = summary(errors, stage_slacks, signoff_slacks)
            print(f"{mode:<6} {check:<6} {kind:<9} {count:>8} {unmatched:>9} {mean:>+8.2f} {mean_abs:>8.2f} "
                  f"{largest:>8.2f} {worst:>+10.2f}  {where}")

    for check in ("setup", "hold"):
        if not totals.get((check, "pins")):
            fail(f"no {check} endpoint on a pin in {args.stage}")
        for kind in ("pins", "ports"):
            rows = totals.get((check, kind))
            if not rows:
                continue
            stage_slacks = {name: value for _, name, value, _ in rows}
            signoff_slacks = {name: value for _, name, _, value in rows}
            count, mean, mean_abs, largest, worst, where = summary(
                [(error, name) for error, name, _, _ in rows], stage_slacks, signoff_slacks)
            print(f"metal_correlate: {check} {kind}: {count} endpoints, mean error {mean:+.2f} ps, "
                  f"largest error {largest:.2f} ps, most optimistic {worst:+.2f} ps at {where}")


if __name__ == "__main__":
    main()
