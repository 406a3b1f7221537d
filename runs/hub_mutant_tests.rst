The hub's mutant draw and five new tests
========================================

The hub's whole sign-off run missed its mutant draw. Run on the RTL and the testbench alone
(``signoff run signoff/qos_hub.toml --only mutants``, two threads), the tool's line was::

   OPEN  mutants      1 of 2 items passed, 540 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Survivors, as the tool named them (unit, line and change):

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - test that now kills it
   * - 0
     - ``qos_hub_voq.v`` line 58, queue of slice 2, channel 2
     - entry 7 leaves the priority-2 level for one cycle after a grant
     - ``check_levels_every_entry``
   * - 2
     - ``qos_hub_arbiter.v`` line 53, channel 2
     - response credit decrement stuck at 1
     - ``check_memory_credit_counters``
   * - 3
     - ``qos_clock_gate.v`` line 9
     - clock inverted at one entry's clock gate in the queue of slice 2, channel 2
     - none (see below)
   * - 4
     - ``qos_hub_round_robin.v`` line 47, channel 2 request pick
     - bit 0 of ``last`` stuck at 1
     - ``check_slice_rotation``
   * - 5
     - ``qos_hub_queue.v`` line 29, queue of slice 3, channel 0
     - ``~clear`` stuck at 1 in ``write_accept``
     - none (see below)
   * - 6
     - ``qos_hub_credit_counter.v`` line 17, channel 1 request credits
     - ``count[5]`` stuck at 0 in ``two_or_more``
     - ``check_memory_credit_counters``
   * - 14
     - ``qos_hub_staging.v`` line 247
     - ``targets_ready[3]`` inverted in ``reserved_ready``
     - ``check_reservation_every_domain``
   * - 28
     - ``qos_hub_voq.v`` line 99, queue of slice 1, channel 1
     - ``wait_count[4]`` inverted on the hold path
     - ``check_ageing_repeated``
   * - 92 (control)
     - ``qos_hub_staging.v`` line 296
     - staging ``write_data`` loads in every cycle
     - none (see below)
   * - 94 (control)
     - ``qos_hub_arbiter.v`` line 53, channel 3
     - response credit decrement inverted
     - ``check_memory_credit_counters``

The tests, written from the hub's behaviour in the specification:

- ``check_levels_every_entry``: two requests in a queue that is alone on its channel leave in
  consecutive cycles, for every queue, entry position and priority;
- ``check_slice_rotation``: four slices with eight requests each waiting at one priority are
  granted in strict rotation on every channel;
- ``check_ageing_repeated``: the ageing latency of 8 plus the limit holds for three starved
  requests whose idle gaps differ by one cycle;
- ``check_memory_credit_counters``: no response leaves before its first response credit, and
  exactly 63 requests and 63 responses leave on each channel after more than 63 credits;
- ``check_reservation_every_domain``: in every domain, a snoop to two clusters goes before the
  third snoop of either competing single-cluster stream, with credits returned in turn.

The first three run in the ``arbiter`` run, the fourth in ``malformed`` and the last in
``snoops``. Each passed on the unchanged RTL and failed on its mutant, run by hand with
``+signoff_mutant=N`` on a copy of the tool's mutant bench. ``make sim`` passes all twelve
runs (6.6 s of simulation in all).

After the tests, the same command gave::

   PASS  mutants      2 of 2 items passed, 392 s

28 of 30 in the full draw (93.3%) and 19 of 20 in the control draw (95%).

Three mutants still survive. Each was run by hand against all twelve runs and changed nothing
that reaches an output, which is reasoning, not a proof:

- 3: the entry is written half a cycle early, and every input to it comes from a flop;
- 5: a write during ``clear`` lands only in an entry that is marked empty and written again
  before it is read;
- 92: the SRAM's data pins change only while its write enable is low.
