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

.PHONY: all lint $(BENCHES)
all: lint $(BENCHES)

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
