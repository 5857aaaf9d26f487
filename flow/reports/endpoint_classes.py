#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py : failing setup endpoints of a sign-off run, by class
# ============================================================================
# Reads the slack rows of a sign-off run's timing tables (timing/MODE/CORNER/
# sta.tsv) and counts the endpoints under a slack bound by the class of path:
# the startpoint's register group and the endpoint's unit. Prints an RST table.
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# (class, startpoint pattern, endpoint pattern), first match wins
CLASSES = [
    ("Gram operand select", r"^u_projection\.token_q", r"^u_projection\.g_point"),
    ("Projection point", r"^u_projection\.g_point", r"^u_projection\.g_point"),
    ("Lane multiplier", r"^g_lane\[\d+\]\.u_lane", r"^g_lane\[\d+\]\.u_lane"),
    ("Beam former", r"^u_projection\.u_beam", r"^u_projection\.u_beam"),
    ("Input port", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("Output port", r".", r"^[a-z_]+(\[\d+\])?$"),
]


def fail(message):
    sys.exit(f"endpoint_classes: {message}")


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "Other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps")
    parser.add_argument("--run", required=True, help="run name for the table's title line")
    args = parser.parse_args()
    table = args.signoff / "timing" / args.mode / args.corner / "sta.tsv"
    if not table.is_file():
        fail(f"missing file {table}")
    classes = defaultdict(list)
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) < 7:
            fail(f"{table}: slack row with {len(fields)} fields: {line}")
        rows += 1
        slack_ps = float(fields[4]) * 1000.0
        if slack_ps < args.below:
            end = fields[5].rsplit("/", 1)[0]
            start = fields[6].rsplit("/", 1)[0]
            classes[classify(start, end)].append((slack_ps, start, end))
    if rows == 0:
        fail(f"{table}: no setup slack rows")
    total = sum(len(ends) for ends in classes.values())
    print(f"Setup endpoints under {args.below:g} ps, mode {args.mode} at {args.corner}, run {args.run}: "
          f"{total} of {rows}")
    print()
    bar = "=" * 24 + "  " + "=" * 9 + "  " + "=" * 9 + "  " + "=" * 10 + "  " + "=" * 60
    print(bar)
    print(f"{'Class':24}  {'Endpoints':>9}  {'Worst ps':>9}  {'Sum ps':>10}  Worst path (start to end)")
    print(bar)
    for name, ends in sorted(classes.items(), key=lambda item: min(e[0] for e in item[1])):
        worst = min(ends)
        print(f"{name:24}  {len(ends):9d}  {worst[0]:9.1f}  {sum(e[0] for e in ends):10.1f}  "
              f"{worst[1]} to {worst[2]}")
    print(bar)


if __name__ == "__main__":
    main()
