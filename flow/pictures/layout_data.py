# ============================================================================
# layout_data.py : DEF and LEF reading for the layout pictures
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def picture_arguments():
    """Arguments that every picture takes: the layout, the set-up, the run of
    the caption, the output and the width in pixels."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="setup.json of the flow")
    parser.add_argument("--run", required=True, help="run named in the caption")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    return parser


def fail(message):
    sys.exit(f"pictures: {message}")


def need_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def display_name(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_boxes = {}

    @property
    def is_block(self):
        return self.kind == "BLOCK"


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in need_file(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1].rstrip(";")
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].rstrip(";")
            elif words[0] == "RECT" and pin is not None and pin not in master.pin_boxes:
                master.pin_boxes[pin] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def read_setup_lefs(setup_json):
    setup = json.loads(need_file(setup_json).read_text())
    return read_lef(setup["cell_lefs"] + setup["macro_lefs"])


# ============================================================================
# DEF
# ============================================================================
class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, masters):
        master = masters[self.master]
        width, height = master.width, master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)

    def pin_point(self, masters, pin):
        """Centre of the pin's first shape, or of the cell where the pin has
        no shape or the cell is turned by 90 degrees."""
        master = masters[self.master]
        shape = master.pin_boxes.get(pin)
        if shape is None or self.orient not in ("N", "S", "FN", "FS"):
            x0, y0, x1, y1 = self.box(masters)
            return (x0 + x1) / 2, (y0 + y1) / 2
        x = (shape[0] + shape[2]) / 2
        y = (shape[1] + shape[3]) / 2
        if self.orient in ("S", "FN"):
            x = master.width - x
        if self.orient in ("S", "FS"):
            y = master.height - y
        return self.x + x, self.y + y


class Design:
    def __init__(self):
        self.name = ""
        self.scale = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routes = {}


def core_box(design, masters):
    """Bounding box of the standard cells with fill, which is the rows' area."""
    boxes = [component.box(masters) for component in design.components.values()
             if not masters[component.master].is_block]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_masters(design, masters):
    missing = sorted({component.master for component in design.components.values()} - set(masters))
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")


def statements(lines):
    """Yields the text of each DEF statement of a section, up to its ';'."""
    parts = []
    for line in lines:
        line = line.strip()
        if line.startswith("END "):
            return
        parts.append(line)
        if line.endswith(";"):
            yield " ".join(parts)
            parts = []


def route_segments(text, scale):
    """Wire segments in um of a net's routing, without vias and patches."""
    segments = []
    start = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not start:
        return segments
    for element in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text[start.start():]):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        element = re.sub(r"RECT\s*\([^)]*\)", " ", element)
        previous = None
        for match in POINT.finditer(element):
            x = previous[0] if match.group(1) == "*" else int(match.group(1)) / scale
            y = previous[1] if match.group(2) == "*" else int(match.group(2)) / scale
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return segments


def read_def(path, connections=False, routes=None):
    """Die, components and pins of a DEF, with the connections of every net
    when asked, and the wire segments of the nets named in routes."""
    design = Design()
    routes = set(routes or ())
    with need_file(path).open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design.name = words[1]
            elif keyword == "UNITS":
                design.scale = float(words[3])
            elif keyword == "DIEAREA":
                values = [int(value) / design.scale for value in re.findall(r"-?\d+", line)]
                design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif keyword == "COMPONENTS":
                read_components(design, lines, int(words[1]))
            elif keyword == "PINS":
                read_pins(design, lines)
            elif keyword == "NETS" and (connections or routes):
                read_nets(design, lines, connections, routes)
    if not design.components:
        fail(f"{path}: no placed COMPONENTS")
    return design


def read_components(design, lines, declared):
    count = 0
    for text in statements(lines):
        count += 1
        words = text.split()
        placement = PLACEMENT.search(text)
        if placement is None:
            continue
        x, y, orient = placement.groups()
        design.components[words[1]] = Component(words[1], words[2], int(x) / design.scale,
                                                int(y) / design.scale, orient)
    if count != declared:
        fail(f"COMPONENTS declares {declared}, read {count}")


def read_pins(design, lines):
    for text in statements(lines):
        words = text.split()
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        placement = PLACEMENT.search(text)
        if placement is None:
            continue
        design.pins[words[1]] = {
            "net": net.group(1) if net else words[1],
            "direction": direction.group(1) if direction else "",
            "x": int(placement.group(1)) / design.scale,
            "y": int(placement.group(2)) / design.scale,
        }


def read_nets(design, lines, connections, routes):
    for text in statements(lines):
        words = text.split(None, 2)
        name = words[1]
        if connections:
            head = text.split(" + ", 1)[0]
            design.nets[name] = CONNECTION.findall(head)
        if name in routes:
            design.routes[name] = route_segments(text, design.scale)
