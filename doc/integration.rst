================================
Fiddlehead-QoS integration notes
================================

Fiddlehead-QoS is a hard block between four clusters, four memory channels and
the home agent of one interconnect half, and the SoC places two of them. These
notes give what the SoC must provide around each block and what the block hands
over. The behaviour at the ports is in the *Fiddlehead-QoS interface* and the
design in the *Fiddlehead-QoS specification*.

Every measured figure below names the run record in ``runs/`` that made it, by
its title. Release 1.2 is signed off: ``make signoff`` with release runs on a
clean checkout of its tag gave SIGNOFF PASS at every level, flat timing closed
across the levels in every mode and the project's own checks passed, and the
hand-off views come from that build (*Release 1.2 in one make*; the command ran
twice in one build folder, the first run having been stopped during the checks
by the end of the machine's session). The record runs of release 1.2 on
another build folder gave the same figures (*Release 1.2 from the RTL*). Its timing figures are under
*Closure* and its power and IR figures under *Power*. What is not measured or
not recorded is said where it applies: the clock arrivals by level under
*Clocks* and the scan capture cycles under *Scan*. Figures
that include an SRAM rest on its typical-only timing view and are estimates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 12 10 32

   * - Clock
     - Port
     - Entry
     - func, mbist
     - shift
     - Inside
   * - interconnect
     - ``clk``
     - north edge, M5, 2.5 um west of the hub's west edge
     - 900 MHz
     - 100 MHz
     - slices, hub, stations, configuration agent, BIST controller
   * - AHB-Lite
     - ``hclk``
     - west edge, M4, between the AHB-Lite pins and ``hresetn``
     - 300 MHz
     - 100 MHz
     - AHB-Lite slave and its side of the crossing

The two clocks are asynchronous and meet only in the register crossing. The
``clk`` pin sits above the gap between the top's west logic and the hub
(*Top clock trunk*), on a die of 370.2 x 198.2 um (*Top placement with the
partitions as hardened blocks*). From there a trunk of buffers at most 48 um
apart runs round the hub, because global routing put no wire over it, with
taps for the hub, each slice and the top's register groups (*Top clock trunk*).

The port budgets below count from the mean clock arrival at the top's own
registers, so the SoC should treat the ``clk`` pin as a sink with that
insertion delay. On the top's third trunk build (trunk5), now its base, in func
mode and midway between the early and late arrival (*Flat timing on the top
with the clock trunk*):

=================================== =========== ===========
Registers                           SS (ps)     FF (ps)
=================================== =========== ===========
the top's own, the budget reference 611.5       381.5
the slices'                         577.6       363.0
the hub's                           467.6       293.7
=================================== =========== ===========

On the signed-off top of 2026-12-24 flat timing puts the mean arrival at the top's own
registers at 581.7 ps at SS and 364.4 ps at FF for ``clk``, and 90.8 ps and 57.0 ps for
``hclk`` (*Slice slew and the top's long nets*); the split by level above was not read for that
build.


Resets
======

Both resets are active low, asserted asynchronously and released synchronously
to their own clock. The first register of each is a plain flop on its own
clock, ``u_reset_tree.stage1`` for ``rst_n`` and ``u_ahb_slave.hresetn_q`` for
``hresetn``, so the release must meet the budgets under *Port timing*.
``hresetn`` also reaches the AHB-Lite outputs through gates, which show their
reset values from the fall of the pin up to the first edge that samples it high. Inside, the resets act only on clock
edges, so each clock must run while its reset is low. ``test_mode`` holds both
inactive. The cycle counts that follow from the reset tree are in the
interface under *Resets* and *Hand-out after reset*.

``rst_n`` alone
   ``rst_n`` must also reset every link partner of the block: the four
   clusters, the memory side of the four channels and the home agent. The block
   hands out a full set of credits after every release, so a partner that kept
   its credits would overfill a queue. A partner may send its first input, a
   credit included, in cycle *R+2* after the release. Anything earlier is lost,
   and a lost credit leaves a link short for good. Register accesses end with
   ERROR until the crossing has seen the ``clk`` side leave reset. Boot
   software should poll a register (``DOMAINS`` is a good choice) until it
   answers OKAY.

``hresetn`` alone
   ``hresetn`` may be applied on its own at any time. It disturbs no traffic and
   no register. An access that was handed to the crossing before the first edge
   that samples the pin low is still performed once, and any later one is
   dropped.

Power-on
   Both resets must be asserted with both clocks running. The crossing's
   request registers are cleared only by the handshake that follows ``rst_n``,
   so ``hresetn`` alone does not make the register port ready. Traffic does not
   need ``hclk``.

After memory BIST
   Every BIST run leaves the block in its functional clear with its queues and
   the links' credits gone, until the next ``rst_n``. So ``rst_n`` must be
   applied to the block and its link partners after every run before traffic
   starts. This also holds for a run started by ``mbist_start`` held through
   ``rst_n``, where the partners have already taken the first few credits of
   the hand-out.

The project's four-state reset check finds every control output known at the
depth the interface gives, on the sign-off netlists of all three levels (*Hub
and top on the final views*). It starts from power-up only, and reset in
mid-traffic is covered by the testbench's ``reset_clk`` and ``reset_hclk`` runs
(*Scan shift and reset checks on the routed netlists*).


Port timing
===========

Budgets of the top
------------------

Each budget is the part of the cycle that the SoC uses outside the block,
counted from the mean clock arrival at the top's own registers. For an input it
is the time from the clock to the signal at our pin, and for an output the time
from our pin to the capturing register. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF, so the SoC should
buffer each pin close to the block. Minimum input and output delays are 0.

======================================================= ===== ========= ==========
Ports, func and mbist                                   Edge  Clock     Budget
======================================================= ===== ========= ==========
``cluster<i>_*`` in and out, below slice *i*            south ``clk``   500 ps
``mem<c>_valid``, ``mem<c>_data`` out                   north ``clk``   610 ps
``mem<c>_credit``, ``mem<c>_rsp_credit`` in             north ``clk``   500 ps (ours)
``home_snp_valid``, ``home_snp_data`` in                west  ``clk``   556 ps
``home_snp_credit``, ``home_snp_credit_domain`` out     west  ``clk``   500 ps (ours)
``ahb_*`` in and out                                    west  ``hclk``  1.33 ns
``mbist_start`` in, ``mbist_done``, ``mbist_fail`` out  west  ``clk``   500 ps (ours)
``rst_n`` in                                            west  ``clk``   500 ps (ours)
``hresetn`` in                                          west  ``hclk``  1.33 ns (ours)
``scan_en``, ``test_mode`` in                           west  static    held at 0
``scan_in``, ``scan_out``                               west            not timed
======================================================= ===== ========= ==========

Budgets marked "ours" were set by us where the specification gave none.
``mbist_start`` is sampled by a plain flop on ``clk``, so it must be synchronous
to ``clk`` like the link inputs. The memory pins sit in four groups above the hub's channel columns, and the cluster
pins of each slice directly below it. In func and mbist no scan port carries
data, so paths from ``scan_in`` and to ``scan_out`` are false at every level
(*Scan ports in func and mbist*). In shift every port of the top has 2.0 ns on
the 10 ns clocks.

Budgets of the partitions
-------------------------

The partitions' abstracts are timed to these budgets, which follow from the
top's. A port at the die edge gets the top's budget plus 30 ps of top-level
wire, and a port that meets a top station gets 450 ps.

=================================================== =============== ===============
Ports, func and mbist                               ``qos_slice``   ``qos_hub``
=================================================== =============== ===============
cluster ports, in and out                           530 ps
memory data out                                                     640 ps
memory credits in                                                   530 ps
ports through a station (``hub_*``, ``slice_*``,    450 ps          450 ps
``home_*``)
``cfg_*``, ``bist_*``, ``rst_n``                    450 ps          450 ps
=================================================== =============== ===============

The scan ports have 530 ps for the flow's own repair and are false in func and
mbist once the chains are stitched, and every port has 2.0 ns in shift.

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Level
     - Figures
     - Run record
   * - slice
     - setup +77.2 ps at SS, hold +7.5 ps at worst, port skew 17.4 ps
     - *Release 1.2 from the RTL*
   * - hub (swap ECO)
     - setup +17.7 ps at SS, hold +3.1 ps at worst, port skew 43.8 ps
       against at most 55.6 ps
     - *Release 1.2 from the RTL*
   * - top
     - setup +93.4 ps at SS, hold +15.1 ps at worst, port skew 8.5 ps, with
       the partitions as timing views
     - *Release 1.2 from the RTL*
   * - flat
     - passes in func, shift and mbist: setup +63.7 ps at SS from
       ``cluster2_req_valid`` into ``u_slice2``, hold +3.1 ps at FF from the
       hub's ``bist_write_q`` to a staging SRAM's ``wen_in``
     - *Release 1.2 from the RTL*

Every figure is from the record runs of the sign-off command on release 1.2
(commit ``85aadd8``) and from ``make flat-timing`` on their netlists and
extraction. Releases 1.0.1 and 1.1 had setup +121.1 and +104.4 ps at the
slice, +15.3 ps at the hub, +80.0 ps at the top and +49.9 ps in flat timing,
with flat hold +5.3 ps at FF (*Release 1.1 in one make*). Release 1.2's slice
reads less setup room because its worst path is now a bucket write into the
token test, and the hub's port skew holds through the clock gates' threshold
swaps in its swap ECO.

The cluster inputs have the least room. The slice repairs them in its flow
against 630 ps, where its budget is 530 ps, because flat timing derates the
top's whole clock latency on them and read them at least 80 ps worse than the
slice's own run (*Flat timing on the top with the clock trunk*). With that,
flat timing keeps +63.7 ps at SS on them in release 1.2. The least hold room in
flat timing, +3.1 ps at FF, is inside the hub, from ``bist_write_q`` to a
staging SRAM's ``wen_in``, as in the hub's own run.

The partitions' Liberty views hold one value for each arc, which at FF lies
about 3% later than the partition's own early analysis and flat timing (7 ps
on a 250 ps clock-to-output of the hub), because the kit's pin capacitances are
ranges (*The partitions' fast views and hold at the top*). Timing hold at the
SoC with these views should derate their early arcs by a further 3%, or time
the block flat. The top's sign-off times them with the 5% early derate of its
SDC, so its hold on paths launched in a partition reads up to 7 ps optimistic;
flat timing, part of ``make signoff``, is the figure for those paths.


Power
=====

The block has one supply, ``VDD`` with ground ``VSS``, and no power domains.
Its mesh runs on M8 (horizontal) and M9 (vertical) across the whole die, the
keep-out included, with straps 1.6 um wide at a pitch of 7.2 um (*Top clock
trunk*). The supply pins are the M9 straps, where the SoC's grid joins it.
Below the mesh the top has straps on M5 to M7, which pick up the slices' supply
pins on M5 and the hub's on M6.

Static IR drop is limited to 3% per rail, with 1.2 mW taken for every SRAM at
full activity. The drops of the levels add, so we share the limit out as 2% for
the top and 1% for each partition.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Level
     - Limit
     - Worst drop
     - Run record
   * - slice
     - 1%
     - 0.28% on VDD, 0.26% on VSS
     - *Release 1.2 from the RTL*
   * - hub
     - 1%
     - 0.40% on VDD, 0.43% on VSS
     - *Release 1.2 from the RTL*
   * - top
     - 2%
     - 1.39% on VDD, 1.26% on VSS
     - *Release 1.2 from the RTL*

Every figure is from the record runs of release 1.2, which hold both supply
nets of every level to its limit. Added, the drops stay within 3% from the
top's pins to any cell.

The same runs also measure the power, on the final netlists with their
extracted parasitics at the typical corner, at the activity of the testbench's
workload run and with 1.2 mW for every SRAM. Each slice draws 30.0 mW, the hub
24.6 mW and the whole block 150.0 mW, in which each partition counts with its
own run's power (*Release 1.2 from the RTL*).

Keep-out
========

The 30 x 30 um keep-out at the northeast corner is left for the SoC's thermal
and process monitor. It holds no cells of ours, and routing is blocked in it
on M1 to M6. The floorplan check found both on the routed top of the build of
2026-12-22 (*Hub and top on the final views*). Top-level wires on M7 and the
supply straps on M7 to M9 may cross the keep-out.


Memory BIST
===========

A run tests all 18 SRAMs with March C- and is meant for the time after
``rst_n`` and before traffic:

1. Release ``rst_n`` with the link partners in reset alongside.
2. Start the run with a write of 1 to ``BIST_CTRL`` bit 0, or with a rising edge
   of ``mbist_start``. A tester can simply hold ``mbist_start`` high through
   ``rst_n``, which starts exactly one run after the release.
3. Wait for ``mbist_done``, or poll ``BIST_STATUS``. ``mbist_fail`` is valid
   beside it, and ``BIST_RESULT`` then gives a fail bit for every macro.
4. Apply ``rst_n`` to the block and its partners before traffic.

The cycle counts are in the interface. The result bits map to the macros and
their collars as follows.

=========== ================================================ ==================================
Result bit  Macro instance                                   Collar instance
=========== ================================================ ==================================
``4*i+b``   ``u_slice<i>.u_bank<b>.u_macro`` (128x64)        ``u_slice<i>.u_collar<b>``
16          ``u_hub.u_staging.g_bank[0].u_stage.u_macro``    ``u_hub.u_staging.g_bank[0].u_collar``
17          ``u_hub.u_staging.g_bank[1].u_stage.u_macro``    ``u_hub.u_staging.g_bank[1].u_collar``
=========== ================================================ ==================================

Slice *i* is 0 to 3 and bank *b* is 0 to 3, so bit 6 is bank 2 of slice 1.
Staging SRAM 0 holds domains 0 to 3 and SRAM 1 domains 4 to 7. The register
port keeps working during the run. The testbench's bist run, with a stuck-at
cell armed in one macro, passes on the synthesized netlists of both partitions
and on the slice's final one (*The bist run's stuck-at cell at gate level*).


Scan
====

Every flop is a scan flop. There are three modes:

======== ============= ============== ==============================================
Mode     ``scan_en``   ``test_mode``  Use
======== ============= ============== ==============================================
func     0             0              normal operation
mbist    0             0              memory BIST at speed on ``clk``
shift    1             1              scan load and unload at 100 MHz on both clocks
======== ============= ============== ==============================================

``test_mode`` holds every functional reset inactive and opens every clock gate.
The 136 chains map to ``scan_in`` and ``scan_out`` as given in the interface.
Each link runs from a flop's inverted output to the next flop's scan input, so
the data inverts at every stage, and the chain map gives each chain's flops in
shift order.

=============== ====== ============================ ==========================================================
Level           Chains Flops a chain                Run record
=============== ====== ============================ ==========================================================
each slice      20     255, one chain 256           *Scan shift and reset checks on the routed netlists*
hub             48     at most 267                  *Hub scan chains stitched again by clock leaf*
top on ``clk``  7      181                          *Scan shift and reset checks on the routed netlists*
top on ``hclk`` 1      153                          *Scan shift and reset checks on the routed netlists*
=============== ====== ============================ ==========================================================

A load of the longest chain takes 267 shift cycles, 2.67 us at 100 MHz. The
project's scan shift check, which shifts a pattern through every chain of the
routed top with the partitions' netlists inside, passes on all 136 chains
(*Hub and top on the final views*). With ``scan_en`` and ``test_mode`` low, no
register or output depends on a scan input (*Scan ports in func and mbist*).
Only shift is a timed mode. Capture cycles are neither timed nor simulated yet
(*Scan shift and reset checks on the routed netlists*).


Hand-off views
==============

``make handoff`` gathers the views of every level into ``build/handoff`` once
``make signoff`` has built them:

=============== ==========================================================================
View            Contents
=============== ==========================================================================
GDS             ``qos_top`` with the placed partitions, and each partition alone
LEF             abstracts of ``qos_slice`` and ``qos_hub`` with pins, obstructions and
                supply pins
Liberty         timing views of ``qos_slice`` and ``qos_hub`` at the slow, typical and
                fast corners
netlist         the final gate-level Verilog of every level
SPEF            the extracted parasitics of every level at each corner; the kit has one set
                of extraction rules, so the three corner files of a level are the same
                extraction under three names
SDC             the constraints that sign-off timed, one file per level, mode and corner
pin order       every port of every level with its edge, layer and position, from the
                routed database (``scripts/write_pin_order.tcl``)
BIST map        the 18 macros with their instance path, level, collar and result bit
                at ``BIST_RESULT``, traced in the netlists (``scripts/write_bist_map.py``)
scan chain map  every chain of every level with its clock, length, first and last flop
                and ports, traced in the netlists (``scripts/write_scan_map.py``)
=============== ==========================================================================

Each generated file names the script that wrote it in its first line, and each
script fails when the netlist does not match what it maps. A LEF and a Liberty
view of ``qos_top`` itself are not written yet, so the SoC cannot yet place the
block as an abstract.


Tool versions
=============

The installed tools report these versions. The run records do not name the
version that made each figure.

==================== ============================================
Tool                 Version
==================== ============================================
OpenROAD             26Q2
Yosys                0.69+post (git sha1 v0.69)
Verilator            5.046 2026-02-28
Icarus Verilog       13.0 (stable)
KLayout              0.30.8
``signoff``          1.6d
==================== ============================================
