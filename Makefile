# Perlis-CT build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
SIGNOFF_JOBS ?= 8
CELLS := $(BUILD)/cells
LANE := $(BUILD)/ct_lane
TOP := $(BUILD)/perlis_ct

# The core clock's period in ps at each speed grade. Both levels are laid out at the 1 GHz grade,
# and the project's checks run at both grades. The constraints have no default period, so every
# step that reads them is given one here.
GRADES := 850mhz 1ghz
PERIOD_850mhz := 1176
PERIOD_1ghz := 1000
FLOW_GRADE := 1ghz
FLOW_PERIOD := CORE_PERIOD_PS=$(PERIOD_$(FLOW_GRADE))

# Sign-off configuration of each level at each grade
SIGNOFF_NAME_ct_lane_850mhz := ct_lane
SIGNOFF_NAME_perlis_ct_850mhz := perlis_ct
SIGNOFF_NAME_ct_lane_1ghz := ct_lane_1ghz
SIGNOFF_NAME_perlis_ct_1ghz := perlis_ct_1ghz

# Grades that the checks run at: every grade, or those that GRADE names. The recipes loop over them
# as rows of grade, period and the lane's and the top's sign-off runs.
CHECK_GRADES := $(or $(GRADE),$(GRADES))
$(foreach grade,$(CHECK_GRADES),$(if $(filter $(grade),$(GRADES)),,$(error GRADE $(grade) is none of $(GRADES))))
grade_row = $(1):$(PERIOD_$(1)):$(SIGNOFF_NAME_ct_lane_$(1)):$(SIGNOFF_NAME_perlis_ct_$(1))
CHECK_GRADE_ROWS := $(foreach grade,$(CHECK_GRADES),$(call grade_row,$(grade)))

# Open a shell loop over the check grades, which the recipe closes with done
for_each_grade = for row in $(CHECK_GRADE_ROWS); do IFS=: read -r grade period lane_run top_run <<< "$$row";

include tools/tools.mk
include tb/bench.mk
include model/model.mk

.PHONY: all cells synth-lane synth-top check-cells test-scripts FORCE

all: synth-lane synth-top

# Source files of each level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_FILES := $(call design_files,ct_lane)
TOP_FILES := $(call design_files,perlis_ct)

# Record the hash of a stage's inputs and command; the record changes only when they do
define record_inputs
	@mkdir -p $(dir $@)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1) </dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Cell list
KIT_LIBS := $(sort $(foreach flavour,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_*.lib*)))
CELL_LIST := python3 scripts/cell_list.py --out-dir $(CELLS)

$(CELLS)/inputs.sum: FORCE
	$(call record_inputs,scripts/cell_list.py $(KIT_LIBS),$(CELL_LIST) $(FLOW_HOME))

$(CELLS)/excluded.txt $(CELLS)/dont_use.txt &: $(CELLS)/inputs.sum
	$(CELL_LIST)

cells: $(CELLS)/excluded.txt

# Inputs that every synthesis run reads besides its sources
SYNTH_INPUTS := tools/synth.tcl $(CELLS)/dont_use.txt /opt/signoff/sdc.tcl $(filter %_SS_nldm_%,$(KIT_LIBS)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Lane synthesis
SYNTH_LANE = $(FLOW_PERIOD) $(call synthesize,ct_lane,$(LANE),constraints/ct_lane.sdc,$(CELLS)/dont_use.txt,$(LANE_FILES))

$(LANE)/synth.sum: $(CELLS)/dont_use.txt FORCE
	$(call record_inputs,$(LANE_FILES) constraints/ct_lane.sdc $(SYNTH_INPUTS),$(SYNTH_LANE) $(SYNTH_VERSION))

$(LANE)/synth.v: $(LANE)/synth.sum
	$(SYNTH_LANE) 2>&1 | tee $(LANE)/synth.log

synth-lane: $(LANE)/synth.v

# Top synthesis, with the lanes as black boxes
SYNTH_TOP = $(FLOW_PERIOD) $(call synthesize,perlis_ct,$(TOP),constraints/perlis_ct.sdc,$(CELLS)/dont_use.txt,$(TOP_FILES),ct_lane)

$(TOP)/synth.sum: $(CELLS)/dont_use.txt FORCE
	$(call record_inputs,$(TOP_FILES) constraints/perlis_ct.sdc $(SYNTH_INPUTS),$(SYNTH_TOP) $(SYNTH_VERSION))

$(TOP)/synth.v: $(TOP)/synth.sum
	$(SYNTH_TOP) 2>&1 | tee $(TOP)/synth.log

synth-top: $(TOP)/synth.v

# Count excluded cells in the netlists built so far
check-cells: $(CELLS)/excluded.txt
	python3 scripts/count_excluded.py --excluded $(CELLS)/excluded.txt $(wildcard $(LANE)/synth.v $(TOP)/synth.v)

# Tests of the cell list, power report and layer comparison scripts
test-scripts:
	bash tests/test_scripts.sh
	bash tests/test_power_report.sh

FORCE:

# Cells' and macros' abstracts and layouts
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Stream a routed DEF to GDS with the platform's layer map: design, DEF, GDS, LEFs, layouts
stream_gds = klayout -zz -r scripts/stream_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  -rd design=$(1) -rd def_file=$(2) -rd out_file=$(3) -rd lefs="$(abspath $(4))" -rd gds_files="$(abspath $(5))" \
  -rd black_boxes=fakeram_256x64 | tee $(basename $(3))_gds.log

# Layout settings of each level, passed to every stage
LAYOUT_SHARED := flow/common.tcl flow/spares.cfg.tcl $(CELLS)/dont_use.txt /opt/signoff/sdc.tcl \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef fakeram_256x64.lef \
  $(foreach flavor,R L SL,asap7sc7p5t_28_$(flavor)_1x_220121a.lef))
LANE_SETTINGS := flow/ct_lane.cfg.tcl constraints/ct_lane.sdc
TOP_SETTINGS := flow/perlis_ct.cfg.tcl constraints/perlis_ct.sdc
LANE_SESSION := FLOW_CONFIG=flow/ct_lane.cfg.tcl BUILD_DIR=$(LANE) NETLIST=$(LANE)/synth.v \
  SDC=constraints/ct_lane.sdc DONT_USE=$(CELLS)/dont_use.txt SIGNOFF_MODE=flow
TOP_SESSION := FLOW_CONFIG=flow/perlis_ct.cfg.tcl BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v LANE_DIR=$(LANE) \
  SDC=constraints/perlis_ct.sdc DONT_USE=$(CELLS)/dont_use.txt SIGNOFF_MODE=flow
LANE_LAYOUT := $(LANE_SESSION) $(FLOW_PERIOD)
TOP_LAYOUT := $(TOP_SESSION) $(FLOW_PERIOD)
LANE_VIEWS := $(LANE)/views/ct_lane.lef $(foreach corner,SS FF TT,$(LANE)/views/ct_lane_$(corner).lib)

# One layout step: folder, name, script, inputs, environment, product
define layout_step
$(1)/$(2).sum: $(4) FORCE
	$$(call record_inputs,$(4) $(3) $$(LAYOUT_SHARED),$(5) $$(LAYOUT_VERSION))

$(6): $(1)/$(2).sum
	@echo "layout $(1) $(2)"
	@mkdir -p $(1)/logs
	$(5) $$(call run_layout,$(3),$(1)/logs/$(2).log) || { tail -20 $(1)/logs/$(2).log; exit 1; }
endef
layout_stage = $(call layout_step,$(1),$(2),$(3),$(4),$(5),$(1)/$(2).odb)

# Lane layout through detailed placement
$(eval $(call layout_stage,$(LANE),1_floorplan,flow/lane_floorplan.tcl,$(LANE)/synth.v $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),2_pdn,flow/lane_pdn.tcl,$(LANE)/1_floorplan.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),3_scan_swap,flow/scan_swap.tcl,$(LANE)/2_pdn.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),4_global_place,flow/global_place.tcl,$(LANE)/3_scan_swap.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),5_scan_stitch,flow/scan_stitch.tcl,$(LANE)/4_global_place.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),6_spare_cells,flow/spare_cells.tcl,$(LANE)/5_scan_stitch.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),7_detail_place,flow/detail_place.tcl,$(LANE)/6_spare_cells.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))

# Placed timing of the lane in the functional mode
$(eval $(call layout_step,$(LANE),place_timing,flow/timing_report.tcl,$(LANE)/7_detail_place.odb $(LANE_SETTINGS),\
  $(LANE_LAYOUT) REPORT_SDC=constraints/ct_lane.sdc SIGNOFF_MODE=func REPORT_STAGE=7_detail_place REPORT_WIRES=placement \
  REPORT_NAME=place,$(LANE)/reports/place_timing_func.rpt))

# Lane clock tree, repair, routing and fill
$(eval $(call layout_stage,$(LANE),8_clock_tree,flow/lane_clock_tree.tcl,$(LANE)/7_detail_place.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),9_repair_timing,flow/repair_timing.tcl,$(LANE)/8_clock_tree.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),10_global_route,flow/global_route.tcl,$(LANE)/9_repair_timing.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),11_detail_route,flow/detail_route.tcl,$(LANE)/10_global_route.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(eval $(call layout_stage,$(LANE),12_final,flow/final.tcl,$(LANE)/11_detail_route.odb $(LANE_SETTINGS),$(LANE_LAYOUT)))
$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/12_final.odb

# Timing of the lane's stages in the functional mode
$(eval $(call layout_step,$(LANE),route_timing,flow/timing_report.tcl,$(LANE)/12_final.odb $(LANE_SETTINGS),\
  $(LANE_LAYOUT) REPORT_SDC=constraints/ct_lane.sdc SIGNOFF_MODE=func REPORT_STAGE=12_final REPORT_WIRES=extracted \
  REPORT_NAME=route,$(LANE)/reports/route_timing_func.rpt))

# SRAM clock gates of the lane at placement and on the routed lane: enable checks, clock arrivals and
# the two-cycle loop
$(eval $(call layout_step,$(LANE),sram_gates_place,flow/sram_gate_report.tcl,$(LANE)/7_detail_place.odb $(LANE_SETTINGS),\
  $(LANE_LAYOUT) REPORT_SDC=constraints/ct_lane.sdc SIGNOFF_MODE=func REPORT_STAGE=7_detail_place \
  REPORT_FILE=$(LANE)/reports/sram_gates_place.rpt,$(LANE)/reports/sram_gates_place.rpt))
$(eval $(call layout_step,$(LANE),sram_gates_route,flow/sram_gate_report.tcl,$(LANE)/12_final.odb $(LANE_SETTINGS),\
  $(LANE_LAYOUT) REPORT_SDC=constraints/ct_lane.sdc SIGNOFF_MODE=func REPORT_STAGE=12_final \
  REPORT_FILE=$(LANE)/reports/sram_gates_route.rpt,$(LANE)/reports/sram_gates_route.rpt))
.PHONY: sram-gates-lane
sram-gates-lane: $(LANE)/reports/sram_gates_place.rpt $(LANE)/reports/sram_gates_route.rpt

# Lane GDS: the routed DEF with the cells' layouts; the SRAM, which the kit ships without one, stays a black box
$(LANE)/final.gds: $(LANE)/final.def scripts/stream_gds.py
	$(call stream_gds,ct_lane,$<,$@,$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef,$(CELL_GDS))

# Lane abstract and timing views from the routed lane, one corner a session
VIEW_SCRIPTS := scripts/raise_constraints.py
$(foreach corner,SS FF TT,$(eval $(call layout_step,$(LANE),abstract_$(corner),flow/abstract.tcl,\
  $(LANE)/12_final.odb $(LANE)/final.spef $(LANE_SETTINGS) $(VIEW_SCRIPTS),$(LANE_LAYOUT) SIGNOFF_MODE=flow CORNER=$(corner) LATENCY_NOTE=1,\
  $(LANE)/views/ct_lane_$(corner).lib)))
$(LANE)/views/ct_lane.lef: $(LANE)/views/ct_lane_SS.lib

# Top layout through detailed placement, on the lane views
$(eval $(call layout_stage,$(TOP),1_floorplan,flow/top_floorplan.tcl,$(TOP)/synth.v $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),2_pdn,flow/top_pdn.tcl,$(TOP)/1_floorplan.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),3_scan_swap,flow/scan_swap.tcl,$(TOP)/2_pdn.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),4_global_place,flow/global_place.tcl,$(TOP)/3_scan_swap.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),5_scan_stitch,flow/scan_stitch.tcl,$(TOP)/4_global_place.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),6_spare_cells,flow/spare_cells.tcl,$(TOP)/5_scan_stitch.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),7_detail_place,flow/detail_place.tcl,$(TOP)/6_spare_cells.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))

$(eval $(call layout_step,$(TOP),place_timing,flow/timing_report.tcl,$(TOP)/7_detail_place.odb $(LANE_VIEWS) $(TOP_SETTINGS),\
  $(TOP_LAYOUT) REPORT_SDC=constraints/perlis_ct.sdc SIGNOFF_MODE=func REPORT_STAGE=7_detail_place REPORT_WIRES=placement \
  REPORT_NAME=place,$(TOP)/reports/place_timing_func.rpt))

# Top clock tree, repair, routing and fill
$(eval $(call layout_stage,$(TOP),8_clock_tree,flow/top_clock_tree.tcl,$(TOP)/7_detail_place.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),9_repair_timing,flow/repair_timing.tcl,$(TOP)/8_clock_tree.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),10_global_route,flow/global_route.tcl,$(TOP)/9_repair_timing.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),11_detail_route,flow/detail_route.tcl,$(TOP)/10_global_route.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(eval $(call layout_stage,$(TOP),12_final,flow/final.tcl,$(TOP)/11_detail_route.odb $(LANE_VIEWS) $(TOP_SETTINGS),$(TOP_LAYOUT)))
$(TOP)/routed.def $(TOP)/routed.v $(TOP)/routed.spef: $(TOP)/12_final.odb

# Electrical ECO: sign-off's electrical check of the routed top names the pins over a limit, and the
# ECO stage buffers their nets and routes them again. The check exits 1 when it fails, which the
# ECO stage then reads from its report.
ECO_SIGNOFF := $(BUILD)/signoff/perlis_ct.eco
$(TOP)/routed.gds: $(TOP)/routed.def $(LANE)/final.gds scripts/stream_gds.py
	$(call stream_gds,perlis_ct,$<,$@,$(CELL_LEFS) $(LANE)/views/ct_lane.lef,$(CELL_GDS) $(LANE)/final.gds)
$(ECO_SIGNOFF)/report.json: $(TOP)/routed.gds
	status=0; signoff run signoff/perlis_ct.toml --only electrical -D layout=routed -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) || status=$$?; \
	  [ $$status -le 1 ] && [ -f $@ ] || { echo "electrical check of the routed top did not run (exit $$status)"; exit 1; }
$(eval $(call layout_stage,$(TOP),13_eco,flow/eco.tcl,$(TOP)/12_final.odb $(ECO_SIGNOFF)/report.json $(LANE_VIEWS) $(TOP_SETTINGS),\
  $(TOP_LAYOUT) ECO_SIGNOFF=$(ECO_SIGNOFF)))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/13_eco.odb

$(eval $(call layout_step,$(TOP),route_timing,flow/timing_report.tcl,$(TOP)/13_eco.odb $(LANE_VIEWS) $(TOP_SETTINGS),\
  $(TOP_LAYOUT) REPORT_SDC=constraints/perlis_ct.sdc SIGNOFF_MODE=func REPORT_STAGE=13_eco REPORT_WIRES=extracted \
  REPORT_NAME=route,$(TOP)/reports/route_timing_func.rpt))

# Top GDS, merged with the lane's
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds scripts/stream_gds.py
	$(call stream_gds,perlis_ct,$<,$@,$(CELL_LEFS) $(LANE)/views/ct_lane.lef,$(CELL_GDS) $(LANE)/final.gds)

# Use of each channel after global routing of the placed top
$(eval $(call layout_step,$(TOP),channel_congestion,flow/channel_congestion.tcl,$(TOP)/7_detail_place.odb $(LANE_VIEWS) $(TOP_SETTINGS),\
  $(TOP_LAYOUT),$(TOP)/reports/channel_congestion.txt))

.PHONY: floorplan-lane place-lane route-lane gds-lane abstract-lane floorplan-top place-top congestion-top \
  route-top eco-top gds-top
floorplan-lane: $(LANE)/2_pdn.odb
place-lane: $(LANE)/reports/place_timing_func.rpt
route-lane: $(LANE)/reports/route_timing_func.rpt
gds-lane: $(LANE)/final.gds
abstract-lane: $(LANE_VIEWS)
floorplan-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/reports/place_timing_func.rpt
congestion-top: $(TOP)/reports/channel_congestion.txt
route-top: $(TOP)/reports/route_timing_func.rpt
eco-top: $(TOP)/13_eco.odb
gds-top: $(TOP)/final.gds

# Top abstract and timing views from the routed top, one corner a session
$(foreach corner,SS FF TT,$(eval $(call layout_step,$(TOP),abstract_$(corner),flow/abstract.tcl,\
  $(TOP)/13_eco.odb $(TOP)/final.spef $(LANE_VIEWS) $(TOP_SETTINGS) $(VIEW_SCRIPTS),$(TOP_LAYOUT) SIGNOFF_MODE=flow CORNER=$(corner) FINAL_STAGE=13_eco,$(TOP)/views/perlis_ct_$(corner).lib)))
$(TOP)/views/perlis_ct.lef: $(TOP)/views/perlis_ct_SS.lib
TOP_VIEWS := $(TOP)/views/perlis_ct.lef $(foreach corner,SS FF TT,$(TOP)/views/perlis_ct_$(corner).lib)

# Constraints of each grade and mode for the hand-off, resolved on each routed level
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(eval $(call layout_step,$(LANE),sdc_$(grade)_$(mode),flow/mode_sdc.tcl,\
  $(LANE)/12_final.odb $(LANE)/final.spef $(LANE_SETTINGS),\
  $(LANE_SESSION) CORE_PERIOD_PS=$(PERIOD_$(grade)) SPEED_GRADE=$(grade) SIGNOFF_MODE=$(mode),\
  $(LANE)/views/ct_lane_$(grade)_$(mode).sdc))))
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(eval $(call layout_step,$(TOP),sdc_$(grade)_$(mode),flow/mode_sdc.tcl,\
  $(TOP)/13_eco.odb $(TOP)/final.spef $(LANE_VIEWS) $(TOP_SETTINGS),\
  $(TOP_SESSION) CORE_PERIOD_PS=$(PERIOD_$(grade)) SPEED_GRADE=$(grade) SIGNOFF_MODE=$(mode) FINAL_STAGE=13_eco,\
  $(TOP)/views/perlis_ct_$(grade)_$(mode).sdc))))
MODE_SDC := $(foreach grade,$(GRADES),$(foreach mode,func shift,\
  $(LANE)/views/ct_lane_$(grade)_$(mode).sdc $(TOP)/views/perlis_ct_$(grade)_$(mode).sdc))

# Copies of the abstracts and timing views that begin with a line naming their generator and the
# last commit of their sources; sign-off holds the committed views in views/ equal to these
VIEW_COPIES := $(BUILD)/views
LANE_COPIES := $(addprefix $(VIEW_COPIES)/,ct_lane.lef $(foreach corner,SS TT FF,ct_lane_$(corner).lib))
TOP_COPIES := $(addprefix $(VIEW_COPIES)/,perlis_ct.lef $(foreach corner,SS TT FF,perlis_ct_$(corner).lib))
COPY_VIEWS := python3 scripts/collect_handoff.py --views $(VIEW_COPIES)

# Run every time, because the header follows the sources' commits; an unchanged copy is not rewritten
$(LANE_COPIES) &: $(LANE_VIEWS) FORCE
	$(COPY_VIEWS) --level ct_lane=$(LANE)

$(TOP_COPIES) &: $(TOP_VIEWS) FORCE
	$(COPY_VIEWS) --level perlis_ct=$(TOP)

.PHONY: abstract-top views commit-views bump-sources handoff test-integration
abstract-lane: $(LANE_COPIES)
abstract-top: $(TOP_VIEWS) $(TOP_COPIES)
views: $(LANE_VIEWS) $(TOP_VIEWS) $(MODE_SDC) $(LANE_COPIES) $(TOP_COPIES)

# Copy the views of both levels into views/ for committing; this refuses views built from
# uncommitted sources
commit-views: $(LANE_COPIES) $(TOP_COPIES)
	$(COPY_VIEWS) --commit-to views --level ct_lane=$(LANE) --level perlis_ct=$(TOP)

# Feed points of the top's supplies under the bumps, written into its sign-off configuration
bump-sources:
	python3 scripts/bump_sources.py --def $(TOP)/final.def --settings flow/perlis_ct.cfg.tcl --toml signoff/perlis_ct.common.toml

# Views of both levels, the excluded cell list and its script for chip integration, which make
# handoff collects with a manifest. It builds what is missing, and fails on a view that is stale
# or built from uncommitted sources.
HANDOFF_FILES := $(foreach level,$(LANE) $(TOP),$(addprefix $(level)/,final.gds final.v final.spef)) \
  $(LANE_VIEWS) $(TOP_VIEWS) $(MODE_SDC) $(CELLS)/excluded.txt

# The bump and clock-cell scripts must fail on broken inputs
test-integration:
	bash tests/test_integration.sh

# Floorplan and scan check of each placed level
OPENROAD := openroad -exit -no_splash
.PHONY: check-floorplan-lane check-floorplan-top test-floorplan-check picture-lane picture-top picture-corner picture-routed

check-floorplan-lane: $(LANE)/7_detail_place.odb
	FLOW_CONFIG=flow/ct_lane.cfg.tcl CHECK_STAGE=placed CHECK_UTILIZATION_DEF=$(LANE)/6_spare_cells.def CHECK_DEF=$(LANE)/7_detail_place.def CHECK_LIMITS=signoff/ct_lane.limits.toml \
	  CHECK_LEFS="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef" $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(LANE)/reports/check_floorplan.txt | grep -v '^\[INFO'

check-floorplan-top: $(TOP)/7_detail_place.odb
	FLOW_CONFIG=flow/perlis_ct.cfg.tcl LANE_DIR=$(LANE) CHECK_STAGE=placed CHECK_UTILIZATION_DEF=$(TOP)/6_spare_cells.def CHECK_DEF=$(TOP)/7_detail_place.def CHECK_LIMITS=signoff/perlis_ct.limits.toml \
	  CHECK_LEFS="$(CELL_LEFS) $(LANE)/views/ct_lane.lef" $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(TOP)/reports/check_floorplan.txt | grep -v '^\[INFO'

# The check must fail on broken copies of the placed lane
test-floorplan-check: $(LANE)/7_detail_place.odb
	bash tests/test_check_floorplan.sh $(LANE)/7_detail_place.def

# Pictures of the placed levels for the run records
picture-lane: $(LANE)/7_detail_place.odb
	PICTURE_LEFS="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef" PICTURE_DEF=$(LANE)/7_detail_place.def \
	  PICTURE_PNG=$(CURDIR)/runs/ct_lane_place.png PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl | grep -v '^\[INFO'

# Pictures of the routed levels
picture-routed: $(LANE)/final.def $(TOP)/final.def
	PICTURE_LEFS="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef" PICTURE_DEF=$(LANE)/final.def \
	  PICTURE_PNG=$(CURDIR)/runs/ct_lane_route.png PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl | grep -v '^\[INFO'
	PICTURE_LEFS="$(CELL_LEFS) $(LANE)/views/ct_lane.lef" PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_PNG=$(CURDIR)/runs/perlis_ct_route.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl | grep -v '^\[INFO'

# The routed corner of column 0, where the miss links of lanes 0 and 4 meet the centre channel
picture-corner: $(TOP)/final.def
	PICTURE_LEFS="$(CELL_LEFS) $(LANE)/views/ct_lane.lef" PICTURE_DEF=$(TOP)/final.def PICTURE_AREA="95 100 160 165" \
	  PICTURE_PNG=$(CURDIR)/runs/perlis_ct_column0.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl | grep -v '^\[INFO'

picture-top: $(TOP)/7_detail_place.odb
	PICTURE_LEFS="$(CELL_LEFS) $(LANE)/views/ct_lane.lef" PICTURE_DEF=$(TOP)/7_detail_place.def \
	  PICTURE_PNG=$(CURDIR)/runs/perlis_ct_place.png PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl | grep -v '^\[INFO'

# Pictures of the routed levels with their spare cells in red
MARKED_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
MARKED_PICTURE = $(MARKED_PICTURE_PYTHON) scripts/marked_picture.py --prefix spare_ \
  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)),--lef $(lef))
.PHONY: picture-spares
picture-spares: $(LANE)/final.def $(TOP)/final.def
	$(MARKED_PICTURE) --def $(LANE)/final.def --lef $(KIT_LEF)/fakeram_256x64.lef --png runs/ct_lane_spares.png --width 600
	$(MARKED_PICTURE) --def $(TOP)/final.def --lef $(LANE)/views/ct_lane.lef --png runs/perlis_ct_spares.png --width 900

# Stitched lane: its netlist, and its setup in the flow's mode and the functional mode
.PHONY: stitch-lane check-setup-lane test-setup-check
stitch-lane: $(LANE)/5_scan_stitch.odb

$(LANE)/5_scan_stitch.v: $(LANE)/5_scan_stitch.odb scripts/write_netlist.tcl
	FLOW_CONFIG=flow/ct_lane.cfg.tcl NETLIST_DEF=$(LANE)/5_scan_stitch.def NETLIST_OUT=$@ \
	  $(OPENROAD) scripts/write_netlist.tcl > $(LANE)/logs/5_scan_stitch_netlist.log 2>&1 \
	  || { tail -20 $(LANE)/logs/5_scan_stitch_netlist.log; exit 1; }
	@tail -1 $(LANE)/logs/5_scan_stitch_netlist.log

# Shift mode is left to the sign-off early run, because check_setup counts the D pins that scan_en turns off.
SETUP_MODES := flow func
check-setup-lane: $(LANE)/5_scan_stitch.odb
	@mkdir -p $(LANE)/reports
	@failed=0; \
	for mode in $(SETUP_MODES); do \
	  report=$(LANE)/reports/check_setup_$$mode.txt; \
	  FLOW_CONFIG=flow/ct_lane.cfg.tcl CHECK_DEF=$(LANE)/5_scan_stitch.def CHECK_SDC=constraints/ct_lane.sdc $(FLOW_PERIOD) \
	    SIGNOFF_MODE=$$mode $(OPENROAD) scripts/check_setup.tcl > $$report 2>&1 || failed=1; \
	  grep -E '^(checking|PASS|FAIL|Warning: There)|checks failed$$' $$report || true; \
	  grep -q '^0 checks failed$$' $$report || failed=1; \
	done; \
	exit $$failed

# The check must fail on broken copies of the stitched lane and its constraints, and on constraints
# read without a grade's core period
test-setup-check: $(LANE)/5_scan_stitch.odb
	$(FLOW_PERIOD) bash tests/test_check_setup.sh $(LANE)/5_scan_stitch.def

include tools/equiv.mk

# Each grade with its period and its lane and top sign-off runs, one a line, the flow's grade marked,
# for the scripts that sign off and check both grades
.PHONY: print-grades
print-grades:
	@$(foreach grade,$(GRADES),echo "$(grade) $(PERIOD_$(grade)) $(SIGNOFF_NAME_ct_lane_$(grade)) \
	  $(SIGNOFF_NAME_perlis_ct_$(grade))$(if $(filter $(grade),$(FLOW_GRADE)), flow)";)

# Checks of every landing; add mutants to the sign-off checks once the bench passes
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
.PHONY: ci
ci:
	CI_SIGNOFF_ONLY=$(CI_SIGNOFF_ONLY) bash scripts/ci.sh

# Checks of the routed levels that sign-off leaves to the project. They read the current build and
# rebuild nothing, so that a check never starts a layout. make signoff builds first.
CHECKS ?= $(BUILD)/checks
CHECK_LANE ?= $(LANE)
CHECK_TOP ?= $(TOP)
CHECK_LIBERTY := $(BUILD)/checks/liberty
FLAT_SDC ?= constraints/perlis_ct.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS TT FF
FLAT_CHECK = FLOW_CONFIG=flow/perlis_ct.cfg.tcl BUILD_DIR=$(CHECK_TOP) LANE_DIR=$(CHECK_LANE) CHECK_LIBERTY=$(CHECK_LIBERTY) \
  CHECK_SDC=$(FLAT_SDC)
SEQ_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
.PHONY: checks check-flat-timing check-clock check-vt check-excluded check-final-lane check-final-top \
  check-scan-lane check-scan-top check-ir power-report test-checks signoff

# Copy the sequential cells' views without the condition on the clock gates' clock arc. OpenSTA
# otherwise passes no clock edge through a gate whose test enable is held high, and leaves its
# registers unclocked in shift mode.
$(CHECK_LIBERTY)/copied: $(SEQ_LIBS)
	@mkdir -p $(CHECK_LIBERTY)
	@for lib in $(SEQ_LIBS); do \
	  copy=$(CHECK_LIBERTY)/$$(basename $$lib); \
	  awk '/^ *timing \(\) *\{/ {timing = 1} /^ *internal_power \(\) *\{/ {timing = 0} \
	    timing && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {next} {print}' $$lib > $$copy; \
	  dropped=$$(($$(wc -l < $$lib) - $$(wc -l < $$copy))); \
	  [ $$dropped -gt 0 ] || { echo "no clock gate condition dropped from $$lib"; exit 1; }; \
	done
	@echo "copied $(words $(SEQ_LIBS)) sequential views to $(CHECK_LIBERTY)"
	@touch $@

# Time the routed top flat with the lanes' netlists at each grade, in both modes at the slow and
# fast corners
check-flat-timing: $(CHECK_LIBERTY)/copied
	@failed=0; \
	$(for_each_grade) \
	  mkdir -p $(CHECKS)/$$grade/logs; \
	  passed=0; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      echo "flat timing $$grade ($$period ps), mode $$mode, corner $$corner"; \
	      $(FLAT_CHECK) CHECK_GRADE=$$grade CORE_PERIOD_PS=$$period SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_REPORT=$(CHECKS)/$$grade/flat_timing/$${mode}_$$corner.rpt \
	        $(call run_check,scripts/flat_timing.tcl,$(CHECKS)/$$grade/logs/flat_timing_$${mode}_$$corner.log) \
	        && passed=$$((passed + 1)); \
	    done; \
	  done; \
	  sessions=$$(($(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)))); \
	  echo "flat timing $$grade ($$period ps): $$passed of $$sessions mode and corner sessions passed"; \
	  [ $$passed -eq $$sessions ] || failed=1; \
	done; \
	exit $$failed

# Worst setup and hold paths of each sign-off timing session of each grade's runs, loaded as
# sign-off loads it, four sessions at a time. WORST_PATHS_PROJECT can name another checkout, such as
# a release clone, whose build holds the runs. Each grade's table names its sessions by their paths
# in that checkout, and gives the checkout's commit.
WORST_PATHS_PROJECT ?= .
WORST_PATHS_SIGNOFF ?= $(WORST_PATHS_PROJECT)/$(BUILD)/signoff
WORST_PATHS_SOURCE ?= the sign-off runs
worst_paths_folder = $(CHECKS)/$(1)/worst_paths
worst_paths_files = $(foreach level,ct_lane perlis_ct,$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(call worst_paths_folder,$(1))/$(level)_$(mode)_$(corner).txt)))
WORST_PATHS_FILES := $(foreach grade,$(CHECK_GRADES),$(call worst_paths_files,$(grade)))

# One session: grade, level, mode, corner
define worst_paths_session
$(call worst_paths_folder,$(1))/$(2)_$(3)_$(4).txt: FORCE
	@mkdir -p $(call worst_paths_folder,$(1))/logs
	@echo "worst paths $(1), $(2) mode $(3) corner $(4)"
	@PATHS_LEVEL=$(2) PATHS_GRADE=$(1) PATHS_PERIOD_PS=$(PERIOD_$(1)) PATHS_MODE=$(3) PATHS_CORNER=$(4) \
	  PATHS_SIGNOFF=$(WORST_PATHS_SIGNOFF)/$(SIGNOFF_NAME_$(2)_$(1)) PATHS_REPORT=$$@ PATHS_PROJECT=$(WORST_PATHS_PROJECT) \
	  $(OPENROAD) -threads 1 scripts/worst_paths.tcl > $(call worst_paths_folder,$(1))/logs/$(2)_$(3)_$(4).log 2>&1 \
	  && grep -q '^setup |' $$@ && grep -q '^hold |' $$@ \
	  || { rm -f $$@; echo "FAIL worst paths $(1), $(2) mode $(3) corner $(4):"; \
	       tail -n 2 $(call worst_paths_folder,$(1))/logs/$(2)_$(3)_$(4).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach level,ct_lane perlis_ct,$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(call worst_paths_session,$(grade),$(level),$(mode),$(corner)))))))

.PHONY: worst-paths
worst-paths:
	@rm -f $(WORST_PATHS_FILES) $(foreach grade,$(CHECK_GRADES),$(call worst_paths_folder,$(grade))/all_sessions.txt)
	@status=0; $(MAKE) --no-print-directory -j 4 -k $(WORST_PATHS_FILES) || status=$$?; \
	written=0; for file in $(WORST_PATHS_FILES); do if [ -f $$file ]; then written=$$((written + 1)); fi; done; \
	echo "worst paths: $$written of $(words $(WORST_PATHS_FILES)) sessions written"; \
	[ $$status -eq 0 ] && [ $$written -eq $(words $(WORST_PATHS_FILES)) ]
	@commit=$$(git -C $(WORST_PATHS_PROJECT) rev-parse --short=7 HEAD) \
	  || { echo "FAIL worst paths: $(WORST_PATHS_PROJECT) is not a git checkout"; exit 1; }; \
	if [ -n "$$(git -C $(WORST_PATHS_PROJECT) status --porcelain --untracked-files=no)" ]; then \
	  commit="$$commit with uncommitted changes"; fi; \
	folder=$$(realpath -s --relative-to=$(WORST_PATHS_PROJECT) $(WORST_PATHS_SIGNOFF)); \
	case $$folder in ..*) echo "FAIL worst paths: $(WORST_PATHS_SIGNOFF) lies outside $(WORST_PATHS_PROJECT)"; exit 1;; esac; \
	$(for_each_grade) \
	  table=$(CHECKS)/$$grade/worst_paths/all_sessions.txt; \
	  { echo "Worst setup and hold paths of every sign-off timing session of the $$grade grade (core period $$period ps)"; \
	    echo "Generated by make worst-paths with scripts/worst_paths.tcl from $(WORST_PATHS_SOURCE) of commit $$commit"; \
	    echo "in $$folder/$$lane_run and $$folder/$$top_run. Do not edit."; \
	    for level in ct_lane perlis_ct; do for mode in func shift; do for corner in SS FF; do \
	      echo; cat $(CHECKS)/$$grade/worst_paths/$${level}_$${mode}_$$corner.txt; \
	    done; done; done; } > $$table; \
	  echo "combined table of the $$grade grade in $$table"; \
	done

# Trace the worst setup path to each pin of TRACE_ENDPOINTS, brackets escaped, in one sign-off
# timing session of each grade's run of the level, with the clock paths and where the data path's
# cells stand
TRACE_PROJECT ?= .
TRACE_LEVEL ?= perlis_ct
TRACE_MODE ?= func
TRACE_CORNER ?= SS
TRACE_SIGNOFF ?= $(TRACE_PROJECT)/$(BUILD)/signoff
.PHONY: trace-paths
trace-paths:
	@[ -n '$(value TRACE_ENDPOINTS)' ] || { echo "FAIL trace paths: no TRACE_ENDPOINTS"; exit 1; }
	@failed=0; \
	$(for_each_grade) \
	  case $(TRACE_LEVEL) in \
	    ct_lane) run=$$lane_run;; \
	    perlis_ct) run=$$top_run;; \
	    *) echo "FAIL trace paths: TRACE_LEVEL $(TRACE_LEVEL) is neither ct_lane nor perlis_ct"; exit 1;; \
	  esac; \
	  report=$(CHECKS)/$$grade/trace/$(TRACE_LEVEL)_$(TRACE_MODE)_$(TRACE_CORNER).txt; \
	  mkdir -p $$(dirname $$report); \
	  echo 'tracing $(value TRACE_ENDPOINTS)'" in $(TRACE_SIGNOFF)/$$run, grade $$grade ($$period ps), mode $(TRACE_MODE) corner $(TRACE_CORNER)"; \
	  PATHS_LEVEL=$(TRACE_LEVEL) PATHS_GRADE=$$grade PATHS_PERIOD_PS=$$period PATHS_MODE=$(TRACE_MODE) \
	    PATHS_CORNER=$(TRACE_CORNER) PATHS_SIGNOFF=$(TRACE_SIGNOFF)/$$run PATHS_PROJECT=$(TRACE_PROJECT) \
	    PATHS_ENDPOINTS='$(value TRACE_ENDPOINTS)' PATHS_TRACE=$$report \
	    $(OPENROAD) -threads 1 scripts/worst_paths.tcl > $${report%.txt}.log 2>&1 \
	    && echo "traced paths in $$report" \
	    || { echo "FAIL trace paths $$grade:"; tail -n 2 $${report%.txt}.log; failed=1; }; \
	done; \
	exit $$failed

# Measure the core clock's insertion and skew on the flat routed top at each grade and every corner
check-clock: $(CHECK_LIBERTY)/copied
	@failed=0; \
	$(for_each_grade) \
	  mkdir -p $(CHECKS)/$$grade/logs; \
	  passed=0; \
	  for corner in $(CLOCK_CORNERS); do \
	    echo "clock insertion $$grade ($$period ps), corner $$corner"; \
	    $(FLAT_CHECK) CHECK_GRADE=$$grade CORE_PERIOD_PS=$$period SIGNOFF_MODE=func CHECK_CORNER=$$corner \
	      CHECK_REPORT=$(CHECKS)/$$grade/clock/insertion_$$corner.txt \
	      $(call run_check,scripts/clock_insertion.tcl,$(CHECKS)/$$grade/logs/clock_insertion_$$corner.log) \
	      && passed=$$((passed + 1)); \
	  done; \
	  echo "clock insertion $$grade ($$period ps): $$passed of $(words $(CLOCK_CORNERS)) corners passed"; \
	  [ $$passed -eq $(words $(CLOCK_CORNERS)) ] || failed=1; \
	done; \
	exit $$failed

# Hold the top's share of every lane link, read flat from each lane's mean clock arrival, to the
# lane's pair of link budgets at each grade. The pair is one for both grades, so the check runs at both.
LINK_CORNERS ?= SS
.PHONY: link-budgets
LINK_LANE_SDC ?= constraints/ct_lane.sdc
link-budgets: $(CHECK_LIBERTY)/copied
	@failed=0; \
	$(for_each_grade) \
	  mkdir -p $(CHECKS)/$$grade/logs; \
	  for corner in $(LINK_CORNERS); do \
	    echo "link budgets $$grade ($$period ps), corner $$corner"; \
	    $(FLAT_CHECK) CHECK_GRADE=$$grade CORE_PERIOD_PS=$$period SIGNOFF_MODE=func CHECK_CORNER=$$corner \
	      LANE_SDC=$(LINK_LANE_SDC) CHECK_REPORT=$(CHECKS)/$$grade/link_budgets/$$corner.txt \
	      $(call run_check,scripts/link_budgets.tcl,$(CHECKS)/$$grade/logs/link_budgets_$$corner.log) || failed=1; \
	  done; \
	done; \
	exit $$failed

# Share of SLVT cells at the routed top, each lane copy counted
check-vt:
	python3 scripts/vt_share.py $(CHECK_TOP)/final.def $(CHECK_LANE)/final.def

# Count excluded cells in every netlist and routed layout of both levels
check-excluded: $(CELLS)/excluded.txt
	python3 scripts/count_excluded.py --excluded $(CELLS)/excluded.txt $(CHECK_LANE)/synth.v $(CHECK_LANE)/final.v $(CHECK_LANE)/final.def \
	  $(CHECK_TOP)/synth.v $(CHECK_TOP)/final.v $(CHECK_TOP)/final.def

# Run the floorplan check on the routed levels, for the lane's utilization window and the top's channels
check-final-lane:
	@mkdir -p $(CHECKS)
	FLOW_CONFIG=flow/ct_lane.cfg.tcl CHECK_STAGE=routed CHECK_UTILIZATION_DEF=$(CHECK_LANE)/final.def CHECK_DEF=$(CHECK_LANE)/final.def CHECK_LIMITS=signoff/ct_lane.limits.toml \
	  CHECK_LEFS="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef" $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(CHECKS)/final_floorplan_lane.txt | grep -v -E '^\[INFO|^PASS scan chain'

check-final-top:
	@mkdir -p $(CHECKS)
	FLOW_CONFIG=flow/perlis_ct.cfg.tcl LANE_DIR=$(CHECK_LANE) CHECK_STAGE=routed CHECK_UTILIZATION_DEF=$(CHECK_TOP)/final.def CHECK_DEF=$(CHECK_TOP)/final.def CHECK_LIMITS=signoff/perlis_ct.limits.toml \
	  CHECK_LEFS="$(CELL_LEFS) $(CHECK_LANE)/views/ct_lane.lef" $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(CHECKS)/final_floorplan_top.txt | grep -v -E '^\[INFO|^PASS scan chain'

# Shift a pattern through every chain of the final netlists, the lane alone and the top with its lanes
check-scan-lane:
	python3 scripts/scan_shift.py --top ct_lane --netlist $(CHECK_LANE)/final.v --chains $(CHECK_LANE)/scan_chains.txt \
	  --out $(CHECKS)/scan/ct_lane --threads $(THREADS)

check-scan-top:
	python3 scripts/scan_shift.py --top perlis_ct --netlist $(CHECK_TOP)/final.v --netlist $(CHECK_LANE)/final.v \
	  --chains $(CHECK_TOP)/scan_chains.txt --block-chains $(CHECK_LANE)/scan_chains.txt --out $(CHECKS)/scan/perlis_ct \
	  --threads $(THREADS)

# Check the spare cells of both routed levels against the plan that the spare stage wrote: types
# by cluster, tie cells, the flops' clock, scan enable and chain, open outputs, the coverage rule
# and the cell list. Spare gates that an ECO used must be those that its list names.
CHECK_LANE_SPARES_USED ?=
spare_check = FLOW_CONFIG=$(1) LANE_DIR=$(CHECK_LANE) SPARE_LEVEL=$(2) SPARE_DEF=$(3) SPARE_PLAN=$(4) \
  SPARE_LEFS="$(5)" SPARE_USED=$(6) DONT_USE=$(CELLS)/dont_use.txt SPARE_REPORT=$(CHECKS)/spares/$(2).txt \
  $(OPENROAD) scripts/check_spares.tcl
.PHONY: check-spares test-spares
check-spares: $(CELLS)/dont_use.txt
	@mkdir -p $(CHECKS)/spares
	@failed=0; \
	$(call spare_check,flow/ct_lane.cfg.tcl,ct_lane,$(CHECK_LANE)/final.def,$(CHECK_LANE)/spare_cells.txt,\
	  $(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef,$(CHECK_LANE_SPARES_USED)) || failed=1; \
	$(call spare_check,flow/perlis_ct.cfg.tcl,perlis_ct,$(CHECK_TOP)/final.def,$(CHECK_TOP)/spare_cells.txt,\
	  $(CELL_LEFS) $(CHECK_LANE)/views/ct_lane.lef) || failed=1; \
	exit $$failed

# The spare check must fail on a lane with one cluster removed and on one with a spare input left open
test-spares: $(CELLS)/dont_use.txt
	bash tests/test_spares.sh

# Add the lane's and the top's static drops from their sign-off reports of each grade
CHECK_SIGNOFF ?= $(BUILD)/signoff
check-ir:
	@failed=0; \
	$(for_each_grade) \
	  mkdir -p $(CHECKS)/$$grade; \
	  python3 scripts/ir_sum.py --grade $$grade --period-ps $$period --lane $(CHECK_SIGNOFF)/$$lane_run/report.json \
	    --top $(CHECK_SIGNOFF)/$$top_run/report.json | tee $(CHECKS)/$$grade/ir_sum.txt || failed=1; \
	done; \
	exit $$failed

# Power of each level by class of cell, from each grade's last whole sign-off runs and the final
# netlists. POWER_PROJECT can name another checkout, such as a release clone, whose build holds the
# runs. The report names every input by its path in that checkout, and gives the checkout's commit.
POWER_PROJECT ?= .
POWER_SIGNOFF ?= $(POWER_PROJECT)/$(CHECK_SIGNOFF)
POWER_LANE_NETLIST ?= $(POWER_PROJECT)/$(CHECK_LANE)/final.v
POWER_TOP_NETLIST ?= $(POWER_PROJECT)/$(CHECK_TOP)/final.v
POWER_SOURCE ?= the sign-off runs
power-report:
	@failed=0; \
	$(for_each_grade) \
	  python3 scripts/power_report.py --project $(POWER_PROJECT) --signoff $(POWER_SIGNOFF) --grade $$grade \
	    --period-ps $$period --lane-run $$lane_run --top-run $$top_run --lane-netlist $(POWER_LANE_NETLIST) \
	    --top-netlist $(POWER_TOP_NETLIST) --source "$(POWER_SOURCE)" --out $(CHECKS)/$$grade/power_report.txt \
	    || failed=1; \
	done; \
	exit $$failed

# Every check above, then their summary
checks:
	bash scripts/signoff.sh --checks

# Rebuild both levels, sign them off one at a time, and run every check
signoff:
	bash scripts/signoff.sh

# The checks must fail on the project's broken inputs
test-checks: $(CHECK_LIBERTY)/copied
	bash tests/test_checks.sh

# Hold the top's abstract to the routed top's pins, and its timing views to the flat routed top at
# the slow and fast corners. The views are written once, in the flow's mode at the flow's grade, and
# serve both grades, so they are held to the flat top in that mode and grade alone, whatever GRADE says.
TOP_VIEW_CORNERS ?= SS FF
TOP_VIEW_LEF ?= $(VIEW_COPIES)/perlis_ct.lef
TOP_VIEW_LIBERTY ?= $(VIEW_COPIES)
TOP_VIEW_CHECKS = $(CHECKS)/$(FLOW_GRADE)
.PHONY: check-top-views test-views
check-top-views: $(CHECK_LIBERTY)/copied
	@mkdir -p $(TOP_VIEW_CHECKS)/logs $(TOP_VIEW_CHECKS)/top_views
	@failed=0; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  echo "top views $(FLOW_GRADE) ($(PERIOD_$(FLOW_GRADE)) ps), flat port timing at $$corner"; \
	  rm -f $(TOP_VIEW_CHECKS)/top_views/flat_$$corner.txt; \
	  $(FLAT_CHECK) CHECK_GRADE=$(FLOW_GRADE) $(FLOW_PERIOD) SIGNOFF_MODE=flow CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(TOP_VIEW_CHECKS)/top_views/flat_$$corner.txt \
	    $(call run_check,scripts/check_top_views.tcl,$(TOP_VIEW_CHECKS)/logs/top_views_$$corner.log) || failed=1; \
	done; \
	python3 scripts/check_top_views.py --design perlis_ct --lef $(TOP_VIEW_LEF) --def $(CHECK_TOP)/final.def \
	  $(foreach corner,$(TOP_VIEW_CORNERS),--corner $(corner)=$(TOP_VIEW_LIBERTY)/perlis_ct_$(corner).lib,$(TOP_VIEW_CHECKS)/top_views/flat_$(corner).txt) \
	  || failed=1; \
	exit $$failed

# The hand-off collector and the top view check must fail on broken inputs
test-views: $(CHECK_LIBERTY)/copied
	bash tests/test_views.sh

# Figures of the clock owner's note: the core clock's arrival by level and kind of sink at each grade
# and every corner on the flat routed top, and the flavours of the clock-tree cells
.PHONY: clock-note
clock-note: $(CHECK_LIBERTY)/copied
	@$(for_each_grade) \
	  mkdir -p $(CHECKS)/$$grade/logs; \
	  for corner in SS TT FF; do \
	    echo "clock sinks $$grade ($$period ps), corner $$corner"; \
	    $(FLAT_CHECK) CHECK_GRADE=$$grade CORE_PERIOD_PS=$$period SIGNOFF_MODE=func CHECK_CORNER=$$corner \
	      CHECK_REPORT=$(CHECKS)/$$grade/clock/sinks_$$corner.txt \
	      $(call run_check,scripts/clock_sinks.tcl,$(CHECKS)/$$grade/logs/clock_sinks_$$corner.log); \
	    cat $(CHECKS)/$$grade/clock/sinks_$$corner.txt; \
	  done; \
	done
	python3 scripts/clock_cells.py $(CHECK_TOP)/final.def $(CHECK_LANE)/final.def

# Hand off both levels: their layouts, netlists, parasitics, views, the constraints of each grade and mode and
# the excluded cell list, with a manifest
handoff: $(HANDOFF_FILES)
	python3 scripts/collect_handoff.py --out $(BUILD)/handoff --cells $(CELLS) \
	  $(foreach grade,$(GRADES),--grade $(grade)=$(PERIOD_$(grade))) --level ct_lane=$(LANE) --level perlis_ct=$(TOP)
