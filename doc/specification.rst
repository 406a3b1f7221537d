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
count, updated in its select cycle, reaches the smaller of its size and the
burst, and the full size is charged. As an example, take rate ``0x040`` (a
quarter token per cycle), burst 4 and a request of 8 tokens. The head is
eligible at an updated count of 1024, the charge takes the count to -1024, and
the updated count needs 32 cycles to reach 1024 again. That is 8 tokens every
32 cycles, the programmed rate.

To fit the select cycle into 1.111 ns, the token test of every head is
computed a cycle ahead, from the next count and the next cycle's settings, and
registered, and a charge only chooses between two counts prepared in advance.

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
  same way. The agent's read data is written only with a rising ``ack`` and
  is kept out of the ``rst_n`` reset, so a read that the ``hclk`` side sees
  answered before it sees ``clk_in_reset`` ends OKAY with the value read.
* ``hresetn`` resets the rest of the ``hclk`` logic through one plain flop on
  ``hclk`` (``hresetn_q``) ahead of the access state machine, the queue and
  ``reset_seen``. An asynchronous assertion therefore reaches them only at a
  clock edge, and the pending registers take a whole access or none of it. The
  held registers ignore ``hresetn``, because clearing the request could let the
  ``clk`` side capture them in the cycle that reset clears them, and perform a
  write that nobody issued. The pending registers ignore it too, except for an
  access queued at the edge that first samples ``hresetn`` low, where
  ``hresetn_q`` is still high. The pin was already low when that access was
  taken, so its master was in reset, and the registered queue strobe
  (``queued_q``) withdraws it at the next edge, before it can be launched.
  Every other queued access is performed exactly once, with its result
  discarded, and a new access waits until the crossing is idle. Gates show the
  reset values on the AHB-Lite outputs while the pin or ``hresetn_q`` is low.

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

STATUS clear
------------

Each partition's STATUS flags are cleared by writing 1. The
clear is decoded from the partition's configuration inputs (``cfg_req``,
``cfg_write``, ``cfg_address`` and ``cfg_wdata[2:0]``) rather than from its bus
input register, so it acts at the edge that loads that register and needs no
new flop. The hub's input register keeps only the written bits 1:0 and 15:8,
and a registered clear would need one more flop there. Each
flag's next state is ``(flag & ~clear) | event``, so a drop in the clear's cycle
wins.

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
run checks the release latency and the throughput against their limits in
every sign-off run, and the release runs read 6 cycles and 4000 requests and
4000 cluster snoops per kcycle (runs: *Release 1.1 in one make*).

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

=============== ====== ======== ====== ===============
Level           Chains Capacity Flops  Longest chain
=============== ====== ======== ====== ===============
each slice      20     6000     5,101  256
hub             48     14,400   12,783 267
top on ``clk``  7      2100     1,267  181
top on ``hclk`` 1      300      153    153
=============== ====== ======== ====== ===============

The counts are those of the scan shift check on the routed levels, which traces
every chain in the netlist (runs: *Scan shift and reset checks on the routed
netlists*). The top's 1,267 flops on ``clk`` fill its 7 chains with 181 each.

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

The die is 370.224 x 198.18 um, a little under twice as wide as it is tall
(runs: *Top placement with the partitions as hardened blocks*). The four slices
sit in a row along the south edge, slice *i* directly above the pins of cluster
*i*. A strip of top-level logic above them holds the stations. The hub sits on
that strip as a wide, short block whose four channel columns lie under their
memory-channel pins on the north edge, with the staging SRAMs at its west end.
The hub is pushed east until it is one small gap short of the keep-out, and the
top's AHB-Lite, configuration and BIST logic fills the block west of it, where
its ports, the home-agent snoops, scan and BIST enter. A 30 x 30 um keep-out at
the northeast corner holds the SoC's thermal and process monitor and takes no
cells and no metal of M1 to M6. Channels between partitions, and plain gaps
between the hub, the top logic and the keep-out, are at most 12 um wide.

The places below follow from the outlines and the top's flow settings, as
*Die outline* derives them. All partitions are placed in R0.

========== ================= =================
Block      Lower left (um)   Size (um)
========== ================= =================
u_slice0   1.080, 3.240      87.912 x 125.55
u_slice1   94.392, 3.240     87.912 x 125.55
u_slice2   187.704, 3.240    87.912 x 125.55
u_slice3   281.016, 3.240    87.912 x 125.55
u_hub      47.466, 139.860   286.74 x 54.81
keep-out   340.224, 168.180  30 x 30
========== ================= =================

The slices stand 5.4 um apart. Between their tops (y = 128.79 um) and the hub
the station strip is 11.07 um tall, and the trunk of the clock runs along its
middle. The west block is 46.4 um wide, and the gap from the hub to the
keep-out is 6.02 um. The pocket east of the hub and below the keep-out, about
35 x 28 um, is part of the station strip, so it is not a plain gap. Rows of
2.16 um under the slices and over the hub hold the buffers of the cluster and
memory ports next to their pins. Without them the slices filled the south
edge, and a port buffer went to the nearest free row 95 um away (runs: *Top
placement with the partitions as hardened blocks*). The floorplan check reads
the widest channel as 11.08 um on the placed and on the routed top (same
record, and runs: *Hub and top on the final views*).

The keep-out is a placement blockage with routing obstructions on M1 to M6,
and the rows end at its west side. The floorplan check finds no instance and
no shape of M1 to M6 in it on the routed top (runs: *Hub and top on the final
views*). Only the supply straps of M7 to M9 may cross it.

Partition sizes
---------------

Each partition's core is sized so that its placed cells and macros fill 52% of
it, the utilization that the flow reports. The outline adds a margin of
1.08 um, four rows, on every side. Rows are 0.27 um tall and sites 0.054 um
wide, so each core is a whole number of both.

========= =============================== ================= ================= ====== ==================
Partition Macros                          Cells and macros  Core (um)         Rows   Outline (um)
========= =============================== ================= ================= ====== ==================
slice     4 x 8.36 x 33.6 um, 1,124 um²   5,506 um²         85.752 x 123.39   457    87.912 x 125.55
hub       2 x 8.36 x 28.0 um, 468 um²     7,771 um²         284.58 x 52.65    195    286.74 x 54.81
========= =============================== ================= ================= ====== ==================

The cell areas are those of the placed partitions at ``DOMAINS`` 8, 4,382 um²
in the slice and 7,302 um² in the hub (runs: *Partition placement at DOMAINS
16 and 8*), with the macros added. The slice needs 5,506 / 0.52 = 10,588 um².
It keeps the shape of its first outline (95.58 x 136.62 um, runs: *Top
placement with the partitions as hardened blocks*), about 0.7 as wide as it is
tall, which with the strip and the hub above gives the die its proportions.
That makes the core 1588 sites by 457 rows, 10,581 um² or 52.0%. The hub's
width stays at 284.58 um, because the keep-out and the west block bound it in
the north row, so its height is 7,771 / 0.52 / 284.58 = 52.5 um, rounded up to
195 rows. That gives 51.9%.

Placed, the slice fills 51.8% and the hub 51.9% of its core (runs: *Routed
slice and hub*). The clock tree, the hold buffers and the repair at global
route take them to 56.5% in the routed slice (same record) and 59.4% in the
routed hub (runs: *Hub and top on the final views*). The floorplan check counts
the cells alone over the core less the macros, and reads 50.2% in the rebuilt
hub (runs: *Hub rebuilt: staging SRAMs, clock leaves and routing layers*).

The plain synthesis without scan gave 21,211 cells in the slice and 29,733 in
the hub (runs: *First synthesis and the choice of DOMAINS*), a lower bound on
the placed figures. The hub is about 35% above its planned 22,000 cells because
its queues, over 10,000 flops, are held in flops as planned. The top's own
logic synthesizes to 5,347 cells with 1,420 flops (runs: *Top placement with
the partitions as hardened blocks*), about half its planned 10,000 cells, so
the strip and the west block have room to spare.

Die outline
-----------

The top's floorplan script derives the die from the partition outlines. The
slice row sets the width. Four slices, three channels of 5.4 um and two
margins of 1.08 um give 4 x 87.912 + 3 x 5.4 + 2 x 1.08 = 370.008 um, rounded
up to 370.224 um on the script's 0.432 um grid.

The height stacks the margin, 2.16 um of port rows, a slice with the station
strip above it, the hub, 2.16 um of port rows and the margin again. The slice
and a strip of at least 10.8 um take 136.35 um, rounded up to whole row pairs
(0.54 um) as 136.62 um, so the hub starts at y = 139.86 um. The total of
1.08 + 2.16 + 136.62 + 54.81 + 2.16 + 1.08 = 197.91 um is rounded up to
198.18 um, which leaves 3.51 um above the hub. The die is 73,371 um², within
the goal of 73,375 um² in the top's limits.

The north row must hold the margin, the west block, the hub, its gap of 6 um
and the keep-out. That leaves 370.224 - 1.08 - 286.74 - 6 - 30 = 46.4 um for
the west block, above the script's minimum of 40 um, so the hub could grow by
6.4 um in width before the die would have to widen. The hub's x is rounded down
to a site, which puts it 6.02 um from the keep-out. The top's core is
368.064 x 196.02 um, 6816 sites by 726 rows, less the partitions and the
keep-out.

Slice floorplan
---------------

The four parking banks stand in two columns against the side walls of the
core, two banks a column with 8 rows (2.16 um) between them. Each column is
centred on the core's height, so the banks run from y = 28.08 to 97.44 um.
``u_bank0`` and ``u_bank1`` are on the west wall, mirrored (MY), and
``u_bank2`` and ``u_bank3`` on the east wall in R0, so the pins of all four
face the logic between the walls, which is 69.0 um wide. In the middle of the
height the banks are about as far from the input register by the cluster pins
on the south edge, where parking writes start, as from the egress register by
the station pins on the north edge, where release reads end. Each bank has a
placement halo of 2 um, and its power grid the same.

The cluster link runs along the south edge on M5 in three groups, west to
east: the request input, the credits out, and the snoop link. The ports toward
the station strip run along the north edge on M5, west to east: the
configuration request and its answer, the BIST bus, ``scan_en``, ``test_mode``
and ``rst_n``, the hub credits, the request to the hub, the snoops from the
hub, and the snoop credit and ready bits. ``clk`` sits at the centre of the
north edge, and each of the 20 scan chains has its pair of pins above its own
column of the core.

Hub floorplan
-------------

The two staging SRAMs stand side by side at the west end, centred on the
core's height (y = 13.5 to 41.5 um), both mirrored (MY) so that their pins face
east. A strip of 12 um west of them holds the home link and the register
logic. Stage 0 faces a channel of 240 sites (12.96 um) that holds its BIST
collar and the write path from the home link, some 140 pins, and stage 1 faces
the dispatch logic east of the pair. When the two stood back to back, stage 0
faced the west strip, its read data had to route round the pair, and the
floorplan check failed (runs: *Hub and top on the final views*). In the
rebuild both face east and the check passes (runs: *Hub rebuilt: staging
SRAMs, clock leaves and routing layers*). Each SRAM has a placement halo of
2 um, and its power grid the same.

The memory channels take the east four fifths of the north edge on M5, one
group of 67 pins for each channel, about 57 um wide, so that each channel's
arbiter and output register are drawn under its own pins. ``clk`` sits at the
centre of the north edge, where the top's trunk reaches it. The slices' ports
run along the south edge on M5, west to east the shared snoop data nearest the
SRAMs and then slices 0 to 3. The home link, configuration, BIST, test and
reset ports and the 48 scan pairs are on the west edge on M4. The floorplan
check finds the hub's 723 pins on their sides (runs: *Hub and top on the final
views*).

Pins
----

===== ===== ============================================================= ================================
Edge  Layer Ports                                                         Pins
===== ===== ============================================================= ================================
south M5    four cluster links, each pin under the slice pin it drives     4 x 138 = 552
north M5    four memory channels over their hub pins, ``clk``              4 x 67 + 1 = 269
west  M4    home-agent link, AHB-Lite with ``hclk`` and ``hresetn``,       71 + 108 + 3 + 1 + 274 = 457
            BIST, ``rst_n``, scan
===== ===== ============================================================= ================================

Each cluster and memory pin takes the free slot nearest the partition pin it
connects to, with slots on every second track (0.096 um). ``clk`` sits 2.5 um
west of the hub's west edge (*Clock trunk of the top*). The west pins are spread
evenly down the edge, north to south in the order of the table. About 650
signals converge on the hub, 144 from each slice through the stations and 71
for the home link. The floorplan check finds all 1,278 pins of the top on their
sides (runs: *Hub and top on the final views*).

Layers and supply
-----------------

The slice routes on M1 to M5 and the hub on M1 to M6, each with its supply pins
on its top layer. The top routes signals on M2 to M7, with its clock nets on M4
and above, and carries its supply mesh on M8 and M9. Global routing takes away
part of each low layer's capacity to move demand upward, 50% on M2, 30% on M3
and 10% above in the slice. The hub takes 65% on M2, 45% on M3, 15% on M4 and
10% on M5 and M6, because pin access crowds M2 and M3 there (runs: *Hub
rebuilt: staging SRAMs, clock leaves and routing layers*). The top keeps every
M6 track, since four scan wires pass slice 0's west edge on it (runs: *Top
clock tree and routing with the partitions as hardened blocks*).

Every level has the same cell rails, 18 nm wide on M1 and M2 along each row
edge, and vertical M5 straps in VDD and VSS pairs every 5.4 um. The M5 straps
drop to the rails through via stacks wherever they cross. The grid above M5
differs by level.

====== ========== ============ ========== ========= ===================================
Layer  Width (um) Spacing (um) Pitch (um) Levels    Use
====== ========== ============ ========== ========= ===================================
M1, M2 0.018                   0.54       all       cell rails on every row edge
M5     0.12       0.072        5.4        all       straps, the slice's supply pins
M5     0.12       0.072        1.8        hub       over the staging SRAMs
M6     0.288      0.096        5.4        hub, top  straps, the hub's supply pins
M6     0.288      0.096        2.7        top       over the slices
M7     0.544      0.544        5.4        top       straps, joined to the hub's M6 pins
M8, M9 1.6        1.6          7.2        top       mesh, the top's supply pins on M9
====== ========== ============ ========== ========= ===================================

A strap of each supply every 5.4 um (100 sites) means that no cell sits more
than 2.7 um from one, so a cell's current runs at most 2.7 um along the thin
rails before it reaches a via stack. The exception is a row that starts at a
macro's halo, since the straps inside the halo are cut. Such a row is fed from
the first strap pair along it, which lay 3.1 um from a clock buffer beside
staging SRAM 0 (runs: *ECO on the rebuilt hub: clock gates, scan enable, port
buffer, clock cells and the route*).

The macros' M4 rails are joined to the M5 straps that cross them. Over the
staging SRAMs the hub adds M5 straps every 1.8 um, which gives 277 M4-M5 and
75 M5-M6 vias over the pair against 111 and 30, and took the hub's drop on VDD
from 1.15% to 0.77% (runs: *Hub and top on the final views*).

In the top, the slices' M5 supply pins are crossed by M6 straps every 2.7 um,
and the hub's M6 pins by the top's M7 straps. The top's grid keeps 1.0 um
clear of the partitions, but 0.9 um on their north side. The V6 arrays have a
cut pitch of 0.078 um, since the default arrays break the deck's cut spacing,
and the V8 arrays 0.114 um, since the default ones fail the GDS wire check.
Where the SoC joins the supply is in the *Fiddlehead-QoS integration notes*,
under *Power*.

The top's grid came to this shape through its first builds. Its M5 straps
stood 10.8 um apart, and the clock buffers of the stock tree in the strip
north of the hub read 18.1% of drop on VDD (runs: *Hub and top on the final
views*). The M7 straps and the mesh stood 10.8 and 21.6 um apart, and 28 mV of
drop on VDD lay between the M9 pins and the partitions' supply nodes, most of
it along M8. With the core's M6 straps alone over the slices, the worst drop on
VSS, 2.26%, sat at a slice's supply node. With a halo of 1.0 um on the north
side, the M5 straps of the strip north of the hub began 6 nm short of the via
to the lowest row's rail, and that rail was fed only from the strip's ends
(runs: *Top clock trunk*).

IR drop
-------

Static IR drop is limited to 3% per rail, taking 1.2 mW for every SRAM at full
activity. A partition's cells draw through its own grid and then through the
top's, so the drops of the levels add, and the budget is split into 2% for the
top and 1% for each partition. At the supply of the IR check, 1% is about
7 mV, since the hub's 8.15 mV reads as 1.16%. The top's drop is computed with
each partition drawing its own run's power at its supply pins (runs: *Top
clock trunk*).

==================================== ====== ================================ ==============================================
Level and database                   Limit  Worst static drop                Run
==================================== ====== ================================ ==============================================
slice, routed                        1%     0.77%                            *Routed slice and hub*
hub, routed rebuild                  1%     1.16% on VSS, VDD passes         *Hub rebuilt: staging SRAMs, clock leaves and
                                                                             routing layers*
hub, ECO on the rebuild              1%     0.45% on VDD, 0.43% on VSS       *ECO on the rebuilt hub: clock gates, scan
                                                                             enable, port buffer, clock cells and the route*
top, ECO of its base build           2%     1.39%                            *ECO stage: held wires with their patches,
                                                                             budgets read again, and the top's slew pin*
==================================== ====== ================================ ==============================================

The hub's 1.16% sits at the clock buffer of staging SRAM 0, in a row that
starts at the SRAM's halo. The ECO stage moves every clock buffer further than
2.8 um from a strap of either supply to that strap, 17 cells in the hub, but
its route failed LVS. With the same step in its tree stage, the hub built from
an empty build folder reads 0.53% on VDD and 0.43% on VSS and signs off (runs:
*Rebuild from an empty build folder: the tree stage, the cluster input budget
and the ECO's rule check*). The top came down
from 18.1% on VDD with the stock clock tree (runs: *Hub and top on the final
views*) to 1.39% through the trunk, the denser straps and the 0.9 um halos
(runs: *Top clock trunk*, and *ECO stage: held wires with their patches,
budgets read again, and the top's slew pin*). In the release runs every level
is within its share, so the drops add up to less than 3% from the top's pins
to any cell. Their figures are given under *Power* in the *Fiddlehead-QoS
integration notes*.

Vt plan
-------

SLVT cells may make up at most 25% of the cells of each partition and of the
top, and LVT is unrestricted. The partitions synthesize and repair with LVT,
RVT and SLVT. The top uses LVT and RVT alone, since its paths are short and
35% of its first netlist was SLVT when SLVT was offered (runs: *Top placement
with the partitions as hardened blocks*). The ECO stage mends hold by moving a
cell to its next slower flavor, SLVT to LVT to RVT. The placed slice has 10.4%
SLVT and the hub 11.3% (runs: *Partition placement at DOMAINS 16 and 8*), and
the routed top none (runs: *Hub and top on the final views*).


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
Setup is timed at SS, 0.63 V, 100 C with OCV, and hold also at FF. The OCV
derates are 5% on cells and nets, early and late. In ``func`` and ``mbist`` the
pins ``scan_en`` and ``test_mode`` are held at 0, and in ``shift`` both are 1.

The SRAMs have only a typical timing view (218 ps access, 50 ps setup), which
sign-off derates by 10%, so every SRAM figure here is an estimate. The release
read carries the collar mux, the derated access of about 240 ps and the bank
mux in one cycle.

The clock pins, their frequencies and the arrivals that the SoC sees are given
in the *Fiddlehead-QoS integration notes*, under *Clocks*. This section
explains how the trees are built.

Clock trunk of the top
----------------------

``clk`` enters on the north edge on M5, 2.5 um west of the hub, above the gap
between the west block and the hub. We first had it at the centre of the
edge. The global router, though, puts no wire over the hub on any layer (the
cause was not found), so the stock tree's branches ran round the hub as bare
wires of 250 to 330 um. Wire delay hardly changes between corners while cell
delay does, so no count of delay buffers lined the stations up with the
partitions at both SS and FF (runs: *Top clock trunk*). The trunk is therefore
built from cells and placed ahead of the tree builder. A root buffer beside the
port feeds two runs of ``BUFx16f`` repeaters at most 48 um apart:

* east along the strip north of the hub to the hub's clock pin at the centre
  of its north edge, about 146 um with four repeaters
* down the gap to the middle of the station strip (y = 134.3 um), about 62 um
  with two repeaters, and then east along the strip with a tap at each slice's
  clock pin

Slice 0's clock pin lies under the gap, so the end of the gap run is its tap.
Each step of 93.3 um to the next slice takes two repeaters. Every tap drives its
slice's clock pin and a buffer of its own (``clktap_station_slice0`` to
``3``), whose net takes the top's registers nearest that slice, the stations
among them. A buffer ``clktap_west`` off the gap repeater nearest the hub's
mid-height takes the configuration, BIST and home-link registers west of the
hub. The tree builder builds only these five nets and ``hclk``, with sink
clustering, and the top routes clock nets on M4 and above.

The repeaters first stood 95 um apart. Once routed, each segment east of the
gap carried 19 to 25 ps of wire delay at FF that the placement estimate had
not shown, so the east stations were clocked late and hold missed on the hub's
outputs into them (runs: *Top clock trunk*). At the centre of the edge, the
trunk balanced at 725 ps at SS and missed setup by 48.6 ps after the tree. In
the gap it balanced at 554 ps (same record).

Balance of the partitions and the top
-------------------------------------

After the tree, each partition pin gets a buffer of its own, and then each
partition pin and each tap is padded with ``BUFx24`` delay buffers until the
partitions' flops and every group of the top's registers arrive together at
both corners. A partition's arrival is that of its clock pin plus the
insertion that its timing view gives, which is its latest clock path
(``max_clock_tree_path``), under the SDC's 5% derates. The target is the
latest partition at the start. In up to four rounds, each pin and tap takes
the buffer count whose larger weighted gap between the two corners is the
smallest, with a gap at SS counted twice. Weighted alike, the top's registers
came out 27 ps late at SS, and the cluster ports, whose budgets count from
their mean, missed setup by 31 ps (runs: *Top clock tree and routing with the
partitions as hardened blocks*). One delay buffer adds about 26 ps at SS and
15 ps at FF, so no count fits both corners exactly. That is why the trunk keeps
its wires short, so that its delay scales between corners as the partitions'
insertion does.

In the base build each station tap carries 13 delay buffers. Because the
balance lines up each partition's latest path rather than its mean, the
partitions' means lie before the top's registers. At SS the slices' mean is
34 ps early, close to their own skew, and the hub's 144 ps, since its VOQ
entry flops arrive up to 130 ps after its own mean (runs: *Flat timing on the
top with the clock trunk*, and *Partition clock trees*). The top's clocks check
passes on the trunk's builds (runs: *Top clock trunk*).

Partition clock trees
---------------------

The partitions' trees come from the flow's tree builder with sink clustering,
clock-net repair and level balancing. Level balancing puts the gated branches
at the depth of the free ones, which cuts the hold buffers between them. Around
the builder the flow takes these steps, in this order:

1. Before the tree the SRAM clock pins are taken off the clock net. The
   builder would give them a macro tree of their own, clocked well before the
   flops that they talk to.
2. In the hub, clock nets wider than 40 um are cut in halves along their
   longer side until each part fits, and every part but the nearest gets a
   clone of the net's buffer at its centre. The builder gives each clock gate's
   branch an H-tree of its own, and with few sinks a leaf spanned 60 to 110 um
   and missed the 60 ps clock slew limit at TT. The split took the worst
   estimated slew at TT from 66.5 to 24.4 ps, and in the rebuild it split 234
   nets with 272 clones (runs: *Hub rebuilt: staging SRAMs, clock leaves and
   routing layers*).
3. Gated and free branches are brought together. The builder times the clock
   gates as macro sinks and pads the register tree to meet them without the
   gate and the branch below it, which left the free flops about 40 ps behind
   the gated ones. The padding that only the late side has is taken out.
4. Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
   net above the leaf of the nearest free flop. Hung straight on that leaf, an
   SRAM pin sat up to 50 ps of wire behind its flops.
5. The hub stitches its scan chains again by clock leaf (*DFT*).
6. The SDC is read again, so the port budgets count from the built tree
   (*Port budgets*).
7. Each clock gate slower than the median of all gates by more than 5 ps takes
   the smallest larger ICG that brings it within, and the median stays where
   the builder balanced the gated branches. The RTL instantiates ``ICGx1``
   under every VOQ entry, and after the leaf splits some drove three or four
   ``BUFx24`` inputs over long nets. Across the hub's 160 gates CLK to GCLK
   took 32 to 173 ps at SS, median 66.9 ps (runs: *ECO on the rebuilt hub:
   clock gates, scan enable, port buffer, clock cells and the route*).
8. Every input port that the restitch left without a buffer gets one.
9. The cells are legalized, and every clock buffer further than 2.8 um from a
   strap of either supply moves to that strap. A row that starts at a macro's
   halo is fed only from the first strap pair along it, and a clock buffer in
   such a stub beside staging SRAM 0 read 1.16% of drop on VSS.
10. The SDC is read once more, because the gate sizing moves the mean arrival
    that the port budgets count from.

Steps 7 to 10 first ran on the build from an empty build folder (runs:
*Rebuild from an empty build folder: the tree stage, the cluster input budget
and the ECO's rule check*). In the hub they resized 58 of 160 gates, buffered
46 scan inputs and moved 17 clock buffers, and in the slice they resized no
gate, buffered its 20 scan inputs and moved 6 clock buffers. The routed slice
then read 34.8 ps of clock skew, 22.9 ps of clock slew at TT and 21.5 ps of
port skew in its sign-off run (same record).

The routed hub gets one more clock step in its swap ECO. While some register
arrives more than 45 ps after the mean at SS (10 ps inside the limit), the
clock cell on its path that gains most takes a faster threshold, unless a
register below that cell would then fall as far under the mean. A threshold
swap keeps footprint, pins and wires. In release 1.2 the builder had put the
gates of three VOQ entries of ``g_slice[2].g_channel[3]`` behind a delay
buffer, and their registers arrived up to 62.3 ps after the mean. The step
took ten VOQ and response queue gates from RVT to LVT, one of them on to
SLVT, and port skew fell to 43.8 ps (runs: *Release 1.2 from the RTL*).

Latency and skew
----------------

The cycle is 1111 ps, of which setup uncertainty takes 33 ps. Port budgets
count from the mean clock arrival at each level, so every register on a port
path must arrive within 55.6 ps of that mean (5% of the period), and the
stations must line up with the flops on either side in flat timing. Clock slew
is limited to 60 ps at TT and data slew to 320 ps (runs: *Hub and top on the
final views*).

Latency costs a port path more than skew does. A path inside one partition
shares its clock down to a common buffer, and the derates act only on the few
tens of picoseconds below it. A port path shares nothing with the reference
register that its budget counts from, so at SS the reference is taken 5% late
and the capture register 5% early, and the path loses about 10% of the
latency. Each 100 ps of latency thus costs 10 ps of setup. The top's registers
sit at about 600 ps at SS, so the cluster inputs lose about 60 ps this way
(runs: *Flat timing on the top with the clock trunk*). At FF the same derates
count against hold, some 50 ps on about 500 ps of clock that the ends of a
station path do not share (runs: *Top clock tree and routing with the
partitions as hardened blocks*). This is why the clock enters in the gap rather
than at the centre, and why the top's latency, which the balance sets to that
of the latest partition, should not grow.

Repair margins
--------------

The flow's repair before routing works on estimated parasitics, and routing
and extraction take some of its slack away. The margins below apply to that
repair only, on top of the SDC's uncertainty, so hold repair at FF aims at
25 ps in the slice, 20 ps in the hub and 30 ps in the top. Sign-off times
against zero.

============ ===================== ====================== ===============
Stage        ``HOLD_SLACK_MARGIN`` ``SETUP_SLACK_MARGIN`` ``SLEW_MARGIN``
============ ===================== ====================== ===============
slice flow   15 ps                 flow default           20%
hub flow     10 ps                 30 ps                  20%
top flow     20 ps                 flow default           40%
ECO stage    5 ps                  0 ps                   10%
============ ===================== ====================== ===============

* With 15 ps of hold margin and the flow's defaults otherwise, the routed slice
  keeps +49.9 ps of setup at SS and +8.1 ps of hold at FF (runs: *Routed slice
  and hub*). Its rebuild from an empty folder then had 47 pins over the slew
  limit, worst 349.7 ps, on one select net of 127 loads that global route read
  as met. With 20% of slew margin global route buffers that net, and the slice's
  worst slew is 245.2 ps (runs: *Slice slew and the top's long nets*).
* The hub's chains are stitched by clock leaf, and no link inside a leaf falls
  below 10 ps. A margin of 15 ps still padded such links, with 2,516 hold
  buffers after the tree against 674 at 10 ps (runs: *Hub scan chains stitched
  again by clock leaf*). The routed rebuild misses hold by 0.4 ps on 2 scan
  links (runs: *Hub rebuilt: staging SRAMs, clock leaves and routing layers*).
* The routed hub read setup 30 ps worse than global route on the port paths
  into its clock gates, -29.8 ps at SS, and had 63 pins over the slew limit,
  worst 445.7 ps (runs: *Hub and top on the final views*). With 30 ps and 20%,
  which makes the repair aim at 256 ps of slew, sign-off reads setup at
  +19.1 ps on the rebuild (runs: *Hub rebuilt: staging SRAMs, clock leaves and
  routing layers*). Its 51 slew pins lie on two scan enable nets that the
  repair at global route read as met (runs: *ECO on the rebuilt hub: clock
  gates, scan enable, port buffer, clock cells and the route*).
* The routed top read hold 23 ps worse than global route on the hub's outputs
  into the east stations, and 9 data pins were over the slew limit (runs: *Top
  clock trunk*). A hold margin of 30 ps left -7.3 ps with the long trunk
  segments, and with the short ones it asked for more hold buffers than the
  repair allows. At 20 ps, with the repair after the tree allowed buffers up to
  40% of the cells, the signed-off top holds +11.6 ps at FF (runs: *ECO stage:
  held wires with their patches, budgets read again, and the top's slew pin*).
* The top built on the final views had 21 driver pins over the slew limit,
  worst 400.7 ps, in the configuration bus into ``u_slice3``: long parallel
  wires whose coupling the estimate leaves out (25 fF extracted against 15 fF
  from the layer's value on the worst). Its slew margin is therefore 40%, which
  makes the repair aim at 192 ps. Flat timing also read the hub's outputs 7 ps
  earlier than its fast view, and failed hold by 3.5 ps into a station, so in
  the flow only the partitions' views get an early derate of 0.90 instead of
  0.95 (``constraints/qos_top.sdc``), which puts some 12 ps more of hold repair
  on the paths they launch (runs: *Slice slew and the top's long nets*).
* The ECO stage's margins are below the flow's, so that it mends only the
  misses and the endpoints next to them.


Port budgets
============

The top's budgets are given with its port groups in the *Fiddlehead-QoS
integration notes*, under *Port timing*, together with those we set where the
specification gave none. The partitions' budgets follow from the top's. At the
cluster and memory ports the top-level wire from the die edge to the partition
pin is counted as 30 ps and added to the top's budget. As built that wire is
short, since each pin lies straight under or over the partition pin it
connects to, with its port buffer in the rows between. A port that meets a top
station gets 450 ps, which covers the station's clock-to-output, its driver and
the wire, and leaves 1111 - 33 - 450 = 628 ps inside the partition. The top's
side of a station path must then fit in 450 ps as well.

============================================================ ================= =================
Partition ports, ``func`` and ``mbist``                      Slice             Hub
============================================================ ================= =================
cluster ports, in and out                                    530 ps (500 + 30)
memory data out                                                                640 ps (610 + 30)
memory credits in                                                              530 ps (500 + 30)
ports through a station (``hub_*``, ``slice_*``, ``home_*``) 450 ps            450 ps
``cfg_*``, ``bist_*``, ``rst_n``                             450 ps            450 ps
scan, in the flow's own repair                               530 ps            530 ps
============================================================ ================= =================

The slice's flow repairs its cluster inputs against 630 ps rather than 530 ps.
Flat timing derates the top's whole clock latency on these paths, which the
slice's budget cannot see, and it read them at least 80 ps worse than the
slice's own run (runs: *Flat timing on the top with the clock trunk*). With the
tighter budget the slice's own run keeps +121.1 ps of setup at SS against the
specification's 530 ps (runs: *Slice slew and the top's long nets*).

Once the chains are stitched, paths from ``scan_in`` and to ``scan_out`` are
false in ``func`` and ``mbist`` at every level, because no scan port carries
data there (runs: *Scan ports in func and mbist*). In ``shift`` every port has
2.0 ns.

Every budget counts from the register whose clock arrival is nearest the mean
over the level's registers at each corner. Before the clock tree the clocks
are ideal and the budgets count from the clock edge. The tree stage reads the
SDC again once the tree is built and balanced, so that repair works against
the built tree. The ECO stage reads it again after its own clock steps,
because sizing the gates moves the mean. Read once, the hub's first ECO mended
hold against the old reference, and sign-off then found -37.7 ps at FF on 295
port endpoints (runs: *ECO stage: held wires with their patches, budgets read
again, and the top's slew pin*). In the top the partitions are blocks, so the
mean is that of the top's own 1,267 registers on ``clk``. Flat timing reads
the partitions' netlists and would take in their registers too, so it names
the top-level register nearest the top's own mean as its reference and times
the same budgets as the top's own run (runs: *Flat timing on the top with the
clock trunk*).

For example, a cluster input leaves 1111 - 33 - 530 = 548 ps from the slice
pin to its input register, and a memory output leaves 1111 - 33 - 640 = 438 ps
from the hub's channel output register to its pin. The derates on the clock
latency come off both (*Latency and skew*).

Flat timing across the levels closes in every mode at SS and FF on the
release runs' netlists and extraction. Its worst setup is on the cluster
inputs, where the slice's tighter repair budget above earns the room, and its
figures are given under *Closure* in the *Fiddlehead-QoS integration notes*.
