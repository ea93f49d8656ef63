SHELL := /bin/bash
TOP := txs
BUILD := build/$(TOP)
STAMPS := $(BUILD)/stamps
THREADS := 6
PERIOD_NS := 0.893

# build/ is normally a link to a cache, made by hand; a fresh checkout gets a folder
$(shell test -e build || { test -L build && mkdir -p "$$(readlink build)"; } || mkdir -p build)

include tools/tools.mk

# sources, from design.json
design_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
SIM_MODELS := sim/ICGx1_ASAP7_75t_L.sv
BANK_MODEL := sim/fakeram7_64x256.sv

# kit views at the slow corner
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it names the installed flow with the ASAP7 platform)
endif
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := INVBUF_@_SS_nldm_220122.lib.gz SIMPLE_@_SS_nldm_211120.lib.gz \
               AO_@_SS_nldm_211120.lib.gz OA_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib
cell_libs = $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(foreach vt,$(1),$(subst @,$(vt),$(CELL_GROUPS))))
BANK_LIB := $(KIT_LIB)/fakeram7_64x256.lib
SYNTH_LIBERTY := $(call cell_libs,LVT) $(BANK_LIB)
EQ_LIBERTY := $(call cell_libs,LVT SLVT RVT) $(BANK_LIB)

# constraints by mode
SDC_FUNC := constraints/txs_func.sdc
SDC_SHIFT := constraints/txs_shift.sdc

# synthesis results
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/txs.v

# physical flow, with the paths it hands back
export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_THREADS := $(THREADS)
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
PLACED_DEF ?= $(BUILD)/place/txs.def
PLACED_NETLIST ?= $(BUILD)/place/txs.v
FINAL_GDS ?= $(BUILD)/final/txs.gds
OWN_CHECKS += eq-rtl-synth eq-rtl-final eq-rtl-case
CHECK_FLOORPLAN_CMD ?=

.PHONY: all lint sim unit synth synth-split eq eq-synth eq-final eq-split eq-split-case eq-rtl-synth eq-rtl-final eq-rtl-placed eq-rtl-case eq-rtl-list-case eq-kernels early ci-flow check-floorplan final signoff budget clean FORCE
all: synth

# a stamp is rewritten only when the content of its inputs or its settings change
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

lint:
	$(LINT_CMD) --ours $(SIM_MODELS) --ours $(BANK_MODEL) $(RTL_FILES)

# bench, every run of design.json
SIM_DIR := $(BUILD)/sim
SIM_BIN := $(SIM_DIR)/$(BENCH_TOP)
BENCH_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

$(STAMPS)/sim.sha: FORCE
	$(call stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS),$(SIM_BUILD_CMD))

$(SIM_BIN): $(STAMPS)/sim.sha
	@mkdir -p $(SIM_DIR)
	$(SIM_BUILD_CMD) -Mdir $(SIM_DIR) --top-module $(BENCH_TOP) -o $(BENCH_TOP) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_BIN)
	@passed=0; failed=0; \
	while read -r words; do \
	  log=$(SIM_DIR)/$$(echo "$$words" | tr -d '+' | tr ' =' ',_').log; \
	  timeout 300 $(SIM_BIN) $$words +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$words"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$words  ($$log)"; \
	  fi; \
	done < <($(BENCH_RUNS)); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# unit benches of the datapath and of the control units
unit:
	$(MAKE) -C tests/unit all
	bash tests/unit/run_control.sh

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SYNTH_LIBERTY),$(SYNTH_CMD))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(SDC_FUNC) $(THREADS) '$(SYNTH_LIBERTY)' '$(RTL_FILES)' \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# equivalence
# The synthesized netlist is proved against the RTL, which runs longer than CI
# allows, and every later netlist against the synthesized one, in under a minute.
EQ_DIR := $(BUILD)/eq
EQ_REFERENCE := $(EQ_DIR)/reference.v
EQ_NETLIST ?= $(PLACED_NETLIST)
FINAL_NETLIST ?= $(BUILD)/final/txs.v

$(STAMPS)/reference.sha: FORCE
	$(call stamp,$(RTL_FILES),$(SYNTH_REF_CMD))

$(EQ_REFERENCE): $(STAMPS)/reference.sha
	@mkdir -p $(EQ_DIR)
	$(SYNTH_REF_CMD) $(addprefix --lib ,$(SYNTH_LIBERTY)) --findings $(EQ_DIR)/findings.txt \
	  -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { tail -n 30 $(EQ_DIR)/reference.log; exit 1; }

eq-synth: $(SYNTH_NETLIST) $(EQ_REFERENCE)
	$(EQUIV_CMD) rtl $(EQ_DIR)/synth $(EQ_REFERENCE) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(THREADS) $(EQ_LIBERTY)

eq: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_CMD) netlist $(EQ_DIR)/last $(SYNTH_NETLIST) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(THREADS) $(EQ_LIBERTY)

eq-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_CMD) netlist $(EQ_DIR)/final $(SYNTH_NETLIST) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(THREADS) $(EQ_LIBERTY)

# proof split at the eight-point ADST, outside CI and sign-off
# Its own synthesis builds the design with the ADST as a black box and each
# set of ADST parameters alone. The layout never reads these netlists, so the
# proof covers the method, not the netlist that is placed.
SPLIT_MODULES := txs_adst8
SDC_KERNEL := constraints/txs_adst8.sdc
SPLIT_DIR := $(BUILD)/synth_split
SPLIT_NETLIST := $(SPLIT_DIR)/txs.v
SPLIT_EQ_DIR := $(BUILD)/eq_split
SPLIT_REFERENCE := $(SPLIT_EQ_DIR)/reference.v

$(STAMPS)/synth_split.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_KERNEL) $(SYNTH_SPLIT_SCRIPTS) $(SYNTH_LIBERTY),$(SYNTH_SPLIT_CMD) $(SPLIT_MODULES))

$(SPLIT_NETLIST): $(STAMPS)/synth_split.sha
	@mkdir -p $(SPLIT_DIR)
	$(SYNTH_SPLIT_CMD) $(SPLIT_DIR) $(SDC_FUNC) $(THREADS) '$(SYNTH_LIBERTY)' '$(RTL_FILES)' $(SDC_KERNEL) '$(SPLIT_MODULES)' \
	  > $(SPLIT_DIR)/synth.log 2>&1 || { tail -n 30 $(SPLIT_DIR)/synth.log; exit 1; }
	@cat $(SPLIT_DIR)/synth.log

synth-split: $(SPLIT_NETLIST)

$(STAMPS)/reference_split.sha: FORCE
	$(call stamp,$(RTL_FILES),$(SYNTH_SPLIT_REF_CMD))

$(SPLIT_REFERENCE): $(STAMPS)/reference_split.sha
	@mkdir -p $(SPLIT_EQ_DIR)
	$(SYNTH_SPLIT_REF_CMD) $(addprefix --lib ,$(SYNTH_LIBERTY)) --findings $(SPLIT_EQ_DIR)/findings.txt \
	  -o $@ $(RTL_FILES) > $(SPLIT_EQ_DIR)/reference.log 2>&1 || { tail -n 30 $(SPLIT_EQ_DIR)/reference.log; exit 1; }

# both parts run even when the first fails, and either failing fails the target
eq-split: $(SPLIT_NETLIST) $(SPLIT_REFERENCE)
	@status=0; \
	echo "== design with the kernels boxed"; \
	$(EQUIV_CMD) rtl $(SPLIT_EQ_DIR)/top $(SPLIT_REFERENCE) $(SPLIT_NETLIST) $(SPLIT_DIR)/stages $(THREADS) $(EQ_LIBERTY) \
	  > $(SPLIT_EQ_DIR)/top.log 2>&1 || status=1; \
	tail -n 3 $(SPLIT_EQ_DIR)/top.log; \
	echo "== each kernel build alone"; \
	$(EQUIV_KERNELS_CMD) $(SPLIT_EQ_DIR)/kernels $(SPLIT_DIR) $(THREADS) '$(RTL_FILES)' $(EQ_LIBERTY) || status=1; \
	if [ $$status -eq 0 ]; then echo "split proof: equivalent"; else echo "split proof: FAIL"; fi; \
	exit $$status

# an inverter in front of the output named $(2), which $(1) matches
invert_output = sed -E -e '0,/^  wire /s//  wire case_net;\n  wire /' -e 's/\.Y\($(1)\)/.Y(case_net)/' \
  -e '/^endmodule/i\  INVx1_ASAP7_75t_L case_inverter (.A(case_net), .Y($(2)));' $(3) > $(4) \
  && grep -q '\.Y(case_net)' $(4) || { echo "no cell drives $(2) at its Y pin in $(3)"; exit 1; }

# both parts of the split proof must find an added inverter, on cfg_ack of
# the design and on y[0] of the first kernel build, and end with exit 1
SPLIT_CASE_DIR := $(SPLIT_EQ_DIR)/case_synth

eq-split-case: $(SPLIT_NETLIST) $(SPLIT_REFERENCE)
	@rm -rf $(SPLIT_CASE_DIR)
	@mkdir -p $(SPLIT_CASE_DIR)/kernels
	$(call invert_output,cfg_ack,cfg_ack,$(SPLIT_NETLIST),$(SPLIT_CASE_DIR)/txs.v)
	@head -n 1 $(SPLIT_DIR)/kernels.tsv > $(SPLIT_CASE_DIR)/kernels.tsv
	@box=$$(cut -f1 $(SPLIT_CASE_DIR)/kernels.tsv); \
	mkdir -p $(SPLIT_CASE_DIR)/kernels/$$box; \
	cp -r $(SPLIT_DIR)/kernels/$$box/stages $(SPLIT_CASE_DIR)/kernels/$$box/; \
	$(call invert_output,y\[0\],y[0],$(SPLIT_DIR)/kernels/$$box/kernel.v,$(SPLIT_CASE_DIR)/kernels/$$box/kernel.v)
	@status=0; \
	echo "== design with the kernels boxed"; \
	$(EQUIV_CMD) rtl $(SPLIT_EQ_DIR)/case $(SPLIT_REFERENCE) $(SPLIT_CASE_DIR)/txs.v $(SPLIT_DIR)/stages $(THREADS) $(EQ_LIBERTY) \
	  > $(SPLIT_EQ_DIR)/case.log 2>&1 || status=$$?; \
	tail -n 1 $(SPLIT_EQ_DIR)/case.log; \
	if [ $$status -ne 1 ]; then echo "the boxed proof ended with exit $$status on an added inverter, not 1"; exit 1; fi
	@echo "== first kernel build"; \
	$(EQUIV_KERNELS_CMD) $(SPLIT_EQ_DIR)/case_kernels $(SPLIT_CASE_DIR) $(THREADS) '$(RTL_FILES)' $(EQ_LIBERTY) \
	  > $(SPLIT_EQ_DIR)/case_kernels.log 2>&1 && status=0 || status=$$?; \
	cat $(SPLIT_EQ_DIR)/case_kernels.log; \
	if [ $$status -eq 0 ] || ! grep -q ': exit 1,' $(SPLIT_EQ_DIR)/case_kernels.log; then \
	  echo "the kernel proof did not end with exit 1 on an added inverter"; exit 1; fi

# proof of a netlist against the RTL by cut points
# The checker leaves top bits of ADST8 outputs 2 and 5 undecided. Those
# register bits are cut alike in the reference, the netlist and the synthesis
# stages that guide the checker, so that each is the same free input on both
# sides, and the checker proves all the rest. The stand-in proves the cones of
# the same bits register to register. The proof holds only when both pass and
# the bits cut equal the bits proved.
CUT_MODULE := txs_adst8
CUT_REGISTERS := y[2],y[5],y_sign[2],y_sign[5]
# each group runs two processes, one for each variable order
KERNEL_JOBS := 7
prove_kernels = python3 scripts/prove_kernels.py --netlist $(1) --work $(2) \
  --rtl $(SIM_MODELS) $(BANK_MODEL) $(RTL_FILES) --liberty $(EQ_LIBERTY) --top $(TOP) --module $(CUT_MODULE) \
  --registers '$(CUT_REGISTERS)' --const scan_en=0 --jobs $(KERNEL_JOBS) $(3)

# the checker's part: 1 netlist, 2 folder
cut_checker = rm -rf $(2) && mkdir -p $(2) \
  && { $(call prove_kernels,$(1),$(2)/list,--list $(2)/bits.txt --others $(2)/observe.txt) > $(2)/list.log 2>&1 \
       || { cat $(2)/list.log; false; }; } \
  && python3 scripts/cut_registers.py --reference $(EQ_REFERENCE) --netlist $(1) --bits $(2)/bits.txt --observe $(2)/observe.txt \
     --liberty $(EQ_LIBERTY) --stages $(SYNTH_DIR)/stages --out-stages $(2)/stages \
     --out-reference $(2)/reference.v --out-netlist $(2)/netlist.v --cut $(2)/cut.txt \
  && cp $(EQ_REFERENCE).boxes $(2)/reference.v.boxes \
  && $(EQUIV_CMD) rtl $(2)/checker $(2)/reference.v $(2)/netlist.v $(2)/stages $(THREADS) $(EQ_LIBERTY)

# the stand-in's part, and the two lists held together
cut_standin = $(call prove_kernels,$(1),$(2)/kernels,--proved $(2)/proved.txt) \
  && $(call same_bits,$(2)/cut.txt,$(2)/proved.txt)

same_bits = sort $(1) > $(1).sorted && sort $(2) > $(2).sorted \
  && if [ ! -s $(1).sorted ] || ! diff $(1).sorted $(2).sorted; then \
    echo "FAIL  the bits cut for the checker ($(1)) and the bits the stand-in proved ($(2)) differ"; exit 1; fi \
  && echo "cut proof: $$(wc -l < $(1).sorted) register bits cut for the checker and proved by the stand-in"

RTL_PROOF_DIR := $(BUILD)/eq_rtl

eq-rtl-synth: $(SYNTH_NETLIST) $(EQ_REFERENCE)
	$(call cut_checker,$(SYNTH_NETLIST),$(RTL_PROOF_DIR)/synth)
	$(call cut_standin,$(SYNTH_NETLIST),$(RTL_PROOF_DIR)/synth)

eq-rtl-final: $(FINAL_NETLIST) $(EQ_REFERENCE)
	$(call cut_checker,$(FINAL_NETLIST),$(RTL_PROOF_DIR)/final)
	$(call cut_standin,$(FINAL_NETLIST),$(RTL_PROOF_DIR)/final)

# CI runs the checker's part on the placed netlist; the stand-in's half hour
# is left to make signoff
eq-rtl-placed: $(PLACED_NETLIST) $(EQ_REFERENCE)
	$(call cut_checker,$(PLACED_NETLIST),$(RTL_PROOF_DIR)/place)

# bad inputs of the cut proof, each of which must fail: a gate changed inside
# a cut cone (the stand-in, on that instance), a gate changed outside every cut
# cone (the checker), and a proved list one bit short
RTL_CASE_DIR := $(RTL_PROOF_DIR)/case
RTL_CASE_REGISTER := u_surv_lane.u_adst8.y[94]
OPEN_POINTS_CASE_BITS := tests/cases/open_points_proved.txt

eq-rtl-case: eq-rtl-list-case
	@mkdir -p $(RTL_CASE_DIR)/inside $(RTL_CASE_DIR)/outside
	python3 scripts/break_cone.py $(SYNTH_NETLIST) $(RTL_CASE_DIR)/inside/txs.v '$(RTL_CASE_REGISTER)' $(EQ_LIBERTY)
	$(call expect_failure,$(call prove_kernels,$(RTL_CASE_DIR)/inside/txs.v,$(RTL_CASE_DIR)/inside/kernels,--instance u_surv_lane.u_adst8 --registers 'y[2]' --proved $(RTL_CASE_DIR)/inside/proved.txt),eq_rtl_inside,^FAIL .*: different,^kernels: .* 0 failed)
	$(call invert_output,cfg_ack,cfg_ack,$(SYNTH_NETLIST),$(RTL_CASE_DIR)/outside/txs.v)
	$(call expect_failure,$(call cut_checker,$(RTL_CASE_DIR)/outside/txs.v,$(RTL_CASE_DIR)/outside/proof),eq_rtl_outside,NOT.EQUIVALENT|not equivalent,Verdict: EQUIVALENT)

# a proved list that lacks one cut bit, and a report of an RTL proof whose
# verdict names fewer open points than it counts
eq-rtl-list-case: $(EQ_REFERENCE)
	@mkdir -p $(RTL_CASE_DIR)
	@cp $(OPEN_POINTS_CASE_BITS) $(RTL_CASE_DIR)/cut.txt
	@tail -n +2 $(OPEN_POINTS_CASE_BITS) > $(RTL_CASE_DIR)/proved.txt
	$(call expect_failure,$(call same_bits,$(RTL_CASE_DIR)/cut.txt,$(RTL_CASE_DIR)/proved.txt),eq_rtl_lists,differ,register bits cut for the checker and proved)
	$(call expect_failure,$(OPEN_POINTS_CMD) $(OPEN_POINTS_CASE) $(EQ_REFERENCE) $(OPEN_POINTS_CASE_BITS),eq_rtl_cover,counts .* open points and names,covered. 0 not covered)

# where points stay open, the stand-in is held against the open points of the
# checker's own report
KERNEL_NETLIST ?= $(SYNTH_NETLIST)
KERNEL_DIR = $(BUILD)/kernels/$(notdir $(patsubst %/,%,$(dir $(KERNEL_NETLIST))))
KERNEL_REPORT ?= $(EQ_DIR)/synth/report.json

eq-kernels:
	$(call prove_kernels,$(KERNEL_NETLIST),$(KERNEL_DIR),--proved $(KERNEL_DIR)/proved.txt)
	$(OPEN_POINTS_CMD) $(KERNEL_REPORT) $(EQ_REFERENCE) $(KERNEL_DIR)/proved.txt

# layout, through the physical flow
ci-flow: $(PLACED_DEF) $(PLACED_NETLIST)

check-floorplan: $(PLACED_DEF)
	$(if $(CHECK_FLOORPLAN_CMD),$(CHECK_FLOORPLAN_CMD),@echo "flow/flow.mk gives no CHECK_FLOORPLAN_CMD"; exit 1)

early: $(PLACED_DEF)
	signoff run signoff/txs.toml --early $(PLACED_DEF)

final: $(FINAL_GDS)

# sign-off from a clean build
# a whole sign-off at this size needs about 30 GB, so it runs on a share of the cores
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the
# figures; without it the run's figures are held against that file
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(BUILD)
	$(MAKE) final handoff
	status=0; signoff run signoff/txs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(if $(OWN_CHECKS),$(MAKE) -k $(OWN_CHECKS) || status=1;) exit $$status

budget: ; python3 scripts/area_power_budget.py --build $(BUILD) --signoff $(dir $(BUILD))signoff/$(TOP) --limits signoff/$(TOP).limits.toml --liberty $(REPORT_LIBERTY) $(BANK_LIB) --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/$(BANK_MASTER).lef)

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
