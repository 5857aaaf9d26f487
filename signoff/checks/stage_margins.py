#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : stage margins against the drift to sign-off
# ============================================================================
import argparse
import json
import re
from pathlib import Path

from common import fail, need_file
from layout_files import read_setup

NAME = "stage_margins"
STAGES = [("place", "3_place"), ("cts", "4_cts"), ("grt", "5_1_grt"), ("drt", "5_2_route")]
# Placement repairs no hold and times ideal clocks, so its hold slack is
# not compared.
HOLD_STAGES = ("cts", "grt", "drt")
SLACK = re.compile(r"^worst slack (max|min) (-?[\d.]+|INF|-INF)\s*$", re.M)


def stage_slack(report):
    """Last setup and hold worst slack (ps) that the stage's report gives."""
    found = {}
    for kind, value in SLACK.findall(need_file(NAME, report).read_text()):
        found[kind] = float(value)
    if "max" not in found:
        fail(NAME, f"{report} has no 'worst slack max' line")
    return found["max"], found.get("min")


def signoff_slack(path, corner):
    """Sign-off's setup slack at the slow corner in func, and its worst hold slack."""
    report = json.loads(need_file(NAME, path).read_text())
    figures = report.get("figures", {})
    setup = figures.get(f"setup_slack_func_{corner}_ns")
    hold = figures.get("hold_slack_ns")
    if setup is None or hold is None:
        fail(NAME, f"{path} has no setup_slack_func_{corner}_ns or hold_slack_ns figure "
                   f"(verdict {report.get('verdict')})")
    return 1000.0 * setup, 1000.0 * hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/tomcod_csi/reports")
    parser.add_argument("--signoff", default="build/signoff/tomcod_csi/report.json")
    parser.add_argument("--corner", default="SS", help="sign-off's name of the slow corner")
    parser.add_argument("--setup", default="build/setup/setup.json")
    args = parser.parse_args()
    margins = read_setup(NAME, args.setup).get("margins")
    if not margins:
        fail(NAME, f"{args.setup} has no stage margins")
    final_setup, final_hold = signoff_slack(args.signoff, args.corner)

    # Drift is the stage's slack less sign-off's, so a positive drift is
    # optimism that the stage's margin must cover.
    print(f"{'stage':6} {'slack':>8} {'drift':>8} {'margin':>7}   hold {'slack':>7} {'drift':>7} {'margin':>7}")
    misses = []
    worst = None
    for stage, report in STAGES:
        if stage not in margins:
            fail(NAME, f"the set-up has no margin for {stage}")
        setup, hold = stage_slack(Path(args.reports) / f"{report}.rpt")
        drift = setup - final_setup
        margin = float(margins[stage]["setup"])
        hold_text = "      -       -       -"
        if stage in HOLD_STAGES:
            if hold is None:
                fail(NAME, f"{report}.rpt has no 'worst slack min' line")
            hold_drift = hold - final_hold
            hold_margin = float(margins[stage]["hold"])
            hold_text = f"{hold:7.1f} {hold_drift:7.1f} {hold_margin:7.1f}"
            if hold_drift > hold_margin:
                misses.append(f"{stage} hold drift {hold_drift:.1f} ps over its {hold_margin:.0f} ps margin")
        print(f"{stage:6} {setup:8.1f} {drift:8.1f} {margin:7.1f}        {hold_text}")
        if drift > margin:
            misses.append(f"{stage} setup drift {drift:.1f} ps over its {margin:.0f} ps margin")
        if worst is None or drift - margin > worst[1] - worst[2]:
            worst = (stage, drift, margin)
    figure = (f"sign-off setup slack {final_setup:.1f} ps; worst stage {worst[0]}, drift {worst[1]:.1f} ps "
              f"against {worst[2]:.0f} ps margin")
    if misses:
        print(f"FAIL {NAME}: {figure}; " + "; ".join(misses))
        raise SystemExit(1)
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
