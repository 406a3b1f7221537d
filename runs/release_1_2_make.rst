Release 1.2 in one make
=======================

The build is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``eafb2f7``
(tag ``v1.2``) with ``build`` linked to a new, empty folder under ``/var/cache``, started
2026-12-26 16:52:49 on 15 cores and 47 GB. It makes the release's sign-off runs release runs,
as for releases 1.0.1 and 1.1. At 00:35 on 2026-12-27, when this
record was last written, the make had built both partitions and the top to GDS and given
SIGNOFF PASS at the slice, the hub and the top, and was running the project's checks. ``make
handoff`` had not yet run in this build.

The record runs of release 1.2 (runs: *Release 1.2 from the RTL*) came from stages run by their
own targets in another build folder. This build is the same flow from the same commit at the
same thread counts, so each stage here can be compared with that folder's.

Stage times
-----------

From the flow's logs of this build (wall time). The partitions ran side by side, the slice at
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

Sign-off
--------

Each level's run is ``signoff run signoff/NAME.toml --release``, without ``--record``, within
the make. All three had ended by 00:34.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold (worst)
     - figures against the record runs
   * - qos_slice
     - SIGNOFF PASS, 28 checks (19:23 to 19:56)
     - +77.2 ps
     - +7.5 ps
     - every figure of the report equal, bench and runtimes aside; record check passed (30
       of 30 items)
   * - qos_hub (swap)
     - SIGNOFF PASS, 29 checks, lock and record among them (22:25 to 23:08)
     - +17.7 ps
     - +3.1 ps
     - every figure of the report equal, bench and runtimes aside (port skew 43.8 ps, worst
       slew 310.5 ps, IR 0.43%); record check passed
   * - qos_top
     - SIGNOFF PASS, 30 checks, lock, levels and record among them (23:19 to 00:34)
     - +93.4 ps
     - +15.1 ps
     - every figure of the report equal, bench and runtimes aside (port skew 8.5 ps, worst
       slew 317.1 ps, IR 1.39%, branches 99.2%); record check passed

The slice's run counts 28 checks, not 29 as in release 1.1's release runs, because its lock
check found no locked copy of the limits where the clone lay and was marked not applicable.
The same check, ``signoff run signoff/qos_slice.toml --only lock`` from the clone, passed at
20:19 (2 of 2 items) once the locked copy could be found. The hub's and the top's runs start
after that and compare the lock themselves.

Not run
-------

By 00:35 ``make signoff-checks`` was under way within the make, and ``make handoff`` had not
run in this build. Release 1.2 stays
not signed off until they have run and passed.
