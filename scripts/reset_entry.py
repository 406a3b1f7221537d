#!/usr/bin/env python3
"""Reset entry of a level: each reset pin reaches exactly one flop, and only at its D input through buffers or inverters."""

import argparse
import json
import os
import re
import sys

from netlist_graph import NetlistError, read_netlist

PASS_THROUGH = ("buffer", "inverter")


def parse_resets(entries):
    """{reset port: clock port} from RESET=CLOCK arguments"""
    resets = {}
    for entry in entries:
        reset, separator, clock = entry.partition("=")
        if not separator or not reset or not clock:
            raise NetlistError(f"reset '{entry}' is not RESET=CLOCK")
        resets[reset] = clock
    return resets


def public_names(top, build):
    """A readable net name for each bit, from the JSON that read_netlist wrote"""
    with open(os.path.join(build, f"{top}.json")) as handle:
        netnames = json.load(handle)["modules"][top]["netnames"]
    names = {}
    for name, entry in sorted(netnames.items(), key=lambda item: len(item[0])):
        if entry.get("hide_name") or re.fullmatch(r"_\d+_", name):
            continue
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    return names


def output_bits(netlist, cell_name):
    cell = netlist.cells[cell_name]
    return [bit for pin, bits in cell["connections"].items()
            if cell["port_directions"].get(pin) == "output" for bit in bits if isinstance(bit, int)]


def register_name(netlist, names, cell_name):
    """The register a flop holds, by the name of its output net or of the buffer or inverter after it"""
    for bit in output_bits(netlist, cell_name):
        if bit in names:
            return names[bit]
    for bit in output_bits(netlist, cell_name):
        for load, _, _ in netlist.loads.get(bit, []):
            if netlist.kind(load) in PASS_THROUGH:
                for after in output_bits(netlist, load):
                    if after in names:
                        return names[after]
    return None


def flop_label(netlist, names, cell_name):
    register = register_name(netlist, names, cell_name)
    return f"flop {register}" if register else "flop"


def fan_out(netlist, bit):
    """Cell inputs and output ports that the pin reaches through combinational cells. A load is plain
    when only buffers and inverters lie between it and the pin."""
    loads = []
    ports = set()
    frontier = [(bit, True)]
    seen = set()
    while frontier:
        current, plain = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port, _ in netlist.port_bits.get(current, []):
            if netlist.ports[port]["direction"] == "output":
                ports.add(port)
        for cell_name, pin, _ in netlist.loads.get(current, []):
            kind = netlist.kind(cell_name)
            if kind in PASS_THROUGH:
                frontier += [(after, plain) for after in output_bits(netlist, cell_name)]
            elif kind == "other":
                frontier += [(after, False) for after in output_bits(netlist, cell_name)]
            else:
                loads.append((cell_name, pin, kind, plain))
    return loads, ports


def clock_source(netlist, cell_name):
    """The port that drives a flop's clock through buffers and an even number of inverters, or None"""
    current = netlist.bit(cell_name, "CLK")
    inverted = False
    seen = set()
    while isinstance(current, int) and current not in seen:
        seen.add(current)
        ports = [port for port, _ in netlist.port_bits.get(current, []) if netlist.ports[port]["direction"] == "input"]
        if ports:
            return None if inverted else ports[0]
        driver = netlist.drivers.get(current)
        if driver is None or netlist.kind(driver[0]) not in PASS_THROUGH:
            return None
        inverted ^= netlist.kind(driver[0]) == "inverter"
        current = netlist.bit(driver[0], netlist.input_pins(driver[0])[0])
    return None


def check_reset(netlist, names, reset, clock):
    """Lines that describe the pin's entry, and its violations as (instance, pin, reason)"""
    entry = netlist.ports.get(reset)
    if entry is None or entry["direction"] != "input" or len(entry["bits"]) != 1:
        raise NetlistError(f"{netlist.name} has no one-bit input {reset}")
    if clock not in netlist.ports:
        raise NetlistError(f"{netlist.name} has no clock {clock}")
    loads, ports = fan_out(netlist, entry["bits"][0])

    candidates = []
    violations = []
    for cell_name, pin, kind, plain in sorted(loads):
        if kind in ("flop", "scan") and pin == "D" and plain:
            candidates.append(cell_name)
        elif kind in ("flop", "scan") and pin == "D":
            violations.append((cell_name, pin, f"{flop_label(netlist, names, cell_name)}, D through logic"))
        elif kind in ("flop", "scan"):
            violations.append((cell_name, pin, f"{flop_label(netlist, names, cell_name)}, {pin} is not D"))
        else:
            violations.append((cell_name, pin, f"{kind} {netlist.cells[cell_name]['type']}"))

    lines = []
    if len(candidates) == 1:
        first = candidates[0]
        source = clock_source(netlist, first)
        register = register_name(netlist, names, first)
        lines.append(f"{reset}: first register {first}{f' ({register})' if register else ''} "
                     f"on {source or 'no clock port'}, {len(ports)} output ports")
        if source != clock:
            found = source or "no clock port through buffers and inverter pairs"
            violations.append((first, "CLK", f"first register on {found}, not {clock}"))
    elif not candidates:
        violations.append(("-", "-", "no flop takes the pin at its D through buffers or inverters alone"))
    else:
        for cell_name in candidates:
            violations.append((cell_name, "D", f"{flop_label(netlist, names, cell_name)}, "
                                               f"one of {len(candidates)} plain first registers"))
    return lines, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="Verilog of the macros and partitions, read for their ports")
    parser.add_argument("--resets", nargs="+", required=True, help="RESET=CLOCK for each reset pin of the level")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    print(f"reset entry of {arguments.top} in {arguments.netlist}")
    lines = []
    violations = []
    try:
        resets = parse_resets(arguments.resets)
        for model in arguments.models:
            if not os.path.isfile(model):
                raise NetlistError(f"model {model} not found")
        netlist = read_netlist(arguments.top, arguments.netlist, arguments.build, arguments.models)

        # Cells that yosys made from expressions or that no model defines cannot be judged.
        internal = sorted({cell["type"] for cell in netlist.cells.values() if cell["type"].startswith("$")})
        if internal:
            raise NetlistError(f"cells of no library or model: {', '.join(internal[:10])}")

        names = public_names(arguments.top, arguments.build)
        for reset, clock in resets.items():
            reset_lines, reset_violations = check_reset(netlist, names, reset, clock)
            lines += reset_lines
            violations += [(reset, *violation) for violation in reset_violations]
    except (NetlistError, OSError) as error:
        print(f"not run: {error}")
        print("RESET ENTRY FAIL")
        sys.exit(1)

    for line in lines:
        print(line)
    for reset, instance, pin, reason in violations:
        print(f"FAIL {reset}: {instance} {pin}: {reason}")
    for reset in resets:
        count = sum(1 for violation in violations if violation[0] == reset)
        print(f"{reset}: {count} {'violation' if count == 1 else 'violations'}")
    if violations:
        print(f"RESET ENTRY FAIL ({len(violations)} {'violation' if len(violations) == 1 else 'violations'})")
        sys.exit(1)
    print("RESET ENTRY PASS")


if __name__ == "__main__":
    main()
