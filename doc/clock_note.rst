Perlis-CT note for the clock owner
==================================

Perlis-CT takes the core clock ``clk`` at one pin on its south edge, at x = 243.0 um, below
the middle of its lane array. Inside the block a trunk of SLVT buffers brings it to the
``clk`` pins of the eight lanes in the centre channel with equal branches, and a tree from the
block's centre clocks the top's own registers slightly ahead of the lanes' registers. Each lane
has its own tree, which hangs its four SRAM clock pins on the register tree. The ring clock
``ring_clk`` reaches only the register ring and is asynchronous to ``clk``.

Every figure below was measured on the layouts built from the sources of commit ``14a5554``.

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
     - 183,741
     - 93.7%
     - 3.7%
     - 2.6%
   * - All cells, with fill, decap and taps
     - 555,219
     - 94.6%
     - 3.1%
     - 2.2%
   * - Clock-tree cells
     - 2,497
     - 2.7%
     - 12.4%
     - 84.9%

SLVT is 2.6% of the logic cells, against the limit of 35% of the instances. The clock tree's
SLVT cells are buffers (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``). Its clock gates are
LVT and RVT ``ICG`` cells, because the cell list excludes SLVT flops, latches and clock gates.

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
     - 382.0
     - 310.0
     - 272.4
     - 29.9
     - 28.0
     - 33.1
   * - ``u_lane0``
     - 5,536
     - 415.6
     - 325.8
     - 276.6
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane1``
     - 5,536
     - 414.8
     - 325.1
     - 276.0
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane2``
     - 5,536
     - 416.8
     - 327.0
     - 278.0
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane3``
     - 5,536
     - 415.8
     - 326.2
     - 277.2
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane4``
     - 5,536
     - 415.7
     - 325.8
     - 276.7
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane5``
     - 5,536
     - 414.9
     - 325.1
     - 276.0
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane6``
     - 5,536
     - 416.7
     - 327.0
     - 277.9
     - 33.1
     - 28.4
     - 26.4
   * - ``u_lane7``
     - 5,536
     - 415.9
     - 326.3
     - 277.3
     - 33.1
     - 28.4
     - 26.4
   * - all sinks
     - 52,332
     - 416.8
     - 327.0
     - 278.0
     - 64.7
     - 45.1
     - 38.6

The insertion is 416.8 ps at SS against the cap of 595 ps, at the SRAM clock pin of
``u_lane2``'s ``u_cache.u_sram_d``, which is also the latest pin at TT and FF. The skew over
all sinks is at most 64.7 ps, against 100 ps, and within one lane at most 33.1 ps, against
80 ps.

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
     - 364.1
     - 394.8
     - 408.2
   * - TT
     - 291.2
     - 307.9
     - 318.6
   * - FF
     - 252.9
     - 259.7
     - 269.1

On their means the top's own registers lead the lanes' registers by 30.7 ps at SS, 16.7 ps at
TT and 6.8 ps at FF. Every figure that ends at an SRAM pin rests on the SRAM's typical-only
view and is an estimate.
