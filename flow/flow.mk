FLOW_DESIGN ?= txs
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= constraints/$(FLOW_DESIGN)_func.sdc
FLOW_THREADS ?= 6
export FLOW_DESIGN FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_HOOKS

flow_files = $(FLOW_BUILD)/$(1)/$(FLOW_DESIGN).$(2)
FLOW_COMMON := flow/lib/flow.tcl flow/$(FLOW_DESIGN)/setup.tcl $(FLOW_SDC) $(wildcard $(FLOW_HOOKS)/*.tcl)

# inputs of each stage; a stage runs again when the content of one changes
FLOW_INPUTS_floorplan := $(FLOW_NETLIST) flow/stages/floorplan.tcl \
  $(addprefix flow/$(FLOW_DESIGN)/,floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl)
FLOW_INPUTS_place := $(call flow_files,floorplan,odb) flow/stages/place.tcl flow/$(FLOW_DESIGN)/scan_stitch.tcl
FLOW_INPUTS_cts := $(call flow_files,place,odb) flow/stages/cts.tcl \
  $(addprefix flow/$(FLOW_DESIGN)/,clock.tcl scan_restitch.tcl repair.tcl)
FLOW_INPUTS_route := $(call flow_files,cts,odb) flow/stages/route.tcl \
  $(addprefix flow/$(FLOW_DESIGN)/,trunk.tcl repair.tcl)
FLOW_INPUTS_eco := $(call flow_files,route,odb) flow/stages/eco.tcl scripts/hold_correlation.py
FLOW_INPUTS_final := $(call flow_files,eco,odb) flow/stages/finish.tcl

# stage folder, stage script
define flow_stage
$(FLOW_BUILD)/stamps/flow-$(1).sha: $(filter $(FLOW_BUILD)/%,$(FLOW_INPUTS_$(1))) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(FLOW_COMMON) $(FLOW_INPUTS_$(1)); echo '$(PNR_CMD)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call flow_files,$(1),odb): $(FLOW_BUILD)/stamps/flow-$(1).sha
	@mkdir -p $(FLOW_BUILD)/$(1)
	$(PNR_CMD) flow/stages/$(2).tcl > $(FLOW_BUILD)/$(1)/flow.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_BUILD)/$(1)/flow.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/summary.txt

$(call flow_files,$(1),def) $(call flow_files,$(1),v): $(call flow_files,$(1),odb) ;

$(2): $(call flow_files,$(1),odb)
endef

$(eval $(call flow_stage,floorplan,floorplan))
$(eval $(call flow_stage,place,place))
$(eval $(call flow_stage,cts,cts))
$(eval $(call flow_stage,route,route))
$(eval $(call flow_stage,eco,eco))
$(eval $(call flow_stage,final,finish))

# GDS, from the final DEF with the kit's layer map
$(call flow_files,final,gds): $(call flow_files,final,odb) flow/lib/gds_merge.py
	$(STREAM_CMD) flow/lib/gds_merge.py $(FLOW_BUILD)/final/stream.txt $(call flow_files,final,def) $@ $(FLOW_DESIGN) \
	  > $(FLOW_BUILD)/final/stream.log 2>&1 || { rm -f $@; tail -n 20 $(FLOW_BUILD)/final/stream.log; exit 1; }
	@cat $(FLOW_BUILD)/final/stream.log

gds: $(call flow_files,final,gds)

# pictures of the placed and the final layout
$(FLOW_BUILD)/pictures/%.png: $(FLOW_BUILD)/%/$(FLOW_DESIGN).def flow/lib/picture.tcl
	@mkdir -p $(@D)
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ $(VIEW_CMD) flow/lib/picture.tcl > $(FLOW_BUILD)/pictures/$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/pictures/$*.log; exit 1; }

pictures: $(FLOW_BUILD)/pictures/place.png

PLACED_DEF := $(call flow_files,place,def)
PLACED_NETLIST := $(call flow_files,place,v)
FINAL_DEF := $(call flow_files,final,def)
FINAL_GDS := $(call flow_files,final,gds)
CHECK_FLOORPLAN_CMD = FLOW_CHECK_DEF=$(PLACED_DEF) $(VIEW_CMD) scripts/check_floorplan.tcl
OWN_CHECKS += check-floorplan

# the floorplan check must reject a layout with a turned bank, a cell in a
# keep-out, a short row, a pin on the wrong edge and no chains
check-floorplan-case:
	@if FLOW_CHECK_DEF=tests/cases/floorplan_misplaced.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "the floorplan check passed a misplaced layout"; exit 1; \
	else grep -E '^FAIL|failed$$' $(FLOW_BUILD)/check_floorplan_case.log; fi

.PHONY: floorplan place cts route eco finish gds pictures check-floorplan-case
FORCE:

# hand-off views: GDS, abstract LEF, Liberty, netlist and SPEF at each corner,
# and the constraints of both modes, gathered in one folder with a manifest
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_RUN ?= $(RUN)
FINAL_DB := $(call flow_files,final,odb)
handoff_file = $(HANDOFF_DIR)/$(FLOW_DESIGN)$(1)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(call handoff_file,_$(mode).sdc))
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,_$(corner).spef))
HANDOFF_VIEWS := $(call handoff_file,.gds) $(call handoff_file,.lef) $(call handoff_file,.v) \
  $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# constraints of a mode, read at both corners, with the port budgets'
# reference registers named
$(HANDOFF_DIR)/$(FLOW_DESIGN)_%.sdc: $(FINAL_DB) constraints/$(FLOW_DESIGN)_%.sdc flow/stages/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	FLOW_MODE=$* FLOW_MODE_SDC=constraints/$(FLOW_DESIGN)_$*.sdc $(PNR_CMD) flow/stages/handoff.tcl \
	  > $(HANDOFF_WORK)/$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$*.log

# timing model of a corner, from the functional copy; the slow session
# writes the abstract too
$(HANDOFF_DIR)/$(FLOW_DESIGN)_%.lib: $(FINAL_DB) $(call handoff_file,_func.sdc) flow/stages/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	FLOW_CORNER=$* $(PNR_CMD) flow/stages/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$*.log

$(call handoff_file,.lef): $(call handoff_file,_slow.lib)
	@test -s $@ || { echo "$@ was not written by the slow session"; exit 1; }

# The kit has one set of extraction rules, so every corner gets the same SPEF.
$(HANDOFF_DIR)/$(FLOW_DESIGN)_%.spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(call flow_files,final,spef) $@

$(call handoff_file,.v): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(call flow_files,final,v) $@

$(call handoff_file,.gds): $(call flow_files,final,gds)
	@mkdir -p $(@D)
	cp $< $@

# the abstract against the final layout, and the constraint copies
define handoff_check
python3 scripts/check_handoff.py --lef $(call handoff_file,.lef) --def $(call flow_files,final,def) \
  --sdc $(HANDOFF_SDC) --model $(HANDOFF_WORK)/$(FLOW_DESIGN)_model.sdc
endef

# a few arcs of each timing model against the layout's own timing
define handoff_arcs
@status=0; for corner in $(HANDOFF_CORNERS); do \
  REPORT_DEF=$(call flow_files,final,def) REPORT_SPEF=$(call flow_files,final,spef) \
  REPORT_SDC=$(HANDOFF_WORK)/$(FLOW_DESIGN)_model.sdc REPORT_CORNER=$$corner \
  REPORT_OUT=$(HANDOFF_WORK)/arcs_$$corner.txt FLOW_BUILD=$(HANDOFF_WORK) \
  $(VIEW_CMD) scripts/measure_arcs.tcl > $(HANDOFF_WORK)/arcs_$$corner.log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/arcs_$$corner.log; status=1; continue; }; \
  python3 scripts/compare_arcs.py $$corner $(call handoff_file,_$$corner.lib) $(HANDOFF_WORK)/arcs_$$corner.txt \
    $(HANDOFF_WORK)/$(FLOW_DESIGN)_model.sdc --report $(HANDOFF_WORK)/arcs_$$corner.rpt || status=1; \
done; exit $$status
endef

handoff-check: $(call handoff_file,.lef) $(HANDOFF_SDC) $(call handoff_file,_slow.lib)
	$(handoff_check)

handoff-arcs: $(HANDOFF_LIB)
	$(handoff_arcs)

handoff: $(HANDOFF_VIEWS)
	$(handoff_check)
	$(handoff_arcs)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(FINAL_DB) $(notdir $(HANDOFF_VIEWS)) --run '$(HANDOFF_RUN)'

.PHONY: handoff handoff-check handoff-arcs
