#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells among the placed instances
# ============================================================================
import argparse

from common import fail
from layout_files import PHYSICAL_ONLY, read_def

NAME = "slvt_share"
LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tomcod_csi/6_final.def")
    args = parser.parse_args()

    # Fill, decap and tap cells carry no logic and are left out of the count.
    components = read_def(NAME, args.def_file)["components"]
    cells = [master for _, master in components if not PHYSICAL_ONLY.match(master)]
    if not cells:
        fail(NAME, f"no instance in {args.def_file}")
    flavours = {"L": 0, "R": 0, "SL": 0, "other": 0}
    for master in cells:
        suffix = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
        flavours[suffix if suffix in flavours else "other"] += 1
    share = 100.0 * flavours["SL"] / len(cells)
    print(f"instances {len(cells)}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, "
          f"other {flavours['other']} (macros)")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} {NAME}: SLVT {share:.2f}% of {len(cells)} instances (limit {LIMIT_PCT:.0f}%)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
