# Top level layout settings

set DESIGN_NAME perlis_ct
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LANE_DIR $::env(LANE_DIR)/views

# Technology, cells and the lane abstract
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS [list $LANE_DIR/ct_lane.lef]
set ADDITIONAL_LIBS [dict create \
  SS $LANE_DIR/ct_lane_SS.lib \
  FF $LANE_DIR/ct_lane_FF.lib \
  TT $LANE_DIR/ct_lane_TT.lib]
set VT_FLAVORS {RVT LVT SLVT}
set CORNER SS

# Floorplan: two rows of four lanes in a 2:1 die
set PLACE_SITE asap7sc7p5t
set LANE_MASTER ct_lane
set LANE_ROWS {{u_lane0 u_lane1 u_lane2 u_lane3} {u_lane4 u_lane5 u_lane6 u_lane7}}
set CHANNEL_WIDTH 12.0
set DIE_ASPECT 2.0
set CORE_EDGE_MARGIN 0.54
set LANE_X_GRID 0.432
set LANE_Y_GRID 0.54
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_ROW_MIN_WIDTH 5.4

# Regions of the top's own logic, by instance name, the first match winning. The ring node and
# its registers sit with the dispatcher near the ring ports, so that their read multiplexer
# stays local. Each of the first three columns receives its two lanes' misses in the gap east
# of the column, where their miss pins end, and merges them, and the chain from the west, at
# the head of that gap, so that the chain's beat bus runs along the north channel toward the
# miss port and leaves the centre channel to stream 0, the installs and the lanes' miss links.
# The last column's receivers and column stage join the east region beside its miss pins. The
# last chain stage, the message assembly and the install head go to the north end, where the
# chain arrives along the north channel, so that it need not cross the heads to reach the east
# region.
set MISS_LINK_MODULES {
  {u_miss_merge.g_link[0] u_miss_merge.g_link[4]}
  {u_miss_merge.g_link[1] u_miss_merge.g_link[5]}
  {u_miss_merge.g_link[2] u_miss_merge.g_link[6]}}
set MISS_STAGE_MODULES {
  {u_miss_merge.g_column[0]}
  {u_miss_merge.g_column[1] u_miss_merge.g_chain[1]}
  {u_miss_merge.g_column[2] u_miss_merge.g_chain[2]}}
set WEST_MODULES {u_dispatch u_ring_node u_ring_regs scratch ring_open ring_ready_count}
set EAST_MODULES {u_verdict_arb u_miss_merge.g_link[3] u_miss_merge.g_link[7] u_miss_merge.g_column[3]}

# The reorder buffer has a region of its own at the east edge, centred on the verdict pins at the
# height of the centre channel, so that its head pointers and verdict output registers stand
# beside verdict_ready; the east region takes the rest of the edge above and below it
set ROB_MODULES {u_rob}
set NORTH_EAST_MODULES {u_miss_merge u_install_fanout}
set REGION_UTILIZATION 55
set MISS_STAGE_UTILIZATION 50
set REGION_PASSES 6
set REGION_NET_PINS 16

# The top has no utilization target; the check only asks for a placed design
set UTILIZATION_RANGE_LOW 0.0
set UTILIZATION_RANGE_HIGH 100.0
set ROUTED_UTILIZATION_RANGE_LOW 0.0
set ROUTED_UTILIZATION_RANGE_HIGH 100.0

# Pins
set PIN_SIDES [dict create \
  west {desc0_* desc1_*} \
  east {verdict_*} \
  north {install_* miss_*} \
  south {clk rst_n ring_* scan_*}]
set IO_PLACER_V {M5 M7}
set IO_PLACER_H {M4 M6}
set PIN_EDGE_MARGIN 2.0

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Power grid
set PDN_PIN_LAYER M9
set PDN_M7_PITCH 10.8

# Bumps: 16 um pads on a 43.2 um grid centred on the die, VDD at the first pad and VDD and VSS
# alternating along both axes. The chip's bump array sets these, and the M8 and M9 straps follow it.
set BUMP_PITCH 43.2
set BUMP_SIZE 16.0
set BUMP_ORIGIN {22.68 22.14}

# M8 and M9 carry power alone: a VDD and VSS pair every 5.4 um, eight to a bump pitch, so that
# each pad covers three straps of its net on both layers
set PDN_TOP_PITCH 5.4
set PDN_TOP_WIDTH 1.6
set PDN_TOP_SPACING 1.0

# M7 straps over the lane's SRAM stack, which holds two 16.72 um columns and a 4.32 um gap against its west edge
set SRAM_STACK_STRAPS 14

# Scan
set SCAN_MAX_CHAIN 400
set SCAN_CHAINS [dict create \
  clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} \
  ring_clk {31}]
set SYNC_FIRST_STAGE {*first_stage*}
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Spare cells: full clusters on a lattice over each region and fence, and reduced clusters on a
# line along each channel. The regions fill with repeaters and hold buffers after the spare stage
# (167 of them stood beyond 20 um of a cluster when points were dropped where other points
# reached the placed cells), so every point of a region is kept.
source [file dirname [info script]]/spares.cfg.tcl
set SPARE_AREAS regions
set SPARE_KEEP_REACH 0
# The mouths of the channels, where the top row's verdict links, the ring and the miss chain turn
# into the east region, took two full clusters in the first layout and left the router 28
# violations after 20 minutes there; clusters keep this far from a channel's end and sides
set SPARE_CHANNEL_MOUTH 6.0
# Clusters keep this far from every port, so that the port buffers and the logic that must stand
# at the pins, such as the reorder buffer's head pointers beside verdict_ready, keep their places
set SPARE_PORT_KEEPOUT 8.0

# Placement and repair
set OUTPUT_PORT_BUFFER BUFx4_ASAP7_75t_R
set ROUTE_ROUNDS 3
set PLACE_DENSITY 0.60
set SETUP_SLACK_MARGIN 0
set MAX_FANOUT 24
set THREADS 8

# Clock tree: the top's registers on a tree of SLVT buffers from the die's centre, and a trunk
# of its own to the eight lanes' clk pins along the centre channel, with equal branches. The
# top's registers lead the lanes' by BALANCE_LEAD picoseconds. The register tree spans the
# whole die, so its upper levels take the largest buffers; with BUFx12 and BUFx8 alone it came
# about 30 ps later.
set CTS_BUFFERS {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL
set CTS_MAX_SKEW 40
set TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
set DELAY_BUFFER BUFx2_ASAP7_75t_R
set TRUNK_PORT_Y 4.0
set TRUNK_ROOT_SPACING 2.0
set BALANCE_LEAD 15
set BALANCE_TOLERANCE 8
set BALANCE_LIMIT 16

# Repair after the tree, at the slow and fast corners
set REPAIR_CORNERS {SS FF}

# Hold repair keeps this much setup slack on the paths that it delays where it can, so that hold
# buffers on the ports' paths do not eat their setup
set HOLD_SETUP_MARGIN 80

# Repair setup to the top's 20 ps aim at 1 GHz
set REPAIR_SETUP_MARGIN 20
set HOLD_SLACK_MARGIN 8

# Routing: the platform's share of each layer kept for detailed routing
set ROUTING_ADJUSTMENT 0.25

# Fill: decap where it fits, then plain fillers, in each flavor so that the implants run on
set FILL_CELLS {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$flavor
  }
}

# The routed top is written as routed.*, and the electrical ECO on it writes final.*
set ROUTED_NAME routed
set ECO_BUFFER BUFx12f_ASAP7_75t_R
