Clock tree and routing of the lane
==================================

The lane was taken from detailed placement through its clock tree, timing repair, global and
detailed routing, fill and its views with ``make route-lane gds-lane abstract-lane``. Timing is
read in one session with the slow (SS, 0.63 V, 100 C) and fast corners loaded, under the
functional mode's constraints, 5% OCV and the SRAM's typical-only view with its 10% derate,
from the extraction that the final stage writes (``final.spef``). Figures that rest on the
SRAM's view are estimates.

Clock tree
----------

The tree is built of SLVT ``BUFx12`` and ``BUFx8`` buffers with its wires estimated on M5, and
its skew bounded to 40 ps. The four SRAM clock pins are taken off the clock net before the tree
is built and each gets a buffer of its own beside its pin, on the parent net of the nearest leaf
of the register tree. Hanging the SRAMs straight on a leaf, two to a leaf, had clocked them
70 ps after the latest register (262.7 against 199.9 ps, late, at SS), since each clock pin
loads 25 fF. With their own buffers they sit 15 ps after it. The tree builder reported latencies of
175.6 to 192.8 ps, a skew of 17.2 ps and at most 45.4 ps of slew at a register, on 13.7 mm of
wire.

The registers' mean latency behind the clk pin, with an ideal edge at the pin, is 152.8 ps at
SS, 117.4 ps at TT and 97.9 ps at FF (``views/ct_lane_*_clock.txt``), against the lane's share
of about 290 ps.

Repair after the tree
---------------------

Setup is repaired to a margin of 20 ps and hold to 8 ps, with both corners loaded and the
excluded cells barred. A hold margin of 15 ps had cost 2,923 hold buffers (3.7% of the cell
area), nearly all on the scan chains' shift paths, whose flops are neighbours. 8 ps, which
covers the lane read flat at the top, cost 844. Global routing repairs setup and hold once more
on its own wires and routes the changed nets again.

What stopped detailed routing
-----------------------------

* The router found no access to any of the 556 SRAM pins. The pins lie on M4 0.060 um above
  the macro's edge, and the stack stood at 13.5 and 55.5 um, off the 0.048 um track pitch.
  The stack now stands on a 2.16 um grid (whole rows and M4 tracks), at 12.96 um.
* 270 violations were left, nearly all at the pin edges (y = 0 and the top of the lane): the
  rows reached the lane's edges, and the rails' via stacks there stood among the pins' wires.
  The rows now keep 0.54 um off both pin edges, and 2 violations were left.
* Those two were M4 spacing between the lowest pin of each upper SRAM and the edge of the SRAM
  below it. The upper SRAMs now stand 0.48 um higher, and detailed routing ends with none.

Sign-off findings
-----------------

``signoff run signoff/ct_lane.toml --only slack,electrical`` on the first routed lane failed
``electrical``:

.. code-block:: text

   fail port_buffers: 468 ports meet logic with no buffer or pad between: dsp0_data[100], ...

Detailed placement now puts a buffer on every port but the clocks before it repairs the design.
The next run passed both groups, with 69.7 ps of setup and 4.9 ps of hold slack, and the final
lane passed them with 106.7 ps and 7.6 ps.

A timing session that extracted the routed lane itself, with both corners loaded, gave the slow
corner fast-corner delays (an ``AO32x1`` at 19.7 ps in place of 78.3 ps) and reported hold
misses of 21 ps that the same layout read from its SPEF file does not have. Routed timing is
therefore always read from the file that the final stage writes in a session of one corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Router violations
   * - Detailed placement, ideal clocks
     - 0
     - +133.9
     - n/a
     - n/a
   * - After the tree and repair (estimated wires)
     - 0
     - +81.4 (SS)
     - +8.0 (FF)
     - n/a
   * - Global route, repaired
     - 0
     - +64.3 (SS)
     - +10.3 (FF)
     - 2 gcell edges over the adjusted capacity, all with free tracks
   * - Routed and filled, extracted
     - 0
     - +93.0 (SS)
     - +7.8 (FF)
     - 0

The routed lane holds 45,521 instances with fill. Its cells take 3,319.4 um2 and the core is
54.9% used by cells, taps and SRAMs. Detailed routing takes about 3 s.

Not run
-------

Only the sign-off groups ``slack`` and ``electrical`` were run. IR drop, DRC, LVS and the
other groups were not, and the router's own checker is the only DRC figure here.
