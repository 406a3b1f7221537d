Release 1.2 in one make
=======================

The build is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``eafb2f7``
(tag ``v1.2``) with ``build`` linked to a new, empty folder under ``/var/cache``, started
2026-12-26 16:52:49 on 15 cores and 47 GB. It makes the release's sign-off runs release runs,
as for releases 1.0.1 and 1.1.

The command ran twice in that folder. The first invocation built both partitions and the top to
GDS from the empty folder and gave SIGNOFF PASS at the slice, the hub and the top by 00:34 on
2026-12-27; it was then stopped by the end of the machine's session while ``make
signoff-checks`` ran (its log ends in the reset X-check of the top's netlist), so it has no
exit status. The same command in the same folder, from 2026-12-27 00:51:10 to 04:13:44,
ran to the end with exit status 0 (3 h 22 min 34 s wall, largest process 13.3 GB, from
``/usr/bin/time -v``). It found the partitions' flow stages up to date, and ran again the
hub's base extraction, its swap ECO, the views of both partitions, the top's flow from
synthesis, all three sign-off runs and all of the project's checks. ``make handoff`` followed in
that folder (04:14 to 04:15). Release 1.2 is signed off on the second invocation's runs.

The record runs of release 1.2 (runs: *Release 1.2 from the RTL*) came from stages run by their
own targets in another build folder. This build is the same flow from the same commit at the
same thread counts, so each stage here can be compared with that folder's.

Stage times
-----------

From the flow's logs of the first invocation (wall time). The partitions ran side by side, the slice at
four threads and the hub at four to placement and ten from the tree on, and the top at ten on
the partitions' views once both had them.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - tree and global route
     - detailed route
     - to GDS and report
   * - slice
     - 16:52 to 17:07, 15 min
     - 17:07 to 17:25, 18 min
     - 17:25 to 19:16, 1 h 50 min 39 s (9,391 markers after the first pass, 914 after the
       second, none after the last)
     - 19:16 to 19:23, GDS, report and the three timing views
   * - top
     - 22:25 to 22:36, 11 min
     - 22:36 to 22:41, 6 min
     - 22:41 to 23:15, 33 min 21 s at ten threads (4,027, 305, 175 and 0 markers)
     - 23:15 to 23:19
   * - hub
     - 16:52 to 17:15, 23 min
     - 17:15 to 17:38, 23 min
     - 17:38 to 21:56, 4 h 17 min 38 s at ten threads (21,703 markers after the first
       pass, 13 after the fifth to seventh, none after the tenth)
     - 21:56 to 22:05, fill, GDS and report; then the base's extraction by the sign-off
       command, the swap ECO (22:09 to 22:22: 11 skew swaps on 10 clock gates and 2 hold swaps,
       no wire changed) and the three timing views by 22:25

The hub's detailed route ran beside the slice's route and sign-off run, a testbench build and a
run of ``make ci`` at the lowest priority, and its first three passes took 45, 76 and 61 minutes
against 43, 59 and 50 in the record build, where it ran alone. Its marker counts after each pass
were those of the record build (21,703, 3,246 and 2,539 after the first three).

Same results as the record build
--------------------------------

The synthesized netlists of both partitions equal the record build's apart from the source
paths in their ``src`` attributes (``diff`` after removing the checkout's path). Every figure of
the flow's metrics files from global placement to global route (``3_3_place_gp`` to
``5_1_grt``) equals the record build's at both partitions, and the slice's final DEF, netlist
and SDC are byte for byte the record build's (``cmp``). The hub's base DEF, netlist and SDC after
detailed routing are also byte for byte the record build's, and its router's marker counts
after each of the ten passes were the record build's. The swap ECO made the record build's
11 skew swaps and 2 hold swaps, and the hub's swap DEF, netlist and SDC and all eight timing
views and abstracts of both partitions (LEF and the fast, typical and slow Liberty) are byte for
byte the record build's. So are the top's final DEF, netlist and SDC.

The second invocation
---------------------

From its log and the flow's logs (wall time, 2026-12-27):

- 00:51 to 00:52: both partitions' flow stages up to date; their GDS merges ran again (seconds
  each; the layouts equal the record build's, see below).
- 00:51 to 00:59: the hub base's extraction by the sign-off command (``--only parasitics``).
- 00:59 to 01:14: the hub's swap ECO, with the same 11 skew swaps on 10 clock gates and 2 hold
  swaps as the first invocation and the record build; its DEF and netlist byte for byte theirs.
- 00:52 to 00:54 and 01:15 to 01:18: the slice's and the hub's timing views and abstracts, byte
  for byte the first invocation's.
- 01:18 to 02:13: the top's flow again from synthesis, since the views had been written again
  with new dates; detailed route 01:35 to 02:09 (34 min 28 s at ten threads, 4,027, 305, 175
  and 0 markers). The top's final DEF, netlist and SDC are byte for byte the first
  invocation's and the record build's (``cmp``).
- Sign-off runs: slice 00:54 to 01:27, hub 01:18 to 02:01, top 02:13 to 03:18 (its DRC 3,919 s
  and LVS 2,105 s beside the others).
- 03:18 to 04:13: ``make signoff-checks``.

Writing the views again with equal content cost the top's rebuild (55 minutes). The views are
now copied into the views folder only where their content changed (commit ``1afe643``, after
the release).

Sign-off
--------

Each level's run is ``signoff run signoff/NAME.toml --release``, without ``--record``, within
the make. The second invocation's runs:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold (worst)
     - figures against the record runs
   * - qos_slice
     - SIGNOFF PASS, 29 checks, lock and record among them (00:54 to 01:27)
     - +77.2 ps
     - +7.5 ps
     - every figure of the report equal, bench and runtimes aside; record check passed
   * - qos_hub (swap)
     - SIGNOFF PASS, 29 checks, lock and record among them (01:18 to 02:01)
     - +17.7 ps
     - +3.1 ps
     - every figure of the report equal, bench and runtimes aside (port skew 43.8 ps, worst
       slew 310.5 ps, IR 0.43%); record check passed
   * - qos_top
     - SIGNOFF PASS, 30 checks, lock, levels and record among them (02:13 to 03:18)
     - +93.4 ps
     - +15.1 ps
     - every figure of the report equal, bench and runtimes aside (port skew 8.5 ps, worst
       slew 317.1 ps, IR 1.39%, branches 99.2%); record check passed

The first invocation's runs gave the same verdicts and figures: slice 19:23 to 19:56, hub 22:25
to 23:08, top 23:19 to 00:34. Its slice run counted 28 checks, since its lock check found no
locked copy of the limits where the clone lay and was marked not applicable; the lock check run
alone from the clone (``signoff run signoff/qos_slice.toml --only lock``) passed at 20:19 once
the copy could be found, and passed within the second invocation's slice run.

The record check passed at each level: every recorded figure equals the row of
``runs/signoff.csv``, whose rows the record runs of release 1.2 wrote, so those rows stand for
this build.

The project's checks
--------------------

``make signoff-checks`` within the second invocation, 03:18 to 04:13: RESET XCHECK PASS four
times (the top's RTL, the top's netlist with both partitions', each partition's netlist), SCAN
SHIFT PASS three times, RESET ENTRY PASS three times, CHECK FLOORPLAN PASS three times, SCAN
PORT PROOF PASS three times (136, 20 and 48 scan inputs) and FLAT TIMING PASS. The flat figures
on the three sign-off runs' netlists and extraction equal those of the record build:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - func
     - +63.7 ps (``cluster2_req_valid`` into ``u_slice2``)
     - +18.6 ps
     - +287.2 ps
     - +3.1 ps (the hub's ``bist_write_q`` to a staging SRAM's ``wen_in``)
   * - shift
     - +7,299.2 ps
     - +36.8 ps
     - +7,530.4 ps
     - +3.1 ps
   * - mbist
     - +63.7 ps
     - +18.6 ps
     - +287.2 ps
     - +3.1 ps

Hand-off
--------

``make handoff`` on this build, 04:14 to 04:15: PIN ORDER PASS at each level, BIST MAP PASS and
SCAN MAP PASS; 61 files, 730 MB in ``build/handoff``. Against the hand-off of the record build,
the same 61 files: the netlists, LEF and Liberty files byte for byte; the SPEF files apart from
their ``*DATE`` line; the top's timed SDC files apart from the order of two derate lines (equal
once sorted); and the three GDS files, which differ in their time stamps, equal as layouts
(klayout's ``LayoutDiff`` on each pair).

Not run
-------

The second invocation started from the first one's folder, not from an empty one; no single
invocation from an empty folder ran to its end. A new one would take about seven hours at
present route times (the partitions' detailed routes alone 1 h 50 min and 4 h 18 min here).
