#!/usr/bin/env python3
"""Scan chain map of the block: every chain traced in the netlists and held against the flow's chain maps"""

import argparse
import csv
import os
import re
import sys

from netlist_graph import NetlistError, named_files, plain_name, read_hierarchy

HEADER = re.compile(r"chain (\d+)(?: (\w+))? flops (\d+)")
MEMBER = re.compile(r"  (\S+)")


class MapError(Exception):
    pass


# The flow's map: a header per chain, then its flops from scan_in to scan_out, two spaces in.
# Comment lines may stand only above the first chain.
def read_chain_map(path):
    if not os.path.isfile(path):
        raise MapError(f"chain map {path} not found")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            header = HEADER.fullmatch(text)
            member = MEMBER.fullmatch(text)
            if text.startswith("#") and not chains:
                continue
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise MapError(f"{path}:{number}: chain {index} is listed twice")
                current = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
                chains[index] = current
            elif member and current is not None:
                current["flops"].append(plain_name(member.group(1)))
            else:
                raise MapError(f"{path}:{number}: unparsed line '{text}'")
    if not chains:
        raise MapError(f"{path}: no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise MapError(f"{path}: chain {index} lists {len(chain['flops'])} flops under a header of {chain['count']}")
    return chains


# Next stops after a bit: an SI pin, a partition's scan input or a scan_out bit, through
# buffers, inverters and the data pin of lockup latches
def successors(netlist, bit, scan_out, partitions):
    found = []
    frontier = [(bit, 0, 0)]
    seen = set()
    while frontier:
        current, parity, latches = frontier.pop()
        if current in seen or isinstance(current, str):
            continue
        seen.add(current)
        if current in scan_out:
            found.append(("port", scan_out[current], parity, latches))
        for cell, pin, index in netlist.loads.get(current, []):
            kind = netlist.kind(cell)
            if kind == "scan" and pin == "SI":
                found.append(("flop", cell, parity, latches))
            elif netlist.cells[cell]["type"] in partitions and pin == "scan_in":
                found.append(("partition", (cell, index), parity, latches))
            elif kind in ("buffer", "inverter"):
                frontier.append((netlist.bit(cell, netlist.output_pin(cell)), parity ^ (kind == "inverter"), latches))
            elif kind == "latch" and pin == "D":
                frontier.append((netlist.bit(cell, "Q"), parity, latches + 1))
    return found


def clock_port(netlist, bit):
    for _ in range(64):
        if bit in netlist.port_bits:
            return netlist.port_bits[bit][0][0]
        driver = netlist.drivers.get(bit)
        if driver is None:
            return None
        cell = driver[0]
        kind = netlist.kind(cell)
        if kind in ("buffer", "inverter"):
            bit = netlist.bit(cell, netlist.input_pins(cell)[0])
        elif kind == "gate":
            bit = netlist.bit(cell, "CLK")
        else:
            return None
    return None


def trace_level(netlist, partitions):
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise MapError(f"{netlist.name} has no {port} port")
    scan_out = {bit: index for index, bit in enumerate(netlist.ports["scan_out"]["bits"])}
    chains = {}
    on_chain = set()
    problems = []
    for index, bit in enumerate(netlist.ports["scan_in"]["bits"]):
        chain = {"flops": [], "latches": 0, "parity": 0, "partition": None, "exit": None}
        current = bit
        problem = None
        while problem is None:
            found = successors(netlist, current, scan_out, partitions)
            if len(found) != 1:
                problem = f"{'forks' if found else 'ends'} after {len(chain['flops'])} flops"
                break
            kind, target, parity, latches = found[0]
            chain["parity"] ^= parity
            chain["latches"] += latches
            if kind == "port":
                chain["exit"] = target
                break
            if kind == "partition":
                if chain["partition"] or chain["flops"]:
                    problem = f"enters {target[0]} after other scan cells"
                    break
                chain["partition"] = target
                current = netlist.bit(target[0], "scan_out", target[1])
                continue
            if chain["partition"]:
                problem = f"meets {target} after {chain['partition'][0]}"
            elif target in on_chain:
                problem = f"meets {target} a second time"
            on_chain.add(target)
            chain["flops"].append(target)
            output = netlist.output_pin(target)
            chain["parity"] ^= output == "QN"
            current = netlist.bit(target, output)
        if problem is None and chain["exit"] != index:
            problem = f"comes out at scan_out[{chain['exit']}]"
        if problem is None and not chain["flops"] and not chain["partition"]:
            problem = "holds no flop"
        if problem:
            problems.append(f"{netlist.name} scan_in[{index}]: {problem}")
        clocks = {clock_port(netlist, netlist.bit(flop, "CLK")) for flop in chain["flops"]}
        if None in clocks or len(clocks) > 1:
            problems.append(f"{netlist.name} scan_in[{index}]: flops on the clocks {sorted(map(str, clocks))}")
        chain["clock"] = clocks.pop() if len(clocks) == 1 else None
        chains[index] = chain
    missed = [cell for cell in netlist.cells if netlist.kind(cell) == "scan" and cell not in on_chain]
    if missed:
        problems.append(f"{netlist.name}: {len(missed)} scan flops on no chain, first {', '.join(missed[:3])}")
    return chains, problems


def compare(name, chains, listed):
    problems = []
    for index, chain in sorted(chains.items()):
        if chain["partition"]:
            if index in listed:
                problems.append(f"{name} chain {index}: listed in the map, traced through {chain['partition'][0]}")
            continue
        if index not in listed:
            problems.append(f"{name} chain {index}: traced, not in the map")
            continue
        entry = listed[index]
        traced = [plain_name(flop) for flop in chain["flops"]]
        if entry["flops"] != traced:
            where = next((position for position, (mapped, seen) in enumerate(zip(entry["flops"], traced)) if mapped != seen),
                         min(len(entry["flops"]), len(traced)))
            mapped = entry["flops"][where] if where < len(entry["flops"]) else "the end"
            seen = traced[where] if where < len(traced) else "the end"
            problems.append(f"{name} chain {index}: flop {where + 1} is {mapped} in the map and {seen} in the netlist "
                            f"({len(entry['flops'])} mapped, {len(traced)} traced)")
        if entry["clock"] and entry["clock"] != chain["clock"]:
            problems.append(f"{name} chain {index}: on {entry['clock']} in the map, on {chain['clock']} in the netlist")
    for index in sorted(set(listed) - set(chains)):
        problems.append(f"{name} chain {index}: in the map, no scan_in[{index}] port")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level that holds the scan ports of the block")
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=FILE for the top and each partition")
    parser.add_argument("--map", nargs="+", required=True, help="LEVEL=FILE, the flow's chain map of each level")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    problems = []
    try:
        netlists = named_files(arguments.netlist, "netlist")
        maps = named_files(arguments.map, "map")
        if arguments.top not in netlists:
            raise MapError(f"no netlist for the top {arguments.top}")
        if set(maps) != set(netlists):
            raise MapError(f"maps for {sorted(maps)}, netlists for {sorted(netlists)}")
        listed = {name: read_chain_map(path) for name, path in maps.items()}

        # Partitions first, then the top through them
        top, partitions = read_hierarchy(arguments.top, netlists, arguments.build, arguments.models)
        traced = {}
        for name, netlist in partitions.items():
            traced[name], found = trace_level(netlist, set())
            problems += found + compare(name, traced[name], listed[name])
            print(f"{name}: {len(traced[name])} chains, {sum(len(chain['flops']) for chain in traced[name].values())} scan flops")
        traced[arguments.top], found = trace_level(top, set(partitions))
        problems += found + compare(arguments.top, traced[arguments.top], listed[arguments.top])
        crossed = {chain["partition"] for chain in traced[arguments.top].values()}
        for cell in top.cells:
            if top.kind(cell) == "partition":
                for inner in range(len(top.cells[cell]["connections"].get("scan_in", []))):
                    if (cell, inner) not in crossed:
                        problems.append(f"{arguments.top}: {cell} scan_in[{inner}] is reached from no scan_in port")
        print(f"{arguments.top}: {len(traced[arguments.top])} chains at its ports")
    except (MapError, NetlistError) as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("SCAN MAP FAIL")
        sys.exit(1)

    # One row a chain of the block, partition chains under their instance
    rows = []
    for index, chain in sorted(traced[arguments.top].items()):
        row = {"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{chain['exit']}]"}
        if chain["partition"]:
            instance, inner = chain["partition"]
            level = top.cells[instance]["type"]
            below = traced[level][inner]
            prefix = f"{instance}/"
            row.update(level=level, instance=instance, level_scan_in=f"scan_in[{inner}]",
                       level_scan_out=f"scan_out[{below['exit']}]",
                       clock=clock_port(top, top.bit(instance, below["clock"])) or "untraced",
                       flops=len(below["flops"]), lockup_latches=chain["latches"] + below["latches"],
                       inverts="yes" if chain["parity"] ^ below["parity"] else "no")
        else:
            below = chain
            prefix = ""
            row.update(level=arguments.top, instance="", level_scan_in=row["scan_in"], level_scan_out=row["scan_out"],
                       clock=chain["clock"], flops=len(chain["flops"]), lockup_latches=chain["latches"],
                       inverts="yes" if chain["parity"] else "no")
        row.update(first_flop=prefix + below["flops"][0] if below["flops"] else "",
                   last_flop=prefix + below["flops"][-1] if below["flops"] else "")
        rows.append(row)
    if any(row["clock"] == "untraced" for row in rows):
        print("FAIL a partition chain's clock pin reaches no clock port of the top")
        print("SCAN MAP FAIL")
        sys.exit(1)

    sources = "; ".join(f"{name} traced in {netlists[name]} against {maps[name]}" for name in sorted(netlists))
    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# scripts/write_scan_map.py: scan chains of {arguments.top}; {sources}\n")
        handle.write("# inverts: scan_out gives the complement of the bit shifted in 'flops' cycles earlier\n")
        writer = csv.DictWriter(handle, fieldnames=["scan_in", "scan_out", "level", "instance", "level_scan_in",
                                                    "level_scan_out", "clock", "flops", "lockup_latches", "inverts",
                                                    "first_flop", "last_flop"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} chains, longest {max(row['flops'] for row in rows)} flops, written to {arguments.output}")
    print("SCAN MAP PASS")


if __name__ == "__main__":
    main()
