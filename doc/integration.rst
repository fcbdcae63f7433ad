Perlis-CT integration notes
===========================

Perlis-CT is delivered as one hard block, ``perlis_ct``, which holds its own logic and eight
placements of the hardened lane ``ct_lane`` (``u_lane0`` to ``u_lane7``). You place it as a
macro under the chip's flip-chip bump array, connect its signal pins at the die edges and feed
its supplies from the bumps above it. This document gives what you need for that. The ports
and registers are listed in the Perlis-CT interface document, and the rules behind them in the
Perlis-CT specification.

Every figure below comes from the layouts built from the sources of ``4c73e31``, and names the run
that made it. The release build, ``make signoff`` from a clean clone of ``8658aad``, which differs
from ``4c73e31`` in records and documents only, built the same routed DEF of both levels, byte for byte, as a
build of ``4c73e31``. It signed off each grade's lane and then that grade's top with SIGNOFF PASS
at all four configurations, and ran the project's checks of the routed levels, which passed in all
23 steps (3,956 s, summary in ``runs/signoff/make_signoff_8658aad.txt``). The record check of each
of its sign-off runs passed, and each run's figures equal those recorded from whole runs of the
same configuration on the same layouts (``runs/signoff/record_4c73e31.txt``), the slacks below
included. The other figures come from the release build's own checks, and those of the hand-off
from a clone of its own (see `Hand-off views`_). Where a figure depends on the period (setup slack,
power and static drop), it is given at both grades. Figures that rest on the SRAM's timing view are
estimates, because ``fakeram_256x64`` has a typical view only (see `Estimates`_).

Release 3.0 laid both levels out anew, with the challenge rule of release 2.1 in the sources.
The sources of ``4c73e31`` mend the reset entry of 3.0 (see `Resets`_) and lay both levels out
anew once more, so no figure of the 2.0, 2.1 and 3.0 layouts holds for them. The ports, the top's
port budgets, the outline and the bump plan are those of 2.1. The pin positions, the views, the
constraints, the spare cells and the clock arrivals are new, so if you integrated 2.1 or 3.0,
take all of them again from the hand-off of ``8658aad`` and the Perlis-CT note for the clock
owner.

Speed grades
------------

Each level has one layout, which is closed with ``clk`` at 1.000 ns and signed off at both grades
from the same databases. You choose the grade when you integrate the block, and you time it with
that grade's constraints from the hand-off (see `Hand-off views`_). The layout, the abstracts, the
timing views and the port budgets are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in ``func``
     - ``ring_clk``, and both clocks in ``shift``
     - Sign-off configurations
   * - 850 MHz
     - 1.176 ns
     - 10 ns
     - ``ct_lane``, ``perlis_ct``
   * - 1 GHz
     - 1.000 ns
     - 10 ns
     - ``ct_lane_1ghz``, ``perlis_ct_1ghz``

The Perlis-CT specification gives the reasons and what each step is timed at (section "Speed
grades"). These are the margins of the layouts of ``4c73e31``, the worst over both modes and the
slow and fast corners. Sign-off times each level alone, with the top reading the lanes through
their timing views, and ``make check-flat-timing`` reads the routed top flat with each lane's
netlist and extraction.

.. list-table::
   :header-rows: 1

   * - Margin
     - 850 MHz
     - 1 GHz
     - Run
   * - Setup, lane
     - +268.6 ps
     - +92.6 ps
     - whole sign-off runs of ``ct_lane`` and ``ct_lane_1ghz``
   * - Hold, lane
     - +8.0 ps
     - +8.0 ps
     - the same runs
   * - Setup, top
     - +209.2 ps
     - +33.2 ps
     - whole sign-off runs of ``perlis_ct`` and ``perlis_ct_1ghz``
   * - Hold, top
     - +7.2 ps
     - +7.2 ps
     - the same runs
   * - Setup, read flat
     - +181.1 ps
     - +5.1 ps
     - ``make check-flat-timing``, ``func`` at SS, at ``u_install_fanout.head_data[116]``
   * - Hold, read flat
     - +5.7 ps
     - +5.7 ps
     - the same check, at FF, at the output ``miss_data[13]``

The flat figures are the ones that hold for the block in your chip, because they time every path
across the lane boundary whole. A slack on a path through an SRAM is an estimate (see
`Estimates`_). Hold does not depend on the period, so it is the same at both
grades.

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
     - Position along the edge (um)
   * - west
     - ``desc1_valid``, ``desc1_ready``, ``desc1_data``
     - M4
     - y 71.1 to 92.7
   * - west
     - ``desc0_valid``, ``desc0_ready``, ``desc0_data``
     - M4
     - y 131.2 to 152.8
   * - east
     - ``verdict_ready``, ``verdict_data``, ``verdict_valid``
     - M4
     - y 124.5 to 129.3
   * - north
     - ``install_ready``, ``install_valid``, ``install_data``
     - M5
     - x 461.6 to 477.0
   * - north
     - ``miss_ready``, ``miss_valid``, ``miss_data``
     - M5
     - x 489.4 to 504.9
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_ready``, ``ring_in_valid``, ``ring_in_data``
     - M5
     - x 15.4 to 20.2
   * - south
     - ``scan_en``
     - M5
     - x 12.2
   * - south
     - ``clk``
     - M5
     - x 242.6
   * - south
     - ``rst_n``
     - M5
     - x 248.6
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - M5
     - x 462.3 to 466.8
   * - south
     - ``scan_in``, ``scan_out``
     - M5 and M7
     - x 2.0 to 518.5, in groups (see `Scan`_)

The positions are pin centres in the top's abstract. ``make check-top-views`` in the release
build found the abstract's 1,315 pins (452 west, 51 east, 486 south, 324 north and the two
supplies) equal to those of the routed top in name, direction, layer, shape and edge. Keep the
blocks that drive the descriptors to the west, the verdict receiver to the east and the
flow-setup engine to the north, because the port budgets below leave little time for wire
outside the block.

Ports and budgets
-----------------

Each budget is the delay outside the block, counted from the mean arrival of the clock at the
block's own registers. For an input it is the latest arrival of the signal at the pin, and for
an output the time that the signal may take from the pin to your register. The minimum delay
is 0 for every port, counted the same way. An input must not change before the clock edge reaches
the block's registers, and an output changes no earlier than that edge. Every input was timed as
driven by ``BUFx4_ASAP7_75t_R``, and every output as loaded with 4 fF. The budgets are in ps and
are the same at both speed grades, so at 1 GHz the block keeps 176 ps less of each port's
period.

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

Read flat by ``make check-flat-timing``, the worst setup path of the block at SS enters at
``install_data[116]`` and ends at the install head's register, with +181.1 ps at 850 MHz and
+5.1 ps at 1 GHz inside the budget of 640 ps. Every other path of the block has more setup
slack, whether it passes a port or not.

In ``func`` the scan inputs reach only the scan multiplexers that ``scan_en`` holds, and
``scan_out`` carries the last flop of each chain, whose value means nothing there, so neither
is timed. The raw resets enter two-flop reset synchronizers, so each is bounded by one core
period and has no hold check.

Clocks
------

``clk`` runs at 1.176 ns at the 850 MHz grade or 1.000 ns at the 1 GHz grade in ``func``, and at
10 ns in ``shift``. The insertion and skew limits are the same at both grades. It enters at the
south edge below the middle of the lane array, and a trunk inside the block brings it to the
eight lanes with equal branches. The insertion below runs from the ``clk`` pin, driven as above,
to every flop and SRAM clock pin, with the 5% late derate. It was measured by ``make
check-clock`` (``scripts/clock_insertion.tcl``) in the release build, on the flat routed top
with each lane read as its own netlist and extraction, in the functional mode. The check ran at
both grades and gave the same figures, because no clock arrival depends on the period.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Latest pin
     - Skew overall (ps)
     - Worst skew in a lane (ps)
   * - SS
     - 441.7
     - the clock pin of SRAM D in ``u_lane5`` (``u_cache.u_sram_d.u_macro``)
     - 83.5
     - 42.1
   * - TT
     - 351.2
     - a register of the top (``u_miss_merge.g_chain[1].u_stage.out_data[65]``)
     - 64.4
     - 31.5
   * - FF
     - 309.9
     - the same register of the top
     - 62.2
     - 26.8

The limits are 595 ps of insertion at SS, 100 ps of skew overall and 80 ps within a lane. The
latest pin of every lane is its SRAM D clock pin at every corner, and the latest register at SS
is the top's register above, at 431.2 ps. The earliest pin over all sinks is a register of the
top (in ``u_miss_merge`` at SS, in ``u_rob`` at TT and FF). If you balance other blocks on the
same clock root to Perlis-CT, use the mean arrivals in the Perlis-CT note for the clock owner.

``ring_clk`` runs at 10 ns (100 MHz) in both modes and is asynchronous to ``clk``. It reaches
only the register ring, the top's node near the south edge and each lane's at its outer edge,
and has no insertion limit. Every path between the two clocks passes a two-flop
synchronizer or is held stable by the ring handshake.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Hold ``rst_n`` low for at least 4
``clk`` cycles and ``ring_rst_n`` for at least 3 ``ring_clk`` cycles. Each level synchronizes
each reset for each clock that uses it, so a lane can leave reset one cycle before or after the
top. You can assert either reset alone, in the middle of traffic.

A core reset alone (``rst_n``) returns all core-domain state to its reset value, configuration
registers and counters included. ``rst_n`` reaches the logic through a two-flop synchronizer
and one more register, so the block goes into reset on the fourth ``clk`` edge after ``rst_n``
falls (the fifth if the first flop goes metastable). The ports close earlier. ``desc0_ready``,
``desc1_ready``, ``install_ready``, ``verdict_valid`` and ``miss_valid`` fall just after the
second edge (the third if the first flop of their synchronizer goes metastable), so none of
them is high at the edge at which the block goes into reset or at any later edge while it is in
reset. On the edges before they fall the ports work as usual. Every
descriptor, verdict, miss and install inside the block when it goes into reset is lost, and you
must treat them as lost.
After the reset each lane clears its session cache for 256 cycles and returns no credits until
it has done so. The top accepts descriptors into its skid buffers as soon as it leaves reset,
and the first verdict comes about 270 cycles after the reset ends. A ring access that reaches a
node whose core domain is in reset is answered at once with the error flag and changes nothing.

A ring reset alone (``ring_rst_n``) clears the ring nodes and their handshake state.
Configuration registers and counters keep their values, and descriptor traffic goes on.
``ring_rst_n`` reaches the ring nodes through a two-flop synchronizer and one more register,
so the ring goes into reset on the fourth ``ring_clk`` edge after ``ring_rst_n`` falls (the
fifth if the first flop goes metastable). ``ring_out_valid`` and ``ring_in_ready`` fall just
after the second edge (the third if the first flop goes metastable), one edge before the ring
goes into reset, and stay low while it is in reset. ``ring_in_ready`` rises four ``ring_clk``
cycles after the top's ring node leaves reset. On the edges before they fall the ring ports
work as usual. Every frame and
access in progress when the ring goes into reset is lost. The Perlis-CT specification gives both cases
in full (sections *Core reset alone* and *Ring reset alone*).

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

The pitch follows from the block's current. The top's sign-off power check in the release build
gave 148.06 mW at 850 MHz and 155.01 mW at 1 GHz on the sign-off workload at the typical corner,
each lane counted with the power of its own grade's lane run (17.19 and 17.86 mW). At 1 GHz each
rail carries about 221 mA, or 6.2 mA a pad. The pitch was set when the block drew 210.5 mW
(release 1.0), which leaves room for over twice the measured power within 17 mA a pad, which you
must hold against your package's bump current rule. A pitch of 43.2 um is eight M8 and M9 strap
pairs of 5.4 um, so every pad sits on the same pattern. Its centre lies between a ``VSS`` and a
``VDD`` strap, and it covers three straps of each net on both layers. The pad's openings must land
only on the straps of its own net.

The static drop limit of 2% for each rail is shared between the levels, 0.3% inside a lane and
1.7% at the top, because their drops add. ``make check-ir`` (``scripts/ir_sum.py``) in the release
build took the worst rail of each level from that level's sign-off run of each grade and added
them, against 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst rail, 850 MHz
     - Worst rail, 1 GHz
     - Limit
   * - ``ct_lane``
     - 0.068%
     - 0.080%
     - 0.3%
   * - ``perlis_ct``
     - 0.447%
     - 0.504%
     - 1.7%
   * - both levels added
     - 0.515%
     - 0.584%
     - 2%

These drops are estimates, because they rest on the estimated power (see `Estimates`_). The
release build's record keeps each level's worst rail alone, so the drop of each rail and the
position of the worst points are not given for the layouts of ``4c73e31``.

The top's analysis feeds each rail at the crossings of its M8 and M9 straps under each of its
pads, 324 points a rail, and the lane's at its pin shapes, 78 a rail. ``make bump-sources``
writes the top's points from the routed top into the ``[power]`` table of the top's sign-off
configuration. Run it again whenever the top is routed again. The run record *IR drop and bumps
of the top* compares this grid with the first one.

Power
-----

``make power-report`` (``scripts/power_report.py``) divides each level's power by class of cell,
from the level's last whole sign-off run and its final netlist, and checks that the classes add
up to the figure that sign-off reports. The top's run counts each lane as a cell of no power, so
the report adds each lane at the lane run's figure, with 3 mW for each SRAM macro as sign-off
counts it. ``make power-report`` on the release build's runs of both grades gave these figures,
in mW (``runs/power_8658aad_850mhz.txt`` and ``runs/power_8658aad_1ghz.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ct_lane`` 850 MHz
     - ``ct_lane`` 1 GHz
     - ``perlis_ct`` own cells 850 MHz
     - ``perlis_ct`` own cells 1 GHz
   * - SRAMs
     - 2.951
     - 3.294
     - 0
     - 0
   * - flops
     - 0.921
     - 1.059
     - 2.355
     - 2.719
   * - clock-tree buffers and inverters
     - 0.585
     - 0.682
     - 2.307
     - 2.695
   * - clock gates
     - 0.052
     - 0.061
     - 0.148
     - 0.173
   * - other logic
     - 0.678
     - 0.767
     - 5.766
     - 6.525
   * - sum of the cells
     - 5.186
     - 5.862
     - 10.577
     - 12.114
   * - SRAM allowance, 3 mW a macro
     - 12.000
     - 12.000
     - 0
     - 0
   * - lanes, at the lane's figure of the same grade
     -
     -
     - 137.488
     - 142.892
   * - total, as sign-off reports it
     - 17.186
     - 17.862
     - 148.064
     - 155.006

Behind a clock gate are 5,373 of the lane's 5,665 flops and 7,356 of the top's 8,315. Of a lane's
17.19 mW at 850 MHz, 14.95 mW is its SRAMs', the 12 mW allowance included, and at 1 GHz 15.29 of
17.86 mW. The limits are the specification's 19.5 mW a lane and 170 mW for the block, now at
1 GHz. Every figure of this table is an estimate, because the SRAMs count as their typical-only
view and the allowance state them (see `Estimates`_).

From release 1.1 on, each of a lane's four SRAMs is clocked through a clock gate of its own,
enabled by the macro's chip enable, so that a macro is clocked only in the cycles that read or
write it. The gates' test enable is ``scan_en``, so in ``shift`` they pass the clock as every
other clock gate does. The gates stand inside the lane, beside their macros' clock pins, and
change none of the lane's pins or port budgets, nor the block's. The insertion and skew limits
apply to the SRAM clock pins behind them as before. Each gate hangs two levels above its nearest
leaf buffer, and on the lane of ``4c73e31`` the SRAM pins' mean arrives 19.7 ps after the lane's
registers' mean at SS (see the Perlis-CT note for the clock owner).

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
     - 262 to 272
   * - top, 30
     - 30
     - ``clk``
     - 245
   * - top, 31
     - 31
     - ``ring_clk``
     - 130
   * - lane i, 0 to 17
     - 32 + 20i to 49 + 20i
     - ``clk``
     - 292 to 296
   * - lane i, 18
     - 50 + 20i
     - ``clk``
     - 280
   * - lane i, 19
     - 51 + 20i
     - ``ring_clk``
     - 111

The lengths are those of the routed levels of ``4c73e31``, from their chain lists
(``scan_chains.txt`` in each level's build folder). The spare stage stitches each spare flop
into the chain of its clock that holds the nearest flop, so the chains of ``clk`` differ in
length by a few flops. Each flop's QN output feeds the next flop's scan input, so every flop
inverts the shifted data, and a bit comes out of a chain of odd length inverted. The top holds
8,315 flops, 83 of them spares, and each lane 5,665, 20 of them spares. In the release build
``make check-scan-top`` shifted a pattern through all 192 chains of the final netlists and
``make check-scan-lane`` through the lane's 20, and each pattern came out at ``scan_out`` after
exactly its chain's length.

The scan pins lie on the south edge in groups, on M5 and M7 in turn. A lane's chains have their
pins below the lane's column, and the top's own chains at the two ends of the edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` (x, um)
     - ``scan_out`` (x, um)
   * - top, 0 to 15
     - 2.0 to 2.8, and 20.3 (9)
     - 17.0 to 20.9
   * - top, 16 to 31
     - 462.4 to 463.5 (16 to 25), 518.3 to 518.5 (26 to 31)
     - 465.0 to 466.9
   * - ``u_lane0`` and ``u_lane4``
     - 92.2 to 94.3
     - 97.3 to 99.4
   * - ``u_lane1`` and ``u_lane5``
     - 204.9 to 207.1
     - 210.0 to 212.1
   * - ``u_lane2`` and ``u_lane6``
     - 317.7 to 319.8
     - 322.8 to 324.9
   * - ``u_lane3`` and ``u_lane7``
     - 430.4 to 432.5
     - 435.5 to 437.6

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``, one folder a level,
with the excluded cell list and a ``MANIFEST``. Make first builds any view that is missing, and
then ``scripts/collect_handoff.py`` checks and copies them. The top's layout is
the output of its electrical ECO stage (``make eco-top``), which buffers the nets of every pin
that sign-off's electrical check of the routed top finds over a limit. In the clone of ``make
handoff`` that check found 11 pins over the slew limit of 0.32 ns at SS and 3 at TT and FF, the
worst ``load_slew1616/A`` with 0.393 ns at SS, and the stage buffered 11 nets.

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
   * - Constraints, one for each grade and mode
     - ``ct_lane_850mhz_func.sdc``, ``ct_lane_850mhz_shift.sdc``, ``ct_lane_1ghz_func.sdc``,
       ``ct_lane_1ghz_shift.sdc``
     - ``perlis_ct_850mhz_func.sdc``, ``perlis_ct_850mhz_shift.sdc``, ``perlis_ct_1ghz_func.sdc``,
       ``perlis_ct_1ghz_shift.sdc``

``build/handoff/cells/`` holds ``excluded.txt`` and ``cell_list.py`` (see `Excluded cell
list`_). The ``MANIFEST`` gives each file's level, size, SHA-256, kind and build file, and the
commit of its sources. That commit is the last one that changed any source file the view was
built from, which the collector finds by tracing the view through the input records that make
writes before every step. The collector fails, and writes nothing, when a view is missing or
empty, when an input has changed since its step recorded it, when a view is older than its
record, or when any source has uncommitted changes. It also fails when a timing view does not
state its corner's voltage and temperature or was not written in a session of that corner alone
from constraints without input drivers, when an SDC belongs to another mode or grade, and when
the lane's layout in the top's GDS is not the lane's own GDS. ``make handoff`` in a fresh clone
of ``8658aad`` built both levels and collected the 24 files above in 465 s, and the collector
passed (``runs/handoff_manifest_8658aad.txt``). Its manifest traces every view of both levels,
each grade's constraints included, to commit ``9f17fb9``, the last change of their sources, and
the cell list and its script to ``1a0e5f0``.

The abstracts and timing views begin with a line that names their generator and the commit of
their sources. ``make commit-views`` copies them into ``views/`` for committing and refuses
views built from uncommitted sources. Each level's sign-off configuration lists the committed
views as rebuilt views, so that a whole sign-off run shows them equal to those that make builds.
In the release build the ``rebuilt`` check of each configuration's whole sign-off run found its
level's four committed views equal to the rebuilt ones.

The timing model that the router writes can leave out the worst path of a setup or hold check
where that path inverts the data's edge on its way to a register. The abstract step therefore
times every input's setup and hold in the same session, once for each edge at the port and for
each clock, and ``scripts/raise_constraints.py`` raises each constraint table that falls short
of that figure by the shortfall. A raised table keeps the writer's shape over the slews. The
step fails, and writes no view, where the model's tables and the session's figures do not match
one to one or a table can't be read. Clock-to-output arcs are left as written, because the
writer takes each from the paths that end on that edge of the output.

In the clone of ``make handoff`` the step raised 22 tables of the top's 3,426 at SS, 21 at TT
and 22 at FF. At every corner 21 of them are hold checks of ``desc0_data`` and ``desc1_data``
bits 32 to 34, 59 to 61 and 69 to 71 and of ``desc0_data`` bits 85 to 87, raised by 2.8 to
11.4 ps. The largest raises are at ``desc0_data[87]`` at SS (11.42 ps), ``desc0_data[61]`` and
``desc1_data[59]`` at TT (8.81 ps) and ``desc0_data[59]`` at FF (8.57 ps). The other two are
falling hold checks of ``desc0_data[29]`` at SS (0.36 ps) and ``desc0_data[28]`` at FF
(0.03 ps). Of the lane's 2,354 tables the step raised one, the falling setup check of
``dsp_take0`` at FF, by 0.02 ps.

``make check-top-views`` holds the top's abstract to the routed top's pins and size, and its SS
and FF timing views to the flat routed top, allowing the larger of 5 ps and 1% on each arc. In
the release build, with the raised tables, the pins agreed and every arc of both views was within
that allowance (5,246 arcs at each corner, largest gap +5.1 ps at SS on the late rising arc of
``scan_out[158]``). The abstracts and timing views that ``make handoff`` collected in its clone
equal the release build's but for their first line, which names the commit of their sources.

The timing views are written one corner a session from constraints without the input drivers,
so that no arc counts the clock pin's driving cell. They are written in the flow's constraint
mode, in which ``scan_en`` and the scan inputs are free, so that they hold the checks of each
chain's head and the arcs of each chain's tail. A view written in ``func``, where case analysis
holds the scan inputs, has none, and the level above could not time its scan ports in shift
mode. The constraints of each grade and mode are written on the routed level at that grade's core
period, so their port budgets name the register whose clock arrival is the mean, and they need
none of the project's procedures. The timing views are written once, at the flow's grade of
1 GHz, and serve both grades, because their arcs hold delays and checks, not the period.
The kit has no layout of ``fakeram_256x64``, so the GDS holds each SRAM as an empty cell of that
name, which you must replace with the memory's layout. For timing across the levels, read the
top's netlist and SPEF with the lane's netlist and its SPEF on each ``u_lane`` instance.

The lane's abstract of ``4c73e31`` is 101.088 um wide and 112.32 um high, with its supplies on
M6 and its signals on M4 and M5. In its own frame the inner edge is the north edge, which faces the
centre channel (``u_lane0`` to ``u_lane3`` are placed R0, ``u_lane4`` to ``u_lane7`` MX).

.. list-table::
   :header-rows: 1

   * - Edge (lane frame)
     - Ports
     - Layer
     - Position along the edge (um)
   * - north (inner)
     - ``dsp0_data``, ``dsp_take0``, ``dsp_credit``, ``clk``, ``rst_n``, ``lane_id``
     - M5
     - x 26.7 to 50.6 (``clk`` at 50.6)
   * - north (inner)
     - ``install_*``
     - M5
     - x 57.2 to 65.1
   * - east
     - ``miss_*``
     - M4
     - y 100.3 to 108.2
   * - south (outer)
     - ``ring_in_*``
     - M5
     - x 9.0 to 13.5
   * - south (outer)
     - ``dsp1_data``, ``dsp_take1``
     - M5
     - x 33.9 to 55.9 (``dsp_take1`` at 68.2)
   * - south (outer)
     - ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - x 68.3 to 76.3
   * - south (outer)
     - ``vrd_*``
     - M5
     - x 79.6 to 82.6
   * - south (outer)
     - ``ring_out_*``
     - M5
     - x 87.6 to 92.1

The miss pins sit on the east edge, 4.1 to 12.0 um from the inner edge, where they face the
miss receivers of the lane's column.

Lane link budgets
-----------------

Every link between the top and a lane is registered at both ends. When you time the lane alone
with its own constraints, its link ports carry one pair of budgets at both grades, on ``clk`` in
``func`` and counted from the lane's mean clock arrival: 580 ps on every link input and 640 ps on
every link output. The Perlis-CT interface lists the ports of each side (section "Lane ports").
The budget is the top's share of the link, which is the skew between the lane's mean and the
top's register, that register's delay or setup, and the wire. The lane's own path keeps the rest
of the period less 35 ps of uncertainty: 385 ps on an input and 325 ps on an output at 1 GHz, and
561 and 501 ps at 850 MHz. When you read the top flat with each lane's netlist and SPEF, every
link is timed whole and the pair takes no part.

The pair is derived from the routed top. ``scripts/link_budgets.tcl`` (``make link-budgets``)
reads the top flat with the lanes' netlists and measures, for each lane from its own mean clock
arrival at its flops, the latest arrival at the lane's first cell inside each input pin, and the
period less the uncertainty less the required time at the lane's driver of each output pin. The
worst over the eight lanes is the top's share. Measured at SS, each share was the same at 1,176
and 1,000 ps, because it holds no part of the period.

.. list-table::
   :header-rows: 1

   * - Link ports
     - Budget until release 2.1
     - First routed top of 3.0
     - Budget from release 3.0
     - Release top, ``2eb4551``
     - Top of ``4c73e31``
   * - inputs
     - 560 ps
     - 568.5 ps (``u_lane0``)
     - 580 ps
     - 550.2 ps (``u_lane4``)
     - 544.9 ps (``u_lane7``)
   * - outputs
     - 700 ps
     - 621.8 ps (``u_lane4``)
     - 640 ps
     - 585.8 ps (``u_lane4``)
     - 626.4 ps (``u_lane4``)

The first routed top of 3.0 needed 8.5 ps more than the earlier input budget, and an output
budget of 700 ps would have left the lane 265 ps at 1 GHz. The pair of 3.0 is the first top's
shares rounded up to the next 20 ps. It stands once in the lane's constraints and once in the
lane's sign-off port settings, which both lane grades include, and the script fails where a share
of the routed top exceeds it. In the release build of 3.0 ``make link-budgets`` gave the shares
of the fourth column at both grades, so that top kept 29.8 ps of the pair on the inputs and
54.2 ps on the outputs. In the release build of ``8658aad`` the check gave the shares of the last
column at both grades, so the top of ``4c73e31`` keeps 35.1 ps of the pair on the inputs and
13.6 ps on the outputs.

Excluded cell list
------------------

The block is built on a reduced ASAP7 library. ``scripts/cell_list.py`` derives the excluded
cells from the installed Liberty files, and the list binds synthesis and every repair and ECO
step. You receive the script and its list, so that you can hold anything you add around the
block to the same exclusion. ``make cells`` runs it as ``python3 scripts/cell_list.py --out-dir
build/cells``, and make runs it again whenever the script or a Liberty file changes. By default
it reads every RVT, LVT and SLVT Liberty file of the platform (``--lib-dir`` and ``--flavours``
change that). In the clone of ``make handoff`` it read 73 files and 633 cells. A cell counts as
sequential when its Liberty group holds a flop, a latch or an integrated clock gate. The script
only removes cells.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells
     - Cells removed (each in RVT, LVT and SLVT unless noted)
   * - Fractional drive, fillers and decaps kept
     - 207
     - every cell whose drive has a fractional part (xp2, xp25, xp33, xp5, xp67, xp75, x1p5,
       x2p67, x5p33, x6p67, x9p33), 69 names, among them the HB hold buffers (``HB1xp67`` to
       ``HB4xp67``), ``CKINVDCx5p33``, ``CKINVDCx6p67``, ``CKINVDCx9p33``, ``ICGx2p67DC``,
       ``ICGx5p33DC``, ``ICGx6p67DC``, ``INVxp33``, ``INVxp67``, ``NAND2x1p5``, ``NOR2x1p5``,
       and the fractional gates of the AOI, OAI, NAND, NOR, XOR, XNOR, MAJI, HA, A2O1A1 and
       O2A1O1 families
   * - Three legs of three inputs
     - 18
     - ``AO333x1``, ``AO333x2``, ``OA333x1``, ``OA333x2``, ``AOI333xp33``, ``OAI333xp33``
   * - SLVT flops, latches and clock gates
     - 42
     - SLVT cells only: every flop, latch and clock gate, which are the ``DFF``, ``SDFH``,
       ``SDFL``, ``DHL``, ``DLL`` and ``ICG`` cells
   * - No scan twin
     - 3
     - ``DFFHQx4``, in ``dont_use.txt`` only

A cell counts under every rule that holds for it. The first three rules are the yield review's,
and together they remove the 258 cells of ``excluded.txt``, which the checks count against.
``excluded.tsv`` lists each removed cell with its rules (260 cells), and ``dont_use.txt`` holds
the same 260 for synthesis, repair and the ECO. The fourth rule keeps ``DFFHQx4`` out of the
netlists because the scan swap has no scan twin for it. The script fails, and writes nothing,
when a Liberty folder or a flavour's files are missing, when a file is cut or holds no cell,
when a cell name follows no known form or belongs to another flavour, and when a cell is
sequential in one corner's file and not in another's.

``make check-excluded`` (``scripts/count_excluded.py``) counts the cells of ``excluded.txt`` in
every netlist and routed layout of the build. It fails on any excluded cell and on any file
that it can't count. In the release build it found none on the layouts of ``4c73e31``.

.. list-table::
   :header-rows: 1

   * - File
     - Instances
     - Excluded
   * - ``build/ct_lane/synth.v``
     - 14,839
     - 0
   * - ``build/ct_lane/final.v``
     - 45,428
     - 0
   * - ``build/ct_lane/final.def``
     - 45,428
     - 0
   * - ``build/perlis_ct/synth.v``
     - 24,322
     - 0
   * - ``build/perlis_ct/final.v``
     - 189,492
     - 0
   * - ``build/perlis_ct/final.def``
     - 189,492
     - 0

Changes after tape-out
----------------------

From release 2.0 both levels carry spare clusters, so that a later change to the function can be
made in the metal layers alone. Releases 1.1 and 1.2 hold none, and the 1.2 change was an ECO
that added cells to the routed 1.1 lane, a change of every layer.

A full cluster holds 17 RVT cells: ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, one ``SDFHx1`` and two ``TIELOx1``. A reduced cluster, in the top's
channels, holds ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and one ``TIELOx1``. The
specification ("Spare cells") gives the reasons for the mix and the placement rule: every logic
cell of a level stands within 20 um (x plus y) of a cluster. In the release build ``make
check-spares`` counted these clusters and found the farthest logic cell 16.82 um from a spare
cell in the lane and 19.66 um at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Full clusters
     - Reduced clusters
     - Spare cells
     - Share of the level's logic cells
   * - ``ct_lane`` (each placement)
     - 20
     - 0
     - 340
     - 1.9% of 17,894
   * - ``perlis_ct`` (own logic)
     - 83
     - 80
     - 1,811
     - 3.9% of 46,107

Every spare cell is named ``spare_NNN_<cell>_<k>`` after its cluster ``spare_NNN``, for example
``spare_007_nand2x1_1``, ``spare_007_flop_1`` and ``spare_007_tie_1``. A cluster's gate inputs
and its flop's D are tied to the cluster's own tie cells, on nets named ``spare_NNN_tie_<k>_low``,
at most 16 pins to a tie cell, and every gate output is open. The spare flop's clock is a leaf of
the clock tree with no clock gate, its SE is on ``scan_en``, and it stands in a scan chain of its
clock, right after the flop nearest to it: its SI comes from that flop's QN, and its QN (net
``spare_NNN_flop_1_qn``) feeds the next element of the chain. The chain lists of the hand-off
count the spare flops.

``make check-spares`` writes the list of each level's clusters, with the middle of each
cluster's cells and its cells by type, to ``build/checks/spares/ct_lane.txt`` and
``build/checks/spares/perlis_ct.txt``. The lists kept under ``runs/`` are those of release 2.0,
so run it on the layouts of ``4c73e31`` for theirs.

A metal-only change uses the spares in place:

1. Choose the cells of the clusters nearest to the logic that changes.
2. Cut each used input from its tie net beside the cluster, and wire it to its new driver. Wire
   the used outputs to their loads. A used flop keeps its clock, scan enable and chain, and only
   its D moves from the tie net to the new logic.
3. Change only wires and vias: M1 to M6 and V1 to V5 in the lane, M1 to M7 and V1 to V6 at the
   top. No cell is added, removed, moved or resized, and fill stays where it is.
4. Judge the changed level with a sign-off configuration that includes the locked limits and
   holds a ``[frozen]`` table whose start is the release's routed DEF and whose ``keep`` includes
   ``base_layers`` (the same cells in the same places, fill too), ``ports``, ``pins`` and
   ``outline``. The used spares keep their names, so ``except`` needs no entry for them.

Release 2.1 was such a change on the 2.0 lane (run record *Challenge ECO of release 2.1*). Release
3.0 carries its rule in the sources and laid both levels out anew, as do the sources of
``4c73e31``, so every spare cell of both levels is free, and ``make check-spares`` in the release
build found no spare gate used.

Estimates
---------

``fakeram_256x64`` has a typical timing view only. Sign-off derates it by 10% at every corner, and
every timing figure that passes through an SRAM is an estimate, the slacks of both levels and the
lanes' and the top's timing views included. The clock arrivals at the SRAM clock pins, which the
Perlis-CT note for the clock owner gives, rest on the load of those pins in the same view. In the
layouts of ``4c73e31`` an SRAM clock pin is the latest pin of every lane at every corner, and of
the block at SS, so the insertion at SS, the skew within a lane and the skew over all sinks at SS
rest on that view as well. The power of each lane includes its SRAMs as their view and the
sign-off configuration state them, and the IR analysis adds 3 mW for each SRAM, so the power and
the static drops of both levels are estimates too.
