#!/usr/bin/env python3
import argparse
import re
import sys

# Hold repair names each buffer it inserts hold<N>, and the flow's pictures select them as hold*.
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")
INSERTED = re.compile(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers")
HOLD_REPAIR = re.compile(r"repair_timing\b.*-hold|RSZ-0046|RSZ-0032")


class LayoutError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}: cannot read the size of {name}: {line.strip()}")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise LayoutError("the LEF files hold no cells")
    return masters


def read_components(path):
    components = []
    declared = None
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry.extend(words)
            if entry and entry[-1] == ";":
                if entry[0] != "-" or len(entry) < 3:
                    raise LayoutError(f"{path}: cannot read the component {' '.join(entry[:6])}")
                components.append((entry[1], entry[2]))
                entry = []
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise LayoutError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def hold_repair_logs(paths):
    """Buffers that the logs say hold repair inserted, or None where no log shows a hold repair."""
    inserted = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                if HOLD_REPAIR.search(line):
                    inserted = inserted or 0
                match = INSERTED.search(line)
                if match:
                    inserted += int(match.group(1))
    return inserted


def main():
    parser = argparse.ArgumentParser(description="Area share of the cells that hold repair added.")
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--logs", nargs="*", default=[], help="the layout stages' logs")
    parser.add_argument("--limit", type=float, default=8.0, help="highest share in percent")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lefs)
        components = read_components(arguments.def_file)
        inserted = hold_repair_logs(arguments.logs)

        total_area = 0.0
        hold_area = 0.0
        hold_masters = {}
        for name, master in components:
            if master not in masters:
                raise LayoutError(f"{name}: no LEF for {master}")
            if masters[master]["class"] != "CORE":
                continue
            if masters[master]["size"] is None:
                raise LayoutError(f"no size for {master}")
            width, height = masters[master]["size"]
            total_area += width * height
            if HOLD_NAME.match(name):
                hold_area += width * height
                hold_masters[master] = hold_masters.get(master, 0) + 1

        hold_cells = sum(hold_masters.values())
        if total_area == 0:
            raise LayoutError("the DEF holds no standard cell")
        if hold_cells == 0 and inserted is None:
            raise LayoutError("no hold buffer recognized, and no stage log shows a hold repair")
        if hold_cells == 0 and inserted > 0:
            raise LayoutError(f"no hold buffer recognized, where the logs report {inserted} inserted")
    except (LayoutError, OSError, ValueError) as error:
        print(f"hold share: FAIL {error}")
        return 1

    share = 100.0 * hold_area / total_area
    print(f"hold share: {hold_cells} hold cells, {hold_area:.1f} of {total_area:.1f} um2 of standard cells")
    for master, count in sorted(hold_masters.items()):
        print(f"  {master}: {count}")
    if inserted is None:
        print("hold share: note: no stage log given, so the count is not compared with the repair")
    elif inserted != hold_cells:
        print(f"hold share: note: the logs report {inserted} hold buffers inserted, the DEF holds {hold_cells}")
    verdict = "FAIL" if share > arguments.limit else "PASS"
    print(f"hold share: {verdict} {share:.2f}% (limit {arguments.limit:g}%)")
    return 1 if share > arguments.limit else 0


if __name__ == "__main__":
    sys.exit(main())
