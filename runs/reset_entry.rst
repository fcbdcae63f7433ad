Reset entry
===========

The testbench's reset rule takes the logic behind a port to be in reset from the third edge after
a raw reset falls, and no port may take a transfer from that edge on. In release 3.0 every port
flop (the dispatcher's readies, ``install_ready``, the reorder buffer's ``verdict_valid``, the
miss port's valid, the top's ring input ready and each ring node's forwarded valid) took its
synchronous reset from the synchronizer that resets the logic behind it. It fell on the edge at
which that logic resets, one edge too late to refuse that edge's transfer, and the bench's
``core_reset`` and ``ring_reset`` runs failed on the design of ``2eb4551``:

::

    FAIL core_reset: BENCH FAIL cycle 1048: a ready output is not low while the core is in reset
    FAIL ring_reset: BENCH FAIL cycle 990: ring_out_valid or ring_in_ready is not low during the ring reset

The four-state runs of the same design failed both runs as well, at the first reset (cycle 3).

The fix, as built from ``033abfe``: the logic takes its reset from a register behind the
synchronizer's second flop, so it resets on the fourth edge. The ring ports are gated by the ring
synchronizer's second flop, and the top's core ports by a two-flop synchronizer of their own
beside the pins of each edge (west, east and north). Every port is low from the third edge, the
fourth where its first flop goes metastable, and so one edge at least before the logic behind it
resets. All 12 runs of the bench pass after the fix, in two-state and four-state simulation.

Layout runs
-----------

The first fix gated each port with the synchronized reset itself. It passed the bench, but each
port gate then hung on the reset tree of the whole level, and the layouts showed how fragile that
was. The runs below are layouts of both levels at 1 GHz from scratch (about 5 minutes each); the
sign-off figures come from ``signoff run`` with ``slack`` and ``electrical`` at 1 GHz, and the flat
figures from ``make check-flat-timing``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Cause and next step
   * - ports gated by the synchronized reset (``5087ce1``)
     - sign-off top +4.4 ps setup at ``install_data[74]``, the synchronizer to ``desc0_ready``
       +83.9 ps; flat -17.8 ps, TNS -785.0 ps, at the install head's data
     - the hold repair after global routing ran without the setup margin of the repair after the
       clock tree, and put two more buffers on each ``install_data`` path: +46.7 ps of hold at
       FF with four buffers in series
   * - the same, with the hold repair after global routing keeping ``HOLD_SETUP_MARGIN``
     - sign-off top +3.6 ps setup, +4.3 ps hold; flat -21.4 ps, TNS -56.1 ps
     - flat reads the budgets from a reference register 18.7 ps later at SS (393.2 against
       374.5 ps among the top's own registers), so an input that just meets its budget at the top
       misses flat
   * - the same, with the flow padding the core inputs' setup by 20 ps
     - placement -159 ps, from the synchronizer to ``miss_valid``
     - the netlist change moved the synchronizer to the west edge, and the port gates hung at the
       end of its reset tree
   * - logic reset one register later, ports gated by the second flop, acceptance gated too
     - placement -448.7 ps, from ``verdict_ready`` to the output register
     - the dispatcher's acceptance pulled the second flop to the west edge, and the repair
       chained 13 buffers from ``verdict_ready`` to a gate placed 24 um from that edge
   * - acceptance on the ready flops again
     - placement -185.2 ps, global routing -114.9 ps, from the second flop to ``install_ready``
     - one flop cannot stand beside the ports of three edges: it stood 39 um from the west edge
       and reached the north pins through eight buffers
   * - the top's core ports gated by a synchronizer of their own at each edge (``033abfe``)
     - flow +2.5 ps (padded); sign-off lane +92.6 ps setup and +8.0 ps hold, top +33.2 ps and
       +7.2 ps; flat at 1 GHz +5.1 ps and +5.7 ps, at 850 MHz +181.1 ps and +5.7 ps
     - the layouts of the release build

Recorded figures and the release build
--------------------------------------

Sign-off refuses ``--record`` together with ``--release``, so the figures were first recorded by
whole runs of all four configurations with ``--record`` in a clean clone of ``4c73e31``, the lanes
side by side and then the tops (3,047 s; ``runs/signoff/record_4c73e31.txt``): SIGNOFF PASS at
``ct_lane`` and ``ct_lane_1ghz`` with 30 checks and at ``perlis_ct`` and ``perlis_ct_1ghz`` with
31, the record check not applicable. A first attempt to record within the release build stopped at
that refusal and was not used.

The release build, ``make signoff`` with ``SIGNOFF_RELEASE=1`` from a clean clone of
``8658aad``, took 3,956 s and passed 23 of 23 steps (``runs/signoff/make_signoff_8658aad.txt``),
with SIGNOFF PASS at ``ct_lane`` and ``ct_lane_1ghz`` (31 checks each) and at ``perlis_ct`` and
``perlis_ct_1ghz`` (32 each), every ``record`` check comparing 18 of 18 figures. Its DEF, netlist
and SPEF of both levels equal those of the record clone and of the working build byte for byte.
``make handoff`` in a fresh clone of ``8658aad`` collected 24 files in 465 s, with the same
layouts (``runs/handoff_manifest_8658aad.txt``). CI of ``8658aad`` passed 11 of 11 steps in
779 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0, 850 MHz
     - 3.0, 1 GHz
     - now, 850 MHz
     - now, 1 GHz
   * - Setup, lane
     - +226.4 ps
     - +50.4 ps
     - +268.6 ps
     - +92.6 ps
   * - Setup, top
     - +209.7 ps
     - +33.7 ps
     - +209.2 ps
     - +33.2 ps
   * - Hold, lane and top
     - +7.7, +5.3 ps
     - +7.7, +5.3 ps
     - +8.0, +7.2 ps
     - +8.0, +7.2 ps
   * - Flat setup and hold
     - +194.4, +3.0 ps
     - +18.4, +3.0 ps
     - +181.1, +5.7 ps
     - +5.1, +5.7 ps
   * - Power, lane and top
     - 17.17, 147.83 mW
     - 17.84, 154.74 mW
     - 17.19, 148.06 mW
     - 17.86, 155.01 mW
   * - Clock insertion, overall and lane skew at SS
     - 411.1, 41.4, 17.1 ps
     - the same
     - 441.7, 83.5, 42.1 ps
     - the same
   * - Top cell area, logic cells as placed
     - 7,429.6 um2, 194,619
     - the same
     - 7,674.9 um2, 193,790
     - the same

The worst setup path of the top at both grades is ``install_data[116]`` into
``u_install_fanout.head_data[116]``, and of the lane ``u_match.match_segment[96]`` into
``u_window.check_differences[62]``.

What is open
------------

- The lanes' SRAM clock pins landed 19.7 ps after the registers' mean at SS against the aim of
  2 ps, and SRAM D's pin 13.0 ps after the latest register, outside the registers' spread that
  the specification asks for. The gates of SRAMs A, B and D all hang above the same leaf buffer,
  ``clkbuf_leaf_33_clk``, and for SRAM D the clock tree stage's best choice there, an ``ICGx5``
  on the leaf's grandparent, came 36.4 ps late with placement wires (its log of the six choices
  tried for each macro). The stage was not changed in this work.
- The mutant draws of the new sources leave survivors 9, 14, 18 and 93 at the top and 20, 91, 92,
  98 and 104 in the lane. The ``--seed 2`` draws were not run.
- The worst-path tables of ``make worst-paths`` were not made for these layouts.
