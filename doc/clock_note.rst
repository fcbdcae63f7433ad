Perlis-CT note for the clock owner
==================================

Perlis-CT takes the core clock ``clk`` at one pin on its south edge, at x = 242.6 um, below the
middle of its lane array. Inside the block a trunk of SLVT buffers brings it to the ``clk`` pins
of the eight lanes in the centre channel with equal branches, and a tree from the block's centre
clocks the top's own registers a little ahead of the lanes' registers. Each lane has its own
register tree. A lane's four SRAM clock pins sit behind four LVT clock gates, one for each
macro, which pass the clock only in the cycles that access the macro and take their test enable
from ``scan_en``. Each gate stands beside its macro's clock pin and hangs on the grandparent of
the leaf buffer nearest the macro, the net two levels above that leaf. The lane's clock tree
stage chooses the gate's drive among ``ICGx3``, ``ICGx4`` and ``ICGx5`` so that the macro's clock
pin lands nearest 2 ps after the mean of the lane's registers at SS with placement wires, the
offset that the Perlis-CT specification derives at 1 GHz (section "SRAM clock pins"). The spare
flops, 20 in each lane and 83 at the top, are clocked from the clock root without a clock gate
and count among the registers below. The ring clock ``ring_clk`` reaches only the register ring
and is asynchronous to ``clk``.

Every figure below was measured on the layouts built from the sources of ``4c73e31``, which mend
the reset entry of release 3.0 and lay both levels out anew. Each level has one layout, closed at
1 GHz and signed off at 850 MHz and 1 GHz. The figures come from ``make check-clock``, ``make
check-vt``, ``make clock-note`` and ``make sram-gates-lane`` on a working build of those sources.
Its routed DEF of each level equals byte for byte that of the release build, ``make signoff``
from a clean clone of ``8658aad``, which differs from ``4c73e31`` in records and documents only. In the release
build (summary in ``runs/signoff/make_signoff_8658aad.txt``) ``make check-clock`` and ``make
check-vt`` gave the same figures, report for report. A clock arrival does not depend on the
period, and ``make check-clock`` and ``make clock-note`` ran at both grades and gave the same
figures at every corner, so each table below holds for both grades.

Threshold flavours
------------------

The shares are taken over the routed top with each lane counted eight times, by ``make
check-vt`` (``scripts/vt_share.py``) and, for the clock tree, by ``scripts/clock_cells.py`` in
``make clock-note``. Logic cells are every standard cell but fill, decap and taps. Clock-tree
cells are the cells that drive a clock net: buffers, inverters and clock gates, on both clocks.
The 32 SRAMs are left out.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - RVT
     - LVT
     - SLVT
   * - Logic cells
     - 193,790
     - 158,328 (81.7%)
     - 23,358 (12.1%)
     - 12,104 (6.2%)
   * - All cells, with fill, decap and taps
     - 552,876
     - 473,445 (85.6%)
     - 51,568 (9.3%)
     - 27,863 (5.0%)
   * - Clock-tree cells
     - 2,667
     - 125 (4.7%)
     - 445 (16.7%)
     - 2,097 (78.6%)

SLVT is 6.2% of the logic cells, against the specification's limit of 35% of the instances. Each
lane drives its clock nets from 275 cells and the top from 467 of its own. The clock tree's 2,097
SLVT cells are buffers (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``), and one RVT
``BUFx2`` of the top is its only other buffer. Its 569 clock gates are ICG cells, 445 LVT and 124
RVT, because the cell list excludes SLVT flops, latches and clock gates. The LVT gates include
the 32 gates of the SRAMs (8 ``ICGx3`` and 24 ``ICGx5``).

Insertion delay and skew
------------------------

The arrivals run from the ``clk`` pin, driven by ``BUFx4_ASAP7_75t_R``, to the clock pins of
the registers and SRAMs. They are late arrivals with the 5% late derate, measured by ``make
check-clock`` on the flat routed top with the lanes read as their own netlists and
extractions, in the functional mode. The insertion of a level is its latest pin, and its skew
the spread of its pins. The pins of the top include its 83 spare flops, and those of each lane
its 4 SRAM clock pins and its 20 spare flops. The check ran once for each grade, with these
results:

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Insertion (ps)
     - Skew overall (ps)
     - Worst skew in a lane (ps)
   * - 850 MHz (1,176 ps)
     - SS
     - 441.7
     - 83.5
     - 42.1
   * -
     - TT
     - 351.2
     - 64.4
     - 31.5
   * -
     - FF
     - 309.9
     - 62.2
     - 26.8
   * - 1 GHz (1,000 ps)
     - SS
     - 441.7
     - 83.5
     - 42.1
   * -
     - TT
     - 351.2
     - 64.4
     - 31.5
   * -
     - FF
     - 309.9
     - 62.2
     - 26.8

The two grades agree to the tenth of a picosecond, and at both grades the check gave the same
insertion and skew for every level, as below.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - Insertion SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew SS (ps)
     - TT (ps)
     - FF (ps)
   * - top's own registers
     - 8,185
     - 431.2
     - 351.2
     - 309.9
     - 73.1
     - 64.4
     - 62.2
   * - ``u_lane0``
     - 5,558
     - 441.4
     - 342.9
     - 288.9
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane1``
     - 5,558
     - 441.6
     - 343.1
     - 289.0
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane2``
     - 5,558
     - 437.0
     - 339.2
     - 285.5
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane3``
     - 5,558
     - 435.9
     - 338.2
     - 284.5
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane4``
     - 5,558
     - 441.5
     - 343.0
     - 289.0
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane5``
     - 5,558
     - 441.7
     - 343.2
     - 289.1
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane6``
     - 5,558
     - 437.0
     - 339.1
     - 285.4
     - 42.1
     - 31.5
     - 26.8
   * - ``u_lane7``
     - 5,558
     - 436.0
     - 338.3
     - 284.6
     - 42.1
     - 31.5
     - 26.8
   * - all sinks
     - 52,649
     - 441.7
     - 351.2
     - 309.9
     - 83.5
     - 64.4
     - 62.2

The insertion is 441.7 ps at SS against the specification's cap of 595 ps, at the clock pin of
SRAM D in ``u_lane5`` (``u_cache.u_sram_d.u_macro``), so it is an estimate. The latest register
at SS, at 431.2 ps, is ``u_miss_merge.g_chain[1].u_stage.out_data[65]`` in the top's miss merge,
and that register is the latest pin at TT and FF.

The skew over all sinks is at most 83.5 ps, against 100 ps, and within one lane at most 42.1 ps,
against 80 ps. At every corner the latest pin of every lane is the clock pin of SRAM D. The
earliest pin of every lane is the spare flop ``spare_013_flop_1`` at SS and
``u_queue.g_entry[6].entry[156]`` at TT and FF. The earliest pin over all sinks is a register of
the top, in ``u_miss_merge`` at SS and in ``u_rob`` at TT and FF. The skew within each lane at
every corner and the skew over all sinks at SS therefore end at an SRAM clock pin and are
estimates.

SRAM clock gates
----------------

Every lane is the same layout, so every lane has the same gates. The lane's clock tree stage
put each gate two levels above the leaf buffer nearest its macro, and its log gives these drives
and offsets:

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate
     - Offset chosen with placement wires at SS
   * - ``u_cache.u_sram_a``
     - ``ICGx5``, LVT
     - 5.2 ps after the registers' mean
   * - ``u_cache.u_sram_b``
     - ``ICGx5``, LVT
     - 12.2 ps after it
   * - ``u_cache.u_sram_c``
     - ``ICGx3``, LVT
     - 5.8 ps after it
   * - ``u_cache.u_sram_d``
     - ``ICGx5``, LVT
     - 36.4 ps after it

For ``u_sram_a``, ``u_sram_b`` and ``u_sram_d`` the strongest gate on the grandparent was the
earliest of the six choices, so none came nearer 2 ps. ``make sram-gates-lane`` on the routed
lane gave these late arrivals, in ps. It reads the lane alone, without the top's trunk, at the
flow's grade of 1 GHz. The rows of the SRAM clock pins rest on the SRAM's typical-only view and
are estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - SS
     - the lane's registers (5,554, spare flops included)
     - 183.5
     - 193.2
     - 212.6
   * - SS
     - the lane's SRAM clock pins (4)
     - 197.2
     - 212.9
     - 225.6
   * - TT
     - the lane's registers (5,554)
     - 136.1
     - 144.0
     - 158.3
   * - TT
     - the lane's SRAM clock pins (4)
     - 142.6
     - 156.7
     - 167.6
   * - FF
     - the lane's registers (5,554)
     - 109.9
     - 117.8
     - 129.6
   * - FF
     - the lane's SRAM clock pins (4)
     - 113.5
     - 126.4
     - 136.7

The SRAM pins' mean follows the registers' mean by 19.7 ps at SS, 12.7 ps at TT and 8.6 ps at
FF. At every corner the latest SRAM pin arrives after the latest register, by 13.0 ps at SS,
9.3 ps at TT and 7.1 ps at FF, and widens the lane's skew by as much. The same run gave the
gates' enables at least +106.4 ps of setup at SS at 1 GHz and +103.1 ps of hold at FF.

Mean arrivals for balancing
---------------------------

If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to the
mean arrivals below, which ``make clock-note`` (``scripts/clock_sinks.tcl``) gives by kind of
sink on the same flat top. The registers include the spare flops, 83 of the top's 8,185 and 160
of the lanes' 44,432.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (ps)
     - Lanes' registers, mean (ps)
     - Lanes' SRAM pins, mean (ps)
   * - SS
     - 380.4
     - 406.6
     - 426.3
   * - TT
     - 306.2
     - 317.3
     - 329.9
   * - FF
     - 267.6
     - 268.1
     - 276.7

On their means the top's own registers lead the lanes' registers by 26.2 ps at SS, 11.1 ps at
TT and 0.5 ps at FF. The lanes' SRAM pins follow the lanes' registers by 19.7 ps at SS, 12.6 ps
at TT and 8.6 ps at FF. Every figure that ends at an SRAM pin rests on the SRAM's
typical-only view and is an estimate.

Change from releases 2.1 and 3.0
---------------------------------

Release 3.0 lays both levels out anew, with the lane's SRAM pins aimed at 2 ps after the
registers' mean in place of 8 ps. Release 2.1 kept the clock tree of release 2.0, whose figures
were measured by the same commands on the layouts of ``c8b4681``. The figures of release 3.0
were measured on its layouts, commit ``2eb4551``. The sources of ``4c73e31`` lay both levels
out anew once more, with the same aim of 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - ``4c73e31``
   * - Insertion at SS
     - 415.2 ps, at an SRAM clock pin
     - 411.1 ps, at a register
     - 441.7 ps, at an SRAM clock pin
   * - Skew at SS, overall and within a lane
     - 65.6 and 22.9 ps
     - 41.4 and 17.1 ps
     - 83.5 and 42.1 ps
   * - SLVT share of the logic cells
     - 4.0% of 189,269
     - 7.1% of 194,619
     - 6.2% of 193,790
   * - SRAM pins' mean after the lane registers' mean at SS
     - +8.5 ps
     - +2.4 ps
     - +19.7 ps
   * - Gates of ``u_sram_a`` to ``u_sram_d``
     - ``ICGx3``, ``ICGx4``, ``ICGx3``, ``ICGx5``
     - ``ICGx3``, ``ICGx4``, ``ICGx5``, ``ICGx5``
     - ``ICGx5``, ``ICGx5``, ``ICGx3``, ``ICGx5``

If you balanced to the means of release 2.1 or 3.0, balance to the mean arrivals above instead.
The top's registers now lead the lanes' registers by 26.2 ps at SS, where they led by 15.8 ps in
release 3.0 and by 23.6 ps in release 2.1.
