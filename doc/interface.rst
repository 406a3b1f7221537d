========================
Fiddlehead-QoS interface
========================

This document gives what ``qos_top`` shows at its ports and registers, fully
enough to verify from. The design behind it is explained in the
*Fiddlehead-QoS specification*. Cluster ports exist once per slice *i* (0 to
3) and memory ports once per channel *c* (0 to 3). ``DOMAINS`` is 8, and every
domain field is 5 bits wide. Cycles are ``clk`` cycles unless stated. Cycle
*t* begins at rising edge *t*, so what is presented in cycle *t* is captured at
edge *t+1*, the end of *t*.


Ports
=====

Every port except the AHB-Lite group and ``hclk``, ``hresetn`` belongs to
``clk``. "In reset" is the value an output holds while the logic behind it is in
reset. Pin edges and timing budgets are in the integration notes.

Clocks and resets
-----------------

=========== ===== === ====================================================
Port        Width Dir Description
=========== ===== === ====================================================
``clk``     1     in  interconnect clock
``rst_n``   1     in  reset of the ``clk`` domain, active low
``hclk``    1     in  AHB-Lite clock, asynchronous to ``clk``
``hresetn`` 1     in  reset of the ``hclk`` domain, active low
=========== ===== === ====================================================

Cluster links (slice *i*)
-------------------------

================================== ===== === ========
Port                               Width Dir In reset
================================== ===== === ========
``cluster<i>_req_valid``           1     in
``cluster<i>_req_data``            64    in
``cluster<i>_req_credit``          1     out 0
``cluster<i>_req_credit_domain``   5     out 0
``cluster<i>_rsp_credit``          1     out 0
``cluster<i>_snp_valid``           1     out 0
``cluster<i>_snp_data``            64    out 0
``cluster<i>_snp_credit``          1     in
================================== ===== === ========

Memory channels, home-agent snoops and BIST
-------------------------------------------

============================ ===== === ========
Port                         Width Dir In reset
============================ ===== === ========
``mem<c>_valid``             1     out 0
``mem<c>_data``              64    out 0
``mem<c>_credit``            1     in
``mem<c>_rsp_credit``        1     in
``home_snp_valid``           1     in
``home_snp_data``            64    in
``home_snp_credit``          1     out 0
``home_snp_credit_domain``   5     out 0
``mbist_start``              1     in
``mbist_done``               1     out 0
``mbist_fail``               1     out 0
============================ ===== === ========

AHB-Lite and scan
-----------------

================== ===== === ========
Port               Width Dir In reset
================== ===== === ========
``ahb_hsel``       1     in
``ahb_haddr``      32    in
``ahb_htrans``     2     in
``ahb_hwrite``     1     in
``ahb_hsize``      3     in
``ahb_hwdata``     32    in
``ahb_hready``     1     in
``ahb_hreadyout``  1     out 1
``ahb_hrdata``     32    out 0
``ahb_hresp``      1     out 0
``scan_en``        1     in
``test_mode``      1     in
``scan_in``        136   in
``scan_out``       136   out
================== ===== === ========

``scan_en`` and ``test_mode`` must be 0 in functional operation and in BIST.
The scan inputs are then ignored and the scan outputs carry no defined value, so
the SoC samples ``scan_out`` only while shifting.
``test_mode`` holds every functional reset inactive. The chains map to the
ports as follows: ``scan_in[20*i +: 20]`` for slice *i*, ``scan_in[127:80]``
for the hub's 48 chains, ``scan_in[134:128]`` for the top's ``clk`` flops and
``scan_in[135]`` for its ``hclk`` flops, with ``scan_out`` alike. No chain
holds more than 300 flops.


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

=================== ================================== ================== ===================================================
Link                Credit wire                        Credits            Returned when
=================== ================================== ================== ===================================================
cluster request     ``cluster<i>_req_credit`` with     64 per domain      a request of that domain leaves the slice
                    ``cluster<i>_req_credit_domain``
cluster response    ``cluster<i>_rsp_credit``          8 per slice        a response leaves the slice's response queue
cluster snoop       ``cluster<i>_snp_credit`` (in)     set by the cluster the cluster's own rule
memory request      ``mem<c>_credit`` (in)             set by the memory  the memory side's own rule
memory response     ``mem<c>_rsp_credit`` (in)         set by the memory  the memory side's own rule
home snoop          ``home_snp_credit`` with           16 per domain      its entry is dispatched, or it had an empty mask
                    ``home_snp_credit_domain``
=================== ================================== ================== ===================================================

A request of domain *d* uses a credit of domain *d*, and a snoop response uses
a response credit. A descriptor leaves on ``mem<c>_valid`` only against a
credit of its class, and a snoop goes to cluster *i* only against a snoop
credit. Owed request and home credits go out by round-robin over the domains
that are owed one. The counters of ``mem<c>_credit``, ``mem<c>_rsp_credit``
and ``cluster<i>_snp_credit`` saturate at 63, and the owed home credits of a
domain at 31.

Timing at the ports
-------------------

For a descriptor presented in cycle *t* and a link that is otherwise idle:

* A request that bypasses is on ``mem<c>_valid`` in *t+7*, and its credit on
  ``cluster<i>_req_credit`` in *t+3* or later when that wire is busy.
* A snoop response's pool credit is on ``cluster<i>_rsp_credit`` in *t+3*.
* A home snoop is on ``cluster<i>_snp_valid`` of each target in *t+9* at the
  earliest, and a snoop that waits only for a cluster credit follows the
  credit pulse by two cycles.

The workload run measures the release latency as the cycle on ``mem<c>_valid``
minus the cycle of presentation minus 1, the maximum over uncontended requests
including parked ones. An uncontended bypass reads 6 against the
specification's limit of 10.

Hand-out after reset
--------------------

Let *R* be the first rising ``clk`` edge at which ``rst_n`` is sampled high.
The reset reaches every functional flop through three registers, so the port
registers capture their first input at edge *R+3*. A partner may therefore
present its first credit, or any input, in cycle *R+2*, and anything presented
earlier is lost. Our credits then go out in every cycle without a gap:

============================ ========================== ============================
Wire                         Cycles                     Order
============================ ========================== ============================
``cluster<i>_req_credit``    *R+3* to *R+514* (512)     one domain after the next
``cluster<i>_rsp_credit``    *R+3* to *R+10* (8)
``home_snp_credit``          *R+4* to *R+131* (128)     one domain after the next
============================ ========================== ============================

Credits returned during the hand-out queue behind it on the same wire.


Resets
======

``rst_n`` alone
---------------

``rst_n`` also resets every link partner, and the hand-out above follows its
release. A low ``rst_n`` sampled at edge *A* puts every ``clk`` flop in reset at
edge *A+3*, and in mid-traffic it has these outcomes:

* Until edge *A+3* the outputs may still carry transfers and credits, which
  the partners, already in reset, ignore. From then every ``clk`` output is 0,
  link inputs are ignored, and everything queued or in flight is discarded.
* All registers return to their reset values. Buckets are disabled, STATUS and
  the BIST results are cleared, and a BIST hold ends.
* A register access ends with ERROR while the ``clk`` side is in reset, one
  already waiting in the crossing included, and is never performed. The
  crossing accepts accesses again 9 to 10 ``hclk`` cycles after edge *R*.

``hresetn`` alone
-----------------

``hresetn`` resets the AHB-Lite slave's ``hclk`` logic and nothing on ``clk``.
Traffic, register contents and a running BIST pass carry on unaffected.

* During ``hresetn`` the AHB-Lite outputs hold their reset values.
* An accepted register access is dropped only if ``hresetn`` is sampled low at
  the end of its first data-phase cycle. Otherwise it is performed exactly once
  on the ``clk`` side, and the data of a read is discarded.
* After the release, a new register access, one in the first ``hclk`` cycle
  included, takes 9 to 11 wait states while the old request drains, and then
  completes normally.

When both resets are asserted, as at power-on, the ``clk`` side behaves as for
``rst_n`` alone, and register accesses end with ERROR until the crossing is
ready after both releases.


AHB-Lite behaviour
==================

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. SEQ is treated like NONSEQ. Only 32-bit accesses
exist, and ``ahb_haddr[1:0]`` is not decoded (``0x1002`` reads ``0x1000``).

=========================================================== ============================================================
Transfer                                                    Response
=========================================================== ============================================================
IDLE or BUSY                                                zero wait states, OKAY
``ahb_hsize`` not ``3'b010``                                ERROR, no effect
``ahb_haddr[31:16]`` not 0                                  ERROR, no effect
partition select ``ahb_haddr[15:12]`` above 5               ERROR, no effect
unmapped offset, or a domain block with *d* >= ``DOMAINS``  ERROR, no effect
``clk`` side in reset, or entering reset while waiting      ERROR, never performed
write to a read-only register                               OKAY, ignored
any other read or write                                     OKAY after wait states
=========================================================== ============================================================

Every ERROR is the two-cycle response, the first cycle with ``ahb_hreadyout``
low and ``ahb_hresp`` high, the second with both high. A decoding error starts
it in the first data-phase cycle, without crossing into ``clk``. With ``hclk``
at exactly three ``clk`` periods, a slice or hub register access takes 7 wait
states and a control register 6. The count depends on the phase of the two
clocks, so a master must accept any number.


Register map
============

All registers are 32 bits, on ``clk``, at byte addresses. Bits not listed read
0 and are ignored on write.

========================================= ============== ====== ===============
Address                                   Register       Access Reset
========================================= ============== ====== ===============
``0x1000*i + 0x10*d + 0x0``               REQ_BUCKET     rw     ``0x00000000``
``0x1000*i + 0x10*d + 0x4``               SNP_BUCKET     rw     ``0x00000000``
``0x1000*i + 0x10*d + 0x8``               REQ_COUNT      ro     ``0x00000000``
``0x1000*i + 0x10*d + 0xC``               SNP_COUNT      ro     ``0x00000000``
``0x1000*i + 0x400``                      slice STATUS   ro     ``0x00000000``
``0x4000 + 0x4*d``                        ARB            rw     ``0x00004000``
``0x4400``                                hub STATUS     ro     ``0x00000000``
``0x5000``                                BIST_CTRL      rw     ``0x00000000``
``0x5004``                                BIST_STATUS    ro     ``0x00000000``
``0x5008``                                BIST_RESULT    ro     ``0x00000000``
``0x500C``                                DOMAINS        ro     ``0x00000008``
========================================= ============== ====== ===============

Here *i* is the slice and *d* the domain. The register port works as usual
during a BIST hold. Bucket settings, ARB and STATUS keep their values and can
be written, and the COUNT registers read 0.

REQ_BUCKET and SNP_BUCKET
-------------------------

======= ====== =================================================================
Bits    Field  Meaning
======= ====== =================================================================
31      enable 1 meters the domain, 0 lets it pass uncharged
25:16   burst  in whole tokens
11:0    rate   tokens per cycle, unsigned 4.8 fixed point (``0x100`` is one)
======= ====== =================================================================

The count is signed, 19 bits with 8 fractional bits. Every cycle an enabled
bucket updates its count to ``min(count + rate, burst*256)``, so a count above
a newly written smaller burst is cut to it in the next update. A request of *s*
tokens is eligible once ``count >= min(s, burst)*256``, and in the cycle in
which it wins the egress slot the request bucket takes ``s*256`` off the
updated count. A snoop bucket takes 256 off in a cycle in which a snoop of the
domain arrives, without any test, and stops at its most negative count rather
than wrapping. The snoop ready bit of a domain is 1 while its snoop count is 0
or more or its bucket is disabled.

A disabled bucket charges nothing, passes every request and holds its count at
``burst*256``, taking the burst written in the same cycle, so one write that
sets both enable and burst starts with a full bucket. An enabled bucket with
rate 0 stops its domain once the count is used up.

REQ_COUNT and SNP_COUNT read the count sign-extended to 32 bits, in units of
1/256 token.

ARB
---

======= ========= ===============================================================
Bits    Field     Meaning
======= ========= ===============================================================
15:8    age_limit cycles a VOQ may wait before it goes ahead of every priority
1:0     priority  3 is the highest
======= ========= ===============================================================

A priority is taken for a request when it is written into its VOQ. Each VOQ
counts the cycles in which it is non-empty and not granted, including cycles
without memory credit, clears the count on a grant and saturates it at 255. The
VOQ is aged when its count exceeds the age limit *L* of its head's domain. The
aged flag is a register loaded from that comparison, so the VOQ goes ahead of
every priority in its (*L+2*)th waiting cycle. For example, a request of a
domain with limit 12 that waits behind a stream of higher priority reaches the
memory link 20 cycles after the cluster presented it, against 7 without
contention. Limits 0 and 255 never age. A write to ARB reaches the ageing one cycle after it takes
effect.

STATUS
------

Every bit is sticky until ``rst_n``. Each dropped descriptor sets one bit, the
first that applies in the order of the table, and returns no credit unless
stated.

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

A region or the response queue counts as full at its limit even if an entry
leaves in the same cycle.

BIST registers
--------------

=========== ======== =======================================================
Register    Bits     Meaning
=========== ======== =======================================================
BIST_CTRL   0, write 1 starts a run, 0 has no effect
BIST_CTRL   0, read  running
BIST_STATUS 0        done
BIST_STATUS 1        any fail
BIST_STATUS 2        running
BIST_RESULT 17:0     fail per macro, bit ``4*i+b`` for slice *i* bank *b*,
                     bits 16 and 17 for the hub's staging SRAMs 0 and 1
=========== ======== =======================================================

Running covers the whole pass up to done. BIST_RESULT reads 0 until done, then
the latched fail bits.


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
specification's 12,000. For a start by register write, ``mbist_done`` rises
1,289 cycles after the edge at which the controller takes the write. ``mbist_fail``, the OR of the 18 fail bits, is valid with
``mbist_done``.

From the start until the next ``rst_n`` the block is held in its functional
clear. No credits are handed out, link inputs are ignored and the links go
quiet within a few cycles of the start. A start in mid-traffic discards parked
and staged entries. The block and its link partners need ``rst_n`` after every
run before traffic, and an ``rst_n`` during a run aborts it and clears its
results.


Where requests meet
===================

The block never merges requests and never reorders them within a domain. The
order between domains, and between requests and snoop responses, is free.

=================================================== ==============================================================================
Case                                                Outcome
=================================================== ==============================================================================
requests of one domain at one slice                 leave the slice in arrival order, and reach a channel in that order
same domain, different channels or slices           order is free
two domains, same address                           order is free, and the block does not look at addresses
response, release and bypass in one select cycle    one wins the slot in the order response, release, bypass, and a losing
                                                    request is parked in its place in its domain
several eligible parked domains                     round-robin over channels with an eligible head, then over the domains of
                                                    the chosen channel
responses and requests on one channel               a response head goes first whenever the channel has a response credit,
                                                    so it may overtake earlier requests
two slices on one channel                           responses by round-robin over slices, then aged queues by round-robin,
                                                    then the highest queued priority, ties by round-robin
four channels granting from one slice               each channel grants on its own, so one slice can have a request granted
                                                    on all four in the same cycle
snoops of one domain                                dispatched in arrival order and delivered to each cluster in that order
snoops of different domains                         order is free, and one waiting snoop at a time reserves the credits of
                                                    its targets, so a snoop with several targets is not starved
configuration write during traffic                  takes effect at one ``clk`` edge, and which requests see the old or the
                                                    new setting is free
ARB write during traffic                            the priority applies to requests queued afterwards
BIST start during traffic                           as in Memory BIST above
register access during ``rst_n``                    ERROR, never performed
=================================================== ==============================================================================


Malformed inputs
================

Descriptors that the block drops are given with STATUS above. Every other
input has these outcomes:

========================================================= ==================================================================
Input                                                     Outcome
========================================================= ==================================================================
size or channel code                                      every code is legal
credit pulses beyond a counter's range                    the counter saturates
valid or credit in reset or during a BIST hold            ignored
AHB-Lite access outside the map                           two-cycle ERROR, no effect
========================================================= ==================================================================
