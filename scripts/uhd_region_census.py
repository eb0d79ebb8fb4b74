#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from region_census import fail, read_def, read_lefs

UNITS = [
    (r"^u_(fwd|bwd)_(checker|projector)[./]u_upconv[./]", "upconverters"),
    (r"^u_(fwd|bwd)_checker[./]", "checkers"),
    (r"^u_(fwd|bwd)_projector[./]", "projectors"),
    (r"^u_(fwd|bwd)_hitmap[./]", "hit maps"),
    (r"^u_(fwd|bwd)_field[./]", "fields"),
    (r"^u_classifier[./]", "classifier"),
    (r"^u_out[./]", "output packer"),
    (r"^u_(fwd|bwd)_writer[./]", "writers"),
    (r"^u_ahb_regs[./]", "AHB registers"),
    (r"^u_frame_ctrl[./]", "frame control"),
    (r"^u_(rst_sync|cg_fwd|cg_bwd)[./]", "reset and clock gates"),
]
HORIZONTAL = {"Metal2": False, "Metal3": True, "Metal4": False, "Metal5": True}
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
GCELL = 7.2
OUTPUTS = re.compile(r"^(X|Y|Q|Q_N|L_HI|L_LO|GCLK|[AB]_DOUT\[\d+\])$")
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl)|RM_)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def short_name(name):
    match = re.match(r"^u_(fwd|bwd)_(field|hitmap)[./]u_bank(\d)", name)
    return f"{match.group(1)}_{match.group(2)}{match.group(3)}" if match else name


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


def read_guides(path, units):
    wires = []
    with open(path) as guides:
        lines = [line.strip() for line in guides]
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[4] in HORIZONTAL:
            x1, y1, x2, y2 = (int(value) / units for value in words[:4])
            wires.append((words[4], x1, y1, x2, y2))
    if not wires:
        fail(f"{path} has no guides on Metal2 to Metal5")
    return wires


def read_pins(path):
    """Every net's (instance, pin) pairs, which read_def keeps without the pin names."""
    pins_of = {}
    section = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^NETS \d+", stripped):
                section = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not section:
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, entry = entry.strip(), ""
            match = re.match(r"^-\s+(\S+)", text)
            if match:
                pins_of[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    return pins_of


def regions_of(rows, macros):
    """Macro bands (rows of macros that share height) and what they leave: corridors inside each band
    and strips between the bands, over the core's full width."""
    core_left = min(r[0] for r in rows)
    core_right = max(r[2] for r in rows)
    core_bottom = min(r[1] for r in rows)
    core_top = max(r[1] for r in rows) + 3.78
    boxes = sorted((y, y + h, x, x + w, short_name(name)) for name, (master, x, y, w, h) in macros.items())
    bands = []
    for bottom, top, left, right, name in boxes:
        if bands and bottom < bands[-1][1] - 0.01:
            bands[-1][1] = max(bands[-1][1], top)
            bands[-1][2].append((left, right, name))
        else:
            bands.append([bottom, top, [(left, right, name)]])
    regions = collections.OrderedDict()
    below = core_bottom
    below_name = "core's south edge"
    for bottom, top, members in bands:
        members.sort()
        band_name = " ".join(name for left, right, name in members)
        if bottom > below + 0.01:
            regions[f"strip {below_name} | {band_name}"] = (core_left, below, core_right, bottom)
        edge, edge_name = core_left, "west edge"
        for left, right, name in members + [(core_right, core_right, "east edge")]:
            if left > edge + 0.01:
                regions[f"between {edge_name} and {name}"] = (edge, bottom, left, top)
            edge, edge_name = max(edge, right), name
        below, below_name = top, band_name
    if core_top > below + 0.01:
        regions[f"strip {below_name} | core's north edge"] = (core_left, below, core_right, core_top)
    return (core_left, core_bottom, core_right, core_top), regions


def crossing(cells, macros, pins_of):
    """Spans of the register-to-register paths between a field and the opposite direction's checker:
    from each register or macro of one to each register or macro of the other that its logic reaches,
    the Manhattan distance between the two."""
    records = dict(list(cells.items()) + list(macros.items()))
    place = {name: (x + w / 2, y + h / 2) for name, (master, x, y, w, h) in records.items()}
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    for net, pins in pins_of.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if OUTPUTS.match(pin):
                driver_of[net] = inst
            elif pin not in ("CLK", "A_CLK", "B_CLK", "RESET_B", "SCE", "SCD", "GATE"):
                inputs_of[inst].append(net)
    sequential = {name for name, record in records.items() if SEQUENTIAL.match(record[0])}
    sys.setrecursionlimit(100000)
    memo = {}

    def sources(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = driver_of.get(net)
        if driver is None:
            found = frozenset()
        elif driver in sequential:
            found = frozenset([driver])
        else:
            found = frozenset().union(*[sources(n) for n in inputs_of[driver]]) if inputs_of[driver] else frozenset()
        memo[net] = found
        return found

    starts_of = {}
    for end in sequential:
        starts = set()
        for net in inputs_of[end]:
            starts |= sources(net)
        starts_of[end] = starts

    def distance(first, second):
        (x1, y1), (x2, y2) = place[first], place[second]
        return abs(x1 - x2) + abs(y1 - y2)

    # First leg: a field's register or macro to the opposite checker's register that it feeds, and
    # back from the checker to the field. Second leg: from such a checker register on to the registers
    # that it feeds, which gives the whole carry across as the sum of the two.
    spans = collections.defaultdict(list)
    landing = collections.defaultdict(list)
    for end, starts in starts_of.items():
        match = re.match(r"^u_(fwd|bwd)_(field|checker)[./]", end)
        if not match or re.match(r"^u_(fwd|bwd)_checker[./]u_upconv[./]", end):
            continue
        direction, kind = match.groups()
        other = "bwd" if direction == "fwd" else "fwd"
        source_unit = f"u_{other}_field" if kind == "checker" else f"u_{other}_checker"
        for start in starts:
            if re.match(rf"^{source_unit}[./]", start) and not re.match(r"^u_(fwd|bwd)_checker[./]u_upconv[./]", start):
                if kind == "checker":
                    spans[f"{other} field to {direction} checker"].append(distance(start, end))
                    landing[end].append(distance(start, end))
                else:
                    spans[f"{other} checker to {direction} field"].append(distance(start, end))
    for end, starts in starts_of.items():
        for middle in starts & set(landing):
            key = "field to checker, two stages"
            spans[key].append(max(landing[middle]) + distance(middle, end))
    return spans


def netlist_units(path, sizes):
    """Cells of a flat synthesized netlist by unit. Registers carry their unit's name; every other cell
    takes the unit of the nearest register through nets of under 33 pins, as in the layout's census."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    with open(path) as netlist:
        text = netlist.read()
    masters = {}
    nets = collections.defaultdict(list)
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in keywords:
            continue
        if master not in sizes:
            fail(f"{path}: {name} is of {master}, which no LEF gives")
        masters[name] = master
        for net in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body):
            if net and not re.match(r"^\d+'", net):
                nets[net].append(name)
    if not masters:
        fail(f"{path} has no cell instances")
    owner = attribute(masters, {}, nets)
    counts = collections.defaultdict(collections.Counter)
    for name, master in masters.items():
        unit = "macros" if master.startswith("RM_") else owner.get(name, "no unit reached")
        kind = "buffers" if BUFFER.match(master) else "ties" if master.startswith("sg13g2_tie") else "logic"
        counts[unit][kind] += 1
        counts[unit]["flops"] += bool(SEQUENTIAL.match(master)) and not master.startswith("RM_")
        counts[unit]["area"] += sizes[master][0] * sizes[master][1]
    return counts


def main():
    parser = argparse.ArgumentParser(description="Region census of a placed UHD layout: the regions that the "
                                     "macros leave, cell area by unit and region, global-route wires across each "
                                     "region, the opposite-field crossing, and with --netlist the synthesized "
                                     "cells by unit.")
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--netlist")
    args = parser.parse_args()

    sizes = read_lefs(args.lefs)
    die, rows, cells, macros, nets, routed = read_def(args.def_file, sizes)
    with open(args.def_file) as handle:
        units = next(int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    wires = read_guides(args.guides, units)
    core, regions = regions_of(rows, macros)
    owner = attribute(cells, macros, nets)
    pins_of = read_pins(args.def_file)

    area = collections.defaultdict(collections.Counter)
    unplaced = []
    for name, (master, x, y, w, h) in cells.items():
        if LEFT_OUT.match(master):
            continue
        cx, cy = x + w / 2, y + h / 2
        for region, (l, b, r, t) in regions.items():
            if l <= cx < r and b <= cy < t:
                area[region][owner.get(name, "no unit reached")] += w * h
                break
        else:
            unplaced.append(name)
    if unplaced:
        fail(f"{len(unplaced)} cells lie in no region, such as {unplaced[0]}")

    print(f"REGIONS of {args.def_file} (core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um)")
    print(f"{'region':<58}{'width um':>9}{'height um':>10}{'area um2':>11}{'cells um2':>11}{'density':>8}")
    total = 0.0
    for region, (l, b, r, t) in regions.items():
        cell_area = sum(area[region].values())
        total += cell_area
        size = (r - l) * (t - b)
        print(f"{region:<58}{r - l:>9.1f}{t - b:>10.1f}{size:>11.0f}{cell_area:>11.0f}{cell_area / size:>8.3f}")
    print(f"{'all regions':<58}{'':>30}{total:>11.0f}")

    print("\nCELL AREA BY UNIT AND REGION (um2, regions in the order above)")
    names = [unit for pattern, unit in UNITS if any(area[region][unit] for region in regions)]
    names += sorted({u for counter in area.values() for u in counter} - set(names))
    print(f"{'unit':<24}" + "".join(f"{index:>9}" for index in range(1, len(regions) + 1)))
    for name in names:
        print(f"{name:<24}" + "".join(f"{area[region][name]:>9.0f}" for region in regions))

    print("\nGLOBAL-ROUTE WIRES ACROSS EACH REGION (cuts on the gcell grid at a sixth to five sixths; the")
    print("largest count of the five, and the count at the middle)")
    print(f"{'region':<58}{'cut':<12}{'layer':<8}{'wires':>7}{'middle':>8}{'tracks':>8}{'usage':>7}")
    by_layer = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in wires:
        by_layer[layer].append((x1, y1, x2, y2))
    for region, (l, b, r, t) in regions.items():
        for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
            counts = []
            for sixth in (1, 2, 3, 4, 5):
                if HORIZONTAL[layer]:
                    xm = round((l + (r - l) * sixth / 6) / GCELL) * GCELL
                    counts.append(sum(1 for x1, y1, x2, y2 in by_layer[layer]
                                      if b <= (y1 + y2) / 2 < t and x1 < xm < x2))
                else:
                    ym = round((b + (t - b) * sixth / 6) / GCELL) * GCELL
                    counts.append(sum(1 for x1, y1, x2, y2 in by_layer[layer]
                                      if l <= (x1 + x2) / 2 < r and y1 < ym < y2))
            tracks = ((t - b) if HORIZONTAL[layer] else (r - l)) / PITCH[layer]
            cut = "vertical" if HORIZONTAL[layer] else "horizontal"
            print(f"{region:<58}{cut:<12}{layer:<8}{max(counts):>7}{counts[2]:>8}{tracks:>8.0f}{max(counts) / tracks:>7.3f}")

    print("\nOPPOSITE-FIELD CROSSING (register-to-register paths between a field and the opposite checker,")
    print("Manhattan span between the launching and the capturing register or macro)")
    spans = crossing(cells, macros, pins_of)
    if not spans:
        fail("no connection between a field and the opposite checker")
    print(f"{'paths':<32}{'count':>7}{'mean um':>9}{'max um':>9}")
    for key in sorted(spans):
        values = spans[key]
        print(f"{key:<32}{len(values):>7}{sum(values) / len(values):>9.0f}{max(values):>9.0f}")

    if args.netlist:
        counts = netlist_units(args.netlist, sizes)
        print(f"\nSYNTHESIZED CELLS BY UNIT ({args.netlist})")
        print(f"{'unit':<24}{'logic':>9}{'flops':>7}{'buffers':>9}{'ties':>6}{'area um2':>11}")
        order = [unit for pattern, unit in UNITS] + ["no unit reached", "macros"]
        for name in order + sorted(set(counts) - set(order)):
            if name in counts:
                c = counts[name]
                print(f"{name:<24}{c['logic']:>9}{c['flops']:>7}{c['buffers']:>9}{c['ties']:>6}{c['area']:>11.0f}")
        cells = [c for name, c in counts.items() if name != "macros"]
        print(f"{'all but the macros':<24}{sum(c['logic'] for c in cells):>9}{sum(c['flops'] for c in cells):>7}"
              f"{sum(c['buffers'] for c in cells):>9}{sum(c['ties'] for c in cells):>6}{sum(c['area'] for c in cells):>11.0f}")


if __name__ == "__main__":
    main()
