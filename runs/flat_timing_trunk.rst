Flat timing on the top with the clock trunk
===========================================

``make flat-timing`` (``scripts/flat_timing.tcl``, OpenSTA) on the sign-off netlists and
parasitics of the top's third build with the clock trunk (variant ``trunk5`` of the build of
2026-12-23, read from its partial sign-off run), the rebuilt hub before its ECO and the slice of
the build of 2026-12-22, every mode at SS and FF.

Reference of the port budgets
-----------------------------

The top's SDC counts its port budgets from the mean clock arrival at the registers
(``at_mean_arrival``). In the top's own sign-off run the partitions are blocks, so the mean is
that of the top's 1,267 registers on ``clk``. Flat timing reads the partitions' netlists, and
the same SDC then takes the mean over all 34,472 registers, where the hub's are early:

.. list-table:: Mean clock arrival on ``clk`` in func mode, midway between early and late
   :header-rows: 1

   * - registers
     - SS (ps)
     - FF (ps)
   * - the top's own (stations, BIST, AHB)
     - 611.5
     - 381.5
   * - the slices'
     - 577.6
     - 363.0
   * - the hub's
     - 467.6
     - 293.7
   * - all
     - 538.0
     - 338.0

So on the flat netlist the budgets counted from a register 73 ps earlier at SS and 43.5 ps
earlier at FF than in the top's run, and flat timing timed other budgets than the top. The
script now runs each mode and corner twice: the first session reads the SDC as it stands and
names the top-level register nearest the top's own mean, the second passes it to the SDC
(``::flat_clock_references``), which gives it as the reference pin. At FF that is
``g_link[1].u_snoop/stage[31]$_SDFF_PP0_/CLK``, the register the top's sign-off run chose.

Results
-------

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode and corner
     - all registers' mean
     - the top's own mean
   * - func SS
     - setup +40.6, hold -11.2
     - setup **-30.7**, hold +9.9
   * - func FF
     - setup +296.1, hold **-31.5**
     - setup +252.4, hold +0.6
   * - shift SS
     - hold +22.1
     - setup +7,320.8, hold +32.2
   * - shift FF
     - hold **-13.0**
     - setup +7,543.3, hold +4.0
   * - mbist SS and FF
     - as func
     - as func

With the top's reference, flat timing fails in func and mbist at SS only, on setup from
``cluster0_req_data[62]`` into ``u_slice0/in_info_upper[12]`` and its neighbours (31 ps on the
five worst). The path::

   650.98  clock network delay (propagated)   reference register, late
   500.00  input external delay
    33.02  input136/Y           the top's input buffer
    33.14  u_slice0/hold4114/Y  a hold buffer of the slice's own repair
   ...     OR3 chains inside the slice, 472 ps from the slice pin
   539.49  capture clock at u_slice0/in_info_upper[12]
   -30.65  slack

The capture clock reaches the slice's input register at 539.5 ps (early, with the 0.95 derate)
against 651.0 ps at the reference register (late, with 1.05): about 60 ps of the 111 ps come
from the 5% derates on some 600 ps of clock latency, the rest from the top's own registers
sitting 34 ps after the slices' mean (the station taps carry 13 delay buffers, BUFx24, each).
The top's own sign-off run times the slice through its Liberty view and reads no setup below
+4.0 ps, so the view is optimistic on this path by at least 35 ps at SS. The hold side of the
same ports is tight at FF (the FF hold miss with the other reference was on them), so moving
the reference alone does not close both: the top's clock latency, the station taps and the
slices' input paths have to be balanced in the top's next build. Still open.

The hub's worst flat hold is a scan link inside it (``u_staging.write_data[26]`` to a VOQ entry
SI pin, +0.6 ps at FF), 6 ps worse than in the hub's own run.

Paths by class, and what a shift of the top's registers would buy
------------------------------------------------------------------

A later OpenSTA session (func mode, the same netlists and SPEF, the top's own reference) listed
every endpoint within 60 ps of failing by where its path starts and ends. At SS only the
cluster inputs into the slices (367 endpoints, worst -30.7 ps) and one path from a station into
the hub (+57.0 ps) come that close in setup. At FF the tightest hold classes are the hub's own
scan links, the hub into a station (+7.0 ps), the cluster inputs into the slices (+11.9 ps on
``cluster2_req_data[41]``, +13.4 to +28.9 ps on the other clusters) and the slices into a
station (+12.0 ps). So moving the top's registers, and with them the reference, earlier by X
gains X in setup on the cluster inputs and loses X at FF in hold on the same ports. The top's
latency scales by about 0.6 from SS to FF (381.5 against 611.5 ps), so the 31 ps needed at SS would cost some 19 ps at FF,
against 11.9 ps of hold: no shift of the station taps alone closes both.

Taking the reference for each cluster's ports from its own station's register nearest the mean
(within 0 to 7.3 ps of it) changed setup by -3.2 to +0.1 ps and hold by at most +6.2 ps, so
the shared part of the trunk earns no credit on these paths. The window has to come from the
paths themselves: the top's input buffer (33 ps at SS) and the slice's hold buffer on the same
input (33 ps) are the candidates, with the slice's minimum input budget raised to what the top's
buffer and wire always add, so that the slice needs no hold buffer there. Not done yet.
