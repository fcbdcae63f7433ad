Perlis-CT note for the clock owner
==================================

Perlis-CT takes the core clock ``clk`` at one pin on its south edge, at x = 243.0 um, below the
middle of its lane array. Inside the block a trunk of SLVT buffers brings it to the ``clk`` pins
of the eight lanes in the centre channel with equal branches, and a tree from the block's centre
clocks the top's own registers within a few picoseconds of the lanes' registers. Each lane has
its own register tree. A lane's four SRAM clock pins sit behind four LVT ``ICGx4`` clock gates,
one for each macro, which pass the clock only in the cycles that access the macro and take their
test enable from ``scan_en``. Each gate hangs on the net that drives a leaf buffer of the lane's
register tree and stands beside its macro's clock pin. Its output arrives about 40 ps after the
lane's registers at SS, not at their depth of the tree (see `Insertion delay and skew`_). The
ring clock ``ring_clk`` reaches only the register ring and is asynchronous to ``clk``.

Every figure below was measured on the layouts built from the sources of commit ``e426b5d``.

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
     - 185,869
     - 92.8%
     - 4.9%
     - 2.3%
   * - All cells, with fill, decap and taps
     - 553,041
     - 93.6%
     - 4.5%
     - 1.9%
   * - Clock-tree cells
     - 2,527
     - 3.9%
     - 18.8%
     - 77.4%

SLVT is 2.3% of the logic cells, against the limit of 35% of the instances. The clock tree's
SLVT cells are buffers (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``). Its 571 clock gates
are LVT and RVT ``ICG`` cells, because the cell list excludes SLVT flops, latches and clock
gates. The 474 LVT gates include the 32 ``ICGx4`` gates of the SRAMs.

Insertion delay and skew
------------------------

The arrivals run from the ``clk`` pin, driven by ``BUFx4_ASAP7_75t_R``, to the clock pins of
the registers and SRAMs. They are late arrivals with the 5% late derate, measured by ``make
check-clock`` on the flat routed top with the lanes read as their own netlists and
extractions, in the functional mode. The insertion of a level is its latest pin, and its skew
the spread of its pins.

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
     - 8,044
     - 400.6
     - 321.0
     - 279.1
     - 40.0
     - 37.0
     - 35.4
   * - ``u_lane0``
     - 5,536
     - 434.3
     - 331.4
     - 274.9
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane1``
     - 5,536
     - 433.8
     - 331.0
     - 274.4
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane2``
     - 5,536
     - 433.5
     - 330.5
     - 273.8
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane3``
     - 5,536
     - 434.1
     - 331.1
     - 274.4
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane4``
     - 5,536
     - 434.3
     - 331.5
     - 275.0
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane5``
     - 5,536
     - 433.9
     - 331.1
     - 274.5
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane6``
     - 5,536
     - 433.4
     - 330.4
     - 273.7
     - 67.2
     - 44.4
     - 31.6
   * - ``u_lane7``
     - 5,536
     - 434.2
     - 331.1
     - 274.5
     - 67.2
     - 44.4
     - 31.6
   * - all sinks
     - 52,332
     - 434.3
     - 331.5
     - 279.1
     - 73.7
     - 47.6
     - 36.9

The insertion is 434.3 ps at SS against the cap of 595 ps, at the SRAM clock pin of
``u_lane4``'s ``u_cache.u_sram_d``, which is also the latest pin at TT. At FF the latest pin is
a register of the top (``u_miss_merge.g_link[1].u_receiver.g_entry[0].stored[69]``). On the
layouts of release 1.0 the same command gave 416.8 ps at SS. The insertion rose because the
SRAMs are now clocked through their gates.

The skew over all sinks is at most 73.7 ps, against 100 ps, and within one lane at most 67.2 ps,
against 80 ps. In every lane the latest pin is the clock pin of ``u_cache.u_sram_d`` and the
earliest is a register of ``u_ring_regs``. The lanes' own skew at SS was 33.1 ps on the layouts
of release 1.0. It rose because the SRAM clock pins do not arrive at the registers' depth of the
lane's tree. ``make sram-gates-lane`` on the routed lane gave these late arrivals at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Earliest
     - Mean
     - Latest
   * - the lane's registers (5,532)
     - 159.7
     - 182.4
     - 198.5
   * - the lane's SRAM clock pins (4)
     - 220.8
     - 222.5
     - 226.9

The SRAM pins' mean follows the registers' mean by 40.1 ps at SS (127.3 against 111.1 ps at FF,
16.2 ps), and the latest SRAM pin and the earliest register span the lane's 67.2 ps, while the
registers alone span 38.8 ps.

If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to the
mean arrivals below, which ``make clock-note`` (``scripts/clock_sinks.tcl``) gives by kind of
sink on the same flat top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (ps)
     - Lanes' registers, mean (ps)
     - Lanes' SRAM pins, mean (ps)
   * - SS
     - 381.1
     - 389.4
     - 429.5
   * - TT
     - 299.3
     - 303.2
     - 327.9
   * - FF
     - 256.0
     - 255.7
     - 272.0

On their means the top's own registers lead the lanes' registers by 8.3 ps at SS and 3.9 ps at
TT, and trail them by 0.3 ps at FF. The lanes' SRAM pins follow the lanes' registers by
40.1 ps at SS, 24.7 ps at TT and 16.3 ps at FF. Every figure that ends at an SRAM pin rests on
the SRAM's typical-only view and is an estimate.

Known limit
-----------

Releases 1.1 and 1.2 keep the lane's clock tree described above, with the SRAM clock pins 40 ps
behind the lane's registers at SS and 12.8 ps of the lane's 80 ps skew limit left. The next
clock tree of the lane is to hang each SRAM clock gate one level higher, on the net that drives
the buffer above its leaf buffer, so that the gate's output lands at the registers' depth. The
lane's skew would then fall to about the registers' own spread, and the lanes' SRAM pins' mean
would move about 40 ps earlier at SS, near the lanes' registers' mean. If you balance to the
SRAM pins' mean, expect that move with the next tree. The write-back into the SRAMs, which gains
from the late SRAM clock, would lose about as much of its +54.2 ps setup slack at SS, so that
path is to be timed on the new tree.
