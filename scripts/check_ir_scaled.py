#!/usr/bin/env python3
# ==============================================================================
# check_ir_scaled.py: grid current density and static drop at 1.25x
# ==============================================================================

import argparse
import csv
import json
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
SCALE = 1.25
DENSITY_SHARE = 0.70
DROP_SHARE = 0.02
BIN_UM = 5.0
SEARCH_UM = 20.0
NEAR_UM = 1.0
DEFAULT_POWER_TABLE = "signoff/echo_canceller.power.toml"

SEGMENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PIN_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unusable(Exception):
    """An input that is missing or cannot be read"""


def fail(message):
    raise Unusable(message)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def platform_files():
    """The platform folder, its technology LEF and the typical Liberty"""
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/ihp-sg13g2"

    # Signoff's power and ir checks run at the typical corner unless the
    # configuration names another, and this project's names none.
    return platform, platform / "lef/sg13g2_tech.lef", platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def require_inputs(ir_folder, paths):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    paths = list(paths) + [ir_folder / f"{net}.{kind}.csv" for net in NETS for kind in ("current", "voltage")]
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")


def read_supply(typical_liberty, power_table=None):
    # A [power] table that names a corner or a rail voltage would move the supply.
    # The configuration includes the table that the run names in power_table.
    configuration = ROOT / "signoff/echo_canceller.toml"
    for path in (configuration, Path(power_table) if power_table else ROOT / DEFAULT_POWER_TABLE):
        if not path.is_file():
            fail(f"{path} is missing")
        table = re.search(r"^\[power\](.*?)(?=^\[|\Z)", path.read_text(), re.M | re.S)
        if table and re.search(r"^\s*(corner|volts)", table.group(1), re.M):
            fail(f"{path} names a power corner or voltage, and this check assumes the typical corner")

    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", typical_liberty.read_text())
    if not match:
        fail(f"no nom_voltage in {typical_liberty}")
    return float(match.group(1))


# ------------------------------------------------------------------------------
# Technology: layer order, limits, minimum widths
# ------------------------------------------------------------------------------

def read_technology(tech_lef):
    layers = []
    kinds = {}
    limits = {}
    widths = {}
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif current and words[:1] == ["TYPE"]:
            kinds[current] = words[1].rstrip(";")
            if kinds[current] in ("ROUTING", "CUT"):
                layers.append(current)
        elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[current] = float(words[2].rstrip(";"))
        elif current and words[:1] == ["WIDTH"] and len(words) == 3 and current not in widths:
            widths[current] = float(words[1])
        elif current and words[:2] == ["END", current]:
            current = None
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = layers[layers.index(lower) + 1:layers.index(upper)]
        if len(between) == 1 and kinds[between[0]] == "CUT":
            cut_between[(lower, upper)] = between[0]
    if not routing or not cut_between:
        fail(f"no routing and cut layers read from {tech_lef}")
    return SimpleNamespace(lef=tech_lef, layers=layers, kinds=kinds, limits=limits, widths=widths,
                           routing=routing, cut_between=cut_between)


# ------------------------------------------------------------------------------
# Supply shapes from the database
# ------------------------------------------------------------------------------

def read_grid(database, out, tech_lef, platform):
    # Wires, via enclosures, block pins and macro supply pins of each net, and
    # every via with its cut count, in database units
    shapes_file = out / "shapes.tsv"
    if database.suffix == ".def":
        sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
        reading = f"read_lef {tech_lef}\nread_lef {platform}/lef/sg13g2_stdcell.lef\nread_lef {sram}\nread_def {database}\n"
    else:
        reading = f"read_db {database}\n"
    export = out / "export_shapes.tcl"
    export.write_text(reading + f"""
set block [ord::get_db_block]
set out [open {shapes_file} w]
puts $out "dbu\\t[$block getDbUnitsPerMicron]"
foreach name {{{' '.join(NETS)}}} {{
  set net [$block findNet $name]
  if {{$net eq "NULL"}} {{
    puts $out "missing\\t$name"
    continue
  }}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia]}} {{
        puts $out "shape\\t$name\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$box getTechVia]
      }}
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach part [$via getBoxes] {{
        set layer [$part getTechLayer]
        if {{[$layer getType] eq "CUT"}} {{
          incr cuts
          set cut_layer [$layer getName]
        }} else {{
          puts $out "shape\\t$name\\t[$layer getName]\\t[expr {{[$part xMin] + $x}}]\\t[expr {{[$part yMin] + $y}}]\\t[expr {{[$part xMax] + $x}}]\\t[expr {{[$part yMax] + $y}}]"
        }}
      }}
      puts $out "via\\t$name\\t$cut_layer\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]\\t$cuts"
    }}
  }}
  foreach bterm [$net getBTerms] {{
    foreach bpin [$bterm getBPins] {{
      foreach box [$bpin getBoxes] {{
        puts $out "shape\\t$name\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
      }}
    }}
  }}
  foreach iterm [$net getITerms] {{
    if {{![[[$iterm getInst] getMaster] isBlock]}} {{
      continue
    }}
    foreach geometry [$iterm getGeometries] {{
      lassign $geometry layer rect
      puts $out "shape\\t$name\\t[$layer getName]\\t[$rect xMin]\\t[$rect yMin]\\t[$rect xMax]\\t[$rect yMax]"
    }}
  }}
}}
close $out
""")
    with open(out / "export_shapes.log", "w") as log:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(export)],
                              stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not shapes_file.is_file():
        fail(f"the shape export failed, see {out / 'export_shapes.log'}")

    # Shapes and vias by net and layer, in bins of SEARCH_UM
    shapes = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    dbu = None
    for line in shapes_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "dbu":
            dbu = float(fields[1])
        elif fields[0] == "missing":
            fail(f"{database} has no net {fields[1]}")
        elif fields[0] in ("shape", "via") and dbu:
            box = tuple(int(value) / dbu for value in fields[3:7])
            if fields[0] == "shape":
                for place in bins_of(box):
                    shapes[(fields[1], fields[2])][place].append(box)
            else:
                entry = box + (int(fields[7]),)
                for place in bins_of(box):
                    vias[(fields[1], fields[2])][place].append(entry)
        else:
            fail(f"unparsed line in {shapes_file}: {line}")
    return SimpleNamespace(database=database, shapes=shapes, vias=vias)


def bins_of(box):
    for x in range(int(box[0] // SEARCH_UM), int(box[2] // SEARCH_UM) + 1):
        for y in range(int(box[1] // SEARCH_UM), int(box[3] // SEARCH_UM) + 1):
            yield x, y


def width_at(grid, net, layer, x, y):
    """Narrow side of the widest supply shape under a point, else of the
    nearest one within NEAR_UM, else None"""
    best = None
    nearest = None
    for box in grid.shapes[(net, layer)].get((int(x // SEARCH_UM), int(y // SEARCH_UM)), []):
        width = min(box[2] - box[0], box[3] - box[1])
        distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
        if distance == 0:
            best = width if best is None else max(best, width)
        elif distance <= NEAR_UM and (nearest is None or distance < nearest[0]):
            nearest = (distance, width)
    if best is None and nearest is not None:
        best = nearest[1]
    return best


def via_at(grid, net, layer, x, y):
    """The via of that cut layer whose centre is nearest to a point"""
    best = None
    column, row = int(x // SEARCH_UM), int(y // SEARCH_UM)
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            for entry in grid.vias[(net, layer)].get((column + step_x, row + step_y), []):
                distance = math.hypot((entry[0] + entry[2]) / 2 - x, (entry[1] + entry[3]) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, entry)
    return None if best is None else best[1]


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != columns:
            fail(f"{path} has the header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"unparsed line {number} in {path}: {','.join(row)}")
            yield number, row


def mark(values, x, y, share):
    place = (int(x // BIN_UM), int(y // BIN_UM))
    values[place] = max(values[place], share)


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' on line {line} of {path}")


# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------

# A wire segment is judged by the narrow side of the widest supply shape under
# its middle (or of the nearest within NEAR_UM, since the grid's nodes sit on
# merged rail and cell pin shapes), or by the layer's minimum width where none
# is found. A via carries
# the sum of the segments nearest to it, shared evenly by its cuts. Segments
# between two points that share neither x nor y join a cell pin to its rail
# node, carry that cell's current only and are no wire, so they are counted
# and not judged.
def densities(ir_folder, grid, technology, counts):
    """Each judged wire segment in mA/um and each via in mA a cut, at SCALE
    times the power of the ir run: (layer, value, net, x, y, note, span),
    with x and y at its middle and span its two ends"""
    kinds, limits, widths = technology.kinds, technology.limits, technology.widths
    items = []
    via_current = defaultdict(float)
    via_location = {}
    for net in NETS:
        path = ir_folder / f"{net}.current.csv"
        for line, row in read_table(path, SEGMENT_COLUMNS):
            layer_0, layer_1 = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (number(path, line, row[index]) for index in (1, 2, 4, 5))
            amperes = abs(number(path, line, row[6])) * SCALE
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if layer_0 == layer_1:
                if layer_0 not in limits or kinds.get(layer_0) != "ROUTING":
                    fail(f"line {line} of {path} is on {layer_0}, which has no current limit in {technology.lef}")
                if (x0 != x1 and y0 != y1) or (x0 == x1 and y0 == y1):
                    counts["pin links"] += 1
                    continue
                width = width_at(grid, net, layer_0, middle_x, middle_y)
                if width is None:
                    counts["wire segments at minimum width"] += 1
                    width = widths[layer_0]
                counts["wire segments"] += 1
                items.append((layer_0, amperes * 1000 / width, net, middle_x, middle_y, f"{width:.2f} um wide",
                              (x0, y0, x1, y1)))
            else:
                pair = tuple(sorted((layer_0, layer_1), key=lambda name: technology.routing.index(name) if name in technology.routing else -1))
                layer = technology.cut_between.get(pair)
                if layer is None or layer not in limits:
                    fail(f"line {line} of {path} joins {layer_0} and {layer_1}, which no judged cut layer joins")
                via = via_at(grid, net, layer, middle_x, middle_y)
                if via is None:
                    fail(f"line {line} of {path}: no {layer} via of {net} within {SEARCH_UM:.0f} um of ({middle_x:.2f}, {middle_y:.2f})")
                counts["via segments"] += 1
                via_current[(net, layer, via)] += amperes
                via_location[(net, layer, via)] = ((via[0] + via[2]) / 2, (via[1] + via[3]) / 2)

    for (net, layer, via), amperes in via_current.items():
        cuts = max(via[4], 1)
        x, y = via_location[(net, layer, via)]
        items.append((layer, amperes * 1000 / cuts, net, x, y, f"{cuts} cut" + ("s" if cuts > 1 else ""), (x, y, x, y)))

    if not counts["wire segments"] or not counts["via segments"]:
        fail(f"no wire or via segments read from {ir_folder}")
    return items


# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# The voltage file holds each cell supply pin. VSS rises above 0 V, and VDD
# falls below the supply.
def drops(ir_folder, net, supply):
    """Each cell supply pin of a net with its drop in mV at SCALE times the
    power of the ir run: (drop, pin, x, y)"""
    path = ir_folder / f"{net}.voltage.csv"
    pins = []
    for line, row in read_table(path, PIN_COLUMNS):
        volts = number(path, line, row[5])
        x, y = number(path, line, row[3]), number(path, line, row[4])
        drop = (volts if net == "VSS" else supply - volts) * 1000 * SCALE
        pins.append((drop, f"{row[0]}/{row[1]}", x, y))
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# ------------------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------------------

def write_map(out, name, values, title):
    """CSV of each bin and a PNG, blue at 0 to yellow at the limit, then to
    red at the worst bin above it"""
    with open(out / f"{name}.csv", "w") as handle:
        handle.write(f"# {title}: worst share of the limit in {BIN_UM:g} um bins\nx_um,y_um,share\n")
        for (column, row), share in sorted(values.items()):
            handle.write(f"{column * BIN_UM:g},{row * BIN_UM:g},{share:.4f}\n")
    top = max(max(values.values()), 1.0)
    columns = max(column for column, _ in values) + 1
    rows = max(row for _, row in values) + 1
    lines = []
    for row in reversed(range(rows)):
        pixels = bytearray([0])
        for column in range(columns):
            share = values.get((column, row))
            if share is None:
                pixels += bytes((40, 40, 40))
            elif share > 1:
                pixels += bytes((255, int(255 * (top - share) / (top - 1)), 0))
            else:
                pixels += bytes((int(255 * share), int(255 * share), int(255 * (1 - share))))
        lines.append(bytes(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines))) + chunk(b"IEND", b"")
    (out / f"{name}.png").write_bytes(png)


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def run_power(ir_folder):
    """Power of the sign-off run that wrote the ir folder, for the report"""
    report = ir_folder.parent / "report.json"
    try:
        figures = json.loads(report.read_text()).get("figures", {})
        return f"{figures['power_mw']:.1f} mW in {report}, {figures['power_mw'] * SCALE:.1f} mW at {SCALE} times"
    except (OSError, ValueError, KeyError, TypeError, AttributeError):
        return f"no power_mw in {report}"


def check(arguments):
    failures = []

    def miss(message):
        failures.append(message)
        print(f"FAIL {message}")

    ir_folder = Path(arguments.ir)
    database = Path(arguments.db) if arguments.db else ir_folder.parent / "layout/final.odb"
    out = Path(arguments.out)
    platform, tech_lef, typical_liberty = platform_files()
    require_inputs(ir_folder, [database, tech_lef, typical_liberty])

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    supply = read_supply(typical_liberty, arguments.power_table)
    technology = read_technology(tech_lef)
    layers, kinds, limits = technology.layers, technology.kinds, technology.limits
    grid = read_grid(database, out, tech_lef, platform)

    # Current density
    worst = {}
    density_map = defaultdict(float)
    counts = defaultdict(int)
    for layer, value, net, x, y, note, _ in densities(ir_folder, grid, technology, counts):
        mark(density_map, x, y, value / (limits[layer] * DENSITY_SHARE))
        if layer not in worst or value > worst[layer][0]:
            worst[layer] = (value, net, (x, y, note))

    print(f"IR files  {ir_folder}")
    print(f"Database  {database}")
    print(f"Power     {arguments.power}: {run_power(ir_folder)}")
    print(f"Segments  {counts['wire segments']} wire ({counts['wire segments at minimum width']} at the layer's "
          f"minimum width), {counts['via segments']} via, {counts['pin links']} cell pin links not judged")
    print(f"Currents  x{SCALE} against {DENSITY_SHARE:.0%} of DCCURRENTDENSITY in {tech_lef.name}")
    print(f"{'layer':10} {'worst':>10} {'limit':>10} {'unit':8} {'ratio':>6}  location")
    for layer in layers:
        if layer not in worst:
            continue
        value, net, (x, y, note) = worst[layer]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        limit = limits[layer] * DENSITY_SHARE
        print(f"{layer:10} {value:10.4f} {limit:10.4f} {unit:8} {value / limit:6.2f}  {net} ({x:.2f}, {y:.2f}) um, {note}")
    for layer in layers:
        if layer in worst and worst[layer][0] > limits[layer] * DENSITY_SHARE:
            miss(f"current density on {layer}: {worst[layer][0]:.4f} at {SCALE} times {arguments.power}, limit {limits[layer] * DENSITY_SHARE:.4f}")

    # Static drop
    drop_limit = supply * DROP_SHARE * 1000
    drop_map = defaultdict(float)
    print(f"Drop      x{SCALE} against {DROP_SHARE:.0%} of {supply} V, the typical corner of signoff's power check")
    for net in NETS:
        highest = None
        pins = drops(ir_folder, net, supply)
        for drop, pin, x, y in pins:
            mark(drop_map, x, y, drop / drop_limit)
            if highest is None or drop > highest[0]:
                highest = (drop, pin, x, y)
        drop, pin, x, y = highest
        print(f"{net:10} {drop:8.2f} mV of {drop_limit:.1f} mV at {pin} ({x:.2f}, {y:.2f}) um, {len(pins)} pins")
        if drop > drop_limit:
            miss(f"static drop on {net}: {drop:.2f} mV at {SCALE} times {arguments.power}, limit {drop_limit:.1f} mV")

    # Maps
    write_map(out, "current_density", density_map, f"current density at {SCALE} times {arguments.power} over {DENSITY_SHARE:.0%} of the DC limit")
    write_map(out, "drop", drop_map, f"static drop at {SCALE} times {arguments.power} over {DROP_SHARE:.0%} of {supply} V")
    print(f"Maps      {out}/current_density.png, drop.png and their csv files")

    if failures:
        print(f"IR SCALED FAIL: {len(failures)} limits exceeded")
        return 1
    print("IR SCALED PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default=str(ROOT / "build/signoff/echo_canceller/ir"),
                        help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--db", default=None,
                        help="the database the csv files were made from (.odb, or .def over the platform LEFs); "
                             "by default the layout beside the ir folder in signoff's output")
    parser.add_argument("--out", default=str(ROOT / "build/checks/ir_scaled"))
    parser.add_argument("--power", default="peak",
                        help="the power that the ir output was run at, as the report names it")
    parser.add_argument("--power-table", default=DEFAULT_POWER_TABLE,
                        help="the [power] table that sign-off's run included")
    try:
        return check(parser.parse_args())
    except Unusable as error:
        print(f"IR SCALED FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
