Timing views raised by edge
===========================

In the release build of ``c755633`` the top view check failed on one arc of the top's SS view.
This record traces it to the view writer, gives the step that the abstract step gained, and the
check on the same layouts afterwards. Every figure here comes from the layouts of ``14a5554`` as
the release build left them: its folders ``build/cells``, ``build/ct_lane`` and
``build/perlis_ct`` were copied, so make rebuilt only the views, and no layout stage ran.

The failure
-----------

``make check-top-views`` in the release build:

::

    arcs: SS: 5246 compared, largest gap -8.0 ps (hold rise of desc1_data[33] on clk at SS), 1 faults
    arcs: FF: 5246 compared, largest gap -3.3 ps (hold rise of desc1_data[33] on clk at FF), 0 faults
      SS: hold rise of desc1_data[33] on clk is 167.8 ps in the view and 175.8 ps flat (through u_dispatch.g_stream[1].second_entry[231]$_DFF_P_/D), -8.0 ps against 5.0 allowed

Timed in the view's own session, one port edge and one data edge at a time, the paths from
``desc1_data[33]`` to ``second_entry[231]/D`` need 167.75 ps rising to rising, 175.78 ps rising
to falling, 150.44 ps falling to rising and 181.82 ps falling to falling. The model's rise
constraint is the first, its fall constraint the last, so the rising input's worst path, which
inverts the edge, is missing.

The writer does not drop inverting paths in general. Of the top's 3,426 setup and hold arcs at
SS, 62 have a worst path that inverts the edge, and the model is short on one of them (64 and
one at FF). The figures fit a hold search that keeps, at each register pin and data edge, only
the earlier of the two input edges' arrivals: at ``second_entry[231]/D`` falling, the falling
input's path (181.82 ps) hides the rising input's (175.78 ps). No run has confirmed this inside
the writer, which has no option that changes it.

The fix
-------

Taking each edge's table from the worse of both edges, element by element, was computed first
on the release views against the release build's flat figures. It would change 1,713 of the
3,426 tables at SS and leave 1,272 arcs pessimistic beyond the check's allowance, by up to
+102.7 ps (setup of a rising ``ring_in_data[2]`` on ``ring_clk``), and 845 at FF, by up to
+45.5 ps. The arc that failed would be 181.8 ps against 175.8 ps flat, +6.0 ps against 5 ps
allowed. It was not taken.

Instead ``flow/abstract.tcl`` now times every input's worst setup and hold in the same session,
for each edge at the port and each clock, after writing the model, and
``scripts/raise_constraints.py`` raises each table that falls short of that figure at the
session's slews by the shortfall, rounded up to 0.01 ps. A shortfall of 0.01 ps or less is the
writer's rounding and is left. The step runs for both levels at every corner.

A constant raise keeps the writer's shape over the slews. For the one table raised, the
session's worst rising path was timed at all 64 points of the table's grid, with the port's and
the clock's slews set to each point. The model's rise table matched the rising-to-rising paths
within 0.005 ps, and the raised table lay between 0.005 ps below (the writer's rounding) and
0.26 ps above the worst rising path at every point. Taking the fall table instead would have been up to +6.4 ps above it.

Results
-------

The lane's views (three sessions, 23 s), the top's (31 s) and the check were run as:

::

    make build/ct_lane/views/ct_lane_SS.lib build/ct_lane/views/ct_lane_FF.lib build/ct_lane/views/ct_lane_TT.lib
    make -o build/ct_lane/final.gds -o build/perlis_ct/routed.gds -o build/signoff/perlis_ct.eco/report.json abstract-top
    make check-top-views

The copied GDS files are older than the checkout's stream script, and make judges them by time,
so ``-o`` keeps them and the ECO stage's electrical report as they are.


.. list-table::
   :header-rows: 1

   * - Item
     - Release build
     - Views raised by edge
   * - Top tables raised (SS, TT, FF)
     - none
     - 1 of 3,426 at each corner, by 8.04, 6.93 and 3.28 ps
   * - Lane tables raised (SS, TT, FF)
     - none
     - none of 2,354; the lane's views are byte for byte the release build's
   * - Largest gap at SS
     - -8.0 ps (hold rise of ``desc1_data[33]``)
     - +3.7 ps (late fall of ``scan_out[175]``)
   * - Largest gap at FF
     - -3.3 ps (hold rise of ``desc1_data[33]``)
     - +2.4 ps (late fall of ``scan_out[152]``)
   * - Most optimistic check arc at SS, FF
     - 8.03 ps, 3.28 ps
     - 0.95 ps (setup of ``scan_en``), 0.80 ps (setup of ``scan_in[170]``)
   * - ``make check-top-views``
     - FAIL, 1 fault
     - PASS

::

    PASS top views: 1315 pins, 5246 arcs at SS and 5246 arcs at FF, largest gap +3.7 ps (late fall of scan_out[175] on clk at SS), allowed the larger of 5 ps and 1%

The model that the writer produced in this run is byte for byte the release view at each
corner, and the abstract is unchanged, so the raised table is the only difference. Because the
lane's views did not change, the top's layout stages, which read them, kept their records.

Clock-to-output arcs were left as written. Against the flat figures no late arc is optimistic,
and early arcs are at most 2.54 ps optimistic (``scan_out[186]`` at SS), on paths through the
lanes' views.

Not run: a whole sign-off, and the TT view against flat timing, which the check does not
compare. The views in ``views/`` were not recommitted, so they are still the release's.
