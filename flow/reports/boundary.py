#!/usr/bin/env python3
# ============================================================================
# boundary.py : worst boundary slacks of a sign-off run, by interface
# ============================================================================
import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
SESSIONS = [("func", "SS", "slow"), ("func", "FF", "fast"), ("shift", "SS", "slow"), ("shift", "FF", "fast")]
LABELS = {"channel": "Channel input", "report": "Report", "axi": "AXI4-Lite", "irq": "irq",
          "test": "Test ports", "core_rst_n": "core_rst_n", "reg_rst_n": "reg_rst_n"}
TIMEOUT_S = 1800


def fail(message):
    sys.exit(f"boundary: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="folder of a whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--setup", default="build/setup/setup.tcl")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--run", required=True, help="run name for the table's title line")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    rows = {}
    for mode, corner, role in SESSIONS:
        spef = args.signoff / "parasitics" / f"{corner}.spef"
        for path in (spef, args.def_file):
            if not path.is_file():
                fail(f"missing file {path}")
        tsv = args.work / f"{mode}.{corner}.tsv"
        tsv.unlink(missing_ok=True)
        env = dict(os.environ, BOUNDARY_SETUP=args.setup, BOUNDARY_THREADS=args.threads, BOUNDARY_MODE=mode,
                   BOUNDARY_CORNER=corner, BOUNDARY_ROLE=role, BOUNDARY_LIBERTY=str(args.signoff / "liberty"),
                   BOUNDARY_LAYOUT=str(args.def_file), BOUNDARY_SPEF=str(spef), BOUNDARY_TSV=str(tsv))
        log = tsv.with_suffix(".log")
        try:
            with open(log, "w") as stream:
                done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(SCRIPT)], env=env,
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{mode} {corner} timed out, see {log}")
        if done.returncode != 0 or not tsv.is_file():
            fail(f"{mode} {corner} exited with {done.returncode}, see {log}")
        with open(tsv) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[(row["interface"], mode, corner)] = row
        print(f"boundary: {mode} {corner} done")

    def number(text):
        if text == "-":
            return None
        try:
            return float(text)
        except ValueError:
            fail(f"unparsed slack {text!r}")

    # Setup at SS, hold the worse of SS and FF
    table = []
    for mode in ("func", "shift"):
        for name, label in LABELS.items():
            if name.endswith("rst_n") and mode == "shift":
                continue
            slow, fast = rows.get((name, mode, "SS")), rows.get((name, mode, "FF"))
            if slow is None or fast is None:
                fail(f"no row for {name} in {mode}")
            cells = [label, "both" if name.endswith("rst_n") else mode]
            for key, check in (("input_setup", "setup"), ("input_hold", "hold"),
                               ("output_setup", "setup"), ("output_hold", "hold")):
                if check == "setup":
                    value = number(slow[key])
                else:
                    values = [v for v in (number(slow[key]), number(fast[key])) if v is not None]
                    value = min(values) if values else None
                cells.append("" if value is None or name.endswith("rst_n") and check == "hold"
                             else f"{value:,.1f}")
            table.append(cells)
    widths = [max(len(row[i]) for row in table + [["Interface", "Mode", "Input setup", "Input hold",
                                                   "Output setup", "Output hold"]]) for i in range(6)]
    rule = "  ".join("=" * width for width in widths)
    print(f"Boundary slacks in ps, run {args.run}, from {args.signoff} and {args.def_file}")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(
        ["Interface", "Mode", "Input setup", "Input hold", "Output setup", "Output hold"], widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
