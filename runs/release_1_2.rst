Release 1.2 from the RTL
========================

Release 1.2 mends three faults of release 1.1 and is laid out again from the RTL, with no ECO but
the hub's threshold swaps, for hold as in earlier builds and now also for port skew. Its RTL is release 1.1's (the STATUS clear
of its patches now in ``rtl/``) with three changes:

* The token test. The registered level of a bucket tested the count register of the select
  cycle, so when the threshold equalled the cap a head became eligible only once the register
  sat at the cap, and that cycle's refill was clipped. A domain with a request always waiting
  lost one cycle per request. The bucket now works out, a cycle ahead, the test of the next
  cycle's updated count, min(next count + next rate, next burst*256), against
  min(s, next burst)*256 (``rtl/qos_token_bucket.v``). The release and the bypass read the same
  levels, so they follow.
* Read data through ``rst_n``. The configuration agent cleared ``ack_rdata`` at the edge that
  cleared ``ack``, and the slave captures it two ``hclk`` edges behind ``ack``, so a read could
  end OKAY with 0. ``ack_rdata`` is now outside the reset (``rtl/qos_cfg_agent.v``).
* ``hresetn`` into the slave. The pin reached the queue, the five pending registers' load
  enable and the state machine through logic, so an asynchronous assertion could load part of
  an access and have it performed. The pin now enters one plain flop, ``hresetn_q``, and the
  slave acts as idle while that flop holds reset, which keeps a transfer in the first cycle
  after the release. The outputs show their reset values through gates while the pin is low
  (``rtl/qos_ahb_slave.v``).

Tests before and after
----------------------

The bench's ``egress`` run now also measures the request period of six bucket settings and
sweeps bucket writes against requests at every distance, and ``reset_clk`` also sweeps an
``rst_n`` assertion over a DOMAINS read (offsets -12 to 36 clk edges from its address phase).
Both were run on a Verilator build at ``-O0`` of the bench and model of commit ``8b75307``, first
with ``rtl/qos_token_bucket.v``, ``qos_cfg_agent.v`` and ``qos_ahb_slave.v`` taken from commit
``192efbf`` (release 1.1's, which its patches did not touch), then with the new RTL::

   old RTL
   egress: BENCH FAIL (19 errors)
   BENCH ERROR cycle 2534: request_period_rate100_burst0_tokens1: one request every 2 to 2 cycles in steady state, expected 1
   BENCH ERROR cycle 3385: request_period_rate040_burst4_tokens8: one request every 33 to 33 cycles in steady state, expected 32
   reset_clk: BENCH FAIL (6 errors)
   BENCH ERROR cycle 3440: DOMAINS read with rst_n first sampled low 10 edges after its address phase ended OKAY with 00000000

   new RTL
   egress: BENCH PASS run egress ended in cycle 19505
   reset_clk: BENCH PASS run reset_clk ended in cycle 6398

.. list-table:: Request period in steady state (cycles), rate, burst and request size
   :header-rows: 1

   * - setting
     - release 1.1
     - release 1.2
     - programmed
   * - 0x100, burst 0, 1 token
     - 2
     - 1
     - 1
   * - 0x040, burst 4, 8 tokens
     - 33
     - 32
     - 32
   * - 0x080, burst 0, 2 tokens
     - 5
     - 4
     - 4
   * - 0x200, burst 1, 4 tokens
     - 3
     - 2
     - 2
   * - 0x010, burst 0, 1 token
     - 17
     - 16
     - 16
   * - 0x040, burst 64, 8 tokens
     - 32
     - 32
     - 32

On the old RTL the ``rst_n`` sweep ended OKAY with 0 at six consecutive offsets, 10 to 15; on
the new one it gives ERROR at the first 22 offsets and OKAY with 8 at the other 27. The other
ten runs pass on the new RTL. The bench's first version of these tests as two runs of their
own made fourteen runs, and the sign-off's design check allows twelve, so they joined
``egress`` and ``reset_clk``; ``buckets`` plus the periods ran into the bench's 40,000-cycle
watchdog.

An intermediate form of the ``hresetn`` mend, which held the slave in reset at the first edge
that samples ``hresetn`` high, failed the existing ``reset_hclk`` run (``read in the first cycle
after hresetn: 00000000 error 0``), so the slave now acts as idle in reset rather than being
held.

The third fault cannot be seen in RTL simulation. The reset entry check
(``scripts/reset_entry.py``) follows each reset pin through every gate and allows exactly one
flop reached at its D through buffers or inverters, and otherwise output ports. On the top's
own logic synthesized as CI does:

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
   * - top, release 1.1's three files
     - RESET ENTRY FAIL (103 violations): 102 ``hclk`` flops take ``hresetn`` at D through logic
       (the 47 pending bits, 6 state, 14 address, 34 output and ``reset_seen``), and no flop
       takes the pin through buffers alone
   * - top, release 1.2
     - RESET ENTRY PASS, first registers ``u_reset_tree.stage1`` and ``u_ahb_slave.hresetn_q``
   * - slice and hub synthesis of the flow
     - RESET ENTRY PASS
   * - ``tests/cases/reset_entry_case.v``, reset through an AND gate
     - RESET ENTRY FAIL (1 violation), as ``make reset-entry-case`` requires

The four-state reset check passed on the new RTL (RESET XCHECK PASS), and ``make
mutant-proofs`` proved all six surviving mutants on it (6 passed).

``hresetn`` at its first sampled edge
-------------------------------------

The first mend of ``hresetn`` (commit ``8b75307``) had a fault of its own. The slave read only
the registered reset, which still held 1 at the first edge *H* that samples the pin low, so at
*H* it queued a write whose data came from a master already in reset and launched it at *H+1*.
After a pulse sampled at *H* alone, the outputs, gated by the pin only, showed the abandoned
access's wait state or second ERROR cycle to the master's first IDLE. The mend (commit
``85aadd8``) registers the queue strobe (``queued_q``), withdraws an access queued at *H* at the
next edge before it can launch, and shows the outputs' reset values while the pin or
``hresetn_q`` is low. All its inputs are registered, so the reset entry check's rule still holds.

``reset_hclk`` gained three checks: a write to ``0x3070`` with ``hresetn`` falling in its first
data-phase cycle (the master then drives IDLE and ``0x0BAD0BAD``), and one-edge pulses in a
DOMAINS read's wait state and in an ERROR's first cycle, each followed by an IDLE. On the RTL of
``8b75307`` (``make sim TEST=reset_hclk``)::

   BENCH ERROR cycle 1011: write with hresetn low at the end of its first data-phase cycle was performed (03ad0bad)
   BENCH ERROR cycle 1078: IDLE after a one-edge hresetn in a wait state: hreadyout 0 hresp 0
   BENCH ERROR cycle 1120: IDLE after a one-edge hresetn in the first ERROR cycle: hreadyout 1 hresp 1
   BENCH FAIL (3 errors)

With the mend, ``reset_hclk`` ended in cycle 1181 with no error and ``make sim`` passed all
twelve runs. Those runs were on a copy whose slave differed from the committed one only in how
the withdraw term is written; the sign-off runs below ran the bench on the committed RTL.

A scratch copy of the bench (not kept) swept one to five ``hresetn`` pulses over a chain of
register writes at seven clk/hclk phases, with the assertion edge, pulse length and next access
offset varied: 17,479 cases, each access dropped or performed as the interface's rule says, and a
read-back of every register. With ``hclk`` at exactly three ``clk`` periods a new access took
7 to 12 wait states when no older access was still waiting to be launched, and 13 to 18 when one
was (13 to 17 with two pulses, up to 18 with three). The crossing gives the same bound: launch to
OKAY is 5 ``hclk`` edges and launch to launch at least 8, so an access that waits behind one
queued after an earlier pulse ends at most 18 wait states after its address phase. Close to
phase alignment each synchronizer can take one more ``hclk`` edge, which the zero-delay
simulation does not show.

Floorplan check
---------------

The utilization bar is now 52% of the whole core, counting placed cells, taps and macros, as
the flow reports it. On this build's placed databases the check reads 0.5161 for the slice and
0.5190 for the hub, against the flow's 5,461 and 7,776 um2. The slice's clock-tree database,
with its tree and hold buffers, reads 0.5612 and fails, as it should.

A first synthesis of the token test with three adders put the slice's placed area at 5,588 um2
(52.8%). One adder after the refill does the same test (75.1 against 82.0 um2 a bucket in a unit
synthesis, 74.1 before the mend), and the slice was placed again from synthesis.

The build
---------

One build folder under ``/var/cache``, from an empty folder on 2026-12-25: ``make
signoff-hub-build`` from 23:02 and ``make signoff-slice-build`` from 23:14 (after the restart
above), side by side, the slice at four threads and the hub at four to placement and ten from
the tree on. The machine also ran the bench builds of the tests, so the stage times are longer
than in release 1.1's build (load average about 15.5 on 15 cores).

.. list-table:: Slice stage times (the flow's logs)
   :header-rows: 1

   * - synthesis to placement
     - tree and global route
     - detailed route
     - fill, report and views
   * - 13 min (23:14:33 to 23:27:43)
     - 16 min 54 s
     - 2 h 12 min 43 s (9,391 markers after the first pass, 914 after the second)
     - 10 min 38 s (to 02:08:09)

The slice's flow reported setup +25.6 ps on its own margins after the route (TNS 0).

The hub's detailed route of that build had not finished when its session stopped (13 markers
after its seventh pass). On 2026-12-26 it ran again from global route at ten threads (``make
hub-rerun RERUN_FROM=grt FLOW_VARIANT=base FLOW_THREADS=10``, 05:31 on), alone on the machine but
for the slice's second sign-off run and CI at the lowest priority. It went through the same
marker counts as before and on to none:

.. list-table:: Hub detailed route, markers after each pass (the flow's log)
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - markers
     - 21,703
     - 3,246
     - 2,539
     - 76
     - 16
     - 13
     - 13
     - 3
     - 3
     - 0
   * - minutes
     - 43
     - 59
     - 50
     - 35
     - 11
     - 3
     - 2
     - 19
     - 0
     - 2

Global route took 16 min and the detailed route 3 h 51 min 44 s (the step's wall time), against
1 h 39 min in release 1.0.1's build with the same threads, where the first pass ended on 21,073
markers. Fill, report and GDS followed by 09:40. The flow reported setup +21.9 ps on its own
margins (TNS 0).

The rest of ``make signoff-hub-build`` followed (09:40 on): the base's extraction by sign-off
(``--only parasitics``, 520 s), then the swap ECO on it (``ECO_SWAPS_ONLY=1 ECO_HOLD_MARGIN=3``),
which read setup +5.04 ps and hold +0.07 ps on that extraction and swapped two launching flops
from LVT to RVT, no wire changed::

   Hold swap bist_address_q[6]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_staging.g_bank[0].u_stage.u_macro/wen_in 0.07 to 3.11
   Hold swap u_staging.g_domain[2].entry_mask[0][3]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_staging.g_domain[3].entry_mask[13][1]$_DFFE_PP_/SI 2.57 to 11.92

Release 1.1's build swapped three flops for one scan link; the release 1.2 netlist is
synthesized anew, so its flops and links differ.

Views followed at 10:03 (``make hub-views FLOW_VARIANT=swap``, one session a corner). The
pictures are the routed slice (variant ``base``) and hub (variant ``swap``), drawn from their
GDS by ``make slice-picture`` and ``make hub-picture``.

.. image:: release_1_2_slice.png

.. image:: release_1_2_hub.png

Sign-off of the hub
-------------------

The first ``signoff run signoff/qos_hub.toml --record`` (10:03) failed its structure check,
since the hub now reads ``cfg_wdata[2]`` for the STATUS clear and the configuration still
allowed it as an unread input::

   FAIL  structure    6 of 7 items passed, 61 s
           fail listed: 1 [[allow]] names that match no finding: unread_input cfg_wdata[2]

It was stopped, the entry taken out with release 1.1's reason (commit ``3899882``), and the run
started again at 10:10. It ended at 10:58 with one check failed::

   FAIL  clocks       13 of 15 items passed, 2894 s
           fail port_skew/func/SS/clk: 0.062325 ns (at most 0.05555), g_slice[2].g_channel[3].u_voq.u_queue.g_entry[7].data[52]$_DFF_P_/CLK at 0.4036, mean 0.3412; 67 of 11426 port registers over
           fail port_skew/mbist/SS/clk: 0.062325 ns (at most 0.05555), ...
   SIGNOFF FAIL qos_hub (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 67 registers over the limit sit behind the gated clocks of one VOQ queue,
``g_slice[2].g_channel[3]``: 62 in entry 7 (arrivals 390.7 to 403.6 ps at SS) and 5 in entry 1,
against a mean of 341.2 ps over the port registers and a limit of 55.55 ps from it. Release
1.0.1's hub had 51.7 ps of port skew against the same limit. The swap ECO does not touch the
clock tree, and the ECO stage's clock-gate sizing was not run on this build.

Read from the swap variant's database: entry 7's gate (``ICGx3_ASAP7_75t_R`` at x = 211.1 um,
y = 33.2 um) drives three ``BUFx24_ASAP7_75t_L`` roots, its own and two clones that the leaf
split placed, at x = 172.6, 213.5 and 225.4 um, and entry 1's gate beside it drives roots at
x = 172.3, 216.8 and 230.5 um, so each entry's flops spread over about 60 um.

The other 27 checks passed. The record run wrote the hub's rows to ``runs/signoff.csv``; since
the run failed, those rows were not kept.

Port skew by threshold swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trace of the clock paths in the sign-off run's own extraction at SS (its database, SDC and
``SS.spef`` loaded in OpenROAD) found the late side above the gates, not in the leaf split.
Entries 7, 1 and 2 of the queue take their gates' clock from ``clkbuf_leaf_14_clk``, which the
tree builder had hung behind ``delaybuf_4_clk``, a ``BUFx24`` that it added for balance:

.. list-table:: Clock arrival at SS at the gates of ``g_slice[2].g_channel[3]``'s queue (ps)
   :header-rows: 1

   * - entry
     - gate's CLK
     - gate's GCLK
     - path from ``clkbuf_2_3__f_clk``
   * - 7 and 1
     - 244.3
     - 309.2, 308.7
     - ``delaybuf_4_clk`` (out 206.3), ``clkbuf_leaf_14_clk`` (out 243.4)
   * - 0
     - 207.0
     - 268.2
     - ``clkbuf_leaf_15_clk`` (out 203.7)
   * - 3
     - 201.9
     -
     - ``clkbuf_leaf_13_clk_split0`` (out 201.6)

Every cell on those paths keeps footprint and pins across the three thresholds, so a faster
threshold moves a branch earlier with no wire changed. ``flow/common/skew_swaps.tcl`` (commit
``a6949af``), run by the swap ECO with ``ECO_SKEW_SWAPS=1`` ahead of the hold swaps, measures
every register's latency as sign-off does, midway between early and late at SS, and while the
latest is more than 45 ps after the mean (10 ps inside the limit) swaps the one cell on its clock
path that gains most, unless a register below that cell would then fall as far under the mean.
The first tries read ``arrival_max_rise``, which carries the 5% late derate (433.8 ps where
sign-off reads 403.6), and then re-read latencies without updating timing, which found no gain;
the step as committed gives sign-off's figure to 0.1 ps. On the base database with the base
extraction (``make hub-eco ECO_SOURCE=base ECO_VARIANT=swap ECO_SWAPS_ONLY=1
ECO_HOLD_MARGIN=3 ECO_SKEW_SWAPS=1 ECO_SPEF_DIR=...``, 12:49 to 13:05 with the report and GDS)
it made 11 swaps on 10 gates, about 25 s a swap: ten gates from RVT to LVT, and entry 7's gate
once more from LVT to SLVT::

   [INFO FLW-0341] Skew swaps: mean clock arrival 341.2 ps, limit 45.0 ps
   [INFO FLW-0343] Skew swap g_slice[2].g_channel[3].u_voq.u_queue.g_entry[7].u_gate.u_icg ICGx3_ASAP7_75t_R to ICGx3_ASAP7_75t_L, g_slice[2].g_channel[3].u_voq.u_queue.g_entry[7].data[52]$_DFF_P_/CLK 403.5 to 386.5 ps
   [INFO FLW-0343] Skew swap g_slice[2].g_channel[3].u_voq.u_queue.g_entry[1].u_gate.u_icg ICGx3_ASAP7_75t_R to ICGx3_ASAP7_75t_L, g_slice[2].g_channel[3].u_voq.u_queue.g_entry[1].data[7]$_DFF_P_/CLK 397.3 to 381.2 ps
   ...
   [INFO FLW-0343] Skew swap g_slice[2].g_channel[3].u_voq.u_queue.g_entry[7].u_gate.u_icg ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, g_slice[2].g_channel[3].u_voq.u_queue.g_entry[7].data[52]$_DFF_P_/CLK 386.6 to 376.2 ps
   [INFO FLW-0344] Skew swaps: 11
   [INFO FLW-0303] Hold swaps: 2

The other eight gates are entries 4 and 2 of ``g_slice[2].g_channel[3]`` (entry 2's behind the
same delay buffer), entries 4 and 1 of ``g_slice[3].g_channel[3]``, entries 4, 1 and 0 of
``g_slice[3].g_channel[1]``, and entry 4 of ``g_slice[0]``'s response queue, each swap gaining 9
to 17 ps. The hold swaps were the same two flops as before. The views followed (``make hub-views FLOW_VARIANT=swap FLOW_THREADS=10``, one session
a corner, 13:05 to 13:09), and ``make signoff-hub-build`` now runs the swap ECO with the step.

The first sign-off run of this database (13:06 to 13:57) passed every check but one: the
clocks check failed only on the row of ``signoff/pending`` that had listed the port skew, since
nothing failed under it any more (``nothing fails under the pending row ...: remove the row``).
The row was taken out, and the run was repeated on the committed RTL and bench (``85aadd8``)
with ``--record`` from 14:14 to 15:04::

   PASS  clocks       15 of 15 items passed, 2984 s
   PASS  mutants      2 of 2 items passed, 2835 s
   PASS  drc          3 of 3 items passed, 2683 s
   SIGNOFF PASS qos_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The hub's sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 (release build of ``2ccb558``)
     - release 1.2, first swap ECO (10:10, SIGNOFF FAIL)
     - release 1.2 with skew swaps (14:14, SIGNOFF PASS)
   * - setup at SS
     - +15.3 ps
     - +19.4 ps
     - +17.7 ps
   * - hold (worst corner)
     - +1.1 ps
     - +2.2 ps
     - +3.1 ps
   * - port skew at SS
     - 51.7 ps
     - 62.3 ps, over the 55.55 ps limit
     - 43.8 ps (``g_slice[3].g_channel[0]`` entry 4 at 384.3 ps, mean 340.5 ps)
   * - clock slew at TT
     - 29.0 ps
     - 31.1 ps
     - 31.1 ps
   * - worst slew at SS
     - 317.2 ps
     - not read
     - 310.5 ps (limit 320 ps)
   * - IR drop, VDD
     - 0.53%
     - 0.43%
     - 0.40% (0.43% on VSS)
   * - cell area
     - 8,477.2 um2
     - 8,476.7 um2
     - 8,476.7 um2
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (the same survivors 3, 5 and 92)
   * - coverage
     - not recorded here
     - 100% of lines, 99.2% of branches
     - 100% of lines, 99.2% of branches

DRC ran on 36 of 174 windows with no marker outside the 13 stock rules. The run's rows are in
``runs/signoff.csv``. The slice's sign-off was repeated beside it on the same commit
(14:14 to 14:56, ``--record``): SIGNOFF PASS, 28 checks, with every figure as in its run
below, so its rows did not change.

The top
-------

``make top-route TOP_VARIANT=base FLOW_THREADS=10`` first ran from 10:03 to 11:04 on the RTL of
``8b75307``, on the hub's views from its first swap ECO: detailed route 37 min (3,916 markers
after the first pass, 338 after the second, 137 after the third, none after the fourth), flow
setup +42.2 ps. That build was not signed off, since the hub then failed port skew.

With the slave's mend (``85aadd8``) and the hub's views from the swap ECO with skew swaps (13:05
to 13:09), ``make top-route`` and ``make top-final`` ran again from synthesis at ten threads,
13:09 to 14:05: global placement 6 min 23 s, global route 4 min 43 s, detailed route 35 min 30 s
(4,027 markers after the first pass, 305 after the second, 175 after the third, none after the
fourth), and the flow reported setup +1.1 ps and hold +8.8 ps on its own margins (TNS 0).

``signoff run signoff/qos_top.toml -j 10 --record`` after both partitions' runs (15:05 to
16:00)::

   PASS  slack        45 of 45 items passed, 54 s
   PASS  clocks       24 of 24 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 1322 s
   PASS  lvs          7 of 7 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS qos_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top's sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 (release build of ``2ccb558``)
     - release 1.2
   * - setup at SS
     - +80.0 ps
     - +93.4 ps (``cluster2_req_valid`` into ``u_slice2``)
   * - hold (worst corner)
     - +12.5 ps
     - +15.1 ps
   * - port skew
     - 16.6 ps
     - 8.5 ps
   * - clock slew at TT
     - 32.8 ps
     - 35.5 ps
   * - worst slew at SS
     - 299.4 ps
     - 317.1 ps (limit 320 ps)
   * - IR drop, VDD and VSS
     - 1.39%, 1.26%
     - 1.39%, 1.26%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 22, 29 and 94 as before)
   * - coverage
     - 99.3% of lines, 98.3% of branches (bench of ``90acb20``)
     - 100% of lines, 99.2% of branches

DRC ran on 152 of 760 windows with no marker outside the 17 stock rules. The three branches that
coverage misses are the hub's ``qos_hub_staging.v:201``, the slice's ``qos_token_bucket.v:83`` and
the slave's ``qos_ahb_slave.v:124``, the path in which an access in its first data-phase cycle
waits because an earlier access still holds the pending registers. The top's picture is drawn
from the final databases (``make top-image FLOW_VARIANT=base``, the hub's base and swap variants
having the same geometry):

.. image:: release_1_2_top.png

Checks and flat timing
~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` from 15:25, once the top's run had written its netlist and extraction,
to 15:55 (exit 0)::

   RESET XCHECK PASS    (x4: the top's RTL, the top's netlist with both partitions', slice, hub)
   SCAN SHIFT PASS      (x3)
   RESET ENTRY PASS     (x3)
   CHECK FLOORPLAN PASS (x3)
   SCAN PORT PROOF PASS: no register or output of qos_top depends on any of its 136 scan inputs
   SCAN PORT PROOF PASS: no register or output of qos_slice depends on any of its 20 scan inputs
   SCAN PORT PROOF PASS: no register or output of qos_hub depends on any of its 48 scan inputs
   flat func/SS: setup 63.7 ps, hold 18.6 ps
   flat func/FF: setup 287.2 ps, hold 3.1 ps
   flat func/FF: worst hold from u_hub/bist_write_q$_SDFF_PP0_/QN to u_hub/u_staging.g_bank[0].u_stage.u_macro/wen_in
   flat shift/SS: setup 7299.2 ps, hold 36.8 ps
   flat shift/FF: setup 7530.4 ps, hold 3.1 ps
   flat mbist/SS: setup 63.7 ps, hold 18.6 ps
   flat mbist/FF: setup 287.2 ps, hold 3.1 ps
   FLAT TIMING PASS

Flat hold at FF (+3.1 ps) is 2.2 ps less than in release 1.0.1, on a path inside the hub that
the hub's own run reads at +3.1 ps too (the swap ECO's first hold swap, ``bist_address_q[6]``, is
on the same SRAM's pins).

Sign-off of the slice
---------------------

``signoff run signoff/qos_slice.toml --record`` from 02:37 (first run stopped after its design
check failed on fourteen bench runs, see above) gave::

   SIGNOFF PASS qos_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release build of ``2ccb558``)
     - release 1.2
   * - setup at SS
     - +104.4 ps
     - +77.2 ps, ``u_config.address_q[3]`` to ``g_domain[7].u_queue.eligible`` (a bucket write)
   * - hold (worst corner)
     - +6.0 ps
     - +7.5 ps at FF
   * - worst slew
     - 246.1 ps
     - 254.4 ps (limit 320)
   * - port skew
     - 21.7 ps
     - 17.4 ps
   * - IR drop, VDD
     - 0.26%
     - 0.28%
   * - cell area
     - 4,805.6 um2
     - 4,784.8 um2
   * - placed cells
     - 34,856
     - 34,875
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20; 30 of 30 and 20 of 20 on the bench of ``af324eb``
   * - coverage
     - 100% of lines
     - 100% of lines, 99.3% of branches

The record run wrote the slice's rows of ``runs/signoff.csv``, the six request periods among
them (written again by the second run below). Its DRC ran 258 rules on 36 of the die's 117 windows and found no marker outside the
13 rules that stock blocks break too.

The first record run left mutant 18 alive: bit 9 of the next burst stuck at 1 in
``burst_next >= (10'd1 << k)`` of domain 6's request bucket, which the draw names by the wire
it reaches, ``level_cleared``. A probe of that level in the twelve runs, and a scratch test that
reached a differing cleared level, showed nothing at the ports, and the first version of this
record concluded that no test could catch it. That was wrong. Yosys builds the compare once a
bucket for each size code, and the mutated one, size code 0, feeds the refilled and charged
levels as well as the cleared one. The probe's difference in all four size codes does not match
this mutant, which changes size code 0 only, so the probe did not model the mutant as drawn.
With burst 0 the mutant's threshold for a 1-token request is one token instead of none, so such
a domain gets half its rate at rate 0x100 and is parked for good at rate 0x080. A bounded search
with ``scripts/mutant_proof.py`` and a scratch table (the slice with its macros cut, the
mutation on the one compare cell, the slice's outputs compared) found ``hub_req_valid``
differing at step 10 (15 min 43 s), and the sign-off's own mutated netlist with mutant 18 gave
the same in Icarus.

The bench's period checks ran in domain 0 only. ``egress`` now checks the burst-0, 1-token
period at rate 0x100 in every request domain of slice 0 and runs the other five settings in
domains 1 to 5 (commit ``af324eb``). On a copy of the RTL with the fault in domain 6 alone, the
new bench fails::

   BENCH ERROR cycle 5431: request_period_slice0_domain6_rate100_burst0_tokens1: one request every 2 to 2 cycles in steady state, expected 1

and the bench of ``8b75307`` passes all twelve runs on the same copy. The fault in each other
domain in turn fails the same way. All twelve runs pass on the RTL (the fast ``-O0`` build), and
``egress`` now ends in cycle 22,884 against 19,505.

``signoff run signoff/qos_slice.toml --record`` again on that bench (06:15 to 06:49, beside the
hub's route; the layout and its files unchanged) gave SIGNOFF PASS with 28 checks, the same
layout figures as above, and mutants 30 of 30 and 20 of 20, mutant 18 caught by ``egress``. It
wrote the slice's rows of ``runs/signoff.csv`` again, the thirteen request periods in place of
the six.

CI
--

``.ci/run`` on a clean clone of ``45c0ddf`` with an empty environment, beside the hub's route:
``ci: 11 passed, 0 failed`` in 3,165 s. The checks lane took 3,165 s, nearly all of it the case
of the ``top-29`` mutant proof, whose 16-step search from the all-zero start ran for about
50 min before it found the counterexample. The same case on release 1.1's RTL (commit
``192efbf``) found it in 107 s of solving. Run again with other depths, it finds no counterexample at 10 steps on
either RTL (nor at 8 on release 1.2's) and finds one at 12 (652 s of solving on release 1.2's RTL, 720 s
on release 1.1's), so the path is as long as before and the time is the SAT solver's.

The case now searches 12 steps (commit ``c370b36``). Alone, ``scripts/mutant_proof.py --proof
top-29 --case`` rejected it as required in 10 min 39 s. ``.ci/run`` on a clean clone of
``c370b36`` at the lowest priority (``nice -n 19``), beside the hub's route and the slice's second
sign-off run: ``ci: 11 passed, 0 failed`` in 2,254 s, the checks lane 2,099 s, the function lane
2,020 s and the slice through global placement 2,120 s; ``mutant-proofs`` and ``mutant-proofs-case`` each 6 passed.
On a clean clone of ``17970ac`` with the machine otherwise idle: ``ci: 11 passed, 0 failed`` in
1,038 s, the checks lane 995 s. On a clean clone of ``85aadd8`` (the slave's mend and the skew
swaps) at the lowest priority beside the partitions' sign-off runs: ``ci: 11 passed, 0 failed``
in 1,162 s, the function lane (the top's bench, coverage and mutants) 867 s. On a clean clone of
``2f3c3cf`` (the release 1.2 record) with an empty environment and the machine otherwise idle:
``ci: 11 passed, 0 failed`` in 890 s, the checks lane 873 s and the function lane 781 s.

Hand-off
~~~~~~~~

``make handoff`` on the same build (16:00 to 16:02, exit 0) wrote 61 files, 730 MB, to
``build/handoff``: PIN ORDER PASS at every level, BIST MAP PASS (18 SRAMs to their collars and
``BIST_RESULT`` bits) and SCAN MAP PASS.

Not run
-------

Release 1.2 was not built by one ``make signoff`` from an empty folder. Its layouts come from the
build of 2026-12-25 23:02 and the targets of 2026-12-26 named above, and its sign-off from the
record runs, not release runs. With the hub's detailed route at 3 h 52 min a whole build would
take about six hours. The sweep of ``hresetn`` pulses that gave the wait-state figures ran on a
scratch copy of the bench, and the committed bench does not reach the slave's branch in which an
access waits behind an earlier one in the pending registers.
