Closure of both levels
======================

The second whole sign-off runs left the top with one failing check, ``electrical``, and flat
timing with one hold miss in shift mode at FF. This record follows both to their causes and
the fixes, and gives the whole sign-off runs of the layouts that followed, built from the
sources of commit ``14a5554``.

Slew on lane 4's miss link
--------------------------

Sign-off had found six pins over the slew limit at SS, worst 0.371 ns against 0.32 ns, all
loads of two nets from ``u_lane4``'s ``miss_data[59]`` and ``miss_data[20]``. In the routed DEF
the first of them left the lane's pin at (114.6, 136.1) um, rose on M7 over lane 4 to the north
channel at y = 259.4 um, crossed on M6 and came back down the gap east of the column to its
load at (127.7, 139.3) um: about 250 um of wire for a span of 13 um.

The lane's 83 miss pins stood on its inner edge, over the last 10 um before its east end. The
pins of lanes 0 and 4 therefore dropped into the centre channel at the same x, and each of their
166 wires had to turn east along the channel into the gap where the column's receivers stand,
across the cut that stream 0 and the install beats use. The global route's congestion report
showed exactly that corner over its adjusted capacity, for example:

::

    violation type: Horizontal congestion
        comment: capacity:23 usage:30 congestion:7
        bbox = (121.4100, 124.8300) - (121.9800, 125.4000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:21 usage:28 congestion:7
        bbox = (123.6900, 134.5200) - (124.2600, 135.0900) on Layer -

A lane only has M1 to M6, all of it obstructed in its abstract, so the only way east for a net
whose channel tracks were taken was M7 over the lane and M6 in the north channel.

The miss pins now stand on the lane's east edge, over its last 10 um toward the inner edge
(``flow/lane_floorplan.tcl``), so they face the receivers directly and no miss wire enters the
centre channel. The first top routed with them stopped in detailed routing on the new pins
(DRT-0073, 664 pins without an access point). The pins are on M4, and the rows of lanes stand
on a grid of two rows (0.54 um), which is no multiple of the M4 pitch (0.048 um): both rows'
pins sat half a pitch off the top's M4 tracks. The top's floorplan now lays its M4 tracks on
the lanes' own, from the bottom row's origin, and checks that the mirrored row agrees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins on the inner edge (``66d8b29``)
     - Pins on the east edge (``14a5554``)
   * - Worst cut of the centre channel, ``make congestion-top``
     - 440 nets (57.7%)
     - 376 nets (49.3%)
   * - Global route after repair: gcell edges over the adjusted capacity
     - 5,537 (6,580 tracks), all with free tracks
     - 2,786 (3,181 tracks), all with free tracks
   * - Of those in the column-0 corner (x 100 to 140 um, y 115 to 150 um)
     - the worst of the report
     - 2 of 1,588 reported
   * - Hold buffers added at global route
     - 3,243
     - 2,746
   * - Sign-off ``electrical`` of the routed top
     - 6 slew pins over, worst 0.371 ns
     - pass, worst slew within the limit at every corner

``runs/perlis_ct_column0.png`` (``make picture-corner``) shows the routed corner: the gap east of
column 0 holds the receivers of lanes 0 and 4 on both sides of the centre channel, and the
channel itself now carries only stream 0, the installs and the clock trunk there.

Electrical ECO stage
~~~~~~~~~~~~~~~~~~~~

The routed top is now written as ``routed.*``. ``make eco-top`` runs sign-off's electrical check
on it (``signoff run ... --only electrical -D layout=routed``), and ``flow/eco.tcl`` reads the
pins over a slew or capacitance limit from that check's reports. It drives each of their nets
from a ``BUFx12f_ASAP7_75t_R`` (checked against the cell list) beside the net's driver, legalizes
the new buffers with every other cell locked, clears the changed nets' wires, routes them again
incrementally and in detail, fills the rows again and writes ``final.*`` as the checkpoint
``12_eco``. A report that names a pin the top does not hold, a failed check whose reports name
no pin, or a router violation after the ECO route stops the stage.

On the closure layout the check passed, and the stage buffered nothing. To see it work, it was
run once on a copy of the routed top with a report that named two long nets (166 um to
``u_lane7/scan_in[10]`` and 147 um to ``_31919_/B2``): it placed two buffers, moved them at most
0.5 um in legalization, and routed the four changed nets to zero router violations in 3.6 s of
detailed routing.

Flat hold at the ring chain's head
----------------------------------

Flat timing in shift mode at FF had read -3.2 ps of hold from ``scan_in[111]`` to
``u_lane3/u_ring_node.held_data[12]/SI``, the head of lane 3's ring chain. The earlier record put
this down to the mean ``ring_clk`` arrival from which the ring budget counts. Measured flat, that
mean is 237.7 ps over the top's 129 ring registers and 238.0 ps over the lanes' 880, so the
budget's reference is the same whichever level's registers are counted. The cause was in the
lane's views: they were written in func mode, where case analysis holds ``scan_in`` and
``scan_en``, so they held no check on any scan input and no arc from any scan output. The top's
shift mode and its hold repair therefore saw no path into a lane's chain heads at all. A query
of the top in sign-off's shift session at FF found no path from ``scan_in[111]``.

Both levels now write their timing views in the flow's mode, with ``scan_en`` and the scan
inputs free. The views then also gave ``scan_en`` a setup check against ``clk`` into every lane,
which the top's flow mode times at the core period. The first top built on them missed setup by
132.5 ps at global route on ``u_lane6/scan_en`` and ``u_lane7/scan_en``, and repair resized
12,000 cells and added 5,579 buffers to reach -17 ps. The lane's flow mode had given
``scan_en`` no budget at all, so its own tree used the whole period. It now gives ``scan_en``
the 560 ps link budget of the lane's other inputs from the top. A first attempt at the top,
which widened ``scan_en``'s window there with a negative maximum input delay, was wrong: the
timer then read -4.2 ns of hold on every clock gate's ``SE`` pin, and it was dropped.

.. list-table::
   :header-rows: 1

   * - Flat timing (``make check-flat-timing``)
     - Before (``66d8b29``)
     - After (``14a5554``)
   * - func SS, setup and hold
     - +33.3 ps, +20.2 ps
     - +86.7 ps, +22.8 ps
   * - func FF, setup and hold
     - +269.2 ps, +8.2 ps
     - +301.2 ps, +6.0 ps
   * - shift SS, hold
     - +20.2 ps
     - +22.8 ps
   * - shift FF, hold
     - -3.2 ps at lane 3's ring chain head
     - +6.0 ps; the chain heads no longer among the ten worst of ``ring_clk``

Whole sign-off runs
-------------------

Both levels were signed off with ``signoff run`` on the layouts of ``14a5554`` (excerpts in
``runs/signoff/``: ``ct_lane_seed1.txt``, ``ct_lane_seed2.txt``, ``perlis_ct_seed1.txt`` and
``perlis_ct_seed2.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold (ps)
     - Notes
   * - ``ct_lane``, seed 1
     - ``SIGNOFF PASS``, 30 checks
     - +122.2, +8.4
     - IR 0.104%; DRC deck on 36 of 132 windows, clean; mutants 29 of 30 and 19 of 20
   * - ``ct_lane``, seed 2
     - ``SIGNOFF PASS``, 31 checks
     - +122.2, +8.4
     - other mutants and DRC windows; survivors 100 and 103 of the control draw
   * - ``perlis_ct``, seed 1
     - ``SIGNOFF FAIL`` on ``levels`` and ``record``
     - +114.7, +6.2
     - it ran while the lane's run was still going, so ``levels`` found no finished lane run
       and the power counted no lane (13.0 mW against 210.6); ``levels`` passed alone
       afterwards (``--only levels``)
   * - ``perlis_ct``, seed 2, ``--record``
     - ``SIGNOFF FAIL`` on ``mutants``
     - +114.7, +6.2
     - every other check passes (30), DRC on 287 of 1,431 windows clean, IR 0.480%; mutants
       25 of 30 caught, 85% needed; figures written to ``runs/signoff.csv``

The top's seed-2 draw left five mutants of 30 uncaught, against four allowed: the window
check's ``below[1]`` stuck at 0, the inverted reset of a ring counter's carry, bit 11 of the
epoch prescaler stuck at 0, the verdict arbiter's preference for odd lanes stuck at 0, and the
clear of a counter's carry stuck at 0. The design and the draw stay as they are; the testbench
got sharper runs instead.

Sharper testbench runs
~~~~~~~~~~~~~~~~~~~~~~

Each survivor of both draws was traced to what the specification lets a test see, and the
runs were extended where one can:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Run and check
   * - top, seed 2, 0: the window check's ``below[1]`` stuck at 0
     - caught
     - ``rules``: a sweep of the window's edges (W, W + 2\ :sup:`k` for each bit below the
       window field, -W, -W - 1) at every scale, both directions, every lane
   * - top, seed 2, 4: bit 11 of the epoch prescaler stuck at 0
     - caught
     - ``ring``: ``AGE_SHIFT`` 15 in every lane, and each lane's ``EPOCH`` counted over a
       72,000-cycle hold
   * - top, seed 2, 18: the arbiter's turn stuck on the even lane
     - caught
     - ``rob``: bursts of four hits on both lanes of each arbiter port on the same edges; hit i
       may take at most 13 + i cycles
   * - top, seed 2, 27: the upper half of ``VERDICT_BACKPRESSURE`` never carries
     - caught
     - ``ring``: both output ports held for 72,000 cycles and the counter read exactly
   * - top, seed 2, 107: a reorder-buffer entry's clock gate loses its reset
     - caught
     - ``core_reset``: the reset taken with every entry holding the lap that the head expects
   * - lane, seed 2, 100: the repeat flag ignores the set
     - caught
     - ``session``: a second session of equal signature in another set, right behind the
       first; both take the same latency and ``STALLS`` stays 0
   * - lane, seed 2, 103: an install in its write stage stops holding lookups
     - caught
     - ``install``: a hit at every offset from -4 to 16 cycles after a write and after a
       delete of an absent session
   * - lane, seed 2, 97: a way with a double error stays usable
     - caught
     - ``ecc``: a double error in a data bit and a check bit; the way must miss and be the
       install's first victim
   * - top, seed 2, 2, and lane, seed 2, 0: a counter's upper half never carries
     - not caught
     - needs 65,536 events of one lane's counter, about 131,000 or 87,000 cycles, which would
       nearly double the bench against its 40 s budget
   * - lane, seed 1, 100: bit 24 of a counter stuck at 0
     - not caught
     - needs 2\ :sup:`24` events, and a counter can only be cleared
   * - lane, seed 2, 92: a lane's ``miss_data`` changes while it sends nothing
     - equivalent
     - nothing reads the link's data without its valid, so no port or register differs
   * - lane, seed 1, 20: queue entry 6's gate clock inverted
     - equivalent
     - the entry is written half a cycle early with the same data and is never read then
   * - top, seed 1, 12: a miss merge stage's first preference inverted
     - free by the specification
     - it changes which lane's miss leaves first at the first contention after reset, an
       order that the specification leaves free

With these runs sign-off's mutants check caught 29 of 30 of every draw and level, and 19 or 20
of 20 of the control draws (``--only mutants`` with seeds 1 and 2). The bench and coverage
checks pass at both levels with unchanged figures (1.8665 descriptors a cycle, latency 12), and
the four-state simulator passes every run. The ring run grew from 17,244 to 90,815 cycles; the
bench's simulation takes 14.1 s at the top. A whole run of the top with ``--seed 2`` on these
runs gave ``SIGNOFF PASS`` with 32 checks (``runs/signoff/perlis_ct_seed2_final.txt``).

The project's own checks on the same layouts (``scripts/signoff.sh --checks``) all passed:

::

    PASS flat timing func SS: setup WNS 86.7 ps, hold WNS 22.8 ps
    PASS flat timing func FF: setup WNS 301.2 ps, hold WNS 6.0 ps
    PASS flat timing shift SS: setup WNS 4713.6 ps, hold WNS 22.8 ps
    PASS flat timing shift FF: setup WNS 5044.6 ps, hold WNS 6.0 ps
    PASS clock insertion SS: insertion 416.8 ps (limit 595), overall skew 64.7 ps (limit 100), worst lane skew 33.1 ps (limit 80)
    PASS vt share: SLVT 2.6% of 183741 logic cells at the routed top, limit 35%
    count_excluded: PASS
    PASS utilization: 54.8% of 11239.0 um2 in final.def (routed), allowed 51.0 to 56.0
    PASS scan shift: 192 chains, each pattern at scan_out after exactly its chain's length
    PASS ir sum: lane 0.104% + top 0.480% = 0.584% of the supply, limit 2.0%

The lane's utilization at placement, counted as the specification defines it, is 52.3% on
the placed scan netlist (``make check-floorplan-lane``), within a point of 52%.

The top's own views
-------------------

``make check-top-views`` holds the top's LEF to the routed top and its Liberty to flat timing
of the routed top. The pins agree. Of 5,246 arcs at each corner, one is out of the tolerance
(the larger of 5 ps and 1%): the hold check of a rising ``desc1_data[33]`` is 167.8 ps in the SS
view and 175.8 ps flat, 8.0 ps optimistic (3.3 ps at FF). Timed by edge in the view's own
session, the four paths from ``desc1_data[33]`` to ``u_dispatch.g_stream[1].second_entry[231]/D``
give 167.8 ps rising to rising, 175.8 ps rising to falling, 150.5 ps falling to rising and
181.8 ps falling to falling. The view's rise constraint is the first and its fall constraint
the last: the writer takes each constraint only from paths that keep the data's edge, and the
worst path for a rising input inverts it. Three views were written to mend it, each the same
for this arc: from constraints without clock uncertainty, in func mode instead of the flow's
mode, and by OpenROAD's writer, which gave scalar constraints (149.6 ps). The miss is listed in
``signoff/pending``.
