#!/usr/bin/env python3
# ============================================================================
# spares.py : spare-cell clusters of the routed layout against their plan
# ============================================================================
# The floorplan stage (flow/tomcod_csi/spares.tcl) writes the plan: every
# spare cell with its cluster, master, place and orientation. This check
# reads a layout's DEF and fails when a planned spare is missing, moved,
# turned or resized, when the clusters of the plan differ in their mix, or
# when a standard cell lies more than 30 um (Manhattan, centre to centre)
# from the nearest complete cluster. It prints the spares by type, with
# those that a metal change has taken (an output on a net other than its
# cluster's tie nets) and those left.
import argparse
import re
from collections import Counter

from common import fail, need_file
from layout_files import PHYSICAL_ONLY, read_lef_sizes, read_setup

NAME = "spares"
LIMIT_UM = 30.0
PLACE_TOLERANCE_UM = 0.0005
PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN", "GCLK"}
TIE_NET = re.compile(r"^spare_\d+_(hi|lo)$")


def read_plan(path):
    """Planned spares: instance to (cluster, master, x, y, orient)."""
    plan = {}
    header = None
    for number, line in enumerate(need_file(NAME, path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["cluster", "instance", "master", "x_um", "y_um", "orient"]:
                fail(NAME, f"{path}:{number}: unexpected header {line!r}")
            continue
        if len(fields) != 6:
            fail(NAME, f"{path}:{number}: unparsed line {line!r}")
        cluster, instance, master, x, y, orient = fields
        try:
            plan[instance] = (cluster, master, float(x), float(y), orient)
        except ValueError:
            fail(NAME, f"{path}:{number}: unparsed line {line!r}")
    if not plan:
        fail(NAME, f"{path} plans no spare cell")
    return plan


def read_components(path):
    """Placed components of a DEF: instance to (master, x, y, orient), in um."""
    text = need_file(NAME, path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        fail(NAME, f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            fail(NAME, f"{path}: unparsed component {entry.strip()[:80]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            fail(NAME, f"{path}: component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(place.group(2)) / scale,
                                              int(place.group(3)) / scale, place.group(4))
    if len(components) != int(section.group(1)):
        fail(NAME, f"{path}: COMPONENTS declares {section.group(1)}, read {len(components)}")
    return components


def used_spares(path):
    """Spares with an output on a net other than a cluster's tie net."""
    text = need_file(NAME, path).read_text()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(NAME, f"{path}: no NETS section")
    used = set()
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            continue
        net, rest = match.groups()
        if TIE_NET.match(net.replace("\\", "")):
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
            instance = instance.replace("\\", "")
            if instance.startswith(PREFIX) and pin in OUTPUT_PINS:
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tomcod_csi/6_final.def")
    parser.add_argument("--plan", default="build/tomcod_csi/reports/spares_plan.tsv")
    parser.add_argument("--setup", default="build/setup/setup.json")
    args = parser.parse_args()
    setup = read_setup(NAME, args.setup)
    sizes = read_lef_sizes(NAME, setup["cell_lefs"] + setup["macro_lefs"])
    plan = read_plan(args.plan)
    components = read_components(args.def_file)

    # Every cluster of the plan has the same mix of masters.
    mixes = {}
    for instance, (cluster, master, *_rest) in plan.items():
        mixes.setdefault(cluster, Counter())[master] += 1
    reference = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0][0]
    problems = [f"cluster {cluster} of the plan has another mix of cells"
                for cluster, mix in sorted(mixes.items()) if tuple(sorted(mix.items())) != reference]

    # Each planned spare stands where the plan put it, as planned.
    complete = {cluster: True for cluster in mixes}
    for instance, (cluster, master, x, y, orient) in sorted(plan.items()):
        found = components.get(instance)
        if found is None:
            problems.append(f"{instance} ({master}) is missing")
        elif found[0] != master:
            problems.append(f"{instance} is {found[0]}, planned {master}")
        elif abs(found[1] - x) > PLACE_TOLERANCE_UM or abs(found[2] - y) > PLACE_TOLERANCE_UM:
            problems.append(f"{instance} stands at ({found[1]:.3f}, {found[2]:.3f}), planned ({x:.3f}, {y:.3f})")
        elif found[3] != orient and not (found[3], orient) in (("N", "R0"), ("FS", "MX")):
            problems.append(f"{instance} is turned {found[3]}, planned {orient}")
        else:
            continue
        complete[cluster] = False
    extra = sorted(name for name in components if name.startswith(PREFIX) and name not in plan)
    problems += [f"{name} is not in the plan" for name in extra[:5]]

    # Cluster centres, from the planned cells of the complete clusters
    boxes = {}
    for instance, (cluster, master, x, y, _orient) in plan.items():
        if not complete[cluster]:
            continue
        if master not in sizes:
            fail(NAME, f"no LEF for {master}")
        width, height, _kind = sizes[master]
        box = boxes.setdefault(cluster, [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]

    # Distance of every standard cell to its nearest complete cluster
    worst, worst_cell, cells = -1.0, "", 0
    for name, (master, x, y, _orient) in components.items():
        if name.startswith(PREFIX) or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            fail(NAME, f"{args.def_file}: no LEF for {master} ({name})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            continue
        cells += 1
        cx, cy = x + width / 2, y + height / 2
        distance = min((abs(cx - px) + abs(cy - py) for px, py in centres), default=float("inf"))
        if distance > worst:
            worst, worst_cell = distance, name
    if cells == 0:
        fail(NAME, f"{args.def_file} has no standard cell")

    counts = Counter(components[name][0] for name in components if name.startswith(PREFIX))
    used = used_spares(args.def_file)
    used_counts = Counter(components[name][0] for name in used if name in components)
    print(f"{NAME}: {len(mixes)} clusters planned, {len(boxes)} complete, "
          f"{sum(counts.values())} spare cells in {args.def_file}, {len(used)} used by a metal change")
    print(f"  {'master':24} {'placed':>6} {'used':>5} {'left':>5}")
    for master, count in sorted(counts.items()):
        print(f"  {master:24} {count:6d} {used_counts[master]:5d} {count - used_counts[master]:5d}")
    for name in sorted(used):
        print(f"  used: {name}")
    print(f"{NAME}: {cells} standard cells, farthest {worst:.1f} um from a complete cluster ({worst_cell})")
    if worst > LIMIT_UM:
        problems.append(f"{worst_cell} is {worst:.1f} um from the nearest complete cluster, over {LIMIT_UM:.0f} um")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {NAME}: {len(boxes)} of {len(mixes)} clusters complete, farthest cell {worst:.1f} um "
          f"(limit {LIMIT_UM:.0f} um), {len(problems)} problems")
    raise SystemExit(1 if problems else 0)


if __name__ == "__main__":
    main()
