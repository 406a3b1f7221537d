The partitions' fast views and hold at the top
==============================================

Question: why the top's sign-off, which times the hub by its fast view, put the hub's output
``slice_req_credit[8]`` about 7 ps later than flat timing did (record *Slice slew and the top's
long nets*). Three sessions of OpenSTA at FF in func mode were run on the signed-off databases
of 2026-12-24 (top ``build/signoff/qos_top_pass``, hub ``swap``, slice ``base``), and one fast
view of the hub was written again. None of these scripts is committed; the commands that matter
are given below.

Where the 7 ps arise
--------------------

``report_checks -path_delay min -through [get_pins {u_hub/slice_req_credit[8]}]
-format full_clock_expanded``, once with the views (top netlist, its extraction and
``build/partitions/qos_*_fast.lib``) and once flat (all three netlists and their extractions, the top SDC read without the
reference pins of ``make flat-timing``, which move only the port budgets):

.. list-table::
   :header-rows: 1

   * - point on the path
     - with the views (ps)
     - flat (ps)
   * - ``u_hub/clk`` (top's clock arrival)
     - 116.4
     - 116.6 (``u_hub/delaybuf_8_clk/A``)
   * - hub's output, falling
     - 362.6 (view arc 246.2 after the 0.95 early derate)
     - 355.7 at ``u_hub/output899/Y``, 0.9 ps of wire to the next pin
   * - hold slack at ``g_link[2].u_credit/stage[0]``
     - +18.9
     - +13.2 (this build)

The top's clock reaches the hub's pin at the same time in both; the difference lies inside the
view's arc, 7 ps after derating.

Causes tested
-------------

1. The partition SDC's own derates baked into the view. Ruled out: writing the fast view with
   ``set_timing_derate`` reset to 1.0 after ``read_sdc`` gave the same table, number for number
   (``cell_fall`` of ``slice_req_credit[8]``: 256.91 ps at 1.44 fF to 351.03 ps at 92.16 fF).
   ``write_timing_model`` does not apply the derates; the top applies its own.
2. Early against late analysis inside the hub. The hub alone at FF, derates at 1.0, the clock
   ideal at its port as when the view is written, 3.2 fF on the port (the load at the top):

   .. list-table::
      :header-rows: 1

      * - analysis
        - clock at the register (ps)
        - falling output at the port (ps)
      * - early (min)
        - 180.5
        - 255.2
      * - late (max)
        - 186.1
        - 262.8
      * - the view's ``cell_fall`` at 3.2 fF
        - -
        - 259.2

   The two analyses differ by 7.6 ps with the same cells and the same edges, because the kit's
   pin capacitances are ranges (``BUFx24_ASAP7_75t_L`` pin A: ``rise_capacitance_range
   (2.15869, 2.72044)`` at FF): the clock root net reads 19.3 fF early and 21.0 fF late, the
   first split net 71.8 and 76.9 fF. The view holds one value for each arc, 259.2 ps here, 4 ps
   later than the hub's own early analysis. Flat timing's early analysis puts the same output
   about 3 ps earlier still, against the hub alone with an ideal clock at its port; that
   remainder was not traced.

Consequence and what was done
-----------------------------

For hold, a view of ``write_timing_model`` reads a partition's clock-to-output later than early
analysis does, by about 3% of the arc at FF (7 ps of 250 here). The top's implementation flow
derates the views' early arcs by 0.90 instead of 0.95 (``scan_free`` in
``constraints/qos_top.sdc``), which covers 12 ps; the top's sign-off keeps 0.95, so its hold on
paths launched inside a partition is read up to about 7 ps optimistic, and flat timing, which
times the real netlists and is part of ``make signoff``, is the figure that holds: +5.3 ps at
FF on 2026-12-24. The integration notes tell the chip team to derate the views' early arcs by
a further 3% or to time hold flat. Changing the top's sign-off derate was not done for release
1.0, whose build had started when this was found.
