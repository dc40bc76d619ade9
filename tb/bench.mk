BENCH_TOP := ft_node_tb
BENCH_FILES := model/ft_node_model.sv tb/ft_tb_pkg.sv tb/ft_node_tb.sv
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the runs that sign-off makes, one plusargs entry a line
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

$(BENCH_BIN): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

# A run passes when it ends with BENCH PASS and prints no BENCH FAIL.
.PHONY: bench
bench: $(BENCH_BIN)
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  log=$(BENCH_DIR)/$$name.log; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  ($$log)"; \
	  fi; \
	done < <($(BENCH_RUNS)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check: no control output may be unknown once a reset has
# acted. The bench must first fail on a copy of the design whose ENABLE
# register is left out of the core reset.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tb/reset_x_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	sed '/^  always_ff/,/^  end/ s/^      port_enable <= .0;$$//' rtl/config_regs.sv > $(XCHECK_DIR)/config_regs.sv
	if cmp -s rtl/config_regs.sv $(XCHECK_DIR)/config_regs.sv; then exit 1; fi
	if $(SIM_RUN) $(filter-out rtl/config_regs.sv,$(RTL_FILES)) $(XCHECK_DIR)/config_regs.sv \
	  $(BENCH_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/unreset.log 2>&1; then exit 1; fi
	grep -q 'unknown link output' $(XCHECK_DIR)/unreset.log
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/unreset.log
	$(SIM_RUN) $(RTL_FILES) $(BENCH_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/reset_x.log 2>&1 \
	  || { grep -m 5 ERROR $(XCHECK_DIR)/reset_x.log; exit 1; }
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/reset_x.log
