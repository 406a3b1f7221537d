========================
Fiddlehead-QoS interface
========================

``qos_top`` takes request descriptors from four clusters, meters them and sends
them to four memory channels, and it passes home-agent snoops back to the
clusters. This page gives what it shows at its ports and registers, fully
enough to verify from, and the ports of the two partitions ``qos_slice`` and
``qos_hub`` behind it. How the design produces this is in the
*Fiddlehead-QoS specification*.

``DOMAINS`` is 8, and every domain field is 5 bits wide. Cluster ports exist
once per slice *i* (0 to 3) and memory ports once per channel *c* (0 to 3).
Cycles are ``clk`` cycles unless stated. Cycle *t* begins at rising edge *t*, so
what is presented in cycle *t* is captured at edge *t+1*, the end of *t*.


Ports
=====

Every port belongs to ``clk`` except the AHB-Lite group, ``hclk``, ``hresetn``
and scan chain 135. While the logic behind a ``clk`` output is in reset or in a
BIST hold, the output is 0, with two exceptions: ``mbist_done`` and
``mbist_fail`` keep their values in a BIST hold, and ``scan_out`` carries no
defined value outside shift. Pin edges and timing budgets are in the
*Fiddlehead-QoS integration notes*.

Clocks, resets, BIST and test
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 8 63

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - interconnect clock, 900 MHz in func and mbist, 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain, active low, released synchronously to
       ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 300 MHz and asynchronous to ``clk``, 100 MHz in shift
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - reset of the AHB-Lite slave, active low, released synchronously to
       ``hclk``
   * - ``mbist_start``
     - in
     - 1
     - ``clk``
     - a rising edge starts a memory BIST run. It is sampled by a plain
       register on ``clk`` with no synchronizer.
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - high from the end of a BIST run until the next ``rst_n``
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - OR of the 18 fail bits, valid while ``mbist_done`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the scan chains
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 holds every functional reset inactive and opens every clock gate

Cluster links
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 5 6 7 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cluster<i>_req_valid``
     - in
     - 1
     - ``clk``
     - a descriptor on ``cluster<i>_req_data`` in this cycle
   * - ``cluster<i>_req_data``
     - in
     - 64
     - ``clk``
     - request or snoop response, in the descriptor format below
   * - ``cluster<i>_req_credit``
     - out
     - 1
     - ``clk``
     - one request credit of the domain on ``cluster<i>_req_credit_domain``
   * - ``cluster<i>_req_credit_domain``
     - out
     - 5
     - ``clk``
     - domain of that credit, bits 4:3 always 0
   * - ``cluster<i>_rsp_credit``
     - out
     - 1
     - ``clk``
     - one snoop-response credit
   * - ``cluster<i>_snp_valid``
     - out
     - 1
     - ``clk``
     - a snoop on ``cluster<i>_snp_data`` in this cycle
   * - ``cluster<i>_snp_data``
     - out
     - 64
     - ``clk``
     - home-agent snoop as it arrived, held while ``cluster<i>_snp_valid`` is
       low
   * - ``cluster<i>_snp_credit``
     - in
     - 1
     - ``clk``
     - one snoop credit from the cluster

Memory channels and home agent
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 5 6 7 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mem<c>_valid``
     - out
     - 1
     - ``clk``
     - a descriptor on ``mem<c>_data`` in this cycle
   * - ``mem<c>_data``
     - out
     - 64
     - ``clk``
     - request or snoop response as it arrived from the cluster, held while
       ``mem<c>_valid`` is low
   * - ``mem<c>_credit``
     - in
     - 1
     - ``clk``
     - one request credit from the memory side
   * - ``mem<c>_rsp_credit``
     - in
     - 1
     - ``clk``
     - one snoop-response credit from the memory side
   * - ``home_snp_valid``
     - in
     - 1
     - ``clk``
     - a snoop on ``home_snp_data`` in this cycle
   * - ``home_snp_data``
     - in
     - 64
     - ``clk``
     - home-agent snoop, in the descriptor format below
   * - ``home_snp_credit``
     - out
     - 1
     - ``clk``
     - one home credit of the domain on ``home_snp_credit_domain``
   * - ``home_snp_credit_domain``
     - out
     - 5
     - ``clk``
     - domain of that credit, bits 4:3 always 0

AHB-Lite and scan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 8 63

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - byte address. Bits 15:2 are decoded, bits 31:16 must be 0, bits 1:0
       are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - only bit 1 is read, so NONSEQ and SEQ are transfers and IDLE and BUSY
       are not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - must be ``3'b010`` (32 bits)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, taken at the end of the first data-phase cycle
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready. An address phase is taken only while it is high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - low in wait states and in the first ERROR cycle, 1 during ``hresetn``
       as under *Resets*
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data in the last cycle of a read, 0 in every other cycle
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR, 0 during ``hresetn`` as under *Resets*
   * - ``scan_in``
     - in
     - 136
     - ``clk``, bit 135 ``hclk``
     - scan chain inputs, mapped below
   * - ``scan_out``
     - out
     - 136
     - ``clk``, bit 135 ``hclk``
     - scan chain outputs, mapped below

``scan_en`` and ``test_mode`` must be 0 in functional operation and in BIST.
The scan inputs are then ignored and the scan outputs carry no defined value, so
the SoC samples ``scan_out`` only while shifting. In shift both are 1. The
chains map to the ports as follows: ``scan_in[20*i +: 20]`` for slice *i*,
``scan_in[127:80]`` for the hub's 48 chains, ``scan_in[134:128]`` for the top's
``clk`` flops and ``scan_in[135]`` for its ``hclk`` flops, with ``scan_out``
alike. No chain holds more than 300 flops.


Descriptor formats
==================

All bits are carried unchanged from end to end, payload included.

Request and snoop response (cluster request link, memory link):

======= ====== ==========================================================
Bits    Field  Meaning
======= ====== ==========================================================
63:59   domain 0 to ``DOMAINS``-1
58:57   chan   memory channel
56      class  0 request, 1 snoop response
55:54   size   charges 1, 2, 4 or 8 tokens (codes 0 to 3), unused for
               responses
53:0    data   payload
======= ====== ==========================================================

Home-agent snoop (home link, cluster snoop link):

======= ====== ==========================================================
Bits    Field  Meaning
======= ====== ==========================================================
63:59   domain 0 to ``DOMAINS``-1
58:55   mask   target clusters, bit *i* for cluster *i*
54:0    data   payload
======= ====== ==========================================================


Credit links
============

Every credit is a one-cycle pulse, at most one per cycle on each wire, and it
allows exactly one transfer. A sender's credit counter starts at 0 after
reset, and the receiver of a link then hands its credits out one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Link
     - Credit wire
     - Credits
     - Returned when
   * - cluster request
     - ``cluster<i>_req_credit`` with ``cluster<i>_req_credit_domain``
     - 64 per domain
     - a request of that domain wins the slice's egress slot
   * - cluster response
     - ``cluster<i>_rsp_credit``
     - 8 per slice
     - a response wins the slice's egress slot
   * - cluster snoop
     - ``cluster<i>_snp_credit`` (in)
     - set by the cluster
     - the cluster's own rule
   * - memory request
     - ``mem<c>_credit`` (in)
     - set by the memory side
     - the memory side's own rule
   * - memory response
     - ``mem<c>_rsp_credit`` (in)
     - set by the memory side
     - the memory side's own rule
   * - home snoop
     - ``home_snp_credit`` with ``home_snp_credit_domain``
     - 16 per domain
     - its staging entry is dispatched, or it had an empty mask

A request of domain *d* uses a credit of domain *d*, and a snoop response uses
a response credit. A descriptor leaves on ``mem<c>_valid`` only against a
credit of its class, and a snoop goes to cluster *i* only against a snoop
credit. Owed request and home credits go out by round-robin over the domains
that are owed one, so consecutive pulses name domains 0, 1, 2 and so on while
all are owed. The counters of ``mem<c>_credit``, ``mem<c>_rsp_credit`` and
``cluster<i>_snp_credit`` saturate at 63, and a pulse beyond that is lost. The
owed request credits of a domain saturate at its region size (64), and the
owed home credits of a domain at 31, which only a cluster or a home agent that
sends without credits can reach. A response returns its credit in the cycle
after it wins the slot, ahead of the hand-out, so response credits are never
owed beyond the 8 of the hand-out and never lost.

Timing at the ports
-------------------

For a descriptor presented in cycle *t* and a link that is otherwise idle:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Earliest port cycle
   * - request that bypasses, on ``mem<c>_valid``
     - *t+7*
   * - its credit on ``cluster<i>_req_credit``
     - *t+3*, later while that wire is busy
   * - snoop response on ``mem<c>_valid``, with a response credit held
     - *t+8*
   * - its pool credit on ``cluster<i>_rsp_credit``
     - *t+3*
   * - home snoop on ``cluster<i>_snp_valid`` of each target
     - *t+9*
   * - its home credit on ``home_snp_credit``
     - *t+6*
   * - home credit of a snoop with an empty mask
     - *t+5*
   * - a descriptor waiting only for a memory credit, after that credit's
       pulse in cycle *x*
     - *x+3* on ``mem<c>_valid``
   * - a snoop waiting only for a cluster credit, after that credit's pulse in
       cycle *x*
     - *x+2* on ``cluster<i>_snp_valid``

The release latency, which the specification limits to 10 cycles, is counted
from a request's select cycle. A parked request is on ``mem<c>_valid`` in
*S+6*, where its select cycle *S* begins at the edge at which it became
eligible and nothing else of its slice or channel competes, with a hub credit
and a memory credit of its channel held. The select cycle of a bypass is the
cycle after its presentation, so for a bypass the workload run counts the
cycle on ``mem<c>_valid`` minus the cycle of presentation minus 1, which reads
6 uncontended.

Hand-out after reset
--------------------

Let *R* be the first rising ``clk`` edge at which ``rst_n`` is sampled high.
The reset reaches every functional flop through three registers, so the port
registers capture their first input at edge *R+3*. A partner may therefore
present its first credit, or any input, in cycle *R+2*, and anything presented
earlier is lost. Our credits then go out in every cycle without a gap:

============================ ========================== ==============================
Wire                         Cycles                     Order
============================ ========================== ==============================
``cluster<i>_req_credit``    *R+3* to *R+514* (512)     domains 0, 1, ..., 7, 0, 1, ...
``cluster<i>_rsp_credit``    *R+3* to *R+10* (8)
``home_snp_credit``          *R+4* to *R+131* (128)     domains 0, 1, ..., 7, 0, 1, ...
============================ ========================== ==============================

A credit returned during the hand-out is sent in turn with the owed ones, so
the hand-out then ends later but no credit is lost.


Resets
======

``rst_n`` alone
---------------

``rst_n`` also resets every link partner, and the hand-out above follows its
release. It acts only on ``clk`` edges, so ``clk`` must run while ``rst_n`` is
low. A low ``rst_n`` sampled at edge *A* puts every ``clk`` flop in
reset at edge *A+3*, and in mid-traffic it has these outcomes:

* Until edge *A+3* the outputs may still carry transfers and credits, which
  the partners, already in reset, ignore. From then every ``clk`` output is 0,
  link inputs are ignored, and everything queued or in flight is discarded.
* All registers return to their reset values. Buckets are disabled, STATUS and
  the BIST results are cleared, and a BIST run or hold ends.
* An access whose acknowledge the configuration agent raised at edge *A+2* or
  earlier may still end OKAY, a read then with the value read, or it may end
  with ERROR, which is free. Every other access that has not completed, one
  already waiting in the crossing included, ends with ERROR. Anything an access
  wrote is cleared by the same reset.
* The ``clk`` side holds its reset flag in the crossing for 15 cycles after
  the release and until the ``hclk`` side has answered, so the flag falls at
  edge *R+18* at the earliest. The slave takes an address phase without ERROR
  from the third ``hclk`` edge after that. With ``hclk`` at 300 MHz this is 8 to
  9 ``hclk`` periods after edge *R*, and earlier accesses end with ERROR.

``hresetn`` alone
-----------------

``hresetn`` resets the AHB-Lite slave's ``hclk`` logic and nothing on ``clk``.
Apart from the output gates it acts only on ``hclk`` edges. Traffic, register
contents and a running BIST pass carry on unaffected. Let *H* be the first
``hclk`` edge that samples ``hresetn`` low.

* The AHB-Lite outputs show their reset values (``ahb_hreadyout`` 1,
  ``ahb_hresp`` and ``ahb_hrdata`` 0), whatever the slave's state, whenever the
  ``hresetn`` pin is low and in every ``hclk`` cycle that follows an edge that
  samples it low, that is from the fall of the pin up to the first edge that
  samples it high. In test mode they do not.
* ``hresetn`` enters one plain flop on ``hclk`` before any logic, so the
  slave acts as idle from edge *H+1* up to and including the first edge that
  samples ``hresetn`` high. At those edges it abandons the access in progress
  and takes a new address phase as an idle slave would, so a transfer in the
  first cycle after the release is accepted.
* A register access is handed to the crossing at the end of its first
  data-phase cycle, or later while an access from before an earlier
  ``hresetn`` still waits to be launched. It is dropped if ``hresetn`` is
  sampled low at or before that hand-off edge. Otherwise it is performed
  exactly once on the ``clk`` side, and the data of a read is discarded.
* After the release a new register access, one in the first ``hclk`` cycle
  included, waits until the older accesses have drained and then completes
  normally. With ``hclk`` at exactly three ``clk`` periods a slice or hub
  register access then takes 7 to 12 wait states, depending on how far the old
  request had got, and 13 to 18 if an access from before an earlier
  ``hresetn`` still waits to be launched during the new access's address
  phase.

Power-on
--------

At power-on both resets must be asserted with both clocks running. The
crossing's request and held registers are cleared only by the handshake that
follows ``rst_n``, never by ``hresetn``, so ``hresetn`` alone does not make the
register port ready. The ``clk`` side behaves as for ``rst_n`` alone, and
register accesses end with ERROR until the crossing is ready after both
releases. Traffic does not depend on ``hclk``.


AHB-Lite behaviour
==================

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. SEQ is treated like NONSEQ. Only 32-bit accesses
exist, and ``ahb_haddr[1:0]`` is not decoded (``0x1002`` reads ``0x1000``).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Response
   * - IDLE or BUSY
     - zero wait states, OKAY
   * - ``ahb_hsize`` not ``3'b010``
     - ERROR, no effect
   * - ``ahb_haddr[31:16]`` not 0
     - ERROR, no effect
   * - partition select ``ahb_haddr[15:12]`` above 5
     - ERROR, no effect
   * - an offset that is not in the register map, or a domain block with *d*
       of ``DOMAINS`` or more
     - ERROR, no effect
   * - ``clk`` side in reset, or entering reset while the access waits
     - ERROR, as under *Resets*
   * - write to a read-only register or field
     - OKAY, ignored
   * - any other read or write
     - OKAY after wait states

Every ERROR is the two-cycle response, the first cycle with ``ahb_hreadyout``
low and ``ahb_hresp`` high, the second with both high. A decoding error starts
it in the first data-phase cycle, without crossing into ``clk``. With ``hclk``
at exactly three ``clk`` periods, a slice or hub register access takes 7 wait
states and a control register (``0x5000`` to ``0x500C``) 6. The count moves by a
cycle or so with a drifting phase and changes with the clock ratio, so a master
must accept any number. A write has taken effect in the ``clk`` domain before
its OKAY, so a read that follows returns the new value.

The slave and the crossing are timed and simulated only with ``hclk`` at
300 MHz against ``clk`` at 900 MHz, and the wait states above and the reset
handshake under *Resets* are given for that pair alone. ``hclk`` must not run
faster than 300 MHz, the frequency its logic is timed for, so it is never
faster than ``clk``. A slower ``hclk`` is not verified. The crossing's
handshakes need no particular ratio, except that the 15-cycle hold of the
``clk`` side's reset flag must outlast the ``hclk`` side's answer to an
earlier release, which takes up to three ``hclk`` and two ``clk`` periods. So
``hclk`` must not fall below a quarter of the ``clk`` frequency.


Register map
============

All registers are 32 bits, on ``clk``, at byte addresses, and are reset by
``rst_n`` alone. Bits not listed read 0 and are ignored on write. Access w1c
means that a written 1 clears the bit. Here *i* is the slice (0 to 3) and *d*
the domain (0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 20 13 10 7 7 8 35

   * - Address
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``0x1000*i + 0x10*d``
     - REQ_BUCKET
     - enable
     - 31
     - rw
     - 0
     - 1 meters the requests of domain *d* at slice *i*, 0 passes them
       uncharged
   * -
     -
     - burst
     - 25:16
     - rw
     - 0
     - bucket size in whole tokens
   * -
     -
     - rate
     - 11:0
     - rw
     - 0
     - refill per cycle, unsigned 4.8 fixed point (``0x100`` is one token)
   * - ``0x1000*i + 0x10*d + 0x4``
     - SNP_BUCKET
     - enable, burst, rate
     - as REQ_BUCKET
     - rw
     - 0
     - the same fields for the snoops of domain *d* toward cluster *i*
   * - ``0x1000*i + 0x10*d + 0x8``
     - REQ_COUNT
     - count
     - 31:0
     - ro
     - 0
     - request bucket count in 1/256 token, 19 bits sign-extended
   * - ``0x1000*i + 0x10*d + 0xC``
     - SNP_COUNT
     - count
     - 31:0
     - ro
     - 0
     - snoop bucket count, as REQ_COUNT
   * - ``0x1000*i + 0x400``
     - slice STATUS
     - drops
     - 2:0
     - w1c
     - 0
     - drop flags of slice *i*, see STATUS
   * - ``0x4000 + 0x4*d``
     - ARB
     - age_limit
     - 15:8
     - rw
     - 64
     - cycles a queue may wait before it goes ahead of every priority
   * -
     -
     - priority
     - 1:0
     - rw
     - 0
     - hub priority of domain *d*, 3 is the highest
   * - ``0x4400``
     - hub STATUS
     - drops
     - 2:0
     - w1c
     - 0
     - drop flags of the hub, see STATUS
   * - ``0x5000``
     - BIST_CTRL
     - start
     - 0
     - rw
     - 0
     - a write of 1 starts a BIST run, a write of 0 has no effect, a read
       gives running
   * - ``0x5004``
     - BIST_STATUS
     - running
     - 2
     - ro
     - 0
     - a run is in progress, up to done
   * -
     -
     - fail
     - 1
     - ro
     - 0
     - OR of the 18 fail bits, 0 until done
   * -
     -
     - done
     - 0
     - ro
     - 0
     - the run has ended, until the next ``rst_n``
   * - ``0x5008``
     - BIST_RESULT
     - fail
     - 17:0
     - ro
     - 0
     - fail bit per macro, 0 until done. Bit ``4*i+b`` is slice *i* bank *b*,
       bits 16 and 17 the hub's staging SRAMs 0 and 1.
   * - ``0x500C``
     - DOMAINS
     - domains
     - 31:0
     - ro
     - 8
     - the ``DOMAINS`` the block was built with

As whole words, every register resets to ``0x00000000`` except ARB
(``0x00004000``) and DOMAINS (``0x00000008``). The register port works as usual during a BIST
hold. The bucket settings and ARB keep their values and can be written, STATUS
keeps its flags and can be cleared, and the COUNT registers read 0.

Token buckets
-------------

The count is signed, 19 bits with 8 fractional bits. Every cycle an enabled
bucket updates its count to ``min(count + rate, burst*256)``, less any charge,
so a count above a newly written smaller burst is cut to it in the next update.
A request of *s* tokens is eligible in a cycle in which the count updated in
that cycle, ``min(count + rate, burst*256)``, is at least
``min(s, burst)*256``, and when it wins the egress slot the bucket takes
``s*256`` off that updated count. A snoop bucket takes 256 off its updated
count in a cycle in which a snoop of the domain arrives at the slice, without
any test, and stops at its most negative count (-1024 tokens) rather than
wrapping. A snoop on the slice's ``hub_snp_valid`` in cycle *u* is charged at
edge *u+2* (one that finds the slice's snoop queue full is dropped
uncharged). The snoop ready bit of a domain is 1 while its snoop count is 0 or
more or its bucket is disabled.

A disabled bucket charges nothing, passes every request and holds its count at
``burst*256``, taking the burst written in the same cycle, so one write that
sets both enable and burst starts with a full bucket. An enabled bucket with
rate 0 stops its domain once the count is used up. With burst 0 the test is
``count + rate >= 0``, so an enabled bucket limits the rate with no burst. With
burst 0 and rate ``0x100`` it passes a 1-token request every cycle.

ARB
---

A priority is taken for a request when it is written into its queue in the
hub. Each queue (one per slice and channel) counts the cycles in which it is
non-empty and not granted, including cycles without memory credit, clears the
count on a grant and saturates it at 255. The queue is aged when its count
exceeds the age limit *L* of its head's domain. The aged flag is a register
loaded from that comparison, so the queue goes ahead of every priority in its
(*L+2*)th waiting cycle. For example, a request of a domain with limit 12 that
waits behind a stream of higher priority reaches the memory link 20 cycles
after the cluster presented it, against 7 without contention. Limits 0 and 255
never age.

STATUS
------

Each dropped descriptor sets one bit, the first that applies in the order of
the table, and returns no credit unless stated. A bit stays set until software
writes 1 to it or ``rst_n`` is asserted. A write clears every bit whose written
data bit is 1 and leaves the others, so a write of 0 changes nothing, and bits
31:3 of the data are ignored. The write is answered OKAY, with the timing of any
other register write. A descriptor presented at a cluster port in cycle *t*
is dropped, and its bit set, at edge *t+2*, and a home snoop presented in cycle
*t* at edge *t+3*.

The clear acts at the ``clk`` edge at which the partition samples the write's
``cfg_req``, which is before the write's OKAY, so a read started after the OKAY
sees the bits cleared. A drop in the cycle that ends at that edge sets its bit
all the same, so no drop goes unrecorded.

In release 1.0 and 1.0.1 every bit was sticky until ``rst_n``, and a write to
STATUS was answered OKAY and ignored. Release 1.1 makes the bits write-1-to-clear
and changes nothing else at the ports or registers.

===== ============================================== ================================================
Bit   slice STATUS                                   hub STATUS
===== ============================================== ================================================
0     request or response with domain >= DOMAINS     home snoop with domain >= DOMAINS dropped
      dropped
1     request dropped, its parking region was full   home snoop dropped, its staging region was full,
                                                     whatever its mask
2     response dropped, the response queue was full  home snoop with an empty mask dropped (normal,
                                                     its credit is returned)
===== ============================================== ================================================

A parking region, the response queue or a staging region counts as full at its
limit even if an entry leaves in the same cycle.


Memory BIST
===========

A run starts on a write of 1 to BIST_CTRL bit 0 or on a rising edge of
``mbist_start``, which is sampled on ``clk``. A start is ignored while a run is
going, while ``rst_n`` is in effect, and after a run has completed until the
next ``rst_n``. An ``mbist_start`` held high through ``rst_n`` counts as a
rising edge after the release and starts exactly one run.

The run is a March C- pass over all 18 macros in parallel. If ``mbist_start``
is driven high in cycle *t*, so that the edge at the end of cycle *t* first
samples it, ``mbist_done`` is high from cycle *t* + 1,290 on, against the
specification's 12,000. A register start raises ``mbist_done`` 1,289 cycles
after the ``clk`` edge at which the crossing's acknowledge rises. With ``hclk``
at exactly three ``clk`` periods, whatever its phase, that is 1,277 to 1,278
cycles after the ``hclk`` edge that ends the write's OKAY. ``mbist_fail`` is
valid with ``mbist_done``.

From the start until the next ``rst_n`` the block is held in its functional
clear. With ``mbist_start`` high in cycle *t*, every link output is 0 from
cycle *t+5* on and link inputs from then are ignored. A start in mid-traffic
discards everything queued, parked and staged. A start held through ``rst_n``
takes effect after the credit hand-out has begun, so each cluster has already
taken four request and four response credits (cycles *R+3* to *R+6*) and the
home agent two (*R+4* and *R+5*). The block and its link partners need
``rst_n`` after every run before traffic, and an ``rst_n`` during a run aborts
it and clears its results.


Where requests meet
===================

The block never merges descriptors. Requests of one domain leave their slice in
arrival order and reach each channel in that order, the snoop responses of one
slice keep their order, and so do the snoops of one domain. Any other order,
between domains or between requests and responses, is free except where the
tables below fix it. After ``rst_n`` every round-robin search starts at index 0
(the release selector's channel and domain pointers, the hub's request and
response pointers, the snoop dispatcher and the reservation).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - bucket write in a cycle in which the bucket refills or is charged
     - The count of that cycle is updated with the old settings, charge
       included, and the new settings apply from the next update, so no
       charge is lost. A bucket that was disabled loads the burst being
       written instead.
   * - bucket write and the token test
     - Eligibility from the next cycle uses the new enable, rate and burst,
       tested on the count updated with the new settings.
   * - write to a COUNT register
     - OKAY and ignored. Only the hardware changes it.
   * - STATUS write of 1 to a bit and a drop that sets the same bit, at the
       same edge
     - The bit ends set. The drop wins, and a later write can clear it.
   * - STATUS read while a drop is recorded
     - A read sampled before the recording edge misses the flag and the next
       read shows it. No flag is lost.
   * - COUNT read during traffic
     - The count at the one ``clk`` edge at which the partition samples the
       read. Which update that is, is free.
   * - ARB write and a queue write of the same domain at the same edge
     - The entry takes the priority held before the write. Entries already
       queued keep theirs.
   * - ARB write and the ageing
     - The aged flag follows the new limit from the cycle after the write. A
       higher limit can therefore take back an aged flag that has not been
       granted yet, and limit 0 stops ageing at once. The wait counts go on.
   * - configuration write during traffic in general
     - It takes effect at one ``clk`` edge before its OKAY. Which requests see
       the old or the new setting is free.
   * - BIST_CTRL write and a rising ``mbist_start`` in the same cycle
     - One run.
   * - register access during ``rst_n``
     - ERROR, as under *Resets*.
   * - register access during ``hresetn``
     - as under *Resets*

SRAMs
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - parking write and release read on one bank in one cycle
     - Both complete, because they are always at different entries. An entry
       is read no earlier than one edge after its write, and a freed entry is
       written no earlier than one edge after its last read.
   * - staging write and dispatch read on one staging SRAM in one cycle
     - the same as for the parking banks
   * - BIST and functional access to one SRAM
     - They never share a cycle. The functional side is cleared one cycle
       before the collar takes every pin of the macro, so a functional access
       already registered completes first and its result is discarded. The
       collar keeps the pins until the end of the run, and the functional side
       stays cleared until ``rst_n``.

Slice egress and cluster credits
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - response, release and bypass in one select cycle
     - One wins the slot, in the order response (when a hub response credit
       is held), release, bypass. A request that loses the bypass is parked
       in its domain.
   * - several eligible parked domains
     - Round-robin over the channels with an eligible head and a hub credit,
       then over the domains of the chosen channel. The pointers hold while a
       response takes the slot.
   * - requests of one domain to different channels
     - They leave the slice in arrival order, because each domain has one
       queue. A head waiting for tokens or for its channel's hub credit holds
       back the domain's later requests to every channel.
   * - request of a domain with parked requests
     - It is parked behind them and never bypasses.
   * - arrival into a full parking region or response queue in the cycle an
       entry leaves
     - dropped, as under STATUS
   * - a credit return and the hand-out on ``cluster<i>_rsp_credit``
     - The return goes first and the hand-out continues after it.
   * - credits owed to several domains on ``cluster<i>_req_credit``
     - one per cycle, round-robin over the owed domains
   * - ``cluster<i>_snp_credit`` pulse in a cycle in which a snoop is sent
     - Both count.

Memory channels
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two or more slices on one channel
     - A waiting response head is granted first, by round-robin over slices,
       while the channel holds a response credit. Otherwise aged queues go by
       round-robin, then the queues holding the highest priority, ties by
       round-robin. Aged and priority grants share one pointer per channel.
   * - responses and requests on one channel
     - A response head goes first whenever the channel holds a response
       credit, so it may overtake earlier requests. Without one, requests are
       granted past it.
   * - responses of one slice to different channels
     - They leave in arrival order. The slice's response queue in the hub has
       one head, which waits for its channel's response credit and holds back
       the responses behind it.
   * - requests of one domain and slice to one channel
     - They reach the channel in arrival order.
   * - requests of one domain from different slices, or to different channels
     - The order is free.
   * - one slice on all four channels
     - Each channel grants on its own, so one slice can have a descriptor
       granted on every channel in the same cycle.
   * - ``mem<c>_credit`` or ``mem<c>_rsp_credit`` pulse in a cycle with a
       grant
     - Both count.

Snoops
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - snoops of one domain
     - dispatched in arrival order and delivered to each cluster in that order
   * - snoops of different domains
     - The order is free. Round-robin over the domains whose head has every
       target ready and holding a snoop-link credit. One waiting head at a
       time reserves the credits of its targets against overlapping domains,
       so a snoop with several targets is not starved. The reservation ends
       on dispatch, or when a target's ready bit drops. A dispatch won by the
       reservation does not move the round-robin pointer.
   * - arrival into a full staging region in the cycle its head is dispatched
     - dropped, as under STATUS
   * - dispatch and an empty-mask drop of one domain in one cycle
     - Both credits are owed and go out in turn.
   * - snoops already sent when a snoop bucket goes into debt
     - charged on arrival, so the count runs a small debt, and the domain's
       later snoops wait in the hub until it is repaid


Malformed inputs
================

Descriptors that the block drops are given with STATUS above. Every other
input has these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - size or channel code
     - every code is legal
   * - request, response or home snoop sent without a credit
     - taken if its queue or region has room, else dropped as under STATUS
   * - credit pulses beyond a counter's range
     - the counter saturates
   * - valid or credit in reset or during a BIST hold
     - ignored
   * - AHB-Lite access outside the map
     - two-cycle ERROR, no effect


Partition ports
===============

The partitions are what the top's abstracts describe, and each is verified
alone against the same rules. Every port is on ``clk``. A partition registers
its ``rst_n`` once, so a low ``rst_n`` sampled at its pin at edge *e* resets its
flops at edge *e+1*. With ``rst_n`` first sampled high at its pin at edge *R*,
a partition captures its first input at edge *R+1* and starts its credit
hand-outs in cycle *R+1*. Its outputs are 0 in reset, and so are all but
``cfg_ack``, ``cfg_rdata`` and ``bist_fail`` in its BIST hold. The
configuration bus answers every ``cfg_req`` with ``cfg_ack`` exactly two cycles
later, and a write takes effect at the edge at which ``cfg_ack`` rises.
``cfg_req`` comes no earlier than the cycle after the previous ``cfg_ack``. The
BIST bus is registered once at the partition input before the collars.

``qos_slice``
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 5 6 61

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - interconnect clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset tree, active low
   * - ``cluster_req_valid``, ``cluster_req_data``, ``cluster_req_credit``,
       ``cluster_req_credit_domain``, ``cluster_rsp_credit``,
       ``cluster_snp_valid``, ``cluster_snp_data``, ``cluster_snp_credit``
     - as top
     - as top
     - ``cluster<i>_*`` of ``qos_top``, wired straight to the top's ports
   * - ``hub_req_valid``
     - out
     - 1
     - a descriptor on ``hub_req_data``, from the egress register to the hub
       through one station
   * - ``hub_req_data``
     - out
     - 64
     - request or response, held while ``hub_req_valid`` is low
   * - ``hub_req_credit``
     - in
     - 4
     - bit *c* returns one credit of this slice's hub queue for channel *c*
   * - ``hub_rsp_credit``
     - in
     - 1
     - one credit of this slice's response queue in the hub
   * - ``hub_snp_valid``
     - in
     - 1
     - a snoop on ``hub_snp_data``
   * - ``hub_snp_data``
     - in
     - 64
     - home-agent snoop
   * - ``hub_snp_credit``
     - out
     - 1
     - one snoop-link credit back to the hub, 8 after reset
   * - ``hub_snp_ready``
     - out
     - 8
     - bit *d* is 1 while the snoop bucket of domain *d* is disabled or not in
       debt, 0 in reset and BIST hold. It is registered, so in cycle *k* it
       shows the snoop count and enable of cycle *k-1*.
   * - ``cfg_req``
     - in
     - 1
     - one-cycle configuration request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_address``
     - in
     - 10
     - word address within the partition (``ahb_haddr[11:2]``)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer, two cycles after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_ack``, 0 for writes and in every other cycle
   * - ``bist_hold``
     - in
     - 1
     - holds the functional clear while high
   * - ``bist_run``
     - in
     - 1
     - the collars drive the macro pins while high
   * - ``bist_clear``
     - in
     - 1
     - one-cycle pulse that clears the fail bits
   * - ``bist_write``
     - in
     - 1
     - write ``bist_data`` to every bit of the addressed word
   * - ``bist_read``
     - in
     - 1
     - read the addressed word and compare it one cycle later
   * - ``bist_address``
     - in
     - 7
     - word address
   * - ``bist_data``
     - in
     - 1
     - background bit of a write, or the expected bit of a read
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit of bank *b* at bit *b*
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - the slice's scan chains

For a request presented on ``cluster_req_data`` in cycle *t* that bypasses,
``hub_req_valid`` is high in *t+4*. A credit pulse on ``hub_req_credit`` in
cycle *u* can be used by the select cycle *u+1*. A snoop on ``hub_snp_valid`` in
cycle *u* is on ``cluster_snp_valid`` in *u+2* at the earliest, and its credit
is on ``hub_snp_credit`` in the same cycle as ``cluster_snp_valid``.

``qos_hub``
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 5 6 61

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - interconnect clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset tree, active low
   * - ``slice_req_valid``
     - in
     - 4
     - bit *s*, a descriptor from slice *s* through one station
   * - ``slice_req_data``
     - in
     - 256
     - slice *s* at bits ``64*s+63`` to ``64*s``
   * - ``slice_req_credit``
     - out
     - 16
     - bit ``4*s+c`` returns one credit of the queue of slice *s* and
       channel *c*, 8 per queue after reset
   * - ``slice_rsp_credit``
     - out
     - 4
     - bit *s* returns one credit of slice *s*'s response queue, 8 after reset
   * - ``slice_snp_valid``
     - out
     - 4
     - bit *s*, the snoop on ``slice_snp_data`` goes to slice *s*
   * - ``slice_snp_data``
     - out
     - 64
     - one snoop for all its targets
   * - ``slice_snp_credit``
     - in
     - 4
     - bit *s*, one snoop-link credit from slice *s*
   * - ``slice_snp_ready``
     - in
     - 32
     - bit ``8*s+d``, ready bit of domain *d* at slice *s*
   * - ``mem_valid``, ``mem_data``, ``mem_credit``, ``mem_rsp_credit``
     - out, out, in, in
     - 4, 256, 4, 4
     - ``mem<c>_*`` of ``qos_top`` at bit *c* (data at ``64*c+63`` to
       ``64*c``), wired straight to the top's ports
   * - ``home_snp_valid``, ``home_snp_data``
     - in
     - 1, 64
     - home-agent snoops, through one top station
   * - ``home_snp_credit``, ``home_snp_credit_domain``
     - out
     - 1, 5
     - home credits, through one top station to the top's ports
   * - ``cfg_req``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_rdata``
     - as slice
     - as slice
     - configuration bus, as for the slice
   * - ``bist_hold``, ``bist_run``, ``bist_clear``, ``bist_write``,
       ``bist_read``, ``bist_address``, ``bist_data``
     - in
     - as slice
     - BIST bus, as for the slice. Addresses 64 to 127 are skipped.
   * - ``bist_fail``
     - out
     - 2
     - sticky fail bit of staging SRAM *b* at bit *b*
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48 each
     - the hub's scan chains

A descriptor on ``slice_req_valid`` in cycle *u* is on ``mem_valid`` in *u+2* at
the earliest, and the queue's credit goes back on ``slice_req_credit`` in the
cycle after its grant. A memory credit pulse in cycle *u* can be used by a grant
in *u+2*, and a snoop-link credit in *u* by a dispatch in *u+1*. A home snoop on
the hub's ``home_snp_valid`` in cycle *u* is on ``slice_snp_valid`` in *u+5* at
the earliest.
