#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py: integration notes with freshly generated tables
# ==============================================================================

"""Write a copy of the integration notes with the outline, pin and supply tap
tables replaced by the ones that scripts/pin_table.tcl printed.

Sign-off compares the copy with the committed notes, so a committed table
that differs from the database fails the run.
"""

import argparse
import sys

# First two header cells of each generated table
HEADERS = ("Outline x0", "Pins Edge", "Net Layer")


def tables(lines):
    """Simple tables as {first header cell: (first line, line after)}."""
    found = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("=") and set(line.strip()) <= {"=", " "} and index + 2 < len(lines):
            header = " ".join(lines[index + 1].split()[:2])
            if header in HEADERS and lines[index + 2] == line:
                end = index + 3
                while end < len(lines) and lines[end] != line:
                    end += 1
                if end == len(lines):
                    raise ValueError(f"table '{header}' has no closing rule")
                if header in found:
                    raise ValueError(f"two tables begin with '{header}'")
                found[header] = (index, end + 1)
                index = end + 1
                continue
        index += 1
    missing = [name for name in HEADERS if name not in found]
    if missing:
        raise ValueError(f"no table beginning with {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True, help="committed integration notes")
    parser.add_argument("--tables", required=True, help="output of scripts/pin_table.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.doc) as handle:
            doc = handle.read().split("\n")
        with open(args.tables) as handle:
            generated = handle.read().split("\n")
        old = tables(doc)
        new = tables(generated)
    except (OSError, ValueError) as error:
        print(f"INTEGRATION TABLES FAIL: {error}")
        return 1

    # Replaced from the last table up, so that earlier positions hold
    changed = []
    for name in sorted(HEADERS, key=lambda name: old[name][0], reverse=True):
        first, after = old[name]
        table = generated[new[name][0]:new[name][1]]
        if doc[first:after] != table:
            changed.append(name)
        doc[first:after] = table
    with open(args.out, "w") as handle:
        handle.write("\n".join(doc))
    print(f"Integration tables written to {args.out}; differing from the notes: "
          f"{', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
