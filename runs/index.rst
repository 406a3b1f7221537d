Runs
====

Each row is one flow run that decided something. Timing is the slow corner of the committed SDC
in func mode with 5% derates and 33 ps of setup uncertainty; hold is the fast corner. Before the
clock tree the clocks are ideal and the parasitics are estimated. A dash means the stage did not
produce that figure. The records beside this page give the cause, the fix and the tool lines.

.. list-table::
   :header-rows: 1

   * - level, run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice, DOMAINS 16
     - global route
     - +5.1
     - 0
     - not read
     - 0
     - -
     - not read
     - Partition placement at DOMAINS 16 and 8
   * - hub, DOMAINS 16
     - placement
     - -24.9
     - -107
     - -
     - -
     - -
     - not read
     - Partition placement at DOMAINS 16 and 8
   * - slice, DOMAINS 8
     - placement
     - +99.6
     - 0
     - -
     - -
     - -
     - 4,382
     - Partition placement at DOMAINS 16 and 8
   * - hub, DOMAINS 8
     - placement
     - +27.6
     - 0
     - -
     - -
     - -
     - 7,302
     - Partition placement at DOMAINS 16 and 8
   * - top, interim views
     - placement
     - -32.5
     - -32.5
     - -
     - -
     - -
     - not read
     - Top placement with the partitions as hardened blocks
   * - top, partition views
     - placement
     - +111.5
     - 0
     - +10.0
     - -
     - -
     - not read
     - Top placement with the partitions as hardened blocks
   * - slice, DOMAINS 8, resized
     - final (GDS)
     - +30.6 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0
     - 4,822
     - Routed slice and hub
   * - slice, scan outputs buffered
     - final (GDS)
     - +49.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - not read
     - Routed slice and hub
   * - hub, DOMAINS 8, resized
     - detailed route, first pass
     - +0.1 (global route)
     - 0
     - +12.3 (global route)
     - 0
     - 24,875 markers
     - not read
     - Routed slice and hub
   * - top, clock-tree views
     - final (GDS)
     - -9.7
     - not read
     - +3.9 (FF)
     - 0
     - 0
     - not read
     - Top clock tree and routing with the partitions as hardened blocks
   * - top, balance on global-route wires (trial)
     - final (GDS)
     - -44.4
     - not read
     - -28.6 (SS), -22.4 (FF)
     - 0
     - 0
     - not read
     - Top clock tree and routing with the partitions as hardened blocks
   * - top, scripted ECO on the routed top (stage test)
     - ECO, detailed route
     - -1.3
     - not read
     - +14.6 (FF)
     - -
     - 0
     - not read
     - Top clock tree and routing with the partitions as hardened blocks
   * - slice, build of 2026-12-22
     - final (GDS)
     - +49.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 4,814 (sign-off)
     - Hub and top on the final views
   * - hub, SRAM straps and repair margins
     - final (GDS)
     - +3.3 (sign-off)
     - 0
     - -0.8 (sign-off, FF)
     - 0
     - 0
     - 8,383 (sign-off)
     - Hub and top on the final views
   * - top, final views
     - final (GDS)
     - -59.3 (sign-off)
     - -737.5
     - -40.6 (sign-off, FF)
     - 0
     - not read
     - not read
     - Hub and top on the final views
   * - hub, build of 2026-12-23 (rebuilt from macro placement)
     - routed, GDS
     - +29.9 (global route)
     - 0
     - -0.4 (sign-off, FF)
     - 0
     - 0 (first pass 21,625)
     - not read
     - Hub rebuilt
   * - top, trunk2 (clock trunk, port at the gap, old views)
     - routed, GDS
     - +24.7 (sign-off)
     - 0
     - -8.8 (sign-off, FF)
     - 0
     - 0 (first pass 3,078)
     - not read
     - Top clock trunk
   * - top, trunk3 (denser mesh, hold margin 30 ps, old views)
     - routed, GDS
     - +19.0 (flow, final)
     - 0
     - -13.2 (sign-off, FF)
     - 0
     - 0 (first pass 3,408)
     - not read
     - Top clock trunk
   * - hub, eco_swap2 (threshold swaps on the routed hub of 2026-12-22)
     - GDS
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - -
     - not run
     - not read
     - Stage test of the ECO on a routed partition
   * - top, trunk5 (third build with the trunk: 48 um segments, rebuilt hub's views), as base
     - GDS
     - +4.0 (sign-off, SS)
     - 0
     - +11.8 (sign-off, FF)
     - -
     - passes (sign-off, 152 of 760 windows)
     - not read
     - Flat timing on the top with the clock trunk
   * - hub, eco (ECO on the rebuilt hub: gates sized, clock cells to straps, new route)
     - GDS
     - -3.3 (sign-off, mbist SS)
     - -
     - -37.7 (sign-off, FF)
     - -
     - fails (29 markers; 395 opens, 16 shorts)
     - not read
     - ECO on the rebuilt hub
   * - top, eco7 (ECO on base: slew driver BUFx3 to BUFx8, whole-block route)
     - GDS
     - +3.9 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - -
     - see the record
     - not read
     - ECO stage: held wires with their patches, budgets read again, and the top's slew pin
   * - hub, eco9 (second ECO: held wires with patches, budgets read again)
     - GDS
     - -35.5 (sign-off, SS, gating checks)
     - -
     - -10.6 (sign-off, FF)
     - -
     - fails (51 markers; 6 shorts, 223 corner spacing in the routing check)
     - not read
     - ECO stage: held wires with their patches, budgets read again, and the top's slew pin
   * - slice, build from an empty folder (2026-12-24)
     - final (GDS)
     - +112.7 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 4,804 (sign-off)
     - Rebuild from an empty build folder: the tree stage, the cluster input budget and the ECO's rule check
   * - hub, build from an empty folder, swap ECO (2026-12-24)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +1.1 (sign-off, worst corner)
     - 0
     - 0
     - 8,476 (sign-off)
     - Rebuild from an empty build folder: the tree stage, the cluster input budget and the ECO's rule check
   * - top, base on the final views (2026-12-24, slew margin 20%)
     - GDS
     - +73.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF); -3.5 flat
     - 0
     - not run
     - not read
     - Slice slew and the top's long nets
   * - top, trial (slew margin 40%, partition views derated 0.90 early in the flow)
     - GDS
     - +73.9 (sign-off, SS)
     - 0
     - +15.7 (sign-off, FF); +5.3 flat
     - 0
     - not run
     - not read
     - Slice slew and the top's long nets
   * - slice, slew margin 20% (2026-12-24)
     - final (GDS)
     - +121.1 (sign-off, SS)
     - 0
     - +6.1 (sign-off, worst corner)
     - 0
     - 0
     - 4,805 (sign-off)
     - Slice slew and the top's long nets
   * - top, base on the slice's new views (2026-12-24)
     - final (GDS)
     - +80.0 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF); +5.3 flat
     - 0
     - 0
     - 1,349 (sign-off)
     - Slice slew and the top's long nets
   * - slice, release build of 7ca8956 (2026-12-24)
     - final (GDS)
     - +121.1 (sign-off, SS)
     - 0
     - +6.1 (sign-off, worst corner)
     - 0
     - 0
     - 4,805 (sign-off)
     - Release 1.0
   * - hub, release build of 7ca8956, swap ECO (2026-12-24)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +1.1 (sign-off, worst corner)
     - 0
     - 0
     - 8,476 (sign-off)
     - Release 1.0
   * - top, release build of 7ca8956 (2026-12-24)
     - final (GDS)
     - +80.0 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF); +5.3 flat
     - 0
     - 0
     - 1,349 (sign-off)
     - Release 1.0
   * - slice, release build of 51f1d51 in one make (2026-12-24)
     - final (GDS)
     - +121.1 (sign-off, SS)
     - 0
     - +6.1 (sign-off, worst corner)
     - 0
     - 0
     - 4,805 (sign-off)
     - Release 1.0.1 in one make
   * - hub, release build of 51f1d51 in one make, swap ECO (2026-12-24)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +1.1 (sign-off, worst corner)
     - 0
     - 0
     - 8,476 (sign-off)
     - Release 1.0.1 in one make
   * - top, release build of 51f1d51 in one make (2026-12-24)
     - final (GDS)
     - +80.0 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF); +5.3 flat
     - 0
     - 0
     - 1,349 (sign-off)
     - Release 1.0.1 in one make
   * - hub, ECO with one hold buffer on the base of release 1.0, whole-block route (2026-12-25)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +4.3 (sign-off, worst corner)
     - 0
     - 0 (router: 1,056 markers among untouched nets)
     - not read
     - ECO with a new cell on the routed hub
   * - hub, the same ECO routed on a window round its 3 nets (2026-12-25)
     - final (GDS)
     - +11.4 (flow report)
     - 0
     - +3.3 (flow report)
     - 0
     - 0 (router and sign-off routing and DRC)
     - not read
     - Route cost of an ECO
   * - slice, release 1.1 ECO on release 1.0.1, AND4x1 strobe (2026-12-25)
     - final (GDS)
     - +46.8 (sign-off, SS)
     - 0
     - +6.0 (sign-off, worst corner)
     - 0
     - 0 (sign-off; slew 352 ps on the strobe, 74 nets rerouted)
     - 4,805.6
     - Release 1.1 as an ECO
   * - hub, release 1.1 ECO on release 1.0.1, first run (2026-12-25)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +0.7 (sign-off, worst corner)
     - 0
     - 0 (sign-off)
     - 8,477.2
     - Release 1.1 as an ECO
   * - slice, release 1.1 ECO, AND4x2 strobe (2026-12-25)
     - final (GDS)
     - +104.4 (sign-off, SS)
     - 0
     - +6.0 (sign-off, worst corner)
     - 0
     - 0 (sign-off)
     - 4,805.6
     - Release 1.1 as an ECO
   * - hub, release 1.1 ECO, second run (2026-12-25)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +1.1 (sign-off, worst corner)
     - 0
     - 0 (sign-off)
     - 8,477.2
     - Release 1.1 as an ECO
   * - slice, release 1.1 in the release build of 2ccb558 in one make (2026-12-25)
     - final (GDS)
     - +104.4 (sign-off, SS)
     - 0
     - +6.0 (sign-off, worst corner)
     - 0
     - 0 (sign-off)
     - 4,805.6
     - Release 1.1 in one make
   * - hub, release 1.1 in the release build of 2ccb558 in one make (2026-12-25)
     - final (GDS)
     - +15.3 (sign-off, SS)
     - 0
     - +1.1 (sign-off, worst corner)
     - 0
     - 0 (sign-off)
     - 8,477.2
     - Release 1.1 in one make
   * - top, release 1.1 in the release build of 2ccb558 in one make (2026-12-25)
     - final (GDS)
     - +80.0 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF); +5.3 flat
     - 0
     - 0 (sign-off)
     - 1,349 (sign-off)
     - Release 1.1 in one make
   * - slice, release 1.2 from the RTL, three adders in the token test (2026-12-25)
     - placement (stopped)
     - -
     - -
     - -
     - -
     - -
     - 5,588 placed with macros (52.8%)
     - Release 1.2 from the RTL
   * - slice, release 1.2 from the RTL (2026-12-25)
     - final (GDS)
     - +77.2 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 (sign-off, 36 of 117 windows)
     - 4,784.8 (sign-off)
     - Release 1.2 from the RTL
   * - hub, release 1.2 from the RTL, swap ECO (2026-12-26)
     - final (GDS), SIGNOFF FAIL on port skew (62.3 ps against 55.55)
     - +19.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, worst corner)
     - 0
     - 0 (sign-off, 36 of 174 windows)
     - 8,476.7 (sign-off)
     - Release 1.2 from the RTL
   * - hub, release 1.2, swap ECO with skew swaps (2026-12-26)
     - final (GDS), SIGNOFF PASS, port skew 43.8 ps
     - +17.7 (sign-off, SS)
     - 0
     - +3.1 (sign-off, worst corner)
     - 0
     - 0 (sign-off, 36 of 174 windows)
     - 8,476.7 (sign-off)
     - Release 1.2 from the RTL
   * - top, release 1.2 from the RTL of ``8b75307`` (2026-12-26 10:03)
     - final (GDS), no sign-off run
     - +42.2 (flow)
     - 0 (flow)
     - -
     - -
     - 0 (router)
     - -
     - Release 1.2 from the RTL
   * - top, release 1.2 from the RTL of ``85aadd8`` (2026-12-26 13:09)
     - final (GDS), SIGNOFF PASS
     - +93.4 (sign-off, SS)
     - 0
     - +15.1 (sign-off, worst corner)
     - -
     - 0 (sign-off, 152 of 760 windows)
     - 1,318.8 (sign-off, the top's own cells)
     - Release 1.2 from the RTL
   * - slice, release 1.2 in one make from a clean clone of ``eafb2f7`` (2026-12-26 and 27)
     - final (GDS), SIGNOFF PASS (release run)
     - +77.2 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 (sign-off, 36 of 117 windows)
     - 4,784.8 (sign-off)
     - Release 1.2 in one make
   * - hub, release 1.2 in one make from a clean clone of ``eafb2f7``, swap ECO (2026-12-26 and 27)
     - final (GDS), SIGNOFF PASS (release run), port skew 43.8 ps
     - +17.7 (sign-off, SS)
     - 0
     - +3.1 (sign-off, worst corner)
     - 0
     - 0 (sign-off, 36 of 174 windows)
     - 8,476.7 (sign-off)
     - Release 1.2 in one make
   * - top, release 1.2 in one make from a clean clone of ``eafb2f7`` (2026-12-26 and 27)
     - final (GDS), SIGNOFF PASS (release run)
     - +93.4 (sign-off, SS)
     - 0
     - +15.1 (sign-off, worst corner)
     - -
     - 0 (sign-off, 152 of 760 windows)
     - 1,318.8 (sign-off, the top's own cells)
     - Release 1.2 in one make

Other records: *First synthesis and the choice of DOMAINS* (cell counts at DOMAINS 8 to 24),
*Snoop throughput in the workload run* (the testbench's throughput figures before and after the
snoop credit loop was shortened), *Early sign-off on the placed levels*, the project's own scan
shift and reset checks on the netlists, the testbench's start-up faults in the gate-level
runs, *The bist run's stuck-at cell at gate level* (the fault the bench never armed in a
flattened netlist), *The hub's mutant draw and five new tests*, *Surviving mutants of the hub's and the top's draws*
(a new BIST test and six equivalence proofs), *Stage test of the ECO on a routed partition*
(threshold swaps work, the window route does not finish yet), *Scan ports in func and mbist*,
*ECO on the rebuilt hub*, *Flat timing on the top with the clock trunk*, *ECO stage: held
wires with their patches, budgets read again, and the top's slew pin*, *Slice slew and the
top's long nets*, *The partitions' fast views and hold at the top*, *Release 1.0*, *Release 1.0.1 in one
make*, *ECO with a new cell on the routed hub*, *Route cost of an ECO*, *Release 1.1 as an
ECO*, *Release 1.1 in one make* (release 1.0.1 and 1.1 from an empty folder, with their
sign-off, checks and hand-off), *Release 1.2 from the RTL* (four RTL mends, their tests
before and after, the new layout, the hub's skew swaps and the sign-off of every level) and
*Release 1.2 in one make* (release 1.2 by ``make signoff`` from a clean clone in two invocations
in one build folder, with its sign-off, checks and hand-off).
