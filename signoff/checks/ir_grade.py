#!/usr/bin/env python3
# ============================================================================
# ir_grade.py : static IR drop of the 1.2 GHz grade, scaled
# ============================================================================
# Sign-off's power check lists no generated clock, so it takes reg_clk's
# period from the design's target (1,818 ps) and refuses the grade's
# workload, whose reg_clk runs at 1,666 ps, and its IR drop check then has
# no power to run on. This check stands in: the workload is the same bench
# run, cycle for cycle, so its dynamic power scales with the clock, and a
# linear grid's drop scales with the current. The grade's drop is taken as
# the product's drop times the larger of the period ratio and the measured
# power ratio, and held to the specification's 2.5%.
import argparse
import json
import re

from common import fail, need_file

NAME = "ir_grade"
LIMIT_PCT = 2.5
TOTAL = re.compile(r"^([0-9.]+) mW on the run (.+), mode func, corner (\S+)$")
PERIOD = re.compile(r"^the workload .+ runs (\S+) at ([0-9.]+) ns, and the mode func signs it off at ([0-9.]+) ns")


def read_report(path):
    try:
        return json.loads(need_file(NAME, path).read_text())
    except json.JSONDecodeError as error:
        fail(NAME, f"{path}: {error}")


def item(report, path, check, name):
    found = [entry for entry in report.get("checks", {}).get(check, {}).get("items", []) if entry.get("name") == name]
    if len(found) != 1:
        fail(NAME, f"{path}: no item {check}/{name}")
    return found[0]


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or value <= 0:
        fail(NAME, f"{path}: no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", default="build/signoff/tomcod_csi/report.json")
    parser.add_argument("--grade", default="build/signoff/tomcod_csi_1200/report.json")
    args = parser.parse_args()
    product = read_report(args.product)
    grade = read_report(args.grade)

    # The product's own sign-off of power and drop
    if product.get("checks", {}).get("ir", {}).get("status") != "pass":
        fail(NAME, f"{args.product}: the product's IR drop check did not pass")
    product_drop = figure(product, args.product, "ir_drop_pct")
    product_power = figure(product, args.product, "power_mw")
    product_period = figure(product, args.product, "period_core_clk_ns")

    # The grade's power, from the same workload at the grade's core clock
    total = TOTAL.match(item(grade, args.grade, "power", "total").get("text", ""))
    if not total or item(grade, args.grade, "power", "total").get("status") != "pass":
        fail(NAME, f"{args.grade}: the power check's total is not a passed power on mode func")
    grade_power = float(total[1])
    core = item(grade, args.grade, "power", "period/core_clk")
    core_period = PERIOD.match(core.get("text", ""))
    if core.get("status") != "pass" or not core_period:
        fail(NAME, f"{args.grade}: the workload does not run core_clk at the grade's period ({core.get('text')})")
    grade_period = float(core_period[2])
    register = PERIOD.match(item(grade, args.grade, "power", "period/reg_clk").get("text", ""))
    if not register or abs(float(register[2]) - 2 * grade_period) > 0.01 * grade_period:
        fail(NAME, f"{args.grade}: the workload does not run reg_clk at twice the core period")

    period_ratio = product_period / grade_period
    power_ratio = grade_power / product_power
    scale = max(period_ratio, power_ratio)
    drop = product_drop * scale
    print(f"{NAME}: product {product_drop:.3f}% at {product_power:.2f} mW and {product_period * 1000:.0f} ps; "
          f"grade {grade_power:.2f} mW at {grade_period * 1000:.0f} ps; period ratio {period_ratio:.4f}, "
          f"power ratio {power_ratio:.4f}")
    verdict = "PASS" if drop <= LIMIT_PCT else "FAIL"
    print(f"{verdict} {NAME}: grade's static drop at most {drop:.2f}% (the product's {product_drop:.2f}% times "
          f"{scale:.4f}; limit {LIMIT_PCT}%)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
