============================
Fiddlehead-QoS specification
============================

Fiddlehead-QoS sits between four CPU and accelerator clusters and four memory
channels. It meters every cluster's requests against per-domain token buckets,
parks what cannot be sent yet, and merges the four request streams onto the
memory channels. In the other direction it stages snoops from the home agent
and fans them out to the clusters they target, metered by buckets of their
own. The SoC carries two of these blocks, one per interconnect half.

The block is built in ASAP7 at 900 MHz as three levels. The slice partition
``qos_slice`` is placed four times (``u_slice0`` to ``u_slice3``), once per
cluster port. The hub partition ``qos_hub`` (``u_hub``) is placed once and owns
the memory channels and the snoop staging. The top ``qos_top`` holds the
AHB-Lite register port, the memory BIST controller and the pipeline stations
between the partitions. Everything runs on the interconnect clock ``clk``
except the AHB-Lite slave, which runs on ``hclk``.

What the block shows at its ports and registers, with every cycle count that
verification needs, is in the *Fiddlehead-QoS interface* document. This one
explains how the design produces it.


Data flow
=========

A request leaves a cluster as a 64-bit descriptor on a credit-based valid link.
The slice captures it in its input register, checks the domain's request
bucket, and either sends it straight on (a bypass) or writes it into the
domain's parking queue in SRAM. Parked requests are released later by the
release selector as tokens refill. Both paths, and snoop responses from the
cluster, compete for one egress slot per cycle. The slice's egress register
feeds the hub through one top-level station, the hub queues the request in the
virtual output queue (VOQ) of its slice and channel, and the channel arbiter
grants it onto the memory link.

Snoops take the opposite route. The home agent sends a snoop with a target mask
of clusters, the hub stages it in its domain's region of the staging SRAMs,
and dispatches it to every targeted slice at once when all of them can take
it. Each slice charges the snoop against its snoop bucket for that domain,
queues it and forwards it to its cluster. The cluster answers with a snoop
response on the request link, which travels as its own class with its own
queues and credits at every hop, so a response never waits behind a request.

``DOMAINS`` is 8. The RTL also builds at 12, 16, 20 and 24, set only in the
module defaults. We planned 16, but the first synthesis at 8 came nearest the
planned slice and hub sizes, because the buckets (two per domain, each with its
own adders) make up most of the growth with ``DOMAINS`` (see the run record
*First synthesis and the choice of DOMAINS*). All figures here are for 8.


Slice
=====

Egress allocation
-----------------

A descriptor captured by the input register at the end of cycle *t* has
cycle *t+1* as its select cycle *S*. In *S* the slice allocates its single
egress slot, in this one place and in this order:

1. the head of the response queue, if the hub response credit counter is
   nonzero
2. a release of a parked request
3. a bypass of the request in the input register

Only the winner charges its tokens and takes its hub credit. All three
candidates then take the same two cycles to the egress register, so each lands
in the slot it claimed. Because the slot, the tokens and the credit are taken
in the same cycle, a domain's requests leave the slice in the order they were
allocated, and the last hub credit of a channel can never be taken twice.

Bypass and parking
------------------

A request may bypass when its domain has tokens for it, has no parked request
(and none being written), and a hub credit for its channel is available. Any
other request is written into its domain's parking queue, and so is a bypass
candidate that loses the slot. Responses never bypass. They go into an 8-entry
response queue in flops and leave from its head.

Each domain owns a fixed region of ``floor(512/DOMAINS)`` entries, 64 at 8
domains, in bank ``domain mod 4``, so each of the four ``fakeregfile_128x64``
banks (``u_bank0`` to ``u_bank3``) holds two domains. A region is a circular
queue whose pointers are in flops. The channel and size of every parked entry
are kept in flops as well, so the release selector knows every head without
reading the SRAM. A region counts as full at its limit even when an entry
leaves in the same cycle.

The parking write is registered. Data, address and enable are registered at
the end of *S* and the SRAM samples them at the end of *S+1*. The entry's
channel and size go into flops at the end of *S*, but the entry becomes
eligible no earlier than select cycle *S+2*, so a read never meets the write of
its own address.

Release selector
----------------

A parked domain is eligible when its head was written at least one cycle
earlier, its bucket has the tokens for the head, and the hub credit counter of
the head's channel is nonzero. The selector first picks a channel by
round-robin among the channels that have an eligible head, then a domain within
that channel by a round-robin pointer kept for that channel alone. The pointers
move only when a release wins the slot, and each search starts after the last
grant.

The two steps matter when credits are scarce. With one round-robin over all
domains, a domain whose channel gets a credit only every other cycle could find
the pointer past it every time its credit arrives, and starve. The Murphi cycle
model shows exactly that starvation with one pointer and none with the channel
chosen first (see *Protocol models*).

Token buckets
-------------

Each domain has a request bucket and a snoop bucket, whose fields and update
are given with ``REQ_BUCKET`` in the interface. The count is signed so that a
burst below the largest size cannot stall a domain: a head is eligible once the
count reaches the smaller of its size and the burst, and the full size is
charged. As an example, take rate ``0x040`` (a quarter token per cycle), burst
4 and a request of 8 tokens. The head is eligible at a count of 1024, the
charge takes the count to -1024, and the count needs 32 cycles to reach 1024
again. That is 8 tokens every 32 cycles, the programmed rate.

To fit the select cycle into 1.111 ns, the token test of every head is
computed a cycle ahead and registered, and a charge only chooses between two
counts prepared in advance.

Snoop path and ready bits
-------------------------

A snoop from the hub is charged one token on arrival, without an eligibility
test, because the hub has already waited for the ready bit. It then waits in an
8-entry snoop queue in flops for a cluster snoop credit. The slice sends the
hub one registered ready bit per domain (``hub_snp_ready[d]``), which is 1 when
that domain's snoop bucket is not in debt or is disabled. Snoops already sent
inside the ready bit's delay still arrive after the bucket goes into debt, so
the count can run a small debt, and it stops at its most negative value rather
than wrapping. Snoops therefore wait for tokens only in their own domain's
staging region in the hub, and in the slice only for cluster credits.

Credits
-------

Every credit is a one-cycle pulse, every counter starts at 0, and the receiver
of each link hands out its credits after reset. The slice keeps these counters:

* an owed-credit counter per domain for the cluster request link, starting at
  the region size, which rises when a request of the domain leaves the slice
  and falls when a credit is sent, one a cycle by round-robin over the domains
  that are owed one
* an owed counter of 8 for the cluster response pool, on its own wire
* a hub credit counter per channel and one for the hub response queue, each
  saturating at 8
* a cluster snoop credit counter of 6 bits, saturating at 63
* an owed counter of 8 for the hub's snoop link, which rises when a snoop
  leaves toward the cluster

Credit pulses from outside go straight into their counters, so a credit can be
used in the cycle after its pulse. Each domain gets credits only for its own
parking entries, so a domain that is out of tokens never blocks another.


Hub
===

Queues and arbiters
-------------------

The hub keeps one VOQ for every slice and channel pair, 16 in all, each 8
entries of 64 bits in flops. Every entry also carries a 2-bit priority, the
domain's ``ARB`` priority looked up when the entry is written. Each slice also
has an 8-entry response queue, and the channel bits of its head say which
channel arbiter sees it. The hub hands 8 credits per queue to the slices after
reset, one a cycle per queue with all queues in parallel, and returns one when
an entry leaves. When a pop and the hand-out want the same credit wire, the
pop's credit goes first.

Each channel has its own arbiter, which in one cycle computes the grant, the
channel credit decrement and the eligibility for the next cycle, so a channel
with credits can grant every cycle. Within a cycle the order is:

1. the response-queue heads for this channel, by round-robin over slices, when
   the channel's response credit counter is nonzero
2. otherwise, when the request credit counter is nonzero, any aged VOQ of this
   channel, by round-robin over slices
3. then the VOQ with the highest priority, where a VOQ competes at the highest
   priority of any entry it holds, with ties by round-robin over slices

Aged and priority grants share one round-robin pointer per channel, and the
responses have a pointer of their own. Because a VOQ competes at the highest
priority it holds, a low-priority head cannot hold back a high-priority request
behind it. Each VOQ has an 8-bit wait counter, and the ageing rule is given
exactly with ``ARB`` in the interface.

The memory credits on ``mem<c>_credit`` and ``mem<c>_rsp_credit`` are captured
by a hub input register and counted in 6-bit counters that saturate at 63. The
granted descriptor goes into the channel output register, which drives
``mem<c>_valid`` and ``mem<c>_data`` directly.

Snoop staging and dispatch
--------------------------

Home-agent snoops are staged in two ``fakeregfile_64x64`` macros
(``u_staging.g_bank[0].u_stage`` and ``g_bank[1].u_stage``). Each domain has a region of ``floor(64/(DOMAINS/2))``
entries, 16 at 8 domains, with domains 0 to 3 in the first and 4 to 7 in the
second. The pointers and the target mask of every entry are in flops.
The incoming snoop is registered at the hub port, one cycle behind the top
station, and the staging write is registered again, so an entry can be
dispatched two cycles after it reaches the hub port. Home credits are owed per
domain, start at the region size, and go out one a cycle by round-robin over
domains. The hub drops malformed snoops before staging them, in the order given
in the interface.

A domain is eligible for dispatch when its region is non-empty, the ready bit
of every targeted slice for that domain is 1, and every targeted slice has
snoop-link credit. The ready bits are registered again at the hub input. The
dispatcher picks one eligible domain a cycle by round-robin and sends its head
to all of its targets at once.

Without help, a snoop with several targets could wait forever behind streams of
single-target snoops, because some target's credit is always taken first. So a
head waits with a reservation:

* A head is waiting when its region is non-empty and its targets are all ready
  but some lacks snoop-link credit. With no reservation held, one waiting
  domain is taken by a round-robin of its own.
* While the reservation is held, every other domain whose mask overlaps the
  reserved mask is blocked, and the reserved domain wins the first cycle in
  which it is eligible.
* The reservation ends on dispatch, and also when a reserved target's ready bit
  drops, so a throttled domain never holds the credits of others.

Dispatch is a short pipeline. In select cycle *D* the hub charges the credits of
all targets, frees the entry and owes the home credit. The read address is
registered at the end of *D*, the SRAM samples it at the end of *D+1*, and the
snoop output register is loaded at the end of *D+2*, so ``slice_snp_valid`` is
high in *D+3*. One top station then carries the snoop to the slices.


Top
===

AHB-Lite slave and crossing
---------------------------

The AHB-Lite slave decodes every access on ``hclk``. Accesses that cannot reach
a register end with ERROR at once, without crossing the clock domains. A legal
access is queued in pending registers at the end of its first data-phase cycle
and moves into held registers with a rising ``req`` once the crossing is idle.
This is a four-phase request and acknowledge crossing. The slave inserts wait
states until the synchronized ``ack`` rises, captures read data then and drops
``req``, and the next access waits until the synchronized ``ack`` has fallen.

Two resets meet in this crossing, and both are handled so that no access is
performed that the master did not issue:

* Every ``rst_n`` assertion is carried into ``hclk`` by a handshake. The
  ``clk`` side sets ``clk_in_reset`` (reset value 1) and holds it until it sees
  the synchronized ``reset_seen``. The ``hclk`` side, on seeing
  ``clk_in_reset``, clears its pending and held request, ends any waiting
  access with ERROR and raises ``reset_seen`` once ``req`` is low. The ``clk``
  side then drops ``clk_in_reset``. We hold ``clk_in_reset`` for at least 15
  ``clk`` cycles after reset, so that a stale ``reset_seen`` left by a short
  earlier ``rst_n`` pulse cannot end the handshake early. The configuration
  agent takes no request while ``clk_in_reset`` is 1, and power-on goes the
  same way.
* ``hresetn`` resets the rest of the ``hclk`` logic, but the pending and held
  registers ignore it. An access that was queued is therefore performed exactly
  once, with its result discarded, and a new access waits until the crossing is
  idle. Clearing the request instead could let the ``clk`` side capture the
  held registers in the cycle that reset clears them, and perform a write that
  nobody issued.

The agent has no time-out, because the partitions always answer, in a BIST hold
too.

Configuration agent and stations
--------------------------------

The agent on ``clk`` carries one access at a time to the addressed partition
over a registered bus. ``cfg_req`` is a one-cycle pulse with ``cfg_write``,
``cfg_address[9:0]`` (AHB address bits 11:2 within the partition) and
``cfg_wdata``. The partition answers with a one-cycle ``cfg_ack`` and
``cfg_rdata`` (0 for writes) exactly two cycles later. The agent accepts any
latency, so stations on this bus can be added or moved freely. Partitions only
ever see legal addresses.

The stations put exactly one register each way between each slice and the hub,
for the request, the credits, the snoops and the ready bits. The home link has
one station each way. The memory and cluster links have none, because the
hub's channel output register and the slice's input register are the port
registers. The configuration and BIST buses are registered the same way. Link
and home stations clear under their partition's BIST hold, and the
configuration and BIST stations only on reset.

Reset tree
----------

No ASAP7 scan flop has an asynchronous reset, so every flop uses a synchronous,
active-low reset, and ``rst_n`` is distributed through a registered tree of
depth 3. Stage 1 is one register in the top. Stage 2 is five registers in the
top, one next to each partition, each driving that partition's ``rst_n`` port.
Stage 3 is the register on that port inside the partition, and a matching
register in the top for the top's own logic near each partition (the agent and
the BIST controller take the hub's branch). ``test_mode`` holds every reset
inactive. The interface gives the cycles that follow from this.

BIST controller
---------------

The controller runs March C- on all 18 macros in parallel::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

over addresses 0 to 127 with an all-zero background, one operation a cycle.
The hub's 64-word collars skip addresses 64 to 127, so every macro finishes in
the same 1,280 operations. The bus (``bist_hold``, ``bist_run``,
``bist_clear``, ``bist_write``, ``bist_read``, ``bist_address[6:0]``,
``bist_data``) is broadcast through registered stations of the same depth to
every partition, which registers it once more before its collars. Each collar
muxes the address, data and enable pins of its macro and keeps a sticky fail
bit. The controller spends one cycle clearing the fail bits before the first
operation, and after the last read it waits 8 cycles for the compares to come
back through the stations, then latches done and the 18 fail bits.

``bist_hold`` rises at the start and keeps the slices, the hub and the link
stations in their functional clear until the next ``rst_n``, because the links'
credits are gone after any run. The configuration registers, the collars and
the done and fail bits are outside the clear.


Clocks and modes
================

============ ======== ======== ========= ========= ===========================================================
Clock        Port     ``func`` ``mbist`` ``shift`` Logic
============ ======== ======== ========= ========= ===========================================================
interconnect ``clk``  1.111 ns 1.111 ns  10 ns     slices, hub, stations, configuration agent, BIST controller
AHB-Lite     ``hclk`` 3.333 ns 3.333 ns  10 ns     AHB-Lite slave and its side of the crossing
============ ======== ======== ========= ========= ===========================================================

The two clocks are asynchronous, and only the crossing and its synchronizers
join them. Uncertainty is 33 ps for setup and 10 ps for hold in every mode.
Setup is timed at SS, 0.63 V, 100 C with OCV, and hold also at FF. In
``func`` and ``mbist`` the pins ``scan_en`` and ``test_mode`` are held at 0, and
in ``shift`` both are 1.

The SRAMs have only a typical timing view (218 ps access, 50 ps setup), which
sign-off derates by 10%, so every SRAM figure here is an estimate. The release
read carries the collar mux, the derated access of about 240 ps and the bank
mux in one cycle.

The clock enters on the north edge above the gap between the top's west logic
and the hub. No route crosses the hub, so the top's clock trunk is a chain of
buffers at most 48 um apart that goes round it. One run goes east along the
strip north of the hub to the hub's clock pin. The other goes down the gap and
east along the station strip, with a tap at each slice's clock pin. Each tap
drives its slice and, through a buffer of its own, the tree of the stations
beside it, and a tap in the gap drives the configuration, BIST and home-link
registers. Every branch is then padded with delay buffers until the partitions'
flops and the top's register groups arrive together at both the slow and the
fast corner. Because the trunk is made of cells with short wires, its delay
scales between corners as the partitions' own insertion does.

Port budgets count from the mean clock arrival at each level, so the registers
on port paths must stay within 55 ps of that mean (5% of the period), and the
stations must line up with the flops on either side in flat timing.


Pipelines and loops
===================

The release pipeline, counted from the select cycle *S*:

===== =========================================== ==============================
Cycle Step                                        Loaded at the end of the cycle
===== =========================================== ==============================
*S*   release select, tokens and hub credit taken read address register
*S+1* collar and SRAM pins                        SRAM samples the address
*S+2* SRAM read data and bank mux                 egress register
*S+3* ``hub_req_valid`` from the egress register  top station
*S+4* station to hub                              VOQ entry
*S+5* channel grant                               channel output register
*S+6* ``mem<c>_valid`` high
===== =========================================== ==============================

The following figures are derived from the pipelines of the RTL. The workload
run checks the release latency and the throughput against their limits, and
there is no run record of them yet.

* Release latency is 6 cycles from the select cycle to the link, against the
  specification's limit of 10. The four spare cycles may be spent anywhere
  except the slice-to-hub boundary.
* Hub credit loop. The credit is taken in *S*, the entry is granted in *S+5* at
  the earliest, the hub's credit register captures the return at the end of
  *S+5*, the top station at the end of *S+6* and the slice counter at the end
  of *S+7*, so the credit is usable again in *S+8*. A loop of 8 cycles needs 8
  entries for one request a cycle, which sets the VOQ depth, and a second
  station on this boundary would limit a slice to 8/9 of one channel. Hub
  response credits use the same loop, so the hub response queues are 8 deep as
  well.
* Snoop-link loop, exactly 8 cycles against the slice's 8 snoop-queue entries.
  The slice sends its ``hub_snp_credit`` from a register in the cycle after the
  snoop leaves its queue, the same cycle in which ``cluster_snp_valid`` rises.
* Cluster response loop. A response is queued at the end of the cycle after
  capture and can win the slot one cycle later, and its pool credit goes back
  one cycle after that. With the cluster's own turnaround the loop is 4 to 5
  cycles, inside the pool of 8.
* Grant loop. Grant, credit decrement and next-cycle eligibility form one cycle,
  from the VOQ and counter flops through the eligibility, the age and priority
  compare over four slices and the round-robin back to the counters. If it took
  two cycles, a channel could grant only every other cycle.
* Throughput. Four channels granting every cycle give at most 4000 requests per
  kcycle, so the target of 3960 leaves 1% of the slots for losses. A broadcast
  snoop gives four cluster snoops, and one dispatch a cycle gives the same 4000
  per kcycle ceiling.


DFT
===

Every flop is a scan flop. The chains are stitched by location inside each
partition and in the top, with at most 300 flops each, and every chain has a
top-level port of its own (the map is with the scan ports in the interface).

=============== ====== ======== =========================
Level           Chains Capacity Flops
=============== ====== ======== =========================
each slice      20     6000     4,695
hub             48     14,400   12,783
top on ``clk``  7      2100     851 (estimate)
top on ``hclk`` 1      300      153 (estimate)
=============== ====== ======== =========================

The partition counts come from the run record *First synthesis and the choice
of DOMAINS*. The top's come from a plain synthesis of its own logic with the
partitions as black boxes (``make synth_top``), of which there is no run record
yet.

The hub's flops need at least 43 chains of 300. We plan 48, which leaves
about 266 flops a chain and room for the flops that placement may add, so the
hub's scan ports are widened from 40 to 48 and the top's from 128 to 136.

Clock gates are ICG cells behind the ``qos_clock_gate`` wrapper, used for the
wide register banks that are written rarely (bucket settings, parking metadata,
queue entries). Their test enable is tied to ``test_mode``, which also holds
every functional reset inactive while shifting. A load of the longest chain
takes 300 shift cycles, or 3 us at 100 MHz.


Floorplan
=========

Placement
---------

The die is about twice as wide as it is tall. The four slices sit in a row
along the south edge, each directly above its own cluster ports. A strip of
top-level logic above them holds the stations. The hub is a wide, short block in
the north half whose four channel columns sit under their memory-channel pins
on the north edge, with the staging SRAMs at its west end. The hub is pushed
east until it is one small gap short of the keep-out, and the top's AHB-Lite,
configuration and BIST logic fills the block west of it, where its ports, the
home-agent snoops, scan and BIST enter. A 30 x 30 um keep-out at the northeast
corner holds the SoC's thermal and process monitor and takes no cells and no
metal of M1 to M6. Channels between partitions, and plain gaps between the hub,
the top logic and the keep-out, are at most 12 um wide.

Partition sizes
---------------

The partition flow sizes each core from its synthesized netlist with scan flops
and the macros at 52% utilization, counted as standard-cell area over the core
area less the macros. Each partition's outline adds a margin of 1.08 um on every
side.

========= ====== ============================ ================= ============ =================
Partition Cells  Macros                       Core              Cells at 52% Outline
========= ====== ============================ ================= ============ =================
slice     21,211 4 x 8.36 x 33.6 um, 1124 um² 93.42 x 134.46 um 5950 um²     95.58 x 136.62 um
hub       29,733 2 x 8.36 x 28.0 um, 468 um²  284.58 x 55.62 um 7990 um²     286.74 x 57.78 um
top logic 2,629  none                         west block, strip
========= ====== ============================ ================= ============ =================

The cell counts come from the same syntheses as the flop counts under DFT.
They are plain mapped synthesis without scan or placement buffering, so they
are a lower bound on the placed figures. The hub is
about 35% above its planned 22,000 cells because its queues, over 10,000 flops,
are held in flops as planned. The top's own logic is far below its planned
10,000 cells, so the strip and the west block have ample room.

Die outline
-----------

The top's floorplan script derives the die from the partition outlines. The
slice row sets the width: four slices, three 5.4 um channels and two 1.08 um
margins give 4 x 95.58 + 3 x 5.4 + 2 x 1.08 = 400.7 um, rounded up to 400.9 um
on the 0.432 um grid. The north row needs 1.08 + 45 + 286.74 + 6 + 30 = 368.8 um
for the margin, the narrowest west block, the hub, its gap to the keep-out and
the keep-out, so it fits, and the west block takes the remaining width. The
height stacks the margins, a slice, an 11.88 um station strip and the hub:
2 x 1.08 + 136.62 + 11.88 + 57.78 = 208.4 um.

That places the slices at y = 1.08 um, about 101 um apart from x = 1.3 um, and
the hub from x = 77.8 to 364.5 um and y = 149.6 to 207.4 um. The west block is
then about 77 um wide and the gap from the hub to the keep-out at x = 370.9 um
is 6.4 um. The pocket east of the hub and below the keep-out is part of the
station strip, so it is not a plain gap. The die of about 400.9 x 208.4 um, and
every position in it, is an estimate until the top is placed.

Pins
----

===== ======================================================================= ============================
Edge  Ports                                                                   Pins
===== ======================================================================= ============================
south four cluster links, below their slices                                  4 x 138 = 552
north four memory channels above the hub, and ``clk`` west of the hub          4 x 67 + 1 = 269
west  home-agent link, AHB-Lite, scan, BIST, ``rst_n``, ``hclk``, ``hresetn`` 71 + 106 + 274 + 3 + 3 = 457
===== ======================================================================= ============================

About 650 signals converge on the hub: 144 from each slice through the stations
and 71 for the home link.

Layers and supply
-----------------

The slice routes on M1 to M5 and the hub on M1 to M6, each with its supply pins
on its top layer. The top routes signals on M1 to M7 and carries the supply mesh
on M8 and M9, which also crosses the keep-out. Static IR drop is limited to 3%
per rail, taking 1.2 mW for every SRAM at full activity. Because the drops of
the levels add, the budget is split into 2% for the top and 1% for each
partition.

Vt plan
-------

SLVT cells may make up at most 25% of the cells of each partition and of the
top, and LVT is unrestricted. Synthesis and repair use LVT, RVT and SLVT, and
the mix is counted at each level after routing.


Port budgets
============

The top's budgets are given with its port groups in the *Fiddlehead-QoS
integration notes*, together with those we set where the specification gave
none. The partitions' budgets follow from the top's. At
the cluster and memory ports the top-level wire from the die edge to the
partition pin is counted as 30 ps and added to the top's budget. A port that
meets a top station gets 450 ps, which covers the station's clock-to-output,
its driver and the wire, and leaves 1111 - 33 - 450 = 628 ps inside the
partition. The top's side of a station path must then fit in 450 ps as well.

============================================================ ================= =================
Partition ports                                              Slice             Hub
============================================================ ================= =================
cluster ports, in and out                                    530 ps (500 + 30)
memory data out                                                                640 ps (610 + 30)
memory credits in                                                              530 ps (500 + 30)
ports through a station (``hub_*``, ``slice_*``, ``home_*``) 450 ps            450 ps
``cfg_*``, ``bist_*``                                        450 ps            450 ps
scan                                                         as the top        as the top
============================================================ ================= =================

For example, a cluster input leaves 1111 - 33 - 530 = 548 ps from the slice
pin to its input register, and a memory output leaves 1111 - 33 - 640 = 438 ps
from the hub's channel output register to its pin.
