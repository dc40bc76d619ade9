SCAN_NETLIST ?= $(BUILD)/layout/$(TOP)_placed.v
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains_placed.txt
SCAN_SDC := constraints/$(TOP)_shift.sdc
SCAN_RUN_DIR = $(BUILD)/scan_sim/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_FAULT_DIR = $(SCAN_RUN_DIR)_faults
SCAN_CELL_MODELS = $(PLATFORM)/verilog/stdcell
SCAN_MODELS = $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELL_MODELS)/empty.v \
  $(BUILD)/scan_sim/models/*.v sim/fakeregfile_128x64.sv

# Every chain is shifted from scan_in to scan_out with scan_en high. The same
# run on a copy with known faults must fail on exactly the chains that
# scan_faults.py names, and on the length limit and the balance.
.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(BUILD)/scan_sim/models $(SCAN_RUN_DIR) $(SCAN_FAULT_DIR)
	mkdir -p $(BUILD)/scan_sim/models $(SCAN_RUN_DIR) $(SCAN_FAULT_DIR)

	# the kit models the R cells alone, so the L and SL cells get renamed copies
	for vt in L SL; do \
	  for model in $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(SCAN_CELL_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(BUILD)/scan_sim/models/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done

	# chains as built
	python3 scripts/scan_bench.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --sdc $(SCAN_SDC) --top $(TOP) --out $(SCAN_RUN_DIR)/scan_chains.sv
	$(SCAN_SIM_RUN) scan_shift_tb $(SCAN_MODELS) $(SCAN_NETLIST) \
	  $(SCAN_RUN_DIR)/scan_chains.sv tb/scan/scan_shift_tb.sv 2>&1 | tee $(SCAN_RUN_DIR)/scan.log
	grep -qx 'SCAN PASS' $(SCAN_RUN_DIR)/scan.log

	# known faults
	python3 tests/cases/scan_faults.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out-netlist $(SCAN_FAULT_DIR)/netlist.v --out-chains $(SCAN_FAULT_DIR)/scan_chains.txt \
	  --out-failing $(SCAN_FAULT_DIR)/failing.txt
	python3 scripts/scan_bench.py --netlist $(SCAN_FAULT_DIR)/netlist.v --chains $(SCAN_FAULT_DIR)/scan_chains.txt \
	  --sdc $(SCAN_SDC) --top $(TOP) --out $(SCAN_FAULT_DIR)/scan_chains.sv
	status=0; $(SCAN_SIM_RUN) scan_shift_tb $(SCAN_MODELS) $(SCAN_FAULT_DIR)/netlist.v \
	  $(SCAN_FAULT_DIR)/scan_chains.sv tb/scan/scan_shift_tb.sv > $(SCAN_FAULT_DIR)/scan.log 2>&1 || status=$$?; \
	  echo "scan shift with known faults: exit $$status"; test $$status -ne 0
	grep -qx 'SCAN FAIL' $(SCAN_FAULT_DIR)/scan.log
	grep -E '^chain +[0-9]+ +length' $(SCAN_FAULT_DIR)/scan.log | grep FAIL | awk '{print $$2}' \
	  | diff - $(SCAN_FAULT_DIR)/failing.txt
	grep -q 'flops, more than' $(SCAN_FAULT_DIR)/scan.log
	grep -q '^chain lengths .* differ by more than' $(SCAN_FAULT_DIR)/scan.log
