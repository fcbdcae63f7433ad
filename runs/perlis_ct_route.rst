Routing of the top
==================

The top was taken from detailed placement through its clock tree, timing repair, global and
detailed routing and fill with ``make route-top gds-top``, on the routed lane's abstract and
timing views. Timing is read as for the lane, with both corners loaded, the functional mode's
constraints, 5% OCV and the extraction that the final stage writes. The lanes count by their
timing views, so paths inside them are left out, and every figure rests on the SRAM's
typical-only view through them.

Repair on the global routes
---------------------------

Timed on its global routes, the top lost what placement had estimated:

.. code-block:: text

   routed corner SS: setup -141.6 ps, hold -11.3 ps
   routed corner FF: setup 272.2 ps, hold -60.0 ps

The worst paths ran from the dispatcher's stream 1 bus registers in the west region to lane 7's
``dsp1_data`` pins, 470 um away along the north channel, through seven ``BUFx2`` repeaters with
edges of 120 to 165 ps. The global route stage now repairs setup and hold on its own wires,
legalizes and routes the changed nets again. In the final run:

.. code-block:: text

   routed corner SS: setup -32.9 ps, hold -21.2 ps
   routed corner FF: setup 285.6 ps, hold -32.4 ps
   repaired corner SS: setup 65.1 ps, hold 26.7 ps
   repaired corner FF: setup 282.2 ps, hold 9.2 ps

A design repair on the global routes had first been tried there too. It buffered 15,625 nets
that cross the lanes (19,343 buffers) for sharper edges that no limit asks for, and setup fell
to -627 ps before repair took most of them out again, so that step is left out.

Detailed routing stopped at the die's edges
-------------------------------------------

The first detailed route left 192 violations, and extraction refused the layout for 43 shorts.
All but one lay at the south and north edges, between the port pins and the rails' via stacks,
which stood on the die's edge, as in the lane. The top's rows now also keep
0.54 um off both edges, and detailed routing ends with none, in about four minutes.

Slew at the north-east corner
-----------------------------

``signoff run signoff/perlis_ct.toml --only slack,electrical`` passed ``slack`` on the first
routed top and failed ``electrical`` on nine pins in each mode and corner:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _40549_/A1 0.7517 ns (at most 0.32), _40539_/A1 0.4751 ns (at most 0.32)

All nine lay where the north channel meets the east region. Their nets, 94 um apart end to end,
were routed over 270 to 365 um, since the verdict links of the top row and the miss chain both had
to pass the install and miss heads at the north end of the east region to reach their stages
below it. The last chain stage now stands with the heads, where the chain arrives and where its
output goes, so that only the verdict links pass them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Global route
     - Router violations
   * - Detailed placement, ideal clocks
     - +167.0
     - n/a
     - clean
     - n/a
   * - After the tree and repair (estimated wires)
     - +60.1 (SS)
     - +8.0 (FF)
     - n/a
     - n/a
   * - Global route, repaired
     - +65.1 (SS)
     - +9.2 (FF)
     - every gcell edge with free tracks
     - n/a
   * - Routed and filled, extracted
     - +76.8 (SS)
     - +6.7 (FF)
     - n/a
     - 0

The worst setup paths end at the reorder buffer's head pointer. The routed top holds 189,650
instances with fill. The top's own cells take 7,003.3 um2 and the core is 72.7% used by cells,
taps and lanes. Detailed routing takes about a minute. The routed netlists of both levels hold
no excluded cell (``count_excluded``), and SLVT cells are 2.9% of the lane's logic cells and
9.1% of the top's.

Clock at the routed top, from the extraction, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean (ps)
     - Trunk to the lane pins, mean (ps)
     - Spread of the 8 pins (ps)
     - Lane registers, mean (ps)
   * - SS
     - 335.2
     - 211.3
     - 4.3
     - 364.1
   * - TT
     - 267.9
     - 167.7
     - 4.2
     - 285.1
   * - FF
     - 232.7
     - 143.6
     - 4.2
     - 241.5

The latest register of the top is clocked at 373.9 ps at SS with the late derate, and the
lanes' latest at about 430 ps (the trunk's 228.4 ps and the lane's own latest), against the cap
of 595 ps. Hold repair added 3,913 buffers after the tree and 2,682 on the global routes, most
of them on the input ports, which take their data at the registers' mean clock with a minimum
delay of zero, and on the scan chains.

Not run
-------

IR drop, DRC, LVS, the shift mode's own flow timing and flat timing across the levels were not
run here. The sign-off groups run on the final top are in the table of runs.
