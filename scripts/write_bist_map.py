#!/usr/bin/env python3
"""BIST map of the block: every SRAM macro with its collar and result bit, from the RTL, held against the netlists"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

from netlist_graph import NetlistError, named_files, read_hierarchy

COLUMNS = ["macro", "level", "instance", "collar", "register", "address", "bit"]
CONE_DEPTH = 4


class MapError(Exception):
    pass


def base_name(module):
    """qos_bist_collar from $paramod\\qos_bist_collar\\ADDR_BITS=..."""
    return module.split("\\")[1] if module.startswith("$paramod") else module


def elaborate(rtl, models, build):
    output = os.path.join(build, "rtl.json")
    script = os.path.join(build, "rtl.ys")
    with open(script, "w") as handle:
        for model in models:
            handle.write(f"read_verilog -lib {model}\n")
        for source in rtl:
            handle.write(f"read_verilog {source}\n")
        handle.write(f"hierarchy -top qos_top\nproc\nwrite_json {output}\n")
    log = os.path.join(build, "rtl.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise MapError(f"yosys could not elaborate the RTL (see {log})")
    with open(output) as handle:
        return json.load(handle)["modules"]


def outputs_of(cell):
    return {bit for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "output" for bit in bits}


def inputs_of(cell):
    return {bit for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "input" for bit in bits}


# Every macro under the top, as the stack of (module, instance) down to it
def find_macros(modules, module, stack):
    found = []
    for name, cell in modules[module]["cells"].items():
        if cell["type"] not in modules:
            continue
        if base_name(cell["type"]).startswith("fakeregfile_"):
            found.append(stack + [(module, name)])
        else:
            found += find_macros(modules, cell["type"], stack + [(module, name)])
    return found


def rtl_map(modules, partitions, address):
    rows = []
    top = modules["qos_top"]
    for stack in find_macros(modules, "qos_top", []):
        macro_type = modules[stack[-1][0]]["cells"][stack[-1][1]]["type"]
        path = [name for _, name in stack]
        if len(stack) < 3:
            raise MapError(f"{'.'.join(path)}: a macro outside an SRAM wrapper")
        parent, wrapper_name = stack[-2]
        wrapper = modules[parent]["cells"][wrapper_name]

        # The collar drives the wrapper's pins and takes its read data.
        collars = [name for name, cell in modules[parent]["cells"].items()
                   if base_name(cell["type"]) == "qos_bist_collar"
                   and set(cell["connections"]["mem_read_data"]) & outputs_of(wrapper)
                   and outputs_of(cell) & inputs_of(wrapper)]
        if len(collars) != 1:
            raise MapError(f"{'.'.join(path)}: {len(collars)} collars on its wrapper")
        collar = collars[0]

        # Fail bit up through the ports to the top, noting the partition's port
        bit = modules[parent]["cells"][collar]["connections"]["bist_fail"][0]
        partition_port = None
        for depth in range(len(stack) - 2, 0, -1):
            module, _ = stack[depth]
            ports = [(port, entry["bits"].index(bit)) for port, entry in modules[module]["ports"].items() if bit in entry["bits"]]
            if len(ports) != 1:
                raise MapError(f"{'.'.join(path)}: its fail bit leaves {module} on {len(ports)} ports")
            port, index = ports[0]
            if depth == 1:
                partition_port = (port, index)
            above, instance = stack[depth - 1]
            bit = modules[above]["cells"][instance]["connections"][port][index]

        # At the top the fail bit goes through the return station to the controller.
        stations = [(name, cell["connections"]["d"].index(bit)) for name, cell in top["cells"].items()
                    if base_name(cell["type"]) == "qos_station" and bit in cell["connections"]["d"]]
        if len(stations) != 1:
            raise MapError(f"{'.'.join(path)}: its fail bit reaches {len(stations)} stations at the top")
        station, result_bit = stations[0]
        returned = top["cells"][station]["connections"]["q"][result_bit]
        controllers = [name for name, cell in top["cells"].items() if base_name(cell["type"]) == "qos_mbist_ctrl"
                       and returned in cell["connections"]["bist_fail"]
                       and cell["connections"]["bist_fail"].index(returned) == result_bit]
        if len(controllers) != 1:
            raise MapError(f"{'.'.join(path)}: station bit {result_bit} reaches no controller bit {result_bit}")

        # BIST_RESULT bit 4*i+b for slice i bank b, 16 and 17 for the hub's staging SRAMs
        # (Fiddlehead-QoS interface, Register map)
        partition = path[0]
        level = top["cells"][partition]["type"]
        if level not in partitions:
            raise MapError(f"{'.'.join(path)}: in {partition} of {level}, which is no hardened partition")
        slice_match = re.fullmatch(r"u_slice(\d)", partition)
        bank_match = re.search(r"(?:u_bank|g_bank\[)(\d)", wrapper_name)
        if not bank_match:
            raise MapError(f"{'.'.join(path)}: no bank number in {wrapper_name}")
        bank = int(bank_match.group(1))
        expected = 4 * int(slice_match.group(1)) + bank if slice_match else 16 + bank
        if result_bit != expected:
            raise MapError(f"{'.'.join(path)}: RTL gives BIST_RESULT bit {result_bit}, the interface bit {expected}")
        inner = ".".join(path[1:])
        rows.append({"macro": base_name(macro_type), "level": level, "instance": f"{partition}/{inner}",
                     "collar": f"{partition}/{'.'.join(path[1:-2] + [collar])}", "register": "BIST_RESULT",
                     "address": address, "bit": str(result_bit), "port": partition_port,
                     "station": station, "controller": controllers[0]})
    return sorted(rows, key=lambda row: int(row["bit"]))


def interface_address(path):
    with open(path) as handle:
        found = re.findall(r"``(0x[0-9A-Fa-f]+)``[\s*|-]*BIST_RESULT\b", handle.read())
    if len(found) != 1:
        raise MapError(f"{path}: {len(found)} addresses of BIST_RESULT in the register map")
    return found[0]


def read_map(path, rows):
    """A map written earlier, checked with the ports and registers that the RTL gives its bits"""
    by_bit = {row["bit"]: row for row in rows}
    found = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for number, entry in enumerate(csv.DictReader(lines), start=1):
        if list(entry) != COLUMNS or None in entry.values():
            raise MapError(f"{path}: row {number} is not {','.join(COLUMNS)}")
        if entry["bit"] not in by_bit:
            raise MapError(f"{path}: row {number} has bit {entry['bit']}, which no macro of the RTL reads")
        found.append({**by_bit[entry["bit"]], **entry})
    return found


def check(rows, netlists, models, build):
    problems = []
    top, levels = read_hierarchy("qos_top", netlists, build, models)

    def flop(netlist, name):
        pattern = re.compile(re.escape(name) + r"(\$.*)?")
        matches = [cell for cell in netlist.cells if pattern.fullmatch(cell) and netlist.kind(cell) in ("scan", "flop")]
        return matches[0] if len(matches) == 1 else None

    partition_pins = {(cell, index) for cell in top.cells if top.kind(cell) == "partition"
                      for index in range(len(top.cells[cell]["connections"].get("bist_fail", [])))}
    for row in rows:
        partition, inner = row["instance"].split("/", 1)
        if partition not in top.cells or top.cells[partition]["type"] != row["level"]:
            problems.append(f"{row['instance']}: no instance {partition} of {row['level']} in {netlists['qos_top']}")
            continue
        netlist = levels.get(row["level"])
        if netlist is None:
            problems.append(f"{row['instance']}: no netlist for {row['level']}")
            continue
        if inner not in netlist.cells or netlist.cells[inner]["type"] != row["macro"]:
            problems.append(f"{row['instance']}: no {row['macro']} {inner} in {netlists[row['level']]}")
            continue

        # The collar's sticky fail register (fail in qos_bist_collar) drives the partition's fail port.
        collar_partition, collar_inner = row["collar"].split("/", 1)
        fail_flop = flop(netlist, f"{collar_inner}.fail")
        if collar_partition != partition or fail_flop is None:
            problems.append(f"{row['instance']}: no fail register of the collar {row['collar']} in {netlists[row['level']]}")
            continue
        port, index = row["port"]
        drivers = {cell for cell, _, _ in netlist.cone(netlist.port_bit(port, index), CONE_DEPTH) if cell}
        if drivers != {fail_flop}:
            problems.append(f"{row['instance']}: bit {row['bit']} reads {row['level']} {port}[{index}], which is driven from "
                            f"{', '.join(sorted(drivers)) or 'nothing'}, not from {fail_flop}")
            continue

        # At the top that port is registered in the return station (stage) and then in the
        # controller's result register of its bit (result_q).
        stage = flop(top, f"{row['station']}/stage[{row['bit']}]")
        result = flop(top, f"{row['controller']}/result_q[{row['bit']}]")
        if stage is None or result is None:
            problems.append(f"{row['instance']}: no station or result register for bit {row['bit']} in {netlists['qos_top']}")
            continue
        reached = top.cone(top.bit(stage, "D"), CONE_DEPTH)
        pins = {(cell, pin_index) for cell, pin_index in partition_pins if (cell, "bist_fail", pin_index) in reached}
        if pins != {(partition, index)}:
            problems.append(f"{row['instance']}: {stage} takes {sorted(pins)}, not {partition} bist_fail[{index}]")
            continue
        stages = {cell for cell, _, _ in top.cone(top.bit(result, "D"), CONE_DEPTH)
                  if cell and cell.startswith(f"{row['station']}/stage[")}
        if stages != {stage}:
            problems.append(f"{row['instance']}: {result} takes {sorted(stages)}, not {stage}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--interface", required=True, help="doc/interface.rst, for the address of BIST_RESULT")
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=FILE for qos_top and each partition")
    parser.add_argument("--map", help="check this map rather than the one the RTL gives")
    parser.add_argument("--output")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    if arguments.output and os.path.exists(arguments.output):
        os.remove(arguments.output)
    os.makedirs(arguments.build, exist_ok=True)
    try:
        netlists = named_files(arguments.netlist, "netlist")
        if "qos_top" not in netlists:
            raise MapError("no netlist for qos_top")
        modules = elaborate(arguments.rtl, arguments.models, arguments.build)
        rows = rtl_map(modules, set(netlists) - {"qos_top"}, interface_address(arguments.interface))
        if arguments.map:
            rows = read_map(arguments.map, rows)
        if len(rows) != 18 or sorted(int(row["bit"]) for row in rows) != list(range(18)):
            raise MapError(f"{len(rows)} macros with the bits {sorted(int(row['bit']) for row in rows)}, not 18 with bits 0 to 17")
        problems = check(rows, netlists, arguments.models, arguments.build)
    except (MapError, NetlistError) as error:
        problems = [str(error)]

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("BIST MAP FAIL")
        sys.exit(1)
    for row in rows:
        print(f"pass {row['instance']} ({row['macro']}), collar {row['collar']}, {row['register']} bit {row['bit']}")
    if arguments.output:
        with open(arguments.output, "w", newline="") as handle:
            sources = ", ".join(f"{netlists[level]}" for level in sorted(netlists))
            handle.write(f"# scripts/write_bist_map.py: BIST map from the RTL, every path found in {sources}\n")
            handle.write("# A bit reads 1 when its macro failed the March C- pass; BIST_RESULT reads 0 until BIST_STATUS bit 0 (done) is set\n")
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"{len(rows)} macros written to {arguments.output}")
    print("BIST MAP PASS")


if __name__ == "__main__":
    main()
