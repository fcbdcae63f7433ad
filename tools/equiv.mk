# Equivalence of the lane netlist with its RTL

EQCHECK ?= eqcheck
EQUIV := $(BUILD)/equiv
EQUIV_WALL ?= 1800

# The netlist of the last stage that CI runs; EQUIV_LANE_NETLIST=$(LANE)/synth.v proves the synthesized one
EQUIV_LANE_NETLIST ?= $(LANE)/5_scan_stitch.v

# Libraries of the netlist, as synthesis reads them, with links resolved
EQUIV_LIBS := $(realpath $(foreach flavour,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib)
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

.PHONY: equiv-lane test-equiv-lane

# Write the reference of the lane without its scan outputs, which the RTL ties low
$(EQUIV)/ct_lane/reference.v: $(LANE_FILES) tools/equiv.mk
	@mkdir -p $(dir $@)
	@[ $(words $(EQUIV_LIBS)) -eq 16 ] || { echo "expected 16 libraries, found $(words $(EQUIV_LIBS))"; exit 1; }
	$(GATESYN) ref --top ct_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --ignore-assertions \
	  --threads $(THREADS) --findings $(dir $@)findings.txt -o $@ $(LANE_FILES) > $(dir $@)reference.log 2>&1 \
	  || { cat $(dir $@)reference.log; exit 1; }
	@echo "reference $@: findings $$(cut -d' ' -f1 $(dir $@)findings.txt | sort | uniq -c | tr -s ' \n' ' ')"

# Prove one netlist against the reference: top, reference (named reference.v), netlist, stages, run folder,
# wanted exit status.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the resolved
# run folder with its inputs in in/.
define equiv_run
	@rm -rf $(5) && mkdir -p $(5)/in
	cp $(2) $(2).boxes $(5)/in/
	cp -r $(4) $(5)/in/stages
	python3 scripts/drop_ports.py --top $(1) --port scan_out $(3) $(5)/in/netlist.v
	@sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@CLOCKS@|clk, ring_clk|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv_job.yaml > $(5)/job.yaml
	@echo "job $(5)/job.yaml, run in $$(realpath $(5))"
	@cd "$$(realpath $(5))"; status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; echo $$status > status
	@grep -hE 'Verdict|Found difference|suspect:' $(5)/eqcheck.out | head -4 | cut -c1-240 || tail -5 $(5)/eqcheck.out
	@status=$$(cat $(5)/status); echo "equivalence of $(3): exit $$status, wanted $(6)"; [ "$$status" -eq $(6) ]
endef

# Prove the lane's last netlist equal to its RTL; only exit 0 passes
equiv-lane: $(EQUIV)/ct_lane/reference.v $(EQUIV_LANE_NETLIST) $(LANE)/synth.v
	$(call equiv_run,ct_lane,$<,$(EQUIV_LANE_NETLIST),$(LANE)/synth/stages,$(EQUIV)/ct_lane/run,0)

# The proof must find a netlist with one gate changed unequal (exit 1)
test-equiv-lane: $(EQUIV)/ct_lane/reference.v $(EQUIV_LANE_NETLIST) $(LANE)/synth.v
	sed -f tests/cases/equiv/lane_gate_changed.sed $(EQUIV_LANE_NETLIST) > $(EQUIV)/ct_lane/gate_changed.v
	@if cmp -s $(EQUIV_LANE_NETLIST) $(EQUIV)/ct_lane/gate_changed.v; then echo "the edit changed nothing"; exit 1; fi
	$(call equiv_run,ct_lane,$<,$(EQUIV)/ct_lane/gate_changed.v,$(LANE)/synth/stages,$(EQUIV)/ct_lane/gate_changed,1)
