Perlis-CT note for the clock owner
==================================

Perlis-CT takes the core clock ``clk`` at one pin on its south edge, at x = 243.0 um, below the
middle of its lane array. Inside the block a trunk of SLVT buffers brings it to the ``clk`` pins
of the eight lanes in the centre channel with equal branches, and a tree from the block's centre
clocks the top's own registers a little ahead of the lanes' registers. Each lane has its own
register tree. A lane's four SRAM clock pins sit behind four LVT clock gates, one for each
macro, which pass the clock only in the cycles that access the macro and take their test enable
from ``scan_en``. Each gate stands beside its macro's clock pin and hangs on the grandparent of
the leaf buffer nearest the macro, the net two levels above that leaf. In releases 2.0 and 2.1
the lane's clock tree stage chose the gate's drive among ``ICGx3``, ``ICGx4`` and ``ICGx5`` so
that the macro's clock pin landed nearest 8 ps after the mean of the lane's registers at SS, and
in every lane the gates of ``u_sram_a`` and ``u_sram_c`` were ``ICGx3``, that of ``u_sram_b``
``ICGx4`` and that of ``u_sram_d`` ``ICGx5``. Release 3.0 aims at 2 ps, which the Perlis-CT
specification derives again at 1 GHz (section "SRAM clock pins"), and its figures come with its
release build. The spare flops, 20 in each lane and 87 at the top, are clocked from the clock root
without a clock gate and count among the registers below. The ring clock ``ring_clk`` reaches
only the register ring and is asynchronous to ``clk``.

Every figure below was measured on the layouts of the release commit ``c8b4681``, whose lane equals,
byte for byte, the lane built from the sources of ``33b87fe``; the top was laid out again from global
routing (run record *Release 2.0 layout*, section "Hold on verdict_ready's stem"). Release 2.1
changes wires of the lane's logic alone and keeps its clock tree, which its sign-off holds to
that of 2.0. Its release build, ``make signoff`` from a clean clone of ``6062d71``, gave the same
SLVT share, insertion and skew as 2.0 at every corner.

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
     - 189,269
     - 92.5%
     - 3.5%
     - 4.0%
   * - All cells, with fill, decap and taps
     - 559,315
     - 92.1%
     - 3.3%
     - 4.6%
   * - Clock-tree cells
     - 2,568
     - 0.9%
     - 21.3%
     - 77.7%

SLVT is 4.0% of the logic cells, against the limit of 35% of the instances. The clock tree's
1,996 SLVT cells are buffers (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``). Its 571 clock
gates are ICG cells, 548 LVT and 23 RVT, because the cell list excludes SLVT flops, latches and
clock gates. The LVT gates include the 32 gates of the SRAMs (16 ``ICGx3``, 8 ``ICGx4`` and 8
``ICGx5``).

Insertion delay and skew
------------------------

The arrivals run from the ``clk`` pin, driven by ``BUFx4_ASAP7_75t_R``, to the clock pins of
the registers and SRAMs. They are late arrivals with the 5% late derate, measured by ``make
check-clock`` on the flat routed top with the lanes read as their own netlists and
extractions, in the functional mode. The insertion of a level is its latest pin, and its skew
the spread of its pins. The pins of the top include its 87 spare flops, and those of each lane
its 4 SRAM clock pins and its 20 spare flops.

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
     - 8,131
     - 391.3
     - 312.5
     - 271.0
     - 41.7
     - 33.0
     - 30.2
   * - ``u_lane0``
     - 5,556
     - 414.5
     - 319.3
     - 269.4
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane1``
     - 5,556
     - 415.1
     - 319.9
     - 270.0
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane2``
     - 5,556
     - 408.4
     - 313.6
     - 263.8
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane3``
     - 5,556
     - 407.7
     - 313.0
     - 263.2
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane4``
     - 5,556
     - 414.5
     - 319.4
     - 269.5
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane5``
     - 5,556
     - 415.2
     - 320.0
     - 270.1
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane6``
     - 5,556
     - 408.3
     - 313.5
     - 263.7
     - 22.9
     - 13.8
     - 11.4
   * - ``u_lane7``
     - 5,556
     - 407.7
     - 313.0
     - 263.2
     - 22.9
     - 13.8
     - 11.4
   * - all sinks
     - 52,579
     - 415.2
     - 320.0
     - 271.0
     - 65.6
     - 40.5
     - 30.2

The insertion is 415.2 ps at SS against the cap of 595 ps, at the SRAM clock pin of
``u_lane5``'s ``u_cache.u_sram_a``. At TT the latest pin is a register of ``u_lane5``
(``u_queue.previous_signature[13]``), and at FF a register of the top
(``u_miss_merge.g_chain[2].u_stage.out_data[38]``). On the layouts of releases 1.1 and 1.2 the
same command gave 434.3 ps at SS.

The skew over all sinks is at most 65.6 ps, against 100 ps, and within one lane at most 22.9 ps,
against 80 ps. At SS the latest pin of every lane is the clock pin of ``u_cache.u_sram_a`` and
the earliest a register of ``u_verdict``. At TT and FF the latest pin of every lane is a
register of ``u_queue``. The earliest pin over all sinks is a spare flop of the top
(``spare_076_flop_1`` at SS and TT, ``spare_078_flop_1`` at FF).

``make sram-gates-lane`` on the routed lane gave these late arrivals, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - SS
     - the lane's registers (5,552, spare flops included)
     - 180.5
     - 187.9
     - 199.6
   * - SS
     - the lane's SRAM clock pins (4)
     - 190.0
     - 196.4
     - 203.5
   * - TT
     - the lane's registers (5,552)
     - 133.6
     - 140.0
     - 147.4
   * - TT
     - the lane's SRAM clock pins (4)
     - 139.2
     - 142.9
     - 147.3
   * - FF
     - the lane's registers (5,552)
     - 108.1
     - 114.1
     - 119.5
   * - FF
     - the lane's SRAM clock pins (4)
     - 112.1
     - 113.8
     - 116.6

The SRAM pins' mean follows the registers' mean by 8.5 ps at SS and 2.9 ps at TT, and leads it
by 0.3 ps at FF. At SS the latest SRAM pin stands 3.9 ps after the latest register, so the SRAM
pins set the latest pin of each lane at that corner only.

If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to the
mean arrivals below, which ``make clock-note`` (``scripts/clock_sinks.tcl``) gives by kind of
sink on the same flat top. The registers include the spare flops, 87 of the top's 8,131 and 160
of the lanes' 44,416.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (ps)
     - Lanes' registers, mean (ps)
     - Lanes' SRAM pins, mean (ps)
   * - SS
     - 372.2
     - 395.8
     - 404.4
   * - TT
     - 295.1
     - 309.1
     - 312.0
   * - FF
     - 254.3
     - 261.2
     - 260.9

On their means the top's own registers lead the lanes' registers by 23.6 ps at SS, 14.0 ps at TT
and 6.9 ps at FF. The lanes' SRAM pins follow the lanes' registers by 8.6 ps at SS and 2.9 ps at
TT, and lead them by 0.3 ps at FF. Every figure that ends at an SRAM pin rests on the SRAM's
typical-only view and is an estimate.

Change from release 1.2
-----------------------

Release 2.0 moved the lane's SRAM clock pins close to the registers' mean. In releases 1.1 and 1.2
each gate hung on the net that drives the leaf buffer nearest its macro. The SRAM pins then
arrived 40.1 ps after the registers' mean at SS, and the lane's skew was 67.2 ps. On the 2.0
layouts they arrive 8.5 ps after it, and the lane's skew is 22.9 ps. If you balanced to the
lanes' SRAM pins' mean of 1.x, use the table above instead.
