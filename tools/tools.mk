# synthesis
SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_REF_CMD = gatesyn ref --top $(TOP) --remove-port scan_out --threads $(THREADS)
# split synthesis for the split proof, with a reference that boxes the same modules
SYNTH_SPLIT_CMD = tools/synth_split.sh
SYNTH_SPLIT_SCRIPTS = tools/synth_split.sh tools/synth.tcl tools/synth_kernel.tcl tools/box_parameters.py
SYNTH_SPLIT_REF_CMD = $(SYNTH_REF_CMD) $(addprefix --blackbox ,$(SPLIT_MODULES)) --boxes-by-parameters
LINT_CMD = gatesyn lint --top $(TOP) --rules chip --portable --threads $(THREADS)

# simulator
SIM_BUILD_CMD = poppy verilate --binary --timing --build-jobs $(THREADS) -Wno-fatal
# four states, compiled and run in one step
# runs from an unknown start drop the RTL's assertions, which fail on the
# unknowns that the unreset datapath holds
SIM_RUN_CMD = poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_NO_ASSERT = --no-assert
# run argument of a built bench that drops the RTL's assertions
SIM_BENCH_NO_ASSERT = +verilator+noassert

# equivalence
EQUIV_CMD = tools/equiv.sh
EQUIV_KERNELS_CMD = tools/equiv_kernels.sh
OPEN_POINTS_CMD = python3 tools/open_points.py
# a report that counts more open points than it names
OPEN_POINTS_CASE = tools/cases/open_report.json

# place and route
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(THREADS)

# layout pictures and own checks (OpenROAD), GDS merge (KLayout's Python module)
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
STREAM_CMD = python3

# laypnr's own commands, sourced by the layout scripts at their hooks
FLOW_HOOKS = tools/hooks
