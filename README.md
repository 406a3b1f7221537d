# Fiddlehead-QoS

Fiddlehead-QoS regulates request bandwidth and coherence traffic between four CPU and
accelerator clusters and four memory channels of an automotive SoC. Each cluster has a slice
that meters its requests against per-domain token buckets and parks what it cannot send yet in
SRAM. A hub merges the four slices onto the memory channels and fans home-agent snoops back out.
The top holds the AHB-Lite register port, the memory BIST controller and the pipeline stations.
It is implemented in ASAP7 at 900 MHz, with four copies of the slice partition, one hub
partition and 18 SRAM macros, with scan and memory BIST.

![Top layout: four slices along the south edge, the hub above them with its two staging SRAMs at the west end, the top's logic west of the hub and in the strip above the slices, and the keep-out at the north-east corner](runs/qos_top_layout.png)

The picture is the routed top that the sign-off configuration names, the ECO (variant `eco`) of its third build with
the clock trunk (the build of 2026-12-23, die 370.2 x 198.2 um), with the rebuilt hub's SRAMs,
drawn by `flow/qos_top/image.py` (`make top-image TOP_VARIANT=eco`); grey marks are the top's
own cells and red its clock buffers, and the trunk runs down the gap west of the hub and along
the station strip.

The design is **not signed off**. The open items are listed below and in `signoff/pending`.

## Status

The RTL is frozen at commit `60fb170`: every later change to a level's logic goes through an
ECO on its routed database. The die is 370.224 x 198.18 um (73,371 um2), as placed and
routed at the top.

| level | stage reached | sign-off |
|---|---|---|
| slice | routed, GDS (build of 2026-12-22) | **SIGNOFF PASS** (`signoff run signoff/qos_slice.toml`, 28 checks pass), against the figures that its run with `--record` wrote to `runs/signoff.csv` (runs: Hub and top on the final views) |
| hub | rebuilt from the macro placement on (build of 2026-12-23): staging SRAMs both facing the logic, clock leaves split, higher M2 and M3 counts in global route (runs: Hub rebuilt); an ECO on it (gates sized, clock cells beside the straps, a new route of the changed nets) fixed port skew and IR but left opens and shorts, so the signed-off database stays the routed one (runs: ECO on the rebuilt hub); a second ECO (eco9) with the held wires' patches and the budgets read again (runs: ECO stage: held wires with their patches, budgets read again, and the top's slew pin) | whole run (`make hub-signoff`) on the routed database: FAIL on IR (1.16% on VSS), with hold (-0.4 ps on 2 scan links), port skew (128.9 ps at SS on 780 registers, from the clock leaf splits), slew (51 pins) and the record open; 24 checks pass, among them setup (+19.1 ps), clock slew (28.9 ps at TT), DRC, LVS, gate-level simulation and the mutant draw. On the ECO's database: port skew 53.6 ps and IR 0.45%/0.43% pass, LVS, routing and DRC fail (395 opens, 16 shorts), hold -37.7 ps at FF. On the second ECO: no opens, 6 shorts, 223 corner spacing markers, setup -35.5 ps on 3 gating checks, hold -10.6 ps at FF, 43 slew pins |
| top | clock trunk round the hub with per-slice station taps, clk on the north edge above the gap west of the hub (runs: Top clock trunk); third build (48 um trunk segments, the rebuilt hub's views) routed to GDS as base, then its ECO (variant `eco`): the driver of `wire2235` from BUFx3 to BUFx8, two nets routed on the whole block (runs: ECO stage: held wires with their patches, budgets read again, and the top's slew pin) | on the ECO, every check but bench, coverage and mutants (their RTL runs stand, commit 90acb20), with DRC in a run of its own, build of 2026-12-23: setup +3.9 ps, hold +11.6 ps, electrical (no pin over the slew limit, 401.0 ps before), clocks, IR (1.39%), LVS, DRC (152 of 760 windows, 4,855 s), crossings and gate-level simulation pass; levels fails on the hub, goals and record on the bench figures these runs left out |

## Known weaknesses

- The slice's chains are still stitched by location with a hold margin of 15 ps; the hub's were
  stitched again by clock leaf, which cut its hold buffers (runs: Hub scan chains stitched again
  by clock leaf).
- The scan shift and reset checks simulate without delays (runs: the project's own scan shift
  and reset checks).
- The ECO stage on a routed partition routes its changed nets with every other net's wires held
  as special wiring (`flow/common/eco_route.tcl`, rounds in `flow/common/eco_finish.tcl`). The
  held wiring now keeps the router's patches, whose absence caused the first hub ECO's shorts,
  and the wires of swapped cells are restored, so no net is left open. On the hub's second ECO
  the router reported 0 violations, yet sign-off found 6 shorts on resized gates' clock nets and
  223 corner spacing markers, which suggests that the router does not check corner spacing
  against fixed shapes (not confirmed), and the held clock wires lose their non-default rule. The whole-block route (`ECO_ROUTE_HELD=0`)
  checks everything but took 43 min for two nets on the top, and on the hub was stopped after
  2 h 18 min at 1,270 markers. The ECO's own timing reads rerouted nets on their old wires, so a
  second pass on the new extraction is needed (runs: ECO stage: held wires with their patches,
  budgets read again, and the top's slew pin).
- The top's clock trunk goes round the hub, because global routing put no guide over the hub on
  any layer (cause not found), so the top's clock latency is 550 to 650 ps at SS and the 5%
  derates on it cost the input ports' budgets. The hub's pin padding and the trunk scale
  differently between corners, so the hub sits 15 to 35 ps early at FF (runs: Top clock trunk).
- The hub's rebuild left 51 slew pins at SS (two scan enable nets in `g_slice[1].g_channel[0]`,
  a BUFx10 driving 93 SE pins at 398.9 ps routed, which global route's repair read as met) and
  one scan input without a port buffer (the restitch hangs a chain head on the port). The flow's
  tree stage now sizes the clock gates and buffers bare input ports (`flow/common/post_cts.tcl`,
  tried on the placed hub only); the scan enable nets are not fixed in the flow.
- Flat timing counts the port budgets from the top's own registers, as the top's sign-off run
  does; counted from all registers of the flat netlist (the SDC's mean there) they move 73 ps
  earlier at SS and 43.5 ps at FF, and hold then fails instead (-31.5 ps at FF). Either way the
  cluster inputs' window is tight: the top's clock latency of some 600 ps under 5% derates and
  station taps 34 ps after the slices' mean (runs: Flat timing on the top with the clock trunk).
- The duplicates tool finds, in this build's changes, the new filter of scan chain heads in
  `flow/common/check_place.tcl` repeating the shape of the clock-gate filter beside it, and the
  buffer clones of `flow/common/split_leaves.tcl` repeating the SRAM leaf buffer of
  `flow/common/post_cts.tcl`, and in `flow/common/eco.tcl` the reading of the slew report for the driver upsizing repeats that of the swap-only mode; none was refactored.
- Six mutants of the two draws reach no port: the hub's 3, 5 and 92 and the top's 22, 29 and
  94. Each has an induction proof of equivalence (`make mutant-proofs`, in CI), but the
  sign-off tool does not read the proofs and still lists them as survivors. The proof for the
  hub's mutant 3, an entry clocked on the falling edge, holds because every input of the hub's
  queues changes at the rising edge. The half-cycle path that this mutant adds was not timed
  (runs: Surviving mutants of the hub's and the top's draws).
- Several modules give `DOMAINS` its default each. The partitions' `VERILOG_FILES` filters
  (`%/qos_hub%.v`, `%/qos_slice%.v`) carry a second `%`, which make reads as a literal, so each
  partition's synthesis also reads the other partition's files; synthesis keeps only the named
  top's hierarchy, and the filter is left as it is, since the partitions' builds were made with it.

## Targets and results

Every figure names the run that made it. All of them come from the RTL as frozen at commit
`60fb170`, and the testbench figures name the commit of the testbench. "Placed" figures use estimated parasitics and ideal clocks, and every figure that
includes an SRAM rests on its typical-only model and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| memory requests per kcycle | at least 3960 | 4000 | `signoff run signoff/qos_top.toml --only lock,design,bench` (workload) |
| cluster snoops per kcycle | at least 3960 | 4000 | same |
| release latency | at most 10 cycles | 6 | same |
| memory BIST pass | at most 12,000 cycles | 1,290 from `mbist_start` | `make sim` (bist run, checked exactly) |
| setup at SS, slice | 0 ps | +49.9 ps routed, every mode | slice sign-off run (runs: Routed slice and hub) |
| setup at SS, hub | 0 ps | +19.1 ps routed; hold -0.4 ps at FF on 2 scan links | hub whole run on its rebuild of 2026-12-23 (runs: Hub rebuilt) |
| setup at SS, top | 0 ps | +3.9 ps in sign-off (its ECO on trunk5); -59.3 ps before the trunk | top run of 2026-12-23 with every check but bench, coverage and mutants (runs: ECO stage: held wires with their patches, budgets read again, and the top's slew pin) |
| hold at FF | 0 ps | slice +8.1 ps, hub -0.4 ps, top +11.6 ps (its ECO on trunk5; -40.6 ps before the trunk) | runs: Hub rebuilt; the top run above |
| utilization, slice and hub | 52% | slice 51.8%, hub 51.9% placed; hub 59.4% routed, with its tree and hold buffers | runs: Routed slice and hub; hub whole sign-off run |
| SLVT share | at most 25% of cells | slice 10.4%, hub 11.3%, top 0% placed | same, and top placement |
| scan chain length | at most 300 flops | slice 256, hub 267, top 181 | same |
| channels and gaps | at most 12 um | 11.08 um | top placement, floorplan check |
| static IR drop | 1% per partition, 2% top | slice 0.77%; hub 1.16% on VSS at its rebuild (0.43% after the ECO, whose route failed LVS); top 1.39% (its ECO on trunk5; 18.1% before the trunk) | runs: Hub rebuilt; ECO on the rebuilt hub; the top run above |
| flat timing across levels | closes in every mode | fails in func and mbist at SS: setup -30.7 ps from `cluster0_req_data[62]` into slice 0; hold +0.6 ps at FF and shift pass | `make flat-timing` on the netlists of the top's trunk5 build, the rebuilt hub and the slice (runs: Flat timing on the top with the clock trunk) |
| test coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | `signoff run signoff/qos_top.toml --only bench,coverage,mutants` on commit 90acb20 |
| mutants caught | 26 of 30, 14 of 20 control | top draw 28 of 30 and 19 of 20 with the BIST background test (`signoff run signoff/qos_top.toml --only mutants`), its three survivors proved equivalent (runs: Surviving mutants of the hub's and the top's draws); the slice's own draw 29 of 30 and 20 of 20 (`signoff run signoff/qos_slice.toml --only bench,coverage,mutants`); the hub's own draw 28 of 30 and 19 of 20 (`signoff run signoff/qos_hub.toml --only mutants`, runs: The hub's mutant draw and five new tests) | same |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off: only its
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the
ASAP7 kit that ships with it, Verilator, Icarus Verilog, Python 3, KLayout and, for the protocol
models only, Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: functional sign-off with mutants, the slice through global placement, early sign-off of every level, the floorplan check and the project's own checks, ending with "N passed, N failed" |
| `make sim` | the twelve testbench runs in Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants, and with `-case` the changes each proof must reject |
| `make doc` | the documents in `doc/` |
| `make signoff` | every level from RTL to GDS, the sign-off command at each level, and the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and the timed SDC of every level, with the pin orders, the BIST map and the scan chain map traced in the netlists, after `make signoff` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | the RTL, one module per file, and the models of the two register files |
| `tb/`, `model/` | the top testbench and its reference model |
| `formal/` | the Murphi message and cycle models |
| `constraints/` | one SDC per level for the func, shift and mbist modes |
| `flow/` | the implementation flow of each level on OpenROAD-flow-scripts |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `scripts/` | the project's own checks: floorplan and scan targets, reset X-check, scan shift, flat timing |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs on which the project's own checks are seen to fail |
