import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ("clk", "hclk")


# NETLIST PORTS
def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} has no ports")
    return ports


# LEF
def lef_macro(path, top):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M)),
            "shapes": len(re.findall(r"^\s*(?:RECT|POLYGON)\b", pin, re.M)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    closed = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                closed.setdefault(layer, 0)
            elif re.match(r"\s*(RECT|POLYGON)\b", line) and layer:
                closed[layer] += 1
    return {"size": size.groups() if size else None, "pins": pins, "obstructions": closed}


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def liberty_group(tokens, kind, arguments):
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    while True:
        name = next(tokens)
        if name == "}":
            return group
        mark = next(tokens)
        if mark == ":":
            value = []
            for token in tokens:
                if token == ";":
                    break
                value.append(token)
            group["attributes"][name] = " ".join(value).strip('"')
        elif mark == "(":
            values = []
            for token in tokens:
                if token == ")":
                    break
                if token != ",":
                    values.append(token.strip('"'))
            after = next(tokens)
            if after == "{":
                group["groups"].append(liberty_group(tokens, name, values))
            elif after == ";":
                group["attributes"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected '{after}' after {name}(...)")
        else:
            raise ValueError(f"unexpected '{mark}' after {name}")


def liberty_library(path):
    tokens = liberty_tokens(open(path).read())
    kind = next(tokens)
    if kind != "library" or next(tokens) != "(":
        raise ValueError(f"{path}: not a Liberty library")
    name = next(tokens).strip('"')
    if next(tokens) != ")" or next(tokens) != "{":
        raise ValueError(f"{path}: bad library header")
    return liberty_group(tokens, "library", [name])


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def cell_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin["arguments"][0]] = pin
    return pins


def table_start(timing, table):
    tables = children(timing, table)
    if not tables:
        return None
    values = tables[0]["attributes"].get("values")
    if not values:
        return None
    return float(values[0].split(",")[0])


# Clock-to-output at the tables' first point (no input transition, the smallest load): the latest of
# the groups without sdf_cond and the earliest of those with it, which hold the early times.
def clock_to_output(pin, clock):
    late = early = None
    for timing in children(pin, "timing"):
        attributes = timing["attributes"]
        if attributes.get("related_pin") != clock or not attributes.get("timing_type", "").endswith("_edge"):
            continue
        starts = [value for value in (table_start(timing, "cell_rise"), table_start(timing, "cell_fall"))
                  if value is not None]
        if not starts:
            continue
        if "sdf_cond" in attributes:
            early = min(starts) if early is None else min(early, min(starts))
        else:
            late = max(starts) if late is None else max(late, max(starts))
    return late, early


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="occ_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--open-layer", default="TopMetal2")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE",
                        help="slowest corner first")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--spef")
    arguments = parser.parse_args()
    failures = []

    ports = netlist_ports(arguments.netlist, arguments.top)
    print(f"netlist: {len(ports)} ports")

    lef = lef_macro(arguments.lef, arguments.top)
    pins = lef["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        failures.append(f"lef: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        failures.append(f"lef: pin {name} is no port")
    for name, pin in signal_pins.items():
        if name in ports and pin["direction"] != ports[name]:
            failures.append(f"lef: pin {name} is {pin['direction']}, the port is {ports[name]}")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            failures.append(f"lef: no {use.lower()} pin {name}")
        elif pin["layers"] != {arguments.supply_layer}:
            failures.append(f"lef: {name} is on {sorted(pin['layers'])}, not {arguments.supply_layer}")
    if arguments.open_layer in lef["obstructions"]:
        failures.append(f"lef: {arguments.open_layer} is obstructed")
    if not lef["obstructions"]:
        failures.append("lef: no obstructions")
    layers = {}
    for pin in signal_pins.values():
        for layer in pin["layers"]:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"lef: size {' x '.join(lef['size'] or ('?', '?'))} um, {len(signal_pins)} signal pins "
          f"({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}), "
          + ", ".join(f"{name} {pins[name]['shapes']} shapes" for name in SUPPLIES if name in pins))
    print(f"lef: obstructions on {', '.join(lef['obstructions'])}")

    corners = []
    for entry in arguments.liberty:
        corner, _, path = entry.partition("=")
        library = liberty_library(path)
        cells = [cell for cell in children(library, "cell") if cell["arguments"][0] == arguments.top]
        if len(cells) != 1:
            failures.append(f"{corner}: {len(cells)} cells named {arguments.top}")
            continue
        library_pins = cell_pins(cells[0])
        for name in sorted(set(ports) - set(library_pins)):
            failures.append(f"{corner}: port {name} has no pin")
        for name in sorted(set(library_pins) - set(ports)):
            failures.append(f"{corner}: pin {name} is no port")
        for name, pin in library_pins.items():
            direction = pin["attributes"].get("direction")
            if name in ports and direction != ports[name]:
                failures.append(f"{corner}: pin {name} is {direction}, the port is {ports[name]}")
        arcs = {clock: 0 for clock in CLOCKS}
        outputs = {}
        for name, pin in library_pins.items():
            for timing in children(pin, "timing"):
                clock = timing["attributes"].get("related_pin")
                if clock in arcs:
                    arcs[clock] += 1
            for clock in CLOCKS:
                late, early = clock_to_output(pin, clock)
                if late is not None:
                    outputs[(clock, name)] = (late, early)
        for clock, count in arcs.items():
            if not count:
                failures.append(f"{corner}: no timing arc from {clock}")
        corners.append((corner, outputs))
        figures = ", ".join(
            f"{clock}->{name} {outputs[(clock, name)][0]:.3f} late, {outputs[(clock, name)][1]} early"
            for clock, name in (("clk", "occ_data[0]"), ("hclk", "hrdata[0]")) if (clock, name) in outputs)
        print(f"{corner}: {len(library_pins)} pins, arcs {arcs}, {len(outputs)} clocked outputs; {figures} ns")

    for (slower, slow_outputs), (faster, fast_outputs) in zip(corners, corners[1:]):
        if not slow_outputs or set(slow_outputs) != set(fast_outputs):
            failures.append(f"{slower}, {faster}: the clocked outputs differ")
            continue
        missed = [(key, side) for key in slow_outputs for side in (0, 1)
                  if slow_outputs[key][side] is None or fast_outputs[key][side] is None
                  or fast_outputs[key][side] >= slow_outputs[key][side]]
        for (clock, name), side in missed[:5]:
            failures.append(f"{faster}: {clock}->{name} {('late', 'early')[side]} "
                            f"{fast_outputs[(clock, name)][side]} ns is not below "
                            f"{slower}'s {slow_outputs[(clock, name)][side]} ns")
        if len(missed) > 5:
            failures.append(f"{faster}: and {len(missed) - 5} more arcs not faster than {slower}")

    for path in arguments.sdc:
        text = open(path).read()
        clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", text, re.M)
        if sorted(clocks) != sorted(CLOCKS):
            failures.append(f"{path}: clocks {clocks}")
        for line in re.findall(r"^[^#\n]*\b(?:source|at_mean_arrival|mean_clock_arrival)\b.*$", text, re.M):
            failures.append(f"{path}: does not stand alone: {line.strip()}")
        print(f"{path}: {len(text.splitlines())} lines, "
              f"{len(re.findall(r'^set_(?:in|out)put_delay', text, re.M))} port delays")

    if arguments.spef:
        nets = 0
        design = None
        with open(arguments.spef) as spef:
            for line in spef:
                fields = line.split()
                if fields[:1] == ["*DESIGN"]:
                    design = fields[1].strip('"')
                elif line.startswith("*D_NET"):
                    nets += 1
        if design != arguments.top or not nets:
            failures.append(f"spef: design {design}, {nets} nets")
        print(f"spef: {nets} nets")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_handoff: {len(failures)} failures")
        return 1
    print("check_handoff: every view agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
