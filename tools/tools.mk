THREADS ?= 4
export THREADS

# synthesis: the script reads TOP, RTL, OQ_DEPTH, SDC, LIBS, MACRO_LIBS, LEFS,
# DONT_USE and OUT from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# lint of the RTL, with the kit cells that it instantiates as trusted models
LINT_RUN = gatesyn lint --rules chip --threads $(THREADS)
LINT_MODELS = $(foreach model,$(wildcard sim/*.sv),--ours $(model))

# place and route: runs one Tcl script and exits, settings come from the environment
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# simulation: compiles and runs in one call, in four states
SIM_RUN = poppy sim --threads $(THREADS)

# equivalence of a netlist with the RTL in functional mode: NETLIST OUT_DIR
EQUIV_RUN = tools/equiv.sh

# scan shift simulation of a netlist from an unknown start, with the timing
# blocks of the cell models off: $(SCAN_SIM_RUN) TOP FILES
SCAN_SIM_RUN = $(SIM_RUN) -nospecify --top

# gate-level simulation build: takes Verilator's options and builds a binary
GATE_SIM_BUILD = poppy verilate

# equivalence of two RTL copies from reset, clock gates read as enables:
# GOLDEN_DIR CANDIDATE_DIR OUT_DIR
RTL_EQUIV_RUN = tools/equiv_rtl.sh
