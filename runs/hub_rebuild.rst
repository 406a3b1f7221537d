Hub rebuilt: staging SRAMs, clock leaves and routing layers
===========================================================

The hub's whole sign-off run of the build of 2026-12-22 (*Hub and top on the final views*)
missed clock slew at TT on 29 pins (70.7 ps against 60 ps) and port skew on one register, and
the floorplan check failed because staging SRAM 0 faced the 12 um west strip. Its detailed
route took 2 h 43 min, with 23,808 markers after the first pass. The hub was rebuilt from the
macro placement on with three changes, each from a cause read in that build.

Staging SRAMs
-------------

Both SRAMs now stand with their pins to the east (``flow/qos_hub/macros.tcl``): stage 0 at the
end of the 12 um strip, facing a channel of 240 sites (13 um) that holds its collar and write
path, and stage 1 east of that channel, facing the dispatch logic. The floorplan check on the
placed hub::

   pass macros: u_staging.g_bank\[0\].u_stage.u_macro pins face east, toward the logic
   pass macros: u_staging.g_bank\[1\].u_stage.u_macro pins face east, toward the logic
   pass utilization: 0.502 of the free core
   CHECK FLOORPLAN PASS

Clock leaves
------------

The slow pins all hung on leaves of the VOQ entries' gated branches, where the tree builder
makes an H-tree under each clock gate. With few sinks a leaf spanned 60 to 110 um, for example
``clknet_3_2__leaf_...g_entry[5].entry_clk``: 8 flops from x = 106 to 173 um, with its buffer
at the far end. Cluster size 10 or 16 and diameter 20 or 30 um gave the same worst slew at TT
on the placed hub (66.5 ps, 64 pins over 50 ps, estimated from placement), since the builder
does not cluster these leaves. After the tree, ``flow/common/split_leaves.tcl`` now cuts every
clock net wider than 40 um (``CTS_LEAF_SPAN``) into halves along its longer side until each part
fits, gives each part but the nearest a clone of the net's buffer at its centre, fed from the
same net, moves a buffer that is left far from its own part, and repeats on the nets above.
On the same placement this took the estimated worst clock slew at TT from 66.5 to 24.4 ps with
379 clones. In the rebuild it split 234 nets with 272 clones.

Routing layers
--------------

Global route had loaded M2 to 58% and M3 to 41% and left M5 at 9%, and most first-pass markers
were on M2 and M3 (end-of-line keep-outs, rechecks, shorts). The hub now counts M2 at 0.65, M3
at 0.45, M4 at 0.15 and M5 and M6 at 0.1 (``GRT_LAYER_ADJUSTMENTS``; the slice keeps the shared
values).

.. list-table:: Global route of the hub
   :header-rows: 1

   * - layer
     - usage, build of 2026-12-22
     - usage, rebuild
   * - M2
     - 57.9%
     - 62.2% (of fewer tracks), demand 132,065 to 91,355
   * - M3
     - 40.8%
     - 49.4%, demand 196,814 to 176,281
   * - M4
     - 50.1%
     - 52.2%
   * - M5
     - 8.6%
     - 14.6%, demand 37,659 to 64,215
   * - M6
     - 30.8%
     - 39.0%
   * - overflow
     - 0
     - 0

The first pass of the detailed route ended with 21,625 markers against 23,808 and took 41 min
against 39 min on a more loaded machine. M2 shorts fell from 1,513 to 813 and M2 end-of-line
keep-outs from 4,686 to 3,810; rechecks stayed at about 4,100 on M2. So the layer counts took
out some of the crowding but not the run time.

Hold buffers
------------

The tree step's repair inserted 151 hold buffers, the hold mending before global route 155 and
the repair at global route 104, about 410 in all against 1,204 in the build of 2026-12-22.

Sign-off
--------

``make hub-signoff`` on the rebuilt hub: ``SIGNOFF FAIL qos_hub (not signed off): 24 passed;
failed: ir; open: slack, clocks, electrical, record``. DRC, LVS, gate-level simulation, the
mutant draw and equivalence pass.

.. list-table::
   :header-rows: 1

   * - 
     - build of 2026-12-22
     - rebuild
   * - setup at SS
     - +3.3 ps
     - +19.1 ps
   * - hold at FF
     - -0.8 ps, 1 endpoint
     - -0.4 ps, 2 endpoints (scan links)
   * - pins over the slew limit at SS
     - 6, worst 372.2 ps
     - 51, worst 398.9 ps (scan enable pins of VOQ entries)
   * - port buffers
     - pass
     - ``scan_in[23]`` meets a flop with no buffer
   * - static drop
     - 0.77%
     - VSS 1.16% at staging SRAM 0's clock buffer, VDD passes
   * - clock slew at TT
     - 29 pins over 60 ps, worst 70.7 ps
     - passes, worst 28.9 ps
   * - port skew at SS
     - 55.7 ps on 1 register
     - 128.9 ps on 780 registers (VOQ entry flops at 480 ps, mean 351 ps)
   * - LVS, DRC, equivalence, routing, bench, coverage, gate-level simulation, mutants
     - pass
     - pass

So the SRAM placement, the layer counts and the leaf splits did what they were for, and setup
gained 16 ps. But the splits moved leaf buffers to their sinks and lengthened the nets above
them, so the split entries' flops now arrive up to 130 ps after the mean at SS, and the port
skew limit fails: the split needs the branches balanced again after it (the gated and free
branches are balanced once, before it, in ``flow/common/post_cts.tcl``), which was not done.
The rebuild also added slew misses on the scan enable nets and an unbuffered scan input, and
SRAM 0's new place put its clock buffer where the VSS grid is thinner. Those three have not
been traced yet.
