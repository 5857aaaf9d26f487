#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off workload power by group, unit, macro and flop
# ============================================================================
import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

NAME = "power_split"
ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import gen_setup  # noqa: E402

SUM_TOLERANCE = 0.005
GROUPS = ["macro clock pin", "macro stated", "sequential", "clock", "combinational", "physical"]

# Clock pin energies are read at this input slew. The flops' tables change by
# under 2% between 10 and 40 ps, and the macros' tables are flat.
CLOCK_SLEW_PS = 20.0

CHIP_ENABLE_PIN = "ce_in"
ENABLE_FLOP = re.compile(r"\$_[A-Z]*FF[A-Z]*E_")
LANE = re.compile(r"^g_lane\[\d+\]")
LANE_REGISTER_ROWS = 20

# Release 3.0 product estimate, mW at 909 ps
ESTIMATE_PERIOD_NS = 0.909
ESTIMATE = {
    "macro clock pin": 26.6,
    "macro stated": 13.5 + 1.16,
    "sequential": 16.6,
    "clock": 7.0,
    "combinational": 9.3,
}

# Free-running register groups outside the lanes, kept when gating gains this much
GATED_UNITS = ["u_ingest", "u_select", "u_sequencer"]
GAIN_FLOOR_MW = 0.3

UNIT_ORDER = [r"g_lane\[\d+\]", r"u_projection", r"u_ingest", r"u_select", r"u_sequencer", r"u_bank_\w+",
              r"u_cov_\w+", r"u_accumulator", r"u_regs", r"u_\w+", r"spares", r"clock tree", r"other"]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_text(path):
    need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_groups(text):
    tokens = list(tokens_of(text))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [item for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"Liberty statement not understood at '{token} {following}'")
    return root


def numbers_of(items):
    return [float(value) for item in items for value in item.replace("\\", "").split(",") if value.strip()]


def table_energy(group, templates, slew):
    values = numbers_of(group.attributes.get("values", []))
    if len(values) == 1:
        return values[0]
    index = numbers_of(group.attributes.get("index_1", [])) or templates.get(group.arguments[0], [])
    if len(index) != len(values):
        fail(f"power table {group.kind}({group.arguments[0]}) has {len(values)} values on {len(index)} slews")
    for position in range(1, len(index)):
        if slew <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            fraction = (slew - low) / (high - low)
            return values[position - 1] + fraction * (values[position] - values[position - 1])
    return values[0]


def duty_expression(when):
    text = when.replace("'", " '")
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1-{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced when '{when}'")
            result = inner
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            result = f"duty[{token!r}]"
        else:
            fail(f"when '{when}' not understood at '{token}'")
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            result = f"({result}*{right})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            right = both()
            result = f"({result}*(1-{right})+{right}*(1-{result}))"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            result = f"({result}+{right}-{result}*{right})"
        return result

    expression = either()
    if position != len(tokens):
        fail(f"when '{when}' not understood")
    pins = sorted(set(re.findall(r"duty\['([^']+)'\]", expression)))
    return eval(f"lambda duty: {expression}"), pins


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.clock_pin = ""
        self.clock_terms = []
        self.when_pins = []
        self.when_texts = []
        self.outputs = []


class Library:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        headers = list(CELL_HEADER.finditer(text))
        head = text[:headers[0].start()] if headers else text
        self.energy_unit = self.unit_of(head, r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', "cap") \
            * self.unit_of(head, r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', "volt") ** 2
        self.slew = CLOCK_SLEW_PS * 1e-12 / self.unit_of(head, r'time_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', "time")
        self.templates = {}
        for match in re.finditer(r'power_lut_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', head):
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
            self.templates[match.group(1)] = numbers_of([index.group(1)]) if index else []
        self.blocks = {}
        for position, match in enumerate(headers):
            end = headers[position + 1].start() if position + 1 < len(headers) else len(text)
            self.blocks[match.group(1)] = (match.start(), end)
        self.text = text

    @staticmethod
    def unit_of(head, pattern, what):
        scales = {"cap": {"ff": 1e-15, "pf": 1e-12}, "volt": {"v": 1.0, "mv": 1e-3},
                  "time": {"ps": 1e-12, "ns": 1e-9}}
        match = re.search(pattern, head, re.I)
        if not match or match.group(2).lower() not in scales[what]:
            fail(f"{what} unit missing or unknown in the Liberty header")
        return float(match.group(1)) * scales[what][match.group(2).lower()]

    def cell(self, name):
        start, end = self.blocks[name]
        block = self.text[start:end]
        if re.search(r"clock_gating_integrated_cell\s*:", block):
            kind = "clock gate"
        elif re.search(r"^\s*memory\s*\(", block, re.M):
            kind = "macro"
        elif re.search(r"^\s*ff\s*\(", block, re.M):
            kind = "flip-flop"
        elif re.search(r"^\s*latch\s*\(", block, re.M):
            kind = "latch"
        elif re.search(r"direction\s*:\s*output", block):
            kind = "logic"
        else:
            fail(f"{self.path}: cell {name} has no flop, latch, memory, clock gate or output")
        cell = Cell(name, kind)
        if kind in ("macro", "flip-flop"):
            self.read_clock_pin(cell, parse_groups(block))
        return cell

    def read_clock_pin(self, cell, root):
        top = root.groups[0]
        pins = [pin for pin in top.find("pin") if pin.attributes.get("clock") == "true"]
        if len(pins) != 1:
            fail(f"{self.path}: cell {cell.name} has {len(pins)} clock pins")
        cell.clock_pin = pins[0].arguments[0]
        cell.outputs = [pin.arguments[0] for pin in top.find("pin") if pin.attributes.get("direction") == "output"]
        for power in pins[0].find("internal_power"):
            energy = 0.0
            for edge in ("rise_power", "fall_power"):
                for table in power.find(edge):
                    energy += table_energy(table, self.templates, self.slew)
            # The timer averages the rise and fall energies of each group and
            # weights the group by the duty of its when condition.
            energy = energy / 2 * self.energy_unit
            if "when" in power.attributes:
                duty, pins_used = duty_expression(power.attributes["when"])
                cell.when_texts.append(power.attributes["when"])
            else:
                duty, pins_used = (lambda duty: 1.0), []
            cell.clock_terms.append((energy, duty))
            cell.when_pins = sorted(set(cell.when_pins) | set(pins_used))
        if not cell.clock_terms:
            fail(f"{self.path}: clock pin {cell.clock_pin} of {cell.name} has no internal power")


def read_cells(corner, wanted):
    platform = Path(os.environ.get("PLATFORM_DIR", "")
                    or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    lib_dir = platform / "lib" / "NLDM"
    paths = [gen_setup.lib_path(lib_dir, group, stamp, packed, flavour, corner)
             for flavour in gen_setup.FLAVOURS for group, stamp, packed in gen_setup.LIB_GROUPS]
    paths += [lib_dir / f"{macro}.lib" for macro in gen_setup.MACROS]
    cells = {}
    sources = {}
    for path in paths:
        library = Library(path)
        for name in wanted & library.blocks.keys():
            if name not in cells:
                cells[name] = library.cell(name)
                sources[name] = path
        del library
    for name in wanted - cells.keys():
        physical = lef_class(platform, name)
        if physical:
            cells[name] = Cell(name, "physical")
            sources[name] = physical
    missing = sorted(wanted - cells.keys())
    if missing:
        fail(f"no class for cell {', '.join(missing[:5])}: in no Liberty of corner {corner} and no filler or tap "
             f"in the cell LEFs")
    return cells, sources


LEF_CACHE = {}


def lef_class(platform, name):
    if not LEF_CACHE:
        for flavour in gen_setup.FLAVOURS:
            path = platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
            for match in re.finditer(r"^MACRO (\S+)\s*\n\s*CLASS ([^;]+);", read_text(path), re.M):
                LEF_CACHE[match.group(1)] = (match.group(2).split(), path)
    words, path = LEF_CACHE.get(name, ([], None))
    if words[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]) or words[:1] == ["ENDCAP"]:
        return path
    return None


# ============================================================================
# Run files
# ============================================================================
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    absent = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if absent or "name" not in report:
        fail(f"{path}: no {', '.join(absent) or 'name'}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path}: no power check")
    items = {item["name"]: item.get("text", "") for item in power.get("items", [])}
    scene = re.search(r"mode (\S+), corner (\S+)$", items.get("total", ""))
    if not scene:
        fail(f"{path}: the power check's total item names no mode and corner")
    periods = {}
    for name, text in items.items():
        if name.startswith("period/"):
            match = re.search(r"runs (\S+) at ([\d.]+) ns", text)
            if not match:
                fail(f"{path}: item {name} not understood: {text}")
            periods[match.group(1)] = float(match.group(2))
    if not periods:
        fail(f"{path}: the power check has no period items")
    return {"name": report["name"], "figures": figures, "mode": scene.group(1), "corner": scene.group(2),
            "periods": periods, "status": power.get("status", "?")}


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = []
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != INSTANCE_HEADER:
                    fail(f"{path}:1: header {fields}, expected {INSTANCE_HEADER}")
                continue
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total {total} is not internal + switching + leakage")
            if fields[0] in seen:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_clock_groups(folder):
    path = need(folder / "power" / "clocks.log")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups:
            groups[fields[1]].add(fields[2])
        elif fields[0] == "CLOCK" or line.startswith("[WARNING") or line.startswith("[INFO"):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
    if not finished or not groups["clock"]:
        fail(f"{path}: the clock survey did not finish or found no clock network")
    return groups


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    depth = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line) if depth is None else None
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                    if not all(math.isfinite(value) for value in activity[name]):
                        raise ValueError
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line[:100]}")
            elif depth is None and line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
            elif depth is not None and not line.startswith("set "):
                depth += line.count("{") - line.count("}")
            elif line.strip():
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
    if not activity or depth not in (None, 0):
        fail(f"{path}: no activity, or its closing block is cut short")
    return activity


def read_stated(name):
    config = need(ROOT / "signoff" / f"{name}.toml")
    stated = {}
    pending = [config]
    while pending:
        path = need(pending.pop())
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        pending += [ROOT / include for include in data.get("include", [])]
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            if stated.get(cell, value) != value:
                fail(f"{path}: macro_mw of {cell} given twice, {stated[cell]} and {value}")
            stated[cell] = value
    return stated


# ============================================================================
# Split
# ============================================================================
def unit_of(instance, clock_network):
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("spare_"):
        return "spares"
    if instance in clock_network:
        return "clock tree"
    return "other"


def unit_key(unit):
    for position, pattern in enumerate(UNIT_ORDER):
        if re.fullmatch(pattern, unit):
            return position, unit
    return len(UNIT_ORDER), unit


def clock_pin_power(cell, instance, activity):
    density = pin_activity(activity, instance, cell.clock_pin)[0]
    duty = {pin: pin_activity(activity, instance, pin)[1] for pin in cell.when_pins}
    return sum(energy * when(duty) for energy, when in cell.clock_terms) * density


def pin_activity(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        fail(f"no activity for pin {name}")
    return activity[name]


def split_run(folder, library_cache):
    report = read_report(folder)
    figures = report["figures"]
    stated_mw = read_stated(report["name"])
    rows = read_instances(folder)
    survey = read_clock_groups(folder)
    activity = read_activity(folder)
    if "core_clk" not in activity:
        fail(f"{folder}: no activity for core_clk")
    core_density = activity["core_clk"][0]

    corner = report["corner"]
    wanted = {cell for _, cell, *_ in rows}
    if corner not in library_cache:
        library_cache[corner] = ({}, {})
    cells, sources = library_cache[corner]
    if wanted - cells.keys():
        found, where = read_cells(corner, wanted - cells.keys())
        cells.update(found)
        sources.update(where)

    groups = {group: Counter() for group in GROUPS}
    units = defaultdict(Counter)
    unit_count = Counter()
    other_stems = defaultdict(Counter)
    signoff_classes = Counter()
    macros = []
    flops = defaultdict(Counter)
    lane_registers = defaultdict(Counter)
    for instance, cell_name, internal, switching, leakage in rows:
        cell = cells[cell_name]
        unit = unit_of(instance, survey["clock"])
        unit_count[unit] += 1
        total = internal + switching + leakage
        if unit == "other":
            stem = re.match(r"[A-Za-z]*[A-Za-z_]*[A-Za-z]", instance)
            stem = stem.group(0) if stem else "numbered (_N_)"
            other_stems[stem]["count"] += 1
            other_stems[stem]["total"] += total
            other_stems[stem]["leakage"] += leakage

        # Sign-off's own classes, from its clock survey
        if cell.kind == "macro":
            signoff_classes["macro"] += total
        elif instance in survey["clock"]:
            signoff_classes["clock"] += total
        elif instance in survey["sequential"]:
            signoff_classes["sequential"] += total
        else:
            signoff_classes["combinational"] += total

        if cell.kind == "macro":
            if cell_name not in stated_mw:
                fail(f"no stated power (power.macro_mw) for macro {cell_name} in the {report['name']} configuration")
            clock_w = clock_pin_power(cell, instance, activity)
            if clock_w > internal * (1 + SUM_TOLERANCE):
                fail(f"{instance}: clock pin power {clock_w * 1e3:.4f} mW over its internal power "
                     f"{internal * 1e3:.4f} mW")
            stated_w = stated_mw[cell_name] * 1e-3
            groups["macro clock pin"].update(count=1, internal=clock_w)
            groups["macro stated"].update(count=1, internal=internal - clock_w, switching=switching,
                                          leakage=leakage, stated=stated_w)
            units[unit]["macro clock pin"] += clock_w
            units[unit]["macro stated"] += total - clock_w + stated_w
            units[unit]["leakage"] += leakage
            duty = pin_activity(activity, instance, CHIP_ENABLE_PIN)[1]
            macros.append((instance, cell_name, duty, clock_w, duty * clock_w, stated_w, total - clock_w))
            continue
        if cell.kind == "clock gate" or instance in survey["clock"]:
            group = "clock"
        elif cell.kind in ("flip-flop", "latch"):
            group = "sequential"
        elif cell.kind == "physical":
            if total != 0.0:
                fail(f"{instance}: filler or tap cell {cell_name} with {total * 1e3:.4f} mW")
            group = "physical"
        else:
            group = "combinational"
        groups[group].update(count=1, internal=internal, switching=switching, leakage=leakage)
        units[unit][group] += total
        units[unit]["leakage"] += leakage

        if cell.kind == "flip-flop":
            clock_w = clock_pin_power(cell, instance, activity)
            edges = pin_activity(activity, instance, cell.clock_pin)[0] / core_density
            enable = bool(ENABLE_FLOP.search(instance))
            flops[unit].update(count=1, enable=enable, edges=edges, clock=clock_w, internal=internal, total=total,
                               enable_clock=clock_w if enable else 0.0)
            if LANE.match(instance):
                register = re.sub(r"(\[\d+\])+$", "", LANE.sub("g_lane[*]", instance.split("$", 1)[0]))
                changes = max(pin_activity(activity, instance, pin)[0] for pin in cell.outputs) * 2 / core_density
                lane_registers[register].update(count=1, enable=enable, clock=clock_w)
                lane_registers[register]["changes"] = max(lane_registers[register]["changes"], changes)

    for group in groups.values():
        group["total"] = group["internal"] + group["switching"] + group["leakage"] + group["stated"]
    return {"folder": folder, "report": report, "groups": groups, "units": units, "unit_count": unit_count,
            "other_stems": other_stems, "signoff_classes": signoff_classes, "macros": macros, "flops": flops,
            "lane_registers": lane_registers,
            "stated_mw": stated_mw, "cells": cells, "sources": sources}


# ============================================================================
# Tables
# ============================================================================
def table(headers, rows):
    texts = [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + texts) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.,]*%?", row[column]) for row in texts) for column in range(len(headers))]
    ruler = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [item.rjust(width) if right else item.ljust(width)
                 for item, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    return [ruler, line(headers), ruler] + [line(row) for row in texts] + [ruler]


def mw(value_w):
    return f"{value_w * 1e3:.3f}"


def check_sum(lines, label, parts_w, signoff_mw):
    parts_mw = parts_w * 1e3
    difference = parts_mw - signoff_mw
    share = difference / signoff_mw if signoff_mw else float("inf")
    verdict = "within" if abs(share) <= SUM_TOLERANCE else "OUTSIDE"
    lines.append(f"{label}: {parts_mw:.3f} mW against sign-off's {signoff_mw:.3f} mW, "
                 f"difference {difference:+.3f} mW ({share * 100:+.2f}%), {verdict} {SUM_TOLERANCE * 100:.1f}%")
    return abs(share) <= SUM_TOLERANCE


def report_run(split):
    report = split["report"]
    figures = report["figures"]
    groups = split["groups"]
    lines = []
    periods = ", ".join(f"{clock} {period:.3f} ns" for clock, period in sorted(report["periods"].items()))
    title = f"Power split of {report['name']}"
    lines += ["=" * len(title), title, "=" * len(title), "",
              f"Run folder {split['folder']}", f"Mode {report['mode']}, corner {report['corner']}, {periods}, "
              f"workload {figures['workload_ns']:.0f} ns, power check {report['status']}", ""]
    failures = []

    # Groups
    lines += ["1 Groups", "========", "",
              "Leakage is counted inside each group's total and is also shown in its own column. The macro clock",
              "pin group is the internal power that each macro's Liberty charges on its clk pin, with no when",
              "condition, so it is drawn on every clock edge whatever ce_in is: the mean of the rise and fall",
              "energies times the clk pin's transitions per second. The rest of the macro's internal power (ce_in,",
              "we_in, addr_in and wd_in pins), its read data switching, its leakage and the configuration's",
              "stated power (power.macro_mw) form the macro stated group. Clock gates, and every cell that the",
              "clock survey of sign-off finds driving a clock, form the clock group. Flip-flops and latches",
              "(scan lockup latches) form the sequential group.", ""]
    total_w = sum(group["total"] for group in groups.values())
    rows = []
    for name in GROUPS:
        group = groups[name]
        rows.append([name, group["count"], mw(group["internal"]), mw(group["switching"]), mw(group["leakage"]),
                     mw(group["stated"]), mw(group["total"]), f"{group['total'] / total_w * 100:.1f}%"])
    rows.append(["sum of groups", sum(group["count"] for group in groups.values()),
                 mw(sum(group["internal"] for group in groups.values())),
                 mw(sum(group["switching"] for group in groups.values())),
                 mw(sum(group["leakage"] for group in groups.values())),
                 mw(sum(group["stated"] for group in groups.values())), mw(total_w), "100.0%"])
    lines += ["The groups of the run are given in the following table, in mW.", ""]
    lines += table(["Group", "Instances", "Internal", "Switching", "Leakage", "Stated", "Total", "Share"], rows)
    lines.append("")
    if not check_sum(lines, "Sum check", total_w, figures["power_mw"]):
        failures.append(f"groups add up to {total_w * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")
    leakage_w = sum(group["leakage"] for group in groups.values())
    if not check_sum(lines, "Leakage check", leakage_w, figures["leakage_power_mw"]):
        failures.append("leakage does not add up to leakage_power_mw")
    lines.append("")

    # Sign-off classes
    classes = split["signoff_classes"]
    classes["macro"] += groups["macro stated"]["stated"]
    rows = []
    for name in ["macro", "clock", "sequential", "combinational"]:
        signoff_mw = figures[f"{name}_power_mw"]
        difference = classes[name] * 1e3 - signoff_mw
        rows.append([name, f"{signoff_mw:.3f}", mw(classes[name]), f"{difference:+.3f}"])
        if abs(difference) > SUM_TOLERANCE * figures["power_mw"]:
            failures.append(f"sign-off class {name}: {classes[name] * 1e3:.3f} mW re-summed against {signoff_mw:.3f}")
    lines += ["Sign-off's own classes, re-summed from the instances with its clock survey (power/clocks.log)",
              "and the stated macro power, are compared with its report in the following table, in mW.", ""]
    lines += table(["Class", "report.json", "Re-summed", "Difference"], rows)
    lines.append("")

    # Units
    units = split["units"]
    columns = [name for name in GROUPS if name != "physical"]
    rows = []
    for unit in sorted(units, key=unit_key):
        row = units[unit]
        total = sum(row[name] for name in GROUPS)
        rows.append([unit, split["unit_count"][unit], split["flops"].get(unit, Counter())["count"]]
                    + [mw(row[name]) for name in columns] + [mw(total), mw(row["leakage"])])
    lines += ["2 Units", "=======", "",
              "Each unit is the first level of an instance's hierarchical name. Top-level cells are the spares,",
              "the clock tree (cells on sign-off's clock survey) and other, which holds the logic that synthesis",
              "flattened out of every unit, the repair buffers and the port buffers. The units are given in the",
              "following table, in mW, with leakage inside the totals and shown again in the last column.", ""]
    lines += table(["Unit", "Instances", "Flops", "Macro clk", "Macro stated", "Sequential", "Clock",
                    "Combinational", "Total", "Leakage"], rows)
    lines.append("")
    stems = split["other_stems"]
    rows = [[stem, stems[stem]["count"], mw(stems[stem]["total"]), mw(stems[stem]["leakage"])]
            for stem in sorted(stems, key=lambda stem: -stems[stem]["total"])]
    lines += ["The top-level cells of unit other are given by name in the following table, in mW.", ""]
    lines += table(["Name", "Instances", "Total", "Leakage"], rows)
    lines.append("")

    # Macros
    cells = split["cells"]
    rows = []
    for instance, cell_name, duty, clock_w, gated_w, stated_w, rest_w in sorted(split["macros"]):
        rows.append([instance, cell_name, f"{duty:.3f}", mw(clock_w), mw(gated_w), mw(clock_w - gated_w),
                     mw(rest_w + stated_w)])
    clock_total = sum(macro[3] for macro in split["macros"])
    gated_total = sum(macro[4] for macro in split["macros"])
    rows.append(["all macros", "", "", mw(clock_total), mw(gated_total), mw(clock_total - gated_total),
                 mw(sum(macro[5] + macro[6] for macro in split["macros"]))])
    lines += ["3 Macros", "========", ""]
    for cell_name in sorted({macro[1] for macro in split["macros"]}):
        cell = cells[cell_name]
        energy = sum(term[0] for term in cell.clock_terms) * 2
        conditions = ", ".join(cell.when_texts) or "none"
        lines += [f"{cell_name} ({split['sources'][cell_name]}):",
                  f"  clock pin {cell.clock_pin}, {len(cell.clock_terms)} internal power group(s), when conditions "
                  f"{conditions}, {energy * 1e12:.3f} pJ per clock cycle (rise and fall)"]
    lines += ["",
              "The clock pin power that a macro would draw with an edge only in the cycles in which ce_in is high",
              "is the ce_in duty times its clock pin power. The macros are given in the following table, in mW;",
              "the last column is the macro stated group of each macro (access, leakage and stated power).", ""]
    lines += table(["Instance", "Cell", "ce_in duty", "Clock pin", "Gated", "Saving", "Stated"], rows)
    lines.append("")

    # Estimate
    estimate_rows = []
    for name, estimate_mw in ESTIMATE.items():
        run_mw = groups[name]["total"] * 1e3
        estimate_rows.append([name, f"{estimate_mw:.2f}", f"{run_mw:.3f}", f"{run_mw - estimate_mw:+.3f}"])
    estimate_sum = sum(ESTIMATE.values())
    run_sum = sum(groups[name]["total"] for name in ESTIMATE) * 1e3
    estimate_rows.append(["sum", f"{estimate_sum:.2f}", f"{run_sum:.3f}", f"{run_sum - estimate_sum:+.3f}"])
    lines += ["4 Against the Release 3.0 Estimate", "==================================", "",
              f"The estimate of release 3.0's product power holds for a core period of {ESTIMATE_PERIOD_NS:.3f} ns,",
              f"and this run's core period is {report['periods'].get('core_clk', 0.0):.3f} ns. "
              "The groups are compared in the following table, in mW.", ""]
    lines += table(["Group", "Estimate", "This run", "Difference"], estimate_rows)
    lines.append("")

    # Flops
    flops = split["flops"]
    rows = []
    for unit in sorted(flops, key=unit_key):
        row = flops[unit]
        if not row["count"]:
            continue
        rows.append([unit, row["count"], row["enable"], f"{row['edges'] / row['count']:.3f}", mw(row["clock"]),
                     mw(row["enable_clock"]), mw(row["internal"]), mw(row["total"])])
    every = Counter()
    for row in flops.values():
        every.update(row)
    rows.append(["all units", every["count"], every["enable"], f"{every['edges'] / max(every['count'], 1):.3f}",
                 mw(every["clock"]), mw(every["enable_clock"]), mw(every["internal"]), mw(every["total"])])
    flop_cells = sorted({cell for cell in cells.values() if cell.kind == "flip-flop"}, key=lambda cell: cell.name)
    lines += ["5 Flip-Flops", "============", "",
              "A flop's clock pin power is computed from its Liberty as the timer does: each internal power",
              "group of the clock pin, read at a clock slew of "
              f"{CLOCK_SLEW_PS:.0f} ps, weighted by the duty of its when condition",
              "from the pins' activity, times the clock pin's transitions per second. Enable flops are those",
              "that synthesis mapped from a register with an enable (DFFE in the name). Clock edges per cycle",
              "count the flop's clock edges per core_clk cycle. The flops are given in the following table, in mW;",
              f"the Liberty of {len(flop_cells)} flop cells was read.", ""]
    lines += table(["Unit", "Flops", "Enable", "Edges/cycle", "Clock pin", "Enable clk pin", "Internal", "Total"],
                   rows)
    lines.append("")
    registers = split["lane_registers"]
    ranked = sorted(registers, key=lambda register: -registers[register]["clock"])
    rows = [[register, registers[register]["count"], registers[register]["enable"],
             f"{registers[register]['changes']:.3f}", mw(registers[register]["clock"])]
            for register in ranked[:LANE_REGISTER_ROWS]]
    rest = Counter()
    for register in ranked[LANE_REGISTER_ROWS:]:
        rest.update(registers[register])
    rows.append([f"{len(ranked) - LANE_REGISTER_ROWS} other registers", rest["count"], rest["enable"], "",
                 mw(rest["clock"])])
    lines += ["The lanes' registers with the most clock pin power are given in the following table, summed over",
              "the lanes, in mW. Changes per cycle is the output transitions per core_clk cycle of the register's",
              "busiest bit, which bounds from below the share of cycles in which the register loads.", ""]
    lines += table(["Register", "Flops", "Enable", "Changes/cycle", "Clock pin"], rows)
    lines.append("")
    if every["clock"] > every["internal"]:
        failures.append(f"flop clock pin power {every['clock'] * 1e3:.3f} mW over their internal power")

    # Levers
    lanes = [unit for unit in flops if unit.startswith("g_lane[")]
    lane_w = sum(flops[unit]["enable_clock"] for unit in lanes)
    rows = [["macro clock gates", "9 macros" if len(split["macros"]) == 9 else f"{len(split['macros'])} macros",
             mw(clock_total - gated_total), "clock pin power outside the ce_in cycles"],
            ["lane group gates", ", ".join(sorted(lanes)), mw(lane_w), "every enable flop's clock pin power"]]
    for unit in GATED_UNITS:
        gain_w = flops[unit]["enable_clock"] if unit in flops else 0.0
        floor = "at least" if gain_w * 1e3 >= GAIN_FLOOR_MW else "under"
        rows.append([f"{unit} gates", unit, mw(gain_w),
                     f"every enable flop's clock pin power, {floor} {GAIN_FLOOR_MW} mW"])
    lines += ["6 Levers", "========", "",
              "Each lever can give at most the figure in the following table, in mW, before the power of the",
              "gates it adds. A group gate that opens in k of 16 cycles keeps k/16 of its flops' clock pin",
              "power, and the clock tree below a gate saves in proportion, which is not split here.", ""]
    lines += table(["Lever", "Cells", "At most", "Basis"], rows)
    lines.append("")
    return lines, failures


def side_by_side(splits):
    headers = ["Group"] + [split["report"]["name"] for split in splits]
    rows = []
    for name in GROUPS:
        rows.append([name] + [mw(split["groups"][name]["total"]) for split in splits])
    rows.append(["leakage inside"] + [mw(sum(group["leakage"] for group in split["groups"].values()))
                                      for split in splits])
    rows.append(["power_mw"] + [f"{split['report']['figures']['power_mw']:.3f}" for split in splits])
    rows.append(["macro gating saving"] + [mw(sum(macro[3] - macro[4] for macro in split["macros"]))
                                           for split in splits])
    return ["Runs Side by Side", "=================", "",
            "The runs' groups are given in the following table, in mW.", ""] + table(headers, rows) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    args = parser.parse_args()

    library_cache = {}
    splits = []
    lines = []
    failures = []
    for folder in args.runs:
        if not folder.is_dir():
            fail(f"missing run folder {folder}")
        split = split_run(folder, library_cache)
        run_lines, run_failures = report_run(split)
        splits.append(split)
        lines += run_lines
        failures += [f"{split['report']['name']} ({folder}): {failure}" for failure in run_failures]
    if len(splits) > 1:
        lines += side_by_side(splits)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    if failures:
        for failure in failures:
            print(f"FAIL {NAME}: {failure}")
        sys.exit(1)
    print(f"PASS {NAME}: {len(splits)} run(s), every group sum within {SUM_TOLERANCE * 100:.1f}% of power_mw")


if __name__ == "__main__":
    main()
