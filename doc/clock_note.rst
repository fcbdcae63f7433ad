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

Every figure below was measured on the layouts of release 3.0, commit ``2eb4551``, which equal
byte for byte those built from ``d9c9f30``. Each level has one layout, closed at 1 GHz and signed
off at 850 MHz and 1 GHz. The insertion, the skews and the SLVT share of the logic cells come from
``make check-clock`` and ``make check-vt`` in the release build, ``make signoff`` from a clean
clone of ``2eb4551`` (its summary is ``runs/signoff/make_signoff_2eb4551.txt``). The tables by
level and by kind of sink and the other figures come from ``make check-clock``, ``make check-vt``,
``make clock-note`` and ``make sram-gates-lane`` in a fresh clone of ``d9c9f30``, where the first
two gave the release build's figures again. A clock arrival does not depend on the period, and ``make
check-clock`` and ``make clock-note`` ran at both grades and gave the same figures at every
corner, so each table below holds for both grades.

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
     - 194,619
     - 162,182 (83.3%)
     - 18,551 (9.5%)
     - 13,886 (7.1%)
   * - All cells, with fill, decap and taps
     - 558,895
     - 484,086 (86.6%)
     - 43,632 (7.8%)
     - 31,177 (5.6%)
   * - Clock-tree cells
     - 2,692
     - 128 (4.8%)
     - 442 (16.4%)
     - 2,122 (78.8%)

SLVT is 7.1% of the logic cells, against the specification's limit of 35% of the instances. Each
lane drives its clock nets from 270 cells and the top from 532 of its own. The clock tree's 2,122
SLVT cells are buffers (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``), and one RVT
``BUFx2`` of the top is its only other buffer. Its 569 clock gates are ICG cells, 442 LVT and 127
RVT, because the cell list excludes SLVT flops, latches and clock gates. The LVT gates include
the 32 gates of the SRAMs (8 ``ICGx3``, 8 ``ICGx4`` and 16 ``ICGx5``).

Insertion delay and skew
------------------------

The arrivals run from the ``clk`` pin, driven by ``BUFx4_ASAP7_75t_R``, to the clock pins of
the registers and SRAMs. They are late arrivals with the 5% late derate, measured by ``make
check-clock`` on the flat routed top with the lanes read as their own netlists and
extractions, in the functional mode. The insertion of a level is its latest pin, and its skew
the spread of its pins. The pins of the top include its 83 spare flops, and those of each lane
its 4 SRAM clock pins and its 20 spare flops. The release build ran the check once for each
grade, with these results:

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Insertion (ps)
     - Skew overall (ps)
     - Worst skew in a lane (ps)
   * - 850 MHz (1,176 ps)
     - SS
     - 411.1
     - 41.4
     - 17.1
   * -
     - TT
     - 323.6
     - 32.6
     - 15.2
   * -
     - FF
     - 280.3
     - 31.3
     - 16.4
   * - 1 GHz (1,000 ps)
     - SS
     - 411.1
     - 41.4
     - 17.1
   * -
     - TT
     - 323.6
     - 32.6
     - 15.2
   * -
     - FF
     - 280.3
     - 31.3
     - 16.4

The two grades agree to the tenth of a picosecond. The check in the second clone gave the same
figures, and at both grades the same insertion and skew for every level, as below.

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
     - 8,177
     - 407.7
     - 323.6
     - 280.3
     - 37.9
     - 32.6
     - 31.3
   * - ``u_lane0``
     - 5,556
     - 410.9
     - 322.0
     - 274.7
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane1``
     - 5,556
     - 411.1
     - 322.2
     - 274.9
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane2``
     - 5,556
     - 406.7
     - 317.9
     - 270.7
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane3``
     - 5,556
     - 406.3
     - 317.6
     - 270.4
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane4``
     - 5,556
     - 411.0
     - 322.1
     - 274.8
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane5``
     - 5,556
     - 411.0
     - 322.1
     - 274.8
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane6``
     - 5,556
     - 406.6
     - 317.8
     - 270.6
     - 17.1
     - 15.2
     - 16.4
   * - ``u_lane7``
     - 5,556
     - 406.4
     - 317.7
     - 270.5
     - 17.1
     - 15.2
     - 16.4
   * - all sinks
     - 52,625
     - 411.1
     - 323.6
     - 280.3
     - 41.4
     - 32.6
     - 31.3

The insertion is 411.1 ps at SS against the specification's cap of 595 ps, at a register of
``u_lane1`` (``u_queue.input_packet[18]``). At TT and FF the latest pin is a register of the top's
miss merge (``u_miss_merge.g_column[1].u_stage.second_data[65]`` at TT,
``u_miss_merge.g_link[5].u_receiver.g_entry[0].stored[0]`` at FF).

The skew over all sinks is at most 41.4 ps, against 100 ps, and within one lane at most 17.1 ps,
against 80 ps. At SS the latest pin of every lane is ``u_queue.input_packet[18]`` and at TT and
FF ``u_handshake_reset.second_stage``. The earliest pin of every lane is a register of
``u_miss`` at SS and TT and of ``u_queue`` at FF. No SRAM clock pin is the latest or the earliest
pin of its lane at any corner. The earliest pin over all sinks is a register of the top, in
``u_miss_merge`` at SS and in ``u_rob`` at TT and FF.

SRAM clock gates
----------------

Every lane is the same layout, so every lane has the same gates. The lane's clock tree stage of
``d9c9f30`` put each gate two levels above the leaf buffer nearest its macro, and its log gives
these drives and offsets:

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate
     - Offset chosen with placement wires at SS
   * - ``u_cache.u_sram_a``
     - ``ICGx3``, LVT
     - 2.4 ps after the registers' mean
   * - ``u_cache.u_sram_b``
     - ``ICGx4``, LVT
     - 1.7 ps after it
   * - ``u_cache.u_sram_c``
     - ``ICGx5``, LVT
     - 0.8 ps after it
   * - ``u_cache.u_sram_d``
     - ``ICGx5``, LVT
     - 13.6 ps after it

For ``u_sram_d`` the strongest gate on the grandparent was the earliest of the six choices, so
none came nearer 2 ps. ``make sram-gates-lane`` on the routed lane gave these late arrivals, in
ps. It reads the lane alone, without the top's trunk, at the flow's grade of 1 GHz. The rows of
the SRAM clock pins rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - SS
     - the lane's registers (5,552, spare flops included)
     - 176.3
     - 184.5
     - 193.4
   * - SS
     - the lane's SRAM clock pins (4)
     - 182.2
     - 186.9
     - 190.4
   * - TT
     - the lane's registers (5,552)
     - 130.0
     - 137.5
     - 145.1
   * - TT
     - the lane's SRAM clock pins (4)
     - 133.3
     - 136.5
     - 139.5
   * - FF
     - the lane's registers (5,552)
     - 104.8
     - 112.4
     - 121.3
   * - FF
     - the lane's SRAM clock pins (4)
     - 107.1
     - 109.6
     - 112.5

The SRAM pins' mean follows the registers' mean by 2.4 ps at SS, and leads it by 1.0 ps at TT
and 2.8 ps at FF. At every corner the SRAM pins lie inside the registers' spread, so they widen
no lane's skew. The same run gave the gates' enables at least +85.4 ps of setup at SS at 1 GHz
and +128.1 ps of hold at FF.

Mean arrivals for balancing
---------------------------

If you balance the parser and policy blocks on the shared root to Perlis-CT, balance to the
mean arrivals below, which ``make clock-note`` (``scripts/clock_sinks.tcl``) gives by kind of
sink on the same flat top. The registers include the spare flops, 83 of the top's 8,177 and 160
of the lanes' 44,416.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (ps)
     - Lanes' registers, mean (ps)
     - Lanes' SRAM pins, mean (ps)
   * - SS
     - 384.0
     - 399.8
     - 402.3
   * - TT
     - 304.4
     - 312.3
     - 311.3
   * - FF
     - 262.5
     - 263.8
     - 260.9

On their means the top's own registers lead the lanes' registers by 15.8 ps at SS, 7.9 ps at TT
and 1.3 ps at FF. The lanes' SRAM pins follow the lanes' registers by 2.5 ps at SS, and lead
them by 1.0 ps at TT and 2.9 ps at FF. Every figure that ends at an SRAM pin rests on the SRAM's
typical-only view and is an estimate.

Change from release 2.1
-----------------------

Release 3.0 lays both levels out anew, with the lane's SRAM pins aimed at 2 ps after the
registers' mean in place of 8 ps. Release 2.1 kept the clock tree of release 2.0, whose figures
were measured by the same commands on the layouts of ``c8b4681``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Insertion at SS
     - 415.2 ps, at an SRAM clock pin
     - 411.1 ps, at a register
   * - Skew at SS, overall and within a lane
     - 65.6 and 22.9 ps
     - 41.4 and 17.1 ps
   * - SLVT share of the logic cells
     - 4.0% of 189,269
     - 7.1% of 194,619
   * - SRAM pins' mean after the lane registers' mean at SS
     - +8.5 ps
     - +2.4 ps
   * - Gates of ``u_sram_a`` to ``u_sram_d``
     - ``ICGx3``, ``ICGx4``, ``ICGx3``, ``ICGx5``
     - ``ICGx3``, ``ICGx4``, ``ICGx5``, ``ICGx5``

If you balanced to the means of release 2.1, balance to the mean arrivals above instead. The
top's registers now lead the lanes' registers by 15.8 ps at SS, where they led by 23.6 ps.
