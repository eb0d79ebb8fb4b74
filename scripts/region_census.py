#!/usr/bin/env python3
"""Region census of a placed or routed layout, for sizing a floorplan.

Reads a DEF and the LEFs of its cells and macros, and reports:

- the regions that the macro rows leave: the centre band, the two channels, the corridors between
  the banks of each macro row, and their heights and widths;
- standard-cell area in each region, split by unit (registers and macros carry their unit's name; a
  flat netlist's gate takes the unit of the nearest register or macro through its nets, so that a
  gate between two units goes to the one that reaches it first); fill, decap, taps and antenna
  diodes are left out and counted apart;
- routed wires that cross the middle of each region, on each layer, against the tracks that cross
  there: a vertical cut counts the horizontal layers' wires, a horizontal cut the vertical layers'.

Fails on a DEF without units, die, rows or macros, on a cell whose master no LEF gives, on a
routed segment it cannot read, and when the regions do not hold every placed cell.
"""

import argparse
import collections
import re
import sys

UNITS = [
    (r"^u_(fwd|bwd)_(checker|projector)[./]u_upconv[./]", "upconverters"),
    (r"^u_(fwd|bwd)_checker[./]", "checkers"),
    (r"^u_(fwd|bwd)_(projector|hitmap)[./]", "projectors and merge"),
    (r"^u_(classifier|out)[./]", "classifier and output"),
    (r"^u_(fwd|bwd)_(writer|field)[./]", "field writers and memories"),
    (r"^u_(ahb_regs|frame_ctrl|rst_sync|cg_fwd|cg_bwd)[./]", "control"),
]
HORIZONTAL = {"Metal1": True, "Metal2": False, "Metal3": True, "Metal4": False, "Metal5": True}
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_")


def fail(message):
    print(f"region census: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    if SPARE.match(name):
        return "spare cells"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_lefs(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    rows = []
    cells = {}
    macros = {}
    nets = {}
    wires = []
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    die = [n / units for n in numbers[:4]]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x / units, y / units, (x + count * step) / units))
                elif re.match(r"^COMPONENTS \d+", stripped):
                    section = "components"
                elif re.match(r"^NETS \d+", stripped):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, entry = entry.strip(), ""
            if section == "components":
                match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if not match:
                    fail(f"component not understood: {text[:80]}")
                name, master = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if master not in sizes:
                    fail(f"{name} is of {master}, which no LEF gives")
                if not place:
                    fail(f"{name} is not placed")
                width, height = sizes[master]
                x, y = int(place.group(2)) / units, int(place.group(3)) / units
                if place.group(4) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                record = (master, x, y, width, height)
                if master.startswith("RM_"):
                    macros[name] = record
                else:
                    cells[name] = record
            elif section == "nets":
                match = re.match(r"^-\s+(\S+)", text)
                if not match:
                    fail(f"net not understood: {text[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets[match.group(1)] = [inst for inst, pin in pins if inst != "PIN"]
                for part in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
                    words = part.split()
                    if not words or words[0] not in HORIZONTAL:
                        continue
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
                    if not points:
                        continue
                    previous = None
                    for px, py in points:
                        if previous is None:
                            if "*" in (px, py):
                                fail(f"routed segment of {match.group(1)} starts with '*'")
                            current = (int(px), int(py))
                        else:
                            current = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                            if current != previous:
                                wires.append((words[0], previous[0] / units, previous[1] / units,
                                              current[0] / units, current[1] / units))
                        previous = current
    if units is None or die is None or not rows:
        fail(f"{path} has no units, die or rows")
    if len(macros) != 8:
        fail(f"{path} has {len(macros)} macros, where 8 were expected")
    return die, rows, cells, macros, nets, wires


def regions_of(die, rows, macros):
    def box(name_part):
        found = [(n, r) for n, r in macros.items() if name_part in n]
        if len(found) != 1:
            fail(f"{len(found)} macros match {name_part}")
        master, x, y, w, h = found[0][1]
        return x, y, x + w, y + h

    core_left = min(r[0] for r in rows)
    core_right = max(r[2] for r in rows)
    core_bottom = min(r[1] for r in rows)
    core_top = max(r[1] for r in rows) + 3.78
    fh0, fh1 = box("u_fwd_hitmap.u_bank0"), box("u_fwd_hitmap.u_bank1")
    ff0, ff1 = box("u_fwd_field.u_bank0"), box("u_fwd_field.u_bank1")
    bf0, bf1 = box("u_bwd_field.u_bank0"), box("u_bwd_field.u_bank1")
    bh0, bh1 = box("u_bwd_hitmap.u_bank0"), box("u_bwd_hitmap.u_bank1")
    regions = collections.OrderedDict()
    regions["north hit-map row: corridor"] = (fh0[2], fh0[1], fh1[0], core_top)
    regions["north hit-map row: east of the banks"] = (fh1[2], fh0[1], core_right, core_top)
    regions["north channel"] = (core_left, ff0[3], core_right, fh0[1])
    regions["north field row: corridor"] = (ff0[2], ff0[1], ff1[0], ff0[3])
    regions["centre band"] = (core_left, bf0[3], core_right, ff0[1])
    regions["south field row: corridor"] = (bf0[2], bf0[1], bf1[0], bf0[3])
    regions["south channel"] = (core_left, bh0[3], core_right, bf0[1])
    regions["south hit-map row: corridor"] = (bh0[2], core_bottom, bh1[0], bh0[3])
    return (core_left, core_bottom, core_right, core_top), regions


def attribute(cells, macros, nets):
    """Unit of every cell: by name, else the nearest named cell through nets of under 33 pins."""
    unit = {}
    for name in list(cells) + list(macros):
        found = unit_of(name)
        if found:
            unit[name] = found
    by_inst = collections.defaultdict(list)
    for net, insts in nets.items():
        if 2 <= len(insts) <= 32:
            for inst in insts:
                by_inst[inst].append(net)
    frontier = list(unit)
    while frontier:
        following = []
        for inst in frontier:
            for net in by_inst[inst]:
                for other in nets[net]:
                    if other not in unit:
                        unit[other] = unit[inst]
                        following.append(other)
        frontier = following
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lefs(args.lefs)
    die, rows, cells, macros, nets, wires = read_def(args.def_file, sizes)
    core, regions = regions_of(die, rows, macros)
    unit = attribute(cells, macros, nets)

    area = collections.defaultdict(lambda: collections.Counter())
    left_out = collections.Counter()
    unplaced = []
    for name, (master, x, y, w, h) in cells.items():
        if LEFT_OUT.match(master):
            left_out[master.split("_")[1]] += w * h
            continue
        cx, cy = x + w / 2, y + h / 2
        for region, (l, b, r, t) in regions.items():
            if l <= cx < r and b <= cy < t:
                area[region][unit.get(name, "no unit reached")] += w * h
                break
        else:
            unplaced.append(name)
    if unplaced:
        fail(f"{len(unplaced)} cells lie in no region, such as {unplaced[0]}")

    print(f"REGIONS of {args.def_file} (core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um)")
    print(f"{'region':<40}{'width um':>9}{'height um':>10}{'area um2':>11}{'cells um2':>11}{'density':>8}")
    total = 0.0
    for region, (l, b, r, t) in regions.items():
        cell_area = sum(area[region].values())
        total += cell_area
        size = (r - l) * (t - b)
        print(f"{region:<40}{r - l:>9.1f}{t - b:>10.1f}{size:>11.0f}{cell_area:>11.0f}{cell_area / size:>8.3f}")
    print(f"{'all regions':<40}{'':>30}{total:>11.0f}")
    print("left out: " + ", ".join(f"{kind} {value:.0f} um2" for kind, value in sorted(left_out.items())))

    print("\nCELL AREA BY UNIT AND REGION (um2)")
    names = sorted({u for counter in area.values() for u in counter})
    print(f"{'unit':<28}" + "".join(f"{region.split(':')[0][:12] + (':c' if 'corridor' in region else ''):>15}"
                                   for region in regions))
    for name in names:
        print(f"{name:<28}" + "".join(f"{area[region][name]:>15.0f}" for region in regions))

    print("\nROUTED WIRES ACROSS EACH REGION (cuts at a sixth, a third, a half, two thirds and five sixths; the")
    print("largest count of the five, and the count at the middle)")
    print(f"{'region':<40}{'cut':<12}{'layer':<8}{'wires':>7}{'middle':>8}{'tracks':>8}{'usage':>7}")
    by_layer = collections.defaultdict(list)
    for lay, x1, y1, x2, y2 in wires:
        by_layer[lay].append((x1, y1, x2, y2))
    for region, (l, b, r, t) in regions.items():
        for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
            counts = []
            for sixth in (1, 2, 3, 4, 5):
                if HORIZONTAL[layer]:
                    xm = l + (r - l) * sixth / 6
                    counts.append(sum(1 for x1, y1, x2, y2 in by_layer[layer] if y1 == y2 and b <= y1 < t
                                      and min(x1, x2) < xm <= max(x1, x2)))
                else:
                    ym = b + (t - b) * sixth / 6
                    counts.append(sum(1 for x1, y1, x2, y2 in by_layer[layer] if x1 == x2 and l <= x1 < r
                                      and min(y1, y2) < ym <= max(y1, y2)))
            tracks = ((t - b) if HORIZONTAL[layer] else (r - l)) / PITCH[layer]
            cut = "vertical" if HORIZONTAL[layer] else "horizontal"
            print(f"{region:<40}{cut:<12}{layer:<8}{max(counts):>7}{counts[2]:>8}{tracks:>8.0f}{max(counts) / tracks:>7.3f}")
    if not wires:
        print("(no routed wires in this DEF)")


if __name__ == "__main__":
    main()
