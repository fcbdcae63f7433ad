Placement of the lane and the top
=================================

Both levels were taken through floorplan, power grid, scan swap, global placement, scan stitch
and detailed placement with ``make place-lane place-top congestion-top``, then held to the
floorplan and scan targets with ``make check-floorplan-lane check-floorplan-top``. Timing is at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% OCV, 35 ps of setup
uncertainty, ideal clocks and wires estimated from the placement. Scan flops and clock gates are
in. The lane's figures rest on the SRAM's typical-only view with its 10% derate, and the top's on
the lane's timing view written from its placed layout, so both are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Instances
     - WNS (ps)
     - TNS (ps)
     - Worst setup endpoint
   * - ``ct_lane``
     - 101.034 x 111.240
     - 52.9%
     - 16,808
     - 0 (+120.8)
     - 0
     - ``u_queue.credits_owed[2]``
   * - ``perlis_ct``
     - 516.240 x 258.120
     - 72.3% with the lanes
     - 46,683
     - 0 (+119.0)
     - 0
     - ``u_dispatch.credit_count[31]``

The lane holds 20 chains of 110 to 292 flops, the top 32 of 129 to 257. Both checks reported
``0 checks failed``. Global routing of the placed top overflowed in 11% of the die, which the
last section describes.

Scan swap left the top's fences empty
-------------------------------------

The first top placement put 26,075 of the top's 26,209 cells in the channels. The swap rebuilt
each flop as a new instance, which lost its fence group, so only the clock gates stayed fenced.
The swap now adds each scan flop to its old flop's group. The 16,452 cells of unnamed logic,
which synthesis leaves without a unit's name, still landed in the channels, so each now joins
the region of the cells it is wired to before the fences are made.

Legalization undid the top's timing repair
------------------------------------------

With the fences mended, the top read -2,038 ps in the functional mode, although the repair had
ended at +46.0 ps. The legalizer had moved cells up to 459 um after the repair, because
``repair_design`` leaves buffers over the lanes. The reset tree then had wires of 718 and
1,444 ps::

  9  104.89  223.70  718.83 1558.93 v load_slew11798/Y (BUFx2_ASAP7_75t_SL)
  1    1.13  128.18 1444.08 3127.72 v _43453_/Y (OA211x2_ASAP7_75t_R)
                               -2038.34   slack (VIOLATED)

Detailed placement now legalizes after ``repair_design`` and before ``repair_timing``, so that
setup is repaired on legal places. The same netlist then read +84.7 ps.

The ring's read multiplexer crossed the die
-------------------------------------------

On the next netlist the top read -109.9 ps at ``u_ring_node.core_result_data[14]``. Some of the
ring registers had joined the east region through their event inputs, and the read
multiplexer gathered them from both ends of the die. The ring node, its registers and the top's
ring flops are now fenced in the west region, next to the ring ports, and the top reads +119.0 ps.

Sixteen chains could not hold the top's flops
---------------------------------------------

The stitch stopped on the top with ``clk has 9273 flops: 15 chains would hold 619 each, over
400``. The ports now give the top 31 chains on ``clk`` and one on ``ring_clk``, and the lane 19
and one.

Channels are fuller than planned
--------------------------------

``make congestion-top`` counts the nets that cross each channel at its worst cut after global
routing, against the raw tracks of the layers along it:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Nets
     - Raw tracks
     - Use
   * - south
     - 11.88
     - 424
     - 762
     - 55.6%
   * - centre
     - 11.88
     - 646
     - 761
     - 84.9%
   * - north
     - 11.88
     - 369
     - 761
     - 48.5%
   * - between lanes, worst
     - 11.72
     - 185
     - 752
     - 24.6%

The centre channel carries the eight point-to-point miss links of 82 wires each into the east
region, where the plan counted about 180 wires for install and miss together. The global
router overflows in 11% of the die, up to 504% near (337.4, 202.9) um, where it spills across
the lanes beside the east region. Fencing the first miss merge stages in the centre channel
over their lane columns moved the overflow instead of removing it (34% of the die), so it was
not kept. This is open.

Not run
-------

Clock tree, routing, hold repair, the shift mode and IR analysis were not run at this stage.
