GATING_DIR := $(BUILD)/gating
GATING_CHECKS := tb/gating/gating_checks.sv
GATING_COPIES := sram_gate_open gate_held_open gate_without_latch

# counts of the specification's gating plan
GATING_GATES := 133
GATING_SRAM_PINS := 24

# $(call gating_build,NAME,RTL): the bench with the checks bound, in $(GATING_DIR)/NAME
define gating_build
	mkdir -p $(GATING_DIR)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(GATING_DIR)/$(1)/obj $(2) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS) \
	  > $(GATING_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(GATING_DIR)/$(1)/build.log; exit 1; }
endef

# $(call gating_runs,NAME): every entry on that build, one line each in results.txt
define gating_runs
	@rm -rf $(GATING_DIR)/$(1)/runs $(GATING_DIR)/$(1)/results.txt
	@mkdir -p $(GATING_DIR)/$(1)/runs
	@echo "$(1):"
	@start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  log=$(GATING_DIR)/$(1)/runs/$$name.log; \
	  entry_start=$$(date +%s%N); \
	  $(GATING_DIR)/$(1)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  ms=$$(( ($$(date +%s%N) - entry_start) / 1000000 )); \
	  bench=fail; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then bench=pass; fi; \
	  checks=fail; \
	  if grep -q '^GATING PASS: ' $$log && ! grep -q 'GATING FAIL\|%Error' $$log; then checks=pass; fi; \
	  summary=$$(grep '^GATING \(PASS\|FAIL\): ' $$log | tail -n 1 | sed 's/^GATING [A-Z]*: //' || true); \
	  printf '  %-54s bench %-4s  checks %-4s %5d ms  %s\n' "$$name" $$bench $$checks $$ms "$$summary" \
	    | tee -a $(GATING_DIR)/$(1)/results.txt; \
	done < <($(BENCH_RUNS)); \
	echo "  all entries in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

$(GATING_DIR)/design/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,design,$(RTL_FILES))

# The SRAM gate is left open in every cycle. Only power changes, because the
# macro holds its read data under ren_in low, so the testbench alone passes.
$(GATING_DIR)/sram_gate_open/sram_1r1w_128x64.sv: rtl/sram_1r1w_128x64.sv
	mkdir -p $(@D)
	sed "s/\.enable\( *\)(read_enable | write_enable)/.enable\1(1'b1)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/sram_gate_open/obj/V$(BENCH_TOP): $(GATING_DIR)/sram_gate_open/sram_1r1w_128x64.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,sram_gate_open,$(filter-out rtl/sram_1r1w_128x64.sv,$(RTL_FILES)) $<)

# Every gate stays open for one more cycle after its enable falls.
$(GATING_DIR)/gate_held_open/clock_gate.sv: rtl/clock_gate.sv
	mkdir -p $(@D)
	sed -e 's/^);$$/&\n\n  logic enable_before;\n\n  always_ff @(posedge clk) enable_before <= enable;/' \
	  -e 's/\.ENA\( *\)(enable)/.ENA\1(enable | enable_before)/' $< > $@
	if [ $$(grep -c 'enable_before' $@) -ne 3 ]; then echo "sed did not widen the enable in $<"; exit 1; fi

$(GATING_DIR)/gate_held_open/obj/V$(BENCH_TOP): $(GATING_DIR)/gate_held_open/clock_gate.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,gate_held_open,$(filter-out rtl/clock_gate.sv,$(RTL_FILES)) $<)

# Every gate is a bare AND of clk and its enable, without the latch. With zero
# delays its pulse starts or ends in the time step of the clk edge at which the
# enable changes, so it shows as a pulse in the wrong cycle or one cut short.
$(GATING_DIR)/gate_without_latch/clock_gate.sv: rtl/clock_gate.sv
	mkdir -p $(@D)
	sed '/^  [A-Za-z0-9_]* u_icg (/,/^  );/c\  assign gated_clk = clk \& (enable | test_enable);' $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/gate_without_latch/obj/V$(BENCH_TOP): $(GATING_DIR)/gate_without_latch/clock_gate.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,gate_without_latch,$(filter-out rtl/clock_gate.sv,$(RTL_FILES)) $<)

# Every entry must pass on the design, with all gates and SRAM clock pins of the
# plan checked, and every kind of gate and every SRAM clock pin must be open in
# some cycle and closed in another over the entries. Each copy must fail the
# checks on at least one entry.
.PHONY: gating-check
gating-check: $(GATING_DIR)/design/obj/V$(BENCH_TOP) \
  $(foreach copy,$(GATING_COPIES),$(GATING_DIR)/$(copy)/obj/V$(BENCH_TOP))
	$(call gating_runs,design)
	@if grep -v ' bench pass  checks pass ' $(GATING_DIR)/design/results.txt; then exit 1; fi
	@if grep -v " $(GATING_GATES) gates .* $(GATING_SRAM_PINS) SRAM clock pins " $(GATING_DIR)/design/results.txt; then \
	  echo "the checks did not see $(GATING_GATES) gates and $(GATING_SRAM_PINS) SRAM clock pins"; exit 1; fi
	@echo "kinds of gated clock over all entries (clocks, cycles):"
	@awk -v group=kind -f tb/gating/sum_cycles.awk $(GATING_DIR)/design/runs/*.log
	@echo "SRAM clock pins over all entries (cycles):"
	@awk -v group=sram -f tb/gating/sum_cycles.awk $(GATING_DIR)/design/runs/*.log
	@echo "entries with SRAM accesses (SRAM wrappers accessed, access cycles summed over them):"
	@for log in $(GATING_DIR)/design/runs/*.log; do \
	  grep '^gating sram .*\.rclk ' $$log | awk -v entry=$$(basename $$log .log) \
	    '$$5 > 0 { wrappers++; cycles += $$5 } END { if (wrappers > 0) printf "  %-54s %3d %7d\n", entry, wrappers, cycles }'; \
	done

	$(call gating_runs,sram_gate_open)
	@if grep -v ' bench pass ' $(GATING_DIR)/sram_gate_open/results.txt; then exit 1; fi
	grep -q ' checks fail ' $(GATING_DIR)/sram_gate_open/results.txt
	grep -q '^GATING FAIL .*\.u_macro\.[rw]clk: ' $(GATING_DIR)/sram_gate_open/runs/*.log

	$(call gating_runs,gate_held_open)
	grep -q ' checks fail ' $(GATING_DIR)/gate_held_open/results.txt
	grep -q '^GATING FAIL .*\.gated_clk: cycle ending at .*: enable 0, test enable 0, pulses 1' $(GATING_DIR)/gate_held_open/runs/*.log

	$(call gating_runs,gate_without_latch)
	grep -q ' checks fail ' $(GATING_DIR)/gate_without_latch/results.txt
	grep -q '^GATING FAIL .*\.gated_clk: pulse of the cycle ending at .* fell at .*, not with clk at ' $(GATING_DIR)/gate_without_latch/runs/*.log
	@echo "the checks pass on the design and fail on $(words $(GATING_COPIES)) copies"
