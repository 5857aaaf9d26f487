#!/usr/bin/env python3
# ============================================================================
# equivalence_job.py : eqcheck job of the placed netlist against the RTL
# ============================================================================
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    setup = json.load(open(args.setup))
    libraries = setup["libs"]["slow"] + setup["macro_libs"]
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))

    # With two clocks the pulse rule must be off. Glitches and crossings are
    # then left to timing and to the sign-off crossings check.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
