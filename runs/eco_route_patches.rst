ECO stage: held wires with their patches, budgets read again, and the top's slew pin
====================================================================================

The hub's first ECO (*ECO on the rebuilt hub*) fixed port skew and IR, but its sign-off run
found 16 shorts, 112 spacing and end-of-line markers, hold at -37.7 ps on 295 port endpoints and
40 SE pins over the slew limit, none of which the ECO's own route and timing had reported. Each
was traced on that run's reports and databases, and the ECO stage was changed at its cause. The
stage then ran on the top's base build (variant ``eco7``) and on the routed hub again.

Causes
------

Shorts and spacing. The held nets' wires are turned into special wiring for the route
(``eco_route.tcl``). Their shapes were read with ``dbWirePathItr``, which skips the patches
(``RECT``) that the detailed router adds for minimum area and end of line; OpenDB's own comment
says it hides them. The routed hub has 95,493 patches on its 42,594 routed nets (read from the
wire encoding in an OpenROAD session, and checked against the ``RECT`` entries of
``6_final.def`` for net ``_00000_``). The router could not see them, so it routed new wires
against them. A second class came from cells that the ECO resized: the larger clock gates have
CLK and obstructions on M2, and the check for held wires over a changed cell looked at M1 and V1
alone, so held M2 wires crossed the new ICGx2 to ICGx4. The router checks nothing between two
fixed shapes, so neither class shows in its own count. Of the 42 listed markers of the first
ECO's routing check, 30 lie within 10 um of a changed cell.

Hold on the ports. The SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when the SDC is read. The ECO read it once, before the gate
sizing moved that mean, and mended hold against the old reference. Reading the SDC again after
the clock steps, in the hub's second ECO, gave a worst hold slack of -32.2 ps there, close to
what sign-off found on the first ECO, where the ECO had ended at +5.05 ps against the old
reference. A session of this record showed that reading the SDC again replaces each port's
delays rather than adding a second set.

Slew on the SE pins. Resizing a cell drops the parasitics of its nets, and OpenSTA then takes
the wire load model, so the scan enable net of the resized gates read as met in the ECO and at
432.3 ps in sign-off.

Changes
-------

* ``wire_shapes.tcl`` reads the patches from the wire's encoding (opcode 14, four offsets from
  the point before it, on the layer of that point), since Tcl has no ``dbWireShapeItr``. The held
  wiring and the check for wires over changed cells both include them.
* The check for held wires over a changed cell covers every layer that the cell's pins or
  obstructions use, and a box 0.1 um wider than the cell.
* After the clock steps, ``eco.tcl`` reads the SDC again, estimates every net from placement and
  reads the extracted SPEF over that estimate, so repairs see the new reference and the real
  wires, and the nets they change get an estimate rather than a wire load.
* The end of the incremental global route destroyed the wires of nets whose pins did not move
  (those of threshold-swapped cells, 320 nets on the hub). They are now copied back from the
  source database, so the route covers only what changed (676 nets on the hub instead of 986).
* A hold swap is kept only if every load of the swapped cell stays 10% under the 320 ps slew
  limit (``ECO_MAX_SLEW_PS``). Added after the hub's runs below, in which an SI pin ended at
  466.6 ps in the ECO's own report after the hold repair; not run yet.
* The route runs either with the other wires held (``ECO_ROUTE_HELD=1``, the default) or on the
  whole block (``ECO_ROUTE_HELD=0``), where the router checks every wire. A pin without access
  point (DRT-1231) has its net's wires destroyed and the route runs again.

The top's slew pin
------------------

``make top-eco TOP_VARIANT=eco7 TOP_ECO_SOURCE=base FLOW_THREADS=4``, with the whole-block route
(before held mode became the default). The repair took the driver of ``wire2235`` from BUFx3 to
BUFx8::

   [INFO FLW-0319] Slew: place2616 BUFx3_ASAP7_75t_R to BUFx8_ASAP7_75t_R, wire2235/A 277.6 ps
   [INFO FLW-0301] ECO changed 1 cells and reroutes 2 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0312] ECO route violations: 0

The route of two nets took 43 min at 4 threads, since the router walks every tile of the die in
each iteration. ``signoff run`` on the variant with every check but drc, bench, coverage,
mutants and the project checks (``build/signoff/top_eco7``), with the hub's views of its routed
base: 23 checks pass, electrical among them (no pin over the slew limit; 401.0 ps before),
with setup +3.9 ps at SS, hold +11.6 ps at FF, IR 1.39% and LVS.

The hub's second ECO
--------------------

``make hub-eco ECO_SOURCE=base ECO_VARIANT=eco9 FLOW_THREADS=8`` on the routed hub, with every
change above but the slew guard of the hold swaps. The repair matched the first ECO's (52 gates
resized, 17 clock cells moved, the port buffer on ``scan_in[23]``, ``net7116`` buffered, 71 hold
swaps) and::

   [INFO FLW-0301] ECO changed 124 cells and reroutes 279 nets
   [INFO FLW-0328] 320 nets of unchanged pins have their wires back
   [INFO FLW-0316] 397 more nets have wires on the changed cells and are routed again
   [INFO FLW-0311] ECO route: 676 nets to route, 41977 nets held as 1049583 fixed shapes
   [INFO DRT-0199]   Number of violations = 38.
   [INFO FLW-0311] ECO route: 22 nets to route, 42631 nets held as 1099528 fixed shapes
   [INFO DRT-0199]   Number of violations = 0.

Round 1 went from 2,663 markers after its first iteration to 38 after its fourth (about 52 min),
round 2 routed the 22 nets named in them to 0 (9 min). After the database of the fill stage
was written the session stopped on a Tcl error ("invalid command name /", not traced), so the
final report and the GDS were run by hand (``do-6_report do-6_final.sdc do-gds`` on the
variant).

Before this run, the whole-block route (``ECO_ROUTE_HELD=0``) was tried on the same hub as
variant ``eco7``: its first iteration took 42.5 min at 8 threads and ended at 7,130 markers,
the next two at 1,392 and 1,270, so it was stopped. A held-mode run with 986 nets (before the
wires of swapped cells were restored) was stopped by mistake in its second iteration.

The flow's final report on the new extraction shows what the ECO's own timing could not, since
it timed the rerouted nets on their old wires: setup -44.1 ps at SS on clock gating checks from
``slice_req_data`` ports to the enables of the resized gates, whose enable nets came back longer
(``g_slice[0].g_channel[3]...g_entry[6].u_gate.enable``, 78 ps of wire), and slew over the
limit on the SE pins of resized gates (418.5 ps, ``net6552``, a BUFx2 driving 18 SE pins) and
on the SI pin behind the new port buffer of ``scan_in[23]`` (487.6 ps, a BUFx2 of the R flavor
beside the port driving the chain head across the block). These need a second pass of the ECO
on the new extraction, and the port buffer a larger cell; neither was run.

``signoff run`` on the variant (a copy of the configuration naming ``eco9``, every check but drc,
bench, coverage and mutants, ``build/signoff/hub_eco9``): LVS fails on 5 shorts, each between
the output net of a resized gate (``...u_gate`` ``entry_clk``) and a held clock net or VSS, for
example ``clknet_3_1__leaf_g_slice[0].g_channel[3]...entry_clk`` to
``g_slice[0].g_channel[2]...g_entry[1].entry_clk``. The 16 shorts and 395 opens of the first ECO
are gone, but these five show that held wires are still not all seen; the clock nets carry a
non-default rule, which the held special wiring does not keep, and that is the next thing to
check. The other checks of the same run, with the DRC in a run of its own
(``build/signoff/hub_eco9_drc``, 36 of 174 windows):

.. list-table::
   :header-rows: 1

   * - check
     - first ECO
     - second ECO (eco9)
   * - routing
     - 395 opens, 16 shorts, 112 spacing and end-of-line markers
     - no open, 6 shorts, 223 corner spacing markers (55 on M2, 167 on M3, 1 on M6), 4 others
   * - DRC
     - 29 markers
     - 49 corner-to-corner spacing (M2.S.6, M3.S.6), 2 M4 bends
   * - setup at SS
     - -3.3 ps (mbist)
     - -35.5 ps on 3 gating checks, ``slice_req_data[57]`` to a resized gate's enable
   * - hold at FF
     - -37.7 ps on 295 port endpoints
     - -10.6 ps on 23 endpoints, ``cfg_req`` and ``scan_in[18]`` into ``u_config.request``
   * - slew
     - 40 SE pins, 432.3 ps
     - 43 pins at SS, worst the SI pin behind the new port buffer (487.6 ps), then SE pins of
       resized gates (394.7 ps at FF)

Corner spacing looks like the router's blind spot in held mode: its own count was 0 while
sign-off found 223 corner spacing markers, which suggests that it does not check corner-to-corner
spacing between its new wires and fixed shapes (not confirmed in its source). Held mode is therefore not enough on its own. What is left for the next session: a last
whole-block pass over the rerouted region (or the nets of the markers released and routed again
with their neighbours), a second ECO pass on the new extraction for the gating checks, the SE
nets and hold at ``u_config``, and a larger port buffer. The signed-off hub stays the routed
rebuild.
