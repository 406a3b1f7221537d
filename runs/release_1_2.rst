Release 1.2 from the RTL
========================

Release 1.2 mends three faults of release 1.1 and is laid out again from the RTL, with no ECO.
Its RTL is release 1.1's (the STATUS clear of its patches now in ``rtl/``) with three changes:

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
     - 29 of 30, 20 of 20
   * - coverage
     - 100% of lines
     - 100% of lines, 99.3% of branches

The record run wrote the slice's rows of ``runs/signoff.csv``, the six request periods among
them. Its DRC ran 258 rules on 36 of the die's 117 windows and found no marker outside the
13 rules that stock blocks break too.

The surviving mutant is bit 9 of the next burst stuck at 1 in the threshold of the token test
for the cycle after a clear, in domain 6. That level reaches the slice only as the bypass's
token test, ANDed with an input request that the same clear has emptied, and through the park
queue's next eligibility, which the clear loads with 0. A copy of the RTL with the mutant in
domain 6 alone, and a probe that prints whenever its level differs from an unmutated shadow,
passed all twelve runs without the probe firing. A scratch test that enables every domain at
burst 0 and rate 0x40 with requests queued, then gives a one-edge ``rst_n`` and a BIST hold,
reaches the differing level and still passes::

   PROBE qos_tb.dut.u_slice0.g_domain[6] t=1621000 level 0000 reference 1111 in_request 0 clear 0
   PROBE qos_tb.dut.u_slice0.g_domain[6] t=2645000 level 0000 reference 1111 in_request 0 clear 1

So no test at the ports can catch it, and the scratch test was not kept. An equivalence proof
like those of the other survivors has not been written.

CI
--

``.ci/run`` on a clean clone of ``45c0ddf`` with an empty environment, beside the hub's route:
``ci: 11 passed, 0 failed`` in 3,165 s. The checks lane took 3,165 s, nearly all of it the case
of the ``top-29`` mutant proof, whose 16-step search from the all-zero start ran for about
50 min before it found the counterexample. The same case on release 1.1's RTL (commit
``192efbf``) found it in 107 s of solving. Run again with other depths, it finds no counterexample at 10 steps on
either RTL (nor at 8 on release 1.2's) and finds one at 12 (652 s of solving on release 1.2's RTL, 720 s
on release 1.1's), so the path is as long as before and the time is the SAT solver's.

Not run
-------

The hub's detailed route had not finished when this build's runs ended (21,703 markers after
its first pass, 3,246 after the second, 2,539 after the third, 76 after the fourth and 13 after the sixth and seventh, some two hours slower than in
release 1.1's build with the same threads), so the hub's swap ECO and views, the top,
their sign-off, flat timing, the project's checks on the final netlists and the hand-off were
not run on release 1.2.
