# ============================================================================
# layout_files.py : DEF components and LEF footprints for the checks
# ============================================================================
import json
import re
from pathlib import Path

from common import fail, need_file

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")


def read_setup(name, path):
    return json.loads(need_file(name, path).read_text())


def read_lef_sizes(name, paths):
    """Width and height in um of every MACRO of the LEF files."""
    sizes = {}
    for path in paths:
        text = need_file(name, path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(name, f"{path}: MACRO {macro} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            sizes[macro] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not sizes:
        fail(name, "no MACRO in the LEF files")
    return sizes


def read_def(name, path):
    """Units, die, rows and components of a DEF file."""
    text = need_file(name, path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(name, f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(name, f"{path}: COMPONENTS declares {section.group(1)}, read {len(components)}")
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append({"x": x / scale, "y": y / scale, "width": count_x * step_x / scale})
    return {"scale": scale, "die": [int(value) / scale for value in die.groups()],
            "components": components, "rows": rows}
