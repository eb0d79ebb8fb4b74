import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        sys.exit(f"metal eco report: {path} has no COMPONENTS or NETS section")
    cells = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", components, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    wiring = {}
    pins = {}
    for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", nets, re.S):
        head, _, routes = match.group(2).partition("+ ROUTED")
        pins[match.group(1)] = set(re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0]))
        wiring[match.group(1)] = routes
    return cells, pins, wiring


def main():
    parser = argparse.ArgumentParser(description="Report of a metal-only change against its start layout.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layers", required=True, help="the layer comparison's report")
    parser.add_argument("--before", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="changed paths on the start layout at the slow and fast corners")
    parser.add_argument("--after", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="changed paths on the changed layout at the slow and fast corners")
    arguments = parser.parse_args()

    base_cells, base_pins, base_wiring = read_def(arguments.base)
    eco_cells, eco_pins, eco_wiring = read_def(arguments.eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])

    # CELLS
    print("cells")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"  {label:8} {len(names)}{'  ' + ', '.join(names[:10]) if names else ''}")

    # SPARES
    # A spare is used once one of its pins is on a net that is not its cluster's tie net.
    used = defaultdict(list)
    for net, members in eco_pins.items():
        for instance, pin in members:
            found = re.match(r"spare_(\d+)_(\w+?)_\d+$", instance)
            if found and not re.fullmatch(r"spare_\d+_(low|high)", net) and pin not in ("CLK", "SCE", "SCD", "Q"):
                used[(int(found.group(1)), instance)].append(f"{pin}={net}")
    print(f"spares used: {len(used)}")
    for (cluster, instance), connections in sorted(used.items()):
        print(f"  cluster {cluster:3} {instance:28} {' '.join(sorted(connections))}")

    # NETS
    made = sorted(set(eco_pins) - set(base_pins))
    cut = sorted(net for net in set(base_pins) & set(eco_pins) if base_pins[net] - eco_pins[net])
    rerouted = sorted(net for net in set(base_wiring) & set(eco_wiring) if base_wiring[net] != eco_wiring[net])
    print(f"nets made: {len(made)}  {' '.join(made)}")
    print(f"nets with a pin cut: {len(cut)}  {' '.join(cut)}")
    print(f"nets rerouted: {len(rerouted)}  {' '.join(rerouted)}")

    # LAYERS
    verdict = [line for line in open(arguments.layers) if line.startswith("layer compare:")]
    if not verdict:
        sys.exit("metal eco report: the layer comparison has no verdict")
    print("changed layers: " + verdict[-1].split("allowed:", 1)[-1].split("(")[0].strip())

    # CHANGED PATHS
    # Setup and transition at the slow corner, hold at the fast one.
    def paths(files):
        table = {}
        for corner, path in zip(("slow", "fast"), files):
            count = 0
            for line in open(path):
                words = line.split()
                if words and words[0] in ("endpoint", "net"):
                    count += 1
                    fields = dict(zip(words[2::2], words[3::2]))
                    entry = table.setdefault((words[0], words[1]), [])
                    if words[2] == "absent":
                        entry[:] = ["absent"]
                    elif corner == "slow":
                        entry += [f"setup {fields['setup']}"] if "setup" in fields else [f"transition {fields['transition']}"]
                    elif "hold" in fields:
                        entry += [f"hold {fields['hold']}"]
            if not count:
                sys.exit(f"metal eco report: {path} has no paths")
        return table
    before, after = paths(arguments.before), paths(arguments.after)
    print("changed paths (setup and transition slow, hold fast, ns)      before                     after")
    for key in sorted(set(before) | set(after)):
        print(f"  {key[0]:8} {key[1]:40} {' '.join(before.get(key, ['absent'])):26} {' '.join(after.get(key, ['absent']))}")

    failed = added or removed or resized or moved
    print(f"metal eco report: {'FAIL' if failed else 'PASS'} cells added, removed, resized and moved "
          f"{len(added)}, {len(removed)}, {len(resized)}, {len(moved)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
