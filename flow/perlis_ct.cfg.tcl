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
set LANE_X_GRID 0.432
set LANE_Y_GRID 0.54
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_ROW_MIN_WIDTH 5.4

# Regions of the top's own logic, by instance name, the first match winning. The ring node and
# its registers sit with the dispatcher near the ring ports, so that their read multiplexer
# stays local. The miss receivers and merge stages sit level with the centre channel, where
# the lanes' miss links arrive. Only the message assembly and the install head go to the north end.
set WEST_MODULES {u_dispatch u_ring_node u_ring_regs scratch ring_in_ready ring_ready_count}
set EAST_MODULES {u_verdict_arb u_rob u_miss_merge.g_link u_miss_merge.g_pair u_miss_merge.g_half}
set NORTH_EAST_MODULES {u_miss_merge u_install_fanout}
set REGION_UTILIZATION 55
set REGION_PASSES 6
set REGION_NET_PINS 16

# The top has no utilization target; the check only asks for a placed design
set UTILIZATION_RANGE_LOW 0.0
set UTILIZATION_RANGE_HIGH 100.0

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
set PDN_M8_PITCH 21.6
set PDN_M9_WIDTH 1.6
set PDN_M8_WIDTH 1.6

# The lane's SRAM stack: two 16.72 um columns and a 4.32 um gap against its west edge
set SRAM_STACK_CENTRE 18.88
set SRAM_STACK_STRAPS 14

# Scan
set SCAN_MAX_CHAIN 400
set SCAN_CHAINS [dict create \
  clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} \
  ring_clk {31}]
set SYNC_FIRST_STAGE {*first_stage*}
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement and repair
set PLACE_DENSITY 0.60
set SETUP_SLACK_MARGIN 0
set MAX_FANOUT 24
set THREADS 8
