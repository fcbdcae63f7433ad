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
     - 183,639
     - 95.3%
     - 2.7%
     - 1.9%
   * - All cells, with fill, decap and taps
     - 552,270
     - 96.2%
     - 2.3%
     - 1.6%
   * - Clock-tree cells
     - 2,511
     - 1.0%
     - 14.0%
     - 85.0%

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
     - 377.4
     - 363.6
     - 350.7
   * - SS
     - lane registers
     - 44,256
     - 415.3
     - 402.2
     - 390.0
   * - SS
     - lane SRAM pins
     - 32
     - 421.8
     - 415.1
     - 410.4
   * - TT
     - top registers
     - 8,044
     - 304.3
     - 292.0
     - 282.0
   * - TT
     - lane registers
     - 44,256
     - 325.4
     - 314.3
     - 303.6
   * - TT
     - lane SRAM pins
     - 32
     - 330.2
     - 324.2
     - 320.2
   * - FF
     - top registers
     - 8,044
     - 266.6
     - 254.5
     - 243.5
   * - FF
     - lane registers
     - 44,256
     - 275.9
     - 265.7
     - 255.8
   * - FF
     - lane SRAM pins
     - 32
     - 280.0
     - 274.1
     - 270.4

The insertion is 421.8 ps at SS against the cap of 595 ps, at an SRAM clock pin of a lane.
The skew over all sinks is 71.1 ps at SS, 48.2 ps at TT and 36.5 ps at FF, against 100 ps, and
at most 25.6 ps within one lane, against 80 ps. The top's own registers lead the lanes'
registers by about 40 ps at SS on their means, which keeps the links from the lanes free of
hold buffers. If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to
the means. Every figure that ends at an SRAM pin or passes through one rests on the SRAM's
typical-only view and is an estimate.

Runs
----

The figures come from the routed top and lane built at commit ``66d8b29``, the layouts of the
second whole sign-off runs. The flavour shares were counted by
``scripts/vt_share.py`` (``make check-vt``) and ``scripts/clock_cells.py`` on the routed DEFs.
The insertion, latest pin and skews come from ``scripts/clock_insertion.tcl`` (``make
check-clock``), and the split by kind of sink from ``scripts/clock_sinks.tcl`` (``make
clock-note``), both on the flat routed top at each corner.
