Second sign-off runs
====================

``make signoff`` was started from a clean clone at commit ``c7aa497``, with the 20 ps scan-input
hold margin of the flow and one comment for each crossing exception. It rebuilt the lane in
under four minutes and the top in 260 s, and the lane's whole run gave ``SIGNOFF PASS`` with
the same figures as before (setup +106.7 ps, hold +7.6 ps). The top's run then failed one check
that had passed before:

::

    FAIL  electrical   7 of 13 items passed, 218 s
            fail slew/func/SS: 7 pins over; worst load_slew1672/A 0.3893 ns (at most 0.32), _35050_/A2 0.3797 ns (at most 0.32)

Every pin over the limit was on a wire driven by a lane output of the top row (``miss_data``,
``vrd_data`` and ``scan_out`` of ``u_lane4`` and ``u_lane7``), each driven inside the lane by
the smallest buffer that ``buffer_ports`` chooses (``BUFx2``). The run was stopped by hand after
its check of the mutants, since its result was then known, so the project's own checks of that
clone were not reached.

Electrical ECO on the routed top
--------------------------------

A scripted ECO on the routed top, with ``repair_design`` after an extraction read back from a
file, was tried first. At a slew margin of 20% it resized 2,862 cells and added 3,913 buffers,
most of them on nets into or over the lanes that broke no limit, and still left three pins
over. At a margin of 0 it added 3,235 buffers. Neither was kept. (An extraction read straight
after ``extract_parasitics`` in the same session had shown no violation at all; read back from
its SPEF it showed the seven that sign-off found.)

Fixes
-----

* Every output port now gets a ``BUFx4`` (``OUTPUT_PORT_BUFFER``), so a lane's outputs start
  the top's link wires with a stronger driver. The lane then read setup +117.9 ps, hold
  +8.0 ps and IR 0.196%, and passed its whole run again.
* The top's detailed route then left one short on M6, between two signal nets, which the
  extraction refused (RCX-0577). A second call of the router left it in place. The stage now
  clears the wires of the nets that the router's report names and routes them again, up to
  three times, and stops on any violation that stays. The top then routed clean.

The rebuilt top passed 28 checks and failed one:

::

    FAIL  electrical   11 of 13 items passed, 126 s
            fail slew/func/SS: 6 pins over; worst _35072_/A3 0.3711 ns (at most 0.32), _35072_/A2 0.3711 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 128 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL perlis_ct (not signed off): 28 passed; failed: electrical

The remaining pins are the loads of two nets from ``u_lane4``'s ``miss_data[59]`` and
``miss_data[20]``. The pin and its load lie 20 um apart, but the router takes the net up M7
over lane 4 to the north edge and back, about 250 um, past the column-0 miss receivers in the
gap east of the column, where the tracks are crowded. The fix belongs before routing (room or
padding at those receivers), and it is listed in ``signoff/pending``.

The project's own checks on the same layouts (``make checks``):

::

    PASS flat timing func SS: setup WNS 33.3 ps, hold WNS 20.2 ps
    PASS flat timing func FF: setup WNS 269.2 ps, hold WNS 8.2 ps
    PASS flat timing shift SS: setup WNS 4647.4 ps, hold WNS 20.2 ps
    FAIL flat timing shift FF: hold WNS -3.2 ps at u_lane3/u_ring_node.held_data[12]$_DFFE_PP_/SI
    PASS clock insertion SS: insertion 421.8 ps (limit 595), overall skew 71.1 ps (limit 100), worst lane skew 25.6 ps (limit 80)
    PASS vt share: SLVT 1.9% of 183639 logic cells at the routed top, limit 35%
    PASS scan shift: 192 chains, each pattern at scan_out after exactly its chain's length
    PASS ir sum: lane 0.196% + top 0.479% = 0.675% of the supply, limit 2.0%

The flat hold miss sits at the head of lane 3's ring chain in shift mode at the fast corner.
Read flat, the ring port budget counts from the mean ``ring_clk`` arrival over both levels'
registers, which neither level's own run sees, and the 20 ps flow margin on the top's scan
inputs did not cover it. It is listed in ``signoff/pending``.

Mutants
-------

With the sharpened tests the lane's draw leaves 1 of 30 and 1 of 20 mutants, and the top's 1 of
30 and none of 20. The survivors that no test reaches:

* the clock of lane queue entry 6's clock gate inverted: the entry is written half a cycle
  early with the same data and is never read in that cycle, so no output changes;
* the starting preference of a miss merge stage inverted: the order of misses between lanes is
  free by the specification;
* bit 24 of a counter stuck: it takes 2\ :sup:`24` events, and a counter can only be cleared.
