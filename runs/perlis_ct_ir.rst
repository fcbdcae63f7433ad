IR drop and bumps of the top
============================

The top's supplies are fed from the chip's bumps above it, so its static drop was judged with
feed points under the pads of a bump plan rather than over its whole M9 straps. The plan is a
regular grid of 16 um pads, ``VDD`` and ``VSS`` alternating along both axes, with the first
``VDD`` pad at (22.68, 22.14) um. The integration notes give it in full. Power and drop come
from ``signoff run signoff/perlis_ct.toml --only power,ir -j 4`` on the routed top, with each
lane counted at the 24.67 mW of the lane's own sign-off run.

The first grid left half the pads without a strap
-------------------------------------------------

The first grid had a ``VSS`` and ``VDD`` pair of 1.6 um M9 straps every 28.188 um, a quarter of
the lane pitch, placed over the SRAM stacks, and M8 pairs every 21.6 um. Fed over all its M9
straps, which is what sign-off does without feed points, it dropped 0.53% on ``VDD`` and 0.58%
on ``VSS``, at 210.6 mW. That figure shows little, because no chip feeds every strap along its
whole length.

The straps did not follow any bump pitch. With 16 um pads every 43.2 um, ``make bump-sources``
found no crossing of the pad's own net under 36 of the 72 pads:

.. code-block:: text

   miss: no VSS M8 and M9 crossing under the pad at (454.680, 238.140)
   FAIL bump sources: 36 of 72 pads have no crossing of their net's straps under them

A pad that does sit on the first grid meets one strap of its net, and one solver node at most.
Exploratory sessions of the sign-off solver's own script, on the earlier routed top with its M8
and M9 redrawn in the session and ``VDD`` fed at the pads, gave the drops below. They are not
sign-off runs, and the project keeps no script for them.

.. list-table::
   :header-rows: 1

   * - M9 pairs every
     - M8 pairs every
     - Pads
     - Feed points a pad
     - ``VDD`` drop
   * - 28.188 um (first grid)
     - 21.6 um
     - 56.376 x 43.2 um, over its strap pairs
     - 1
     - 2.51%
   * - 5.4 um
     - 10.8 um
     - 43.2 um
     - 6
     - 1.34%
   * - 10.8 um
     - 5.4 um
     - 43.2 um
     - 3
     - 0.78%
   * - 5.4 um
     - 5.4 um
     - 54.0 um
     - 9
     - 0.57%
   * - 5.4 um
     - 5.4 um
     - 43.2 um
     - 9
     - 0.52%

The M8 pitch counts most. With M8 pairs every 10.8 um the worst point lay in the centre channel
between the lane rows.

Straps under the pads
---------------------

M8 and M9 carry no signal, so ``flow/top_pdn.tcl`` now gives both a pair every 5.4 um, eight to
a bump pitch, and places them from the bump plan in the layout settings, so that each pad's
centre lies between a ``VSS`` and a ``VDD`` strap and covers three straps of each net on both
layers. The script stops if the bump pitch is not a whole number of strap pitches. The top was
built again from synthesis with ``make route-top gds-top``, and its final stage reads +88.6 ps
of setup slack at SS and +6.0 ps of hold slack at FF, with no router violation.

``make bump-sources`` then wrote 324 feed points a rail, one at each crossing of the pad's own
net under it, into the ``[power]`` table of the top's sign-off configuration.

.. code-block:: text

   PASS  power        4 of 4 items passed, 174 s
   PASS  ir           2 of 2 items passed, 525 s
   drop/VDD: 0.47914 % (at most 1.7), 3.35 mV at _25850_ (22.005, 142.29)
   drop/VSS: 0.47543 % (at most 1.7), 3.33 mV at clkbuf_leaf_81_clock_registers_root_out (17.928, 117.72)

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - ``VDD`` drop
     - ``VSS`` drop
   * - First grid, fed over all M9 straps
     - 210.6 mW
     - 0.53%
     - 0.58%
   * - Straps under the pads, fed at the pads
     - 211.3 mW
     - 0.479%
     - 0.475%

Both worst points lie in the west region, 1 to 6 um from the west edges of ``u_lane0`` and
``u_lane4``, where the M5 to M7 mesh of a 23 um region feeds the dispatcher's cells. With the
lane's own 0.228% the levels drop about 0.71% of the 2%.

Not checked
-----------

The kit's DRC deck was not run on the new M8 and M9 here, and current density is not judged.
Each pad carries 8.4 mA at the measured power, which the package's bump rule must allow.
