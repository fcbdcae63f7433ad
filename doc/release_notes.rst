Perlis-CT release notes
=======================

Perlis-CT is the eight-lane TCP connection tracker, built in ASAP7 on the reduced cell list, at
850 MHz and, from release 3.0, also at 1 GHz. Each release hands off the hardened lane ``ct_lane``
and the top level ``perlis_ct``.
The Perlis-CT integration notes tell you how to place and connect the block, and the Perlis-CT
note for the clock owner gives its threshold flavours and clock insertion.

Reset entry after release 3.0
-----------------------------

Commit ``8658aad`` mends the reset entry of release 3.0 and is signed off at both grades. In 3.0
each port flop fell on the edge at which the logic behind it resets, so a port could take a
descriptor, an install beat or a ring frame into logic in reset, and a verdict or miss message
could leave it. Now the logic resets one register behind each reset synchronizer, on the fourth
edge after a raw reset falls, and every port is low from the third edge (the fourth where a first
flop goes metastable). The ring ports are gated by the ring's synchronizer and the top's core
ports by a two-flop synchronizer of their own at each edge (specification, "Core reset alone" and
"Ring reset alone"). Verdicts, ports, registers, the outline and the minimum reset widths are
those of 3.0, and the block leaves reset one cycle later than 3.0 did.

Both levels are laid out anew. The flow's hold repair after global routing now keeps the setup
margin of the repair before it, and the flow pads the top's core inputs for setup by 20 ps so that
they close as the flat reading times them. The release build of ``8658aad`` passed all 23 steps
with SIGNOFF PASS at the four configurations: setup +209.2 ps at the top and +268.6 ps in the lane
at 850 MHz, +33.2 and +92.6 ps at 1 GHz, hold +7.2 and +8.0 ps, power 148.06 and 155.01 mW at the
top (run record "Reset entry").

Known limits beside those of 3.0:

* The lanes' SRAM clock pins arrive 19.7 ps after the registers' mean at SS, against the aim of
  2 ps, and SRAM D's pin stands 13.0 ps after the latest register. The lane's skew is 42.1 ps and
  the overall skew 83.5 ps at SS, within their limits of 80 and 100 ps.
* Read flat at 1 GHz, the worst input path into the install head holds +5.1 ps.
* The mutant draws of the new sources leave survivors 9, 14, 18 and 93 at the top and 20, 91,
  92, 98 and 104 in the lane.

Release 3.0
-----------

Release 3.0 adds a faster speed grade. Both levels are laid out anew with ``clk`` at 1.000 ns
(1 GHz), and each layout is signed off at two grades, 850 MHz (1.176 ns) and 1 GHz. The function
is that of 2.1, now in ``rtl/`` and ``tb/``, and no verdict changes. Its release commit is
``2eb4551``.

How it is made
~~~~~~~~~~~~~~

The two 2.1 patches are folded into ``rtl/`` and ``tb/`` (commit ``d5c9aa6``), and the folded
files equal, byte for byte, the copies that the 2.1 release build patched
(``runs/fold_2_1.txt``). The ECO stage, its configurations and its checks have left the tree.
Synthesis and every layout stage run at 1.000 ns, and the core period is one variable without a
default, which every step is given (specification, "Core period"). The 850 MHz grade is judged by
``ct_lane`` and ``perlis_ct``, and the 1 GHz grade by ``ct_lane_1ghz`` and ``perlis_ct_1ghz``,
which read the same databases and add a goal on ``period_ns`` of at most 1.0. Each top reads its
own grade's lane run.

The layouts of 2.0 missed 1 GHz, and a trial of the folded sources at 1 GHz closed the lane
without a change and missed at the top, read flat, on paths from its input ports (run record
*Trial at 1 GHz*). Two RTL changes at the top follow from that report (specification, "RTL
changes"):

* The install head's two data registers are no longer clock gated. Each loads from registered
  state alone, so ``install_valid`` reaches no enable or clock gate.
* The reorder buffer releases into an output skid of two verdicts while the verdict port is held,
  so ``verdict_ready`` no longer reaches the head pointers. A verdict's slot returns to the
  dispatcher on the second edge after the verdict enters the port register.

The layout keeps the spare clusters, the SRAM clock gates' structure and the reorder buffer's
region of 2.0. The lane's outline is fixed at 101.088 x 112.32 um, the lane's SRAM clock pins aim
at 2 ps after its registers' mean in place of 8 ps, the top's timing repair aims at 20 ps of
setup, and the hold branch of ``verdict_ready`` is gone. The lane's link budgets are one pair for
both grades, 580 ps in and 640 ps out, in place of 560 and 700 ps (specification, "Lane link
budgets").

What changed for you
~~~~~~~~~~~~~~~~~~~~

* A second grade: ``clk`` at 1.000 ns. The 850 MHz grade stays, from the same layout.
  ``ring_clk`` and scan shift stay at 10 ns.
* The port budgets are the same in ps at both grades: descriptors 470 ps, install 640 ps,
  verdicts 590 ps, miss 640 ps and the ring 4.5 ns.
* Verdicts, ports and registers are those of 2.1. After ``verdict_ready`` has been low, the
  verdicts can be paired into the two slots otherwise than in 2.1, in the same order, and at most
  66 descriptors are outstanding (interface, "Verdict port").
* ``make handoff`` gives one SDC for each level, grade and mode, four a level, in place of one for
  each level and mode. The abstracts and timing views serve both grades.
* The lane's constraints budget its links at 580 ps in and 640 ps out at both grades.
* The power goals of 19.5 mW a lane and 170 mW for the block hold at each grade's period.

Main figures
~~~~~~~~~~~~

The figures come from the release build of 3.0, ``make signoff`` with the release bars from a
clean clone of ``2eb4551`` (run record *Release 3.0 build from a clean clone*), which signs off
all four configurations and runs the project's checks once for each grade where the period
matters. The 2.1 column is that of its release build. Figures through an SRAM are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 2.1, 850 MHz
     - 3.0, 850 MHz
     - 3.0, 1 GHz
   * - Sign-off
     - SIGNOFF PASS
     - pass
     - pass, ``ct_lane`` and ``perlis_ct``
     - pass, ``ct_lane_1ghz`` and ``perlis_ct_1ghz``
   * - Setup, lane and top (ps)
     - 0 or more
     - +88.3, +117.8
     - +226.4, +209.7
     - +50.4, +33.7
   * - Hold, lane and top (ps)
     - 0 or more
     - +7.4, +8.7
     - +7.7, +5.3
     - +7.7, +5.3
   * - Setup and hold read flat (ps)
     - 0 or more
     - +78.7, +8.0
     - +194.4, +3.0
     - +18.4, +3.0
   * - Power, lane and top (mW)
     - 19.5 and 170
     - 17.13, 145.68
     - 17.17, 147.83
     - 17.84, 154.74
   * - Static IR drop, lane and top
     - 0.3% and 1.7%
     - 0.077%, 0.384%
     - 0.071%, 0.363%
     - 0.083%, 0.405%
   * - Clock insertion at SS, skew overall and in a lane (ps)
     - 595, 100, 80
     - 415.2, 65.6, 22.9
     - 411.1, 41.4, 17.1
     - the same
   * - SLVT share of the logic cells
     - 35%
     - 4.0% of 189,269
     - 7.1% of 194,619
     - the same layout
   * - Throughput, one session, latency
     - 1.8, 0.5, 13 cycles
     - 1.8665, 0.5, 12
     - 1.8665, 0.5, 12
     - 1.8665, 0.5, 12

The die areas (11,354 and 135,491 um\ :sup:`2`), the lane's utilization at placement (52.7%),
the channels (11.88 um at most), the 32 macros and the scan chains (192 at the top, 20 in each
lane) are those of 2.1.

Known limits
~~~~~~~~~~~~

* The challenge for an RST in the window that is not exact (RFC 5961, section 3.2) is left for a
  later change of the function, and the limit of 2.0 for an RST after a segment lost beyond the
  lane stands (review, E-2 and ME-2).
* ``verdict_ready`` no longer reaches the head pointers, so the limit of 2.1 on its slower input
  buffer does not apply to 3.0. The hold repair still swaps that buffer for the slower RVT cell
  (41.9 ps at SS), and the path from ``verdict_ready`` holds +49.4 ps at 1 GHz in sign-off, more
  than the top's worst path (run record *Closure of release 3.0*).
* After ``verdict_ready`` has been low, no test counts how the skid pairs the verdicts. The
  bench's runs with ``verdict_ready`` low at random check every verdict in order.
* The mutant survivors are those of 2.1: 13 and 91 of the top's first draw, and 20, 30, 97, 103
  and 106 of the lane's (review, ME-5).
* ``fakeram_256x64`` has a typical timing view only, so every figure through an SRAM, the clock
  insertion at the SRAM pins, the power and the static drops remain estimates.

Release 2.1
-----------

Release 2.1 gives a SYN or SYN-ACK that hits a session in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or
LAST_ACK the result CHALLENGE (5), where 2.0 dropped it with DROP_STATE (4), so that the policy
block can answer it with a challenge ACK (RFC 5961, section 4; specification, "Challenge rule").
The record, its age stamp and every counter behave as for DROP_STATE, and every other verdict is
that of 2.0. The change is made in the metal layers alone on the signed-off 2.0 lane, which is
the base layout of 2.1. Its release commit is ``6062d71``.

How it is made
~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` are those of 2.0, and ``make`` still rebuilds the 2.0 databases from them
unchanged. ``eco/syn_challenge_rtl.patch`` and ``eco/syn_challenge_tb.patch`` are applied to a
copy under ``build/eco/``. The ECO stage (``flow/lane_eco.tcl``) wires seven spare cells of the
cluster ``spare_019`` on the routed 2.0 lane to the registers of the window check and the verdict
code's bit 0, and routes the 17 changed nets alone with every other net's wires held. No cell is
added, removed, moved or resized (run record *Challenge ECO of release 2.1*). The top's netlist,
placement and wires are those of 2.0, and its GDS and views take the ECO'd lane.

Masks that change, from the comparison of the ECO'd lane's DEF with the 2.0 DEF layer by layer:
M1, M2, M3, M4, M5 and M6, and the vias V1 to V5. M7, M8, M9 and V6 to V8 are unchanged, and so
are every base layer, every cell, pin and special wire of ``VDD`` and ``VSS``. At the top only the
placed lane's layout changes, in the same layers.

What changed for you
~~~~~~~~~~~~~~~~~~~~

* Verdicts of a SYN or SYN-ACK in states 3 to 6, as the interface's table "SYN verdicts" gives
  them: codes 0x35, 0x45, 0x55 and 0x65. ``STATE_DROPS`` counts DROP_STATE and CHALLENGE.
* No port, register address, timing budget or outline changed. The lane's LEF equals that of
  2.0, and no value in its timing views differs from that of 2.0 by more than 0.7 at SS, 0.46
  at TT and 0.37 at FF (ps, or fF for a capacitance).
* The lane's GDS, netlist and SPEF change; its cell list is that of 2.0, with seven spare cells
  now in use (``make check-spares`` lists them).
* ``make handoff`` collects the 2.1 views, and ``make handoff-2.0`` those of 2.0. ``views/eco``
  holds the 2.1 abstracts and timing views beside those of 2.0 in ``views/``.

Main figures
~~~~~~~~~~~~

Each figure of both releases comes from the release build of 2.1, ``make signoff`` from a clean
clone at ``6062d71``, which builds 2.0 and then the ECO and signs off all four configurations: the
2.0 column from ``ct_lane`` and ``perlis_ct`` and the project's checks on the 2.0 layouts, the
2.1 column from ``ct_lane_eco`` and ``perlis_ct_eco`` and the same checks on the ECO'd layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 2.0
     - 2.1
     - Run
   * - Sign-off
     - SIGNOFF PASS at every level
     - ``ct_lane`` 31 checks, ``perlis_ct`` 32, each ``record`` check comparing 18 figures
     - ``ct_lane_eco`` 32 checks, ``perlis_ct_eco`` 33, ``frozen`` applicable and passing in
       both, ``record`` comparing
     - all four runs
   * - Cells added, removed, resized and moved; nets rerouted
     - 0; the changed nets
     -
     - 0, 0, 0 and 0; 17 nets
     - ``ct_lane_eco`` ``frozen``
   * - Layers changed
     - the comparison's
     -
     - M1 to M6 and V1 to V5; M7 to M9 and V6 to V8 held
     - ``make layers-eco-lane``
   * - Equal to the patched RTL
     - ``equiv`` and ``rtl``
     -
     - both pass
     - ``ct_lane_eco``
   * - Power, lane, workload at TT
     - at most 19.5 mW
     - 17.126 mW
     - 17.126 mW
     - lane's runs
   * - Power, top with its lanes
     - at most 170 mW
     - 145.682 mW
     - 145.682 mW
     - top's runs
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - 1.8665
     - testbench ``workload``
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - 0.5
     - testbench ``session``
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - 12
     - testbench ``session``
   * - Setup and hold, every mode and corner, lane
     - 0 or more
     - setup +88.3 ps at SS, hold +7.4 ps at FF
     - setup +88.3 ps at SS, hold +7.4 ps at FF
     - lane's runs
   * - Setup and hold, every mode and corner, top
     - 0 or more
     - setup +117.8 ps at SS, hold +8.7 ps at FF
     - setup +117.8 ps at SS, hold +8.7 ps at FF
     - top's runs
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +78.7 ps (``func``, SS), hold +8.0 ps (FF)
     - setup +78.7 ps (``func``, SS), hold +8.0 ps (FF)
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 415.2 ps at SS (320.0 ps at TT, 271.0 ps at FF)
     - 415.2 ps at SS (320.0 ps at TT, 271.0 ps at FF)
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 65.6 ps and 22.9 ps at SS
     - 65.6 ps and 22.9 ps at SS
     - ``make check-clock``
   * - SLVT share at the routed top
     - at most 35%
     - 4.0% of 189,269 logic cells
     - 4.0% of 189,269 logic cells
     - ``make check-vt``
   * - Excluded cells
     - 0
     - 0
     - 0
     - ``make check-excluded``
   * - Static IR drop, lane and top
     - 0.3% and 1.7%, 2% together
     - 0.077% and 0.384%, 0.461% together
     - 0.077% and 0.384%, 0.461% together
     - lane's and top's runs, ``make check-ir``
   * - Lane utilization
     - 52% at placement, within a point
     - 55.0% routed
     - 55.0% routed
     - ``make check-final-lane``
   * - Die area, lane and top
     - at most 11,550 and 137,900 um2
     - 11,354 and 135,491 um2
     - 11,354 and 135,491 um2
     - lane's and top's runs
   * - Channel width
     - at most 12 um
     - 11.88 um
     - 11.88 um
     - ``make check-final-top``
   * - Spare cells, every logic cell within 20 um of a cluster
     - the specification's rule ("Spare cells")
     - lane 340, top 1,879, farthest logic cell 18.90 and 18.68 um
     - the same, 7 of the lane's in use
     - ``make check-spares``
   * - Scan shift through every chain
     - every chain
     - 192 chains of the top, 20 of the lane
     - 192 chains of the top, 20 of the lane
     - ``make check-scan-top``, ``make check-scan-lane``

Known limits
~~~~~~~~~~~~

* The challenge for an RST in the window that is not exact (RFC 5961, section 3.2) needs the
  sequence rule's window test alone, which no net of the 2.0 lane carries. It is left for the
  next base layout. Such an RST is still dropped with DROP_WINDOW, and the limit of 2.0 for an
  RST after a segment lost beyond the lane stands (review, E-2 and ME-2).
* The hold repair of 2.0 swapped ``verdict_ready``'s input buffer to a slower cell. A change in
  the metal layers cannot resize it, so the path to the head pointers keeps its +121.4 ps of
  2.0, and the swap is listed for the next base layout.
* The mutant draws keep the survivors of 2.0 but one. The counter test of 2.1 drives four
  counters of lane 2 past 65,536 and kills the seed 2 survivor in the carry of ``u_lane2``'s
  ``STATE_DROPS``. The carry of a ``u_lane1`` counter (the top's first draw, survivor 91) and two
  counter bits (the lane's first draw, survivors 30 and 103) still survive, and so do survivors
  13 of the top's first draw, 4 and 95 of its seed 2 draw, and 20, 97 and 106 of the lane's first
  draw, as in 2.0 (review, ME-5).

Release 2.0
-----------

Release 2.0 is the next base layout of both levels. The exact-sequence RST rule of 1.2 is now in
``rtl/`` and ``tb/``, and the folded files equal, byte for byte, the copies that the 1.2 release
build patched (``runs/fold_2_0.txt``). Both levels carry spare clusters, so that a later change
can be made in the metal layers alone. The lane's SRAM clock pins arrive close to its registers'
mean, and the top's reorder buffer has a region of its own at the verdict pins. The function, the
ports, the registers and the timing budgets are those of 1.2. Its release commit is ``c8b4681``.

How it is made
~~~~~~~~~~~~~~

Both levels are laid out anew, from synthesis on. The lane of ``c8b4681`` equals, byte for byte,
the lane built from the sources of ``33b87fe``; the top was laid out again from global routing
after ``3916234``, which holds ``verdict_ready``'s net and stem in the hold repair there as the
timing repair stage does, so that no hold buffer stands on the stem. No
patch and no ECO configuration remain, and ``make signoff`` builds and judges the main tree
alone, under ``signoff/ct_lane.toml`` and ``signoff/perlis_ct.toml``. A spare stage after scan
stitching places the clusters, ties their inputs and stitches each spare flop into the nearest
chain of its clock (specification, "Spare cells"). The lane's clock tree stage chooses the level
and drive of each SRAM clock gate (specification, "SRAM clock pins"), and the top places the
reorder buffer in its region (specification, "Reorder buffer region"). The top's electrical ECO
stage buffered no net. ``views/`` holds the abstracts and timing views of both levels written
from these layouts. The run record *Release 2.0 layout* gives the failures met on the way and
their fixes.

What changed for you
~~~~~~~~~~~~~~~~~~~~

* Nothing at the ports or in the function. Verdicts, registers and budgets are those of 1.2.
* The lane's LEF keeps its outline (101.088 by 112.32 um) and its 807 pins in name, direction and
  layer. The 230 ``dsp1_data`` pins moved 0.288 um west and the 83 pins of the install link
  0.576 um east.
* The top's LEF keeps its outline (520.56 by 260.28 um) and its 1,315 pins in name and direction.
  The verdict pins moved 22.5 um north, to y 137.6 to 142.4 um, the stream 1 pins 15.9 um north,
  the install pins 1.4 um west and the ring input pins 0.1 um west. 34 scan pins moved along the
  south edge, 13 of them from M5 to M7 or back. The integration notes give every position.
* The scan chains are longer by the spare flops. The top holds 8,260 flops (87 spares) in chains
  of 129 to 277 flops, and each lane 5,662 (20 spares) in chains of 110 to 296, in the same 192
  chains and ports.
* Each lane holds 20 spare clusters (340 cells) and the top 87 full and 80 reduced clusters
  (1,879 cells). The integration notes describe a metal-only change (section "Changes after
  tape-out").
* The lane's power is 17.126 mW, against 17.067 mW in 1.2.
* The lane's SRAM clock pins arrive 8.5 ps after the mean of its registers at SS, not 40.1 ps,
  and the lane's skew falls from 67.2 to 22.9 ps. The Perlis-CT note for the clock owner gives
  the new mean arrivals.
* ``make handoff`` collects the same files as in 1.2, from the 2.0 layouts. ``views/eco`` and
  ``make handoff-1.1`` have left the tree.

Main figures
~~~~~~~~~~~~

Each 1.2 figure comes from the release build of 1.2, ``make signoff`` from a clean clone at
``c54b8a2``. Each 2.0 figure comes from the release build of 2.0, ``make signoff`` from a clean
clone at ``c8b4681``: the whole sign-off run of each level, the lane's first, and the project's
checks on those layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.2
     - 2.0
     - Run
   * - Sign-off
     - SIGNOFF PASS at every level
     - ``ct_lane_eco`` 32 checks, ``perlis_ct_eco`` 33, ``frozen`` passing in both
     - ``ct_lane`` SIGNOFF PASS, 31 checks, and ``perlis_ct`` SIGNOFF PASS, 32 checks, each
       ``record`` check comparing 18 figures (run record *Release 2.0 build from a clean clone*)
     - lane's and top's runs
   * - Power, lane, workload at TT
     - at most 19.5 mW
     - 17.067 mW
     - 17.126 mW
     - lane's run
   * - Power, top with its lanes
     - at most 170 mW
     - 145.924 mW
     - 145.682 mW
     - top's run
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - 1.8665
     - testbench ``workload``
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - 0.5
     - testbench ``session``
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - 12
     - testbench ``session``
   * - Setup, every mode and corner, lane
     - 0 or more
     - +73.5 ps
     - +88.3 ps, the window check at SS
     - lane's run
   * - Hold, every mode and corner, lane
     - 0 or more
     - +7.8 ps
     - +7.4 ps at FF
     - lane's run
   * - Setup and hold, every mode and corner, top
     - 0 or more
     - setup +28.5 ps, hold +8.8 ps
     - setup +117.8 ps at SS, hold +8.7 ps at FF
     - top's run
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +20.2 ps, hold +7.6 ps
     - setup +78.7 ps (``func``, SS), hold +8.0 ps (both modes, FF)
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 434.3 ps at SS
     - 415.2 ps at SS (320.0 ps at TT, 271.0 ps at FF)
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 73.7 ps and 67.2 ps at SS
     - 65.6 ps and 22.9 ps at SS
     - ``make check-clock``
   * - SRAM clock pins after the lane's registers, means at SS
     - 8 ps (specification, "SRAM clock pins")
     - +40.1 ps
     - +8.5 ps
     - ``make sram-gates-lane``
   * - SLVT share at the routed top
     - at most 35%
     - 2.3% of 186,157 logic cells
     - 4.0% of 189,269 logic cells
     - ``make check-vt``
   * - Excluded cells
     - 0
     - 0
     - 0 in the lane's final netlist and DEF and the top's synthesized and final netlists and
       final DEF
     - ``make check-excluded``
   * - Static IR drop, lane and top
     - 0.3% and 1.7%, 2% together
     - 0.107% and 0.366%, 0.473% together
     - 0.077% and 0.384%, 0.461% together
     - lane's and top's runs, ``make check-ir``
   * - Lane utilization
     - 52% at placement, within a point
     - 54.9% routed
     - 55.0% routed
     - lane's run
   * - Die area, lane and top
     - at most 11,550 and 137,900 um2
     - 11,354 and 135,491 um2
     - lane 11,354 um2, top's outline that of 1.2
     - lane's run, top's LEF
   * - Channel width
     - at most 12 um
     - 11.88 um
     - 11.88 um
     - ``make check-final-top``
   * - Spare cells, every logic cell within 20 um of a cluster
     - the specification's rule ("Spare cells")
     - none
     - lane 340 (2.0% of its logic cells, farthest cell 18.90 um), top 1,879 (4.2%, farthest
       18.68 um)
     - ``make check-spares``
   * - Scan shift through every chain
     - every chain
     - 192 chains of the top, 20 of the lane
     - 192 chains of the top, 20 of the lane
     - ``make check-scan-top``, ``make check-scan-lane``
   * - Cells as placed, all levels
     - about 194,000
     - 186,157 logic cells
     - 189,269 logic cells
     - ``make check-vt``

Known limits
~~~~~~~~~~~~

* An RST is exact against the end of the highest segment that the lane accepted from its sender,
  as in 1.2. If a segment that the lane accepted is lost beyond it, the sender's RST at the
  peer's acknowledgment is dropped on every retry, and the session ends by its age
  (specification, "Reset rule", and the Perlis-CT design review, E-2).
* The top's seed 2 run leaves the same three of its mutants alive as in 1.1 and 1.2 (draws 2, 4
  and 95), each traced in the run record *Power recovery of release 1.1*. They are a lane
  counter's carry with its reset inverted, which shows only after 65,536 events, bit 103 of the
  bottom row's stream 1 bus stuck at 0, the top bit of the protocol field, which is 0 for TCP,
  the only protocol the runs send, and the lost reset of the top's event
  register of accepted stream 1 descriptors, which shows only with a core reset shorter than the
  specification allows. The lane's seed 2 run caught all 30 mutants that it judged.
* ``make test-spares`` checks the routed lane only where one is built. CI builds through
  placement only, so CI skips that case, and only a local build to the routed lane runs it.
* The spare settings (cluster cells, flop, tie cell, tie loads, cluster width and clock) stand
  in both levels' settings files, ``flow/ct_lane.cfg.tcl`` and ``flow/perlis_ct.cfg.tcl``. A
  change to one must be made in the other too.

Release 1.2
-----------

Release 1.2 changes one session rule and nothing else. An RST closes a session only when its
sequence equals the sender's next expected sequence exactly, and a responder's RST in SYN_SENT
only when it acknowledges the SYN exactly (specification, "Reset rule"; RFC 5961, section 3.2).
An in-window RST that is not exact, which closed the session in 1.1, is now dropped with result
DROP_WINDOW and counted in ``WINDOW_DROPS``. Its release commit is ``c54b8a2``.

How it is made
~~~~~~~~~~~~~~

The change is an ECO on the signed-off 1.1 layout. ``rtl/`` and ``tb/`` are those of 1.1, and
``make`` still rebuilds the 1.1 databases from them unchanged. ``eco/rst_exact_rtl.patch`` and
``eco/rst_exact_tb.patch`` are applied to a copy under ``build/eco/``. The ECO stage
(``flow/lane_eco.tcl``) adds 36 cells to the routed 1.1 lane with every 1.1 cell locked and
routes incrementally (run record *Exact-sequence RST by ECO on the routed lane*). The top's
netlist, placement and wires are those of 1.1, and its GDS and views take the ECO'd lane.

What changed for you
~~~~~~~~~~~~~~~~~~~~

* Verdicts of an RST, as the interface's table "RST verdicts" gives them. No port, register,
  verdict code or timing budget changed.
* The lane's GDS and netlist (36 cells more) and its timing views (within 3.1 ps of 1.1). Its
  LEF, pins and outline are those of 1.1, and so is the top's LEF.
* ``make handoff`` collects the 1.2 views, and ``make handoff-1.1`` those of 1.1. ``views/eco``
  holds the 1.2 abstracts and timing views beside those of 1.1 in ``views/``.

Main figures
~~~~~~~~~~~~

Each 1.2 figure comes from the release build of 1.2, ``make signoff`` from a clean clone at the
release commit, and each 1.1 figure from the release build of 1.1 (run record *Release 1.2
sign-off and hand-off*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.1
     - 1.2
     - Run
   * - Sign-off
     - SIGNOFF PASS at every level
     - ``ct_lane`` 31 checks, ``perlis_ct`` 32
     - ``ct_lane_eco`` 32 checks, ``perlis_ct_eco`` 33, ``frozen`` passing in both
     - ``make signoff``
   * - Power, lane, workload at TT
     - at most 19.5 mW
     - 17.07 mW
     - 17.07 mW
     - lane's run, ``make power-report``
   * - Power, top with its lanes
     - at most 170 mW
     - 145.92 mW
     - 145.92 mW
     - top's run, ``make power-report``
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - 1.8665
     - testbench ``workload``
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - 0.5
     - testbench ``session``
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - 12
     - testbench ``session``
   * - Setup, every mode and corner
     - 0 or more
     - lane +73.7 ps, top +28.5 ps
     - lane +73.5 ps, top +28.5 ps
     - lane's and top's runs
   * - Hold, every mode and corner
     - 0 or more
     - lane +7.8 ps, top +8.8 ps
     - lane +7.8 ps, top +8.8 ps
     - lane's and top's runs
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +16.6 ps, hold +7.6 ps
     - setup +20.2 ps, hold +7.6 ps
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 434.3 ps at SS
     - 434.3 ps at SS
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 73.7 ps and 67.2 ps at SS
     - 73.7 ps and 67.2 ps at SS
     - ``make check-clock``
   * - SLVT share at the routed top
     - at most 35%
     - 2.3% of 185,869 logic cells
     - 2.3% of 186,157 logic cells
     - ``make check-vt``
   * - Excluded cells
     - 0
     - 0
     - 0
     - ``make check-excluded``
   * - Static IR drop, lane and top together
     - at most 2%
     - 0.473%
     - 0.473%
     - ``make check-ir``
   * - Die area, lane and top
     - at most 11,550 and 137,900 um2
     - 11,354 and 135,491 um2
     - 11,354 and 135,491 um2
     - sign-off ``goals``
   * - Channel width
     - at most 12 um
     - 11.88 um
     - 11.88 um
     - ``make check-final-top``
   * - Cells added by the ECO, lane
     - at most 100
     - --
     - 36, none moved, removed or resized
     - ``ct_lane_eco`` ``frozen``
   * - Top's own layout
     - unchanged
     - --
     - 0 cells added, removed or moved, 0 nets rerouted
     - ``perlis_ct_eco`` ``frozen``

Known limits
~~~~~~~~~~~~

* An RST is exact against the end of the highest segment that the lane accepted from its
  sender, not against the peer's receive point. If a segment that the lane accepted is lost
  beyond it, the sender's RST at the peer's acknowledgment is dropped on every retry, and the
  session ends by its age. The record holds no acknowledgment from the peer, so the lane cannot
  tell this RST from a blind one.
* Neither level holds spare cells, so the 1.2 change is an all-layer change of the lane, and
  with it of the block.
* The limits of 1.1 below still hold, the SRAM clock gates' depth in the lane's clock tree and
  the top's setup margin among them.

Release 1.1
-----------

Release 1.1 recovers power at the same clock, function, outline, ports and targets as 1.0. Its
release commit is ``caac3b6``. Both levels are laid out from the sources of commit ``e426b5d``,
the lane's unchanged since ``9fcb0d2``.

What changed
~~~~~~~~~~~~

* Each SRAM's clock pin is driven through a clock gate of its own, enabled by the macro's chip
  enable, so a macro is clocked only in the cycles that read or write it. The SRAM's timing view
  charges its clock energy on every edge, and the four macros were three quarters of a lane's
  cell power in 1.0.
* More register banks are clock gated, with a least bank width of 8 bits: 17 gates more in the
  lane and 28 at the top. 5,373 of the lane's 5,642 flops and 7,676 of the top's 8,173 now sit
  behind a clock gate (4,833 and 5,754 in 1.0).
* The top's stream 1 broadcast register is split into one copy for each row of lanes, each
  loaded only with a descriptor for its row, so the north and south buses toggle about half as
  often.
* The timing views raise each setup and hold table to the worst path of its data edge, so no
  arc of the top's views is optimistic beyond the check's allowance. The one optimistic arc of
  1.0 (the rising hold check of ``desc1_data[33]``) is mended.
* ``make power-report`` gives each level's power by class of cell. ``runs/power_1.0.txt`` and
  ``runs/power_1.1.txt`` hold its output for both releases.

``make handoff`` delivers the same 20 files as in 1.0 (see *Delivered* under release 1.0), now
traced to the 1.1 sources, and ``views/`` holds the 1.1 abstracts and timing views.

The testbench is that of 1.0, unchanged, and the block's ports, budgets, pins and outlines are
unchanged. The specification's power goals of 1.1 are at most 19.5 mW a lane and 170 mW for the
block.

Main figures
~~~~~~~~~~~~

Each 1.1 figure comes from the release build of 1.1, ``make signoff`` from a clean clone at the
release commit, and each 1.0 figure from the release build of 1.0. The run record *Release 1.1
sign-off and hand-off* gives the report lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0
     - 1.1
     - Run
   * - Sign-off, lane
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF PASS``, 31 checks
     - lane's run
   * - Sign-off, top
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 32 checks
     - ``SIGNOFF PASS``, 32 checks
     - top's run
   * - Power, lane, workload at TT
     - at most 19.5 mW (1.1)
     - 24.68 mW
     - 17.07 mW
     - lane's run, ``make power-report``
   * - Power, top with its lanes
     - at most 170 mW (1.1)
     - 210.5 mW
     - 145.92 mW
     - top's run, ``make power-report``
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - 1.8665
     - testbench ``workload``
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - 0.5
     - testbench ``session``
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - 12
     - testbench ``session``
   * - Setup, every mode and corner
     - 0 or more
     - lane +122.2 ps, top +114.7 ps
     - lane +73.7 ps, top +28.5 ps
     - lane's and top's runs
   * - Hold, every mode and corner
     - 0 or more
     - lane +8.4 ps, top +6.2 ps
     - lane +7.8 ps, top +8.8 ps
     - lane's and top's runs
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +86.7 ps, hold +6.0 ps
     - setup +16.6 ps (``func``, SS), hold +7.6 ps (both modes, FF)
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 416.8 ps at SS
     - 434.3 ps at SS (331.5 ps at TT, 279.1 ps at FF)
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 64.7 ps and 33.1 ps at SS
     - 73.7 ps and 67.2 ps at SS
     - ``make check-clock``
   * - SLVT share at the routed top
     - at most 35%
     - 2.6% of 183,741 logic cells
     - 2.3% of 185,869 logic cells
     - ``make check-vt``
   * - Excluded cells, every netlist and routed layout
     - 0
     - 0
     - 0 in both levels' synthesized and final netlists and final DEFs
     - ``make check-excluded``
   * - Static IR drop
     - lane 0.3%, top 1.7%, together 2%
     - lane 0.104%, top 0.480%, together 0.584%
     - lane 0.107%, top 0.366%, together 0.473%
     - lane's and top's runs, ``make check-ir``
   * - Lane utilization at placement
     - 52%, within a point
     - 52.3%
     - 52.3% (53.5% after placement repair, 54.9% routed)
     - ``make check-floorplan-lane``, ``make check-final-lane``
   * - Channel width
     - at most 12 um
     - 11.88 um, 11.72 um between lanes
     - 11.88 um (north, centre and south), 11.664 um between lanes
     - ``make check-final-top``
   * - Die area
     - lane at most 11,550 um2, top at most 137,900 um2
     - lane 11,348 um2, top 135,491 um2
     - lane 11,354 um2, top 135,491 um2
     - lane's and top's runs
   * - DRC
     - 0
     - 0 in the windows judged
     - 0 in the windows judged
     - lane's and top's runs
   * - Scan shift through every chain
     - every chain
     - 192 chains of the top, 20 of the lane
     - 192 chains of the top, 20 of the lane
     - ``make check-scan-top``, ``make check-scan-lane``
   * - Top's own views against the routed top
     - the larger of 5 ps and 1% an arc
     - SS view 8.0 ps optimistic on one arc
     - every arc within, largest gap +3.9 ps
     - ``make check-top-views``
   * - Duration of ``make signoff`` from a clean clone
     -
     - 61 min 20 s
     - 64 min 36 s, beside other runs
     - ``make signoff``

Known limits
~~~~~~~~~~~~

* ``fakeram_256x64`` has a typical timing view only, so every figure through an SRAM, the clock
  insertion at the SRAM pins, the power and the static drops are estimates. In the lane's power,
  12 mW of 17.07 mW is the specification's 3 mW a macro for IR analysis, which no design change
  moves.
* The SRAM clock pins do not arrive at the registers' depth of the lane's clock tree. They arrive
  40.1 ps after the mean of a lane's registers at SS (``make sram-gates-lane``), which takes a
  lane's own skew from 33.1 ps in 1.0 to 67.2 ps against the limit of 80 ps. Release 1.2 keeps
  this tree. The next clock tree of the lane is to hang each SRAM clock gate one level higher,
  so that its output lands at the registers' depth, and to time the write-back into the SRAMs
  again, because that path gains about 40 ps from the late SRAM clock now.
* Setup at the top is +28.5 ps, against +114.7 ps in 1.0, from ``verdict_ready`` into the
  reorder buffer's head pointer, whose logic 1.1 did not change. Placement put the reorder buffer
  about 53 um further from the verdict pins than in 1.0 (run record *Worst paths of the release
  builds*).
* The electrical ECO stage's routing rounds did not clear the router violations on an
  intermediate top of the power work. The 1.1 top needs no ECO.
* Neither level holds spare cells, so a change after tape-out cannot be made in the metal layers
  alone. The release 1.2 change (the exact-sequence RST rule, an ECO that adds cells to the
  routed 1.1 lane) is therefore an all-layer change.
* Mutants that survive are traced in the run record *Power recovery of release 1.1*. One of
  them, the lost reset of the top's accepted-descriptor event register of stream 1, was first
  read as showing that no run reads the top's counter of accepted stream 1 descriptors exactly.
  That reading was wrong: every run reads that counter exactly, and the mutant shows only with a
  core reset of one cycle, which is shorter than the specification allows.

Release 1.0
-----------

Release 1.0 hands off both levels as laid out from the sources of commit ``14a5554``. The
release commit is ``c755633``. The views in the 1.0 hand-off are those of 1.0, and its notes on
them below stand for that release.

Delivered
~~~~~~~~~

``make handoff`` writes the release into ``build/handoff/``, with a ``MANIFEST`` that gives each
file's size, SHA-256 and the commit of its sources. ``scripts/collect_handoff.py``, run with the
arguments that ``make handoff`` gives it on the layouts of ``14a5554``, traced every view of
both levels to commit ``14a5554``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``ct_lane/``
     - ``ct_lane.gds``, ``ct_lane.lef``, ``ct_lane_SS.lib``, ``ct_lane_TT.lib``,
       ``ct_lane_FF.lib``, ``ct_lane.v``, ``ct_lane.spef``, ``ct_lane_func.sdc``,
       ``ct_lane_shift.sdc``
   * - ``perlis_ct/``
     - ``perlis_ct.gds`` (with the lane's layout merged), ``perlis_ct.lef``,
       ``perlis_ct_SS.lib``, ``perlis_ct_TT.lib``, ``perlis_ct_FF.lib``, ``perlis_ct.v``,
       ``perlis_ct.spef``, ``perlis_ct_func.sdc``, ``perlis_ct_shift.sdc``
   * - ``cells/``
     - ``excluded.txt``, the excluded cell list, and ``cell_list.py``, the script that derives it

The abstracts and timing views of both levels are also committed in ``views/``. The timing
views are written in the flow's constraint mode, so they hold the scan ports' checks and arcs.
Each GDS holds the SRAM ``fakeram_256x64`` as an empty cell, which you replace with the
memory's layout.

Main figures
~~~~~~~~~~~~

Every figure comes from the release build: ``make signoff`` from a clean clone at the release
commit, which rebuilt both levels from their sources (unchanged since ``14a5554``) and ran the
whole sign-off of the lane and then of the top (seed 1) and the project's own checks. The run
record *Release sign-off and hand-off* gives its report lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Sign-off, lane
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 31 checks passed, 3 not applicable
     - lane's run
   * - Sign-off, top
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 32 checks passed, 2 not applicable
     - top's run
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - testbench ``workload``
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - testbench ``session``
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - testbench ``session``
   * - Setup, every mode and corner
     - 0 or more
     - lane +122.2 ps, top +114.7 ps (lanes by their timing views)
     - lane's and top's runs
   * - Hold, every mode and corner
     - 0 or more
     - lane +8.4 ps, top +6.2 ps
     - lane's and top's runs
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +86.7 ps (``func``, SS), hold +6.0 ps (both modes, FF)
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 416.8 ps at SS (327.0 ps at TT, 278.0 ps at FF)
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 64.7 ps and 33.1 ps at SS
     - ``make check-clock``
   * - SLVT share at the routed top
     - at most 35%
     - 2.6% of 183,741 logic cells
     - ``make check-vt``
   * - Excluded cells, every netlist and routed layout
     - 0
     - 0 in both levels' synthesized and final netlists and final DEFs
     - ``make check-excluded``
   * - Static IR drop
     - lane 0.3%, top 1.7%, together 2%
     - lane 0.104%, top 0.480%, together 0.584%
     - lane's and top's runs, ``make check-ir``
   * - Lane utilization at placement
     - 52%, within a point
     - 52.3% (53.5% after placement repair, 54.8% routed)
     - ``make check-floorplan-lane``, lane's run
   * - Channel width
     - at most 12 um
     - 11.88 um (north, centre and south), 11.72 um between lanes
     - ``make check-final-top``
   * - Die area
     - lane at most 11,550 um2, top at most 137,900 um2
     - lane 11,348 um2, top 135,491 um2
     - lane's and top's runs
   * - Power, workload at TT
     -
     - 210.5 mW, each lane 24.68 mW
     - top's and lane's runs
   * - DRC
     - 0
     - 0 in the windows judged
     - lane's and top's runs
   * - Scan shift through every chain
     - every chain
     - 192 chains of the top with its lanes, 20 of the lane
     - ``make check-scan-top``, ``make check-scan-lane``
   * - Top's own views against the routed top
     - the larger of 5 ps and 1% an arc
     - pins and FF view equal; SS view 8.0 ps optimistic on the rising hold check of
       ``desc1_data[33]``
     - ``make check-top-views``

Known limits
~~~~~~~~~~~~

* ``fakeram_256x64`` has a typical timing view only. Sign-off derates it by 10% at every
  corner, so every timing figure through an SRAM, the clock insertion at the SRAM pins, the
  power and the static drops are estimates.
* The DRC deck runs on sampled windows of each die: 36 of the lane's 132 windows and 287 of
  the top's 1,431 (a fifth). ``signoff run --seed`` draws other windows; runs with seeds 1 and 2
  were clean at both levels. Markers in the rules that the kit's stock blocks break too are
  counted but not judged (28,309 in 12 rules in the lane, about 431,000 in 14 rules in the top).
* The top's Liberty views leave out an inverting path in one hold arc: the rising hold check
  of ``desc1_data[33]`` is 8.0 ps optimistic at SS and 3.3 ps at FF. Hold that pin to 175.8 ps
  at SS and to the FF view plus 3.3 ps.
* Mutants that survive, each traced in the run record *Closure of both levels*: a lane event
  counter's upper half, which needs 65,536 or 2\ :sup:`24` events of one counter, longer than
  the testbench's budget allows; the clock of lane queue entry 6's gate inverted, which writes
  the same data half a cycle early where nobody reads it; a lane's ``miss_data`` changing while
  its valid is low, which nothing reads; and the first preference of a miss merge stage after
  reset, which changes an order between lanes that the specification leaves free.

Open items
~~~~~~~~~~

* The top view check fails on the one arc above (``signoff/pending``).
