#!/usr/bin/env python3
import argparse
import sys

from gate_netlist import CellLibrary, Connectivity, Netlist, NetlistError


class ChainError(Exception):
    pass


def passes(library, cell):
    return library.single_gate(cell, "buf")


def reached_loads(connect, net):
    """Loads on the net and behind any buffers, delay cells and inverters that it feeds, each with the
    number of inversions on the way. Repairs may split a flop's fanout with a pair of inverters."""
    loads = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if (net, inversions % 2) in seen:
            continue
        seen.add((net, inversions % 2))
        for instance, pin in connect.loads.get(net, []):
            if instance == "port":
                loads.append(("port", pin, inversions))
                continue
            cell = connect.netlist.instances[instance].cell
            gate = passes(connect.library, cell)
            inverter = connect.library.single_gate(cell, "not")
            if gate and pin == gate[0]:
                output = connect.net_of(instance, gate[1])
                if output is not None:
                    pending.append((output, inversions))
            elif inverter and pin == inverter[0]:
                output = connect.net_of(instance, inverter[1])
                if output is not None:
                    pending.append((output, inversions + 1))
            else:
                loads.append((instance, pin, inversions))
    return loads


def clock_root(connect, instance):
    net = connect.net_of(instance, "CLK")
    inverted = False
    for _ in range(1000):
        if net is None:
            raise ChainError(f"{instance}: clock pin unconnected")
        driver = connect.driver(net)
        if driver is None:
            raise ChainError(f"{instance}: clock net {net} has no single driver")
        source, pin = driver
        if source == "port":
            return f"inverted {pin}" if inverted else pin
        cell = connect.netlist.instances[source].cell
        gate = passes(connect.library, cell)
        inverter = connect.library.single_gate(cell, "not")
        if gate and pin == gate[1]:
            net = connect.net_of(source, gate[0])
        elif inverter and pin == inverter[1]:
            inverted = not inverted
            net = connect.net_of(source, inverter[0])
        elif pin == "GCLK":
            net = connect.net_of(source, "CLK")
        else:
            raise ChainError(f"{instance}: clock passes {source} ({cell}), which is no buffer, inverter or clock gate")
    raise ChainError(f"{instance}: clock path does not end")


def trace(connect, chain, scan_flops):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops = []
    net = connect.find(scan_in)
    source = scan_in
    while True:
        loads = reached_loads(connect, net)
        inverted = [instance for instance, pin, inversions in loads
                    if inversions % 2 and (pin == "SCD" and instance in scan_flops
                                           or instance == "port" and pin.startswith("scan_out"))]
        if inverted:
            raise ChainError(f"chain {chain}: {source} reaches {inverted[0]} inverted")
        shifts = [instance for instance, pin, inversions in loads if pin == "SCD" and instance in scan_flops]
        ports = [pin for instance, pin, inversions in loads if instance == "port" and pin.startswith("scan_out")]
        if len(shifts) > 1:
            raise ChainError(f"chain {chain}: {source} feeds {len(shifts)} scan inputs ({', '.join(shifts[:3])})")
        if shifts and ports:
            raise ChainError(f"chain {chain}: {source} feeds both {shifts[0]} and {ports[0]}")
        if ports:
            if ports != [scan_out]:
                raise ChainError(f"chain {chain}: {source} reaches {', '.join(ports)}, not {scan_out}")
            return flops
        if not shifts:
            raise ChainError(f"chain {chain}: link broken after {source} (position {len(flops)}),"
                             f" which feeds no scan input and no {scan_out}")
        flop = shifts[0]
        if flop in scan_flops and scan_flops[flop] is not None:
            raise ChainError(f"chain {chain}: {flop} is already on chain {scan_flops[flop]}")
        scan_flops[flop] = chain
        flops.append(flop)
        net = connect.net_of(flop, "Q")
        source = flop
        if net is None:
            raise ChainError(f"chain {chain}: {flop} has no Q output connected")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell and macro models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the chain lengths and clocks here")
    arguments = parser.parse_args()

    try:
        library = CellLibrary(arguments.models)
        netlist = Netlist(arguments.netlist)
        connect = Connectivity(netlist, library)
        scan_flops = {name: None for name, instance in netlist.instances.items()
                      if library.is_scan_flop(instance.cell)}
        if not scan_flops:
            raise ChainError("the netlist holds no scan flop")

        plusargs = []
        for chain in range(arguments.chains):
            flops = trace(connect, chain, scan_flops)
            if not flops:
                raise ChainError(f"chain {chain} holds no flop")
            clocks = sorted({clock_root(connect, flop) for flop in flops})
            if len(clocks) != 1:
                raise ChainError(f"chain {chain} changes clock: {', '.join(clocks)}")
            print(f"chain {chain}: {len(flops)} flops on {clocks[0]}, from {flops[0]} to {flops[-1]}")
            plusargs += [f"+length{chain}={len(flops)}", f"+clock{chain}={clocks[0]}"]

        missed = [name for name, chain in scan_flops.items() if chain is None]
        if missed:
            raise ChainError(f"{len(missed)} scan flops lie on no chain, such as {missed[0]}")
        print(f"scan chains: {len(scan_flops)} flops on {arguments.chains} chains")
    except (NetlistError, ChainError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
