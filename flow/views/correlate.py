#!/usr/bin/env python3
# ============================================================================
# correlate.py : wrapper and port constraints for the model comparison
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

NAME = "correlate"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's netlist view")
    parser.add_argument("--sdc", required=True, help="the block's written constraints of the model's mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Wrapper
    # A top of the same port names holds the block once, so that one set of
    # constraints serves the flat layout and the model.
    text = Path(args.netlist).read_text()
    module = re.search(r"^module\s+(\S+)", text, re.M)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", text, re.M)
    if not module or not ports:
        fail(f"{args.netlist}: no module or ports")
    names = [name for _, _, name in ports]
    lines = [f"module correlation_top ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  {module.group(1)} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    (out / "top.v").write_text("\n".join(lines) + "\n")

    # Constraints
    # The model has no inner pins and no macro cells, so budgets count from
    # the clock edge and the macro derates go. Input drivers go as in the
    # model's own session, and the design is the wrapper.
    kept, dropped = [], 0
    for statement in Path(args.sdc).read_text().replace("\\\n", " ").splitlines():
        if statement.startswith(("set_driving_cell", "current_design")) or \
                statement.startswith("set_timing_derate") and "get_lib_cells" in statement:
            dropped += 1
            continue
        kept.append(re.sub(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", statement))
    if not dropped or not any(line.startswith("set_input_delay") for line in kept):
        fail(f"{args.sdc}: no input delays or nothing to drop")
    (out / "ports.sdc").write_text("\n".join(kept) + "\n")
    print(f"wrote {out / 'top.v'} with {len(names)} ports and {out / 'ports.sdc'} without {dropped} lines")


if __name__ == "__main__":
    main()
