Release 2.0 layout
==================

Release 2.0 lays both levels out anew from the folded 1.2 sources, with spare clusters, the
lane's SRAM clock pins placed by the tree's structure, and a region for the reorder buffer. The
layouts below were built in the working build, one after another, each from the stage that its
change touched. Timing figures marked "flow" come from the layout stages' own reports
(``make route-lane``, ``make route-top``) and the flat checks (``make check-flat-timing``,
``make check-clock``); those marked "sign-off" from whole or partial ``signoff run`` sessions on
the same files.

Reorder buffer region and the placed top
----------------------------------------

The first top with the reorder buffer's region missed setup at placement by 290.5 ps (flow,
``make place-top``):

::

    u_ring_regs.g_counter[5].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1081.70 1372.15 -290.45 (VIOLATED)
    u_install_fanout.second_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1101.56 1259.18 -157.62 (VIOLATED)

Both paths were split between the west and the east. The enable of the top's counter of
verdict backpressure left the core reset synchronizer in the west, passed an AND3 and an
inverter in the reorder buffer's region, where the event register stands, and came back to the
counter's gate in the west, with 14 slew buffers. The install head's second valid bit took a
NOR2 in the west region. Cells that synthesis leaves without a unit's name took the region of
most of their neighbours, and the new region changed those votes. They now take the region of
most of the cells that they drive first, and that of their neighbours only where their loads
have none. The placed top then met setup by +201.7 ps (flow, ideal clocks), with the reorder
buffer's registers at the head of the list.

Spare cells
-----------

The spare stage's first plan put 26 clusters of 21 cells into the lane, 3.7% of its logic
cells. Clusters of 17 cells, a lattice offset chosen from four, and points dropped where others
reach the same cells within 17 um gave 20 clusters and 340 cells, 2.0% of the routed lane's
17,435 logic cells by the spare check's count. Further fixes, each found by a check:

.. list-table::
   :header-rows: 1

   * - Found by
     - Failure
     - Fix
   * - spare check on the placed lane
     - 12 port input buffers, placed after the spare stage, up to 22.3 um from a cluster
     - the ports are among the places the clusters must reach
   * - spare check on the placed lane
     - a cluster whose point fell in the 2.2 um gap between two SRAMs' halos moved 20 um
     - a gap narrower than a cluster counts as blocked
   * - sign-off ``gatesim`` of the lane
     - the netlist reader refused a tie net named like its tie cell (``spare_000_tie_1``)
     - tie nets are named ``spare_NNN_tie_<k>_low``
   * - spare check on the routed lane
     - 7 hold buffers beside the SRAM pins up to 24.2 um from a cluster
     - the SRAMs' signal pins are among the places to reach; worst distance 18.9 um
   * - spare check on the placed top
     - 7 buffers beyond 20 um, and clusters at the die's edge moved up to 38 um
     - lattice points stand half a cluster inside their area; points shared by two areas are
       taken once
   * - the top's detailed route
     - two full clusters in the north channel's mouth, where the top row's verdict links, the
       ring and the miss chain turn into the east region: 28 violations after 20 minutes
     - the channels' mouths hold no cluster; the top then routed in about two minutes
   * - spare check on the routed top
     - 167 repeaters and hold buffers beyond 20 um, worst 43.7 um in the west region, where
       points had been dropped for the placed cells
     - every point of a region is kept; a strip takes a line where it needs fewer points than
       the lattice

SRAM clock pins
---------------

The first 2.0 lane kept the 1.2 tree, with the SRAM pins 39.3 ps after the registers' mean at SS
(flow). Its sign-off timing (``signoff run --only slack,clocks``) gave the write into SRAM B
+143.8 ps, the read of SRAM B into the syndrome registers +155.5 ps and the lane's worst path
+137.1 ps (``u_miss.count``), all at SS. The write has room, so the offset was set to put the
SRAM pins inside the registers' spread (specification, "SRAM clock pins"), and the stage picks
each gate's level and drive for it:

::

    u_cache.u_sram_a.u_macro clocked by ..., a ICGx3_ASAP7_75t_L beside its pin, 2 levels above clkbuf_leaf_32_clk, 11.2 ps after the registers' mean
    u_cache.u_sram_b.u_macro clocked by ..., a ICGx5_ASAP7_75t_L beside its pin, 2 levels above clkbuf_leaf_32_clk, 6.9 ps after the registers' mean
    u_cache.u_sram_c.u_macro clocked by ..., a ICGx4_ASAP7_75t_L beside its pin, 2 levels above clkbuf_leaf_27_clk, 8.9 ps after the registers' mean
    u_cache.u_sram_d.u_macro clocked by ..., a ICGx5_ASAP7_75t_L beside its pin, 2 levels above clkbuf_leaf_27_clk, 19.0 ps after the registers' mean

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 tree on the 2.0 lane
     - 2.0 tree
   * - SRAM pins after the registers' mean, SS, routed (flow)
     - +39.3 ps
     - +8.5 ps
   * - Lane skew, SS
     - 50.6 ps (the lane alone, flow)
     - 22.9 ps (flat top, ``make check-clock``)
   * - Lane setup, SS (sign-off)
     - +137.1 ps
     - +88.3 ps, the window check (``u_match.match_near`` to ``u_window.check_differences``)
   * - Write into the SRAMs, SS (sign-off)
     - +143.8 ps
     - +119.5 ps
   * - Lane hold, FF (sign-off)
     - +6.8 ps
     - +7.4 ps

The lane of the release layout is not the one that these slacks of the 1.2 tree were read on:
each change of the lane's settings lays it out again, and the window check, +155.0 ps in the
flow on the first lane, came out at +78.7 ps in the flow on the last. Both lanes meet the
project's aim of +50 ps for the lane's setup at SS.

The top's setup margin
----------------------

With the reorder buffer in its region and ``verdict_ready``'s hold delay on its own branch, the
path from the pin to the release logic took 62.4 ps at SS (flow), against 167.2 ps in 1.1 and
116.2 ps in 1.0, and carried no hold buffer. The release logic took 342 ps, against 263.1 ps in
1.1, and timing repair, whose margin was 20 ps, left it: the flat top met setup by +29.5 ps at
``u_rob.head_second[6]``. The top's repair margin is now 110 ps, which makes repair work on
every path of the top's own below the project's aim of +80 ps with the 30 ps that the flat
timing read below the flow. In the next layout a hold buffer of 68 ps stood on the release
logic's input, after the branch, where ``verdict_ready`` also reaches the verdict output
registers through the same gate, and the flat top met setup by +47.8 ps at
``u_rob.head_second[6]``. Hold repair now keeps 80 ps of setup slack on the paths that it delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair margin 20 ps
     - Margin 110 ps
     - Margin 110 ps, hold repair keeping 80 ps
   * - Top's worst setup, SS (flow)
     - +58.4 ps at ``u_rob.head_second[6]``
     - +53.6 ps at ``u_rob.head_second[6]``
     - +111.0 ps at ``u_rob.head[6]``
   * - Flat setup, SS (``make check-flat-timing``)
     - +29.5 ps at ``u_rob.head_second[6]``
     - +47.8 ps at ``u_rob.head_second[6]``
     - +78.7 ps at ``u_lane0/u_window.check_differences[95]``
   * - Flat hold, FF
     - +5.9 ps
     - +8.0 ps
     - +8.0 ps
   * - Top's setup, SS (sign-off)
     - not run
     - not run
     - +116.5 ps at ``u_rob.head_second[6]``

The middle column is the layout with every lattice point of the regions kept; a layout between
them, with the regions thinned, met +78.7 ps flat at a lane's path too, and failed the spare
check.

Hold on verdict_ready's stem
----------------------------

The top above carried one hold buffer (``hold22376``, 24.8 ps at SS) on ``verdict_ready``'s stem,
between the input buffer and the load gate, although the timing repair stage had given the verdict
output registers a branch of their own and held the port's net and the stem while it repaired
hold. The buffer came from the hold repair after global routing, which held no net. That stage
now holds the same two nets, found from the branch buffer, around its hold repair
(``flow/global_route.tcl``, commit ``3916234``), and the top was laid out again from global
routing; the lane's stage ran again and gave the same layout, byte for byte.

::

    held 2 nets in the hold repair: verdict_ready net856

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (sources of ``33b87fe``)
     - After (sources of ``3916234``)
   * - Cells on the stem ``net856``
     - input buffer, ``hold22376``, load gate, branch buffer
     - input buffer, load gate ``_30341_``, branch buffer
   * - Top after global routing and repair, SS / FF (flow)
     - setup +20.5 ps, hold +28.4 / +8.6 ps
     - setup +18.6 ps, hold +28.4 / +8.6 ps
   * - Top's setup, SS (sign-off, ``--only timing``)
     - +116.5 ps at ``u_rob.head_second[6]``
     - +117.8 ps at ``u_install_fanout.u_second_gate.u_cell``; ``u_rob.head_second[6]`` +121.4 ps
   * - Top's hold, FF (sign-off, ``--only timing``)
     - +8.7 ps
     - +8.7 ps

The sign-off figures after the change come from ``signoff run signoff/perlis_ct.toml --only
timing`` on the working build; the release build of ``c8b4681`` gives the whole runs (run record
*Release 2.0 build from a clean clone*).

What was not run
----------------

The layouts above were judged by the flow's reports, the project's checks and partial sign-off
runs; only the release build's whole runs are sign-off. The first top's detailed route was
stopped at 20 minutes with 28 violations.
