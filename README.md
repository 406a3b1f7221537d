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
| slice | rebuilt from synthesis in the build from an empty folder (2026-12-24, commit `ca2a8d7`): clock buffers beside the straps and the SDC read again in the tree stage, cluster inputs repaired against 630 ps (runs: Rebuild from an empty build folder) | whole run: FAIL on electrical (47 pins over the slew limit at SS, worst 349.7 ps, all on one 127-load select net that the flow's extraction read as met) and record (setup moved from +49.9 to +112.7 ps); the other 27 checks pass, among them hold (+5.9 ps at FF), clocks (port skew 21.5 ps), IR (0.26%), DRC, LVS, bench, coverage and mutants. The build of 2026-12-22, whose run passed (28 checks), is no longer on disk |
| hub | rebuilt from synthesis in the build from an empty folder (2026-12-24, commit `ca2a8d7`): clock gates sized, bare inputs buffered, clock buffers beside the straps and the SDC read again in the tree stage; detailed route clean in 1 h 36 min at ten threads; then its swap ECO (variant `swap`: three launching flops from LVT to RVT for one scan link's hold, no wire changed) (runs: Rebuild from an empty build folder) | **SIGNOFF PASS** (`signoff run signoff/qos_hub.toml --record`, 28 checks pass): setup +15.3 ps, hold +1.1 ps, port skew 51.7 ps, clock slew 29.0 ps at TT, no pin over the slew limit, IR 0.53%, DRC, LVS, bench, coverage and mutants; its figures are in `runs/signoff.csv` |
| top | last built in the build of 2026-12-23 (its ECO `eco`, runs: ECO stage: held wires with their patches, budgets read again, and the top's slew pin), which is no longer on disk; in the build from an empty folder only an interim top on the partitions' tree-stage views was routed (runs: Rebuild from an empty build folder) | last whole run: on the ECO of 2026-12-23 every check but bench, coverage and mutants passed, levels failing on the hub. The interim top with the final views: setup +74.5 ps, hold -5.1 ps at FF on 8 endpoints, 26 slew pins; not a sign-off database |

## Known weaknesses

- The slice's chains are still stitched by location with a hold margin of 15 ps; the hub's were
  stitched again by clock leaf, which cut its hold buffers (runs: Hub scan chains stitched again
  by clock leaf).
- The scan shift and reset checks simulate without delays (runs: the project's own scan shift
  and reset checks).
- The ECO stage on a routed partition routes its changed nets with every other net's wires held
  as special wiring (`flow/common/eco_route.tcl`, rounds in `flow/common/eco_finish.tcl`). The
  router then misses corner spacing against the held wires: on a one-buffer ECO of the slice it
  reported no violation and its own checker found five such markers (runs: Rebuild from an
  empty build folder). The stage now runs that checker in 20 um tiles after each held round and
  fails when markers remain, since rerouting the marked nets, alone or with their neighbours,
  did not converge. The whole-block route (`ECO_ROUTE_HELD=0`) checks everything but repeats a
  full detailed route, and on the slice it stopped on `DRT-1231` at pins of untouched nets. So
  only threshold swaps (`ECO_SWAPS_ONLY=1`), which change no wire, are a working ECO today; the
  hub's sign-off database is such an ECO.
- The top's clock trunk goes round the hub, because global routing put no guide over the hub on
  any layer (cause not found), so the top's clock latency is 550 to 650 ps at SS and the 5%
  derates on it cost the input ports' budgets. The hub's pin padding and the trunk scale
  differently between corners, so the hub sits 15 to 35 ps early at FF (runs: Top clock trunk).
- The flow's own extraction reads the slew of large nets lower than sign-off does. In the
  build of 2026-12-24 the hub's scan enable nets, which the rebuild of 2026-12-23 failed with 51
  pins, pass at 317.2 ps at worst, but the slice fails on one select net of 127 loads at 349.7 ps
  that the flow read as met, and at global route the flow read about 200 ps on the hub's largest
  scan enable nets (runs: Rebuild from an empty build folder). No fanout limit is set in the flow.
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
| setup at SS, slice | 0 ps | +112.7 ps routed, every mode | slice whole run of 2026-12-24 (runs: Rebuild from an empty build folder) |
| setup at SS, hub | 0 ps | +15.3 ps routed (swap ECO) | hub whole run of 2026-12-24, SIGNOFF PASS (runs: Rebuild from an empty build folder) |
| setup at SS, top | 0 ps | +3.9 ps in sign-off (its ECO on trunk5); -59.3 ps before the trunk | top run of 2026-12-23 with every check but bench, coverage and mutants (runs: ECO stage: held wires with their patches, budgets read again, and the top's slew pin) |
| hold at FF | 0 ps | slice +5.9 ps, hub +3.9 ps (+1.1 ps at worst over every mode and corner), top +11.6 ps (its ECO on trunk5 of 2026-12-23; -40.6 ps before the trunk) | runs: Rebuild from an empty build folder; the top run above |
| utilization, slice and hub | 52% | slice 51.8%, hub 51.9% placed; hub 59.4% routed, with its tree and hold buffers | runs: Routed slice and hub; hub whole sign-off run |
| SLVT share | at most 25% of cells | slice 10.4%, hub 11.3%, top 0% placed | same, and top placement |
| scan chain length | at most 300 flops | slice 256, hub 267, top 181 | same |
| channels and gaps | at most 12 um | 11.08 um | top placement, floorplan check |
| static IR drop | 1% per partition, 2% top | slice 0.26%, hub 0.53% (2026-12-24); top 1.39% (its ECO on trunk5 of 2026-12-23; 18.1% before the trunk) | runs: Rebuild from an empty build folder; the top run above |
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
