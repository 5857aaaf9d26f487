#!/usr/bin/env python3
# ============================================================================
# layout.py : placement picture with macros and units
# ============================================================================
import re
from collections import Counter, defaultdict

import klayout.db as db

from canvas import Canvas
from layout_data import PHYSICAL_ONLY, check_masters, core_box, display_name, picture_arguments, read_def, read_setup_lefs

# ============================================================================
# Units
# ============================================================================
UNITS = [
    ("lane 0",          0x4e79a7),
    ("lane 1",          0x59a14f),
    ("lane 2",          0xb07aa1),
    ("projection",      0xf28e2b),
    ("ingest",          0xedc948),
    ("sequencer",       0x9c755f),
    ("select",          0xe15759),
    ("registers",       0xff9da7),
    ("SRAM wrappers",   0x76b7b2),
    ("clock and other", 0xb4b4b4),
]

# Instance-name prefixes, after the DEF escapes are taken off
UNIT_PREFIXES = [
    (r"^clkbuf|^reg_clk_delay|_clock_gate\.|\.u_macro_clock", "clock and other"),
    (r"^(u_bank_\w+|u_cov_\w+|u_accumulator|u_ingest\.u_store_\w+)\.", "SRAM wrappers"),
    (r"^g_lane\[(\d)\]\.", "lane {}"),
    (r"^u_projection\.", "projection"),
    (r"^u_ingest\.", "ingest"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_select\.", "select"),
    (r"^(u_regs|u_reg_reset_sync)\.", "registers"),
]

MACRO_ROLES = [
    (r"^u_cov_(\w)\.u_macro$",            "covariance store {}"),
    (r"^u_bank_(\w\d)\.u_macro$",         "beam bank {}"),
    (r"^u_ingest\.u_store_(\w)\.u_macro$", "channel store {}"),
    (r"^u_accumulator\.u_macro$",         "accumulator"),
]

# Nets with more pins than this (resets, enables, scan enable) tie units
# together and give no vote.
VOTE_FANOUT = 24


def unit_of_name(name):
    for pattern, unit in UNIT_PREFIXES:
        match = re.search(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = re.search(pattern, name)
        if match:
            return role.format(*(group.upper() for group in match.groups()))
    return display_name(name)


def assign_units(design, logic):
    """Registers carry their unit in their names, while the logic between
    them has synthesis names. Each unnamed cell takes the unit most common
    among its named neighbours, spreading outwards one net at a time."""
    units = {}
    for name in logic:
        unit = unit_of_name(display_name(name))
        if unit:
            units[name] = unit

    cell_nets = defaultdict(list)
    net_cells = {}
    for net, pins in design.nets.items():
        cells = [cell for cell, _ in pins if cell in logic]
        if 2 <= len(cells) <= VOTE_FANOUT:
            net_cells[net] = cells
            for cell in cells:
                cell_nets[cell].append(net)

    frontier = set(units)
    while frontier:
        candidates = {other for cell in frontier for net in cell_nets[cell]
                      for other in net_cells[net] if other not in units}
        found = {}
        for cell in sorted(candidates):
            votes = Counter(units[other] for net in cell_nets[cell] for other in net_cells[net] if other in units)
            found[cell] = votes.most_common(1)[0][0]
        units.update(found)
        frontier = set(found)
    return units


# ============================================================================
# Picture
# ============================================================================
def text_width(text, size):
    return 0.8 * size * len(text)


def draw_macro_label(canvas, role, box, size, die_x1):
    """The role across the macro, along it, in two lines, or beside the die
    where the macro is too small."""
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    words = role.rsplit(" ", 1) if role[-1].isdigit() else role.split(" ", 1)
    longest = max(text_width(word, size) for word in words)
    if text_width(role, size) < 0.9 * width:
        canvas.text("label", centre_x, centre_y, role, size, "center", "center")
    elif text_width(role, size) < 0.9 * height and width > 1.5 * size:
        canvas.text("label", centre_x, centre_y, role, size, "center", "center", rotate=True)
    elif len(words) == 2 and longest < 0.9 * height and width > 2.5 * size:
        canvas.text("label", centre_x - 0.65 * size, centre_y, words[0], size, "center", "center", rotate=True)
        canvas.text("label", centre_x + 0.65 * size, centre_y, words[1], size, "center", "center", rotate=True)
    elif text_width(words[-1], size) < 0.9 * width and height > 1.5 * size:
        canvas.text("label", centre_x, centre_y, words[-1], size, "center", "center")
    else:
        canvas.text("label", die_x1 + 1.0, centre_y, role, size, "center", "top", rotate=True)


def main():
    parser = picture_arguments()
    args = parser.parse_args()

    masters = read_setup_lefs(args.setup)
    design = read_def(args.def_file, connections=True)
    check_masters(design, masters)

    macros = [component for component in design.components.values() if masters[component.master].is_block]
    logic = {name for name, component in design.components.items()
             if not masters[component.master].is_block and not PHYSICAL_ONLY.match(component.master)}
    units = assign_units(design, logic)

    canvas = Canvas()
    canvas.style("core", fill=0xf0f0f0)
    for unit, colour in UNITS:
        canvas.style(unit, fill=colour)
    canvas.style("macro", fill=0xdcdcdc, frame=0x202020, width=2)
    canvas.style("die", frame=0x202020, width=1, hollow=True)
    canvas.style("tag", fill=0xffffff, frame=0xffffff)
    canvas.style("label", frame=0x101010)
    canvas.style("legend", frame=0x202020)

    # Core rows
    x0, y0, x1, y1 = design.die
    canvas.box("core", *core_box(design, masters))
    canvas.box("die", x0, y0, x1, y1)

    # Standard cells by unit
    regions = defaultdict(db.Region)
    counts = Counter()
    for name in logic:
        unit = units.get(name, "clock and other")
        counts[unit] += 1
        bx0, by0, bx1, by1 = design.components[name].box(masters)
        regions[unit].insert(db.Box(canvas.to_dbu(bx0), canvas.to_dbu(by0), canvas.to_dbu(bx1), canvas.to_dbu(by1)))
    for unit, region in regions.items():
        canvas.region(unit, region.merged())

    # Macros
    label_size = 6.0
    for macro in macros:
        mx0, my0, mx1, my1 = macro.box(masters)
        canvas.box("macro", mx0, my0, mx1, my1)
        draw_macro_label(canvas, macro_role(macro.name), (mx0, my0, mx1, my1), label_size, x1)
    banks = [macro.box(masters) for macro in macros if macro.name.startswith("u_bank_")]
    if banks:
        left_x = min(box[0] for box in banks)
        top_y = max(box[3] for box in banks) + 1.5
        right_x = left_x + text_width("beam banks", label_size) + 1.0
        canvas.box("tag", left_x, top_y - 0.5, right_x, top_y + label_size + 0.5)
        canvas.text("label", left_x + 0.5, top_y, "beam banks", label_size, "left", "bottom")

    # Legend
    legend_size = 5.0
    swatch = 5.0
    x, y = x0, y0 - 9.0
    for unit, _ in UNITS:
        if not counts[unit]:
            continue
        entry_width = swatch + 1.5 + text_width(unit, legend_size)
        if x + entry_width > x1:
            x, y = x0, y - 8.0
        canvas.box(unit, x, y, x + swatch, y + swatch)
        canvas.text("legend", x + swatch + 1.5, y + swatch / 2, unit, legend_size, "left", "center")
        x += entry_width + 10.0
    caption = f"{design.name} placement, {args.run}, routing hidden"
    caption_size = 4.5
    caption_y = y - 9.0
    canvas.text("legend", x0, caption_y, caption, caption_size, "left", "center")
    canvas.text("legend", x0, caption_y - 6.5,
                "Unnamed logic cells take the unit of the registers they connect to.", caption_size, "left", "center")

    canvas.save(args.out, (x0 - 3.0, caption_y - 10.0, x1 + 9.0, y1 + 3.0), args.width, caption)
    summary = ", ".join(f"{unit} {counts[unit]}" for unit, _ in UNITS if counts[unit])
    print(f"layout: {len(logic)} cells ({summary}), {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
