# Power on a bench run that keeps the input buffers in use: the run busy
# (tb/power/busy_run.patch, in a copy of the testbench), simulated on the
# final netlist, its pin activity read by scripts/power_groups.tcl on the
# sign-off run's database, parasitics and constraints. The workload run
# through the same steps must come within 2% of the sign-off's figure. It
# reads a finished sign-off run and never builds the layout.
POWER_BUSY_THREADS := 4
POWER_BUSY_NAME ?= $(TOP)
POWER_BUSY_SIGNOFF = $(BUILD)/signoff/$(POWER_BUSY_NAME)
POWER_BUSY_NETLIST ?= $(LAYOUT)/$(TOP)_final.v
POWER_BUSY_OUT = $(BUILD)/power_busy/$(POWER_BUSY_NAME)
POWER_BUSY_SIM = $(POWER_BUSY_OUT)/sim
POWER_BUSY_RUNS := workload busy

# $(call power_busy_run,RUN): activity of one bench run, and its power by group
define power_busy_run
	mkdir -p $(POWER_BUSY_OUT)/$(1)/power
	$(POWER_BUSY_SIM)/obj/V$(BENCH_TOP) +verilator+seed+1 +test=$(1) +period_ns=$(BENCH_PERIOD_NS) \
	  +power_trace=$(POWER_BUSY_OUT)/$(1)/dump.saif > $(POWER_BUSY_OUT)/$(1)/bench.log 2>&1
	grep -qx 'BENCH PASS' $(POWER_BUSY_OUT)/$(1)/bench.log
	python3 tb/power/saif_top.py --top $(BENCH_TOP) $(POWER_BUSY_OUT)/$(1)/dump.saif $(POWER_BUSY_OUT)/$(1)/activity.saif
	rm $(POWER_BUSY_OUT)/$(1)/dump.saif
	POWER_DB=$(POWER_BUSY_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_BUSY_SIGNOFF)/parasitics/TT.spef \
	  POWER_PORTS_SDC=$(POWER_BUSY_SIGNOFF)/power/ports.sdc POWER_MACRO_LIB=$(POWER_BUSY_SIGNOFF)/power/macro0.lib \
	  POWER_ACTIVITY=$(POWER_BUSY_OUT)/$(1)/activity.saif POWER_SCOPE=$(BENCH_TOP)/dut \
	  POWER_OUT=$(POWER_BUSY_OUT)/$(1)/power \
	  openroad -no_init -no_splash -exit -threads $(POWER_BUSY_THREADS) scripts/power_groups.tcl \
	  > $(POWER_BUSY_OUT)/$(1)/power/power_groups.log 2>&1 || { tail -n 5 $(POWER_BUSY_OUT)/$(1)/power/power_groups.log; exit 1; }
	python3 scripts/power_groups.py --reports $(POWER_BUSY_OUT)/$(1)/power \
	  --limits signoff/$(POWER_BUSY_NAME).limits.toml --report $(POWER_BUSY_SIGNOFF)/report.json \
	  --tolerance $(if $(filter workload,$(1)),0.02,100) > $(POWER_BUSY_OUT)/$(1)/groups.txt
	grep -E '^(total|SRAM on|logic \(all)' $(POWER_BUSY_OUT)/$(1)/groups.txt

endef

.PHONY: power-busy
power-busy:
	test -f $(POWER_BUSY_NETLIST) -a -f $(POWER_BUSY_SIGNOFF)/report.json
	rm -rf $(POWER_BUSY_OUT)
	mkdir -p $(POWER_BUSY_SIM)
	patch --quiet -o - tb/ft_node_tb.sv tb/power/busy_run.patch > $(POWER_BUSY_SIM)/ft_node_tb.sv
	python3 tb/power/cell_models.py --netlist $(POWER_BUSY_NETLIST) --kit $(PLATFORM)/verilog/stdcell \
	  --clock-gate sim/ICGx1_ASAP7_75t_R.sv --out $(POWER_BUSY_SIM)/cell_models.v
	$(GATE_SIM_BUILD) --binary --timing --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  -j $(POWER_BUSY_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(POWER_BUSY_SIM)/obj \
	  $(POWER_BUSY_SIM)/cell_models.v sim/fakeregfile_128x64.sv $(POWER_BUSY_NETLIST) \
	  model/ft_node_model.sv tb/ft_tb_pkg.sv $(POWER_BUSY_SIM)/ft_node_tb.sv tb/power/power_trace.sv \
	  > $(POWER_BUSY_SIM)/build.log 2>&1 || { tail -n 20 $(POWER_BUSY_SIM)/build.log; exit 1; }
	$(foreach run,$(POWER_BUSY_RUNS),$(call power_busy_run,$(run)))

# Static drop of the run busy: the sign-off's own power and drop analysis,
# pointed at that run by a configuration of its own, on the final layout.
# The design file names the bench copy with the run, from the project's root.
IR_BUSY := $(BUILD)/ir_busy
IR_BUSY_NAME ?= $(TOP)_busy

.PHONY: ir-busy-src ir-busy compact-ir-busy
ir-busy-src:
	mkdir -p $(IR_BUSY)
	patch --quiet -o - tb/ft_node_tb.sv tb/power/busy_run.patch > $(IR_BUSY)/ft_node_tb.sv
	python3 -c 'import json, sys; design = json.load(open("design.json")); bench = design["bench"]; \
	  assert "tb/ft_node_tb.sv" in bench["files"]; \
	  bench["files"] = [sys.argv[1] if name == "tb/ft_node_tb.sv" else name for name in bench["files"]]; \
	  bench["plusargs"] = ["+test=workload", "+test=busy"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(IR_BUSY)/ft_node_tb.sv $(IR_BUSY)/design_busy.json

ir-busy: ir-busy-src $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/$(IR_BUSY_NAME).toml --only power,ir -j $(THREADS) --out $(IR_BUSY)/$(IR_BUSY_NAME)

compact-ir-busy:
	$(MAKE) --no-print-directory ir-busy IR_BUSY_NAME=$(TOP)_compact_busy $(COMPACT_VARS)
