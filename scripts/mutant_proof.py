#!/usr/bin/env python3
"""Equivalence proof of a surviving mutant on its scope of the RTL (formal/mutants/proofs.toml)."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path


class Verdict(Exception):
    def __init__(self, passed, text):
        super().__init__(text)
        self.passed = passed
        self.text = text


def yosys(lines, stem, seconds=None):
    stem.with_suffix(".ys").write_text("\n".join(lines) + "\n")
    command = ["yosys", "-q", "-l", str(stem.with_suffix(".log")), str(stem.with_suffix(".ys"))]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Verdict(False, f"yosys stopped after {seconds} s")
    return result.returncode, result.stderr


# Commands that read the scope and bring it to the given stage: "elaborated" after the
# hierarchy is built, "flat" after the processes and the hierarchy are flattened.
def read_scope(proof, stage):
    cells = "formal/mutants/clock_gate_cell.v"
    script = [f"read_verilog -sv {' '.join(proof['sources'])}",
              f"read_verilog {'' if proof['clock'] == 'two_phase' else '-lib '}{cells}"]
    script += [f"read_verilog -lib {path}" for path in proof.get("cut", [])]
    for key, value in proof.get("parameters", {}).items():
        script += [f"chparam -set {key} {value} {proof['top']}"]
    script += [f"hierarchy -top {proof['top']}"]
    # Instances that the proof leaves out become ports: their inputs are compared
    # like outputs, and their outputs are free inputs common to both copies.
    script += proof.get("inside_commands", [])
    if proof.get("evert"):
        script += [f"cd {proof['top']}", f"expose -evert {' '.join(proof['evert'])}", "cd ..",
                   f"hierarchy -top {proof['top']}"]
    if stage == "flat":
        script += ["proc", "flatten", "opt_clean"]
        script += [f"expose -evert t:{Path(path).stem}" for path in proof.get("cut", [])]
    return script


# Instances cut out of a lower module become ports of that module, which are
# carried to ports of the scope through new wires at its one instance.
def evert_inside(proof, build):
    commands = []
    for number, inside in enumerate(proof.get("evert_inside", [])):
        module = inside["module"]
        cut = [f"cd {module}", f"expose -evert {' '.join(inside['cells'])}", "cd .."]
        listing = build / f"inside{number}.il"
        script = read_scope({**proof, "inside_commands": []}, "elaborated") + cut + [f"write_rtlil {listing}"]
        status, errors = yosys(script, build / f"inside{number}")
        if status:
            raise Verdict(False, f"the cells of {module} were not cut out ({errors.strip().splitlines()[-1:]})")
        ports = [port for port in port_list(listing.read_text(), module) if "." in port[0]]
        if not ports:
            raise Verdict(False, f"no cell of {module} matches {inside['cells']}")
        commands += cut + [f"cd {proof['top']}"]
        for index, (port, kind, width) in enumerate(ports):
            wire = f"{inside['instance']}_cut_{index}"
            commands += [f"add -{kind} {wire} {width}", f"connect -port {inside['instance']} {port} {wire}"]
        commands += ["cd .."]
    return commands


# A change is a yosys command, or one cell found by a selection with one pin tied to a
# value, or one bit of a pin inverted or stuck as yosys's mutate pass does it.
def mutation_commands(proof, mutation, build):
    commands = []
    for number, change in enumerate(mutation["mutate"]):
        if isinstance(change, str):
            commands.append(change)
            continue
        listing = build / f"select{number}.txt"
        script = read_scope(proof, mutation["stage"]) + [f"tee -q -o {listing} select -list {change['select']}"]
        status, errors = yosys(script, build / f"select{number}")
        found = listing.read_text().split() if listing.exists() else []
        if status or len(found) != 1:
            raise Verdict(False, f"'{change['select']}' selects {len(found)} cells, not one")
        cell = found[0].split("/", 1)[1]
        if "mode" in change:
            commands.append(f"mutate -mode {change['mode']} -module {proof['top']} -cell {cell} "
                            f"-port {change['port']} -portbit {change.get('bit', 0)}")
        else:
            commands.append(f"connect -port {cell} {change['port']} {change['value']}")
    return commands


# The gold and gate copies of the scope, flattened, with every register and latch
# brought out as a port so that the checker can compare them.
def build_pair(proof, mutation, build):
    changes = mutation_commands(proof, mutation, build)
    for side in ("gold", "gate"):
        script = read_scope(proof, "elaborated")
        if side == "gate" and mutation["stage"] == "elaborated":
            script += changes + [f"hierarchy -top {proof['top']}"]
        script += ["proc", "flatten", "opt_clean"]
        script += [f"expose -evert t:{Path(path).stem}" for path in proof.get("cut", [])]
        if side == "gate" and mutation["stage"] == "flat":
            script += [f"cd {proof['top']}"] + changes + ["cd .."]
        script += ["memory", "opt_clean"]
        if proof["clock"] == "cycle":
            script += [f"write_verilog -noattr {build}/{side}_flat.v"]
        else:
            script += ["expose -dff", f"rename {proof['top']} {side}", f"write_rtlil {build}/{side}.il"]
        # Each copy is read in a session of its own, so that the cell names of the
        # gate match those that the selection found.
        status, errors = yosys(script, build / f"{side}_build")
        if status:
            raise Verdict(False, f"the {side} copy was not built ({errors.strip().splitlines()[-1:]})")

    if proof["clock"] == "cycle":
        enables = {}
        for side in ("gold", "gate"):
            enables[side] = gate_to_enable(build / f"{side}_flat.v", build / f"{side}_enable.v")
        script = []
        for side in ("gold", "gate"):
            script += [f"read_verilog {build}/{side}_enable.v", f"hierarchy -top {proof['top']}",
                       "proc", "opt_clean", "expose -dff", f"rename {proof['top']} {side}",
                       f"write_rtlil {build}/{side}.il", "design -reset"]
        status, errors = yosys(script, build / "expose")
        if status:
            raise Verdict(False, f"the copies were not read back ({errors.strip().splitlines()[-1:]})")
        print(f"clock gates read as enables: {enables['gold']} registers in each copy")


# In cycle semantics a register behind a clock gate loads on the rising clock edge when
# the gate's enable or test enable was high, so it is written as an enable register.
def gate_to_enable(source, target):
    text = source.read_text()
    gates = {}
    for match in re.finditer(r"ICGx1_ASAP7_75t_R\s+\S+\s*\(([^;]*)\);", text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        gates[pins["GCLK"].strip()] = pins
    lines = text.split("\n")
    out = []
    converted = 0
    index = 0
    while index < len(lines):
        match = re.match(r"  always @\(posedge (.+)\)$", lines[index])
        clock = match.group(1).strip() if match else None
        if clock in gates:
            pins = gates[clock]
            if pins["CLK"].strip() != "clk":
                raise Verdict(False, f"a clock gate on {pins['CLK']} needs the two-phase model")
            body = []
            index += 1
            while index < len(lines) and lines[index].startswith("    "):
                body.append("  " + lines[index])
                index += 1
            out += ["  always @(posedge clk)", f"    if ({pins['ENA']} | {pins['SE']}) begin"] + body + ["    end"]
            converted += 1
            continue
        out.append(lines[index])
        index += 1
    text = "\n".join(out)
    text = re.sub(r"\n\s*ICGx1_ASAP7_75t_R\s+\S+\s*\([^;]*\);", "", text)
    left = [clock for clock in re.findall(r"always @\(posedge (.+?)\)", text) if clock.strip() != "clk"]
    if left:
        raise Verdict(False, f"registers left on other clocks: {sorted(set(left))[:3]}")
    target.write_text(text)
    return converted


def port_list(il_text, module):
    body = il_text[il_text.index(f"module \\{module}"):]
    body = body[:body.index("\nend\n")]
    return [(m.group(3), m.group(2), int(m.group(1) or 1))
            for m in re.finditer(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", body, re.M)]


def local(side, port):
    return f"{side}_" + re.sub(r"\W", "_", port)


def resolve(text, outputs, groups=()):
    def signal(match):
        if match.group(2) not in outputs:
            raise Verdict(False, f"no register or output named {match.group(2)}")
        return local(match.group(1), match.group(2))
    for number, group in enumerate(groups, 1):
        text = text.replace(f"<{number}>", group)
    return re.sub(r"<(gold|gate):([^<>]+)>", signal, text)


# The checker drives both copies with the same inputs, holds the tied ones, and asserts
# that every output and register agrees, except where the proof lists a register as
# free or as equal only under a condition.
def write_checker(proof, build, case, every_edge):
    gold = (build / "gold.il").read_text()
    gate = (build / "gate.il").read_text()
    ports = port_list(gold, "gold")
    gate_ports = port_list(gate, "gate")
    if sorted(ports) != sorted(gate_ports):
        # A case may cut or move a register's output, which renames its port in the
        # gate, so a case compares the outputs that both copies have.
        inputs = sorted(port for port in ports if port[1] == "input")
        if not case or inputs != sorted(port for port in gate_ports if port[1] == "input"):
            raise Verdict(False, "the two copies have different ports")
        ports = [port for port in ports if port in gate_ports]
    outputs = {port for port, kind, width in ports if kind == "output"}
    hold = proof.get("hold", {})
    free_inputs = [(port, width) for port, kind, width in ports
                   if kind == "input" and port != "clk" and port not in hold]
    total = sum(width for port, width in free_inputs)

    lines = ["module mutant_pair (", "  input wire clock,", f"  input wire [{total - 1}:0] stimulus", ");", ""]
    if proof["clock"] == "two_phase":
        lines += ["  reg phase = 1'b0;", f"  reg [{total - 1}:0] held = {total}'d0;", ""]
        if every_edge:
            lines += ["  // inputs change with both edges", "  always @($global_clock) begin",
                      "    phase <= !phase;", "    held <= stimulus;", "  end", ""]
        else:
            lines += ["  // inputs change only with the rising edge", "  always @($global_clock) begin",
                      "    phase <= !phase;", "    if (!phase)", "      held <= stimulus;", "  end", ""]
        clock, source = "phase", "held"
    else:
        # one step per cycle: the solver steps every register, whatever drives the clock
        clock, source = "clock", "stimulus"
    drive = {}
    offset = 0
    for port, kind, width in ports:
        if kind != "input":
            continue
        if port == "clk":
            drive[port] = clock
        elif port in hold:
            drive[port] = f"{width}'d{hold[port]}"
        else:
            drive[port] = f"{source}[{offset + width - 1}:{offset}]"
            offset += width
    for side in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {local(side, port)};" for port, kind, width in ports if kind == "output"]
        connections = [f"    .\\{port} ({drive[port]})" for port, kind, width in ports if kind == "input"]
        connections += [f"    .\\{port} ({local(side, port)})" for port, kind, width in ports if kind == "output"]
        lines += [f"  {side} u_{side} (", ",\n".join(connections), "  );", ""]

    asserted = 0
    lines += ["  always @(*) begin"]
    for port in sorted(outputs):
        if any(re.fullmatch(pattern, port) for pattern in proof.get("free", [])):
            continue
        condition = ""
        for rule in proof.get("conditional", []):
            match = re.fullmatch(rule["wire"], port)
            if match:
                condition = f"!({resolve(rule['when'], outputs, match.groups())}) || "
        lines += [f"    assert ({condition}{local('gold', port)} == {local('gate', port)});"]
        asserted += 1
    lines += ["  end", ""]
    for number, invariant in enumerate(proof.get("invariants", [])):
        connections = [f"    .{key} ({resolve(value, outputs)})" for key, value in invariant["ports"].items()]
        lines += [f"  {invariant['module']} u_invariant{number} (", ",\n".join(connections), "  );", ""]
    lines += ["endmodule"]
    (build / "checker.sv").write_text("\n".join(lines) + "\n")
    return asserted, len(outputs)


# A proof runs an induction from the all-zero start. A case runs a bounded search from
# the same start, which must find a difference.
def run(proof, mutation, build, case):
    build.mkdir(parents=True, exist_ok=True)
    every_edge = mutation.get("inputs") == "every_edge"
    if every_edge and proof["clock"] != "two_phase":
        raise Verdict(False, "inputs on every edge need the two-phase model")
    proof["inside_commands"] = evert_inside(proof, build)
    build_pair(proof, mutation, build)
    asserted, outputs = write_checker(proof, build, case, every_edge)
    print(f"{asserted} of {outputs} outputs and registers compared, "
          f"{len(proof.get('invariants', []))} invariant modules")

    seconds = proof.get("seconds", 3000)
    script = [f"read_rtlil {build}/gold.il", f"read_rtlil {build}/gate.il",
              f"read_verilog -formal -sv {build}/checker.sv"]
    script += [f"read_verilog -formal {path}" for path in proof.get("invariant_sources", [])]
    script += ["hierarchy -top mutant_pair", "proc", "chformal -lower", "flatten", "opt_clean",
               "setundef -zero", "setundef -zero -init"]
    if proof["clock"] == "two_phase":
        script += ["clk2fflogic", "setundef -zero -init"]
    script += ["opt -fast", f"tee -o {build / 'size.txt'} stat"]
    if case:
        script += [f"sat -seq {mutation.get('steps', 12)} -prove-asserts -set-init-zero -timeout {seconds}"]
    else:
        script += [f"sat -tempinduct -prove-asserts -set-init-zero -maxsteps {proof.get('steps', 8)} "
                   f"-timeout {seconds}"]
    status, errors = yosys(script, build / "prove", seconds + 60)
    log = (build / "prove.log").read_text()
    steps = re.findall(r"Induction step proven: SUCCESS!", log)
    base = re.findall(r"model found(?: for base case)?: FAIL!", log)
    length = re.findall(r"\[induction step (\d+)\]", log)
    if case:
        if base:
            raise Verdict(True, "rejected as expected: an output or register differs, found from the all-zero "
                          f"start (counterexample in {build}/prove.log)")
        raise Verdict(False, "the caught change was not rejected")
    if status == 0 and steps:
        raise Verdict(True, f"equivalent, induction of length {length[-1]} "
                      f"with base cases from the all-zero start ({build}/prove.log)")
    if base:
        raise Verdict(False, f"not equivalent: counterexample from the all-zero start in {build}/prove.log")
    raise Verdict(False, "undecided: induction did not close within the step or time limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--proof", required=True)
    parser.add_argument("--case", action="store_true", help="run the proof's cases, each of which must fail")
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--table", default="formal/mutants/proofs.toml")
    args = parser.parse_args()

    table = tomllib.loads(Path(args.table).read_text())
    proofs = {proof["name"]: proof for proof in table["proof"]}
    if args.proof not in proofs:
        print(f"MUTANT PROOF FAIL {args.proof}: not in {args.table}")
        sys.exit(1)
    proof = proofs[args.proof]

    # A case without its own change repeats the proof's mutation under other inputs.
    if args.case:
        own = {"mutate": proof["mutate"], "stage": proof["stage"]}
        runs = [(f"{proof['name']} case {number}", {**own, **case}, True)
                for number, case in enumerate(proof.get("case", []), 1)]
        if not runs:
            print(f"MUTANT PROOF FAIL {proof['name']}: no case to reject")
            sys.exit(1)
    else:
        runs = [(proof["name"], proof, False)]

    failed = 0
    for name, mutation, case in runs:
        print(f"{name}: {mutation['draw']}, scope {proof['top']}, {proof['clock']} clock")
        try:
            run(proof, mutation, Path(args.build) / name.replace(" ", "_"), case)
        except Verdict as verdict:
            print(f"MUTANT PROOF {'PASS' if verdict.passed else 'FAIL'} {name}: {verdict.text}")
            failed += not verdict.passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
