#!/usr/bin/env python3
# ============================================================================
# spares.py : spare-cell clusters of the routed layout against their plan
# ============================================================================
# The floorplan stage (flow/tomcod_csi/spares.tcl) writes the plan of the
# clusters, and the placement stage (flow/tomcod_csi/spares_reg.tcl) the
# plan of the reg_clk rows beside some of them: every spare cell with its
# cluster, master, place and orientation. This check reads a layout's DEF
# and fails when a planned spare is missing, moved, turned or resized, when
# the clusters or the rows of the plans differ in their mix, when a standard
# cell lies more than 30 um (Manhattan, centre to centre) from the nearest
# complete cluster, from the SLVT gates of every complete cluster or from
# the nearest SLVT spare flop on a core_clk leaf, or when a reg_clk register
# lies more than 30 um from the nearest spare flop on a reg_clk leaf. It
# prints the spares by type, with those that a metal change has taken (an
# output on a net other than its cluster's tie nets) and those left.
import argparse
import re
from collections import Counter
from pathlib import Path

from common import fail, need_file
from layout_files import PHYSICAL_ONLY, read_lef_sizes, read_setup

NAME = "spares"
LIMIT_UM = 30.0
PLACE_TOLERANCE_UM = 0.0005
PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN", "GCLK"}
TIE_NET = re.compile(r"^spare_\d+_(hi|lo)$")
REG_CLOCK = "reg_clk"
CORE_CLOCK = "core_clk"
SLVT_ROLE = re.compile(r"^spare_\d+_\w*slvt")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")

# Cells of the kit by name: edge-triggered flops and latches (all clocked
# on CLK), and the cells that a clock passes through on its way to a pin.
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
TREE_BUFFER = re.compile(r"^(BUF|HB)")
TREE_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
DEPTH = 64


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


def read_lef_outputs(paths):
    """Output pin names of every MACRO of the LEF files."""
    outputs = {}
    for path in paths:
        text = need_file(NAME, path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            outputs[macro] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b",
                                                                   body, re.M | re.S)
                              if re.search(r"DIRECTION\s+OUTPUT\b", pin_body)}
    return outputs


def read_components(path, text):
    """Placed components of a DEF: instance to (master, x, y, orient), in um."""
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


def read_nets(path, text):
    """Connections of a DEF's nets: net to [(instance, pin)], a port as ("PIN", name),
    and the input ports."""
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(NAME, f"{path}: no NETS section")
    nets = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            if entry.strip():
                fail(NAME, f"{path}: unparsed net {entry.strip()[:80]!r}")
            continue
        net, rest = match.groups()
        nets[net.replace("\\", "")] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin
                                        in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
    if len(nets) != int(section.group(1)):
        fail(NAME, f"{path}: NETS declares {section.group(1)}, read {len(nets)}")
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    inputs = set()
    for entry in (pins.group(1).split(";") if pins else []):
        match = re.match(r"\s*-\s+(\S+).*\+\s+DIRECTION\s+INPUT\b", entry, re.S)
        if match:
            inputs.add(match.group(1).replace("\\", ""))
    return nets, inputs


def used_spares(nets):
    """Spares with an output on a net other than a cluster's tie net."""
    used = set()
    for net, connections in nets.items():
        if TIE_NET.match(net):
            continue
        for instance, pin in connections:
            if instance.startswith(PREFIX) and pin in OUTPUT_PINS:
                used.add(instance)
    return used


def clock_port(net, drivers, pin_nets, components, through_gates):
    """Input port that drives a clock net, through buffers, and through
    inverters and clock gates when through_gates is set; None if another
    cell or nothing drives it on the way."""
    for _depth in range(DEPTH):
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = components[instance][0]
        if TREE_BUFFER.match(master):
            net = pin_nets.get((instance, "A"))
        elif through_gates and TREE_INVERTER.match(master):
            net = pin_nets.get((instance, "A"))
        elif through_gates and CLOCK_GATE.match(master):
            net = pin_nets.get((instance, "CLK"))
        else:
            return None
    return None


def mix_problems(plan, kind):
    """Clusters (or rows) of a plan whose mix of masters differs from the most common one."""
    mixes = {}
    for _instance, (cluster, master, *_rest) in plan.items():
        mixes.setdefault(cluster, Counter())[master] += 1
    reference = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0][0]
    problems = [f"{kind} {cluster} of the plan has another mix of cells"
                for cluster, mix in sorted(mixes.items()) if tuple(sorted(mix.items())) != reference]
    return mixes, problems


def centre(sizes, master, x, y):
    if master not in sizes:
        fail(NAME, f"no LEF for {master}")
    width, height, _kind = sizes[master]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tomcod_csi/6_final.def")
    parser.add_argument("--plan", default="build/tomcod_csi/reports/spares_plan.tsv")
    parser.add_argument("--reg-plan", help="plan of the reg_clk rows (default: spares_reg_plan.tsv beside --plan)")
    parser.add_argument("--setup", default="build/setup/setup.json")
    args = parser.parse_args()
    reg_plan_file = args.reg_plan or str(Path(args.plan).with_name("spares_reg_plan.tsv"))
    setup = read_setup(NAME, args.setup)
    lefs = setup["cell_lefs"] + setup["macro_lefs"]
    sizes = read_lef_sizes(NAME, lefs)
    outputs = read_lef_outputs(lefs)
    plan = read_plan(args.plan)
    reg_plan = read_plan(reg_plan_file)
    text = need_file(NAME, args.def_file).read_text()
    components = read_components(args.def_file, text)
    nets, input_ports = read_nets(args.def_file, text)
    del text

    # Every cluster of the plan has the same mix of masters, and so has
    # every reg_clk row, which extends a cluster of the plan.
    mixes, problems = mix_problems(plan, "cluster")
    reg_mixes, reg_problems = mix_problems(reg_plan, "reg_clk row of")
    problems += reg_problems
    problems += [f"reg_clk row of {cluster} has no cluster in the plan" for cluster in sorted(reg_mixes)
                 if cluster not in mixes]

    # The SLVT spares are the roles named *slvt*, and each is an SLVT cell.
    slvt_plan = {instance: entry for instance, entry in plan.items() if SLVT_ROLE.match(instance)}
    problems += [f"{instance} is planned as {master}, not an SLVT cell"
                 for instance, (_cluster, master, *_rest) in sorted(slvt_plan.items())
                 if not SLVT_MASTER.search(master)]
    if not any(not FLOP.match(entry[1]) for entry in slvt_plan.values()):
        problems.append("the plan holds no SLVT spare gate")
    if not any(FLOP.match(entry[1]) for entry in slvt_plan.values()):
        problems.append("the plan holds no SLVT spare flop")

    # Each planned spare stands where the plan put it, as planned. A cluster
    # is complete while its own cells do, whatever its reg_clk row.
    complete = {cluster: True for cluster in mixes}
    misplaced = set()
    for instance, (cluster, master, x, y, orient) in sorted(list(plan.items()) + list(reg_plan.items())):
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
        misplaced.add(instance)
        if instance in plan:
            complete[cluster] = False
    extra = sorted(name for name in components if name.startswith(PREFIX) and name not in plan
                   and name not in reg_plan)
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

    # Centres of the SLVT gates of each complete cluster, as one set
    slvt_boxes = {}
    for instance, (cluster, master, x, y, _orient) in slvt_plan.items():
        if not complete[cluster] or FLOP.match(master) or not SLVT_MASTER.search(master):
            continue
        width, height, _kind = sizes[master]
        box = slvt_boxes.setdefault(cluster, [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    slvt_centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in slvt_boxes.values()]

    # Distance of every standard cell to its nearest complete cluster, and
    # to the nearest complete cluster's SLVT gates
    worst, worst_cell, cells = -1.0, "", []
    slvt_worst, slvt_worst_cell = -1.0, ""
    for name, (master, x, y, _orient) in components.items():
        if name.startswith(PREFIX) or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            fail(NAME, f"{args.def_file}: no LEF for {master} ({name})")
        if sizes[master][2] == "BLOCK":
            continue
        cx, cy = centre(sizes, master, x, y)
        cells.append((name, cx, cy))
        distance = min((abs(cx - px) + abs(cy - py) for px, py in centres), default=float("inf"))
        if distance > worst:
            worst, worst_cell = distance, name
        distance = min((abs(cx - px) + abs(cy - py) for px, py in slvt_centres), default=float("inf"))
        if distance > slvt_worst:
            slvt_worst, slvt_worst_cell = distance, name
    if not cells:
        fail(NAME, f"{args.def_file} has no standard cell")

    # reg_clk reach. A register is a flop whose CLK traces back to port
    # reg_clk through buffers, inverters and clock gates. A spare flop
    # counts only on a free-running leaf: its CLK net traces to the port
    # through buffers alone. Lockup latches are scan cells and not counted.
    drivers, pin_nets = {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin in input_ports:
                    drivers[net] = (instance, pin)
                continue
            pin_nets[(instance, pin)] = net
            if instance not in components:
                fail(NAME, f"{args.def_file}: net {net} connects {instance}, which is no component")
            if pin in outputs.get(components[instance][0], ()):
                drivers[net] = (instance, pin)
    registers, latches, reg_spares, spares_elsewhere = [], 0, [], []
    slvt_flops, slvt_flops_elsewhere = [], []
    for name, (master, x, y, _orient) in components.items():
        if not (FLOP.match(master) or LATCH.match(master)):
            continue
        clock_net = pin_nets.get((name, "CLK"))
        if name.startswith(PREFIX):
            if not FLOP.match(master):
                continue
            leaf = clock_net and clock_port(clock_net, drivers, pin_nets, components, False)
            if leaf == REG_CLOCK:
                reg_spares.append((name, *centre(sizes, master, x, y)))
            elif name in reg_plan:
                root = clock_net and clock_port(clock_net, drivers, pin_nets, components, True)
                spares_elsewhere.append(f"{name} ({root or 'not a clock'})")
            # An SLVT spare flop counts where it stands as planned, in SLVT,
            # with its CLK on a free-running core_clk leaf.
            if name in slvt_plan and name not in misplaced and SLVT_MASTER.search(master):
                if leaf == CORE_CLOCK:
                    slvt_flops.append((name, *centre(sizes, master, x, y)))
                else:
                    root = clock_net and clock_port(clock_net, drivers, pin_nets, components, True)
                    slvt_flops_elsewhere.append(f"{name} ({root or 'not a clock'})")
        elif clock_net and clock_port(clock_net, drivers, pin_nets, components, True) == REG_CLOCK:
            if LATCH.match(master):
                latches += 1
            else:
                registers.append((name, *centre(sizes, master, x, y)))
    if not registers:
        fail(NAME, f"{args.def_file} has no flop on {REG_CLOCK}, so its reach cannot be judged")
    reg_worst, reg_worst_register, reg_worst_spare = -1.0, "", ""
    for name, rx, ry in registers:
        distance, spare = min(((abs(rx - sx) + abs(ry - sy), spare) for spare, sx, sy in reg_spares),
                              default=(float("inf"), "none"))
        if distance > reg_worst:
            reg_worst, reg_worst_register, reg_worst_spare = distance, name, spare

    # Distance of every standard cell to its nearest SLVT spare flop
    flop_worst, flop_worst_cell, flop_worst_spare = -1.0, "", ""
    for name, cx, cy in cells:
        distance, spare = min(((abs(cx - sx) + abs(cy - sy), spare) for spare, sx, sy in slvt_flops),
                              default=(float("inf"), "none"))
        if distance > flop_worst:
            flop_worst, flop_worst_cell, flop_worst_spare = distance, name, spare

    counts = Counter(components[name][0] for name in components if name.startswith(PREFIX))
    used = used_spares(nets)
    used_counts = Counter(components[name][0] for name in used if name in components)
    print(f"{NAME}: {len(mixes)} clusters planned, {len(boxes)} complete, {len(reg_mixes)} with a reg_clk row, "
          f"{sum(counts.values())} spare cells in {args.def_file}, {len(used)} used by a metal change")
    print(f"  {'master':24} {'placed':>6} {'used':>5} {'left':>5}")
    for master, count in sorted(counts.items()):
        print(f"  {master:24} {count:6d} {used_counts[master]:5d} {count - used_counts[master]:5d}")
    for name in sorted(used):
        print(f"  used: {name}")
    print(f"{NAME}: {len(cells)} standard cells, farthest {worst:.1f} um from a complete cluster ({worst_cell})")
    print(f"{NAME}: {len(slvt_boxes)} complete clusters with SLVT gates, farthest standard cell {slvt_worst:.1f} um "
          f"from their SLVT gates ({slvt_worst_cell})")
    print(f"{NAME}: {len(slvt_flops)} SLVT spare flops on {CORE_CLOCK} leaves, farthest standard cell "
          f"{flop_worst:.1f} um from one ({flop_worst_cell} to {flop_worst_spare})")
    for name in slvt_flops_elsewhere:
        print(f"  not on a {CORE_CLOCK} leaf: {name}")
    print(f"{NAME}: {len(registers)} flops on {REG_CLOCK} ({latches} lockup latches not counted), "
          f"{len(reg_spares)} spare flops on {REG_CLOCK} leaves, farthest register {reg_worst:.1f} um "
          f"from one ({reg_worst_register} to {reg_worst_spare})")
    for name in spares_elsewhere:
        print(f"  not on a {REG_CLOCK} leaf: {name}")
    if worst > LIMIT_UM:
        problems.append(f"{worst_cell} is {worst:.1f} um from the nearest complete cluster, over {LIMIT_UM:.0f} um")
    if slvt_worst > LIMIT_UM:
        problems.append(f"{slvt_worst_cell} is {slvt_worst:.1f} um from the SLVT gates of the nearest complete "
                        f"cluster, over {LIMIT_UM:.0f} um")
    if flop_worst > LIMIT_UM:
        problems.append(f"{flop_worst_cell} is {flop_worst:.1f} um from the nearest SLVT spare flop on a "
                        f"{CORE_CLOCK} leaf ({flop_worst_spare}), over {LIMIT_UM:.0f} um")
    if reg_worst > LIMIT_UM:
        problems.append(f"{reg_worst_register} is {reg_worst:.1f} um from the nearest spare flop on a "
                        f"{REG_CLOCK} leaf ({reg_worst_spare}), over {LIMIT_UM:.0f} um")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {NAME}: {len(boxes)} of {len(mixes)} clusters complete, farthest cell {worst:.1f} um, "
          f"SLVT gates {slvt_worst:.1f} um, SLVT flops {flop_worst:.1f} um, {REG_CLOCK} reach {reg_worst:.1f} um "
          f"(limits {LIMIT_UM:.0f} um), {len(problems)} problems")
    raise SystemExit(1 if problems else 0)


if __name__ == "__main__":
    main()
