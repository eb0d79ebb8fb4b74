#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import CellLibrary, Connectivity, Netlist, NetlistError
from scan_chains import ChainError, trace


def tie_pin(netlist, instance, pin, value):
    """The netlist's text with one pin of one instance tied to a constant."""
    item = netlist.instances[instance]
    block = netlist.text[item.start:item.end]
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin))
    changed, count = connection.subn(f".{pin}({value})", block)
    if count != 1:
        raise NetlistError(f"{instance}: found {count} connections of {pin}")
    return netlist.text[:item.start] + changed + netlist.text[item.end:]


def invert_pin(netlist, instance, pin):
    """The netlist's text with an inverter put ahead of one pin of one instance."""
    item = netlist.instances[instance]
    block = netlist.text[item.start:item.end]
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin))
    match = connection.search(block)
    if match is None:
        raise NetlistError(f"{instance}: no connection of {pin}")
    net = match.group(1).strip()
    changed = block[:match.start()] + f".{pin}(mutant_inverted)" + block[match.end():]
    text = netlist.text[:item.start] + changed + netlist.text[item.end:]
    end = text.rfind("endmodule")
    if end < 0:
        raise NetlistError("no endmodule")
    added = f" wire mutant_inverted;\n sg13g2_inv_1 mutant_inverter (.A({net} ), .Y(mutant_inverted));\n"
    return text[:end] + added + text[end:]


def port_flop(connect, port):
    """The flop that drives an output port, through buffers."""
    net = connect.find(port)
    for _ in range(100):
        driver = connect.driver(net)
        if driver is None or driver[0] == "port":
            break
        instance, pin = driver
        cell = connect.netlist.instances[instance].cell
        if "RESET_B" in connect.library.directions.get(cell, {}):
            return instance
        gate = connect.library.single_gate(cell, "buf")
        if not gate or pin != gate[1]:
            break
        net = connect.net_of(instance, gate[0])
    raise NetlistError(f"no flop with a reset drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a gate-level netlist.")
    parser.add_argument("damage", choices=["break-link", "invert-link", "untie-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=2, help="break-link, invert-link: the chain to damage in its middle")
    parser.add_argument("--port", default="occ_valid", help="untie-reset: the output whose flop loses its reset")
    arguments = parser.parse_args()

    try:
        library = CellLibrary(arguments.models)
        netlist = Netlist(arguments.netlist)
        connect = Connectivity(netlist, library)
        if arguments.damage in ("break-link", "invert-link"):
            scan_flops = {name: None for name, instance in netlist.instances.items()
                          if library.is_scan_flop(instance.cell)}
            flops = trace(connect, arguments.chain, scan_flops)
            position = len(flops) // 2
            victim = flops[position]
            if arguments.damage == "break-link":
                text = tie_pin(netlist, victim, "SCD", "1'b0")
                done = "tied low"
            else:
                text = invert_pin(netlist, victim, "SCD")
                done = "behind an inverter"
            print(f"{arguments.damage}: chain {arguments.chain}, scan input of {victim} "
                  f"(flop {position + 1} of {len(flops)}) {done}")
        else:
            victim = port_flop(connect, arguments.port)
            text = tie_pin(netlist, victim, "RESET_B", "1'b1")
            print(f"reset tied off: {victim}, which drives {arguments.port}")
    except (NetlistError, ChainError, OSError) as error:
        print(f"netlist mutant: FAIL {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
