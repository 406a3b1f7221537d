The bist run's stuck-at cell at gate level
==========================================

Sign-off's gate-level simulation of both partitions failed in the bist run only, from every
start, while the same run passed on the RTL. On the slice's synthesized netlist of the build of
2026-12-22 (``signoff run signoff/qos_slice.toml --only gatesim``), the tool's lines were::

   OPEN  gatesim      11 of 13 items passed, 230 s
         fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL (3 errors), after:
         BENCH ERROR cycle 1886: mbist_fail low with a stuck-at-1 cell in u_slice0.u_bank3.u_macro

The 13th item is the final netlist, which did not exist yet in that build. The hub's run gave
the same symptom with its stuck-at-0 cell in ``u_staging.g_bank[1].u_stage.u_macro``.

Cause
-----

The fault was never armed at gate level: a fault of the testbench, not of the design. The
reference model arms a stuck-at cell in the macro whose hierarchical name ends in the
``fault_macro`` string, and the macro model asks ``fault_at(%m)`` on every read. Sign-off's
gate-level bench flattens a partition and names each macro ``u_`` and its flattened path, so
the slice's bank 3 prints as ``qos_tb.dut.u_slice0.u_u_bank3.u_macro``, which does not end in
``u_slice0.u_bank3.u_macro``. A private copy of the macro model with a print on each read
showed it on the slice's synthesized netlist and on the RTL::

   gate level  PROBE 893000 qos_tb.dut.u_slice0.u_u_bank3.u_macro raddr=37 fault_at=0
   RTL         PROBE ...    qos_tb.dut.u_slice0.u_bank3.u_macro   raddr=37 fault_at=1

At gate level ``bist_fail`` of slice 0 stayed ``0000`` through the five reads of word 37; on
the RTL it rose to ``1000`` at 895,000 ps. The BIST's reads came in the same cycles at both
levels (892,000 and 1,177,000 ps among them), so the read timing, the reset and synthesis
played no part.

Fix
---

``fault_at()`` in the reference model now drops the leading ``u_`` of every level of both
names and compares the ends at a level boundary. The macro models count, by macro, the reads
that took the fault (``note_fault_read()``), and the bench's ``check_bist_fault`` fails unless
exactly one macro took it, so that a fault that is never armed reads as such rather than as a
missing ``mbist_fail``.

The count sat inside ``fault_at()`` at first. The slice's whole run on its final database
(``signoff run signoff/qos_slice.toml``, build of 2026-12-22) then failed its coverage check,
since the simulator stopped while building the RTL alone::

   %Error: Internal Error: model/qos_ref_pkg.sv:288:9: ../V3Gate.cpp:968: Consumer doesn't match lhs of assign

With the count in a function of its own, called by the macro model after the read condition,
``--only coverage,gatesim`` on the slice passed coverage (3 of 3) and every gate-level run on
the synthesized and the final netlist.

After the fix, ``--only gatesim`` on the synthesized netlists passed the bist run from seeds 1
to 3 and from all ones at both partitions (12 of 13 items each, the 13th again the final
netlist, not yet built), and ``--only bench`` on the RTL passed 15 of 15.

The new check was seen to fail, each time on a scratch copy of the bench on the slice's
synthesized netlist:

- a fault aimed at a macro that does not exist: ``read in 0 macros``, ``mbist_fail`` low and
  both result registers wrong, ``BENCH FAIL``; with the ``mbist_fail`` check left out it still
  failed on the read count and the registers;
- a wrong expected result bit: ``00005008 reads 00000008, expected 00000010``, ``BENCH FAIL``.

The unchanged copy passed. The hub's final netlist is judged in its whole run.
