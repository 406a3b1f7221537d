# Fiddlehead-QoS

Fiddlehead-QoS regulates request bandwidth and coherence traffic between four CPU and
accelerator clusters and four memory channels of an automotive SoC. Each cluster has a slice
that meters its requests against per-domain token buckets and parks what it cannot send yet in
SRAM. A hub merges the four slices onto the memory channels and fans home-agent snoops back out.
The top holds the AHB-Lite register port, the memory BIST controller and the pipeline stations.
It is implemented in ASAP7 at 900 MHz, with four copies of the slice partition, one hub
partition and 18 SRAM macros, with scan and memory BIST.

![Top layout: four slices along the south edge, the hub above them with its two staging SRAMs at the west end, the top's logic west of the hub and in the strip above the slices, and the keep-out at the north-east corner](runs/qos_top_layout.png)

The picture is the routed top of its second build with the clock trunk (variant `trunk3` of
the build of 2026-12-23, die 370.2 x 198.2 um) with the rebuilt hub's SRAMs, drawn by
`flow/qos_top/image.py` (`make top-image TOP_VARIANT=trunk3`); grey marks are the top's own
cells and red its clock buffers, and the trunk runs down the gap west of the hub and along the
station strip.

The design is **not signed off**. The open items are listed below and in `signoff/pending`.

## Status

The RTL is frozen at commit `60fb170`: every later change to a level's logic goes through an
ECO on its routed database. The die is 370.224 x 198.18 um (73,371 um2), as placed and
routed at the top.

| level | stage reached | sign-off |
|---|---|---|
| slice | routed, GDS (build of 2026-12-22) | **SIGNOFF PASS** (`signoff run signoff/qos_slice.toml`, 28 checks pass), against the figures that its run with `--record` wrote to `runs/signoff.csv` (runs: Hub and top on the final views) |
| hub | rebuilt from the macro placement on (build of 2026-12-23): staging SRAMs both facing the logic, clock leaves split, higher M2 and M3 counts in global route (runs: Hub rebuilt) | whole run (`make hub-signoff`): FAIL on IR (1.16% on VSS), with hold (-0.4 ps on 2 scan links), port skew (128.9 ps at SS on 780 registers, from the clock leaf splits), slew (51 pins) and the record open; 24 checks pass, among them setup (+19.1 ps), clock slew (28.9 ps at TT), DRC, LVS, gate-level simulation and the mutant draw; the floorplan check now passes |
| top | clock trunk round the hub with per-slice station taps, clk moved to the north edge above the gap west of the hub (runs: Top clock trunk); its second build routed to GDS on the previous hub views, a third with 48 um trunk segments and the new hub views in progress | second build, physical and timing groups only: setup passes, hold -13.2 ps at FF on 6 endpoints (was -40.6 ps on 374), clocks pass (were 5 slew pins), IR 2.59% VDD and 2.26% VSS (was 18.1%), 26 data pins over the slew limit; DRC, LVS and the functional checks not run on it |

## Known weaknesses

- The slice's chains are still stitched by location with a hold margin of 15 ps; the hub's were
  stitched again by clock leaf, which cut its hold buffers (runs: Hub scan chains stitched again
  by clock leaf).
- The scan shift and reset checks simulate without delays (runs: the project's own scan shift
  and reset checks).
- The ECO stage on a routed partition (`make hub-eco`, `make slice-eco`) works only as threshold
  swaps (`ECO_SWAPS_ONLY=1`), which need no routing: on the previous routed hub it mended the hold
  miss and 5 of 6 slew pins. With new or resized cells its detailed route in a window copy of the
  block did not finish within 45 minutes (runs: Stage test of the ECO on a routed partition).
- The top's clock trunk goes round the hub, because global routing put no guide over the hub on
  any layer (cause not found), so the top's clock latency is 550 to 650 ps at SS and the 5%
  derates on it cost the input ports' budgets. The hub's pin padding and the trunk scale
  differently between corners, so the hub sits 15 to 35 ps early at FF (runs: Top clock trunk).
- The hub's rebuild left more slew misses than before (51 pins at SS, worst 398.9 ps on scan
  enable pins of VOQ entries) and one scan input without a port buffer (`scan_in[23]`), from the
  chains stitched again by clock leaf; not traced yet.
- Flat timing has not been run on the builds with the clock trunk.
- The duplicates tool finds, in this build's changes, the new filter of scan chain heads in
  `flow/common/check_place.tcl` repeating the shape of the clock-gate filter beside it, and the
  buffer clones of `flow/common/split_leaves.tcl` repeating the SRAM leaf buffer of
  `flow/common/post_cts.tcl`; neither was refactored.
- Three of the hub's mutants survive and were judged unobservable by running them, not proved
  (runs: The hub's mutant draw and five new tests).
- The partitions' flow settings repeat each other in `flow/qos_slice/config.mk` and
  `flow/qos_hub/config.mk`, and several modules give `DOMAINS` its default each.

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
| setup at SS, top | 0 ps | +24.7 ps (trunk2) in sign-off with the clock trunk, on the previous hub views; -59.3 ps before it | runs: Top clock trunk |
| hold at FF | 0 ps | slice +8.1 ps, hub -0.4 ps, top -13.2 ps (trunk3; -40.6 ps before the trunk) | runs: Hub rebuilt; Top clock trunk |
| utilization, slice and hub | 52% | slice 51.8%, hub 51.9% placed; hub 59.4% routed, with its tree and hold buffers | runs: Routed slice and hub; hub whole sign-off run |
| SLVT share | at most 25% of cells | slice 10.4%, hub 11.3%, top 0% placed | same, and top placement |
| scan chain length | at most 300 flops | slice 256, hub 267, top 181 | same |
| channels and gaps | at most 12 um | 11.08 um | top placement, floorplan check |
| static IR drop | 1% per partition, 2% top | slice 0.77%; hub 1.16% on VSS at its rebuild (0.77% before); top 2.59% VDD and 2.26% VSS (trunk3; 18.1% before) | runs: Hub rebuilt; Top clock trunk |
| flat timing across levels | closes in every mode | fails in func and mbist: setup -25.2 ps at SS with the scan ports untimed there (-63.2 ps before), hold -34.0 ps at SS and -48.5 ps at FF; not run on the builds with the clock trunk | `make flat-timing` on the sign-off netlists of 2026-12-22 (runs: Scan ports in func and mbist) |
| test coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | `signoff run signoff/qos_top.toml --only bench,coverage,mutants` on commit 90acb20 |
| mutants caught | 26 of 30, 14 of 20 control | top draw 27 of 30 and 19 of 20; the slice's own draw 29 of 30 and 20 of 20 (`signoff run signoff/qos_slice.toml --only bench,coverage,mutants`); the hub's own draw 28 of 30 and 19 of 20 (`signoff run signoff/qos_hub.toml --only mutants`, runs: The hub's mutant draw and five new tests) | same |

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
| `make doc` | the documents in `doc/` |
| `make signoff` | every level from RTL to GDS, the sign-off command at each level, and the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the scan maps of every level, after `make signoff` |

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
