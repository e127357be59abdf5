#!/usr/bin/env python3
# ==============================================================================
# ir_maps.py: drop and current-density maps at 1.25x peak
# ==============================================================================

import argparse
import os
import shutil
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_ir_scaled as scaled  # noqa: E402

KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# Viridis from 0 to the limit, red above it, light grey where the layer has no
# metal or the rail no pin
VIRIDIS = np.array([(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
                    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)
OVER_LOW = np.array((240, 80, 40), dtype=float)
OVER_HIGH = np.array((150, 0, 0), dtype=float)
EMPTY = (232, 232, 232)
INK = (0, 0, 0)
PAPER = (255, 255, 255)
TICK_UM = 500

# Bins hold at least two cell rows (3.78 um), so that no bin row falls
# between two rails and shows as empty
BIN_UM = 10.0


class Unusable(Exception):
    """Data that a map needs is missing"""


# ------------------------------------------------------------------------------
# Colours and bins
# ------------------------------------------------------------------------------

def shade(values, limit, top):
    """RGB of each value, with NaN as EMPTY"""
    rgb = np.empty(values.shape + (3,), dtype=float)
    rgb[...] = EMPTY
    known = ~np.isnan(values)
    below = known & (values <= limit)
    position = np.clip(values[below] / limit, 0, 1) * (len(VIRIDIS) - 1)
    lower = np.minimum(position.astype(int), len(VIRIDIS) - 2)
    part = (position - lower)[:, None]
    rgb[below] = VIRIDIS[lower] * (1 - part) + VIRIDIS[lower + 1] * part
    above = known & (values > limit)
    part = np.clip((values[above] - limit) / (top - limit), 0, 1)[:, None]
    rgb[above] = OVER_LOW * (1 - part) + OVER_HIGH * part
    return rgb.round().astype(np.uint8)


def worst_per_bin(spans, frame):
    """Largest value in each bin that a span (x0, y0, x1, y1, value) covers,
    rows from the top, NaN where none"""
    x0, y0, columns, rows = frame
    xa, ya, xb, yb, values = (np.array(column, dtype=float) for column in zip(*spans))
    first_column = np.clip(((np.minimum(xa, xb) - x0) // BIN_UM).astype(int), 0, columns - 1)
    last_column = np.clip(((np.maximum(xa, xb) - x0) // BIN_UM).astype(int), 0, columns - 1)
    first_row = np.clip(((np.minimum(ya, yb) - y0) // BIN_UM).astype(int), 0, rows - 1)
    last_row = np.clip(((np.maximum(ya, yb) - y0) // BIN_UM).astype(int), 0, rows - 1)
    across = last_column - first_column + 1
    count = across * (last_row - first_row + 1)
    owner = np.repeat(np.arange(len(values)), count)
    step = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    column = first_column[owner] + step % across[owner]
    row = rows - 1 - (first_row[owner] + step // across[owner])
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), values[owner])
    grid[np.isinf(grid)] = np.nan
    return grid


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

def render_text(labels, width, height, size):
    """Dark pixels of labels (text, x, y of its top, 0 left or 2 right
    aligned) drawn with KLayout's bitmap font"""
    # Each pixel is 0.01 um. At 1 um a pixel the view leaves the labels out,
    # since their default size of 0.1 um is below a pixel.
    unit = 0.01
    layout = db.Layout()
    layout.dbu = 0.0001
    cell = layout.create_cell("LABELS")
    layer = layout.layer(1, 0)
    for text, x, y, align in labels:
        label = db.DText(text, db.DTrans(x * unit, (height - y) * unit))
        label.halign = align
        label.valign = 0
        cell.shapes(layer).insert(label)
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    view.zoom_box(db.DBox(0, 0, width * unit, height * unit))
    pixels = view.get_pixels_with_options(width, height, 1, 1, 1.0 / size, db.DBox())
    return np.array([[pixels.pixel(x, y) & 0xFF for x in range(width)] for y in range(height)]) < 128


def ring(canvas, centre_x, centre_y, radius):
    rows, columns = np.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = np.hypot(columns - centre_x, rows - centre_y)
    canvas[(distance >= radius - 1) & (distance < radius + 2)] = INK
    canvas[(distance >= radius - 2) & (distance < radius - 1)] = PAPER


def write_png(path, canvas, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows, columns = canvas.shape[:2]
    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    lines = b"".join(b"\0" + canvas[row].tobytes() for row in range(rows))
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
                    for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                     + chunk(b"IDAT", zlib.compress(lines, 9)) + chunk(b"IEND", b""))


def draw(path, values, frame, zoom, size, title, bar, worst, legend, footer):
    """One map with its title, colour bar, coordinates and legend. bar holds
    the limit, the top of the scale and the labelled ticks; worst is the
    worst point in um"""
    limit, top, ticks = bar
    x0, y0, columns, rows = frame
    line = 14 * size
    margin = 10 * size
    map_left = margin + 36 * size
    map_top = margin + len(title) * line + 6 * size
    map_width, map_height = columns * zoom, rows * zoom
    bar_left = map_left + map_width + 50 * size
    bar_width = 16 * size
    width = max(bar_left + bar_width + 90 * size, margin + 8 * size * max(len(text) for text in title),
                map_left + 8 * size * (len(legend) + 3), map_left + 8 * size * len(footer)) + 2 * margin
    height = map_top + map_height + 3 * line + margin

    canvas = np.empty((height, width, 3), dtype=np.uint8)
    canvas[...] = PAPER
    labels = [(text, margin, margin + index * line, 0) for index, text in enumerate(title)]

    # Map, frame and coordinates
    canvas[map_top:map_top + map_height, map_left:map_left + map_width] = \
        np.repeat(np.repeat(shade(values, limit, top), zoom, axis=0), zoom, axis=1)
    canvas[map_top - 1, map_left - 1:map_left + map_width + 1] = INK
    canvas[map_top + map_height, map_left - 1:map_left + map_width + 1] = INK
    canvas[map_top - 1:map_top + map_height + 1, map_left - 1] = INK
    canvas[map_top - 1:map_top + map_height + 1, map_left + map_width] = INK
    for um in range(0, int(x0 + columns * BIN_UM) + 1, TICK_UM):
        x = map_left + int((um - x0) / BIN_UM * zoom)
        if map_left <= x < map_left + map_width:
            canvas[map_top + map_height:map_top + map_height + 4 * size, x] = INK
            labels.append((str(um), x - 4 * size, map_top + map_height + 5 * size, 0))
    for um in range(0, int(y0 + rows * BIN_UM) + 1, TICK_UM):
        y = map_top + map_height - 1 - int((um - y0) / BIN_UM * zoom)
        if map_top <= y < map_top + map_height:
            canvas[y, map_left - 4 * size:map_left] = INK
            labels.append((str(um), map_left - 6 * size, y - 6 * size, 2))
    worst_x = map_left + (worst[0] - x0) / BIN_UM * zoom
    worst_y = map_top + map_height - (worst[1] - y0) / BIN_UM * zoom
    ring(canvas, worst_x, worst_y, 10 * size)

    # Colour bar from 0 at the bottom to the top of the scale
    scale = np.linspace(top, 0, map_height)[:, None].repeat(bar_width, axis=1)
    canvas[map_top:map_top + map_height, bar_left:bar_left + bar_width] = shade(scale, limit, top)
    canvas[map_top - 1, bar_left - 1:bar_left + bar_width + 1] = INK
    canvas[map_top + map_height, bar_left - 1:bar_left + bar_width + 1] = INK
    canvas[map_top - 1:map_top + map_height + 1, bar_left - 1] = INK
    canvas[map_top - 1:map_top + map_height + 1, bar_left + bar_width] = INK
    for value, text in ticks:
        y = map_top + map_height - 1 - int(round(value / top * (map_height - 1)))
        canvas[y, bar_left + bar_width:bar_left + bar_width + 5 * size] = INK
        labels.append((text, bar_left + bar_width + 7 * size, y - 6 * size, 0))
    y = map_top + map_height - 1 - int(round(min(worst[2], top) / top * (map_height - 1)))
    canvas[max(y - size, map_top):y + size + 1, bar_left - 8 * size:bar_left + bar_width] = INK
    labels.append(("worst", bar_left - 10 * size, y - 6 * size, 2))

    # Legend and source
    legend_top = map_top + map_height + line + 4 * size
    canvas[legend_top + 2 * size:legend_top + 10 * size, map_left:map_left + 12 * size] = EMPTY
    canvas[legend_top + 2 * size:legend_top + 10 * size, map_left + 12 * size] = INK
    canvas[legend_top + 2 * size:legend_top + 10 * size, map_left] = INK
    canvas[legend_top + 2 * size, map_left:map_left + 12 * size] = INK
    canvas[legend_top + 10 * size - 1, map_left:map_left + 12 * size] = INK
    labels.append((legend, map_left + 18 * size, legend_top, 0))
    labels.append((footer, map_left, legend_top + line, 0))

    canvas[render_text(labels, width, height, size)] = INK
    write_png(path, canvas, {"Title": title[0], "Source": footer})


# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------

def read_data(ir_folder, database, work, power_table):
    platform, tech_lef, typical_liberty = scaled.platform_files()
    scaled.require_inputs(ir_folder, [database, KIT_LEF, tech_lef, typical_liberty])

    # The limits come from the kit's LEF, and must be the ones that the check
    # reads from the platform's copy, or the maps would not show its figures
    technology = scaled.read_technology(KIT_LEF)
    checked = scaled.read_technology(tech_lef)
    for layer in technology.layers:
        if technology.limits.get(layer) != checked.limits.get(layer) or technology.widths.get(layer) != checked.widths.get(layer):
            raise Unusable(f"{KIT_LEF} and {tech_lef} differ in the DC limit or width of {layer}")

    supply = scaled.read_supply(typical_liberty, power_table)
    grid = scaled.read_grid(database, work, tech_lef, platform)
    items = scaled.densities(ir_folder, grid, technology, defaultdict(int))
    pins = {net: scaled.drops(ir_folder, net, supply) for net in scaled.NETS}

    # Every layer that carries supply metal or vias of a net in the database
    # needs segments of that net in the ir output
    judged = {(item[2], item[0]) for item in items}
    for net, layer in sorted(set(grid.shapes) | set(grid.vias)):
        if (net, layer) not in judged:
            raise Unusable(f"{ir_folder} holds no {layer} segment of {net}, where {database} has {net} on {layer}")
    for net in scaled.NETS:
        if not any(key[0] == net and technology.kinds.get(key[1]) == "ROUTING" for key in judged):
            raise Unusable(f"{ir_folder} holds no wire segment of {net}")

    boxes = [box for bins in grid.shapes.values() for entries in bins.values() for box in entries]
    if not boxes:
        raise Unusable(f"{database} holds no supply shape")
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    columns = int(np.ceil((max(box[2] for box in boxes) - x0) / BIN_UM))
    rows = int(np.ceil((max(box[3] for box in boxes) - y0) / BIN_UM))
    return technology, supply, items, pins, (x0, y0, columns, rows)


# ------------------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------------------

def make_maps(arguments):
    ir_folder = Path(arguments.ir)
    database = Path(arguments.db) if arguments.db else ir_folder.parent / "layout/final.odb"
    out = Path(arguments.folder)
    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        technology, supply, items, pins, frame = read_data(ir_folder, database, work, arguments.power_table)
    except scaled.Unusable as error:
        raise Unusable(str(error)) from None

    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob(f"{arguments.prefix}drop_*.png")) + list(out.glob(f"{arguments.prefix}density_*.png")):
        old.unlink()
    size = 2 if arguments.zoom >= 3 else 1

    # A small grid is drawn larger, so that the colour bar can be read
    zoom = max(arguments.zoom, -(-150 * size // frame[3]))
    scale = f"{scaled.SCALE:g} times {arguments.power}"
    footer = f"Sign-off's ir output times {scaled.SCALE:g}"
    footer += f" ({arguments.note})" if arguments.note else ""
    footer += ", scripts/ir_maps.py"
    made = []

    # Static drop of each rail
    drop_limit = supply * scaled.DROP_SHARE * 1000
    for net in scaled.NETS:
        drop, pin, x, y = max(pins[net], key=lambda entry: entry[0])
        values = worst_per_bin([(entry[2], entry[3], entry[2], entry[3], entry[0]) for entry in pins[net]], frame)
        top = 1.25 * drop_limit
        ticks = [(step * drop_limit / 4, f"{step * drop_limit / 4:g}") for step in range(6)]
        ticks[4] = (drop_limit, f"{drop_limit:g} limit")
        title = [f"{net} static drop at {scale}, worst cell supply pin in each {BIN_UM:g} um bin",
                 f"Worst {drop:.2f} mV at {pin} ({x:.1f}, {y:.1f} um)",
                 f"Limit {drop_limit:.1f} mV, {scaled.DROP_SHARE:.0%} of {supply:g} V at the typical corner"]
        legend = f"no {net} pin; coordinates in um; colours in mV, red above the limit; ring at the worst pin"
        path = out / f"{arguments.prefix}drop_{net}.png"
        draw(path, values, frame, zoom, size, title, (drop_limit, top, ticks), (x, y, drop), legend, footer)
        made.append((path, f"{drop:.2f} mV of {drop_limit:.1f} mV"))

    # Current density of each layer, both rails together, as a share of the
    # layer's DCCURRENTDENSITY
    by_layer = defaultdict(list)
    for layer, value, net, x, y, note, span in items:
        by_layer[layer].append((value, net, x, y, note, span))
    for layer in technology.layers:
        if layer not in by_layer:
            continue
        lef_limit = technology.limits[layer]
        unit = "mA/um" if technology.kinds[layer] == "ROUTING" else "mA a cut"
        value, net, x, y, note, _ = max(by_layer[layer], key=lambda entry: entry[0])
        values = worst_per_bin([entry[5] + (entry[0] / lef_limit,) for entry in by_layer[layer]], frame)
        share = scaled.DENSITY_SHARE
        ticks = [(step / 5, f"{step / 5:g}") for step in range(6)]
        ticks.insert(4, (share, f"{share:g} limit"))
        title = [f"{layer} current density at {scale}, VDD and VSS, worst in each {BIN_UM:g} um bin",
                 f"Worst {value:.4f} {unit}, {value / lef_limit:.2f} of DCCURRENTDENSITY and {value / (lef_limit * share):.2f} "
                 f"of the limit ({net}, {note}, at {x:.1f}, {y:.1f} um)",
                 f"Limit {lef_limit * share:.4f} {unit}, {share:.0%} of DCCURRENTDENSITY {lef_limit:g} {unit} in {KIT_LEF.name}"]
        what = "metal" if technology.kinds[layer] == "ROUTING" else "via"
        legend = f"no {layer} supply {what}; coordinates in um; colours in shares of DCCURRENTDENSITY; ring at the worst"
        path = out / f"{arguments.prefix}density_{layer}.png"
        draw(path, values, frame, zoom, size, title, (share, 1.0, ticks), (x, y, value / lef_limit), legend, footer)
        made.append((path, f"{value / (lef_limit * share):.2f} of the limit"))

    for path, figure in made:
        print(f"{path}  worst {figure}")
    print(f"IR MAPS: {len(made)} pictures in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder for the pictures")
    parser.add_argument("--ir", default=str(scaled.ROOT / "build/signoff/echo_canceller/ir"),
                        help="sign-off's ir folder, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--db", default=None,
                        help="the database the csv files were made from; by default the layout beside the ir folder")
    parser.add_argument("--work", default=str(scaled.ROOT / "build/checks/ir_maps"),
                        help="folder for the shape export")
    parser.add_argument("--zoom", type=int, default=4, help="pixels for each bin; text is doubled from 3 up")
    parser.add_argument("--prefix", default="", help="start of each picture's file name")
    parser.add_argument("--note", default="", help="source of the ir output, printed under each map")
    parser.add_argument("--power", default="peak",
                        help="the power that the ir output was run at, as the titles name it")
    parser.add_argument("--power-table", default=scaled.DEFAULT_POWER_TABLE,
                        help="the [power] table that sign-off's run included")
    try:
        make_maps(parser.parse_args())
    except Unusable as error:
        print(f"IR MAPS FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
