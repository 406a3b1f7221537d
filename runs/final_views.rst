Hub and top on the final views
==============================

The build of 2026-12-22 took both partitions from RTL to GDS and their views (``make
signoff-slice-build``, four threads; ``make signoff-hub-build``, four threads to placement
and ten from the tree on), then the top from synthesis on those views (``make signoff-top``,
ten threads). This record gives the figures of each level and of the whole sign-off runs.

Slice
-----

The slice's flow is unchanged since *Routed slice and hub*, and this build repeats the earlier
one: first detailed-route pass 9,551 markers, then 1,228, 760, 16 and 0. Its whole run
(``signoff run signoff/qos_slice.toml --record``) passed 27 checks and failed only ``record``,
whose pending row was still in place; the figures went into ``runs/signoff.csv``. With the row
removed, the next whole run gave ``SIGNOFF PASS qos_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``. The coverage
check had failed in the run before, on the simulator's internal error that *The bist run's
stuck-at cell at gate level* describes.

.. image:: qos_slice_routed.png
   :width: 300

Hub
---

Three changes went into the hub after its whole run on the chains stitched by clock leaf
(*Hub scan chains stitched again by clock leaf*), each from a miss of that run:

- the static drop of 1.15% on VDD at ``u_staging.g_bank[0].u_stage.u_macro``: M5 straps at
  1.8 um over the two staging SRAMs, which carry 277 M4-M5 and 75 M5-M6 vias over the pair
  against 111 and 30 (counted on the two floorplans with the grid before and after);
- setup -29.8 ps at SS on port paths into clock-gate enables, 30 ps worse than global route:
  a setup margin of 30 ps in the repair after the tree and at global route;
- 63 pins over the 320 ps slew limit, worst 445.7 ps: a slew margin of 20% in repair.

In the flow's view, the tree's repair put in 787 hold buffers (674 before) and left setup at
+29.8 ps. Global routing added 20 hold buffers ahead of routing and 397 in its own repair, with
no overflow, 494,359 um of wire, setup +31.4 ps and no slew miss (slack +50.4 ps against the
320 ps limit); the design area was 8,900 um2 at 59% utilization. The detailed route took
10,201 s (2 h 50 min) at ten threads and ended with no markers and no antenna violations:

.. code-block:: text

   passes 1 to 7   23,808, 4,360, 3,406, 208, 1, 1, 0 markers
   vias            565,887

The flow's final report read setup +5.5 ps and six pins over the slew limit, worst 372.2 ps.

The hub's whole run (``signoff run signoff/qos_hub.toml``) passed 22 checks, among them
slack at SS, IR, gate-level simulation, the mutant draw, DRC and LVS. Its figures:

.. code-block:: text

   ir_drop_pct              0.773   (1.15 before)
   setup_slack_ns           0.003286 (func and mbist, SS)
   hold_slack_ns           -0.000821 (FF, one of 25,882 endpoints)
   utilisation_pct          59.4
   cell_area_um2            8,382.9
   wire_length_um           400,111.6

The tool's lines of the misses:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst g_slice[0].g_channel[3].u_voq.u_queue.g_entry[5].tag[1]$_DFF_P_/SI 0.3722 ns (at most 0.32)
   fail hold/func/FF: -0.000821 ns (at least 0), g_slice[0].g_channel[1].u_voq.u_queue.tail_slot[2]$_SDFFE_PP0P_/QN to g_slice[1].u_response.u_queue.credit$_SDFF_PP0_/SI
   fail port_skew/func/SS/clk: 0.05574 ns (at most 0.05555), g_slice[1].g_channel[2].u_voq.levels[0]$_SDFF_PP0_/CLK at 0.3691, mean 0.3133
   fail slew/func/TT: 70.673 ps (at most 60), g_slice[0].g_channel[2].u_voq.u_queue.g_entry[6].tag[0]$_DFF_P_/CLK; 29 of 12783 pins over

The six slew pins are SI pins, gate inputs and flop outputs in the queues of slice 0,
channel 3 (the flow's report lists them); the hold miss is on a scan link between two clock
leaves. The nets behind them were not traced further. They stand in ``signoff/pending``.

.. image:: qos_hub_routed.png
   :width: 600

The project's own checks on the routed hub (``make scan-shift``, ``make reset-xcheck`` on the
sign-off netlist, ``scripts/check_floorplan.tcl`` on the placed database)::

   SCAN SHIFT PASS
   RESET XCHECK PASS
   pass vt: SLVT share 0.113 (4164 of 36996)
   pass utilization: 0.502 of the free core
   pass pins: 723 pins on their sides
   FAIL macros: u_staging.g_bank\[0\].u_stage.u_macro has its pins on the west, toward the nearer core edge
   pass macros: u_staging.g_bank\[1\].u_stage.u_macro pins face east, toward the logic
   pass scan: 48 chains traced, longest 267 flops at this level
   CHECK FLOORPLAN FAIL (1)

The floorplan check wants each SRAM's pins toward the larger room. Stage 0 faces the 12 um
strip of home-link and register logic west of the pair, as the hub's macro placement intends,
so the check fails on it. The placement was not changed and the check was not relaxed; the
miss stands here and in the closing figures.

Top
---

The top was built from synthesis on the final views of both partitions, at ten threads,
starting at 20:57 and reaching GDS at 21:58. Its detailed route went 3,935, 450, 206 and 0
markers, with no antenna violations; design area 61,268 um2 (85% of the core, the partitions
included). The flow's final report read setup -60.8 ps (31 endpoints) and 347 hold misses in
its several-corner view.

The top's whole run (``signoff run signoff/qos_top.toml``) on this database; the tool's lines
of its misses:

.. code-block:: text

   fail setup/func/SS: -0.059298 ns (at least 0), cluster3_req_data[62] to u_slice3/cluster_req_data[62]; 31 of 4090 endpoints miss, by 0.7375 ns in all
   fail hold/func/SS: -0.021732 ns (at least 0), u_slice2/hub_req_valid to g_link[2].u_request/stage[64]$_SDFF_PP0_/D; 22 of 4086 endpoints miss
   fail hold/func/FF: -0.040586 ns (at least 0), u_slice2/hub_req_valid to g_link[2].u_request/stage[64]$_SDFF_PP0_/D; 374 of 4086 endpoints miss, by 7.054 ns in all
   fail slew/func/SS: 5 pins over; worst delaybuf_6_clk/A 0.4172 ns (at most 0.32), clkbuf_0_clk/A 0.3719 ns (at most 0.32)
   fail drop/VDD: 18.113 % (at most 2), 127 mV at clkdelay_cts03073 (191.646, 195.75)
   fail drop/VSS: 3.5176 % (at most 2), 24.6 mV at clkbuf_0_clk_regs (184.248, 138.78)

LVS, the macros check (the partitions' LEF and GDS against the top's) and power now pass, so
their pending rows were removed. The hold misses run from the slices' outputs into the first
register of the stations toward the hub. At FF (func/FF/hold.rpt), the slice's clock pin is
reached at 232 ps and ``hub_req_valid`` changes 210 ps later, at 456 ps, while the station's
register is clocked at 480 ps, behind seven delay buffers at the root of the top's register
tree; one step, through ``delaybuf_6_clk`` behind a long wire, takes 177 ps (the same pin
breaks the slew limit). The capture therefore comes after the launch by more than the path. The drop of 18% sits on the clock's delay
buffers where ``clk`` enters at the north edge; its cause was not traced in this build.

The project's own checks on the routed top: ``SCAN SHIFT PASS`` (136 chains, longest 181
flops), ``RESET XCHECK PASS`` on the three sign-off netlists, and ``CHECK FLOORPLAN PASS``
(routing up to M7, slices within M5 and the hub within M6, no SLVT cell at the top, 1,278
pins on their sides, the partitions' pins on the specified sides, nothing in the keep-out,
widest channel 11.08 um).

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl`` in sta: the three sign-off netlists, the
top's SPEF and each partition's SPEF read by instance, the four slices from one SPEF, the
top's SDC in each mode) on the sign-off runs above. Its lines:

.. code-block:: text

   flat func/SS: setup -63.2 ps, hold -34.0 ps
   flat func/FF: setup 136.0 ps, hold -48.5 ps
   flat shift/SS: setup 7312.0 ps, hold -34.0 ps
   flat shift/FF: setup 7514.4 ps, hold -48.5 ps
   flat mbist/SS: setup -63.2 ps, hold -34.0 ps
   flat mbist/FF: setup 136.0 ps, hold -48.5 ps
   FLAT TIMING FAIL: func/SS, func/FF, shift/SS, shift/FF, mbist/SS, mbist/FF

The worst hold path is the one the top's own run names, from a slice's ``egress_valid``
register (``u_slice2/egress_valid``) into the station register ``g_link[2].u_request/stage[64]``,
8 ps worse flat than against the slice's timing view (-40.6 ps). The worst setup path at SS
runs from the ``scan_in[52]`` port into a register of ``u_slice2``
(``g_domain[3].u_snoop_bucket.tokens[17]``); the top's own run reads -59.3 ps on
``cluster3_req_data[62]`` instead. Neither was traced further in this build.
