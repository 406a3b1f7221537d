Surviving mutants of the hub's and the top's draws
==================================================

Both mutant draws passed their bars but left survivors. We ran each draw on the RTL and the
testbench alone, three threads, into a scratch folder::

   signoff run signoff/qos_hub.toml --only mutants -j 3 --out ...
   signoff run signoff/qos_top.toml --only mutants -j 3 --out ...

On the committed testbench the top's draw gave::

   PASS  mutants      2 of 2 items passed, 784 s
         note: survivor 0 (all): rtl/qos_slice.v:78: u_slice2.bist_data_q inverted
         note: survivor 22 (all): rtl/qos_hub.v:75: the value after 'if (reset) begin' stuck at 1, in the logic of u_hub.bist_write_q
         note: survivor 29 (all): rtl/qos_top.v:120: '~test_mode' stuck at 0 in 'partition_bist_hold & {5{~test_mode}}', in the logic of link_clear (Yosys's $and, pin B, bit 0 of 5)
         note: survivor 94 (control): rtl/qos_slice.v:79: u_slice0.g_domain[0].u_request_bucket.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_slice0.run_q

and the hub's draw left mutants 3, 5 and 92, as recorded in *The hub's mutant draw and five
new tests*.

A new test for mutant 0
-----------------------

Mutant 0 inverts the BIST data bit of slice 2. Writes and expected values are inverted
together, so every pass on a fault-free macro still passes. The specification's BIST
controller section fixes an all-zero background, so a cell that reads one only while
``up(r0,w1)`` passes its word must fail the macro. ``check_bist_background`` in the bist
run arms such a cell at word 40 of one macro in each partition, from 150 to 330 cycles after
``mbist_start``, and requires exactly one faulty read, ``mbist_fail`` and the macro's bit in
BIST_RESULT. It passes on the RTL, and in the draw it fails on mutant 0::

   BENCH ERROR cycle 9380: u_slice2.u_bank2.u_macro: a cell reading one in up(r0,w1) did not fail the pass
   BENCH ERROR cycle 9403: register 00005008 reads 00000000, expected 00000400

Proofs for the other six
------------------------

None of the other six reaches a port, so no test can catch them. Each has an induction
proof with yosys's ``sat`` on a scope of the RTL that holds the mutant (``make
mutant-proofs``, ``formal/mutants/proofs.toml``, ``scripts/mutant_proof.py``). The proof
compares every output and every register of the unchanged and the mutated scope from the
all-zero start, which is the tool's own start. Only the registers named in the table may
differ, and only while the stated condition holds. Instances left out of a scope become
ports, so their inputs are compared and their outputs are inputs common to both copies.
Macros are left out the same way, with their address and write data compared only while
the matching enable is high. The queue proofs step both clock edges. The others take one
step per cycle and read each clock gate as the enable of its registers.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - answer
   * - hub 3
     - ``qos_clock_gate.v`` line 9, entry 2 of the queue of slice 2, channel 2
     - clock inverted at the gate, so the entry loads at the falling edge
     - proof ``hub-3``, entry data equal while valid, inputs change at the rising edge
   * - hub 5
     - ``qos_hub_queue.v`` line 29, queue of slice 3, channel 0
     - ``~clear`` stuck at 1 in ``write_accept``
     - proof ``hub-5``, entry data equal while valid
   * - hub 92 (control)
     - ``qos_hub_staging.v`` line 296
     - staging ``write_data`` loads in every cycle
     - proof ``hub-92``, ``write_data`` free, macro pins compared
   * - top 0
     - ``qos_slice.v`` line 78, slice 2
     - ``bist_data_q`` inverted
     - test ``check_bist_background`` (bist run)
   * - top 22
     - ``qos_hub.v`` line 75
     - reset value of ``bist_write_q`` stuck at 1
     - proof ``top-22``, ``bist_write_q`` equal while ``bist_run_q``
   * - top 29
     - ``qos_top.v`` line 120
     - slice 0's link stations ignore the BIST hold
     - proof ``top-29``, link 0 stations equal unless both partitions hold
   * - top 94 (control)
     - ``qos_slice.v`` line 79, slice 0
     - ``run_q`` not cleared by reset
     - proof ``top-94``, ``run_q`` equal while a BIST access is on the bus

In short, 5 writes only into entries that are marked empty, 92 changes the staging SRAM's
data pins only while its write enable is low, 22 and 94 change a BIST bus register only
while the collars are not running, and under 29 whatever slips through slice 0's stations
in a hold meets a partition in its functional clear. Mutant 3 loads the entry half a cycle
early with the same value, because every input of the queue comes from a station or a hub
register that changes only at the rising edge.

Every proof must also reject its cases (``make mutant-proofs-case``). Each case is a change
that the testbench catches, mostly a drawn and caught mutant applied in the proof's scope.
``hub-3`` has a second case, the mutant itself with inputs that may change at the falling
edge too. The proof rejects it, so it does see the early load, and the equivalence rests on
the rising-edge inputs.

The final runs, one thread each::

   mutant-proofs: 6 passed, 0 failed          (6 min 15 s)
   mutant-proofs-case: 6 passed, 0 failed     (3 min 14 s, 10 cases)

.. list-table::
   :header-rows: 1

   * - proof
     - scope
     - induction length
     - cases rejected
   * - hub-3
     - one hub queue and its channel arbiter, both edges
     - 2
     - mutant 30's change in this queue; mutant 3 with inputs on both edges
   * - hub-5
     - one hub queue and its channel arbiter, both edges
     - 1
     - mutant 90's change in this queue
   * - hub-92
     - ``qos_hub_staging``
     - 1
     - hub mutants 16 and 9
   * - top-22
     - ``qos_hub`` without its queues, arbiters and registers
     - 1
     - hub mutant 9
   * - top-94
     - ``qos_slice``
     - 1
     - top mutants 0 and 108, applied to this slice
   * - top-29
     - ``qos_top`` with slice 0 and the hub, cut as described below
     - 1
     - top mutant 25

What failed on the way
----------------------

The first forms of these proofs were slow or did not close. ``hub-92`` with both staging
SRAMs as registers took 754 s and ``top-22`` on the whole hub 1,033 s. With the macros and
the hub's queues left out, they take 5 s and 7 s.

``top-29`` on the whole top with three slices left out did not close at induction length 1
and was stopped after 24 minutes at length 2. Two faults stood behind it. The slice's snoop
input register (``u_snoop.arrival_data``) loads without the clear, so in a hold it takes
what the mutant's station still passes. It is now compared only while its valid bit is set.
The induction also started from states the design never reaches, in which the reset tree's
branches, the BIST bus stations or the two partitions' hold registers disagree, so the
proof now carries those as proven invariants (``formal/mutants/hold_shape.v``). With both
fixes the same scope closed at length 1 in 2,553 s. We then cut out the hub's queues of
slices 1 to 3 and slice 0's buckets, parking queues, response queue and registers, and it
closes in 246 s. Its case needed 16 steps, since a snoop must cross the hub before the
station's clear matters.

What is not covered
-------------------

- The sign-off tool does not read these proofs, so the draws still list mutants 3, 5, 92,
  22, 29 and 94 as survivors. The bars are met without them.
- Mutant 3 adds a half-cycle path into the entry's 66 flops, and in shift it would put a
  falling-edge flop into a scan chain. No timing or scan run was made on a netlist with
  the mutant.
- The proofs hold ``test_mode`` at 0, as the interface requires outside shift, and start
  from zeros.
- Some cases apply a caught mutant's change to a neighbouring queue or slice, not to the
  instance that the draw mutated. Those changes were not run through the testbench.

After the changes
-----------------

``make sim`` passes all twelve runs. The draws gave::

   qos_hub  PASS  mutants      2 of 2 items passed, 140 s
   qos_top  PASS  mutants      2 of 2 items passed, 452 s

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - hub, all
     - 28 of 30 (3, 5 survive)
     - 28 of 30, 3 and 5 proved equivalent
   * - hub, control
     - 19 of 20 (92 survives)
     - 19 of 20, 92 proved equivalent
   * - top, all
     - 27 of 30 (0, 22, 29 survive)
     - 28 of 30, 22 and 29 proved equivalent
   * - top, control
     - 19 of 20 (94 survives)
     - 19 of 20, 94 proved equivalent
