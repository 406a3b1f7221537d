Slice slew and the top's long nets
==================================

The build from an empty folder (runs: *Rebuild from an empty build folder: the tree stage, the
cluster input budget and the ECO's rule check*) left three misses: the slice's slew on one
select net, the top's slew on its configuration bus into ``u_slice3``, and flat hold at FF on
a hub output into a station. This record traces each, gives the fix, and the runs that
followed, all on 2026-12-24 in the build folder of that record.

Starting point
--------------

The top was built on the final views (the hub's ``swap`` variant and the slice's build of commit
``ca2a8d7``) at eight threads (``make top-route`` and ``make top-final``, variant ``base``), and
``signoff run`` with ``--only slack,clocks,electrical,ir`` on it (configuration of that variant,
build/signoff/top_base) gave::

   PASS  slack        setup +73.4 ps at SS, hold +2.2 ps at FF
   PASS  clocks       port skew 13.6 ps at SS
   PASS  ir           1.39% on VDD, 1.26% on VSS
   FAIL  electrical   fail slew/func/SS: 21 pins over; worst g_bus[3].u_bist/_40_/Y 0.4007 ns (at most 0.32),
                      g_bus[3].u_cfg/_119_/Y 0.3832 ns (at most 0.32)

Flat timing on it (``make flat-timing`` with ``FLAT_TOP=build/signoff/top_base``,
``FLAT_HUB=build/signoff/qos_hub_swap``, ``FLAT_SLICE=build/signoff/qos_slice``)::

   flat func/SS: setup 41.9 ps            (was -30.7 ps; worst cluster2_req_valid into u_slice2)
   flat func/FF: hold -3.5 ps             u_hub/g_slice[2].g_channel[0].u_voq.u_queue.credit$_SDFF_PP0_/QN
                                          to g_link[2].u_credit/stage[0]$_SDFF_PP0_/D
   FLAT TIMING FAIL: func/FF, shift/FF, mbist/FF

So the slice's cluster input budget of 630 ps in the flow closed the flat setup miss, as
intended.

Slice: one select net
---------------------

The 47 pins over the slew limit are all loads of ``net3234``, a BUFx10 driving 127 loads of the
snoop queue's read select. The earlier record said the flow's extraction read this net as met.
That was wrong: the flow's final report (``6_finish.rpt``) lists the same 47 pins, worst
``_43783_/A`` at 349.74 ps, and timing the routed database in OpenROAD with sign-off's own
libraries gave the same figures from the flow's extraction and from sign-off's. What read it as
met was global route (``5_global_route.rpt``: no slew miss), whose repair therefore left it; the
routed wire then added 9%. The partitions had no slew margin, while the top has had 20%.

Fix: ``SLEW_MARGIN = 20`` for the slice (``flow/qos_slice/config.mk``), so its repair aims at
256 ps. The slice was run again from global placement at four threads
(``make slice-rerun RERUN_FROM=place``). The placement and tree stages came out as before (the
tree stage's worst slack +19.05 ps and -1.28 ps, as in the earlier build); global route's
repair found one slew miss and inserted one buffer in one net. Detailed route took 43 min 36 s,
and the final report lists no slew, capacitance, setup or hold miss.

Its whole sign-off run with ``--record`` (``signoff run signoff/qos_slice.toml``,
build/signoff/qos_slice, 868 s at four threads)::

   PASS  electrical   19 of 19 items passed, 399 s
   PASS  slack        54 of 54 items passed, 400 s
   PASS  clocks       15 of 15 items passed, 677 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  drc          3 of 3 items passed, 821 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qos_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * -
     - build of commit ``ca2a8d7``
     - this build
   * - setup at SS
     - +112.7 ps
     - +121.1 ps
   * - hold, worst over modes and corners
     - +5.9 ps
     - +6.1 ps
   * - worst slew at SS
     - 349.7 ps (47 pins over)
     - 245.2 ps (an SE pin in a domain queue)
   * - port skew at SS, clock slew at TT
     - 21.5 ps, 22.9 ps
     - 20.4 ps, 22.9 ps
   * - static drop
     - 0.26%
     - 0.26%
   * - cell area
     - 4,804 um2
     - 4,805 um2

Top: long nets in the configuration bus
---------------------------------------

The 21 pins are drivers, mostly INVx1 at the outputs of the configuration and BIST bus
registers of ``g_bus[3]``, whose loads are ``u_slice3``'s configuration pins. The worst,
``partition_bist_write[3]``, runs 85.5 um on M6 at y = 129.2 um from the register at
(227.9, 130.1) um to the slice's pin. Its extracted net (``6_final.spef``) holds 24.7 fF, of
which some 10 fF is coupling to two neighbours in the bus (``*1747`` 5.2 fF and ``*1650``
4.5 fF), and 1.0 kOhm on the M6 segment. The platform's M6 value, which the estimate uses, gives
15 fF for that length, and global route read no slew miss with the top's 20% margin. The
estimate has no coupling, and a bus of parallel long wires is where coupling is largest.

Two fixes were tried on a trial variant built from synthesis at six threads on the same views:

* ``repair_design -max_wire_length 50`` after the tree, so that long nets get repeaters. The
  tree stage found 1,107 long wires and inserted 1,895 buffers in 1,108 nets (the resizer warned
  that a length under 178 um adds wire delay); legalising them with the hold buffers moved cells
  up to 65.8 um and left setup at -100.2 ps in the flow's view. The trial was stopped there. The
  top has some 1,100 nets over 50 um and 800 over 80 um (half-perimeter after placement), almost
  all of which met the limit, so a length rule is too blunt for 21 pins.
* ``SLEW_MARGIN = 40`` (``flow/qos_top/config.mk``), so that the estimate's slews are held to
  192 ps, which leaves room for a 60% rise from coupling. Resizing after placement found 191
  slew misses (61 before), resized 90 cells and inserted 143 buffers in 101 nets; global
  route's repair inserted 128 more. The routed trial had no pin over the limit in the flow's
  final report.

Top: hold on the hub's outputs
------------------------------

On the failing path the top's sign-off, which times the hub by its fast view, puts the hub's
output ``slice_req_credit[8]`` at 362.3 ps; flat timing puts it at 355.3 ps (clock to the
register inside the hub, its QN, an inverter and the output buffer). The view is 7 ps late for
hold, in line with blocks whose internal hold reads 4 to 6 ps worse flat than alone. The flow's
final report had +8.5 ps on the path, sign-off +2.2 ps and flat timing -3.5 ps, against the
flow's margin of 20 ps.

One cause was ruled out first. Writing the hub's views from sign-off's extraction of each
corner instead of the flow's one-corner extraction changed nothing: sign-off's SS, FF and TT
files are the same extraction, of the same size as the flow's, and the views came out byte for
byte the same. That change was not kept.

Fix: in the implementation flow only (``scan_free`` in ``constraints/qos_top.sdc``), the
partitions' views get an early cell derate of 0.90 instead of 0.95, so hold repair at the top
sees their clock-to-output some 12 ps earlier. This reaches only paths launched by a partition,
which is where the misses were; a higher hold margin on the whole top had asked for more
buffers than repair allows in an earlier build (runs: *Top clock trunk*). Sign-off and flat
timing keep 0.95.

On the trial (six threads, the slice's earlier views, build/signoff/top_trial)::

   PASS  electrical   19 of 19 items passed     worst input424/Y 0.3057 ns (at most 0.32)
   PASS  slack        45 of 45 items passed     setup +73.9 ps at SS, hold +15.7 ps at FF
   PASS  ir           1.39% on VDD, 1.26% on VSS
   PASS  clocks       port skew 13.8 ps at SS, clock skew 28.4 ps

and flat timing on it with the hub's ``swap`` run and the slice's earlier run
(build/logs/flat_trial.log)::

   flat func/SS:  setup 42.4 ps, hold 26.6 ps
   flat func/FF:  setup 282.3 ps, hold 5.3 ps
   flat shift/SS: setup 7306.9 ps, hold 30.4 ps
   flat shift/FF: setup 7560.2 ps, hold 6.3 ps
   flat mbist/SS: setup 42.4 ps, hold 26.6 ps
   flat mbist/FF: setup 290.1 ps, hold 5.3 ps
   FLAT TIMING PASS

The top's sign-off database
---------------------------

The top was then built from synthesis at ten threads on the new slice's views (variant
``base``, ``make top-route`` and ``make top-final``; the run was stopped once at global route and
resumed from the tree stage's database). Resizing after placement found 190 slew misses and
inserted 137 buffers in 101 nets, the tree stage inserted 2,336 hold buffers, global route read
no overflow (9.84% of capacity used) and its repair inserted 133 buffers and 323 hold buffers.
Detailed route took 12 min 51 s. The flow's final report lists no slew, capacitance or hold
miss, and one setup miss of -3.62 ps on ``scan_out[60]``, a scan output that sign-off times only
in shift, at 10 ns.

The first whole run on it failed LVS: ``qos_hub is not drawn as in its library``, since the top's
GDS merged the hub's base GDS while its library and sign-off name the ``swap`` variant, whose
three flops are RVT. The top's merge now takes the ``swap`` GDS (``HUB_GDS`` in
``flow/qos_top/config.mk``), and ``make top-final`` wrote the GDS again. In that first run every
other check passed but ``levels`` and ``record``, which failed only because their pending rows
were still listed; the rows were removed.

The second whole run with ``--record`` (``signoff run signoff/qos_top.toml``,
build/signoff/qos_top_pass, eight threads)::

   PASS  electrical   19 of 19 items passed, 69 s
   PASS  slack        45 of 45 items passed, 69 s
   PASS  clocks       24 of 24 items passed, 267 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  levels       2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qos_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * -
     - base on the final views (slew margin 20%)
     - this build
   * - setup at SS
     - +73.4 ps
     - +80.0 ps (``cluster2_req_valid`` into ``u_slice2``)
   * - hold at FF
     - +2.2 ps
     - +12.5 ps (``u_hub/slice_req_credit[11]`` into ``g_link[2].u_credit``)
   * - worst slew at SS
     - 400.7 ps (21 pins over)
     - 299.4 ps
   * - port skew at SS, clock skew, clock slew
     - 13.6 ps, 28.8 ps, 27.6 ps
     - 16.6 ps, 32.6 ps, 32.8 ps
   * - static drop
     - 1.39% on VDD, 1.26% on VSS
     - 1.39% on VDD, 1.26% on VSS
   * - cells placed at the top
     - not read
     - 9,901 (4,958 logic cells)

Flat timing on the three whole runs (``make flat-timing`` with ``FLAT_TOP=build/signoff/qos_top``,
``FLAT_SLICE=build/signoff/qos_slice`` and ``FLAT_HUB=build/signoff/qos_hub_swap``,
build/logs/flat_final.log; the same figures again in ``make signoff-checks``)::

   flat func/SS:  setup 49.9 ps, hold 26.6 ps
   flat func/FF:  setup 288.4 ps, hold 5.3 ps
   flat shift/SS: setup 7328.2 ps, hold 30.4 ps
   flat shift/FF: setup 7579.4 ps, hold 6.3 ps
   flat mbist/SS: setup 49.9 ps, hold 26.6 ps
   flat mbist/FF: setup 288.4 ps, hold 5.3 ps
   FLAT TIMING PASS

``make signoff-checks`` (reset X-checks, scan shift at each level, the floorplan check at each
level, the scan port proofs and flat timing) passed on these databases, with
build/signoff/qos_hub pointing to the hub's ``swap`` run (build/logs/signoff_checks.log).

Not done
--------

* The ECO stage still has no working routed mode (see the earlier record); nothing in this
  record needed one.
* ``make signoff`` from an empty build folder was not run in one piece; the slice, the top and
  flat timing here were run stage by stage with the committed flow.
