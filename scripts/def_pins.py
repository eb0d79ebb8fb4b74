#!/usr/bin/env python3
import re
import sys

# A copy of a DEF with its header, die area, standard cells and pins, without the macros named by a
# pattern, rows, tracks and wiring. The sign-off's frozen check wants a start with cells, and reads it
# with the views of the level at hand.
KEEP_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

source, target, macro_pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
kept = []
section = None
entry = []
components = []
pins = 0
for line in open(source).read().splitlines():
    words = line.split()
    word = words[0] if words else ""
    if section == "COMPONENTS":
        if word == "END":
            kept.append(f"COMPONENTS {len(components)} ;")
            kept.extend(line for component in components for line in component)
            kept.append(line)
            section = None
        elif word == "-":
            entry = [line]
            if not macro_pattern.fullmatch(words[2]):
                components.append(entry)
        else:
            entry.append(line)
    elif section == "PINS":
        kept.append(line)
        if word == "END":
            section = None
        elif word == "-":
            pins += 1
    elif word in ("COMPONENTS", "PINS"):
        section = word
        if word == "PINS":
            kept.append(line)
    elif word in KEEP_STATEMENTS:
        kept.append(line)
if pins == 0 or not components or not any(line.startswith("DIEAREA") for line in kept):
    sys.exit(f"def_pins: {source} has no pins, no cells or no die area")
kept.append("END DESIGN")
open(target, "w").write("\n".join(kept) + "\n")
print(f"def_pins: {pins} pins and {len(components)} cells of {source}")
