"""Gate-level netlists read through yosys, with the kit's cells sorted by kind from their Liberty"""

import glob
import json
import os
import re
import subprocess

from scan_shift import cell_kind, cell_model, read_liberty

LIBERTY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
FLAVOURS = {"RVT": "_R", "LVT": "_L", "SLVT": "_SL"}


class NetlistError(Exception):
    pass


def kit_cells(used, build):
    """Liberty view of each kit cell in use. Parsed libraries are kept in build, since reading one takes a second."""
    library_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    cache_file = os.path.join(build, "liberty.json")
    cache = {}
    if os.path.isfile(cache_file):
        with open(cache_file) as handle:
            cache = json.load(handle)
    cells = {}
    for flavour, suffix in FLAVOURS.items():
        if not any(name.endswith("_ASAP7_75t" + suffix) for name in used):
            continue
        for group in LIBERTY_GROUPS:
            paths = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not paths:
                raise NetlistError(f"no Liberty file for {group} {flavour} in {library_dir}")
            stamp = os.path.getmtime(paths[-1])
            if cache.get(paths[-1], {}).get("stamp") != stamp:
                cache[paths[-1]] = {"stamp": stamp, "cells": read_liberty(paths[-1])}
            cells.update(cache[paths[-1]]["cells"])
    with open(cache_file, "w") as handle:
        json.dump(cache, handle)
    missing = sorted(used - set(cells))
    if missing:
        raise NetlistError(f"no Liberty cell for {', '.join(missing[:10])}")
    return {name: cells[name] for name in used}


def kind_of(cell):
    if cell["state"] and cell["state"][0] == "latch":
        return "latch"
    return cell_kind(cell)


def stub(name, ports):
    """Verilog module with only the ports of a level, for reading the level above it"""
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, entry in ports.items():
        width = len(entry["bits"])
        lines.append(f"  {entry['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Netlist:
    """One module: its ports, its cells, and the driver and loads of every bit"""

    def __init__(self, name, module, kinds):
        self.name = name
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.kinds = kinds
        self.loads = {}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"{name}: {cell_name} is of the unknown cell {cell['type']}")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "input":
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
                    elif directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, index)
        self.port_bits = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                self.port_bits.setdefault(bit, []).append((port, index))

    def kind(self, cell_name):
        return self.kinds.get(self.cells[cell_name]["type"], "block")

    def bit(self, cell_name, pin, index=0):
        bits = self.cells[cell_name]["connections"].get(pin, [])
        return bits[index] if index < len(bits) else None

    def port_bit(self, port, index=0):
        bits = self.ports.get(port, {}).get("bits", [])
        return bits[index] if index < len(bits) else None

    def output_pin(self, cell_name):
        directions = self.cells[cell_name]["port_directions"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def input_pins(self, cell_name):
        return [pin for pin, direction in self.cells[cell_name]["port_directions"].items() if direction == "input"]

    def cone(self, bit, depth):
        """What reaches bit through at most depth gates, buffers not counted: drivers as (cell, pin, index),
        ports as (None, port, index)"""
        reached = set()
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            for port, index in self.port_bits.get(current, []):
                reached.add((None, port, index))
            driver = self.drivers.get(current)
            if driver is None:
                continue
            cell = driver[0]
            kind = self.kind(cell)
            if kind == "buffer":
                frontier.append((self.bit(cell, self.input_pins(cell)[0]), level))
            elif kind in ("other", "inverter") and level < depth:
                frontier += [(self.bit(cell, pin), level + 1) for pin in self.input_pins(cell)]
            else:
                reached.add(driver)
        return reached


def read_netlist(top, path, build, stubs=(), kinds=None):
    """Module top of the netlist at path; cells other than the kit's come from the stub files"""
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    os.makedirs(build, exist_ok=True)
    with open(path, errors="replace") as handle:
        used = set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", handle.read()))
    cells = kit_cells(used, build)
    cell_file = os.path.join(build, f"{top}_cells.v")
    with open(cell_file, "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]))
    output = os.path.join(build, f"{top}.json")
    script = os.path.join(build, f"{top}.ys")
    with open(script, "w") as handle:
        for library in [cell_file, *stubs]:
            handle.write(f"read_verilog -lib {library}\n")
        handle.write(f"read_verilog {path}\nhierarchy -top {top}\nwrite_json {output}\n")
    log = os.path.join(build, f"{top}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not read {path} as {top} (see {log})")
    with open(output) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    kinds = dict(kinds or {})
    kinds.update({name: kind_of(cell) for name, cell in cells.items()})
    return Netlist(top, modules[top], kinds)


def read_hierarchy(top, netlists, build, models=()):
    """The top and the partitions it instantiates, from {level: netlist file}; the top sees each partition as a stub"""
    partitions = {}
    stubs = []
    for level in sorted(set(netlists) - {top}):
        partitions[level] = read_netlist(level, netlists[level], build, models)
        stub_file = os.path.join(build, f"{level}_stub.v")
        with open(stub_file, "w") as handle:
            handle.write(stub(level, partitions[level].ports))
        stubs.append(stub_file)
    kinds = {level: "partition" for level in partitions}
    return read_netlist(top, netlists[top], build, [*models, *stubs], kinds), partitions


def named_files(entries, what):
    """{name: path} from NAME=PATH arguments"""
    found = {}
    for entry in entries:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            raise NetlistError(f"{what} '{entry}' is not NAME=PATH")
        found[name] = path
    return found


def plain_name(name):
    """Database names escape their brackets, netlist names do not"""
    return name.replace("\\", "")
