Closure of release 3.0
======================

The trial at 1 GHz (run record *Trial at 1 GHz*) left the lane closed and the top missing by
19.5 ps read flat, every failing path starting at one of its input ports. This record follows the
changes from that trial to the release layouts by class of violation, with the figure of each
class before and after. The layouts of the release commit ``2eb4551`` equal, byte for byte, those
built from the sources of ``6cf1d70`` (DEF, netlist, SPEF and views). "Trial" figures come from
the trial's runs, "flow" figures from the layout stages' own timer, "flat" figures from ``make
check-flat-timing`` at 1 GHz, and "sign-off" figures from the release build's whole runs,
traced with ``make trace-paths`` in the ``func`` session at SS of each grade's run. Setup is at SS
in the functional mode and hold at FF unless a row says otherwise.

Order of the changes
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report that called for it
     - Result
   * - ``d377ff5``
     - ungated install head and second entries, loaded from registered state; reorder buffer
       output skid
     - trial, flat at 1 GHz: ``install_data`` behind the gated branch -19.5 ps, ``install_valid``
       into the second gate's enable -8.2 ps, ``verdict_ready`` into the head pointers -4.0 ps
     - flat +8.3 ps setup, +0.2 ps hold; top +36.4 ps (flow); bench 12 of 12
   * - ``5a08389``
     - top's timing repair aims at 20 ps of setup in place of 110 ps; the hold branch of
       ``verdict_ready`` removed
     - trial: the repair stopped with the miss over 4% of the period; the branch found no load
       that reaches only the verdict registers
     - the rebuilt layouts equal to the picosecond (top +36.4 ps setup, +6.3 ps hold, flow)
   * - ``0e4ecdf``
     - spare settings in one file; the lane's SRAM clock offset derived again at 1 GHz (2 ps)
     - the worst write into an SRAM (+57.6 ps) and the worst read (+81.4 ps) balance about 2 ps
       after the registers' mean
     - both levels equal to the picosecond
   * - ``6cf1d70``
     - lane link budgets 580 ps in and 640 ps out, in place of 560 and 700 ps; lane outline
       fixed at 101.088 x 112.32 um
     - the top's shares of the lane links at 1 GHz (568.5 and 621.8 ps); the outline sized from
       the synthesized area had grown by two rows and broken the top's track alignment
     - lane +47.0 ps, top +27.0 ps (flow); flat +18.4 ps setup, +3.0 ps hold
   * - ``9ec7037``
     - the routed views of the final and the electrical ECO stages written by one procedure
     - a finding from reading 2.1 (the same lines in both stages)
     - both levels equal byte for byte

Classes of violation
--------------------

Each class is named by the endpoint at which the trial or the 2.0 layouts at 1 GHz missed. The
"after" figures are the sign-off timing of the release build at 1 GHz, traced to the same
endpoint, with its worst path from any start.

.. list-table::
   :header-rows: 1

   * - Level
     - Class and endpoint
     - 2.0 layout at 1 GHz (flow)
     - Trial at 1 GHz
     - 3.0 at 1 GHz (sign-off)
     - What closed it
   * - lane
     - window check, ``u_window.check_differences[95]``
     - -97.3 ps
     - +41.7 ps (flow)
     - +101.3 ps, launching flop ``SDFHx4`` 70.0 ps (90.1 ps in 2.0)
     - synthesis at 1.000 ns
   * - lane
     - SRAM write data, ``u_cache.u_sram_d.u_macro`` (``wd_in``)
     - -73.2 ps
     - not traced
     - +90.0 ps (SRAM B +82.1 ps), launching flop 85.5 ps (120.5 ps in 2.0)
     - synthesis at 1.000 ns; SRAM clock offset of 2 ps
   * - lane
     - ECC syndrome, ``u_cache.syndrome[0][7]``
     - -67.8 ps
     - not traced
     - +131.9 ps
     - synthesis at 1.000 ns; SRAM clock offset of 2 ps
   * - lane
     - counter clock gate enable, ``u_count_gate.u_cell/ENA``
     - -57.8 ps
     - not traced
     - +98.4 ps
     - synthesis at 1.000 ns
   * - lane
     - issue stage's room count, ``u_issue.miss_room[2]``
     - not among the worst
     - +26.5 ps (flow), the trial lane's worst
     - +82.2 ps
     - no change aimed at it; the path is internal to the lane, and it moved with the rebuilt
       layout of ``6cf1d70`` (fixed outline), the share of each cause not measured
   * - top
     - ``install_data`` to the install head's data, ``u_install_fanout.head_data[8]``
     - not among the worst
     - -19.5 ps (flat, behind the gated branch)
     - +71.2 ps; +18.4 ps flat at ``head_data[11]``, the flat worst
     - ungated install entries (``d377ff5``); 564 in place of 860 hold buffers at the inputs
   * - top
     - ``install_data`` to the second entry's data, ``u_install_fanout.second_data[8]``
     - not among the worst
     - -18.9 ps (flat)
     - +68.8 ps; +18.9 ps flat at ``second_data[67]``
     - ungated install entries
   * - top
     - ``install_valid`` to ``u_install_fanout.second_valid``
     - not among the worst
     - -17.6 ps (flat)
     - +51.2 ps
     - ungated install entries
   * - top
     - ``install_valid`` to the second entry's clock gate enable
     - -62.8 ps
     - -8.2 ps (flat)
     - no such path: the gate is gone
     - ungated install entries
   * - top
     - ``miss_ready`` to ``u_miss_merge.second_valid``
     - not among the worst
     - -15.9 ps (flat)
     - +37.3 ps
     - no change aimed at it; it moved with the rebuilt top, the share of each cause not measured
   * - top
     - dispatcher's oldest pointer to ``u_dispatch.credit_count[31]``
     - -62.1 ps
     - not among the failing paths
     - +71.5 ps, now from ``head_entry[224]``, launching flop ``SDFHx2`` 108.3 ps
     - synthesis at 1.000 ns
   * - top
     - ``verdict_ready`` to the verdict port register, ``u_rob.verdict_data[2]``
     - not among the worst
     - -6.4 ps (flat)
     - +56.5 ps
     - reorder buffer skid
   * - top
     - ``verdict_ready`` to the head pointers, ``u_rob.head[6]``
     - -61.3 ps
     - -4.0 ps (flat)
     - no such path; the worst path to ``head[6]`` is +126.5 ps and to ``head_second[6]``
       +108.5 ps, both from ``u_rob.head_second[5]``
     - reorder buffer skid

The lane's worst setup at 1 GHz is +50.4 ps and the top's +33.7 ps in sign-off; their paths are
in the worst-path tables of the release build (run record *Worst paths of the release builds*).
Read flat at 1 GHz the worst setup is +18.4 ps at ``u_install_fanout.head_data[11]``, from
``install_data``, with the lanes' netlists and parasitics in place of their views.

Hold at the top's inputs
------------------------

In the trial the hold repair had put up to five buffers in series behind ``install_data``, 860
hold buffers in series at the top's inputs in all, because the install head's registers hung
behind a clock gate that arrived later than the top's mean at FF. With the install registers
ungated and on the register tree, the count fell to 564, with at most three behind any
``install_data`` bit.

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - 2.1
     - Trial at 1 GHz
     - 3.0
   * - Lane, sign-off
     - +7.4 ps
     - +7.4 ps
     - +7.7 ps, ``scan_in[10]`` into ``u_ring_regs.counts_low[92]`` in ``shift``; +7.9 ps in
       ``func``, from a scan neighbour in ``u_miss``
   * - Top, sign-off
     - +8.7 ps
     - +8.6 ps (flow)
     - +5.3 ps, a scan neighbour into ``u_miss_merge.g_link[6].u_receiver.arrival_data[21]``
   * - Read flat
     - +8.0 ps
     - not recorded; +0.2 ps after ``d377ff5``
     - +3.0 ps, the same endpoint

Every worst hold of 3.0 ends at a scan input, from the register beside it on its chain, so the
functional inputs of both levels hold more margin than these figures.

The verdict_ready input buffer
------------------------------

In 2.0 and 2.1 ``verdict_ready`` reached the reorder buffer's head pointers through the release
logic, and the hold repair had swapped its input buffer ``input856`` from ``BUFx3`` SLVT to
``BUFx4`` RVT, 43.3 ps on a falling edge at SS. With the output skid of ``d377ff5`` the port's
ready reaches only the port register's and the skid's enables and the release count, through one
``OR2x6`` and one ``INVx4``, and the head pointers no longer hang on it.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - 2.1
     - 3.0
   * - Endpoints that ``verdict_ready`` reaches
     - head pointers, verdict port register
     - verdict port register, skid, release count
   * - Input buffer ``input856``
     - ``BUFx4`` RVT, 43.3 ps falling
     - ``BUFx4`` RVT, 41.9 ps falling
   * - Worst setup from ``verdict_ready``, 850 MHz
     - +121.4 ps at ``u_rob.head_second[6]`` (sign-off)
     - +225.4 ps at ``u_rob.skid_data[31]`` (sign-off)
   * - Worst setup from ``verdict_ready``, 1 GHz
     - -61.3 ps at ``u_rob.head[6]`` (2.0 layout, flow)
     - +35.8 ps at ``u_rob.skid_data[31]`` (flat); +49.4 ps there in sign-off
   * - Worst hold from ``verdict_ready``, FF
     - not recorded
     - +20.4 ps at ``u_rob.release_count[0]`` (flat)

The swap itself is still made. A probe of the top's repair stage, which printed the buffer's cell
after each repair, showed ``BUFx3`` SLVT after the tree and after the setup repair and ``BUFx4``
RVT after the hold repair, as in 2.0. The path it slows now holds more margin than the top's
worst path, so the buffer was not held. The slower cell costs about 20 ps against the SLVT cell (18.0 ps in the first 2.0 build) on a path that does not limit the
top, and a hold repair that resizes a port's input buffer is listed as a weakness of the flow.

What was not changed
--------------------

The plan foresaw a replicated ``match_near`` for the lane's window check, larger launch flops on
the SRAM write data and the dispatcher's oldest pointer, and SLVT on the critical cones. No
1 GHz report called for them: the lane closed when synthesized at 1 GHz, and the top's misses all
came from its input ports. The SLVT share rose from 4.0% to 7.1% of the logic cells through the
flow's own repair, with no SLVT flop, latch or clock gate. No placement region or sizing change was
made for timing, and the lane's utilization at placement stayed at 52.7%, the same as in 2.0.

Not run: a layout with only one of the two RTL changes of ``d377ff5``, so the share of each in
the gain from -19.5 to +8.3 ps is not measured.
