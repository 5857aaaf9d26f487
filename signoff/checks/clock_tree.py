#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : insertion delay and skew of the routed clock trees
# ============================================================================
import argparse

from common import CHECKS, fail, need_file, run_openroad

NAME = "clock_tree"
INSERTION_PS = {"core_clk": 350.0, "reg_clk": 420.0}
SKEW_PS = 80.0
# Crossing skew of the release 2.0 base layers, from the balance of reg_clk
CROSSING_PS = 20.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tomcod_csi/6_final.def")
    parser.add_argument("--spef", default="build/tomcod_csi/checks/6_final.spef")
    parser.add_argument("--setup", default="build/setup/setup.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--logs", default="build/tomcod_csi/checks")
    args = parser.parse_args()
    need_file(NAME, args.def_file)
    need_file(NAME, args.setup)

    print(f"{'corner':8} {'clock':9} {'sinks':>6} {'insertion':>10} {'skew':>7} {'mean':>7}")
    misses = []
    worst = {"insertion": {}, "skew": 0.0, "crossing": 0.0}
    for corner in args.corners:
        env = {"CHECK_SETUP": args.setup, "CHECK_DEF": args.def_file, "CHECK_SPEF": args.spef,
               "CHECK_CORNER": corner}
        results = run_openroad(NAME, CHECKS / "clock_tree.tcl", f"{args.logs}/clock_tree_{corner}.log", env)
        clocks = {fields[2]: fields for fields in results if fields[0] == "clock"}
        crossings = [fields for fields in results if fields[0] == "crossing"]
        if set(clocks) != set(INSERTION_PS) or len(crossings) != 1:
            fail(NAME, f"incomplete results at {corner}: {results}")
        for clock, fields in sorted(clocks.items()):
            sinks, insertion, skew, mean = int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6])
            print(f"{corner:8} {clock:9} {sinks:6d} {insertion:10.1f} {skew:7.1f} {mean:7.1f}")
            worst["insertion"][clock] = max(worst["insertion"].get(clock, 0.0), insertion)
            worst["skew"] = max(worst["skew"], skew)
            if insertion > INSERTION_PS[clock]:
                misses.append(f"{clock} insertion {insertion:.1f} ps at {corner}")
            if skew > SKEW_PS:
                misses.append(f"{clock} skew {skew:.1f} ps at {corner} ({fields[7]} against {fields[8]})")
        count, skew = int(crossings[0][2]), float(crossings[0][3])
        if count == 0:
            fail(NAME, f"no register-to-register path between core_clk and reg_clk at {corner}")
        print(f"{corner:8} crossing  {count:6d} paths, worst skew {skew:.1f} ps ({crossings[0][4]})")
        worst["crossing"] = max(worst["crossing"], abs(skew))
        if abs(skew) > CROSSING_PS:
            misses.append(f"crossing skew {skew:.1f} ps at {corner} ({crossings[0][4]})")

    figure = (f"insertion core_clk {worst['insertion']['core_clk']:.1f} ps (limit {INSERTION_PS['core_clk']:.0f}), "
              f"reg_clk {worst['insertion']['reg_clk']:.1f} ps (limit {INSERTION_PS['reg_clk']:.0f}), "
              f"skew {worst['skew']:.1f} ps (limit {SKEW_PS:.0f}), crossing skew {worst['crossing']:.1f} ps "
              f"(limit {CROSSING_PS:.0f})")
    if misses:
        print(f"FAIL {NAME}: {figure}; " + "; ".join(misses))
        raise SystemExit(1)
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
