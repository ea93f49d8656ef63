# synthesis
SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_REF_CMD = gatesyn ref --top $(TOP) --remove-port scan_out --threads $(THREADS)
LINT_CMD = gatesyn lint --top $(TOP) --rules chip --portable --threads $(THREADS)

# simulator
SIM_BUILD_CMD = poppy verilate --binary --timing --build-jobs $(THREADS) -Wno-fatal

# equivalence
EQUIV_CMD = tools/equiv.sh

# place and route
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(THREADS)
