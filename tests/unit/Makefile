# unit benches of the datapath, one per unit, in Verilator
# make -C tests/unit [BUILD=folder] [JOBS=n] [all | lint | NAME]

ROOT := ../..
BUILD ?= $(ROOT)/build/unit
JOBS ?= 2

KERNELS := txs_dct8 txs_adst8 txs_adst4
UNITS := txs_row_unit txs_col_lane txs_scorer txs_pruner txs_surv_lane txs_quant_rate
BENCHES := $(KERNELS) $(UNITS)

COMMON := $(ROOT)/rtl/txs_pkg.sv $(ROOT)/rtl/txs_clock_gate.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv \
          $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(KERNELS)))
MODEL := $(ROOT)/tb/txs_model_pkg.sv
VERILATOR := verilator --timing --assert -Wall lint.vlt

.PHONY: all lint overflow $(BENCHES)
all: lint $(BENCHES) overflow

lint:
	@for kernel in $(KERNELS); do \
	  $(VERILATOR) --lint-only $(COMMON) --top-module $$kernel || exit 1; \
	done
	@for unit in $(UNITS); do \
	  $(VERILATOR) --lint-only $(COMMON) $(ROOT)/rtl/$$unit.sv --top-module $$unit || exit 1; \
	done

$(KERNELS):
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary -j $(JOBS) --Mdir $(BUILD)/$@ $(MODEL) $(COMMON) $@_tb.sv --top-module $@_tb -o tb
	$(BUILD)/$@/tb

$(UNITS):
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary -j $(JOBS) --Mdir $(BUILD)/$@ $(MODEL) $(COMMON) $(ROOT)/rtl/$@.sv $@_tb.sv \
	  --top-module $@_tb -o tb
	$(BUILD)/$@/tb

# a score beyond the limit must stop the scorer and pruner benches
overflow: txs_scorer txs_pruner
	@for unit in txs_scorer txs_pruner; do \
	  if $(BUILD)/$$unit/tb +overflow > $(BUILD)/$$unit/overflow.log 2>&1; then \
	    echo "FAIL  $$unit +overflow passed"; exit 1; \
	  fi; \
	  grep -q 'exceeds the score limit' $(BUILD)/$$unit/overflow.log \
	    || { echo "FAIL  $$unit +overflow failed without the score limit message"; exit 1; }; \
	  echo "pass  $$unit +overflow stops on the score limit"; \
	done
