# Fiddlehead-QoS

Fiddlehead-QoS regulates request bandwidth and coherence traffic between four CPU and
accelerator clusters and four memory channels of an automotive SoC. Each cluster has a slice
that meters its requests against per-domain token buckets and parks what it cannot send yet in
SRAM. A hub merges the four slices onto the memory channels and fans home-agent snoops back out.
The top holds the AHB-Lite register port, the memory BIST controller and the pipeline stations.
It is implemented in ASAP7 at 900 MHz, with four copies of the slice partition, one hub
partition and 18 SRAM macros, with scan and memory BIST.

![Top layout: four slices along the south edge, the hub above them with its two staging SRAMs at the west end, the top's logic west of the hub and in the strip above the slices, and the keep-out at the north-east corner](runs/release_1_2_top.png)

The picture is the routed top of release 1.2 that the sign-off configuration names (variant
`base` of 2026-12-26, die 370.2 x 198.2 um), with the partitions' SRAMs, drawn by
`flow/qos_top/image.py` (`make top-image TOP_VARIANT=base FLOW_VARIANT=base`); grey marks are the top's own cells and
red its clock buffers, and the trunk runs down the gap west of the hub and along the station
strip.

**Release 1.2** is the RTL of commit `85aadd8`. Its tag `v1.2` is commit `eafb2f7`, which adds
only the release's documents and run records. It holds release 1.1's STATUS clear in `rtl/`
itself and mends three faults of release 1.1: a request passes its token test on the count
updated in its cycle, min(count + rate, burst*256), so a domain with a request always waiting
gets exactly its programmed rate; the configuration agent's read data is kept through `rst_n`,
so a read that meets an `rst_n` assertion ends with ERROR or OKAY with the register's value;
and `hresetn` enters one plain flop before the AHB-Lite slave's logic, so an asynchronous
assertion can no longer queue a partly loaded access. An access queued at the edge that first
samples `hresetn` low took its data from a master in reset and is withdrawn before launch, and
the outputs show their reset values until that flop is high again. Each mend has a test that
fails on the RTL before it and passes now: the bench's rate periods and bucket writes (in the
`egress` run), its `rst_n` sweep of a register read (in `reset_clk`), the reset entry check on
the top's netlist (`make reset-entry`), and three `hresetn` pulse checks in `reset_hclk`.
Commits after `v1.2` add a `reset_hclk` check of an access that waits behind one still pending
from before an `hresetn` pulse, mend the ECO stage's reading of marker reports, which no build
of release 1.2 runs, and copy the partitions' views into the views folder only where their
content changed, so that views written again unchanged no longer rebuild the top; the RTL and
what the layout flow builds are those of the release.

Release 1.2 is signed off by `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
`eafb2f7` (runs: Release 1.2 in one make). Its release runs of the sign-off command give
**SIGNOFF PASS** at `qos_slice` (29 checks), `qos_hub` (29) and `qos_top` (30, levels among
them), each with its lock and record checks passing; flat timing passes in every mode at SS and
FF, the project's own checks pass (`make signoff-checks`), and `make handoff` wrote the
hand-off views from that build (61 files, PIN ORDER, BIST MAP and SCAN MAP PASS). The command
ran twice in one build folder: the first invocation, from the empty folder on 2026-12-26 at
16:52, built every level to GDS and gave SIGNOFF PASS at all three, and was stopped by the end
of the machine's session during the project's checks; the second, the same command in the same
folder (2026-12-27 00:51 to 04:13, exit status 0), found the partitions' flow stages up to date,
ran the hub's swap ECO, both partitions' views and the top's flow again, and ran every sign-off
run and check again. Every level's final DEF and netlist and both partitions' views are byte
for byte those of the record runs of release 1.2 in another build folder, and every figure of
the sign-off reports equals theirs (runs: Release 1.2 from the RTL).

**Release 1.1** is commit `2ccb558` (tag `v1.1`). It makes the three STATUS flags of each slice
and of the hub write-1-to-clear, as an ECO on the routed partitions of release 1.0.1 (runs:
Release 1.1 as an ECO). Its RTL, testbench and model patches, the ECO script, its makefile and
its sign-off configurations are kept in `eco/release_1_1`, outside the build and CI; they run
at `2ccb558`, where `mk/eco.mk` applied the patches to copies and `rtl/` still held release
1.0.1. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of `2ccb558` with an empty
build folder (2026-12-25 10:58 to 14:49, 3 h 50 min on 15 cores) built release 1.0.1, the ECO
and the sign-off of both releases (runs: Release 1.1 in one make). Its release runs of the
sign-off command give **SIGNOFF PASS** at `qos_slice_1_1` (30 checks), `qos_hub_1_1` (30) and
`qos_top_1_1` (31, levels among them), each with its frozen check against the release 1.0.1
database passing, and at release 1.0.1's own `qos_slice`, `qos_hub` and `qos_top`. The slice
gained 12 cells and the hub 10, no cell moved, and 33 and 31 nets were routed again; the ECO's
DEF, netlists and timing views were byte for byte those of the earlier record runs of the ECO.
Flat timing closes at SS and FF in every mode on the ECO'd netlists and their extraction (setup
+49.9 ps at SS and hold +5.3 ps at FF at worst, as in release 1.0.1), the project's checks pass
on both releases, and `make handoff` on that build wrote the views of release 1.1 (61 files,
728 MB, PIN ORDER, BIST MAP and SCAN MAP PASS).

**Release 1.0.1** is commit `51f1d51`, the base of release 1.1. Its figures come from one `make signoff
SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder (2026-12-24 21:07 to
2026-12-25 01:03, 3 h 56 min on 15 cores): the release run of the sign-off command gives
**SIGNOFF PASS** at `qos_slice`, `qos_hub` and `qos_top`, flat timing passes in every mode at SS
and FF, and the project's own checks pass (runs: Release 1.0.1 in one make). Release 1.0
(commit `7ca8956`) gave the same figures from a build that took two runs of `make signoff`, the
first having stopped on `--record` given with `--release` (runs: Release 1.0). `make handoff`
wrote the hand-off views from the build of `51f1d51` (61 files, PIN ORDER, BIST MAP and SCAN MAP
PASS). From `7ca8956` to `51f1d51` only documents, the ECO
stage's whole-block mode (which `make signoff` does not use) and a makefile comment changed.
The release build of `2ccb558` rebuilt release 1.0.1 from an empty folder with the same
sign-off and flat timing figures (runs: Release 1.1 in one make).
`signoff/pending` is empty; what is still open is listed under Known weaknesses.

## Status

The die is 370.224 x 198.18 um (73,371 um2), as placed and routed at the top.

Release 1.2, the RTL of commit `85aadd8`, by the record runs `signoff run ... --record` on that
commit in one build folder from 2026-12-25 23:02 onward (runs: Release 1.2 from the RTL). The
release runs (`signoff run ... --release`) in the release build of `eafb2f7` gave every figure
below again, with SIGNOFF PASS at 29, 29 and 30 checks, the lock and record checks passing at
each level (runs: Release 1.2 in one make):

| level | stage reached | sign-off |
|---|---|---|
| slice | GDS, variant `base`, from synthesis at four threads | **SIGNOFF PASS** (`signoff run signoff/qos_slice.toml --record`, 28 checks, the record check not applicable in a recording run): setup +77.2 ps (`u_config.address_q[3]` to `g_domain[7].u_queue.eligible`, a bucket write), hold +7.5 ps, worst slew 254.4 ps, port skew 17.4 ps, clock slew 21.5 ps at TT, IR 0.28% (0.26% on VSS), DRC (36 of 117 windows), LVS, bench, coverage 100% of lines and 99.3% of branches, mutants 30 of 30 and 20 of 20 |
| hub | GDS of its swap ECO (variant `swap`: ten clock gates from RVT to LVT, one on to SLVT, for port skew and two launching flops from LVT to RVT for hold, no wire changed) on the base build, at four threads to placement and ten from the tree on (detailed route 3 h 52 min, clean after ten passes) | **SIGNOFF PASS** (`signoff run signoff/qos_hub.toml --record`, 28 checks): setup +17.7 ps, hold +3.1 ps, port skew 43.8 ps (62.3 ps before the clock gates' swaps), worst slew 310.5 ps, clock slew 31.1 ps at TT, IR 0.40% (0.43% on VSS), DRC (36 of 174 windows), LVS, bench, coverage 100% of lines and 99.2% of branches, mutants 28 of 30 and 19 of 20 |
| top | GDS, variant `base`, from synthesis at ten threads on both partitions' final views (2026-12-26 13:09 to 14:05; detailed route 35 min, 4,027 markers after the first pass and none after the fourth) | **SIGNOFF PASS** (`signoff run signoff/qos_top.toml --record`, 29 checks, levels among them): setup +93.4 ps (`cluster2_req_valid` into `u_slice2`), hold +15.1 ps, worst slew 317.1 ps, port skew 8.5 ps, clock slew 35.5 ps at TT, IR 1.39% (1.26% on VSS), DRC (152 of 760 windows, 2,923 s), LVS, bench, coverage 100% of lines and 99.2% of branches, mutants 28 of 30 and 19 of 20 |

Flat timing on the three sign-off runs' netlists and extraction (`make flat-timing` within `make
signoff-checks`, 2026-12-26 15:25 to 15:55, and with the same figures in the release build of
2026-12-27): setup +63.7 ps at SS from `cluster2_req_valid` into
`u_slice2` and hold +3.1 ps at FF from the hub's `bist_write_q` to a staging SRAM's `wen_in`, in
func and mbist; shift hold +36.8 ps at SS and +3.1 ps at FF. The same `make signoff-checks` gave
RESET XCHECK PASS on the top's RTL, on the top's netlist with both partitions' and on each
partition's, and SCAN SHIFT PASS, RESET ENTRY PASS, CHECK FLOORPLAN PASS and SCAN PORT PROOF PASS
at every level.

Releases 1.0.1 and 1.1 below were built from commit `2ccb558`, where `rtl/` held release
1.0.1 and the ECO of release 1.1 ran on its routed partitions.

| level | stage reached | sign-off |
|---|---|---|
| slice | GDS, variant `base`, from synthesis at four threads in the release build of `51f1d51` | **SIGNOFF PASS** (`signoff run signoff/qos_slice.toml --release`, 29 checks, the record check among them): setup +121.1 ps, hold +6.1 ps, worst slew 245.2 ps, port skew 21.7 ps, clock slew 22.9 ps at TT, IR 0.26%, DRC, LVS, bench, coverage and mutants |
| hub | GDS of its swap ECO (variant `swap`: three launching flops from LVT to RVT for one scan link's hold, no wire changed) on the base build, at four threads to placement and ten from the tree on, in the release build of `51f1d51` | **SIGNOFF PASS** (`signoff run signoff/qos_hub.toml --release`, 29 checks): setup +15.3 ps, hold +1.1 ps, port skew 51.7 ps, clock slew 29.0 ps at TT, no pin over the slew limit (worst 317.2 ps), IR 0.53%, DRC, LVS, bench, coverage and mutants |
| top | GDS, variant `base`, from synthesis at ten threads on the partitions' views, in the release build of `51f1d51`, with a slew margin of 40% and, in the flow only, an early derate of 0.90 on the partitions' views; no ECO | **SIGNOFF PASS** (`signoff run signoff/qos_top.toml --release`, 30 checks, levels among them): setup +80.0 ps, hold +12.5 ps, worst slew 299.4 ps, port skew 16.6 ps, clock slew 32.8 ps, IR 1.39% (1.26% on VSS), DRC (1,973 s), LVS, bench, coverage and mutants |

Release 1.1, in the release build of `2ccb558` (runs: Release 1.1 in one make; the ECO's runs: Release 1.1 as an ECO):

| level | stage reached | sign-off |
|---|---|---|
| slice | ECO on the routed `base`: 7 gates and 5 hold buffers in place of 20 fillers, 33 nets routed again | **SIGNOFF PASS** (`signoff run signoff/qos_slice_1_1.toml --release`, 30 checks, frozen, goals and record among them): setup +104.4 ps (a new path from `cfg_address[4]`), hold +6.0 ps, worst slew 246.1 ps on the new write strobe, DRC, LVS, equivalence with the patched RTL, bench, coverage 100% of lines, mutants 30 of 30 and 20 of 20 |
| hub | ECO on the routed `swap`: 8 cells (one an input buffer for `cfg_wdata[2]`) and 2 hold buffers in place of 16 fillers, 31 nets routed again | **SIGNOFF PASS** (`signoff run signoff/qos_hub_1_1.toml --release`, 30 checks): setup +15.3 ps, hold +1.1 ps, port skew 51.7 ps, DRC, LVS, equivalence, bench, mutants 28 of 30 and 19 of 20 |
| top | the database of release 1.0.1 unchanged, the partitions' new GDS merged (`make release-1-1-top`) | **SIGNOFF PASS** (`signoff run signoff/qos_top_1_1.toml --release`, 31 checks, levels and frozen among them, nothing added, moved or rerouted): setup +80.0 ps, hold +12.5 ps, IR 1.39%, DRC (1,569 s), LVS, bench, mutants 28 of 30 and 19 of 20 |

The release runs gave the figures of `runs/signoff.csv` to the digits recorded (the record check
of each level passed), so the file's rows, written by earlier `--record` runs on builds of the
same flow inputs at the same thread counts, stand for the release build.

## Known weaknesses

- Release 1.2's detailed routes are the longest stages: 3 h 52 min for the hub at ten threads
  alone and 4 h 18 min beside other runs (1 h 39 min in release 1.0.1's build), and 1 h 51 min
  to 2 h 13 min for the slice at four, from 21,703 and 9,391 markers after the first pass, so one
  `make signoff` from an empty folder takes about seven hours (an estimate from the stage
  times). No single invocation from an empty folder has run to its end: release 1.2's make
  signoff ran in two invocations in one folder, the first stopped by the end of the machine's
  session during the project's checks. The cause of the slower routes was not traced.
- The hub's port skew holds through threshold swaps of ten clock gates in its swap ECO (43.8 ps
  against 55.55 ps); the tree builder's balance of gated branches, which put three gates of one
  queue behind a delay buffer, was not changed. The flat hold figure at FF is +3.1 ps, on the
  hub's path from `bist_write_q` to a staging SRAM's `wen_in`, less than release 1.0.1's +5.3 ps.
- `hresetn` enters one plain flop, as `rst_n` does, with no second stage; an assertion inside
  that flop's setup window has one `hclk` period to resolve before the slave's logic reads it.
  The pin also reaches the AHB-Lite outputs through gates, a path timed as data from the pin's
  input budget to the outputs' budget. The reset entry check (`make reset-entry`) judges the
  netlist's structure only, for the reset ports it is given, with the partitions as black boxes
  at the top.
- The duplicates tool finds, in release 1.2's changes, the two modules of
  `tests/cases/reset_entry_case.v` (a case and its bad twin, alike on purpose), a netlist walk of
  `scripts/reset_entry.py` shaped like one in `scripts/netlist_graph.py`, and repeated setup
  lines in the bench's new STATUS and rate checks (`tb/qos_tb.sv`); none was refactored.
- Release 1.1 decodes the STATUS clear from the partitions' configuration pins, so the slice's
  worst setup path was a port path (+104.4 ps against +121.1 ps in release 1.0.1), and the
  new paths met hold only with hold buffers, which the ECO sized on the flow's extraction and
  estimates for the new nets.
- The slice's chains are still stitched by location with a hold margin of 15 ps; the hub's were
  stitched again by clock leaf, which cut its hold buffers (runs: Hub scan chains stitched again
  by clock leaf).
- The scan shift and reset checks simulate without delays (runs: the project's own scan shift
  and reset checks).
- The ECO stage's held mode (`ECO_ROUTE_HELD=1`, the default) routes the changed nets on a copy
  of the block cut to a window round them, with the held nets' clock rule cleared, and runs the
  router's checker in 20 um tiles of the whole block after each round. On the hub it took a
  3-net ECO from 41 min and 19.1 GB (whole block) to 27 s and 2.3 GB, and routed release 1.1's 28 and
  30 nets on the hub and the slice in two rounds each (runs: Route cost of an ECO; Release
  1.1 as an ECO). New wires keep the kit's 18 nm from held clock wires, not the clock rule's
  36 nm, and an ECO spread over the whole hub keeps most of it in the window and costs about as
  much as the whole-block route. In its 43-net trial one marker that the window route had not
  reported was found by the tile check after the first round and its rule was not kept. The
  whole-block mode (`ECO_ROUTE_HELD=0`) reads 1,056 spacing markers on M1 and M2 among the
  routed hub's untouched wires in every pass: the router reads routed clock wires back without
  their tapered ends and holds them to the clock rule's 36 nm where the route drew 18 nm, and
  sign-off's DRC finds nothing there. That mode therefore fails only on markers that name a
  routed net or a cell on one (runs: Route cost of an ECO). Sign-off's DRC sampled 36 of 174
  windows of the hub, which need not include the rerouted nets.
- The top's clock trunk goes round the hub, because global routing put no guide over the hub on
  any layer (cause not found), so the top's clock latency is 550 to 650 ps at SS and the 5%
  derates on it cost the input ports' budgets. The hub's pin padding and the trunk scale
  differently between corners, so the hub sits 15 to 35 ps early at FF (runs: Top clock trunk).
- Global route's estimate reads the slew of large and long nets lower than routing gives: the
  slice's 127-load select net rose 9% past the limit, and the top's long bus wires into
  `u_slice3` up to 25% past it, from coupling the estimate leaves out. The fix is margin, not a
  better estimate: 20% in the partitions and 40% in the top (runs: Slice slew and the top's long
  nets). In release 1.2 the hub's worst slew is 310.5 ps and the top's 317.1 ps, against 320 ps
  (runs: Release 1.2 from the RTL). No fanout limit is set in the flow.
- The partitions' fast views put the hub's outputs 7 ps later than flat timing does, which hid
  a hold miss of -3.5 ps into a station in an earlier build. Traced on 2026-12-24 (runs: The
  partitions' fast views and hold at the top): `write_timing_model` keeps one value for each
  arc, and the hub's early and late analyses differ by 7.6 ps on that arc because the kit's pin
  capacitances are ranges; the view lies 4 ps after the early analysis, and a further 3 ps
  against flat timing were not traced. The top's flow derates the views' launch by 10% early
  instead of 5% for its hold repair only; the top's sign-off keeps 5%, so its hold on paths
  launched in a partition reads up to about 7 ps optimistic, and flat timing is the figure that
  holds: in release 1.2, +3.1 ps at FF, the least of any mode, from the hub's `bist_write_q` to a
  staging SRAM's `wen_in` (runs: Release 1.2 from the RTL).
- Flat timing counts the port budgets from the top's own registers, as the top's sign-off run
  does; counted from all registers of the flat netlist (the SDC's mean there) they would move
  73 ps earlier at SS and 43.5 ps at FF (runs: Flat timing on the top with the clock trunk).
  The cluster inputs keep the least setup room in flat timing, +63.7 ps at SS in release 1.2
  (runs: Release 1.2 from the RTL), which the slice earns by repairing them against 630 ps in its
  flow where the specification gives 530 ps.
- The duplicates tool finds, in this build's changes, the new filter of scan chain heads in
  `flow/common/check_place.tcl` repeating the shape of the clock-gate filter beside it, and the
  buffer clones of `flow/common/split_leaves.tcl` repeating the SRAM leaf buffer of
  `flow/common/post_cts.tcl`, and in `flow/common/eco.tcl` the reading of the slew report for the driver upsizing repeats that of the swap-only mode; none was refactored.
- Six mutants of the two draws reach no port: the hub's 3, 5 and 92 and the top's 22, 29 and
  94. Each has an induction proof of equivalence (`make mutant-proofs`, in CI), but the
  sign-off tool does not read the proofs and still lists them as survivors. The proof for the
  hub's mutant 3, an entry clocked on the falling edge, holds because every input of the hub's
  queues changes at the rising edge. The half-cycle path that this mutant adds was not timed
  (runs: Surviving mutants of the hub's and the top's draws). The draws of release 1.1 on the
  patched RTL left the same six, and `make mutant-proofs` proves all six on the RTL of release
  1.2 (run of 2026-12-25, 6 passed).
- Several modules give `DOMAINS` its default each. The partitions' `VERILOG_FILES` filters
  (`%/qos_hub%.v`, `%/qos_slice%.v`) carry a second `%`, which make reads as a literal, so each
  partition's synthesis also reads the other partition's files; synthesis keeps only the named
  top's hierarchy, and the filter is left as it is, since the partitions' builds were made with it.

## Targets and results

Every figure names the run that made it. Figures of releases 1.0.1 and 1.1 come from their RTL
(frozen at commit `60fb170`, with release 1.1's patches), and those marked release 1.2 from the
RTL of commit `85aadd8` in the build of 2026-12-25 23:02 onward, from its record runs of
2026-12-26 (runs: Release 1.2 from the RTL), which the release runs of the release build of
`eafb2f7` on 2026-12-27 gave again, figure for figure (runs: Release 1.2 in one make); the testbench figures name the
commit of the testbench. "Placed" figures use estimated parasitics and ideal clocks, and every figure that
includes an SRAM rests on its typical-only model and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| memory requests per kcycle | at least 3960 | 4000 | `signoff run signoff/qos_top.toml --only lock,design,bench` (workload) |
| cluster snoops per kcycle | at least 3960 | 4000 | same |
| release latency | at most 10 cycles | 6 | same |
| memory BIST pass | at most 12,000 cycles | 1,290 from `mbist_start` | `make sim` (bist run, checked exactly) |
| setup at SS, slice | 0 ps | release 1.2 +77.2 ps; release 1.0.1 +121.1 ps routed, every mode; release 1.1 +104.4 ps (`signoff run signoff/qos_slice_1_1.toml --release`) | release 1.2: `signoff run signoff/qos_slice.toml --record` on commit `85aadd8`, 2026-12-26 (runs: Release 1.2 from the RTL); earlier releases: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| setup at SS, hub | 0 ps | release 1.2 +17.7 ps routed (swap ECO); releases 1.0.1 and 1.1 +15.3 ps | release 1.2: `signoff run signoff/qos_hub.toml --record` on commit `85aadd8`, 2026-12-26 (runs: Release 1.2 from the RTL); earlier releases: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| setup at SS, top | 0 ps | release 1.2 +93.4 ps routed, with the partitions as timing views (worst `cluster2_req_valid` into `u_slice2`); releases 1.0.1 and 1.1 +80.0 ps | release 1.2: `signoff run signoff/qos_top.toml --record` on commit `85aadd8`, 2026-12-26 (runs: Release 1.2 from the RTL); earlier releases: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| hold at FF | 0 ps | release 1.2 slice +7.5 ps, hub +3.1 ps, top +15.1 ps (worst over every mode and corner); releases 1.0.1 and 1.1 slice +6.1 and +6.0 ps, hub +1.1 ps, top +12.5 ps | release 1.2: the record runs of each level on commit `85aadd8`, 2026-12-26; earlier releases: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| utilization, slice and hub | 52% | release 1.2 slice 51.61%, hub 51.90% placed (placed cells, taps and macros over the core, as the flow reports it) | floorplan check (`scripts/check_floorplan.tcl`) on the placed databases of the release 1.2 build; the slice's clock-tree database reads 56.12% and fails it |
| SLVT share | at most 25% of cells | slice 10.4%, hub 11.3%, top 0% placed | same, and top placement |
| scan chain length | at most 300 flops | slice 256, hub 267, top 181 | same |
| cells as placed | about 112,000 in all (slice about 20,000 each, hub about 22,000, top about 10,000) | release 1.2: slice 34,875 each, hub 42,708, top 9,544: 191,752 in all, of which 154,937 are logic cells (buffers, taps, fill and ties aside: slice 29,102, hub 33,607, top 4,922); release 1.0.1 192,079 and release 1.1 192,137 in all | release 1.2: the record runs of each level on commit `85aadd8` (placed_cells and logic_cells); earlier releases: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| channels and gaps | at most 12 um | 11.08 um | top placement, floorplan check |
| static IR drop | 1% per partition, 2% top | release 1.2 slice 0.28%, hub 0.43%, top 1.39% (the worse supply each); release 1.1 slice 0.26%, hub 0.53%, top 1.39% | release 1.2: the record runs of each level on commit `85aadd8`, 2026-12-26; release 1.1: the release build of `2ccb558` (runs: Release 1.1 in one make) |
| flat timing across levels | closes in every mode | release 1.2 passes in func, shift and mbist at SS and FF: setup +63.7 ps at SS (cluster inputs), hold +3.1 ps at FF (the hub's `bist_write_q` to a staging SRAM); releases 1.0.1 and 1.1 setup +49.9 ps, hold +5.3 ps | release 1.2: `make flat-timing` within `make signoff-checks` on the record runs' netlists and extraction, 2026-12-26 (runs: Release 1.2 from the RTL); earlier releases: within `make signoff` in the release build of `2ccb558` (runs: Release 1.1 in one make) |
| test coverage | 90% of lines and branches | release 1.2 top 100% of lines, 99.2% of branches (354 of 357); slice 100% and 99.3%, hub 100% and 99.2%; the bench of commit `c3070bb`, after the release, reaches 355 of 357 branches at the top (99.4%), the slave's access behind a pending one among them, with the hub's `qos_hub_staging.v:201` and the slice's `qos_token_bucket.v:83` still missed | release 1.2: the record runs of each level on commit `85aadd8`, 2026-12-26; `c3070bb`: the function lane of `make ci` on a clean clone, 2026-12-26 |
| mutants caught | 26 of 30, 14 of 20 control | release 1.2: top draw 28 of 30 and 19 of 20 with the survivors 22, 29 and 94 as before (the command itself proved mutants 0 and 90 equivalent and set 8 aside under its assumptions), slice 30 of 30 and 20 of 20, hub 28 of 30 and 19 of 20 with the survivors 3, 5 and 92 as before; those six survivors have equivalence proofs (`make mutant-proofs`, in CI, passed on commit `85aadd8`; runs: Surviving mutants of the hub's and the top's draws) | the record runs of each level on commit `85aadd8`, 2026-12-26 (runs: Release 1.2 from the RTL) |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off: only its
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the
ASAP7 kit that ships with it, Verilator, Icarus Verilog, Python 3, KLayout and, for the protocol
models only, Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: functional sign-off with mutants, the lock and design checks of the partitions, the slice through global placement, early sign-off of every level, the reset entry check on the synthesized netlists, the floorplan check and the project's own checks with their bad inputs, in four lanes side by side (at most 14 threads; each step's log in `build/ci_logs`), ending with a table of step times and "ci: N passed, N failed"; "ci: 11 passed, 0 failed" in 890 s on a clean clone of `2f3c3cf` with an empty environment and the machine otherwise idle, in 1,038 s on one of `17970ac`, and in 2,254 s on one of `c370b36` at the lowest priority beside the hub's detailed route and the slice's sign-off run (the `top-29` proof's case searches 12 steps, 10 min 39 s alone; at 16 steps it took about 50 min) |
| `make sim` | the twelve testbench runs in Verilator |
| `make reset-entry` | the reset entry check of a level's final netlist (`RESET_ENTRY_DESIGN`), with `-synth` on the top's synthesized netlist and `-case` on its bad input |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants, and with `-case` the changes each proof must reject |
| `make doc` | the documents in `doc/` |
| `make signoff` | every level from RTL to GDS, the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--release` makes its sign-off runs release runs. Release 1.1 took 3 h 51 min in one invocation from an empty folder on 15 cores at `2ccb558`, its ECO included (runs: Release 1.1 in one make); release 1.2's first invocation at `eafb2f7` reached the top's GDS after 6 h 26 min, its hub detailed route alone 4 h 18 min, and was stopped during the checks by the end of the machine's session; the second in the same folder took 3 h 23 min, the top's flow, every sign-off run and the checks among it (runs: Release 1.2 in one make) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and the timed SDC of every level, with the pin orders, the BIST map and the scan chain map traced in the netlists, after `make signoff`, into `build/handoff`; it handed off release 1.2 from the release build on 2026-12-27 (61 files, 730 MB, PIN ORDER PASS at every level, BIST MAP PASS and SCAN MAP PASS; the same views as the record build's, time stamps aside) and, at `2ccb558`, release 1.1 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | the RTL, one module per file, and the models of the two register files |
| `tb/`, `model/` | the top testbench and its reference model |
| `eco/` | release 1.1's patches, ECO script, makefile and sign-off configurations, outside the build; they run at `2ccb558` |
| `formal/` | the Murphi message and cycle models |
| `constraints/` | one SDC per level for the func, shift and mbist modes |
| `flow/` | the implementation flow of each level on OpenROAD-flow-scripts |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `scripts/` | the project's own checks: floorplan and scan targets, reset X-check, reset entry, scan shift, flat timing |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs on which the project's own checks are seen to fail |
