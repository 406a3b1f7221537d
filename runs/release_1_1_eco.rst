Release 1.1 as an ECO
=====================

Release 1.1 makes the three STATUS flags of the slice and of the hub write-1-to-clear
(*Fiddlehead-QoS interface*, STATUS). It is made as an ECO on the routed databases of release
1.0.1 (the slice's ``base`` and the hub's ``swap``), with the RTL, testbench and model changes as
patches in ``eco/release_1_1`` and the ECO as ``eco/release_1_1/status_clear.tcl``. The runs
here used the release 1.0.1 databases of the release build of ``51f1d51``, linked into the build
folder, and the scripts of the commit named with each run.

The change in the layout
------------------------

The routed next-state logic of each flag reads the flop's own ``QN`` in exactly one cell, which
the script finds by walking back from ``D`` and checks to drive nothing but that ``D``::

   [INFO FLW-0347] u_config.status\[0\]$_SDFF_PP0_: _44410_/A2 reads u_config.status0_kept_n
   [INFO FLW-0347] u_config.status\[1\]$_SDFF_PP0_: _44405_/A reads u_config.status1_kept_n
   [INFO FLW-0347] u_config.status\[2\]$_SDFF_PP0_: _54116_/B reads u_config.status2_kept_n

That load now reads ``QN | clear`` from one AO21 a flag, so the logic sees ``status & ~clear``,
and the read path and the scan chain keep ``QN``. Four gates by the configuration pins decode
the write from the outputs of the pins' buffers. The hub's ``cfg_wdata[2]`` reached nothing in
release 1.0.1 and gets a buffer of its own. Each new cell takes whole fillers that span exactly
its width near its sinks, so no cell moves and no fill is added.

Hold
----

The status flops are clocked later than the bus input registers, and the decoded paths from
the pins were too short for them on the first try (flow extraction, estimates for the new
nets)::

   u_config.status[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  200.00  178.06  -21.94 (VIOLATED)   slice
   u_config.status[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  228.43  222.49   -5.94 (VIOLATED)   hub

The script then runs the hold repair with every other net dont_touch, so buffers go on the new
nets alone: five on the slice and two on the hub, which brought the new paths to +9.1 ps and
+14.4 ps in the same analysis.

First sign-off runs
-------------------

The first runs (commit ``29ed435``, with the window route of the ECO stage as it stood in the
working tree that morning) passed the frozen check at both partitions. The hub's run passed
every check but the record, which had no row for the new configuration. The slice's run failed
three more items:

- ``electrical``: the write strobe from an AND4x1 crossed the slice from the north pins to the
  three flags, 352 ps of slew at SS against 320 at ``u_config.status2_clear/A1``. The strobe is
  now an AND4x2 (commit ``a13d08c``).
- ``goals``: 74 nets rerouted against the planned 40, since that form of the window route wrote
  back 34 held clock wires that the router had moved. The committed window route (``1a0e442``)
  writes a moved held wire back only when it changed inside the window's core, and the second
  runs moved none.
- ``mutants``: survivor 8, ``u_config.status_write`` stuck at 0, because the bench of that run
  was release 1.0.1's, which never writes STATUS.

The top's first run failed its frozen check because its final database was the start itself,
and its levels check because the partitions' runs had not passed. The top's variant folder now
holds a copy of the release 1.0.1 database.

Second runs
-----------

Commit ``a13d08c`` at four threads, the slice and the hub side by side:

.. list-table::
   :header-rows: 1

   * - partition
     - cells added
     - fillers taken
     - nets routed
     - route rounds
     - ECO, report, GDS and views
   * - slice
     - 12 (7 gates, 5 hold buffers)
     - 20
     - 30, then 4
     - 2, the tile check clean after the second
     - 20 min
   * - hub
     - 10 (8 cells, 2 hold buffers)
     - 16
     - 28, then 4
     - 2, the tile check clean after the second
     - 16 min

Neither route moved a held wire. The pictures frame the added cells in black (``make
release-1-1-pictures``, from the final GDS of these runs): the decode by the configuration pins
at the north-west corner of the slice and the west end of the hub, and the clears with their
hold buffers beside the status flops.

.. image:: release_1_1_slice.png
   :width: 300

.. image:: release_1_1_hub.png
   :width: 600

Sign-off
--------

Each level's run had its own ``--out`` and wrote its row to ``runs/signoff.csv`` (``--record``);
the partitions' runs read the release 1.1 bench of ``a517b70``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - cells added, moved
     - nets rerouted
     - release 1.0.1
   * - ``qos_slice_1_1``
     - SIGNOFF PASS, 29 checks
     - +104.4
     - +6.0
     - 12, 0
     - 33
     - +121.1 and +6.1
   * - ``qos_hub_1_1``
     - SIGNOFF PASS, 29 checks
     - +15.3
     - +1.1
     - 10, 0
     - 31
     - +15.3 and +1.1
   * - ``qos_top_1_1``
     - SIGNOFF PASS, 30 checks
     - +80.0
     - +12.5
     - 0, 0
     - 0
     - +80.0 and +12.5

The slice's worst setup path is now one of the new ones, from ``cfg_address[4]`` to
``u_config.status[2]`` against the port budget, and its worst slew is 246.1 ps on the new
strobe at ``u_config.status2_clear/A1``. The frozen check counted no removed cell: the fillers
that the new cells took are not counted. Equivalence with the synthesis of the patched RTL
passed at both partitions. The top's frozen start is release 1.0.1's DEF, because the check
refuses a start that is the same file as the final layout.

The mutant draws of the three levels on the patched RTL left the six survivors of release
1.0.1 (hub 3, 5 and 92, top 22, 29 and 94), and ``make mutant-proofs-1-1`` proved all six
equivalent on the patched copies::

   mutant-proofs-1-1: 6 passed, 0 failed

``make release-1-1-slice FLOW_THREADS=4`` run again on commit ``46f6029`` wrote the same
final DEF and netlist, byte for byte, so the ECO repeats exactly at a fixed thread count.

Not run here: one ``make signoff`` from an empty build folder. The runs above were made level
by level on the kept release 1.0.1 build, so they show that the ECO and its configurations pass,
not the run time of the whole make.
