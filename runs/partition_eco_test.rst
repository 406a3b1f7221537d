Stage test of the ECO on a routed partition
===========================================

The ECO script that the top used (``flow/common/eco.tcl``) now serves the partitions too:
``make slice-eco`` or ``make hub-eco`` reads the routed database and its extraction, repairs
slew (``ECO_REPAIR_DESIGN=1``), setup and hold, legalizes only the new and resized cells, and
routes again the nets on changed cells. It was tried once on the routed slice of the build of
2026-12-22, whose whole sign-off run passes slack, as a test of the stage, with
``make slice-eco ECO_VARIANT=eco_test FLOW_THREADS=2``. The flow's lines::

   worst slack max 50.90
   worst slack min 6.16
   [INFO RSZ-0046] Found 163 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0301] ECO changed 164 cells and reroutes 327 nets
   [ERROR DRT-1231] Pin g_domain\[1\].u_snoop_bucket.rate\[2\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_snoop.u_queue.g_entry\[5\].data\[27\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 87 DRT-1231

The 163 endpoints are those under the flow's 15 ps hold margin, not sign-off misses. The
detailed route stopped about seven minutes in, on the scan-enable pins of two flops, so the
stage has not produced a routed database on a partition. Two things are not understood yet:
why 164 cells count as changed when one buffer was inserted (the legalization may have moved
cells that were not locked), and why the two pins lost their access points. The stage is not
used on either partition in this build; the hub's misses stand in ``signoff/pending``.
