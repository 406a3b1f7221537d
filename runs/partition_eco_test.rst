Stage test of the ECO on a routed partition
===========================================

The ECO stage (``flow/common/eco.tcl``, ``make hub-eco`` and ``make slice-eco``) mends the last
slew and hold misses of a routed partition and routes again only what changed. It was reworked
on the routed hub of the previous build, copied to the variant ``prev``, whose whole sign-off run
missed hold by 0.8 ps at FF on one scan link and the 320 ps slew limit at SS on six pins (worst
372.2 ps). The run of this record is
``make hub-eco ECO_SOURCE=prev ECO_VARIANT=eco_prev FLOW_THREADS=4``, on a machine that other
routing runs kept at a load of 15 to 20.

Earlier tries
-------------

On the slice, detailed_route stopped with DRT-1231 on the SE pins of two untouched flops. On the
hub, the detailed route of 66 nets ran as a whole first pass and was stopped at 20% after 21
minutes, at 15 GB. Its log shows where the time goes: pin access of every unique instance, then
track assignment and the first pass over every guide of the block, as in the full route::

   [INFO DRT-0267] cpu time = 00:43:46, elapsed time = 00:11:15, memory = 2684.57 (MB)
   [INFO DRT-0157] Number of guides:     534646
   [INFO DRT-0184] Done with 228132 vertical wires in 11 frboxes and 182099 horizontal wires in 2 frboxes.

A block with routed nets puts the router in its incremental mode. The first three passes skip
the routed nets, but each still builds a worker on every 7 x 7 gcell tile of the block and checks
all the wiring in it, so a few open nets cost as much as a first pass. The old script also left
out ``set_dont_use``, so repair took barred cells (HB1xp67, HB4xp67, SDFHx2 for a scan flop), and
repair_design worked with the margin on every net.

Changes
-------

``eco.tcl`` now works in this order:

* ``repair_design`` runs on the nets over a limit alone, with every other net held by
  ``set_dont_touch``, and mends them to 10% below the limit (``ECO_SLEW_MARGIN``). With the
  margin on every net it had also split two scan enable nets that met the limit.
* Hold is mended first by threshold swaps. For each endpoint under 5 ps (``ECO_HOLD_MARGIN``),
  the cell on its path whose next slower flavor (SL to L to R) gains most is swapped, as long as
  every setup path through it keeps 20 ps. The flavors share footprint and pin shapes, so a swap
  needs no routing. Where swaps cannot reach the margin they are taken back, and
  ``repair_timing -hold`` buffers the endpoint.
* Unchanged and swapped cells are locked, and the new cells are legalized with a site of padding
  on each side (``dpl::set_padding_inst``), so that no new cell abuts a neighbour's pins.
* The nets of new, resized and moved cells lose their wires, and
  ``global_route -end_incremental -allow_congestion`` gives them guides.
* The detailed route runs in a second OpenROAD session on a window copy of the block
  (``flow/common/eco_route.tcl``). The windows are the changed nets' guide and pin boxes widened
  by 3 um. Nets that reach a window keep their wires as obstacles, without guides. The others
  lose their wires and turn special, which the router skips, and cells on no kept net are
  deleted. The new wires are appended to the changed nets of the real block with
  ``dbWire append``, which reproduced the raw wire data of 1,841 nets exactly in a test copy.
  Kept nets that the router repaired go back too.
* A pin that the router reports without access point (DRT-1231) has its net's wires destroyed,
  and the route runs again.

Run
---

The repair took 3.5 minutes. Two nets were over the slew limit, and 17 swaps and 4 hold buffers
mended the 21 endpoints under 5 ps, as the flow's timing of the source SPEF reads them::

   [INFO FLW-0309] Nets over a limit: _07659_ _07717_
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO FLW-0302] Hold swap g_slice[0].g_channel[1].u_voq.u_queue.tail_slot[2]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, g_slice[1].u_response.u_queue.credit$_SDFF_PP0_/SI -0.82 to 8.29
   [INFO FLW-0303] Hold swaps: 17
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max 6.11
   worst slack min 5.12
   [INFO FLW-0301] ECO changed 7 cells and reroutes 13 nets

The four buffers are on scan input ports, whose paths already run through chains of
BUFx2_ASAP7_75t_R and have nothing left to swap. The legalization moved none of the locked
cells (7 cells placed, largest displacement 0.9 um).

The first window route kept 4,951 nets and left out 37,415 nets and 35,436 cells. Pin access
took 2.5 minutes instead of 11. The first pass stopped at 40% on an SE pin of a flop on a kept
scan enable net, as on the slice::

   [ERROR DRT-1231] Pin g_slice\[0\].g_channel\[0\].u_voq.u_queue.g_entry\[7\].data\[40\]$_DFF_P_/SE does not have access point

The second route, with that net routed again as well, passed the pin. Its first pass still took
14 minutes over the whole block, as the router tiles all of it, and ended on 274 markers. The
second pass, again over the whole block, took 13 minutes and left 201, of which the 172 metal
spacing markers on M1 and M2 did not move at all::

   [INFO DRT-0199]   Number of violations = 274.
   Metal Spacing       57    116      2      0      4      0      0
   Short                0     13      1      0      6      0     22
   [INFO DRT-0199]   Number of violations = 201.
   Metal Spacing       57    115      0      0      0      0
   Short                0      2      0      0      0      1

The run was stopped there, 45 minutes in, with the third incremental pass ahead and the marker
passes after it. The router's peak was 8.8 GB, and the repair session's 2.4 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prev``, whole sign-off run
     - ``eco_prev``, flow timing before route
     - ``eco_prev``, sign-off
   * - hold WNS at FF
     - -0.8 ps (one scan link)
     - +5.12 ps
     - not run
   * - pins over 320 ps at SS
     - 6, worst 372.2 ps
     - 3, worst 358.6 ps, on the old SPEF of the split net
     - not run
   * - setup WNS at SS
     - +3.3 ps
     - +6.11 ps (flow)
     - not run
   * - cells changed
     - -
     - 7 added, 17 swapped
     - -
   * - stage time
     - -
     - 3.5 min repair, 10 min failed route, 31 min of the second route, stopped
     - -

The figures of the middle column come from the source's SPEF, with the new nets unextracted.
The three slew pins sit on ``_07717_``, which still carries its old parasitics, 27 fF of wire to
an SI pin 94 um away that now hangs on the new buffer, so that figure does not show the repair.

Open
----

The stage has not produced a routed ``eco_prev`` database, so the sign-off configuration for it
(a copy of ``signoff/qos_hub.toml`` with its ``[files]`` on ``eco_prev``) has not been run, and
the hub's misses stay in ``signoff/pending``. Three things stand against a route in tens of
minutes. The router's three incremental passes each tile the whole block, about 14 minutes
apiece under this load, however small the windows; restricting the gcell grid of the window
copy to the windows' bounding box, or routing each cluster of windows in a copy of its own, was
not tried. The 172 spacing markers on M1 and M2 that no pass moved were not traced. They may
come from the copy itself (pins whose nets were left out, or wiring that was clean in the full
block), and the marker passes would then rewire kept nets near them, which go back to the real
block where the left-out nets lie beside them. The block would then need sign-off's routing and
DRC checks before any use. The DRT-1231 on an untouched scan enable pin cost a whole failed route
before the retry.

In the repair half, the one hold miss and the endpoints under 5 ps were mended with 17 swaps and
4 buffers, the two slew nets were split with 3 buffers, and no locked cell moved. Those figures
are the flow's, on the source SPEF with the new nets unextracted, and no extraction or sign-off
confirmed them.

Threshold swaps alone
---------------------

``ECO_SWAPS_ONLY=1`` keeps the stage to threshold swaps, which change no footprint, pin or wire:
a faster flavor on the driver of a net over the slew limit, and the hold swaps above. It was run
on the same source with ``make hub-eco ECO_SOURCE=prev ECO_VARIANT=eco_swap2 ECO_SWAPS_ONLY=1
FLOW_THREADS=2`` (about 6 minutes to the final report and GDS). A first version left the
incremental global route on, and at its end that route left the nets of the 195 swapped and
neighbouring pins open (``routing`` failed: 195 of 42372 signal nets open), so in this mode the
global route stays off. The flow's lines::

   [INFO FLW-0311] Slew swap g_slice[0].g_channel[3]...g_entry[5].data[17]$_DFF_P_ SDFHx1_ASAP7_75t_L
                   to SDFHx1_ASAP7_75t_SL, ...g_entry[5].tag[1]$_DFF_P_/SI 323.2
   [INFO FLW-0302] Hold swap g_slice[0].g_channel[1].u_voq.u_queue.tail_slot[2]$_SDFFE_PP0P_
                   SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ...credit$_SDFF_PP0_/SI -0.82 to 8.29
   [INFO FLW-0303] Hold swaps: 17
   [INFO FLW-0301] ECO changed 0 cells and reroutes 0 nets

``signoff run`` on the result (a copy of the hub's configuration on ``eco_swap2``, with
``--only routing,parasitics,slack,electrical``):

.. list-table::
   :header-rows: 1

   * - 
     - source (``prev``), whole run
     - ``eco_swap2``
   * - slack
     - hold -0.8 ps at FF, 1 endpoint
     - all 54 items pass
   * - electrical
     - 6 pins over the slew limit, worst 372.2 ps
     - 1 pin over, 323.2 ps against 320 ps
   * - parasitics, routing
     - pass
     - pass

The last slew pin needs a stronger driver than the fastest flavor of its flop, which a swap
cannot give. The whole sign-off of ``eco_swap2`` (DRC, LVS, the functional checks) was not run.
