import argparse
import re
import sys


def liberty_tables(path, cell, pin):
    text = open(path).read()
    start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        sys.exit(f"tap bounds: no cell {cell} in {path}")
    body = text[start.end():text.find("\n  cell (", start.end())]
    pin_match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), body)
    if not pin_match:
        sys.exit(f"tap bounds: no pin {cell}/{pin}")
    pin_body = body[pin_match.end():]
    tables = []
    for kind in ("rise_transition", "fall_transition"):
        for table in re.finditer(kind + r'\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', pin_body, re.S):
            block = table.group(2)
            def numbers(key):
                found = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', block)
                return [float(value) for value in found.group(1).split(",")] if found else None
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', block.split("values", 1)[1])]
            tables.append((numbers("index_1"), numbers("index_2"), rows))
    if not tables:
        sys.exit(f"tap bounds: no transition table for {cell}/{pin}")
    return tables


def interpolate(points, values, x):
    for i in range(len(points) - 1):
        if points[i] <= x <= points[i + 1] or i == len(points) - 2:
            return values[i] + (values[i + 1] - values[i]) * (x - points[i]) / (points[i + 1] - points[i])


def load_limit(tables, input_slew, limit):
    worst = None
    for slews, loads, rows in tables:
        column = [interpolate(slews, [row[j] for row in rows], input_slew) for j in range(len(loads))]
        load = interpolate(column, loads, limit)
        worst = load if worst is None else min(worst, load)
    return worst


def spef_caps(path):
    text = open(path).read()
    unit = re.search(r'\*C_UNIT\s+([0-9.]+)\s+(\w+)', text)
    scale = float(unit.group(1)) * {"PF": 1000.0, "FF": 1.0}[unit.group(2).upper()]
    names = dict(re.findall(r'\n\*(\d+)\s+(\S+)', text.split("*NAME_MAP", 1)[1].split("*PORTS", 1)[0])) if "*NAME_MAP" in text else {}
    caps = {}
    for name, cap in re.findall(r'\n\*D_NET\s+(\S+)\s+([0-9.eE+-]+)', text):
        if name.startswith("*"):
            name = names.get(name[1:], name)
        caps[name.replace("\\", "")] = float(cap) * scale
    return caps


def routed_lengths(path):
    text = open(path).read()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for match in re.finditer(r'\n    - (\S+) (.*?);(?=\n)', nets, re.S):
        total = 0
        for statement in re.split(r'\+ ROUTED|NEW', match.group(2))[1:]:
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', statement)
            if "RECT" in statement:
                continue
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        lengths[match.group(1).replace("\\", "")] = total / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Bound on the wire that a change may add to each existing driver, against the length it added.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spef", required=True, help="the start layout's extraction at the same corner")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--tap", nargs=3, action="append", required=True, metavar=("NET", "CELL", "PIN"),
                        help="an existing net and its driver's cell and output pin")
    parser.add_argument("--limit", type=float, default=0.8, help="transition limit, ns")
    parser.add_argument("--input-slew", type=float, default=0.2, help="driver's input transition, ns")
    parser.add_argument("--cap-per-um", type=float, default=0.176, help="the router's estimate, fF/um")
    parser.add_argument("--factor", type=float, default=1.5, help="extraction over the estimate")
    arguments = parser.parse_args()

    caps = spef_caps(arguments.spef)
    before = routed_lengths(arguments.before)
    after = routed_lengths(arguments.after)
    print("net          driver          load limit  net now  room   bound   added  verdict")
    failed = 0
    for net, cell, pin in arguments.tap:
        if net not in caps or net not in before or net not in after:
            sys.exit(f"tap bounds: net {net} is missing from the extraction or a layout")
        limit = load_limit(liberty_tables(arguments.liberty, cell, pin), arguments.input_slew, arguments.limit) * 1000.0
        room = limit - caps[net]
        bound = room / (arguments.factor * arguments.cap_per_um)
        added = after[net] - before[net]
        verdict = "within" if added <= bound else "OVER"
        failed += verdict == "OVER"
        print(f"{net:12} {cell:15} {limit:6.1f} fF  {caps[net]:5.1f}  {room:5.1f}  {bound:5.0f} um {added:+6.0f} um  {verdict}")
    print(f"tap bounds: {len(arguments.tap)} taps, {failed} over their bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
