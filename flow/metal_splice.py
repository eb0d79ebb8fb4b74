import argparse
import json
import re
import sys

DBU = 1000
LANDING_CLEARANCE = 480
SPLICE_PREFIX = "a1_splice_"


# DEF TEXT
def section(text, name):
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = text.index("END %s\n" % name, start.end()) if start else -1
    if not start or end < 0:
        sys.exit(f"metal splice: no {name} section")
    return start, end


def net_entries(text):
    start, end = section(text, "NETS")
    body = text[start.end():end]
    entries = {}
    order = []
    for match in re.finditer(r"    - (\S+) .*?;\n", body, re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, entries, order


def replace_nets(text, entries, order):
    start, end, _, _ = net_entries(text)
    body = "".join(entries[name] for name in order)
    return text[:start.start()] + f"NETS {len(order)} ;\n" + body + text[end:]


def split_entry(entry):
    """Head with the pins, and the routing statements."""
    head, _, routing = entry.partition("\n      + ROUTED ")
    if not routing:
        return entry.rstrip().rstrip(";").rstrip() + "\n", []
    statements = re.split(r"\n      NEW ", routing.rstrip().rstrip(";").rstrip())
    return head + "\n", statements


def join_entry(head, statements):
    head = head.rstrip("\n")
    if not statements:
        return head + " ;\n"
    return head + "\n      + ROUTED " + "\n      NEW ".join(statement.rstrip() for statement in statements) + " ;\n"


# GEOMETRY
def read_vias(paths):
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if found and layer:
                    shapes.append((layer, *(round(float(value) * DBU) for value in found.groups())))
            vias[match.group(1)] = shapes
    return vias


def statement_shapes(statement, vias, width):
    """Rectangles (layer, x1, y1, x2, y2) of one routing statement."""
    layer = statement.split()[0]
    points = []
    previous = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y))
        previous = (x, y)
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
    if rect:
        x, y = points[0]
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    words = re.sub(r"\([^)]*\)", " ", statement).split()
    via = words[-1] if len(words) > 1 and words[-1] in vias else None
    if via:
        x, y = points[-1]
        return [(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in vias[via]]
    half = width[layer] // 2
    shapes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def points_of(statement):
    points = []
    previous = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y))
        previous = (x, y)
    return points


def via_name(statement):
    words = re.sub(r"\([^)]*\)", " ", statement).split()
    return words[-1] if len(words) > 1 and not words[-1].isdigit() and words[-1] != "RECT" else None


VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1")}
TRIMMED = ("Metal1", "Metal2", "Metal3", "Via1", "Via2")


def cut_stubs(statements, boxes):
    """The statements less each lost pin's stub, trimmed back from the pin to the first joint.

    Only Metal1 to Metal3, Via1 and Via2 are trimmed, so the kept wire keeps every shape above, and the
    branch to a new pin lands on it at Metal3 or below."""
    items = []
    for statement in statements:
        layer = statement.split()[0]
        name = via_name(statement)
        points = points_of(statement)
        if name:
            kind = next((cut for cut in VIA_LAYERS if name.startswith(cut + "_") or name == cut), None)
            bottom, top = VIA_LAYERS.get(kind, (layer, layer))
            items.append({"cut": kind, "nodes": [(bottom, points[-1]), (top, points[-1])]})
        elif "RECT" in statement:
            items.append({"cut": None, "layer": layer, "nodes": [(layer, points[0])], "patch": True})
        else:
            items.append({"cut": None, "layer": layer, "nodes": [(layer, point) for point in (points[0], points[-1])]})

    # The Via1s onto lost pins go first; those onto kept pins anchor the wire.
    removed = set()
    anchors = set()
    for index, item in enumerate(items):
        if item["cut"] == "Via1":
            x, y = item["nodes"][0][1]
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes):
                removed.add(index)
            else:
                anchors.add(item["nodes"][0])

    def trimmable(item):
        return item["cut"] in TRIMMED if item["cut"] else item["layer"] in TRIMMED

    changed = True
    while changed:
        changed = False
        degree = {}
        for index, item in enumerate(items):
            if index in removed:
                continue
            for node in set(item["nodes"]):
                degree[node] = degree.get(node, 0) + (0 if item.get("patch") else 1)
        for index, item in enumerate(items):
            if index in removed or not trimmable(item):
                continue
            nodes = item["nodes"]
            if item.get("patch"):
                dangling = degree.get(nodes[0], 0) == 0
            elif item["cut"]:
                dangling = any(degree[node] == 1 and node not in anchors for node in nodes)
            else:
                dangling = nodes[0] != nodes[1] and any(degree[node] == 1 and node not in anchors for node in nodes)
            if dangling:
                removed.add(index)
                changed = True
    return [statement for index, statement in enumerate(statements) if index not in removed], len(removed)


def nearest_landing(statements, point):
    """The vertex of the kept wire on Metal2 or Metal3 nearest to the new pin, and its layer.

    A branch that starts at a vertex of the kept wire joins it in the database's wire as well."""
    best = None
    px, py = point
    for statement in statements:
        layer = statement.split()[0]
        name = via_name(statement) or ""
        if name.startswith("Via2") or name.startswith("Via3"):
            layer = "Metal3"
        elif name.startswith("Via1"):
            layer = "Metal2"
        elif name:
            continue
        if layer not in ("Metal2", "Metal3") or "RECT" in statement:
            continue
        for x, y in points_of(statement):
            distance = abs(x - px) + abs(y - py)
            if best is None or distance < best[0]:
                best = (distance, layer, x, y)
    if best is None:
        sys.exit("metal splice: a held net has no Metal2 or Metal3 vertex to join")
    return best[1:]


def outside(shape, window):
    """The parts of a rectangle outside a window."""
    layer, x1, y1, x2, y2 = shape
    wx1, wy1, wx2, wy2 = window
    if x2 <= wx1 or x1 >= wx2 or y2 <= wy1 or y1 >= wy2:
        return [shape]
    parts = []
    if x1 < wx1:
        parts.append((layer, x1, y1, wx1, y2))
    if x2 > wx2:
        parts.append((layer, wx2, y1, x2, y2))
    if y1 < wy1:
        parts.append((layer, max(x1, wx1), y1, min(x2, wx2), wy1))
    if y2 > wy2:
        parts.append((layer, max(x1, wx1), wy2, min(x2, wx2), y2))
    return parts


# PREPARE
def prepare(arguments):
    plan = json.load(open(arguments.plan))
    text = open(arguments.edited).read()
    vias = read_vias(arguments.lef)
    width = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640}
    start, end, entries, order = net_entries(text)

    # Nets below Metal4 lose their routing and are routed anew.
    for name in plan["strip"]:
        head, _ = split_entry(entries[name])
        entries[name] = join_entry(head, [])

    blockages = []
    pins = []
    splices = []
    for name, held in plan["splice"].items():
        head, statements = split_entry(entries[name])
        kept, cut = cut_stubs(statements, held["lost"])
        print(f"metal splice: {name} keeps {len(kept)} of {len(statements)} statements")
        shapes = [shape for statement in kept for shape in statement_shapes(statement, vias, width)]
        order.remove(name)
        del entries[name]
        for index, new_pin in enumerate(held["new"]):
            layer, x, y = nearest_landing(kept, new_pin["point"])
            splice = f"{SPLICE_PREFIX}{len(splices)}"
            splices.append({"net": name, "splice": splice, "instance": new_pin["instance"], "pin": new_pin["pin"],
                            "layer": layer, "at": [x, y]})
            entries[splice] = f"    - {splice} ( {new_pin['instance']} {new_pin['pin']} ) ( PIN {splice} ) + USE SIGNAL ;\n"
            order.append(splice)
            pins.append(f"    - {splice} + NET {splice} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} ( -100 -100 ) ( 100 100 )\n"
                        f"        + FIXED ( {x} {y} ) N ;\n")
        # The kept wire is blocked but for a window on Metal2 and Metal3 around each landing.
        landings = [(splice["at"][0], splice["at"][1]) for splice in splices if splice["net"] == name]
        for shape in shapes:
            parts = [shape]
            if shape[0] in ("Metal2", "Metal3"):
                for x, y in landings:
                    window = (x - LANDING_CLEARANCE, y - LANDING_CLEARANCE, x + LANDING_CLEARANCE, y + LANDING_CLEARANCE)
                    parts = [part for piece in parts for part in outside(piece, window)]
            for layer, x1, y1, x2, y2 in parts:
                blockages.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
        # The held net's new pins wait on their branches; the rest of its head is kept for the merge.
        held["head"] = head
        held["statements"] = kept

    text = replace_nets(text, entries, order)
    pins_start, pins_end = section(text, "PINS")
    count = int(pins_start.group(1)) + len(pins)
    text = text[:pins_start.start()] + f"PINS {count} ;\n" + text[pins_start.end():pins_end] + "".join(pins) + text[pins_end:]
    blockages_start = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if blockages_start:
        blockages_end = text.index("END BLOCKAGES\n", blockages_start.end())
        count = int(blockages_start.group(1)) + len(blockages)
        text = (text[:blockages_start.start()] + f"BLOCKAGES {count} ;\n" + text[blockages_start.end():blockages_end]
                + "".join(blockages) + text[blockages_end:])
    else:
        nets_start, _ = section(text, "SPECIALNETS")
        text = (text[:nets_start.start()] + f"BLOCKAGES {len(blockages)} ;\n" + "".join(blockages) + "END BLOCKAGES\n\n"
                + text[nets_start.start():])
    open(arguments.routing, "w").write(text)
    json.dump({"splices": splices, "held": plan["splice"], "blockages": len(blockages)}, open(arguments.state, "w"), indent=1)
    print(f"metal splice: {len(plan['strip'])} nets to route anew, {len(plan['splice'])} held with "
          f"{len(splices)} branches and {len(blockages)} blockages")


# MERGE
def merge(arguments):
    state = json.load(open(arguments.state))
    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    _, _, entries, order = net_entries(routed)

    # Each branch joins its held net at the pin drawn on the kept wire.
    for name, held in state["held"].items():
        head = held["head"]
        statements = list(held["statements"])
        for splice in state["splices"]:
            if splice["net"] != name:
                continue
            _, branch = split_entry(entries.pop(splice["splice"]))
            order.remove(splice["splice"])
            if not branch:
                sys.exit(f"metal splice: the branch {splice['splice']} of {name} was not routed")
            statements += branch
            print(f"metal splice: {name} joined {splice['instance']}/{splice['pin']} on {splice['layer']} at "
                  f"({splice['at'][0] / DBU:.3f}, {splice['at'][1] / DBU:.3f}) with {len(branch)} statements")
        entries[name] = join_entry(head, statements)
        order.append(name)
    text = replace_nets(routed, entries, order)

    # Pins and blockages as the edited layout has them.
    for name in ("PINS", "BLOCKAGES"):
        source = re.search(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), edited, re.M | re.S)
        target = re.search(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), text, re.M | re.S)
        if target and source:
            text = text[:target.start()] + source.group(0) + text[target.end():]
        elif target:
            text = text[:target.start()] + text[target.end():].lstrip("\n")
    if SPLICE_PREFIX in text:
        sys.exit("metal splice: a branch net or pin is left in the merged layout")
    open(arguments.final, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Routing of a metal-only change's new connections with every kept wire held.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--edited", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--routing", required=True)
    first.add_argument("--state", required=True)
    second = commands.add_parser("merge")
    second.add_argument("--edited", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--state", required=True)
    second.add_argument("--final", required=True)
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else merge(arguments)


if __name__ == "__main__":
    main()
