#!/usr/bin/env bash
# ==============================================================================
# drc_extra_groups.sh: the kit's extra DRC rules, one rule group a run
# ==============================================================================

# Usage: scripts/drc_extra_groups.sh GDS OUTDIR [GROUP or RULE ...]

set -euo pipefail

GDS=$(realpath "$1")
OUTDIR=$(realpath -m "$2")
shift 2

TOPCELL=${TOPCELL:-echo_canceller}
CORES=${CORES:-11-14}
JOBS=${JOBS:-4}
THREADS=${THREADS:-1}
RUN_MODE=${RUN_MODE:-deep}
TILE_UM=${TILE_UM:-300}
BORDER_UM=${BORDER_UM:-20}
ORDER_FROM=${ORDER_FROM:-}

# A group still running after LIMIT is stopped and listed as not ended. A
# single rule, run on its own when its group is too long to run whole, has
# RULE_LIMIT instead. A limit of 0 lets the run go to its end.
LIMIT=${LIMIT:-45m}
RULE_LIMIT=${RULE_LIMIT:-$LIMIT}
PYTHON=${PYTHON_EXE:-python3}
DECK=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

mkdir -p "$OUTDIR/decks/rules" "$OUTDIR/groups"
rm -f "$OUTDIR/times.txt"
[ -f "$GDS" ] || { echo "no layout: $GDS" >&2; exit 1; }
[ -f "$DECK" ] || { echo "no deck: $DECK" >&2; exit 1; }

# Split the deck by rule name prefix (NW, Gat, LU and so on). Each group's
# deck keeps the kit's prologue and only the derived layers that its rules
# read, in the kit's order, so a group's time includes its own layers. The
# kit's files are read, never changed.
"$PYTHON" - "$DECK" "$OUTDIR/decks" <<'EOF'
import re
import sys
from collections import OrderedDict

deck, folder = sys.argv[1], sys.argv[2]
lines = open(deck, encoding="utf-8").read().split("\n")

start = lines.index("$start_time = Time.now") + 1
first_rule = next(i for i in range(start, len(lines)) if lines[i].startswith("-> "))
tail = next(i for i in range(first_rule, len(lines)) if lines[i].startswith("puts("))
prologue, epilogue = lines[:start], lines[tail:]

# A tiled mode beside the kit's flat and deep ones. LU.c1 did not end on the
# whole block in either, and ran to its end in tiles of 300 um.
flat_case = ["  when 'flat'", "    flat"]
at = next((i for i in range(len(prologue) - 1) if prologue[i:i + 2] == flat_case), None)
if at is None:
    sys.exit("run mode switch not found in the deck's prologue")
prologue[at + 2:at + 2] = ["  when 'tiled'", "    flat", "    tiles($tile_um.to_f.um)",
                           "    tile_borders($border_um.to_f.um)"]

definitions = OrderedDict()
for line in lines[start:first_rule]:
    if not line.strip():
        continue
    match = re.match(r"^([A-Za-z_]\w*) = (.+)$", line)
    if not match:
        sys.exit(f"unparsed definition line: {line}")
    definitions[match.group(1)] = line

# Rule blocks, each with the switch that guards it
blocks = []
guard = None
i = first_rule
while i < tail:
    line = lines[i]
    if not line.strip():
        i += 1
    elif re.match(r"^if \$\w+$", line):
        guard = line
        i += 1
    elif line == "end" and guard:
        guard = None
        i += 1
    elif re.match(r"^\s*-> .*do$", line):
        j = i
        while not re.match(r"^\s*end\.\(\)", lines[j]):
            j += 1
        text = lines[i:j + 1]
        names = re.findall(r'output\("([^"]+)"', "\n".join(text))
        if not names:
            sys.exit(f"rule block without output at line {i + 1}")
        blocks.append((names[0].split(".")[0], names[0], guard, text))
        i = j + 1
    else:
        sys.exit(f"unparsed rule line {i + 1}: {line}")

def needs(text, known):
    found = set(re.findall(r"\b[A-Za-z_]\w*\b", text)) & set(definitions)
    todo = list(found - known)
    while todo:
        name = todo.pop()
        for used in set(re.findall(r"\b[A-Za-z_]\w*\b", definitions[name].split(" = ", 1)[1])) & set(definitions):
            if used not in found:
                found.add(used)
                todo.append(used)
    return found

groups = OrderedDict()
for group, rule, guard, text in blocks:
    groups.setdefault(group, []).append((rule, guard, text))

# The full deck also derives layers that no rule reads
read = set()
for group, rule, guard, text in blocks:
    read |= needs("\n".join(text), read)
unread = set(definitions) - read
groups["unread_layers"] = []

def write_deck(path, rules, used):
    body = prologue[:]
    for name, line in definitions.items():
        if name in used:
            body += [line, f'logger.info("layer {name}")']
    for rule, guard, text in rules:
        body += ([guard] if guard else []) + text + (["end"] if guard else [])
        body.append(f'logger.info("rule {rule} ended")')
    body += epilogue
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(body))

# One deck for each group, and one for each rule
order = open(f"{folder}/order.txt", "w")
for group, rules in groups.items():
    used = needs(" ".join(unread), set()) if not rules else set()
    for rule, guard, text in rules:
        used |= needs("\n".join(text), used)
        write_deck(f"{folder}/rules/{rule}.drc", [(rule, guard, text)], needs("\n".join(text), set()))
    write_deck(f"{folder}/{group}.drc", rules, used)
    order.write(f"{group} {len(rules)} {len(used)}\n")
print(f"{len(blocks)} rules in {len(groups)} groups, {len(definitions)} layers")
EOF

# Run one group
run_group() {
    local group=$1 out=$OUTDIR/groups/$1 deck=$OUTDIR/decks/$1.drc limit=$LIMIT start end status
    if [ ! -f "$deck" ]; then
        deck=$OUTDIR/decks/rules/$1.drc
        limit=$RULE_LIMIT
    fi
    rm -f "$out".*
    start=$(date +%s)
    set +e
    taskset -c "$CORES" timeout --kill-after=30 "$limit" \
        klayout -b -r "$deck" \
        -rd input="$GDS" -rd topcell="$TOPCELL" -rd report="$out.lyrdb" \
        -rd log="$out.log" -rd threads="$THREADS" -rd run_mode="$RUN_MODE" \
        -rd tile_um="$TILE_UM" -rd border_um="$BORDER_UM" \
        > "$out.out" 2>&1
    status=$?
    set -e
    end=$(date +%s)
    case $status in
        0) state=ended ;;
        124|137) state=stopped ;;
        *) state=failed ;;
    esac
    echo "$group $state $((end - start)) $(date -u -d @"$start" +%H:%M:%S)" >> "$OUTDIR/times.txt"
}
export -f run_group
export OUTDIR GDS TOPCELL CORES THREADS RUN_MODE TILE_UM BORDER_UM LIMIT RULE_LIMIT

# Short groups first, by the times of an earlier run when one is given
if [ $# -gt 0 ]; then
    printf "%s\n" "$@"
elif [ -n "$ORDER_FROM" ]; then
    cut -d" " -f1 "$OUTDIR/decks/order.txt" | while read -r group; do
        echo "$(awk -v g="$group" '$1 == g {print $3}' "$ORDER_FROM") $group"
    done | sort -n | cut -d" " -f2
else
    cut -d" " -f1 "$OUTDIR/decks/order.txt"
fi > "$OUTDIR/queue.txt"
xargs -P "$JOBS" -I{} bash -c 'run_group {}' < "$OUTDIR/queue.txt"

# Markers by rule
"$PYTHON" - "$OUTDIR" <<'EOF'
import os
import sys
import xml.etree.ElementTree as ElementTree

folder = sys.argv[1]
rows = [line.split() for line in open(f"{folder}/times.txt")]
total = 0
places = open(f"{folder}/marker_places.txt", "w")
with open(f"{folder}/markers.txt", "w") as table:
    for group, state, seconds, start in rows:
        report = f"{folder}/groups/{group}.lyrdb"
        markers = {}
        if state == "ended":
            if not os.path.exists(report):
                sys.exit(f"{group} ended without a report")
            root = ElementTree.parse(report).getroot()
            for item in root.find("items").findall("item"):
                rule = item.find("category").text.strip("'")
                markers[rule] = markers.get(rule, 0) + 1
                for value in item.find("values").findall("value"):
                    places.write(f"{rule} {item.find('cell').text} {value.text}\n")
        count = sum(markers.values()) if state == "ended" else "-"
        total += sum(markers.values())
        table.write(f"{group:10} {state:8} {int(seconds):6d} s  {start}  markers {count}\n")
        for rule, number in sorted(markers.items()):
            table.write(f"    {rule:24} {number}\n")
print(open(f"{folder}/markers.txt").read(), end="")
unfinished = [row[0] for row in rows if row[1] != "ended"]
if unfinished or total:
    sys.exit(f"markers {total}, not ended: {' '.join(unfinished) or 'none'}")
EOF
