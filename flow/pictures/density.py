#!/usr/bin/env python3
# ============================================================================
# density.py : placement density map of a routed layout
# ============================================================================
import math

from canvas import Canvas
from layout_data import FILL, check_masters, core_box, fail, picture_arguments, read_def, read_setup_lefs

# Viridis, sampled at nine points
COLOUR_MAP = [0x440154, 0x472d7b, 0x3b528b, 0x2c728e, 0x21918c, 0x28ae80, 0x5ec962, 0xaddc30, 0xfde725]
LEVELS = 20


def map_colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOUR_MAP) - 1)
    low = min(int(position), len(COLOUR_MAP) - 2)
    weight = position - low
    channels = []
    for shift in (16, 8, 0):
        a = (COLOUR_MAP[low] >> shift) & 0xff
        b = (COLOUR_MAP[low + 1] >> shift) & 0xff
        channels.append(int(round(a + (b - a) * weight)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def spread(grid, box, origin, size, columns, rows):
    """Adds the area of box to every bin that it overlaps."""
    x0, y0, x1, y1 = box
    for column in range(max(0, int((x0 - origin[0]) // size)), min(columns, int((x1 - origin[0]) // size) + 1)):
        bin_x0 = origin[0] + column * size
        width = overlap(x0, x1, bin_x0, bin_x0 + size)
        if width <= 0.0:
            continue
        for row in range(max(0, int((y0 - origin[1]) // size)), min(rows, int((y1 - origin[1]) // size) + 1)):
            bin_y0 = origin[1] + row * size
            grid[row][column] += width * overlap(y0, y1, bin_y0, bin_y0 + size)


def main():
    parser = picture_arguments()
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    args = parser.parse_args()

    masters = read_setup_lefs(args.setup)
    design = read_def(args.def_file)
    check_masters(design, masters)

    # Cell and free area per bin
    # Fill and decap cells are left out, taps and end caps counted. A bin's
    # free area is its part of the core less the macros.
    core = core_box(design, masters)
    size = args.bin
    columns = math.ceil((core[2] - core[0]) / size - 1e-9)
    rows = math.ceil((core[3] - core[1]) / size - 1e-9)
    origin = (core[0], core[1])
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    macros = []
    cell_count = 0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block:
            macros.append(component.box(masters))
            spread(blocked, component.box(masters), origin, size, columns, rows)
        elif not FILL.match(component.master):
            cell_count += 1
            spread(cells, component.box(masters), origin, size, columns, rows)

    densities = {}
    for row in range(rows):
        for column in range(columns):
            bin_x0 = origin[0] + column * size
            bin_y0 = origin[1] + row * size
            area = overlap(bin_x0, bin_x0 + size, core[0], core[2]) * overlap(bin_y0, bin_y0 + size, core[1], core[3])
            free = area - blocked[row][column]
            if free > 0.25 * size * size:
                densities[(row, column)] = cells[row][column] / free
    if not densities:
        fail("no free bin in the core")
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    cell_area = sum(sum(row) for row in cells)
    peak = max(densities.values())

    # Heat map
    canvas = Canvas()
    for level in range(LEVELS):
        canvas.style(f"level {level}", fill=map_colour((level + 0.5) / LEVELS))
    canvas.style("macro", fill=0xdcdcdc, frame=0x000000, width=2)
    canvas.style("die", frame=0x202020, hollow=True)
    canvas.style("legend", frame=0x202020)

    x0, y0, x1, y1 = design.die
    canvas.box("die", x0, y0, x1, y1)
    for (row, column), density in densities.items():
        level = min(LEVELS - 1, int(density * LEVELS))
        bin_x0 = origin[0] + column * size
        bin_y0 = origin[1] + row * size
        canvas.box(f"level {level}", bin_x0, bin_y0, min(bin_x0 + size, core[2]), min(bin_y0 + size, core[3]))
    for box in macros:
        canvas.box("macro", *box)

    # Colour bar
    bar_x0 = x1 + 6.0
    bar_x1 = bar_x0 + 7.0
    step = (y1 - y0) / LEVELS
    for level in range(LEVELS):
        canvas.box(f"level {level}", bar_x0, y0 + level * step, bar_x1, y0 + (level + 1) * step)
    label_size = 5.0
    for percent in (0, 25, 50, 75, 100):
        y = y0 + percent / 100 * (y1 - y0)
        canvas.line("legend", bar_x1, y, bar_x1 + 1.5, y)
        canvas.text("legend", bar_x1 + 2.5, y, f"{percent}%", label_size, "left", "center")

    # Caption
    caption_size = 4.5
    caption_y = y0 - 6.0
    caption = f"{design.name} placement density, {args.run}"
    canvas.text("legend", x0, caption_y, caption, caption_size, "left", "center")
    canvas.text("legend", x0, caption_y - 6.5,
                f"Cell area over free core area in {size:g} um bins, fill left out. "
                f"Mean {100 * cell_area / free_area:.1f}%, peak {100 * peak:.0f}%.", caption_size, "left", "center")

    canvas.save(args.out, (x0 - 3.0, caption_y - 11.0, bar_x1 + 27.0, y1 + 5.0), args.width, caption)
    print(f"density: {cell_count} cells, {len(densities)} bins of {size:g} um, "
          f"mean {100 * cell_area / free_area:.1f}%, peak {100 * peak:.1f}%, {args.out}")


if __name__ == "__main__":
    main()
