Perlis-CT note for the clock owner
==================================

Perlis-CT takes the core clock ``clk`` at one pin on its south edge, at x = 243.0 um, below
the middle of its lane array. Inside the block a trunk of SLVT buffers brings it to the
``clk`` pins of the eight lanes in the centre channel with equal branches, and a tree from the
block's centre clocks the top's own registers slightly ahead of the lanes' registers. Each lane
has its own tree, which hangs its four SRAM clock pins on the register tree. The ring clock
``ring_clk`` reaches only the register ring and is asynchronous to ``clk``.

Threshold flavours
------------------

The shares are taken over the routed top with each lane counted eight times. Logic cells are
every standard cell but fill, decap and taps. Clock-tree cells are the cells that drive a clock
net: buffers, inverters and clock gates, on both clocks.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - RVT
     - LVT
     - SLVT
   * - Logic cells
     - 185,826
     - 94.5%
     - 3.4%
     - 2.2%
   * - All cells, with fill, decap and taps
     - 552,879
     - 95.1%
     - 3.0%
     - 1.9%
   * - Clock-tree cells
     - 2,536
     - 1.2%
     - 13.6%
     - 85.2%

The limit for SLVT is 35% of the instances. The clock tree's SLVT cells are buffers
(``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``). Its clock gates are LVT and RVT ``ICG``
cells, because the cell list excludes SLVT flops, latches and clock gates. The 32 SRAMs are left
out of the counts.

Insertion delay
---------------

The arrivals below run from the ``clk`` pin, driven by ``BUFx4_ASAP7_75t_R``, to the clock pins
of the registers and SRAMs. They are late arrivals with the 5% late derate, measured on the flat
routed top with the lanes read as their own netlists and extractions, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Pins
     - Latest (ps)
     - Mean (ps)
     - Earliest (ps)
   * - SS
     - top registers
     - 8,044
     - 391.7
     - 377.0
     - 365.0
   * - SS
     - lane registers
     - 44,256
     - 418.5
     - 402.3
     - 386.5
   * - SS
     - lane SRAM pins
     - 32
     - 429.3
     - 413.9
     - 402.5
   * - TT
     - top registers
     - 8,044
     - 310.7
     - 298.6
     - 289.4
   * - TT
     - lane registers
     - 44,256
     - 330.4
     - 314.6
     - 301.7
   * - TT
     - lane SRAM pins
     - 32
     - 339.1
     - 324.7
     - 313.8
   * - FF
     - top registers
     - 8,044
     - 271.2
     - 257.2
     - 245.3
   * - FF
     - lane registers
     - 44,256
     - 281.7
     - 266.0
     - 253.4
   * - FF
     - lane SRAM pins
     - 32
     - 289.5
     - 275.4
     - 264.7

The insertion is 429.3 ps at SS against the cap of 595 ps, at an SRAM clock pin of ``u_lane2``.
The skew over all sinks is 64.3 ps at SS, 49.7 ps at TT and 44.2 ps at FF, against 100 ps, and
at most 31.1 ps within one lane, against 80 ps. The lanes of the east half (``u_lane2``,
``u_lane3``, ``u_lane6`` and ``u_lane7``) are clocked about 10 ps later than those of the west
half. If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to
the means. Every figure that ends at an SRAM pin or passes through one rests on the SRAM's
typical-only view and is an estimate.

Runs
----

The figures come from the routed top that ``make route-top`` builds with the M8 and M9 straps
under the bumps, and from the routed lane of the same build. The flavour shares were counted by
``scripts/vt_share.py`` (``make check-vt``) and ``scripts/clock_cells.py`` on the routed DEFs.
The insertion, latest pin and skews come from ``scripts/clock_insertion.tcl`` (``make
check-clock``), and the split by kind of sink from ``scripts/clock_sinks.tcl`` (``make
clock-note``), both on the flat routed top at each corner.
