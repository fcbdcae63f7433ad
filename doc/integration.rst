Perlis-CT integration notes
===========================

Perlis-CT is delivered as one hard block, ``perlis_ct``, which holds its own logic and eight
placements of the hardened lane ``ct_lane`` (``u_lane0`` to ``u_lane7``). You place it as a
macro under the chip's flip-chip bump array, connect its signal pins at the die edges and feed
its supplies from the bumps above it. This document gives what you need for that. The ports
and registers are listed in the Perlis-CT interface document, and the rules behind them in the
Perlis-CT specification.

Every figure below names the run that made it. Figures that rest on the SRAM's timing view are
estimates, because ``fakeram_256x64`` has a typical view only (see `Estimates`_).

Outline and pins
----------------

The block is 520.56 um wide and 260.28 um high, with its origin at the lower left corner. Its
signals use M1 to M7, and M8 and M9 carry power alone. The abstract blocks every layer from
M1 to M9 over the whole outline, so route nothing of the chip across it. The supply pins
``VDD`` and ``VSS`` are the M9 straps (see `Bumps and power`_).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
   * - west
     - ``desc1_*``
     - M4
     - y 70.0 to 91.6
   * - west
     - ``desc0_*``
     - M4
     - y 131.2 to 152.8
   * - east
     - ``verdict_*``
     - M4
     - y 115.1 to 119.9
   * - north
     - ``install_*``
     - M5
     - x 462.2 to 477.6
   * - north
     - ``miss_*``
     - M5
     - x 489.6 to 505.1
   * - south
     - ``clk``
     - M5
     - x 243.0
   * - south
     - ``rst_n``
     - M5
     - x 246.8
   * - south
     - ``ring_*``
     - M5
     - x 16.0 to 467.2
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5 and M7
     - x 2.0 to 518.5

The spans are those of the routed top that ``make route-top`` builds. Keep the blocks that
drive the descriptors to the west, the verdict receiver to the east and the flow-setup engine
to the north, because the port budgets below leave little time for wire outside the block.

Ports and budgets
-----------------

Each budget is the delay outside the block, counted from the mean arrival of the clock at the
block's own registers. For an input it is the latest arrival of the signal at the pin, and for
an output the time that the signal may take from the pin to your register. The minimum delay
is 0 for every port, counted the same way. An input must not change before the clock edge reaches
the block's registers, and an output changes no earlier than that edge. Every input was timed as
driven by ``BUFx4_ASAP7_75t_R``, and every output as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - descriptors
     - ``desc0_*``, ``desc1_*``, readies included
     - ``clk``
     - 470 ps
     - 4.5 ns
   * - verdicts
     - ``verdict_valid``, ``verdict_ready``, ``verdict_data``
     - ``clk``
     - 590 ps
     - 4.5 ns
   * - install
     - ``install_*``
     - ``clk``
     - 640 ps
     - 4.5 ns
   * - miss
     - ``miss_*``
     - ``clk``
     - 640 ps
     - 4.5 ns
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - scan chains
     - ``scan_in``, ``scan_out``
     - ``clk``, or ``ring_clk`` for the ring chains
     - not timed
     - 4.5 ns
   * - scan enable
     - ``scan_en``
     -
     - held at 0
     - held at 1
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most one ``clk`` period
     - at most one ``clk`` period

In ``func`` the scan inputs reach only the scan multiplexers that ``scan_en`` holds, and
``scan_out`` carries the last flop of each chain, whose value means nothing there, so neither
is timed. The raw resets enter two-flop reset synchronizers, so each is bounded by one core
period and has no hold check.

Clocks and resets
-----------------

``clk`` runs at 1.176 ns (850 MHz) in ``func`` and at 10 ns in ``shift``. It enters at the
south edge below the middle of the lane array, and a trunk inside the block brings it to the
eight lanes with equal branches. The insertion below runs from the ``clk`` pin, driven as above,
to every flop and SRAM clock pin, with the 5% late derate. It was measured on the flat routed
top, each lane by its own netlist and extraction, by ``scripts/clock_insertion.tcl`` (``make
check-clock``) in the functional mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Latest pin
     - Skew overall (ps)
     - Worst skew in a lane (ps)
   * - SS
     - 421.8
     - an SRAM clock pin of a lane (``u_cache.u_sram_d``)
     - 71.1
     - 25.6
   * - TT
     - 330.2
     - an SRAM clock pin of a lane (``u_cache.u_sram_d``)
     - 48.2
     - 21.1
   * - FF
     - 280.0
     - an SRAM clock pin of a lane (``u_cache.u_sram_d``)
     - 36.5
     - 19.1

The limits are 595 ps of insertion at SS, 100 ps of skew overall and 80 ps within a lane. If you
balance other blocks on the same clock root to Perlis-CT, use the mean arrivals in the clock
owner's note.

``ring_clk`` runs at 10 ns (100 MHz) in both modes and is asynchronous to ``clk``. It reaches
only the ring nodes, the top's near the south edge and each lane's at its outer edge, and has
no insertion limit. Every path between the two clocks passes a two-flop synchronizer or is held
stable by the ring handshake.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Hold ``rst_n`` low for at least 4
``clk`` cycles and ``ring_rst_n`` for at least 3 ``ring_clk`` cycles. Each level synchronizes
each reset for each clock that uses it, so a lane can leave reset one cycle before or after the
top. After a core reset each lane clears its session cache for 256 cycles, and the first verdict
comes about 270 cycles after the reset ends. The specification states what each reset does
alone.

Bumps and power
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical. It is fed from the chip's
bumps directly above it through M9 and M8, which cover the whole outline and carry nothing else.
Place the block so that the bump plan below falls on the chip's bump grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pads
     - 16 um square, 72 in 12 columns and 6 rows
   * - Pitch
     - 43.2 um in x and y
   * - First pad centre
     - (22.68, 22.14) um from the block's origin, a ``VDD`` pad
   * - Nets
     - ``VDD`` where column + row is even, ``VSS`` where it is odd, so the nets alternate along
       both axes (36 pads each)
   * - Straps under each pad
     - three M9 straps (1.6 um wide, vertical) and three M8 straps (1.6 um wide, horizontal)
       of the pad's own net

The pitch follows from the block's current. The sign-off workload gives 211.3 mW at the typical
corner, each lane with the 24.67 mW of its own run, so each rail carries 302 mA, or 8.4 mA a pad.
That leaves room for twice the measured power within 17 mA a pad, which you must hold against
your package's bump current rule. A pitch of 43.2 um is eight M8 and M9 strap pairs of 5.4 um,
so every pad sits on the same pattern. Its centre lies between a ``VSS`` and a ``VDD`` strap,
and it covers three straps of each net on both layers. The pad's openings must land only on the
straps of its own net.

The static drop limit of 2% for each rail is shared between the levels, 0.3% inside a lane and
1.7% at the top, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Static drop
     - Limit
     - Run
   * - ``ct_lane``
     - worst of ``VDD`` and ``VSS``
     - 0.196%
     - 0.3%
     - the lane's whole sign-off run at commit ``66d8b29``, fed at its M6 supply pins
   * - ``perlis_ct``
     - ``VDD``
     - 0.479% (3.35 mV)
     - 1.7%
     - the top's whole sign-off run at commit ``66d8b29``, fed at the bumps
   * - ``perlis_ct``
     - ``VSS``
     - 0.469% (3.28 mV)
     - 1.7%
     - the same run

The levels together drop at most 0.68% on each rail (``make check-ir``). The top's worst points lie in the narrow
west region beside ``u_lane0`` and ``u_lane4``, at 3.3 mV, which the local M5 to M7 mesh sets
rather than the bumps. The top's analysis feeds each rail at the crossings of its M8 and M9
straps under each of its pads, 324 points a rail. ``make bump-sources`` writes them from the
routed top into the ``[power]`` table of the top's sign-off configuration. Run it again whenever
the top is routed again. The run record *IR drop and bumps of the top* compares this grid with the
first one.

Scan
----

Every flop is a scan flop in one of 192 chains, each within one partition and one clock domain.
``scan_en`` high selects the scan path of every flop, and the clock gates pass the clock while
it is high. Shift with both clocks at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports (``scan_in`` and ``scan_out`` bits)
     - Clock
     - Flops a chain
   * - top, 0 to 29
     - 0 to 29
     - ``clk``
     - 260
   * - top, 30
     - 30
     - ``clk``
     - 244
   * - top, 31
     - 31
     - ``ring_clk``
     - 129
   * - lane i, 0 to 17
     - 32 + 20i to 49 + 20i
     - ``clk``
     - 292
   * - lane i, 18
     - 50 + 20i
     - ``clk``
     - 276
   * - lane i, 19
     - 51 + 20i
     - ``ring_clk``
     - 110

The lengths are those of the routed levels, from their chain lists (``scan_chains.txt`` in each
level's build folder). Each flop's QN output feeds the next flop's scan input, so every flop
inverts the shifted data, and a bit comes out of a chain of odd length inverted. The top holds
8,173 flops and each lane 5,642.

Hand-off views
--------------

``make views`` builds the views that the routed levels do not already hold: the top's abstract
and its timing views at SS, TT and FF, and the constraints of each mode at both levels. ``make
handoff`` then collects them with the layouts into ``build/handoff/``, one folder a level, with
a ``MANIFEST`` of checksums. It builds nothing itself and fails, copying nothing, when a view is
missing, empty or older than its level's routed DEF.

.. list-table::
   :header-rows: 1

   * - View
     - ``build/handoff/ct_lane/``
     - ``build/handoff/perlis_ct/``
   * - Layout (GDS)
     - ``ct_lane.gds``
     - ``perlis_ct.gds``, with the lane's layout merged
   * - Abstract (LEF)
     - ``ct_lane.lef``
     - ``perlis_ct.lef``
   * - Timing views (Liberty)
     - ``ct_lane_SS.lib``, ``ct_lane_TT.lib``, ``ct_lane_FF.lib``
     - ``perlis_ct_SS.lib``, ``perlis_ct_TT.lib``, ``perlis_ct_FF.lib``
   * - Netlist
     - ``ct_lane.v``
     - ``perlis_ct.v``, with the lanes as instances of ``ct_lane``
   * - Parasitics (SPEF)
     - ``ct_lane.spef``
     - ``perlis_ct.spef``, the top's own wires
   * - Constraints
     - ``ct_lane_func.sdc``, ``ct_lane_shift.sdc``
     - ``perlis_ct_func.sdc``, ``perlis_ct_shift.sdc``

The timing views are written one corner a session from constraints without the input drivers,
so that no arc counts the clock pin's driving cell. They are written in the flow's constraint
mode, in which ``scan_en`` and the scan inputs are free, so that they hold the checks of each
chain's head and the arcs of each chain's tail. A view written in ``func``, where case analysis
holds the scan inputs, has none, and the level above could not time its scan ports in shift
mode. The constraints of each mode are written on
the routed level, so their port budgets name the register whose clock arrival is the mean, and
they need none of the project's procedures. The kit has no layout of ``fakeram_256x64``, so the
GDS holds each SRAM as an empty cell of that name, which you must replace with the memory's
layout. For timing across the levels, read the top's netlist and SPEF with the lane's netlist and
its SPEF on each ``u_lane`` instance.

Estimates
---------

``fakeram_256x64`` has a typical timing view only. Sign-off derates it by 10% at every corner,
and every timing figure that passes through an SRAM, the lanes' timing views included, is an
estimate. The insertion figures above end at the SRAM clock pins, which are the latest pins in
each lane. The IR analysis adds 3 mW to each SRAM.
