#!/usr/bin/env python3
# ============================================================================
# views.py : hand-off views present and consistent with the layout
# ============================================================================
import argparse
import hashlib
import os
import re
import tomllib
from pathlib import Path

from common import fail, need_file
from layout_files import PHYSICAL_ONLY, read_def

NAME = "views"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Pin edges and layers as the pin placement sets them: M4 across the west
# and east edges, M5 across the south and north edges.
PIN_SIDES = [(r"ch_", "west", "M4"), (r"rpt_", "east", "M4"), (r"s_axi_|irq$", "south", "M5"),
             (r"scan_", "north", "M5"), (r"core_clk$|reg_clk$|core_rst_n$|reg_rst_n$", "southwest", "M5")]
CORNER_REACH_UM = 15.0
EDGE_UM = 0.1
MODEL_MODE = "func"
MODEL_CORNERS = ["SS", "FF"]
SPEF_CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORRELATION_PS = 2.0

failures = []
passes = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    (passes if ok else failures).append(what)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def sample(names, count=3):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ============================================================================
# Netlist
# ============================================================================
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path, block):
    text = need_file(NAME, path).read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [block]:
        fail(NAME, f"{path}: modules {modules}, expected {block} alone")
    ports = {}
    for direction, msb, lsb, name in DECLARATION.findall(text):
        for bit in bits(name, None if msb == "" else int(msb), None if lsb == "" else int(lsb)):
            ports[bit] = direction
    if not ports:
        fail(NAME, f"{path}: no port declarations")
    instances = {}
    for master, instance in INSTANCE.findall(text):
        if master not in KEYWORDS:
            instances[instance.lstrip("\\").rstrip()] = master
    if not instances:
        fail(NAME, f"{path}: no instances")
    return ports, instances


# ============================================================================
# LEF and DEF
# ============================================================================
def read_abstract(path):
    text = need_file(NAME, path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        fail(NAME, f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    if not size or not kind:
        fail(NAME, f"{path}: MACRO {macro.group(1)} has no SIZE or CLASS")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "",
                      "shapes": shapes(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"name": macro.group(1), "class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obstructions": shapes(obstruction.group(1)) if obstruction else []}


def shapes(body):
    found, layer = [], None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            numbers = [float(word) for word in words[1:5]]
            found.append((layer, tuple(numbers)))
    return found


def read_def_pins(path, scale):
    """Layer and absolute rectangle of every port shape, in um."""
    text = Path(path).read_text()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(NAME, f"{path}: no PINS section")
    pins = {}
    for item in section.group(1).split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)", item)
        if not head:
            continue
        found = []
        for port in re.split(r"\+ PORT", item)[1:] or [item]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                fail(NAME, f"{path}: pin {head.group(1)} has no layer or place")
            if place.group(3) != "N":
                fail(NAME, f"{path}: pin {head.group(1)} in orientation {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in layers:
                found.append((layer, tuple(round(value / scale, 4) for value in
                                           (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))))
        pins[head.group(1)] = sorted(found)
    return pins


def grid_layer(path):
    match = re.search(r"define_pdn_grid\s+-name\s+core\b.*?-pins\s+(\S+)", need_file(NAME, path).read_text(), re.S)
    if not match:
        fail(NAME, f"{path}: the core grid names no pin layer (-pins)")
    return match.group(1)


# ============================================================================
# Liberty
# ============================================================================
# A group header, a closing brace, a simple attribute or a complex attribute
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*?)\s*;'
                   r'|(\w+)\s*\(((?:"[^"]*"|[^;"])*)\)\s*;)', re.S)


def read_liberty(path):
    """Groups as dicts: kind, name, attributes, complex attributes and groups."""
    text = need_file(NAME, path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    root = {"kind": "", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            fail(NAME, f"{path}: unread Liberty near: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                fail(NAME, f"{path}: unbalanced braces")
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["complex"].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1 or len(root["groups"]) != 1:
        fail(NAME, f"{path}: not one library group")
    return root["groups"][0]


def table_values(group):
    numbers = []
    for value in group["complex"].get("values", []):
        numbers += [float(number) for number in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", value)]
    return numbers


def liberty_cell(path, block):
    library = read_liberty(path)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [block]:
        fail(NAME, f"{path}: cells {[cell['name'] for cell in cells]}, expected {block} alone")
    cell = cells[0]
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            members = [group]
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
        else:
            continue
        for pin in members:
            arcs = []
            for timing in (g for g in pin["groups"] if g["kind"] == "timing"):
                delays = [value for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")
                          for value in table_values(table)]
                arcs.append({"related": timing["attributes"].get("related_pin", ""),
                             "type": timing["attributes"].get("timing_type", "combinational"), "delays": delays})
            pins[pin["name"]] = {"direction": pin["attributes"].get("direction", ""),
                                 "clock": pin["attributes"].get("clock", "false") == "true", "arcs": arcs}
    return {"library": library["name"], "area": float(cell["attributes"].get("area", "nan")), "pins": pins}


# ============================================================================
# Constraints
# ============================================================================
def sdc_ports(text):
    names = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        names.update(group.split())
    return names


def sdc_statements(text):
    return text.replace("\\\n", " ").splitlines()


def sdc_roles(text):
    """Ports by their role in one mode's written constraints."""
    roles = {"clock": set(), "held": set(), "no_hold": set(), "bounded": set(), "input": {}, "output": {}}
    for statement in sdc_statements(text):
        words = statement.split()
        if not words:
            continue
        command = words[0]
        if command in ("create_clock", "create_generated_clock"):
            roles["clock"] |= sdc_ports(statement)
        elif command == "set_case_analysis":
            roles["held"] |= sdc_ports(statement)
        elif command == "set_false_path" and "-hold" in words:
            roles["no_hold"] |= sdc_ports(statement)
        elif command == "set_max_delay" and "-from" in words:
            roles["bounded"] |= sdc_ports(statement)
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            found = roles["input" if command == "set_input_delay" else "output"]
            for name in sdc_ports(statement):
                found.setdefault(name, set()).update({"max", "min"} if side == "both" else {side})
    return roles


def committed_clocks(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*create_(?:generated_)?clock\b.*?-name\s+(\S+)", Path(path).read_text(), re.M))
    return names


def read_config(path):
    """A sign-off configuration with the [[allow]] entries of its included files."""
    config = tomllib.loads(need_file(NAME, path).read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        included = tomllib.loads(need_file(NAME, include).read_text())
        config.setdefault("allow", []).extend(included.get("allow", []))
    return config


def allowed(config, what, ports):
    """Ports that the sign-off configuration lists under [[allow]] for one kind."""
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == what:
            for name in entry.get("names", []):
                names.update(port for port in ports if port == name or port.startswith(name + "["))
    return names


def read_slacks(path):
    """Worst slack through each port, {(port, max or min): ps or None}."""
    slacks = {}
    for line in need_file(NAME, path).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            fail(NAME, f"{path}: unread line {line!r}")
        slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    return slacks


# ============================================================================
# Files
# ============================================================================
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Design name, port names and the names of the nets of a SPEF file."""
    design, names, ports, nets, section = "", {}, set(), set(), ""
    with open(need_file(NAME, path), errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(unescape(names.get(key, key)))
                section = ""
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and re.match(r"\S+\s+[IOB]\b", line):
                key = line.split()[0]
                ports.add(unescape(names.get(key, key)))
    return design, ports, nets


def routed_nets(path):
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(NAME, f"{path}: no NETS section")
    return {unescape(match.group(1)) for match in re.finditer(r"^\s*-\s+(\S+)([^;]*)", section.group(1), re.M)
            if "ROUTED" in match.group(2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/tomcod_csi/views")
    parser.add_argument("--block", default="tomcod_csi")
    parser.add_argument("--def", dest="def_file", default="build/tomcod_csi/6_final.def")
    parser.add_argument("--gds", default="build/tomcod_csi/6_final.gds", help="the layout that sign-off reads")
    parser.add_argument("--grid", default="flow/tomcod_csi/pdn.tcl", help="power grid script with the pin layer")
    parser.add_argument("--config", default="signoff/tomcod_csi.toml")
    parser.add_argument("--correlation", default="build/tomcod_csi/view_correlation",
                        help="port slacks of the flat layout and of each model, flat_CORNER.txt and model_CORNER.txt")
    parser.add_argument("--use", action="append", default=[], metavar="VIEW=FILE",
                        help="judge FILE in place of one view (gds, lef, netlist, physical, spef_SS, lib_FF, "
                             "sdc_func and so on)")
    args = parser.parse_args()

    views, block = Path(args.views), args.block
    files = {"gds": views / f"{block}.gds", "lef": views / f"{block}.lef",
             "netlist": views / f"{block}.v", "physical": views / f"{block}.physical.v"}
    files.update({f"spef_{corner}": views / f"{block}.{corner}.spef" for corner in SPEF_CORNERS})
    files.update({f"lib_{corner}": views / f"{block}.{MODEL_MODE}.{corner}.lib" for corner in MODEL_CORNERS})
    files.update({f"sdc_{mode}": views / f"{block}.{mode}.sdc" for mode in MODES})
    for replacement in args.use:
        view, _, path = replacement.partition("=")
        if view not in files or not path:
            fail(NAME, f"--use {replacement}: expected one of {', '.join(files)} and a file")
        files[view] = Path(path)
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    check(not missing, f"{len(files)} view files present ({sample(missing)} missing or empty)")
    if missing:
        fail(NAME, f"{len(missing)} view files missing")
    config = read_config(args.config)

    # ========================================================================
    # Layout and netlists
    # ========================================================================
    layout = read_def(NAME, args.def_file)
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    ports, logical = read_netlist(files["netlist"], block)
    physical_ports, physical = read_netlist(files["physical"], block)
    signal_ports = set(ports)

    supply_ports = {name: direction for name, direction in physical_ports.items() if name not in ports}
    check({name: physical_ports[name] for name in ports} == ports and set(supply_ports) == set(SUPPLIES)
          and set(supply_ports.values()) == {"inout"},
          f"physical netlist has the {len(ports)} ports of the netlist and inout {sorted(supply_ports)}")
    components = dict(layout["components"])
    fill = {name for name, master in components.items() if PHYSICAL_ONLY.match(master)}
    check(physical == {unescape(name): master for name, master in components.items()},
          f"physical netlist holds the {len(components)} instances of the DEF ({len(physical)} read)")
    stray = [name for name, master in logical.items() if PHYSICAL_ONLY.match(master)]
    kept = set(components) - fill
    check(not stray and set(logical) == {unescape(name) for name in kept},
          f"netlist holds the {len(kept)} instances without fill, decap and tap ({len(logical)} read, "
          f"{len(stray)} physical only)")
    ties = [name for name, master in logical.items() if master.startswith("TIE")]
    check(len(ties) == sum(1 for master in components.values() if master.startswith("TIE")),
          f"netlist keeps the {len(ties)} tie cells")

    # ========================================================================
    # Abstract
    # ========================================================================
    lef = read_abstract(files["lef"])
    check(lef["name"] == block and lef["class"] == "BLOCK", f"LEF macro {lef['name']} of class {lef['class']}")
    check(abs(lef["size"][0] - die_w) < 1e-3 and abs(lef["size"][1] - die_h) < 1e-3,
          f"LEF size {lef['size'][0]} x {lef['size'][1]} um equals the DEF die {die_w} x {die_h} um")
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(lef_signals == signal_ports,
          f"LEF signal pins are the netlist ports ({sample(signal_ports - lef_signals)} missing, "
          f"{sample(lef_signals - signal_ports)} extra)")
    wrong_direction = [name for name in lef_signals & signal_ports
                       if lef["pins"][name]["direction"].lower() != ports[name]]
    check(not wrong_direction, f"LEF pin directions match the netlist ({sample(wrong_direction)} differ)")

    def on_side(rect, side):
        x0, y0, x1, y1 = rect
        edges = {"west": x0 < EDGE_UM, "east": x1 > die_w - EDGE_UM, "south": y0 < EDGE_UM,
                 "north": y1 > die_h - EDGE_UM}
        if side == "southwest":
            return edges["west"] and y1 < CORNER_REACH_UM or edges["south"] and x1 < CORNER_REACH_UM
        return edges[side]

    for pattern, side, pin_layer in PIN_SIDES:
        names = [name for name in lef_signals if re.match(pattern, name)]
        off = [name for name in names if not lef["pins"][name]["shapes"]
               or any(layer != pin_layer or not on_side(rect, side) for layer, rect in lef["pins"][name]["shapes"])]
        place = "corner" if side == "southwest" else "edge"
        check(names and not off, f"{len(names)} LEF pins at the {side} {place} on {pin_layer} ({sample(off)} off)")
    unsided = [name for name in lef_signals if not any(re.match(side[0], name) for side in PIN_SIDES)]
    check(not unsided, f"every LEF signal pin has a specified edge ({sample(unsided)} without)")

    def_pins = read_def_pins(args.def_file, layout["scale"])
    moved = [name for name in lef_signals & set(def_pins)
             if sorted((layer, tuple(round(value, 4) for value in rect))
                       for layer, rect in lef["pins"][name]["shapes"]) != def_pins[name]]
    check(not moved, f"LEF pin shapes equal the DEF pins ({sample(moved)} differ)")

    top_layer = grid_layer(args.grid)
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        count = len(def_pins.get(net, []))
        check(pin is not None and pin["use"] == use and layers == {top_layer} and len(pin["shapes"]) == count,
              f"LEF supply pin {net} ({use}) on the grid's top layer {top_layer}, {count} shapes as in the DEF "
              f"(found {sorted(layers)}, {len(pin['shapes']) if pin else 0})")
    whole = (0.0, 0.0, round(lef["size"][0], 4), round(lef["size"][1], 4))
    covered = {layer for layer, rect in lef["obstructions"] if tuple(round(value, 4) for value in rect) == whole}
    open_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in covered]
    check(not open_layers, f"LEF obstructs M1 to M7 over the whole die ({', '.join(open_layers)} open)")

    # ========================================================================
    # Timing models
    # ========================================================================
    func_roles = sdc_roles(files[f"sdc_{MODEL_MODE}"].read_text())
    held, no_hold, clocks = func_roles["held"], func_roles["no_hold"], func_roles["clock"]
    constant_outputs = allowed(config, "constant_output", ports)
    unread_inputs = allowed(config, "unread_input", ports)
    models = {}
    for corner in MODEL_CORNERS:
        model = liberty_cell(files[f"lib_{corner}"], block)
        models[corner] = model
        label = f"Liberty {corner}"
        check(model["library"] == f"{block}_{MODEL_MODE}_{corner}", f"{label} library {model['library']}")
        pins = model["pins"]
        check(set(pins) == signal_ports,
              f"{label} pins are the netlist ports ({sample(signal_ports - set(pins))} missing, "
              f"{sample(set(pins) - signal_ports)} extra)")
        wrong = [name for name in set(pins) & signal_ports if pins[name]["direction"] != ports[name]]
        check(not wrong, f"{label} pin directions match the netlist ({sample(wrong)} differ)")
        check(clocks and all(pins.get(name, {}).get("clock") for name in clocks),
              f"{label} marks the clock ports {sorted(clocks)} as clocks")
        foreign = {arc["related"] for pin in pins.values() for arc in pin["arcs"] if arc["related"]} - clocks
        check(not foreign, f"{label} arcs relate to the clock ports only ({sample(foreign)} besides)")
        untimed = [name for name, pin in pins.items() if pin["direction"] == "output"
                   and not any(arc["type"].startswith(("rising_edge", "falling_edge")) for arc in pin["arcs"])]
        check(set(untimed) <= constant_outputs, f"{label} times every output but the {len(constant_outputs)} "
              f"constant ones ({sample(set(untimed) - constant_outputs)} untimed)")
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and name not in clocks]
        exemptions = {"setup_rising": held | unread_inputs, "hold_rising": held | unread_inputs | no_hold}
        for check_type, exempt in exemptions.items():
            open_inputs = {name for name in inputs
                           if not any(arc["type"] == check_type for arc in pins[name]["arcs"])}
            check(open_inputs <= exempt,
                  f"{label} has {check_type} on every input but those held, unread or exempt in the SDC "
                  f"({sample(open_inputs - exempt)} without)")
        check(abs(model["area"] - die_w * die_h) < 0.01,
              f"{label} area {model['area']:.3f} um2 equals the die {die_w * die_h:.3f} um2")

    slow, fast = models["SS"]["pins"], models["FF"]["pins"]
    check(set(slow) == set(fast) and all(slow[name]["direction"] == fast[name]["direction"] for name in slow),
          "Liberty SS and FF have the same pins and directions")

    # With several corners in one session the fast model takes the slow
    # clock-to-output, so every fast output must be quicker.
    def clock_to_output(pins, name):
        delays = [value for arc in pins[name]["arcs"] if arc["type"] in ("rising_edge", "falling_edge")
                  for value in arc["delays"]]
        return max(delays) if delays else None

    slower = []
    compared = 0
    for name in sorted(set(slow) & set(fast)):
        late, early = clock_to_output(slow, name), clock_to_output(fast, name)
        if late is None or early is None:
            continue
        compared += 1
        if early >= late:
            slower.append(name)
    check(compared and not slower,
          f"FF clock-to-output below SS on all {compared} timed outputs ({sample(slower)} not)")

    # Each port's worst slack through the model must equal the flat
    # layout's under the same constraints. A set_max_delay bound on a port
    # has no Liberty form, and the model times it as a setup check, so those
    # ports are shown and left out.
    keys = {(name, delay) for name in signal_ports for delay in ("max", "min")}
    for corner in MODEL_CORNERS:
        flat = read_slacks(Path(args.correlation) / f"flat_{corner}.txt")
        model = read_slacks(Path(args.correlation) / f"model_{corner}.txt")
        check(set(flat) == keys and set(model) == keys,
              f"Liberty {corner} and flat slacks cover every port ({sample({name for name, _ in keys - set(flat)})} "
              f"missing in the flat, {sample({name for name, _ in keys - set(model)})} in the model)")
        apart, worst = [], 0.0
        for key in sorted(keys & set(flat) & set(model)):
            if key[0] in func_roles["bounded"]:
                if flat[key] is not None and model[key] is not None:
                    print(f"note  {corner} {key[0]} {key[1]}: model {model[key] - flat[key]:+.2f} ps against the flat "
                          f"layout, a set_max_delay bound")
                continue
            if (flat[key] is None) != (model[key] is None):
                apart.append(f"{key[0]} {key[1]}")
            elif flat[key] is not None:
                gap = abs(model[key] - flat[key])
                worst = max(worst, gap)
                if gap > CORRELATION_PS:
                    apart.append(f"{key[0]} {key[1]}")
        check(not apart, f"Liberty {corner} port slacks within {CORRELATION_PS} ps of the flat layout "
              f"(worst {worst:.2f} ps, {sample(apart)} apart)")

    # ========================================================================
    # Parasitics
    # ========================================================================
    nets = routed_nets(args.def_file)
    reference = files["spef_SS"]
    design, spef_ports, spef_nets = read_spef(reference)
    check(design == block, f"SPEF design {design}")
    check(spef_ports == signal_ports, f"SPEF ports are the netlist ports ({sample(signal_ports - spef_ports)} "
          f"missing, {sample(spef_ports - signal_ports)} extra)")
    check(spef_nets == nets, f"SPEF nets are the {len(nets)} routed nets of the DEF ({sample(nets - spef_nets)} "
          f"missing, {sample(spef_nets - nets)} extra)")

    # The kit has one set of extraction rules, so the corners share one file.
    differ = [corner for corner in SPEF_CORNERS if not os.path.samefile(files[f"spef_{corner}"], reference)
              and digest(files[f"spef_{corner}"]) != digest(reference)]
    check(not differ, f"one extraction for every corner ({sample(differ)} differ)")

    # ========================================================================
    # Constraints
    # ========================================================================
    for mode in MODES:
        text = files[f"sdc_{mode}"].read_text()
        label = f"SDC {mode}"
        expected = committed_clocks(Path("constraints").glob(f"{block}.{mode}.sdc"))
        written = set(re.findall(r"^create_(?:generated_)?clock\s+-name\s+(\S+)", text, re.M))
        check(expected and written == expected, f"{label} clocks {sorted(written)} as committed {sorted(expected)}")
        unknown = sdc_ports(text) - set(ports)
        check(not unknown, f"{label} names only netlist ports ({sample(unknown)} unknown)")
        references = {pin.rsplit("/", 1)[0] for pin in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)}
        lost = references - set(logical)
        check(not lost, f"{label} reference pins on {len(references)} netlist instances ({sample(lost)} missing)")
        roles = sdc_roles(text)
        inputs = {name for name, direction in ports.items() if direction == "input"} - roles["clock"]
        outputs = {name for name, direction in ports.items() if direction == "output"}
        no_input = {name for name in inputs if roles["input"].get(name) != {"max", "min"}} - roles["bounded"]
        check(not no_input,
              f"{label} gives every input a -max and -min delay or a bound ({sample(no_input)} without)")
        no_output = {name for name in outputs if roles["output"].get(name) != {"max", "min"}}
        check(not no_output, f"{label} gives every output a -max and -min delay ({sample(no_output)} without)")
        check(not re.search(r"^\s*source\b", text, re.M), f"{label} stands alone, without source")

    # ========================================================================
    # Layout
    # ========================================================================
    copied = digest(files["gds"]) == digest(need_file(NAME, args.gds))
    check(copied, f"GDS is the sign-off layout {args.gds}")
    name = block.encode()
    record = len(name) + (len(name) % 2) + 4
    marker = record.to_bytes(2, "big") + b"\x06\x06" + name + (b"\x00" if len(name) % 2 else b"")
    check(marker in files["gds"].read_bytes(), f"GDS holds the cell {block}")

    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} {NAME}: {len(passes)} of {len(passes) + len(failures)} checks pass")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
