#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("gap_dir")
parser.add_argument("signoff_spef")
parser.add_argument("set_rc")
parser.add_argument("rules")
parser.add_argument("--worst", type=int, default=6)
parser.add_argument("--nets", default="")
arguments = parser.parse_args()


# SPEF
# Per net: wire capacitance in fF (the D_NET total), its coupling part, and the sum of its resistors in
# ohm. The factor of the capacitance unit is also returned, since the sign-off scales it by corner.
def read_spef(path):
    nets = {}
    names = {}
    unit = factor = ohms = None
    net = None
    section = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"input: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*C_UNIT":
            factor = float(fields[1])
            unit = {"PF": 1e3, "FF": 1.0}.get(fields[2])
            unit = unit and unit * factor
        elif key == "*R_UNIT":
            ohms = {"OHM": 1.0, "KOHM": 1e3}.get(fields[2])
            ohms = ohms and ohms * float(fields[1])
        elif key == "*D_NET":
            net = plain(names.get(fields[1], fields[1]))
            nets[net] = [float(fields[2]), 0.0, 0.0]
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            net = section = None
        elif net is None and re.match(r"\*\d+$", key) and len(fields) == 2:
            names[key] = fields[1]
        elif net is not None and section == "*CAP":
            if len(fields) == 4:
                nets[net][1] += float(fields[3])
            elif len(fields) != 3:
                fail(f"{path}: capacitance line not parsed: {line.strip()[:80]}")
        elif net is not None and section == "*RES":
            if len(fields) != 4:
                fail(f"{path}: resistor line not parsed: {line.strip()[:80]}")
            nets[net][2] += float(fields[3])
    if unit is None or ohms is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT in PF, FF, OHM or KOHM")
    if not nets:
        fail(f"{path}: no *D_NET")
    return {net: (total * unit, coupling * unit, resistance * ohms) for net, (total, coupling, resistance) in nets.items()}, factor


# WIRE VALUES
# The platform's per-layer values, in kohm and pF per micron as the Liberty units have them.
layer_rc = {}
via_rc = {}
set_rc_lines = []
for path in arguments.set_rc.split():
    try:
        set_rc_lines += open(path).read().splitlines()
    except OSError as error:
        fail(f"input: {error}")
for line in set_rc_lines:
    line = line.split("#")[0].strip()
    if not line.startswith("set_layer_rc"):
        continue
    options = dict(re.findall(r"-(\w+)\s+(\S+)", line))
    if "layer" in options:
        layer_rc[options["layer"]] = (float(options["resistance"]) * 1e3, float(options["capacitance"]) * 1e3)
    elif "via" in options:
        via_rc[options["via"]] = float(options["resistance"]) * 1e3
    else:
        fail(f"wire values: line not parsed: {line}")
if not layer_rc:
    fail("wire values: no set_layer_rc -layer line")

# RULES
# Each table row is spacing, coupling, fringe and resistance, the capacitances per side of the wire and
# per micron in pF. A wire with both neighbours at the first spacing has twice the sum of coupling and
# fringe there; a lone one twice the fringe at the widest spacing.
tables = {}
try:
    rule_lines = open(arguments.rules).read().splitlines()
except OSError as error:
    fail(f"input: {error}")
header = None
for line in rule_lines:
    match = re.match(r"Metal (\d+) OVER (\d+)$", line.strip())
    if match:
        header = (int(match.group(1)), int(match.group(2)))
        tables[header] = []
    elif line.startswith("END DIST") or not line.strip() or line.startswith("Metal"):
        header = None
    elif header and not line.startswith("DIST"):
        try:
            tables[header].append([float(value) for value in line.split()])
        except ValueError:
            fail(f"{arguments.rules}: row not parsed: {line}")


def rules_capacitance(level):
    below = tables.get((level, level - 1))
    ground = tables.get((level, 0))
    if not below or not ground:
        fail(f"{arguments.rules}: no table Metal {level} OVER {level - 1} or OVER 0")
    full = 2 * (below[0][1] + below[0][2]) * 1e3
    lone = 2 * ground[-1][2] * 1e3
    return lone, full


# INPUTS
# GAP_DIR holds what scripts/estimate_gap.tcl wrote; the SPEF is the sign-off's slow-corner SPEF of the
# same layout, and the wire values are the files that the estimate sourced, in the same order.
gap = arguments.gap_dir
try:
    slew_rows = list(csv.DictReader(open(f"{gap}/slews.tsv"), delimiter="\t"))
    layer_rows = list(csv.DictReader(open(f"{gap}/layers.tsv"), delimiter="\t"))
    length_lines = open(f"{gap}/wire_length.txt").read().splitlines()
except OSError as error:
    fail(f"input: {error}")
if not slew_rows or not layer_rows:
    fail("slews.tsv or layers.tsv has no rows")
signoff, signoff_factor = read_spef(arguments.signoff_spef)
global_route, _ = read_spef(f"{gap}/global_route.spef")
placement, _ = read_spef(f"{gap}/placement.spef")

slews = {plain(row["net"]): row for row in slew_rows}
layers = collections.defaultdict(dict)
for row in layer_rows:
    try:
        layers[plain(row["net"])][row["layer"]] = [float(row[key]) for key in
                                                   ("segments", "length_um", "resistance_ohm", "capacitance_ff", "coupling_ff")]
    except ValueError:
        fail(f"layers.tsv row not parsed: {row}")

routes = {"grt:": {}, "drt:": {}}
columns = None
for line in length_lines:
    fields = line.split()
    if fields and fields[0] == "tool":
        columns = [name[:-3] for name in fields[5:]]
    elif fields and fields[0] in routes:
        if columns is None or len(fields) != 5 + len(columns):
            fail(f"wire_length.txt line not parsed: {line[:80]}")
        routes[fields[0]][plain(fields[1])] = dict(zip(columns, map(float, fields[5:])))
if not routes["grt:"] or not routes["drt:"]:
    fail("wire_length.txt has no global or detailed route lengths")

# NETS
# The extraction's own layer sums must give the sign-off SPEF's totals, or the layers would be those of
# another extraction.
def extracted_total(net):
    return sum(entry[3] for entry in layers[net].values())


worst_mismatch = (0.0, None)
for net, entry in layers.items():
    if net in signoff and signoff[net][0] > 1.0:
        nominal = signoff[net][0] / signoff_factor
        mismatch = abs(extracted_total(net) - nominal) / nominal
        worst_mismatch = max(worst_mismatch, (mismatch, net))
if worst_mismatch[1] is None:
    fail("no net of layers.tsv is in the sign-off SPEF")

ranked = sorted(slews, key=lambda net: -float(slews[net]["extracted_worst"]))
listed = ranked[:arguments.worst] + [plain(net) for net in arguments.nets.split(",") if net]
for net in listed:
    for source, table in (("slews", slews), ("layers", layers), ("sign-off SPEF", signoff),
                          ("global route estimate", global_route), ("placement estimate", placement),
                          ("global route lengths", routes["grt:"]), ("detailed route lengths", routes["drt:"])):
        if net not in table:
            fail(f"net {net} is not in the {source}")
    nominal = signoff[net][0] / signoff_factor
    if abs(extracted_total(net) - nominal) > 0.01 * nominal:
        fail(f"net {net}: layers add up to {extracted_total(net):.2f} fF, the sign-off SPEF has {nominal:.2f} fF")


def estimate_at_routed(net):
    capacitance = resistance = 0.0
    for layer, (count, length, _, _, _) in layers[net].items():
        if layer.startswith("via:"):
            continue
        resistance += layer_rc[layer][0] * length
        capacitance += layer_rc[layer][1] * length
    return capacitance, resistance


def via_name(bottom):
    return {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}.get(bottom)


def metal5_share(net):
    wires = {layer: entry[1] for layer, entry in layers[net].items() if not layer.startswith("via:")}
    total = sum(wires.values())
    return wires.get("Metal5", 0.0) / total if total else 0.0


# PER LAYER
print(f"ESTIMATE AGAINST EXTRACTION ({len(layers)} routed signal nets; the sign-off's slow-corner SPEF counts "
      f"capacitance in units of {signoff_factor:g} pF)")
print()
print("PER LAYER (per micron of routed wire; the extraction's averages over all nets)")
print(f"{'layer':<8}{'length':>9}{'R estimate':>12}{'R extracted':>13}{'C estimate':>12}{'C lone':>8}{'C full':>8}"
      f"{'C extracted':>13}{'at slow':>9}{'coupling':>10}")
print(f"{'':<8}{'mm':>9}{'ohm/um':>12}{'ohm/um':>13}{'fF/um':>12}{'rules':>8}{'rules':>8}{'fF/um':>13}{'fF/um':>9}{'share':>10}")
layer_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for net, entries in layers.items():
    for layer, entry in entries.items():
        for index, value in enumerate(entry):
            layer_sums[layer][index] += value
for layer in sorted(layer for layer in layer_sums if not layer.startswith("via:")):
    count, length, resistance, capacitance, coupling = layer_sums[layer]
    if length <= 0:
        continue
    if layer not in layer_rc:
        fail(f"the wire values have none for {layer}")
    lone, full = rules_capacitance(int(layer[5:]))
    print(f"{layer:<8}{length / 1e3:>9.1f}{layer_rc[layer][0]:>12.3f}{resistance / length:>13.3f}{layer_rc[layer][1]:>12.3f}"
          f"{lone:>8.3f}{full:>8.3f}{capacitance / length:>13.3f}{capacitance / length * signoff_factor:>9.3f}"
          f"{coupling / capacitance:>10.0%}")
print()
print(f"{'via':<12}{'count':>9}{'R estimate ohm':>16}{'R extracted ohm':>17}")
for layer in sorted(layer for layer in layer_sums if layer.startswith("via:")):
    count, _, resistance, _, _ = layer_sums[layer]
    name = via_name(layer[4:])
    estimate = via_rc.get(name)
    print(f"{name or layer:<12}{count:>9.0f}{(f'{estimate:.1f}' if estimate is not None else '--'):>16}{resistance / count:>17.1f}")

# Per-layer values fitted to this extraction at the slow corner, in the platform script's form and units,
# for an estimate to be tried against the same extraction.
with open(f"{gap}/fitted_rc.tcl", "w") as fitted:
    fitted.write(f"# Written by scripts/estimate_gap.py: averages of the extraction of {len(layers)} nets at the slow corner\n")
    for layer in sorted(layer for layer in layer_sums if not layer.startswith("via:")):
        count, length, resistance, capacitance, coupling = layer_sums[layer]
        if length > 0:
            fitted.write(f"set_layer_rc -layer {layer} -resistance {resistance / length / 1e3:.5E} "
                         f"-capacitance {capacitance / length * signoff_factor / 1e3:.5E}\n")
    for layer in sorted(layer for layer in layer_sums if layer.startswith("via:")):
        count, _, resistance, _, _ = layer_sums[layer]
        fitted.write(f"set_layer_rc -via {via_name(layer[4:])} -resistance {resistance / count / 1e3:.5E}\n")

# PER NET
# Slews in ns at the driver and at the worst pin; capacitance of the wire alone in fF; resistance summed
# over the segments in ohm, the estimate's values on the routed wires and vias beside the extraction's.
print()
print(f"PER NET, SLEWS (the {arguments.worst} worst extracted slews{', and the nets named' if arguments.nets else ''}; "
      "ns, at the driver and at the worst pin)")
print(f"{'net':<12}{'driver':<12}{'routed um':>10}{'Metal5':>8}{'GR Metal5 um':>14}{'placement':>11}"
      f"{'global route':>16}{'extracted':>16}")
for net in listed:
    row = slews[net]
    routed = sum(entry[1] for layer, entry in layers[net].items() if not layer.startswith("via:"))
    print(f"{net:<12}{row['driver_cell'].replace('sg13g2_', ''):<12}{routed:>10.1f}{metal5_share(net):>8.0%}"
          f"{routes['grt:'][net].get('Metal5', 0.0):>14.1f}{float(row['placement_worst']):>11.3f}"
          f"{float(row['global_route_driver']):>9.3f}{float(row['global_route_worst']):>7.3f}"
          f"{float(row['extracted_driver']):>9.3f}{float(row['extracted_worst']):>7.3f}")

print()
print("PER NET, WIRES (capacitance in fF, resistance in ohm)")
print(f"{'net':<12}{'C GR':>8}{'C at routed':>13}{'C extracted':>13}{'at slow':>9}{'coupling':>10}"
      f"{'R GR':>8}{'R at routed':>13}{'vias':>6}{'R extracted':>13}{'of vias':>9}")
terms = collections.Counter()
for net in listed:
    at_routed, wire_estimate = estimate_at_routed(net)
    vias = {layer: entry for layer, entry in layers[net].items() if layer.startswith("via:")}
    via_count = sum(entry[0] for entry in vias.values())
    via_estimate = sum(via_rc.get(via_name(layer[4:]), 0.0) * entry[0] for layer, entry in vias.items())
    nominal = extracted_total(net)
    slow = signoff[net][0]
    resistance = sum(entry[2] for entry in layers[net].values())
    via_resistance = sum(entry[2] for entry in vias.values())
    coupling = sum(entry[4] for entry in layers[net].values())
    print(f"{net:<12}{global_route[net][0]:>8.1f}{at_routed:>13.1f}{nominal:>13.1f}{slow:>9.1f}{coupling / nominal:>10.0%}"
          f"{global_route[net][2]:>8.0f}{wire_estimate + via_estimate:>13.0f}{via_count:>6.0f}{resistance:>13.0f}"
          f"{via_resistance:>9.0f}")
    terms["route"] += at_routed - global_route[net][0]
    terms["corner"] += slow - nominal
    for layer, entry in layers[net].items():
        if not layer.startswith("via:"):
            terms[layer] += entry[3] - layer_rc[layer][1] * entry[1]
    terms["gap"] += slow - global_route[net][0]

try:
    segment_rows = list(csv.DictReader(open(f"{gap}/segments.tsv"), delimiter="\t"))
except OSError as error:
    fail(f"input: {error}")
if segment_rows:
    print()
    print("SEGMENTS OF THE NETS NAMED FOR IT (extraction; capacitance in fF, per micron in fF/um)")
    print(f"{'net':<12}{'layer':<12}{'um':>9}{'ohm':>9}{'C':>8}{'coupling':>10}{'C per um':>10}{'estimate':>10}")
    for row in segment_rows:
        try:
            length, resistance, capacitance, coupling = (float(row[key]) for key in
                                                         ("length_um", "resistance_ohm", "capacitance_ff", "coupling_ff"))
        except ValueError:
            fail(f"segments.tsv row not parsed: {row}")
        layer = row["layer"]
        name = via_name(layer[4:]) if layer.startswith("via:") else layer
        per_um = f"{capacitance / length:.3f}" if length > 0 else "--"
        estimate = f"{layer_rc[layer][1]:.3f}" if layer in layer_rc else "--"
        print(f"{plain(row['net']):<12}{name:<12}{length:>9.2f}{resistance:>9.1f}{capacitance:>8.2f}{coupling:>10.2f}"
              f"{per_um:>10}{estimate:>10}")

print()
print("CAPACITANCE GAP OF THESE NETS (extracted at the slow corner less the global route estimate, fF)")
print(f"  route: the estimate's values on the routed lengths and layers, less the estimate  {terms['route']:8.1f}")
for layer in sorted(key for key in terms if key.startswith("Metal")):
    print(f"  per micron on {layer}: extracted nominal less the estimate's values             {terms[layer]:8.1f}")
print(f"  corner: the slow SPEF's unit of {signoff_factor:g} pF                                       {terms['corner']:8.1f}")
print(f"  total                                                                         {terms['gap']:8.1f}")

# DESIGN
print()
print("ALL NETS (wire capacitance in pF; estimates by the global routes)")
buckets = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for net in layers:
    if net not in global_route or net not in signoff:
        continue
    bucket = "half or more on Metal5" if metal5_share(net) >= 0.5 else "less on Metal5"
    at_routed, _ = estimate_at_routed(net)
    for key in (bucket, "all"):
        entry = buckets[key]
        entry[0] += 1
        entry[1] += global_route[net][0]
        entry[2] += at_routed
        entry[3] += extracted_total(net)
        entry[4] += signoff[net][0]
print(f"{'nets':<26}{'count':>8}{'estimate':>10}{'at routed':>11}{'extracted':>11}{'at slow':>9}{'slow/estimate':>15}")
for key in ("half or more on Metal5", "less on Metal5", "all"):
    count, estimate, at_routed, nominal, slow = buckets[key]
    print(f"{key:<26}{count:>8}{estimate / 1e3:>10.1f}{at_routed / 1e3:>11.1f}{nominal / 1e3:>11.1f}{slow / 1e3:>9.1f}"
          f"{slow / estimate:>15.2f}")

high = [net for net in slews if float(slews[net]["extracted_worst"]) >= 0.6 and net in layers]
if high:
    ratios = [float(slews[net]["extracted_worst"]) / float(slews[net]["global_route_worst"]) for net in high]
    on_metal5 = sum(1 for net in high if metal5_share(net) >= 0.5)
    print(f"nets with an extracted slew of 0.6 ns or more: {len(high)}, {on_metal5} of them half or more on Metal5; "
          f"extracted over estimated slew: median {statistics.median(ratios):.2f}, worst {max(ratios):.2f}")
print(f"layer sums against the sign-off SPEF: worst {worst_mismatch[0]:.2%} ({worst_mismatch[1]})")
