=============================
Fiddlehead-QoS design review
=============================

Before design work began, the plan was checked against the requirements by
working concrete cases through it step by step and recomputing its budgets,
and only faults that could be shown with a failing case were kept. The
findings R1 to R12 come from that review, S1 to S5 from a second review of
the fixed plan, and C1 from the review of release 1.1's change to STATUS. Every fix is in the *Fiddlehead-QoS specification* and the
*Fiddlehead-QoS interface*. A later change of the architecture gets the same
review.

Testbench runs are named as the sign-off command names them (``test=egress``
is the top testbench run with ``+test=egress``). "Run passes (make sim)" means
that the named run passes at ``DOMAINS`` 8 in ``make sim``, which builds the
top testbench in Verilator and runs all twelve. "Planned" means that the
covering run does not exist yet, so nothing about it has been shown.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 15 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Release, bypass and snoop response took the egress slot and the hub
       credit in different cycles. A domain's new request could bypass its
       parked head released one cycle earlier, a channel's last credit could be
       taken twice, and a response could take the slot of released data whose
       tokens were already spent.
     - serious
     - One allocation in the select cycle, in the order response, release,
       bypass. Only the winner charges tokens and takes the credit, and all
       three take two cycles to the egress register.
     - ``test=egress``
     - run passes (make sim)
   * - R2
     - Responses shared the VOQs and hub credits with requests, so with a full
       VOQ a response waited behind 7 requests, and a memory side that keeps
       its credits until the snoop completes deadlocked the channel.
     - serious
     - Responses are a second class with their own credits and queues at every
       hop, served first by the channel arbiters, with ``mem<c>_rsp_credit`` on
       the memory link.
     - ``test=arbiter``, the Murphi message model
     - run passes (make sim); the message model passes with the separate
       response class and reaches the deadlock with the shared one (see
       *Protocol models*)
   * - R3
     - One slice snoop queue metered at its head, and staging freed an entry
       only when every target had it. One domain at 1/64 token per cycle
       stalled all snoops, down to 250 per kcycle in total.
     - serious
     - Per-domain staging regions and home credits, a ready bit per domain and
       slice, round-robin dispatch over ready domains, and charging on arrival
       with a small debt.
     - ``test=snoops``
     - run passes (make sim)
   * - R4
     - A credit sent in the first cycle after ``rst_n`` release met a port
       register still in reset behind the reset tree and was lost. A partner
       not reset with ``rst_n`` kept its credits and also got a fresh hand-out.
     - serious
     - ``rst_n`` resets every link partner. The reset tree is 3 registers deep
       and a partner may send its first credit in the cycle that begins at
       edge *R+2*.
     - ``test=reset_clk``
     - run passes (make sim)
   * - R5
     - ``hresetn`` cleared the crossing's request while the ``clk`` side was
       capturing it, which could perform a write nobody issued. After a short
       ``hresetn`` a new read could meet the old acknowledge.
     - serious
     - An open request survives ``hresetn`` until its acknowledge is seen, its
       result is discarded, and the slave waits until the crossing is idle.
     - ``test=reset_hclk``
     - run passes (make sim)
   * - R6
     - BIST started in traffic took the SRAM pins while tail pointers moved.
       Parked requests later left as all-zero descriptors with their credits
       returned, and staged snoops came back with empty masks.
     - serious
     - The functional clear holds from the start, parked and staged entries
       are discarded, and ``rst_n`` is required before traffic.
     - ``test=bist_traffic``
     - run passes (make sim)
   * - R7
     - A hub of 210 x 40 um held about 4500 um² of cells, 57% rather than 52%,
       and a centered hub left a 24 um plain gap to the keep-out.
     - serious
     - The hub is sized from synthesis at 52% (a 284.6 x 52.7 um core),
       placed 6 um short of the keep-out, and plain gaps are at most 12 um.
     - the floorplan check in CI, the placed hub
     - the hub places at 51.9%, and the floorplan check passes on the routed
       top with the widest channel at 11.08 um
   * - R8
     - The two throughput figures of 3960 cannot come from one phase, because
       snoop responses take the request link's slots.
     - moderate
     - The workload measures requests alone, then broadcast snoops.
     - ``test=workload``
     - run passes (make sim)
   * - R9
     - A low-priority VOQ head held back the high-priority requests behind it
       for a full age limit.
     - moderate
     - A VOQ competes at the highest priority of any entry it holds.
     - ``test=arbiter``
     - run passes (make sim)
   * - R10
     - A burst below the request size (burst 4, size 8 tokens) stalled the
       domain for good.
     - moderate
     - The count is signed, a head is eligible at the smaller of its size and
       the burst, and the full size is charged.
     - ``test=buckets``
     - run passes (make sim)
   * - R11
     - The VOQ depth equals the credit round trip of 8 cycles, so a second
       station between slice and hub would cut one slice's rate on a channel
       to 8/9.
     - moderate
     - Exactly one station each way between slice and hub, and the round trip
       is a derived budget.
     - ``test=workload``
     - run passes (make sim)
   * - R12
     - With the clock entering on the west edge, the channel output registers
       at the far side of the hub would miss their budget if it counted from
       an ideal clock. Budgets count from the mean arrival, so this is a
       balancing problem.
     - moderate
     - The clock enters on the north edge above the gap west of the hub
       and reaches the partitions and the stations through a buffered trunk
       round the hub, every branch padded to one arrival at both corners,
       and port registers stay within 55 ps of the mean.
     - the clocks check at each level, the flat timing run
     - the clocks check passes at every level in the release build of
       commit 51f1d51 (port skew: slice 21.7 ps, hub 51.7 ps, top 16.6 ps),
       and flat timing passes in func, shift and mbist at SS and FF (runs:
       Release 1.0.1 in one make); the earlier failures and their fixes are in the runs
       Top clock trunk, ECO on the rebuilt hub and Flat timing on the top
       with the clock trunk
   * - S1
     - A BIST run after ``rst_n`` and before traffic cleared the credit
       counters after the partners had received or handed out their credits,
       then released the clear at done, so the links restarted with credits
       lost or counted twice.
     - serious
     - The functional clear holds from BIST start until the next ``rst_n``,
       and ``rst_n`` is required for the block and its partners after every
       run.
     - ``test=bist``
     - run passes (make sim)
   * - S2
     - A register write that ended in ERROR during ``rst_n`` stayed held in the
       crossing and was performed after the release. The request flop also had
       no clear at power-on.
     - serious
     - Every ``rst_n`` assertion is carried into ``hclk`` by a handshake that
       clears the open request, and the agent stays idle until the clear is
       confirmed. Power-on goes the same way.
     - ``test=reset_clk``
     - run passes (make sim)
   * - S3
     - With one round-robin over all domains, a domain whose channel credit
       arrives every other cycle found the pointer past it each time and
       starved.
     - serious
     - Round-robin over channels first, then a domain pointer per channel.
     - ``test=fairness``, the Murphi cycle model
     - run passes (make sim), and the cycle model's ``egress_fairness`` passes
       while ``egress_plain`` fails as expected (see *Protocol models*)
   * - S4
     - A snoop with several targets starved behind single-target streams,
       because some target's credit was always taken first.
     - serious
     - One reserved head holds the returning credits of its targets until it
       dispatches.
     - ``test=snoops``
     - run passes (make sim)
   * - S5
     - Response queues of 4 covered half of the 8-cycle credit loop, so
       responses, and the snoops they answer, ran at half the required rate.
     - serious
     - Hub response queues of 8, a cluster response pool of 8, and the
       throughput run answers every snoop.
     - ``test=workload``
     - run passes (make sim)
   * - C1
     - Release 1.1 clears a STATUS flag on a write of 1. A drop at the same
       edge as the clearing write would be lost if the clear won, and a clear
       decoded one edge later than specified would let a read after the OKAY
       see the old flag.
     - serious
     - The next state is ``(flag & ~clear) | event``, so the drop wins, and the
       clear is decoded from the partition's configuration inputs, at the edge
       that loads its bus input register.
     - the bench (``make sim``): ``test=registers`` sweeps a drop
       across the clear's edge for slice 2 and the hub against the model, with
       ``hclk`` locked to three ``clk`` periods; ``test=malformed``,
       ``test=bist``, ``test=reset_clk`` and ``test=reset_hclk`` cover one flag
       at a time, writes of 0, clears in traffic, the BIST hold and the first
       write after each reset
     - runs pass (``make sim``); ``test=registers`` fails on variants where the
       clear wins or acts one edge late
