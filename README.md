# Fiddlehead-QoS

Fiddlehead-QoS regulates request bandwidth and coherence traffic between four CPU and
accelerator clusters and four memory channels of an automotive SoC. Each cluster has a slice
that meters its requests against per-domain token buckets and parks what it cannot send yet in
SRAM. A hub merges the four slices onto the memory channels and fans home-agent snoops back out.
The top holds the AHB-Lite register port, the memory BIST controller and the pipeline stations.
It is implemented in ASAP7 at 900 MHz, with four copies of the slice partition, one hub
partition and 18 SRAM macros, with scan and memory BIST.

![Top layout: four slices along the south edge, the hub above them with its two staging SRAMs at the west end, the top's logic west of the hub and in the strip above the slices, and the keep-out at the north-east corner](runs/qos_top_layout.png)

The picture is the routed top of the build of 2026-12-22 on the final partition views (die 370.2 x 198.2 um), drawn by `flow/qos_top/image.py` (`make top-image`); grey marks
are the top's own cells and red its clock buffers.

The design is **not signed off**. The open items are listed below and in `signoff/pending`.

## Status

The RTL is frozen at commit `60fb170`: every later change to a level's logic goes through an
ECO on its routed database. The die is 370.224 x 198.18 um (73,371 um2), as placed and
routed at the top.

| level | stage reached | sign-off |
|---|---|---|
| slice | routed, GDS (build of 2026-12-22) | **SIGNOFF PASS** (`signoff run signoff/qos_slice.toml`, 28 checks pass), against the figures that its run with `--record` wrote to `runs/signoff.csv` (runs: Hub and top on the final views) |
| hub | routed, GDS, chains stitched by clock leaf, M5 straps over its SRAMs (runs: Hub and top on the final views) | whole run: FAIL on hold (-0.8 ps at FF on one scan link), slew (6 pins over 320 ps), clock slew at TT (29 pins over 60 ps) and port skew (one register 0.2 ps over), and the record; 22 checks pass, among them setup, IR (0.77%), gate-level simulation, the mutant draw (28 of 30), DRC and LVS |
| top | routed, GDS, on the final views of both partitions (runs: Hub and top on the final views) | whole run: FAIL on setup (-59.3 ps at SS, 31 endpoints), hold (-40.6 ps at FF, 374 endpoints from the slices into the stations), slew (5 pins), IR (18.1% at the clock's entry), the partitions' misses and the record; LVS, macros, power, clocks, gate-level simulation and coverage among the checks that pass |

## Known weaknesses

- The slice's chains are still stitched by location with a hold margin of 15 ps; the hub's were
  stitched again by clock leaf, which cut its hold buffers (runs: Hub scan chains stitched again
  by clock leaf).
- The scan shift and reset checks simulate without delays (runs: the project's own scan shift
  and reset checks).
- The ECO stage on a routed partition (`make hub-eco`, `make slice-eco`) stopped in detailed
  route on two pins without access points in its test on the slice, and on the hub its detailed
  route of 66 nets ran as a whole first pass and was stopped (runs: Stage test of the ECO on a
  routed partition), so the hub's last misses were not mended by ECO.
- The project's floorplan check fails on the hub: staging SRAM 0 has its pins toward the 12 um
  strip of logic at the west edge, the nearer core edge (runs: Hub and top on the final views).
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
| setup at SS, hub | 0 ps | +3.3 ps routed, func and mbist; hold -0.8 ps at FF | hub whole sign-off run on the final database (runs: Hub and top on the final views) |
| setup at SS, top | 0 ps | +111.5 ps placed; -59.3 ps in sign-off, routed on the final views | runs: Top placement; Hub and top on the final views |
| hold at FF | 0 ps | slice +8.1 ps, hub -0.8 ps, top -40.6 ps (each level's sign-off run) | runs: Hub and top on the final views |
| utilization, slice and hub | 52% | slice 51.8%, hub 51.9% placed; hub 59.4% routed, with its tree and hold buffers | runs: Routed slice and hub; hub whole sign-off run |
| SLVT share | at most 25% of cells | slice 10.4%, hub 11.3%, top 0% placed | same, and top placement |
| scan chain length | at most 300 flops | slice 256, hub 267, top 181 | same |
| channels and gaps | at most 12 um | 11.08 um | top placement, floorplan check |
| static IR drop | 1% per partition, 2% top | slice 0.77%; hub 0.77% (1.15% before its SRAM straps); top 18.1% on VDD at the clock's entry | slice and hub whole sign-off runs (runs: Hub and top on the final views) |
| flat timing across levels | closes in every mode | fails in every mode: setup -63.2 ps at SS (func, mbist), hold -34.0 ps at SS and -48.5 ps at FF (every mode) | `make flat-timing` on the sign-off runs of the build of 2026-12-22 (runs: Hub and top on the final views) |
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
