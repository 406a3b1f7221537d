Release 1.2 in one make
=======================

The build is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``eafb2f7``
(tag ``v1.2``) with ``build`` linked to a new, empty folder under ``/var/cache``, started
2026-12-26 16:52:49 on 15 cores and 47 GB. It makes the release's sign-off runs release runs,
as for releases 1.0.1 and 1.1. At 22:10, when this record was
written, the make had built both partitions to GDS and given SIGNOFF PASS at the slice, and was
running the hub's swap ECO. The hub's and the top's sign-off runs, the top's layout, the
project's checks and ``make handoff`` had not yet run in this build.

The record runs of release 1.2 (runs: *Release 1.2 from the RTL*) came from stages run by their
own targets in another build folder. This build is the same flow from the same commit at the
same thread counts, so each stage here can be compared with that folder's.

Stage times
-----------

From the flow's logs of this build (wall time). The partitions ran side by side, the slice at
four threads and the hub at four to placement and ten from the tree on.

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
   * - hub
     - 16:52 to 17:15, 23 min
     - 17:15 to 17:38, 23 min
     - 17:38 to 21:56, 4 h 17 min 38 s at ten threads (21,703 markers after the first
       pass, 13 after the fifth to seventh, none after the tenth)
     - 21:56 to 22:05, fill, GDS and report; then the extraction of the base
       database by the sign-off command and the swap ECO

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
after each of the ten passes were the record build's.

Sign-off
--------

Each level's run is ``signoff run signoff/NAME.toml --release``, without ``--record``, within
the make. By 22:10 the slice's had ended.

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

The slice's run counts 28 checks, not 29 as in release 1.1's release runs, because its lock
check found no locked copy of the limits where the clone lay and was marked not applicable.
The same check, ``signoff run signoff/qos_slice.toml --only lock`` from the clone, passed at
20:19 (2 of 2 items) once the locked copy could be found. The hub's and the top's runs start
after that and compare the lock themselves.

Not run
-------

By 22:10 the hub's swap ECO and views, the top's layout, the sign-off runs of the hub and the
top, ``make signoff-checks`` and ``make handoff`` had not run in this build. Release 1.2 stays
not signed off until they have run and passed.
