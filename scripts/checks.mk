# own checks of the targets that sign-off does not measure, each with a bad
# input in tests/cases that it must fail on
# they read the newest layout under $(BUILD) and never rebuild it
REPORT_DIR := build/rp
REPORT_THREADS := 4
REPORT_LIBERTY = $(call cell_libs,LVT SLVT RVT)
REPORT_TARGETS :=
OWN_CHECKS += reports

# run a check into its log and show the lines it prints itself, with a
# third argument naming a line that the log must hold
define run_check
@mkdir -p $(dir $(2))
@( $(1) ) > $(2) 2>&1; status=$$?; \
  grep -vE '^\[(INFO|WARNING) |: warning: |^$$' $(2); \
  $(if $(3),grep -q '$(3)' $(2) || { echo "no '$(3)' in $(2)"; status=1; };) \
  echo "log: $(2)"; exit $$status
endef

# a bad input must fail, and on the named check
define expect_failure
@mkdir -p $(REPORT_DIR)/cases
@( $(1) ) > $(REPORT_DIR)/cases/$(2).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] $(if $(4),&& grep -q '$(4)' $(REPORT_DIR)/cases/$(2).log); then \
    echo "$(2): a bad input passed ($(REPORT_DIR)/cases/$(2).log)"; exit 1; fi; \
  if grep -E '$(3)' $(REPORT_DIR)/cases/$(2).log; then echo "$(2): failed as expected"; \
  else echo "$(2): failed without '$(3)' ($(REPORT_DIR)/cases/$(2).log)"; exit 1; fi
endef

# scan shift through every chain of the final netlist, or the placed one
SCAN_DIR = $(REPORT_DIR)/scan
SCAN_NETLIST = $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(BUILD)/place/$(TOP).v)
BANK_MASTER := fakeram7_64x256
scan_models = python3 scripts/cell_models.py $(1) $(SCAN_DIR)/$(2)cells.v $(REPORT_LIBERTY) --skip $(BANK_MASTER)
scan_chains = python3 scripts/scan_chains.py $(1) $(SCAN_DIR)/$(2)txs_scan_chains_pkg.sv $(REPORT_LIBERTY)
scan_run = $(SIM_RUN_CMD) --top-module txs_scan_tb $(SCAN_DIR)/$(2)cells.v $(BANK_MODEL) $(1) \
  $(SCAN_DIR)/$(2)txs_scan_chains_pkg.sv tb/txs_scan_tb.sv
REPORT_TARGETS += scan-shift

scan-shift:
	@echo "netlist: $(SCAN_NETLIST)"
	$(call run_check,$(call scan_models,$(SCAN_NETLIST)),$(SCAN_DIR)/models.log)
	$(call run_check,$(call scan_chains,$(SCAN_NETLIST)),$(SCAN_DIR)/chains.log)
	$(call run_check,$(call scan_run,$(SCAN_NETLIST)),$(SCAN_DIR)/shift.log,^SCAN PASS)

scan-shift-case:
	@mkdir -p $(SCAN_DIR)
	$(call expect_failure,$(call scan_models,tests/cases/scan_gate_closed.v,case_) \
	  && $(call scan_chains,tests/cases/scan_gate_closed.v,case_) \
	  && $(call scan_run,tests/cases/scan_gate_closed.v,case_),scan_shift,SCAN FAIL,^SCAN PASS)

# four-state RTL run from an unknown start, with no unknown control output
# after reset
XPROP_DIR = $(REPORT_DIR)/xprop
xprop_run = $(SIM_RUN_CMD) $(SIM_NO_ASSERT) --top-module txs_xprop_tb $(1) tb/txs_xprop_tb.sv
REPORT_TARGETS += xprop

xprop:
	$(call run_check,$(call xprop_run,$(SIM_MODELS) $(BANK_MODEL) $(RTL_FILES)),$(XPROP_DIR)/xprop.log,^XPROP PASS)

xprop-case:
	$(call expect_failure,$(call xprop_run,tests/cases/xprop_unreset.sv),xprop,XPROP FAIL: a control output,^XPROP PASS)

# bench figures against the specification at the package's lane count, and
# latency by block size from a probe bound into the design for the workload
REPORT_TARGETS += report-latency
HANDOFF_DIR ?= $(BUILD)/handoff
LATENCY_DIR = $(REPORT_DIR)/latency_sim
LATENCY_BIN = $(LATENCY_DIR)/$(BENCH_TOP)
LATENCY_LOG = $(LATENCY_DIR)/test_workload.log
LATENCY_PROBE := scripts/txs_latency_probe.sv

$(LATENCY_BIN): $(STAMPS)/sim.sha $(LATENCY_PROBE)
	@mkdir -p $(LATENCY_DIR)
	$(SIM_BUILD_CMD) -Mdir $(LATENCY_DIR) --top-module $(BENCH_TOP) -o $(BENCH_TOP) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(LATENCY_PROBE) > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(LATENCY_DIR)/build.log; exit 1; }

# a failed run keeps its log under another name, so that the next call runs it again
$(LATENCY_LOG): $(LATENCY_BIN)
	timeout 300 $(LATENCY_BIN) +test=workload +period_ns=$(PERIOD_NS) > $@ 2>&1 \
	  || { mv $@ $@.failed; tail -n 20 $@.failed; exit 1; }

report-latency: $(LATENCY_LOG)
	@mkdir -p $(HANDOFF_DIR)
	$(call run_check,python3 scripts/report_latency.py $(LATENCY_LOG) rtl/txs_pkg.sv --per-size \
	  --report $(HANDOFF_DIR)/latency.rpt,$(REPORT_DIR)/latency.log)

report-latency-case:
	$(call expect_failure,python3 scripts/report_latency.py tests/cases/bench_latency_bad.log rtl/txs_pkg.sv,latency,^FAIL  (interval|latency))
	$(call expect_failure,python3 scripts/report_latency.py tests/cases/bench_latency_sizes_bad.log rtl/txs_pkg.sv \
	  --per-size,latency_sizes,^FAIL  (probe|latency/))

# layout reports, each script in a session of its own with its inputs in
# the environment
REPORT_PLACED_DEF = $(BUILD)/place/$(TOP).def
REPORT_FINAL_DEF = $(BUILD)/final/$(TOP).def
REPORT_FINAL_SPEF = $(BUILD)/final/$(TOP).spef
REPORT_FINAL = REPORT_DEF=$(REPORT_FINAL_DEF) REPORT_SPEF=$(REPORT_FINAL_SPEF) REPORT_SDC=$(SDC_FUNC)
BAD_LAYOUT = REPORT_DEF=tests/cases/report_bad.def REPORT_SDC=tests/cases/report_bad.sdc
layout_report = mkdir -p $(REPORT_DIR) && FLOW_BUILD=$(REPORT_DIR) FLOW_THREADS=$(REPORT_THREADS) $(2) \
  $(VIEW_CMD) scripts/$(1).tcl
REPORT_TARGETS += report-slvt report-fanout report-utilization report-clock report-stage-use

report-slvt:
	$(call run_check,$(call layout_report,report_slvt,$(REPORT_FINAL)),$(REPORT_DIR)/slvt.log)

report-slvt-case:
	$(call expect_failure,$(call layout_report,report_slvt,$(BAD_LAYOUT)),slvt,^FAIL  slvt/share)

report-fanout:
	@mkdir -p $(HANDOFF_DIR)
	$(call run_check,$(call layout_report,report_fanout,$(REPORT_FINAL) REPORT_FILE=$(HANDOFF_DIR)/fanout.rpt),$(REPORT_DIR)/fanout.log)

report-fanout-case:
	$(call expect_failure,$(call layout_report,report_fanout,$(BAD_LAYOUT)),fanout,^FAIL  fanout/registers)

report-utilization:
	$(call run_check,$(call layout_report,report_utilization,REPORT_STAGE=place REPORT_DEF=$(REPORT_PLACED_DEF)),$(REPORT_DIR)/utilization_place.log)
	$(call run_check,$(call layout_report,report_utilization,REPORT_STAGE=final REPORT_DEF=$(REPORT_FINAL_DEF)),$(REPORT_DIR)/utilization_final.log)

# the scan enable tree and its delay, which neither mode times
REPORT_TARGETS += report-scan-enable

report-scan-enable:
	$(call run_check,$(call layout_report,report_scan_enable,REPORT_DEF=$(REPORT_FINAL_DEF) REPORT_SPEF=$(REPORT_FINAL_SPEF) REPORT_SDC=$(SDC_SHIFT)),$(REPORT_DIR)/scan_enable.log)

report-scan-enable-case:
	$(call expect_failure,$(call layout_report,report_scan_enable,$(BAD_LAYOUT)),scan_enable,^FAIL  scan_enable/)
	$(call expect_failure,$(call layout_report,report_scan_enable,REPORT_DEF=$(REPORT_PLACED_DEF) REPORT_SDC=$(SDC_FUNC)),scan_enable_constant,^FAIL  scan_enable/timed)

report-utilization-case:
	$(call expect_failure,$(call layout_report,report_utilization,REPORT_STAGE=place $(BAD_LAYOUT)),utilization,^FAIL  utilization/start)

report-clock:
	$(call run_check,$(call layout_report,report_clock,$(REPORT_FINAL)),$(REPORT_DIR)/clock.log)

report-clock-case:
	$(call expect_failure,$(call layout_report,report_clock,$(BAD_LAYOUT)),clock,^FAIL  clk_core/(skew|insertion))

report-stage-use:
	@mkdir -p $(HANDOFF_DIR)
	$(call run_check,$(call layout_report,report_stage_use,$(REPORT_FINAL) REPORT_FILE=$(HANDOFF_DIR)/stage_balance.rpt),$(REPORT_DIR)/stage_use.log)

report-stage-use-case:
	$(call expect_failure,$(call layout_report,report_stage_use,$(BAD_LAYOUT)),stage_use,^FAIL  stage/)

# every check, and every bad input, carrying on past a failure
REPORT_CASES := $(addsuffix -case,$(REPORT_TARGETS))
.PHONY: reports reports-cases $(REPORT_TARGETS) $(REPORT_CASES)
$(REPORT_TARGETS) $(REPORT_CASES): THREADS = $(REPORT_THREADS)

reports:
	@failed=""; \
	for target in $(REPORT_TARGETS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi; \
	echo "reports: all passed"

reports-cases:
	@failed=""; \
	for target in $(REPORT_CASES); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases that did not fail as expected:$$failed"; exit 1; fi; \
	echo "reports-cases: every bad input failed"

# hold cells by the class of the ends that they delay, for run records
hold-buffers:
	$(call run_check,$(call layout_report,report_hold_buffers,REPORT_DEF=$(REPORT_FINAL_DEF)),$(REPORT_DIR)/hold_buffers.log)

.PHONY: hold-buffers

# hand-off checks on bad inputs: an abstract with pins off their edges, open
# and closed layers in the wrong places and no ground pin, a constraint copy
# that sources another file, a timing model far from its layout, a load beyond
# the model's tables, and a hand-off folder without views
handoff-case:
	$(call expect_failure,python3 scripts/check_handoff.py --lef tests/cases/handoff_bad.lef --def tests/cases/report_bad.def \
	  --sdc tests/cases/handoff_bad.sdc,handoff_check,^FAIL  (lef|sdc)/,^handoff checks: passed)
	$(call expect_failure,python3 scripts/compare_arcs.py slow tests/cases/handoff_bad.lib tests/cases/handoff_bad_arcs.txt \
	  tests/cases/handoff_bad.sdc,handoff_arcs,^FAIL  (clock_to_output|setup)/,^arcs at slow: passed)
	$(call expect_failure,python3 scripts/compare_arcs.py slow tests/cases/handoff_bad.lib tests/cases/handoff_far_arcs.txt \
	  tests/cases/handoff_far.sdc,handoff_arcs_far,^FAIL  clock_to_output/dec_valid .*outside,^arcs at slow: passed)
	@mkdir -p $(REPORT_DIR)/cases/empty_handoff
	$(call expect_failure,python3 scripts/handoff_manifest.py $(REPORT_DIR)/cases/empty_handoff tests/cases/report_bad.def \
	  txs.gds txs.lef,handoff_manifest,^FAIL  view,^manifest: [0-9]+ views)

REPORT_CASES += handoff-case
.PHONY: handoff-case

# the reset term of each clock gate's enable removed in turn, under every
# bench run; a probe for the records, not one of the own checks
probe-gate-reset:
	python3 scripts/probe_gate_reset.py --no-assert-args '$(SIM_BENCH_NO_ASSERT)' --jobs 2 --threads 2 $(GATES)
