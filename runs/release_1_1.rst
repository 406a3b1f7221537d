Release 1.1 in one make
=======================

The build is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``2ccb558``
with ``build`` linked to a new, empty folder under ``/var/cache``, started 2026-12-25 10:58:34
and ended 2026-12-25 14:49:23 with exit status 0: 3 h 50 min 49 s of wall time (``/usr/bin/time -v``), on 15 cores
and 47 GB. The largest single process held 20.0 GB (the hub's detailed route). No other run shared the
machine during the build. The make built release 1.0.1 from RTL to GDS, the ECO of
release 1.1 on its routed partitions, the release runs of the sign-off command at the three
levels of both releases, and the project's checks on both.

Stage times
-----------

From the flow's logs of this build (wall time). The partitions ran side by side at four
threads (the hub at ten from the tree on), the top at ten on the partitions' views.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - tree and global route
     - detailed route
     - to GDS and report
   * - slice
     - 7 min 12 s
     - 8 min 19 s
     - 52 min 51 s
     - 2 min 26 s
   * - hub
     - 10 min 20 s
     - 11 min 47 s
     - 1 h 39 min 22 s
     - 3 min 43 s, then the swap ECO's extraction, report and views
   * - top
     - 7 min 27 s (global placement 5 min 42 s)
     - 3 min 28 s
     - 15 min 42 s
     - 1 min 50 s

The release 1.1 ECO (``make release-1-1-slice`` and ``-hub`` within the make, four threads),
from the synthesis of the patched RTL to the third timing view, by the logs' times:

.. list-table::
   :header-rows: 1

   * - partition
     - ran
     - route rounds (nets)
     - router's markers after round 1
     - cells added, nets rerouted (sign-off)
   * - slice
     - 12:11 to 12:39, 28 min (beside the hub's route)
     - 30, then 4
     - 3: 1 on a routed net or its cells, 2 among held wires outside the window's core
     - 12, 33
   * - hub
     - 13:14 to 13:32, 18 min
     - 28, then 4
     - 7: 3 on routed nets or their cells, 4 among held wires outside the core
     - 10, 31

The second round of each left no marker. The ECO's final DEF and netlist of both partitions and
their nine timing views are byte for byte those of the record runs (runs: Release 1.1 as an
ECO), compared with ``cmp``; the GDS files differ in their header's date.

Sign-off
--------

Each level's run was ``signoff run signoff/NAME.toml --release``, without ``--record``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold (worst)
     - port skew
     - IR (VDD)
     - frozen and goals
     - DRC time
   * - qos_slice
     - SIGNOFF PASS, 29 checks
     - +121.1 ps
     - +6.1 ps
     - 21.7 ps
     - 0.26%
     - not frozen
     - 1,169 s
   * - qos_hub (swap)
     - SIGNOFF PASS, 29 checks
     - +15.3 ps
     - +1.1 ps
     - 51.7 ps
     - 0.53%
     - not frozen
     - 1,208 s
   * - qos_top
     - SIGNOFF PASS, 30 checks, levels among them
     - +80.0 ps
     - +12.5 ps
     - 16.6 ps
     - 1.39%
     - not frozen
     - 1,610 s
   * - qos_slice_1_1
     - SIGNOFF PASS, 30 checks
     - +104.4 ps (``cfg_address[4]`` to ``u_config.status[2]``)
     - +6.0 ps
     - 21.7 ps
     - 0.26%
     - frozen: 0 changes in ports, clock tree, placement, pins, pin order, outline; 12 cells
       added (at most 13), 0 moved, 33 nets rerouted (at most 40)
     - 951 s
   * - qos_hub_1_1
     - SIGNOFF PASS, 30 checks
     - +15.3 ps
     - +1.1 ps
     - 51.7 ps
     - 0.53%
     - frozen: 0 changes; 10 cells added (at most 14), 0 moved, 31 nets rerouted (at most 40)
     - 1,280 s
   * - qos_top_1_1
     - SIGNOFF PASS, 31 checks, levels among them
     - +80.0 ps
     - +12.5 ps
     - 16.6 ps
     - 1.39%
     - frozen: 0 changes, netlist included; 0 added, moved or rerouted
     - 1,569 s

The record check passed at each level: every recorded figure equals the row of
``runs/signoff.csv``. The release 1.1 runs count one check more than the record runs of
release 1.1, since a ``--record`` run writes the figures without comparing them and counts its record
check as not applicable, where this run compared them and passed it. The
slice's worst slew was 245.2 ps in release 1.0.1 and 246.1 ps in release 1.1 (on
``u_config.status2_clear/A1``), against 320 ps; the mutants were 30 of 30 and 20 of 20 at the
slice, 28 of 30 and 19 of 20 at the hub and the top, in both releases.

The project's checks
--------------------

``make signoff-checks`` and ``make signoff-checks-1-1`` side by side, 14:21 to 14:49: RESET XCHECK PASS
four times, SCAN SHIFT PASS three times and SCAN PORT PROOF PASS three times (136, 20 and 48
scan inputs) in each release, CHECK FLOORPLAN PASS three times (release 1.0.1), and FLAT TIMING
PASS in each. The floorplan check is not part of ``make signoff-checks-1-1``: the partitions'
placement databases that it reads are the same in both releases, and the top's final database
of release 1.1 is a copy of release 1.0.1's (compared with ``cmp``). Run by hand on that copy
after the make (``CHECK_LEVEL=top``, ``scripts/check_floorplan.tcl``), it gave CHECK FLOORPLAN
PASS.

The two releases gave the same flat figures as release 1.0.1 in its own make (runs: Release
1.0.1 in one make):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - func
     - +49.9 ps
     - +26.6 ps
     - +288.4 ps
     - +5.3 ps (a scan link inside the hub, ``QN`` to ``SI``)
   * - shift
     - +7,328.2 ps
     - +30.4 ps
     - +7,579.4 ps
     - +6.3 ps
   * - mbist
     - +49.9 ps
     - +26.6 ps
     - +288.4 ps
     - +5.3 ps

The twelve worst paths that the check prints are the same in both releases; the new STATUS
paths are not among them.

Hand-off
--------

``make handoff`` on this build (32 s, after the make) wrote 61 files, 728 MB, into
``build/handoff``: the GDS, LEF, Liberty, netlists, SPEF and timed SDC of release 1.1 (the
ECO'd partitions, and the top's database of release 1.0.1 with the partitions' new GDS merged),
with PIN ORDER PASS three times, BIST MAP PASS and SCAN MAP PASS. ``make handoff-1-0-1`` was not
run on this build.
