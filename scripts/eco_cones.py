#!/usr/bin/env python3
"""Write the fan-in cones of changed endpoints of a synthesized netlist as a Tcl
table, for the ECO stage to build into a routed database.

The cones end at registers and input ports, which the routed database holds
under the same names. An endpoint is an output port bit or a register, given by
glob patterns; a register endpoint is its D input."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+ |\S+)\s*\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+);$")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    cells, ports = {}, {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        declaration = DECLARATION.match(line)
        if declaration and current is None:
            direction, high, low, name = declaration.groups()
            name = clean(name)
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in ("module",):
            current = clean(instance.group(2))
            cells[current] = {"master": instance.group(1), "pins": {}}
            continue
        if current is not None:
            if line.strip() == ");":
                current = None
                continue
            connection = CONNECTION.match(line)
            if not connection:
                raise NetlistError(f"{path}:{number}: unparsed line in {current}: {line.strip()}")
            net = connection.group(2).strip()
            if net.startswith("{") or "'" in net:
                raise NetlistError(f"{path}:{number}: {current}.{connection.group(1)} is not one net: {net}")
            cells[current]["pins"][connection.group(1)] = clean(net)
    if not cells:
        raise NetlistError(f"{path}: no cell instance")
    return cells, ports


def build_drivers(cells, ports):
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    return drivers


def literal_brackets(pattern):
    return re.sub(r"[\[\]]", lambda match: f"[{match.group(0)}]", pattern)


def select_endpoints(patterns, cells, ports):
    endpoints = []
    for text in patterns:
        pattern = literal_brackets(text)
        outputs = sorted(port for port, direction in ports.items()
                         if direction == "output" and fnmatch.fnmatchcase(port, pattern))
        registers = sorted(name for name, cell in cells.items()
                           if SEQUENTIAL.match(cell["master"]) and fnmatch.fnmatchcase(name, pattern))
        if not outputs and not registers:
            raise NetlistError(f"endpoint pattern {text} matches no output port or register")
        endpoints += [("port", port, port) for port in outputs]
        endpoints += [("register", name, cells[name]["pins"]["D"]) for name in registers]
    return endpoints


def walk(endpoints, cells, drivers):
    cone, sources = {}, {}
    pending = [net for _, _, net in endpoints]
    while pending:
        net = pending.pop()
        if net in sources or net in cone:
            continue
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        name, pin = drivers[net]
        if name == "port":
            sources[net] = ("port", pin)
        elif SEQUENTIAL.match(cells[name]["master"]):
            sources[net] = ("leaf", name, pin)
        else:
            cone[net] = name
            for input_pin, input_net in cells[name]["pins"].items():
                if input_pin not in OUTPUT_PINS:
                    pending.append(input_net)
    return cone, sources


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("endpoints", type=Path, help="glob patterns of the changed endpoints")
    parser.add_argument("out", type=Path, help="Tcl table for the ECO stage")
    args = parser.parse_args()

    try:
        patterns = [line.strip() for line in args.endpoints.read_text().splitlines()
                    if line.strip() and not line.strip().startswith("#")]
        if not patterns:
            raise NetlistError(f"{args.endpoints} names no endpoint")
        cells, ports = read_netlist(args.netlist)
        drivers = build_drivers(cells, ports)
        endpoints = select_endpoints(patterns, cells, ports)
        cone, sources = walk(endpoints, cells, drivers)
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")

    def net_name(net):
        if net in sources:
            return net
        return "eco_" + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_")

    lines = [f"# written by scripts/eco_cones.py from {args.netlist}", "set eco_cells {"]
    for net in sorted(cone, key=lambda net: cone[net]):
        name = cone[net]
        cell = cells[name]
        pins = " ".join(f"{pin} {tcl_word(net_name(pin_net))}" for pin, pin_net in sorted(cell["pins"].items()))
        instance = "eco_" + name.strip("_").replace(".", "_")
        lines.append(f"  {{{tcl_word(instance)} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_sources {")
    for net, source in sorted(sources.items()):
        lines.append("  {" + " ".join(tcl_word(word) for word in (net,) + source) + "}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for kind, name, net in endpoints:
        lines.append("  {" + " ".join(tcl_word(word) for word in (kind, name, net_name(net))) + "}")
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(endpoints)} endpoints, {len(cone)} cells, {len(sources)} sources")


if __name__ == "__main__":
    main()
