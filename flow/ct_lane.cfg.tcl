# Lane partition layout settings

set DESIGN_NAME ct_lane
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7

# Technology, cells and macros
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeram_256x64.lef]

# The SRAM has a typical view only, which every corner reads
set ADDITIONAL_LIBS [dict create \
  SS $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib \
  FF $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib \
  TT $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib]
set VT_FLAVORS {RVT LVT SLVT}
set CORNER SS

# Floorplan
set PLACE_SITE asap7sc7p5t
# The outline of the frozen floorplan, 101.088 x 112.32 um: sites and rows of the core
set LANE_OUTLINE {1872 412}
set CORE_EDGE_MARGIN 0.54
set UTILIZATION_RANGE_LOW 51.0
set UTILIZATION_RANGE_HIGH 53.0
set ROUTED_UTILIZATION_RANGE_LOW 51.0
set ROUTED_UTILIZATION_RANGE_HIGH 56.0
set MACRO_MASTER fakeram_256x64
set MACRO_ORIENT MY
set MACRO_STACK_GAP 4.32
set MACRO_Y_GRID 2.16
set MACRO_STACK_SPACE_Y 0.48
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.54
set MACRO_PIN_KEEPOUT 4.32
set MACRO_PIN_KEEPOUT_DENSITY 50
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_ROW_MIN_WIDTH 5.4

# Pin sides: inner edge (north) toward the centre channel, outer edge (south) toward the die edge,
# and the miss beats on the east edge at its inner end, facing the column's receivers in the gap
set PIN_SIDES [dict create \
  north {clk rst_n lane_id* dsp0_data* dsp_take0 dsp_credit install_*} \
  east {miss_*} \
  south {dsp1_data* dsp_take1 vrd_* ring_* scan_*}]

# Pins on M5, where the top's channel wires drop onto them
set IO_PLACER_V M5
set IO_PLACER_H M4
set PIN_EDGE_MARGIN 2.0
set MISS_PIN_SPAN 10.0

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# Power grid
set PDN_PIN_LAYER M6
set PDN_M5_PITCH 2.16
set PDN_M6_PITCH 4.32
set PDN_MACRO_M5_PITCH 1.08

# Scan
set SCAN_MAX_CHAIN 400
set SCAN_CHAINS [dict create \
  clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} \
  ring_clk {19}]
set SYNC_FIRST_STAGE {*first_stage*}
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Spare cells: clusters on a lattice over the core
source [file dirname [info script]]/spares.cfg.tcl
set SPARE_AREAS core
set SPARE_KEEP_REACH 17.0
set SPARE_PORT_KEEPOUT 0

# Placement and repair
set OUTPUT_PORT_BUFFER BUFx4_ASAP7_75t_R
set ROUTE_ROUNDS 3
set PLACE_DENSITY 0.62
set SETUP_SLACK_MARGIN 0
set MAX_FANOUT 24
set THREADS 8

# Clock tree: SLVT buffers, skew held well inside the lane's 80 ps
set CTS_BUFFERS {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_SL
set CTS_MAX_SKEW 40
set CTS_MACRO_PIN clk
set SRAM_GATE_MASTER ICG*
# The macro's clock pin takes 25 fF, which the RTL's ICGx1 drives in about 200 ps at SS, so each
# gate gets one of these drives, and hangs on one of the two levels above its leaf
set SRAM_GATE_CELLS {ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set SRAM_GATE_LEVELS 2
set SRAM_GATE_CLOCK_PIN CLK
# SRAM clock pins after the registers' mean, at SS with placement wires (specification, "SRAM clock
# pins"). At 1 GHz the worst write into an SRAM and the worst read out of one balance about 2 ps
# after the mean; the tree lands the nearer of its two levels.
set SRAM_CLOCK_OFFSET 2

# Repair after the tree, at the slow and fast corners. The setup margin is what routing took
# from the placed estimate; the hold margin covers the lane read flat at the top.
set REPAIR_CORNERS {SS FF}
set HOLD_SETUP_MARGIN 0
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
