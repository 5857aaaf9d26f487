#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched source copy
# ============================================================================
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(path):
        copied = Path(prefix) / path
        if not copied.exists():
            sys.exit(f"eco_design: {path} is not in the copy {prefix}")
        return str(copied)

    # Sources, bench, specification and model come from the copy; bench
    # data stays the project's own.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    design["flow"]["sdc"] = list(design["flow"]["sdc"])

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out} ({len(design['files'])} sources, "
          f"{len(design['bench']['files'])} bench files from {prefix})")


if __name__ == "__main__":
    main()
