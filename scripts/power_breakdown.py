#!/usr/bin/env python3
"""Power breakdown of a sign-off run: by group, by unit, the clock network by level and cell size,
register groups with the share of cycles in which their outputs change, SRAM enables by bank, and
the cells with setup slack above a bound with their share of switching power.

Usage: power_breakdown.py SIGNOFF_DIR CELL_TABLE [SLACK_BOUND_NS]
SIGNOFF_DIR is a sign-off run's folder (power/instances.tsv, activity/activity.tcl, report.json);
CELL_TABLE is written by scripts/power_breakdown.tcl on the same layout.
"""
import collections
import csv
import json
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: power_breakdown.py SIGNOFF_DIR CELL_TABLE [SLACK_BOUND_NS]")
run, cell_table = sys.argv[1], sys.argv[2]
bound = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0

# INPUTS
try:
    figures = json.load(open(f"{run}/report.json"))["figures"]
    power_rows = list(csv.DictReader(open(f"{run}/power/instances.tsv"), delimiter="\t"))
    cell_rows = list(csv.DictReader(open(cell_table), delimiter="\t"))
    activity_lines = open(f"{run}/activity/activity.tcl").read().splitlines()
except (OSError, KeyError, ValueError) as error:
    fail(f"input: {error}")
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
    if key not in figures:
        fail(f"report.json has no figure {key}")
if not power_rows or set(power_rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
    fail("power/instances.tsv has no rows or other columns")

activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in activity_lines:
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith('set "::so::activity('):
        fail(f"activity line not parsed: {line[:80]}")
if "clk" not in activity:
    fail("activity has no clk port")
cycles_per_s = activity["clk"][0] / 2

cells = {}
for row in cell_rows:
    cells[row["instance"].replace("\\", "")] = row
power = {}
for row in power_rows:
    name = row["instance"].replace("\\", "")
    try:
        power[name] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]), float(row["total_w"]))
    except ValueError:
        fail(f"power row not parsed: {row}")
missing = [name for name in power if name not in cells]
if missing:
    fail(f"{len(missing)} instances of the power table are not in the cell table, e.g. {missing[0]}")


def unit_of(name):
    match = re.match(r"(u_[a-z_]+?)(?:\.(u_upconv|u_bank[01]|u_config_sender|u_status_sender))?[.]", name)
    if not match:
        return None
    return match.group(1) + (f".{match.group(2)}" if match.group(2) else "")


def group_of(name, cell):
    if cell.startswith("RM_"):
        return "macros"
    if cells[name]["clock_level"]:
        return "clock network"
    if re.match(r"sg13g2_s?df", cell):
        return "registers"
    return "combinational"


def mw(value):
    return f"{value * 1e3:.3f}"


# GROUPS
groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, (cell, internal, switching, total) in power.items():
    entry = groups[group_of(name, cell)]
    entry[0] += 1
    entry[1] += total
    entry[2] += switching
total = sum(entry[1] for entry in groups.values())
print(f"POWER BY GROUP (typical corner, workload; sign-off total {figures['power_mw']:.3f} mW)")
print(f"{'group':<16}{'cells':>8}{'mW':>10}{'share':>8}   sign-off figure")
signoff_names = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
for group in ("clock network", "registers", "combinational", "macros"):
    count, watts, _ = groups[group]
    print(f"{group:<16}{count:>8}{mw(watts):>10}{watts / total:>8.1%}   {figures[signoff_names[group]]:.3f}")
print(f"{'total':<16}{sum(g[0] for g in groups.values()):>8}{mw(total):>10}")
if abs(total * 1e3 - figures["power_mw"]) > 0.01:
    fail(f"instance powers add up to {total * 1e3:.3f} mW, not the sign-off's {figures['power_mw']:.3f} mW")

# UNITS
# Registers and macros carry their unit's name; clock leaves are given the unit of most of their sinks.
units = collections.defaultdict(lambda: collections.Counter())
for name, (cell, internal, switching, watts) in power.items():
    group = group_of(name, cell)
    unit = unit_of(name) if group in ("registers", "macros") else None
    units[unit or "(flat logic and clock, no unit)"][group] += watts
print()
print("POWER BY UNIT (registers and macros; the flat netlist's gates and clock cells keep no unit name)")
print(f"{'unit':<34}{'registers mW':>14}{'macros mW':>11}")
for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    if unit.startswith("("):
        continue
    print(f"{unit:<34}{mw(entry['registers']):>14}{mw(entry['macros']):>11}")
rest = units["(flat logic and clock, no unit)"]
print(f"{'(no unit name)':<34}  combinational {mw(rest['combinational'])} mW, clock network {mw(rest['clock network'])} mW")

# CLOCK NETWORK
print()
print("CLOCK NETWORK BY TREE, LEVEL AND CELL")
print(f"{'tree':<6}{'level':>6}  {'cell':<18}{'count':>7}{'mW':>9}")
levels = collections.defaultdict(lambda: [0, 0.0])
for name, (cell, internal, switching, watts) in power.items():
    row = cells[name]
    if row["clock_level"]:
        entry = levels[(row["clock"], int(row["clock_level"]), cell)]
        entry[0] += 1
        entry[1] += watts
for (tree, level, cell), (count, watts) in sorted(levels.items()):
    print(f"{tree:<6}{level:>6}  {cell:<18}{count:>7}{mw(watts):>9}")
by_cell = collections.defaultdict(lambda: [0, 0.0])
for (tree, level, cell), (count, watts) in levels.items():
    by_cell[cell][0] += count
    by_cell[cell][1] += watts
print("by cell: " + ", ".join(f"{cell} {count} ({mw(watts)} mW)" for cell, (count, watts) in sorted(by_cell.items())))

# REGISTER GROUPS
# The share of cycles in which a register's output changes, from the gate-level activity of its Q pin:
# the largest over a group's bits is a lower bound of the share of cycles in which the group loads a new
# value, and the sum over its bits (at most 1) an upper bound.
print()
print("REGISTER GROUPS (24 flops or more; output changes per cycle from the Q activity)")
print(f"{'group':<52}{'flops':>6}{'mW':>8}{'max bit':>9}{'sum':>7}")
register_groups = collections.defaultdict(list)
for name, (cell, internal, switching, watts) in power.items():
    if group_of(name, cell) != "registers":
        continue
    base = re.sub(r"\[\d+\]", "", name.split("$")[0])
    toggles = activity.get(f"{name}.Q")
    if toggles is None:
        fail(f"no activity for {name}.Q")
    register_groups[base].append((watts, toggles[0] / 2 / cycles_per_s))
listed = 0.0
for base, members in sorted(register_groups.items(), key=lambda item: -sum(m[0] for m in item[1])):
    if len(members) < 24:
        continue
    watts = sum(m[0] for m in members)
    listed += watts
    print(f"{base:<52}{len(members):>6}{mw(watts):>8}{max(m[1] for m in members):>9.4f}"
          f"{min(1.0, sum(m[1] for m in members)):>7.3f}")
print(f"listed groups: {mw(listed)} mW of {mw(groups['registers'][1])} mW of registers")

# SRAMS
print()
print("SRAM ENABLES BY BANK (share of time high, from the activity; the model's power is conditioned on them)")
for name, (cell, internal, switching, watts) in sorted(power.items()):
    if not cell.startswith("RM_"):
        continue
    ports = []
    for pin in ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"):
        if f"{name}.{pin}" in activity:
            ports.append(f"{pin} {activity[f'{name}.{pin}'][1]:.3f}")
    if not ports:
        fail(f"no enable activity for {name}")
    print(f"{name:<32}{mw(watts):>8} mW  " + ", ".join(ports))

# SLACK
print()
switching_total = sum(p[2] for p in power.values())
slack_cells = [(name, p) for name, p in power.items()
               if cells[name]["slack_ns"] and float(cells[name]["slack_ns"]) > bound
               and group_of(name, p[0]) == "combinational"]
slack_switching = sum(p[2] for _, p in slack_cells)
slack_total = sum(p[3] for _, p in slack_cells)
timed = [name for name, p in power.items() if cells[name]["slack_ns"] and group_of(name, p[0]) == "combinational"]
print(f"COMBINATIONAL CELLS WITH SETUP SLACK ABOVE {bound} ns: {len(slack_cells)} of {len(timed)} timed,"
      f" {mw(slack_total)} mW in all, switching {mw(slack_switching)} mW"
      f" = {slack_switching / switching_total:.1%} of all switching power ({mw(switching_total)} mW)")
