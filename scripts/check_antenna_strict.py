#!/usr/bin/env python3
# ==============================================================================
# check_antenna_strict.py: the kit's antenna deck, counting a diode only from
# the metal that joins it, on the final GDS
# ==============================================================================

"""Runs a stricter copy of the kit's KLayout antenna deck on a GDS and judges
its markers.

The kit's deck marks a gate whose net has any diffusion over 0.16 um2 as
protected at every metal layer, and then holds it to the ratio with a diode
(20,000). A driver or diode that joins the net only through a higher metal
does not protect the gate while the lower metals are etched, so the copy
made here counts each layer's area unless a diffusion is joined at that
layer, and holds every gate to the ratio without a diode (200). The copy is
written at run time into the output folder from the kit's deck by three
substitutions, each of which must match once; the kit's file is not changed.

The GDS holds the SRAMs' own layout, so their internal metal and gates are
counted, which the router's antenna check, reading the macro's LEF, does not.

A gate passes when no metal or via step of the copy marks it. A gate marked
only on metal steps at a ratio of at most --stand (220 against the limit of
200) is listed and stands; any other marker fails the check, as does a
marker whose ratio cannot be read, a deck that does not run to its end or a
report without its categories.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK = "libs.tech/klayout/tech/drc/rule_decks"

# The three changes of the strict copy, with the text that each must find
# once in the kit's deck
SUBSTITUTIONS = [
    ("has_diode", "area(d) > 0.16 ? 1 : 0", "0"),
    ("layer diode", "{ var =>", '{ "d" => diode, var =>'),
    ("layer area", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The cumulative ratio that each step's marker is judged by
METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def strict_deck(kit_dir, out_dir):
    """Writes the strict copy and returns its path; fails if the kit's deck
    does not hold each substituted text exactly once."""
    path = os.path.join(kit_dir, "antenna.drc")
    with open(path) as stream:
        text = stream.read()
    for name, old, new in SUBSTITUTIONS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL antenna strict: the kit's deck holds the {name} text {count} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_dir}'", text)
    if count != 1:
        sys.exit(f"FAIL antenna strict: the kit's deck sets script_dir {count} times, not once")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


def read_markers(report):
    """Returns the report's category names and its items as (category, cell,
    polygon, values)."""
    root = ET.parse(report).getroot()
    categories = [element.findtext("name").strip("'") for element in root.iter("category")
                  if element.find("name") is not None]
    items = []
    for item in root.find("items") or []:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = ""
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
        items.append((category, cell, polygon, values))
    return categories, items


def judge(items, limit, stand):
    """Groups the markers by gate. Returns (failing, standing, unread), each a
    list of lines."""
    gates = {}
    unread = []
    for category, cell, polygon, values in items:
        match = re.match(r"Ant\.([bdef])_(\w+)$", category)
        step = match.group(2) if match else None
        key = METAL_STEPS.get(step) or VIA_STEPS.get(step)
        if key is None:
            gates.setdefault((cell, polygon), []).append((category, None))
            continue
        if key not in values:
            unread.append(f"{category} at {cell} {polygon}: no value {key}")
            continue
        gates.setdefault((cell, polygon), []).append((category, values[key]))
    failing = []
    standing = []
    for (cell, polygon), marks in sorted(gates.items()):
        worst = max(marks, key=lambda mark: -1 if mark[1] is None else mark[1])
        metal_only = all(re.match(r"Ant\.[be]_", category) for category, _ in marks)
        ratios = [ratio for _, ratio in marks if ratio is not None]
        line = (f"gate {polygon} in {cell}: {len(marks)} markers, worst {worst[0]}"
                + (f" ratio {worst[1]:.1f}" if worst[1] is not None else ""))
        if metal_only and ratios and max(ratios) <= stand:
            standing.append(line)
        else:
            failing.append(line)
    return failing, standing, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--limit", type=float, default=200.0, help="the kit's ratio without a diode")
    parser.add_argument("--stand", type=float, default=220.0, help="highest metal ratio that stands")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL antenna strict: PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL antenna strict: {args.gds} is missing")
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(os.path.join(pdk, "ihp-sg13g2", DECK), args.out)
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)

    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL antenna strict: the deck did not end within {args.timeout} s")
    seconds = time.time() - start
    with open(log) as stream:
        text = stream.read()
    if status != 0 or "Executing rule Ant.i" not in text or not os.path.isfile(report):
        sys.exit(f"FAIL antenna strict: the deck stopped (exit {status}); see {log}")

    categories, items = read_markers(report)
    expected = [f"Ant.b_{step}" for step in METAL_STEPS] + [f"Ant.d_{step}" for step in VIA_STEPS]
    absent = [name for name in expected if name not in categories]
    if absent:
        sys.exit(f"FAIL antenna strict: the report lacks the categories {', '.join(absent)}")
    failing, standing, unread = judge(items, args.limit, args.stand)

    lines = [f"Strict antenna deck on {args.gds} ({args.top}): {len(items)} markers in {seconds:.0f} s, "
             f"{len(failing)} gates failing, {len(standing)} standing at ratios from {args.limit:.0f} "
             f"to {args.stand:.0f}"]
    lines += [f"  fails: {line}" for line in failing]
    lines += [f"  stands: {line}" for line in standing]
    lines += [f"  unread: {line}" for line in unread]
    verdict = "PASS" if not failing and not unread else "FAIL"
    lines.append(f"{verdict} antenna strict: {len(failing)} failing gates, {len(standing)} standing, "
                 f"{len(unread)} unread markers")
    with open(os.path.join(args.out, "antenna_strict.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
