#!/usr/bin/env python3
# ============================================================================
# view_sdc.py : mode constraints without input drivers
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

NAME = "view_sdc"
DRIVER = re.compile(r"^\s*set_driving_cell\b")
SOURCE = re.compile(r"^(\s*source\s+)(\S+)(.*)$")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def statements(text):
    """Lines of the file, with backslash continuations joined to their first line."""
    joined = []
    for line in text.splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] += "\n" + line
        else:
            joined.append(line)
    return joined


def rewrite(path, out_dir, root, written, dropped):
    """Writes a copy of one SDC file, and of every project SDC that it sources."""
    if path.resolve() in written:
        return written[path.resolve()]
    if not path.is_file():
        fail(f"missing file {path}")
    target = out_dir / path.name
    written[path.resolve()] = target
    lines = []
    for statement in statements(path.read_text()):
        if DRIVER.match(statement):
            dropped.append(f"{path}: {statement.strip()}")
            continue
        source = SOURCE.match(statement)
        if source:
            sourced = Path(source.group(2))
            local = sourced if sourced.is_absolute() else root / sourced
            # Only the project's own constraints are copied; others are sourced as they stand.
            if local.suffix == ".sdc" and root in local.resolve().parents:
                copy = rewrite(local, out_dir, root, written, dropped)
                statement = f"{source.group(1)}{copy}{source.group(3)}"
        lines.append(statement)
    target.write_text("\n".join(lines) + "\n")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+", help="the mode's SDC files, as sign-off reads them")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--root", default=".", help="project root that relative paths start from")
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    written, dropped = {}, []
    for sdc in args.sdc:
        rewrite(root / sdc, out_dir, root, written, dropped)

    # A model written with a driver counts it into every arc, so a mode
    # without one to drop has changed and is refused.
    if not dropped:
        fail(f"no set_driving_cell in {' '.join(args.sdc)} or the files it sources")
    for line in dropped:
        print(f"dropped {line}")
    for source, target in written.items():
        print(f"wrote {target} from {source}")


if __name__ == "__main__":
    main()
