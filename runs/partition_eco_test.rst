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

The hub
-------

The stage was then tried on the routed hub of the same build, aimed at its last sign-off
misses (hold -0.8 ps on one scan link, six pins over the slew limit), with the margins of the
flow lowered for the ECO alone: ``make hub-eco ECO_VARIANT=eco SETUP_SLACK_MARGIN=0
HOLD_SLACK_MARGIN=5 SLEW_MARGIN=5 FLOW_THREADS=4``. The flow's lines::

   worst slack min -0.82
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-0301] ECO changed 32 cells and reroutes 66 nets
       Completing 20% with 0 violations.
       elapsed time = 00:21:25, memory = 15183.97 (MB).

The detailed route of 66 nets went through the whole hub as a first pass does, at 15 GB, and
had reached 20% after 21 minutes beside the top's routing. It was stopped, since it could not
end within the session, and the hub's misses stand in ``signoff/pending``. A cheaper repair
of so few nets (routing them within their own guides, or sizing the drivers in place) was not
tried.
