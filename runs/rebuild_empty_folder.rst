Rebuild from an empty build folder: the tree stage, the cluster input budget and the ECO's rule check
======================================================================================================

The build folder of 2026-12-23 was gone, so the slice and the hub were built again from
synthesis with ``make signoff-slice-build`` and ``make hub-place`` then ``make hub-final`` at the
recorded thread counts (4, and 10 for the hub from the tree on). Three changes went in first,
each from a cause read in the earlier records.

Changes
-------

* Tree stage (``flow/common/post_cts.tcl``). The clock gates are sized and bare inputs buffered
  there since the last records, but neither partition had been built with it. Clock buffers
  further than 2.8 um from a strap of either supply now move to the strap as well, the step that
  took the hub's VSS drop from 1.16% to 0.43% in its ECO. The SDC is read again after these
  steps, because the gate sizing moves the mean arrival that the port budgets count from. The
  first hub run stopped in this stage with ``DPL-0033`` (site aligned check failed on 3 cells):
  the leaf splits' clones are placed off the rows until the placement below legalizes them, and
  a moved clock cell is FIRM, so three clones kept their unlegalized rows. The stage now
  legalizes before it moves clock cells, and both partitions were started again from the tree.
* Slice cluster inputs (``constraints/qos_slice.sdc``, ``FLOW_CLUSTER_INPUT_MAX`` in
  ``flow/qos_slice/config.mk``). Flat timing missed setup by 30.7 ps from ``cluster0_req_data``
  into slice 0, where the slice's own run had at least +49.9 ps, because flat timing derates the
  top's whole clock latency (runs: *Flat timing on the top with the clock trunk*). The flow now
  repairs these inputs against 630 ps instead of 530 ps. Sign-off still times them against the
  specification's 530 ps.
* ECO stage. The repair can read the sign-off run's own extraction (``ECO_SPEF_DIR``), and a
  held route is followed by the router's rule check round the rerouted nets
  (``flow/common/eco_check.tcl``).

Tree stage
----------

.. list-table:: From the logs of the tree stage (``4_1_cts.log``)
   :header-rows: 1

   * -
     - slice
     - hub
   * - clock gates resized
     - 0 of 40 (median 36.2 ps, worst 39.5 ps)
     - 58 of 160 (median 69.9 ps, worst 196.6 ps before)
   * - inputs given a port buffer
     - 20 (every ``scan_in``)
     - 46 (``scan_in``)
   * - clock cells moved to a strap
     - 6
     - 17
   * - hold endpoints below the margin before repair
     - 2,487
     - 3,280, worst -55.4 ps
   * - worst slack after the stage, setup and hold (flow's view)
     - +19.05 ps, -1.28 ps
     - +34.19 ps, -2.43 ps

After the stage the hub holds 2,377 cells named ``hold*`` and the slice 3,131, counted in
``4_cts.odb``, and the placed hub none. The resizer's own message gave 15 and 90, so its count
is not the number of buffers, and the 151 of the rebuild of 2026-12-23, which came from that
message, cannot be compared. The hub's repair added 2.0% of cell area. Most of its worst
endpoints were data inputs of VOQ entries (``g_slice[2].g_channel[3]...g_entry[3].data[59]``
at -46.6 ps before repair). Whether the gate sizing caused them was not traced. Global route then read no overflow (M2 62%, M3 49%, M4 52%) and +28.8 ps of setup
in the flow's view.

Slice
-----

The slice routed clean in 50 min at four threads (``5_2_route.log``). Its whole sign-off run
(``signoff run signoff/qos_slice.toml``, build/signoff/qos_slice):

::

   FAIL  electrical   10 of 19 items passed, 879 s
         fail slew/func/SS: 47 pins over; worst _43783_/A 0.3497 ns (at most 0.32), ...
   FAIL  record       16 of 17 items passed, 0 s
         fail setup_slack_ns: 0.11273, recorded as 0.049866 (within 0.0222)
   SIGNOFF FAIL qos_slice (not signed off): 27 passed; failed: electrical, record; ...

.. list-table::
   :header-rows: 1

   * -
     - build of 2026-12-22
     - this build
   * - setup at SS (worst path)
     - +49.9 ps
     - +112.7 ps (``cluster_req_valid`` to ``in_data[3]``)
   * - hold at FF
     - +8.1 ps
     - +5.9 ps
   * - port skew, clock skew, clock slew at TT
     - pass
     - 21.5 ps, 34.8 ps, 22.9 ps
   * - static drop
     - 0.77%
     - 0.26%
   * - cell area
     - 4,814 um2
     - 4,804 um2
   * - pins over the slew limit at SS
     - 0
     - 47, worst 349.7 ps

The worst setup path is still a cluster input, now 63 ps further from failing. The record check fails only because setup moved by more than its tolerance, which a
passing run with ``--record`` would rewrite. The slew misses are all on one net, ``net3234``:
a BUFx10 at (72.7, 21.1) um driving 127 loads of the snoop queue's read select. The flow's
extraction read it as met, so its repair left it. An ECO that reads sign-off's extraction
(``ECO_SPEF_DIR``) finds that net alone over the limit and splits it with one buffer.

The ECO's rule check
--------------------

On that one-buffer ECO, with every other net held as special wiring, the router reported no
violation. The router's own checker on the whole block then found five corner spacing markers
between the new buffer's output net and held wires, the class that sign-off had found on the
hub's second ECO. The held route therefore misses corner spacing against held wires, which the
hub's record had only suspected. The check needed 31 GB on the whole slice (its session was
stopped, and the hub's detailed route running beside it was killed for memory and restarted),
so it now runs in tiles of 20 x 20 um round the rerouted nets: 2.4 GB and 17 s for one tile.

Routing the markers' nets again did not converge in four rounds (6, 2, then 6 nets), nor did
releasing every net whose guides came within 1 um of a marker (283 nets, then 7, then 1,143).
So the held ECO now stops with an error when such markers remain, rather than writing a
database that sign-off would fail. The whole-block route (``ECO_ROUTE_HELD=0``) is the way that
works.

Hub
---

The hub's detailed route ended clean in 1 h 36 min at ten threads, against 2 h 43 min for the
build of 2026-12-22 (``5_2_route.log``: 21,073 markers after the first pass, 3,214 after the
second, none at the end, 19.6 GB at most). Its first run was killed for memory after 1 h 28 min,
at four markers, by the rule check beside it, and ran again from global route with the same
result at each pass. Its whole sign-off run (``signoff run signoff/qos_hub.toml``, on the base
database):

::

   OPEN  slack        51 of 54 items passed, 306 s
         fail hold/func/FF: -0.000401 ns (at least 0), u_staging.slice_snp_valid[0]$_SDFF_PP0_/QN to
         g_slice[0].g_channel[0].u_voq.u_queue.g_entry[7].data[0]$_DFF_P_/SI; 1 of 25834 endpoints miss
   FAIL  electrical   ... fail pending/*: nothing fails under the pending row qos_hub:electrical: remove the row
   FAIL  clocks       ... fail pending/*: nothing fails under the pending row qos_hub:clocks: remove the row
   FAIL  ir           ... fail pending/*: nothing fails under the pending row qos_hub:ir: remove the row

So slew, port skew and IR, the three classes that the rebuild of 2026-12-23 failed and that
its ECOs could not close with a clean route, now pass from the flow itself.

.. list-table::
   :header-rows: 1

   * -
     - rebuild of 2026-12-23
     - this build (base)
   * - setup at SS
     - +19.1 ps
     - +15.3 ps (``slice_req_data[188]`` into a VOQ level register)
   * - hold at FF
     - -0.4 ps on 2 scan links
     - -0.4 ps on 1 scan link
   * - pins over the slew limit at SS
     - 51, worst 398.9 ps
     - 0, worst 317.2 ps (an ICG's SE pin)
   * - port skew at SS
     - 128.9 ps
     - 51.7 ps (at most 55.6 ps)
   * - clock slew at TT
     - 28.9 ps
     - 29.0 ps
   * - static drop
     - 1.16% on VSS
     - 0.53% on VDD, 0.43% on VSS
   * - cell area, utilization of the core
     - not read
     - 8,476 um2, 60.1%

The one hold miss is a scan link from a staging register into a VOQ entry's SI pin. The ECO in
its swap mode (``make hub-eco ECO_SOURCE=base ECO_VARIANT=swap ECO_SWAPS_ONLY=1
ECO_HOLD_MARGIN=3``, reading the sign-off run's extraction) took three launching flops from
LVT to RVT, which share footprint and pins, so no wire changed::

   Hold swap u_staging.slice_snp_valid[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ...data[0]$_DFF_P_/SI -0.40 to 8.66
   Hold swap g_slice[1].g_channel[0].u_voq.wait_count[7]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ...
   Hold swap u_staging.write_data[26]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ...data[61]$_DFF_P_/SI 2.26 to 14.55

The hub's sign-off configuration and ``make signoff`` now name this variant (``swap``).

Its whole sign-off run with ``--record`` (build/signoff/qos_hub_swap, 858 s at eight
threads)::

   PASS  slack        54 of 54 items passed, 389 s
   PASS  electrical   19 of 19 items passed, 387 s
   PASS  clocks       15 of 15 items passed, 857 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  drc          3 of 3 items passed, 620 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qos_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.3 ps at SS, hold +1.1 ps at worst (+3.9 ps in func at FF), port skew 51.7 ps at SS,
clock slew 29.0 ps at TT, static drop 0.53%, 42,802 cells placed. The hub's views for the top
in this build were written from the base database before the swaps, and the swap variant's
own views were not written.

Top
---

No top was built from these views with the committed flow in this session. To have a top
beside the partitions early, a top (variant ``interim``) was built at three threads on views
written by ``flow/qos_top/partition_view.tcl`` from the slice's tree-stage database, then the
slice's final views, and the hub's tree-stage database. With the hub's final views in place,
``signoff run`` with ``--only slack,clocks,electrical`` on it gave setup +74.5 ps at SS,
clocks pass, hold -5.1 ps at FF on 8 endpoints (``u_hub/slice_req_credit[4]`` into a station's
credit register) and 26 pins over the slew limit in the top's configuration bus
(``g_bus[3].u_cfg``, 421.5 ps). That top was balanced against the hub's tree-stage latency, so
these figures say little about a top built on the final views. Flat timing was not run on
this build, so the effect of the slice's tighter cluster budget on flat timing is not measured
yet.

Not done
--------

* The slice's slew miss is open. The whole-block ECO route on the slice (``ECO_ROUTE_HELD=0``)
  went 324, 267 and more markers in ten-minute passes and then stopped on ``DRT-1231`` at pins
  of nets it had not changed. Its third round was still running when this record was written.
* The top on the final views, its ECO, its sign-off run and flat timing.
