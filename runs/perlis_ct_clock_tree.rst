Clock tree of the top
=====================

The top's clock has two parts. A trunk of its own carries ``clk`` from the port up the channel
between the middle columns to the centre channel, then west and east in equal halves to a
buffer at each lane column, which drives the clk pins of the lane below and the lane above.
The top's own registers get a tree from the tree builder, rooted at the centre of the die, and
the two are balanced by a chain of buffers at the root of whichever starts earlier. The script
is ``flow/top_clock_tree.tcl``. Latencies are at SS, midway between the early and late
arrival, with placement wires. A lane's registers count as the trunk's arrival at its clk pin
plus the lane's own mean latency, written with its views.

The fences held the tree's buffers away from their loads
--------------------------------------------------------

The first tree of the top's registers, from the port, had latencies of 299.4 to 497.2 ps, a
skew of 197.8 ps and up to 309.4 ps of slew at a register. The latest registers were a
reorder-buffer entry at (499, 156) um, whose leaf buffer drove its flops through 56 ps of wire
at a slew of 188 ps. The regions that placed the top's units are
fences, and the legalizer keeps cells of no group out of them, so the tree's buffers were set
down outside the east and west regions, far from their registers. The fences have done their
work once the cells are placed, so the tree's stage now removes them first (``drop_fences``),
and the same tree read a skew of 14.4 ps, from 362.7 to 377.0 ps.

The root at the die's centre
----------------------------

From the port at the south edge the tree has to reach the far corners of the west and east
regions, 500 um away. A root at the centre of the die, fed from a buffer at the port, brought
the registers' mean latency down by about 25 ps in a trial (333.7 against 359.0 ps). Once the
last chain stage had moved to the north end, the tree from the centre came to 382.9 ps, and
balancing it took the trunk to 235.6 ps, over its 230 ps. The tree's upper levels drive wires
of up to 130 um, so its buffers now include SLVT ``BUFx16f`` and ``BUFx24``, with ``BUFx24`` at
the root, which took about 30 ps off in a trial on the same placement (345.6 against
374.7 ps).

Balance and lead
----------------

Before balancing, the trunk reached the lanes' clk pins in 179.5 ps, so the lanes' registers
came 21 ps before the top's. One delay buffer ahead of the trunk's root brought them to
368.3 ps, with the top's registers at 350.0 ps, leading by 18.3 ps. The lead is on purpose
(``BALANCE_LEAD`` = 15 ps, within 8 ps): each lane takes its inputs and launches its outputs no
earlier than its own mean clock, as its port budgets assume, and a small lead of the top's
registers lets both directions meet hold without padding. Balanced the other way, 9 ps late,
every link from a lane needed hold buffers at the 8 ps margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers (ps)
     - Lane registers (ps)
     - Trunk to the lane pins (ps)
     - Spread of the 8 pins (ps)
     - Register tree skew (ps)
   * - Register tree from the port, with fences
     - 299 to 497
     - n/a
     - n/a
     - n/a
     - 197.8
   * - Fences removed, tree from the port, trunk balanced
     - 359.0
     - 350.0
     - 196.8
     - 1.1
     - 15.2
   * - Tree from the die's centre, top leading
     - 355.3
     - 364.7
     - 211.8
     - 1.8
     - 27.2
   * - Last chain stage at the north end
     - 379.7
     - 388.5
     - 235.6
     - 1.5
     - n/a
   * - Largest buffers in the register tree
     - 350.0
     - 368.3
     - 215.5
     - 1.8
     - 15.8

The trunk's 215.5 ps is within the 230 ps that the plan gives it. On the routed top, from its
extraction, the trunk takes 211.3 ps at SS and its eight pins lie within 4.3 ps of each other
(the routing record has all corners).

Not checked
-----------

Insertion and skew across the levels were measured on the top with the lanes' timing views,
not on the flat routed top, which the specification asks for.
