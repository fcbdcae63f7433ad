Miss chain in the centre channel
================================

The centre channel overflowed at global route of the placed top, in 11% of the die, because
each lane's miss link ran alone to the east region. The miss merge was then rebuilt as one chain
along the channel. The two lanes of a column merge first, and the columns join one beat bus
from west to east. This record follows that change through placement and global routing of
the top. Every figure comes from ``make congestion-top`` (``reports/channel_congestion.txt``,
the nets across the worst cut of each channel against its raw tracks, with no capacity kept
back) unless a row says otherwise.

The new RTL alone changed nothing
---------------------------------

Synthesis and placement of the chain left the channel as full as before, with 654 nets at the
worst cut of the centre channel, and overflow in 10% of the die, up to 452% near
(364.8, 206.3) um, over lane 7. A count of the nets across the centre channel at x = 400 um,
traced through buffers to the cells and lane pins that they join, showed where they went:

.. code-block:: text

   crossing 607 nets at x=400
     196 lane:miss_data,top:u_miss_merge
     100 top:u_miss_merge
      85 lane:miss_data,top:u_miss_merge,top:u_rob
      66 lane:install_data,top:u_install_fanout
      41 lane:dsp0_data

The floorplan still fenced every miss receiver (``u_miss_merge.g_link``) in the east region
and the new column and chain stages, by their ``u_miss_merge`` prefix, at its north end. Each
lane's 83 wires therefore still ran the length of the channel, and the chain existed only
inside the east region.

Fences over the columns
-----------------------

The receivers and stages of each column were then fenced in the centre channel. Over the
whole width of their column they spread the merge logic along the channel, and its own wires
filled it, and south and north rose to 87% and 81%. Fenced at the east end of the column, where
the miss pins were, the overflow gathered at the fences' west edges. The legalizer keeps cells
of no group out of every fence, so the repair buffers of the fenced nets stood in a row just
outside each fence, with the chain's 82 output wires running back to them.

``join_fences`` in ``flow/common.tcl`` now adds each new cell that stands in a fence to that
fence's group before every legalization. The channel then fell to 562 nets with 740 gcell
edges short, all at the lanes' miss pins, where the links, the chain, stream 0 and the install
beats cross one cut.

Merging in the gaps
-------------------

Two changes took the merge out of the centre channel. The lane's miss pins moved to the east
end of its inner edge (``MISS_PIN_SPAN`` in ``flow/ct_lane.cfg.tcl``), beside the gap to the
next column, and each column's receivers stand in that gap, across the centre channel. Its
column and chain stages stand at the head of the same gap, so that the chain runs along the
north channel toward the miss port, where the heads are. The last column's stages join the
east region beside its miss pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Centre
     - South
     - North
     - Between lanes, worst
     - Global route
   * - Eight links (before the chain)
     - 646 (84.9%)
     - 424 (55.6%)
     - 369 (48.5%)
     - 185 (24.6%)
     - 11% of the die over, up to 504%
   * - Chain, regions unchanged
     - 654 (85.9%)
     - 424 (55.6%)
     - 374 (49.1%)
     - 167 (22.2%)
     - 10% over, up to 452%
   * - Fenced over whole columns
     - 645 (84.8%)
     - 663 (87.0%)
     - 617 (81.1%)
     - 422 (56.1%)
     - 8% over, up to 191%
   * - Fenced at the miss pins, new cells join fences
     - 562 (73.9%)
     - 396 (52.0%)
     - 364 (47.8%)
     - 94 (12.5%)
     - 740 gcell edges short, up to 163%
   * - Receivers in the gaps, stages at their foot
     - 423 (55.5%)
     - 521 (68.4%)
     - 368 (48.4%)
     - 315 (41.9%)
     - clean, but clock nets detoured through the full south channel
   * - Receivers in the gaps, stages at their head
     - 435 (57.1%)
     - 406 (53.3%)
     - 484 (63.6%)
     - 319 (42.4%)
     - clean
   * - As above, last chain stage at the north end
     - 440 (57.7%)
     - 407 (53.4%)
     - 476 (62.5%)
     - 328 (43.6%)
     - clean

With the receivers in the gaps and the stages at their foot, the placed top routed without
overflow, but after the clock tree and hold repair the stage's global route, which keeps a
quarter of each layer back, found 58 to 706 gcell edges short at the lanes' miss pins, where
the chain still crossed. At the foot of the gaps the chain moved into the south channel, beside
stream 1 and the verdicts, and a clock net of the register tree there took 870 um of route for
140 um of span. At the head of the gaps the global route of ``flow/global_route.tcl``, with a
quarter of each layer kept back, left no gcell edge without free tracks.

The last chain stage first stood in the east region with the last column's. Sign-off then
found nine slew faults where the chain and the top row's verdict links squeezed past the install
and miss heads to reach the east region (recorded in the top's routing run), and the stage moved
to the heads, where its output goes.

Not checked
-----------

The channel counts rest on the global routes of the placed top. Detailed routing of the top is
recorded in its own run.
