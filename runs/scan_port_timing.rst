Scan ports in func and mbist
============================

Flat timing on the sign-off runs of the build of 2026-12-22 (*Hub and top on the final views*)
failed setup in func and mbist at SS by -63.2 ps, from the ``scan_in[52]`` port into
``u_slice2/g_domain[3].u_snoop_bucket.tokens[17]$_DFF_P_/SI``. The top's own sign-off run, with
the partitions as timing views, read -18.6 ps on the same port and named
``cluster3_req_data[62]`` as its worst path. This record gives the cause, how the scan ports are
now timed at every level, the proof behind it and the figures before and after.

Cause
-----

In func and mbist the SDCs hold ``scan_en`` and ``test_mode`` at 0 by case analysis, but the
ASAP7 ``SDFHx1`` Liberty has setup and hold checks on SI without a ``when`` condition, beside
the ones under SE. So every SI pin is still an endpoint. All three SDCs gave the scan ports a
budget in these modes (500 ps at the top, 530 ps in the partitions), and every level timed the
path from a ``scan_in`` port to the first flop of its chain, and from the last flop to
``scan_out``, at 1.111 ns.

The scan ports sit on the west edge and the chains reach every partition. ``scan_in[52]`` runs
through one top buffer (``wire1690``) and 183 ps of top wire to ``u_slice2/scan_in[12]``, where
its slew is 551 ps. The slice's view gives that pin a scalar setup time (58.3 ps against its
clock pin), which does not see the slew. Flat, the first of the six hold buffers that the slice
flow put behind the pin takes 113.5 ps instead of about 30. The port delay also counts from a
different reference: the mean clock arrival over every register of the flat design (677.3 ps)
against the top's own registers (744.8 ps). In an ``sta`` session with the top's netlist, SPEF
and SDC and the partitions' views at SS the path had -17.3 ps, and flat -63.2 ps.

Change
------

In func and mbist no scan port carries data. With ``scan_en`` low every flop takes D, and the
SoC samples ``scan_out`` only while shifting, which *Fiddlehead-QoS interface*, *AHB-Lite and
scan*, now states. So paths from ``scan_in`` and to ``scan_out`` are false in these modes at
every level, with the same reason in each SDC, and shift keeps its 2.0 ns tester budget.

.. list-table::
   :header-rows: 1

   * - analysis
     - func and mbist before
     - func and mbist now
     - shift, and the flow
   * - slice and hub sign-off
     - ``scan_in`` to the first SI and the last flop to ``scan_out``, 530 ps
     - false
     - unchanged
   * - partition timing views
     - arcs on ``scan_in`` and ``scan_out``
     - unchanged, the views keep the arcs
     - the top times them in shift
   * - top sign-off (views)
     - ``scan_in`` to top SI pins and partition pins, 500 ps (1.33 ns on ``hclk``)
     - false
     - unchanged
   * - flat timing
     - ``scan_in`` to every chain's first SI, 500 ps
     - false
     - unchanged

The flow's branch (``FLOW_FREE_SCAN``, no mode) keeps its budgets, so hold repair still covers
the scan links. The false paths apply only when a mode is named, and the partitions leave them
out when their timing views are written (``::timing_model_views``), because the top reads the
same views in shift. ``flow/qos_top/partition_view.tcl`` now sets that flag instead of
renaming ``set_driving_cell``. Written back by ``write_sdc`` on each level's netlist, the
constraints before and after are identical in the flow's branch, in shift and, for the
partitions, in the view branch. In func and mbist they differ only by the two false paths.

Proof
-----

``make scan-port-proof`` (``scripts/scan_port_proof.tcl`` in yosys) reads the three sign-off
netlists with the cell functions from Liberty, ties ``scan_en`` and ``test_mode`` to 0 at the
top, flattens, propagates the constants and cleans up, and then requires that no scan input
or alias of it keeps a load and that no register or output lies in their fan-out. Clock gates
and register files stay black boxes with every input as a load, and an undriven net fails the
check. On the copied sign-off netlists (9 min 14 s and 3.4 GB on a loaded machine):

.. code-block:: text

   scan port proof: qos_top with 136 scan inputs, ties 'scan_en=0 test_mode=0'
   scan port proof: 0 scan inputs with loads, 0 registers and 0 outputs in their fan-out
   SCAN PORT PROOF PASS: no register or output of qos_top depends on any of its 136 scan inputs

The same netlists with ``scan_en`` left free fail:

.. code-block:: text

   scan port proof: 136 scan inputs with loads, 34607 registers and 718 outputs in their fan-out
   SCAN PORT PROOF FAIL: 136 of 136 scan inputs still reach logic in qos_top

``make scan-port-proof-case`` runs the check on ``tests/cases/scan_port_case.v``, a top with a
chain of its own and one through a partition behind a clock gate. Tied, the case is proven.
With ``scan_en`` free, with it tied to 1, and in a copy whose partition also feeds its scan
input into a functional register, it is rejected. On the slice and hub netlists alone
(``PROOF_DESIGN=qos_slice`` and ``qos_hub``) the proof holds for their 20 and 48 scan inputs.
It is not yet part of ``make signoff-checks``.

Figures
-------

``make flat-timing`` with ``FLAT_TOP``, ``FLAT_SLICE`` and ``FLAT_HUB`` on copies of the three
sign-off runs' netlists and SPEF, before with the earlier SDC and after with this one:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before and after (ps)
     - worst setup path after
   * - func, SS
     - -63.2 (``scan_in[52]``)
     - -25.2
     - -34.0
     - ``cluster3_req_data[62]`` to ``u_slice3/in_info_upper[12]``
   * - func, FF
     - +136.0 (``scan_in[52]``)
     - +246.0
     - -48.5
     - ``cluster2_req_data[62]`` to ``u_slice2/in_info_upper[21]``
   * - mbist, SS
     - -63.2 (``scan_in[52]``)
     - -25.2
     - -34.0
     - ``cluster3_req_data[62]`` to ``u_slice3/in_info_upper[12]``
   * - mbist, FF
     - +136.0 (``scan_in[52]``)
     - +246.0
     - -48.5
     - ``cluster2_req_data[62]`` to ``u_slice2/in_info_upper[21]``

In func at SS the endpoints below zero went from 105 to 92 for setup (13 of them from scan
ports) and from 102 to 101 for hold. The worst hold path in every mode and corner stays the
one from ``u_slice2/egress_valid`` into ``g_link[2].u_request/stage[64]``. Flat timing now
names the same port as the top's own run (-59.3 ps there, -58.0 ps in the session with the
views above). Shift was not rerun, since its constraints are unchanged.

``signoff run signoff/qos_slice.toml --only timing`` with the new SDC passed its eight timing
checks with the figures of the slice's last whole run: setup +49.9 ps at SS, hold +8.1 ps at
FF, port skew 17.8 ps. The exceptions now cover 80 endpoints (20 scan inputs and 20 scan
outputs, in func and mbist), against none before:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 863 s
   PASS  constrained  26 of 26 items passed, 863 s
   figures: period_ns=1.111 setup_slack_ns=0.049866 hold_slack_ns=0.00809 timed_endpoints=32209 exceptions=4 excepted_endpoints=80

The chain heads that the false paths leave without a constrained path in func are timed in
shift, which ``constrained`` accepts. A second run with ``--record`` wrote the three moved
figures (exceptions 2 to 4, excepted endpoints 0 to 80, timed endpoints 32,289 to 32,209) to
``runs/signoff.csv``, so the next whole run's ``record`` check compares against them.

Open
----

Flat timing still fails in func and mbist, on the cluster request ports and on hold at the
stations. Its port delays count from the mean arrival over every register, 67 ps earlier than
the top's, so it reads the cluster ports about 33 ps better than the top's run does. The
551 ps slew at ``u_slice2/hold6796/A`` remains and is over the 320 ps limit. Flat timing does
not check slew, and the top's run sees only the view's pin. The top's and the hub's sign-off
timing were not rerun with the new SDCs, and the partitions' views were not written again,
since their branch of the SDCs is unchanged.
