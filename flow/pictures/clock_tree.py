#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : clock tree picture of a routed layout
# ============================================================================
import re

from canvas import Canvas
from layout_data import FILL, check_masters, fail, picture_arguments, read_def, read_setup_lefs

# Trunk and sink colours of each clock
CLOCK_COLOURS = {
    "core_clk": (0x1f4e99, 0x8fb3e0),
    "reg_clk":  (0xc0392b, 0xf2a38f),
}

# Cells that pass the clock on from their clock input
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
TREE_INPUTS = {"A", "CLK"}


def trace(design, masters, clock):
    """Nets, tree cells and sinks reached from the clock port, with the
    depth of each tree cell."""
    pin = design.pins.get(clock)
    if pin is None:
        fail(f"no port {clock}")
    net_of = {}
    for net, connections in design.nets.items():
        for cell, cell_pin in connections:
            net_of[(cell, cell_pin)] = net

    nets = {}
    cells = {}
    sinks = []
    pending = [(pin["net"], 0)]
    while pending:
        net, depth = pending.pop()
        if net in nets:
            continue
        nets[net] = depth
        for cell, cell_pin in design.nets.get(net, []):
            if cell == "PIN":
                continue
            component = design.components[cell]
            master = masters[component.master]
            if TREE_CELL.match(component.master) and cell_pin in TREE_INPUTS:
                cells[cell] = depth + 1
                for output, direction in master.pins.items():
                    if direction == "OUTPUT" and (cell, output) in net_of:
                        pending.append((net_of[(cell, output)], depth + 1))
            else:
                sinks.append((cell, cell_pin))
    return nets, cells, sinks


def centre(design, masters, name):
    x0, y0, x1, y1 = design.components[name].box(masters)
    return (x0 + x1) / 2, (y0 + y1) / 2


def driver_point(design, masters, net):
    for cell, pin in design.nets[net]:
        if cell == "PIN":
            return design.pins[pin]["x"], design.pins[pin]["y"]
        if masters[design.components[cell].master].pins.get(pin) == "OUTPUT":
            return centre(design, masters, cell)
    fail(f"no driver on clock net {net}")


def main():
    parser = picture_arguments()
    parser.add_argument("--clocks", nargs="+", default=list(CLOCK_COLOURS))
    args = parser.parse_args()

    masters = read_setup_lefs(args.setup)
    design = read_def(args.def_file, connections=True)
    check_masters(design, masters)
    trees = {clock: trace(design, masters, clock) for clock in args.clocks}
    tree_nets = {net for nets, _, _ in trees.values() for net in nets}
    design.routes = read_def(args.def_file, routes=tree_nets).routes

    canvas = Canvas()
    canvas.style("cells", fill=0xebebeb)
    canvas.style("macro", fill=0xd4d4d4, frame=0x808080)
    canvas.style("die", frame=0x202020, hollow=True)
    for clock in args.clocks:
        _, sink = CLOCK_COLOURS.get(clock, (0x202020, 0x909090))
        canvas.style(f"{clock} sink", fill=sink, frame=sink)
        canvas.style(f"{clock} leaf", frame=sink, width=1)
    for clock in args.clocks:
        trunk, sink = CLOCK_COLOURS.get(clock, (0x202020, 0x909090))
        canvas.style(f"{clock} trunk", frame=trunk, width=2)
        canvas.style(f"{clock} cell", fill=trunk, frame=0x000000)
    canvas.style("port", fill=0x000000)
    canvas.style("legend", frame=0x202020)

    # Placement backdrop
    x0, y0, x1, y1 = design.die
    canvas.box("die", x0, y0, x1, y1)
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block:
            canvas.box("macro", *component.box(masters))
        elif not FILL.match(component.master):
            canvas.box("cells", *component.box(masters))

    # Trees
    # A net that drives tree cells is drawn as trunk, one that drives only
    # sinks as a leaf. A net without routing gets a line from its driver to
    # each load.
    summary = {}
    unrouted = 0
    for clock in args.clocks:
        nets, cells, sinks = trees[clock]
        for net in nets:
            loads = [cell for cell, pin in design.nets[net]
                     if cell != "PIN" and masters[design.components[cell].master].pins.get(pin) != "OUTPUT"]
            kind = "trunk" if any(cell in cells and cells[cell] > nets[net] for cell in loads) else "leaf"
            segments = design.routes.get(net, [])
            if segments:
                for _, sx0, sy0, sx1, sy1 in segments:
                    canvas.line(f"{clock} {kind}", sx0, sy0, sx1, sy1)
                continue
            unrouted += 1
            start_x, start_y = driver_point(design, masters, net)
            for cell in loads:
                end_x, end_y = centre(design, masters, cell)
                canvas.line(f"{clock} {kind}", start_x, start_y, end_x, end_y)
        for name, pin in sinks:
            component = design.components[name]
            x, y = component.pin_point(masters, pin)
            radius = 1.6 if masters[component.master].is_block else 0.45
            canvas.dot(f"{clock} sink", x, y, radius)
        for name in cells:
            canvas.box(f"{clock} cell", *design.components[name].box(masters))
        pin = design.pins[clock]
        canvas.dot("port", pin["x"], pin["y"], 1.5)
        depth = max(cells.values()) if cells else 0
        summary[clock] = (f"{clock}: {len(cells)} tree cells in {depth} levels", f"{len(sinks):,} sinks")

    # Legend
    legend_size = 4.5
    column = 135.0
    y = y0 - 8.0
    for clock in args.clocks:
        canvas.box(f"{clock} cell", x0, y - 2.0, x0 + 4.0, y + 2.0)
        canvas.dot(f"{clock} sink", x0 + column + 2.0, y, 1.6)
        for index, text in enumerate(summary[clock]):
            canvas.text("legend", x0 + 5.5 + index * column, y, text, legend_size, "left", "center")
        y -= 7.0
    canvas.dot("port", x0 + 2.0, y, 1.5)
    canvas.text("legend", x0 + 5.5, y, "clock ports", legend_size, "left", "center")
    canvas.text("legend", x0 + column + 5.5, y, "pale lines: leaf nets", legend_size, "left", "center")
    caption_y = y - 8.0
    caption = f"{design.name} clock trees, {args.run}"
    canvas.text("legend", x0, caption_y, caption, legend_size, "left", "center")
    caption_y -= 6.5
    if unrouted:
        note = f"{unrouted} clock nets have no routing and are drawn from driver to loads."
    else:
        note = "Lines are the routed wires of the clock nets."
    canvas.text("legend", x0, caption_y, note, legend_size, "left", "center")

    canvas.save(args.out, (x0 - 3.0, caption_y - 6.0, x1 + 3.0, y1 + 3.0), args.width, caption)
    lines = "; ".join(", ".join(entry) for entry in summary.values())
    print(f"clock_tree: {lines}, {unrouted} nets without routing, {args.out}")


if __name__ == "__main__":
    main()
