ECO on the rebuilt hub: clock gates, scan enable, port buffer, clock cells and the route
========================================================================================

The whole sign-off run of the rebuilt hub (*Hub rebuilt*) missed port skew (128.9 ps at SS on
780 registers), slew (51 pins, worst 398.9 ps), a port buffer on ``scan_in[23]``, hold (-0.4 ps
at FF on two scan links) and static drop (1.16% on VSS). Each was traced on its routed database
and SPEF, and mended by the ECO stage on that database (``make hub-eco ECO_SOURCE=base
ECO_VARIANT=eco``, ``flow/common/eco.tcl``), which was reworked for it. The flow stages that
caused them were changed too, for the hub's next whole build.

Causes
------

Port skew. The late registers were the data flops of the VOQ entries under
``g_slice[0].g_channel[2]``. Their clock path at SS (sign-off SPEF)::

   clkbuf_leaf_32_clk/Y                             195.6 ps
   g_entry[2].u_gate.u_icg/GCLK   ICGx1_ASAP7_75t_R  369.9 ps, slew 361 ps
   clkbuf_0_..._entry_clk/Y       BUFx24             446.0 ps
   ...
   g_entry[2].data[33]/CLK                           517.2 ps

The RTL instantiates ``ICGx1_ASAP7_75t_R`` under every entry, and ``ICG*`` is barred from
repair. After the tree, the leaf splits hung clone buffers on the gate's output, so some gates
drove three or four BUFx24 inputs over long nets: CLK to GCLK took 32 to 173 ps at SS across the
160 gates, median 66.9 ps. The gates in ``g_slice[0].g_channel[2]`` took 120 to 173 ps.

Slew. The 51 pins sat on two scan enable nets in ``g_slice[1].g_channel[0]``; the worst,
``net7116``, is a BUFx10 (``place7117``) driving 93 SE pins (98 fF of pins) within 8 x 14 um, at
398.9 ps. The flow's repair at global route found 34 nets over its 20% margin and buffered them,
but the routed nets came out slower; the flow's own final report shows the same 51 pins.

Port buffer. ``scan_stitch.tcl``, run again after the tree by clock leaf, hangs a chain head on
its ``scan_in`` port, and the buffer that placement gave the port is removed as loadless.

Static drop. The worst node (8.15 mV on VSS) was ``clkbuf_sram_u_staging_g_bank[0]_...`` with
``clkbuf_3_2_0_clk_regs_split55`` beside it, both BUFx24 clock buffers at the west end of a row
that starts at staging SRAM 0's halo (x = 23.44 um). The M5 straps inside the halo are cut, so
the row's rails reach the grid only at the first strap pair, 3.1 um east (VSS at 27.49 um), over
M1 and M2 rails 18 nm wide. The VDD straps above both SRAMs also stop short of the first row
above the halo (y = 43.74 um), while the VSS straps reach it.

ECO steps
---------

``eco.tcl`` runs three new steps ahead of its repairs, each a file of its own and each leaving
alone what needs no change:

* ``icg_sizing.tcl``: each clock gate slower than the median of all gates by more than 5 ps
  takes the smallest size (ICGx2 to ICGx5) that brings it within. A trial on the sign-off SPEF
  (OpenROAD session of this record) took 52 gates up and the worst register's deviation from the
  port registers' mean from 134.8 to 48.7 ps at SS (sign-off's limit 55.6 ps), with hold at SS
  falling to -10.8 ps, left to the hold repair below. With a tolerance of 10 ps it resized 41
  and left 54.1 ps.
* ``port_buffers.tcl``: a BUFx2 beside each input port, but the clock, that drives anything
  other than one buffer.
* ``clock_cells_to_straps.tcl``: a clock buffer further than 2.8 um from the nearest M5 strap of
  either supply that crosses its row goes to the strap, to a free span if one lies within reach,
  else onto the strap's sites, with the cells in its way left to the legalizer. Elsewhere in the
  hub no cell is more than 2.7 um from a strap of each supply.

Slew repair on the nets over the limit follows; what ``repair_design`` leaves gets a larger
driver of its flavor (added after this run, when the top's ECO showed it inserting nothing for a
BUFx3 driving 73 um of wire).

The route
---------

The window copy of the earlier ECO did not finish: its kept nets were regular nets, which the
router routed again, and it counted 274 violations after its first pass for 14 nets. Now
``eco_route.tcl`` converts the wires of every net but the changed ones into special wiring of the
same net (``dbSWire`` boxes from ``dbWirePathItr`` shapes), which the router holds and does not
route, clears the access points that the first route stored (with them the router crashed at its
end writing its own: signal 11 on the hub, 6 on the top), and routes the changed nets for at
most four iterations. ``eco_finish.tcl`` copies their wires back; where violations remain, the
next round routes the nets named in the markers, held ones among them, with the rest held again.

On the routed hub with three nets opened (``net7116``, ``net7117``, ``scan_in[23]``) the route
held 42,613 nets as 995,603 shapes and reached 0 violations in its fourth iteration, 7 min 13 s
at 4 threads, then crashed writing access points (signal 11), before the fix above. With it,
the two nets of a resized driver on the top's third trunk build routed with 0 violations in the
first iteration and the session ended cleanly.

Run and sign-off
----------------

``make hub-eco ECO_SOURCE=base ECO_VARIANT=eco`` (repair at 8 threads), then, after the route
rework above, ``make hub-eco-resume`` at 10 threads with four iterations a round. The repair::

   [INFO FLW-0322] clock gates: 160, delay at the slow corner median 66.9 ps, worst 173.2 ps
   [INFO FLW-0324] resized 52 clock gates to within 71.9 ps
   [INFO FLW-0325] port buffers added on 1 inputs: {scan_in[23]}
   [INFO FLW-0327] clock cells moved beside straps: 17
   [INFO FLW-0303] Hold swaps: 108
   [INFO RSZ-0032] Inserted 64 hold buffers.
   [INFO FLW-0301] ECO changed 153 cells and reroutes 336 nets

Round 1 routed the 336 nets with 42,346 nets held and ended at 63 violations (1,509 after its
first iteration), round 2 routed the 33 nets of those markers again and ended at 0.

``signoff run signoff/qos_hub.toml`` on the ECO's database (a copy of the configuration naming
the variant): SIGNOFF FAIL. What the steps were for passed: the clocks check (port skew 53.6 ps
at SS against at most 55.6 ps, 0 of 11,423 port registers over; was 128.9 ps on 780), IR
(0.45% on VDD and 0.43% on VSS, was 1.16% on VSS) and the port buffer item; the pending rows of
both now read "nothing fails". What the route did failed it:

* routing, LVS and parasitics: 395 nets open, all of them nets of threshold-swapped cells
  (``slice_req_data[90]`` to ``input555/A`` and so on), whose wires the end of the incremental
  global route destroyed without the ECO routing them again; and 16 shorts and 112 spacing
  and end-of-line markers, most of them between rerouted clock nets and held wires, for example a VIA23 of
  ``clknet_leaf_12_clk`` on an M2 wire of ``net344``, which the router did not report. So the
  held special wiring is not fully seen by the router; not traced further.
* DRC: 29 corner and spacing markers on M2 to M4 at the same places.
* hold: -37.7 ps at FF on 295 endpoints, the ports into the VOQ entries whose gates were made
  faster (``slice_req_data[182]`` to ``g_slice[2].g_channel[1]...data[54]/D``); the ECO's own
  timing, on the flow's SDC and the source SPEF, read +5.05 ps.
* slew: 40 pins at SS, the SE pins of the resized gates (432.3 ps), whose net was routed again.

``eco_finish.tcl`` now routes every net left without wires (added after this run, not run
yet). The sign-off configuration and ``make signoff`` keep the hub's routed database without the
ECO until the route is clean. The flow takes the two cause fixes of its own: ``post_cts.tcl``
sizes the clock gates after the leaf splits and buffers bare input ports. On the placed hub
(``do-cts`` on a copy of its placement, 4 threads) that resized 58 gates (worst 196.6 ps
before), added 46 scan input buffers, and ended at setup +33.6 ps and hold +8.5 ps in the
flow's estimate; the hub has not been routed with it.
