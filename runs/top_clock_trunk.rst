Top clock trunk
===============

The top's whole run of the build of 2026-12-22 (*Hub and top on the final views*) missed hold
at FF by 40.6 ps on 374 endpoints (slice outputs into the stations' first stage), slew on the
clock (417.2 ps at ``delaybuf_6_clk/A``, 371.9 ps at ``clkbuf_0_clk/A``) and static drop (18.1%
on VDD beside the clock's delay buffers in the strip north of the hub). This record traces the
three to the tree and gives the trunk that replaced it.

Cause
-----

The stock tree had its root buffer ``clkbuf_0_clk`` in the station strip, below the port at
the centre of the north edge, and the register branch began with a chain of seven delay
buffers beside the port. Both the port net and the wire into the seventh delay buffer went
round the hub. The route guide of ``clk``::

   184680 196080 185250 196650 M4       (at the port)
   46740 196080 185250 196650 M6        (west along the north strip)
   46740 136230 47310 196650 M7         (down the gap west of the hub)
   106020 139080 185250 139650 M6       (east along the station strip)

The routed net carried 274 um of M6 and 61 um of M7, and ``delaynet_5_clk`` 259 um. At FF
they added 100.6 and 136.1 ps of wire delay, with 297 and 410 ps slews at the far pins. Wire
delay hardly changes between the corners while cell delay does, so no count of delay buffers
could line the stations up with the slices at both: the stations' clock reached them at 480 ps
at FF, behind the slices' outputs (456 ps).

Global routing was then tried on the placed top three times: as the flow runs it, with the
clock's non-default rule removed, and with M7's adjustment at 0 and no macro extension. Each
time no guide of any net lay over the hub on any layer, although the hub's abstract blocks
only M1 to M6 and M7 has 2.7% of its tracks in use. Over the slices, which block M1 to M5, M6
and M7 guides do occur. Why the router leaves M7 over the hub unused was not found; the trunk
is built round it instead.

Trunk
-----

``flow/qos_top/clock_trunk.tcl`` runs before the tree builder (``PRE_CTS_TCL``) and places the
trunk as buffers (``BUFx16f``) at most 95 um apart:

* the root beside the port, which now sits on the north edge 2.5 um west of the hub, above the
  gap between the top's west logic and the hub;
* one run east along the north strip to the hub's clock pin;
* one run down the gap to the station strip, and east along it, with a tap at each slice's
  clock pin. Each tap drives the slice and a buffer ``clktap_station_sliceN`` whose net takes
  the top registers nearest that slice;
* a buffer ``clktap_west`` off the run in the gap, for the registers west of the hub.

The tree builder then builds only the tap nets and ``hclk`` (``CTS_ARGS -clk_nets``), and
``flow/qos_top/clock_balance.tcl`` pads each partition pin and each tap with delay buffers,
reading both corners, until the partitions' flops and every register group arrive together.

A first version kept the port at the centre line, with ``BUFx12f`` 45 um apart. It balanced
at 725 ps at SS and 413 ps at FF and missed setup by 48.6 ps after the tree, because the input
ports' budgets count from a reference register whose late arrival, derated by 5%, grows with
the latency (on ``cluster3_req_data[62]`` the common part of the trunk alone cost 44 ps). With
the port in the gap and the longer spacing the latency fell to 554 ps at SS.

.. list-table:: Flow figures, old views of the partitions
   :header-rows: 1

   * - 
     - stock tree (base)
     - trunk, port at centre (trunk)
     - trunk, port in the gap (trunk2)
   * - balance target SS / FF
     - 533.2 / 323.0 ps
     - 724.9 / 412.7 ps
     - 553.8 / 327.5 ps
   * - spread of the top registers at SS
     - 486.7 to 587.2 ps
     - 721.8 to 739.5 ps
     - 539.1 to 565.9 ps
   * - delay buffers added
     - 17 (and 7 by the builder)
     - 103
     - 73
   * - setup after the tree
     - -12.5 ps
     - -48.6 ps
     - +3.5 ps
   * - setup / hold at global route
     - 
     - -7.7 / +15.0 ps
     - +14.3 / +14.1 ps
   * - hold repair at global route
     - 564 endpoints, stopped with RSZ-0064
     - 135 endpoints, 138 buffers, all mended
     - 143 endpoints, 161 buffers, all mended

Sign-off of the trunk's first build
-----------------------------------

The build with the port in the gap (variant ``trunk2``, old views of the partitions, 4 threads)
went to GDS, and ``signoff run`` on it with the physical and timing groups only
(``--only placement,macros,grid,routing,parasitics,slack,clocks,electrical,power,ir``, not
DRC, LVS or the functional checks) gave::

   PASS  clocks       24 of 24 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 9 pins over; worst g_bus[3].u_cfg/_095_/Y 0.422 ns (at most 0.32)
   FAIL  slack        42 of 45 items passed
         fail hold/func/FF: -0.008797 ns (at least 0), u_hub/slice_req_credit[13] to
         g_link[3].u_credit/stage[1]$_SDFF_PP0_/D; 8 of 3950 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.4919 % (at most 2), 66.4 mV at clktrunk_hub_2 (190.242, 195.75)
         fail drop/VSS: 3.4923 % (at most 2), 24.4 mV at u_slice3 (322.92, 66.008)

.. list-table:: Top sign-off, before and after the trunk
   :header-rows: 1

   * - 
     - build of 2026-12-22
     - trunk2
   * - setup, worst over modes at SS
     - -59.3 ps (31 endpoints)
     - +24.7 ps
   * - hold at FF
     - -40.6 ps (374 endpoints)
     - -8.8 ps (8 endpoints)
   * - clock slew and port skew
     - 5 pins over the slew limit
     - all 24 clock items pass
   * - data pins over the slew limit
     - 3
     - 9
   * - static drop VDD / VSS
     - 18.1% / 3.5%
     - 9.5% / 3.5%

The hold misses are the hub's outputs into the east stations. The flow's own final report
read the same path at -2.4 ps, and global route had read it at +14 ps, so the east end of the
trunk gains delay in detailed routing that the estimates miss. A second balance on a first
global route, tried next, found one buffer to add and crashed in ``insert_buffer`` (signal 8),
so the top's hold margin is 30 ps instead (the paths have a full period of setup slack), and
its slew margin 20%.

The second build (``trunk3``: the denser mesh and the 0.9 um halo, hold margin 30 ps, old views,
6 threads) gave, with the same groups::

   PASS  clocks       24 of 24 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 26 pins over; worst g_bus[3].u_cfg/_134_/Y 0.427 ns (at most 0.32)
   FAIL  slack        42 of 45 items passed
         fail hold/func/FF: -0.013223 ns (at least 0), u_hub/slice_rsp_credit[3] to
         g_link[3].u_credit/stage[4]$_SDFF_PP0_/D; 6 of 3950 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.5851 % (at most 2), 18.1 mV at clkbuf_leaf_8_clktap_station_slice2_net (248.184, 129.87)
         fail drop/VSS: 2.2617 % (at most 2), 15.8 mV at u_slice2 (229.608, 66.008)

The hold margin did not help: the flow's final report read the same hub output at -7.3 ps.
Its clock path shows why. Each 95 um segment of the trunk east of the gap arrived with a slew
of 60 to 78 ps and 19 to 25 ps of wire delay at FF, which the placement estimate had not
shown, so the east stations were clocked late against the hub. The trunk's repeaters now stand
48 um apart. The drop at VDD had moved to the lowest row of the station strip above slice 2,
the same rail case as north of the hub, so the slices' grid halo is 0.9 um at the top too, and
the slices' grid adds M6 straps at 2.7 um over them for the partitions' own current.

Power grid
----------

All 310 VDD nodes over 2% lay on one rail, the lowest row of the strip north of the hub
(y = 195.75 um). pdngen had started the M5 straps there at 195.733 um, 6 nm short of the via
to that rail, because the hub's grid halo of 1.0 um ends just below it, so the rail was fed only
from the strip's ends. The hub's grid halo is now 0.9 um at the top. The VSS figure, and 28 mV
on VDD, sit at the partitions' own supply nodes, which now draw their own runs' power; most of
that drop lay along the M8 straps. The top's M5 straps now stand every 5.4 um, M7 every 5.4 um
and M8 and M9 every 7.2 um (``flow/qos_top/pdn.tcl``). No signal routes above M7.
