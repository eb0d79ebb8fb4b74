#!/usr/bin/env python3
import argparse
import re
import sys

# The ECO stage names its new cells after their kind.
KINDS = (("eco_slew_", "transition"), ("eco_hold_", "hold"), ("eco_antenna_", "antenna"),
         ("b0_repair_", "transition"), ("b0_hold_", "hold"), ("b0_antenna_", "antenna"), ("b0_", "function"))
DECAP_LOSS_PCT = 1.0
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "outputs": set()}
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and len(words) > 1 and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and not pin and words[0] == "CLASS" and masters[name]["class"] is None:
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


def sections(path, wanted):
    """{section: [statement words]} for the DEF sections named, each statement ending at its ';'."""
    found = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and words[0] not in found:
                    section = words[0]
                    found[section] = [int(words[1])]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                found[section].append(statement)
                statement = []
    for name in wanted:
        if name not in found:
            raise LayoutError(f"{path}: no {name} section")
    return found


def read_def(path, masters):
    found = sections(path, ("COMPONENTS", "NETS"))
    declared, *statements = found["COMPONENTS"]
    cells = {}
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: cannot read the component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        if master not in masters:
            raise LayoutError(f"{path}: {name} is a {master}, which no LEF holds")
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if place is None:
            raise LayoutError(f"{path}: {name} is not placed")
        cells[name] = {"master": master, "place": place, "clock": False}
    if len(cells) != declared:
        raise LayoutError(f"{path}: {len(cells)} components read, {declared} declared")

    # A clock cell drives a clock net, and every cell on a clock net is marked, so that one added
    # anywhere in a tree is seen.
    declared, *statements = found["NETS"]
    if len(statements) != declared:
        raise LayoutError(f"{path}: {len(statements)} nets read, {declared} declared")
    clock_cells = set()
    on_clock_nets = set()
    for words in statements:
        text = " ".join(words)
        head = text.split(" + ", 1)
        if len(head) < 2 or "USE CLOCK" not in " + " + head[1]:
            continue
        for instance, pin in CONNECTION.findall(head[0]):
            if instance == "PIN":
                continue
            if instance not in cells:
                raise LayoutError(f"{path}: a clock net joins {instance}, which is no component")
            on_clock_nets.add(instance)
            if pin in masters[cells[instance]["master"]]["outputs"]:
                clock_cells.add(instance)
    if not clock_cells:
        raise LayoutError(f"{path}: no cell drives a clock net")
    return cells, clock_cells, on_clock_nets


def area(masters, master):
    if masters[master]["size"] is None:
        raise LayoutError(f"no size for {master}")
    width, height = masters[master]["size"]
    return width * height


def kind_of(name, master, masters):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    if masters[master]["class"] == "CORE ANTENNACELL":
        return "antenna"
    return "other"


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Cells added, removed, resized and moved by the ECO.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="fill masters")
    parser.add_argument("--budget", type=float, default=2.0, help="highest share of moved cells in percent")
    parser.add_argument("--list", type=int, default=20, help="cells listed of each change")
    parser.add_argument("--new-clock-cells", action="store_true",
                        help="a functional change: new registers and clock leaves are counted, not refused")
    parser.add_argument("--decap-loss", type=float, default=DECAP_LOSS_PCT,
                        help="highest share of the base's decap cells that may give way, in percent")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lefs)
        base, base_clock, _ = read_def(arguments.base, masters)
        eco, eco_clock, eco_on_clock = read_def(arguments.eco, masters)
    except (LayoutError, OSError, ValueError) as error:
        print(f"eco report: FAIL input: {error}")
        return 1

    # Fill and decap share their LEF class, and neither counts towards the budget.
    def counted(master):
        return masters[master]["class"] != "CORE SPACER"

    def decap(master):
        return masters[master]["class"] == "CORE SPACER" and master not in arguments.fill

    failures = []
    added = sorted(name for name in eco.keys() - base.keys() if counted(eco[name]["master"]))
    removed = sorted(name for name in base.keys() - eco.keys() if counted(base[name]["master"]))
    kept = base.keys() & eco.keys()
    resized = sorted(name for name in kept if base[name]["master"] != eco[name]["master"] and counted(base[name]["master"]))
    moved_all = sorted(name for name in kept if base[name]["place"] != eco[name]["place"])
    moved = [name for name in moved_all if counted(base[name]["master"])]
    base_count = sum(counted(cell["master"]) for cell in base.values())

    # KINDS
    # The three kinds of the revision are always listed, with zeros where the ECO needed none.
    rows = {kind: [0, 0, 0.0] for kind in ("transition", "hold", "clock buffer resize")}

    def tally(kind, cells, change):
        row = rows.setdefault(kind, [0, 0, 0.0])
        row[0 if change == "added" else 1] += 1
        row[2] += cells

    for name in added:
        master = eco[name]["master"]
        kind = "clock cell" if name in eco_on_clock else kind_of(name, master, masters)
        if arguments.new_clock_cells and name in eco_on_clock:
            kind = "clock cell" if name in eco_clock else "register"
        tally(kind, area(masters, master), "added")
        if name in eco_on_clock and not arguments.new_clock_cells:
            failures.append(f"clock cell {plain(name)} ({master}) was added")
    for name in resized:
        kind = "clock buffer resize" if name in base_clock else "transition"
        tally(kind, area(masters, eco[name]["master"]) - area(masters, base[name]["master"]), "resized")

    print(f"eco report: base {arguments.base}, ECO {arguments.eco}")
    print(f"clock cells: {len(base_clock)} in the base, {len(eco_clock)} in the ECO")
    print(f"{'kind':<22}{'added':>8}{'resized':>9}{'area um2':>12}")
    for kind, (count_added, count_resized, cells) in rows.items():
        print(f"{kind:<22}{count_added:>8}{count_resized:>9}{cells:>12.1f}")
    print(f"{'total':<22}{len(added):>8}{len(resized):>9}{sum(row[2] for row in rows.values()):>12.1f}")
    print(f"removed {len(removed)} cells, fill and decap left out")

    # LISTS
    def show(title, names, text):
        print(f"{title}: {len(names)}")
        for name in names[:arguments.list]:
            print(f"  {plain(name)} {text(name)}")
        if len(names) > arguments.list:
            print(f"  ... {len(names) - arguments.list} more")

    show("added", added, lambda name: eco[name]["master"])
    show("removed", removed, lambda name: base[name]["master"])
    show("resized", resized, lambda name: f"{base[name]['master']} to {eco[name]['master']}")
    show("moved", moved, lambda name: f"{base[name]['place']} to {eco[name]['place']}")

    # FROZEN PARTS
    for name in removed:
        if name in base_clock:
            failures.append(f"clock cell {plain(name)} was removed")
    for name in sorted(base.keys()):
        master = base[name]["master"]
        if masters[master]["class"] != "BLOCK":
            continue
        if name not in eco:
            failures.append(f"macro {plain(name)} was removed")
        elif eco[name]["master"] != master or eco[name]["place"] != base[name]["place"]:
            failures.append(f"macro {plain(name)} was changed or moved")
    for name in moved:
        if name in base_clock:
            failures.append(f"clock cell {plain(name)} moved from {base[name]['place']} to {eco[name]['place']}")
    if base_clock - eco_clock - set(removed):
        for name in sorted(base_clock - eco_clock - set(removed)):
            failures.append(f"clock cell {plain(name)} no longer drives a clock net")

    # DECAP
    base_decap = {name for name, cell in base.items() if decap(cell["master"])}
    eco_decap = {name for name, cell in eco.items() if decap(cell["master"])}
    print(f"decap: {len(base_decap)} in the base, {len(eco_decap)} in the ECO")
    # New and resized cells may take the place of a few decap cells; losing more points at fill removal
    # that took the decap with it.
    lost = len(base_decap - eco_decap)
    print(f"decap given way: {lost}, {100.0 * lost / max(len(base_decap), 1):.2f}% of the base's")
    if lost > arguments.decap_loss / 100.0 * len(base_decap):
        failures.append(f"{lost} decap cells of the base are gone, over {arguments.decap_loss:g}% of them")

    # MOVE BUDGET
    if base_count == 0:
        print("eco report: FAIL input: the base holds no standard cell or macro")
        return 1
    share = 100.0 * len(moved) / base_count
    share_all = 100.0 * len(moved_all) / len(base)
    print(f"moved: {len(moved)} of {base_count} cells and macros, {share:.3f}% (budget {arguments.budget:g}%)")
    print(f"moved with fill and decap: {len(moved_all)} of {len(base)}, {share_all:.3f}%")
    if share > arguments.budget:
        failures.append(f"{share:.3f}% of the base's cells moved, over the budget of {arguments.budget:g}%")

    for failure in failures:
        print(f"eco report: FAIL {failure}")
    if failures:
        return 1
    print("eco report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
