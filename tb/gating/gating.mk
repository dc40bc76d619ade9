GATING_DIR := $(BUILD)/gating
GATING_CHECKS := tb/gating/gating_checks.sv
GATING_COPIES := sram_gate_open gate_held_open gate_without_latch xbar_gate_open err_gate_open bank_gates_open
SHIFT_TOP := gating_shift_tb
SHIFT_BENCH := tb/gating/shift_tb.sv
SHIFT_COPIES := gate_without_test_enable

# counts of the specification's gating plan
GATING_GATES := 133
GATING_SRAM_PINS := 24

# every gate but the 12 SRAM gates, whose macro pins are held to the access instead
GATING_BANKS := 121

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

# $(call shift_build,NAME,RTL): the shift bench with the checks bound, in $(GATING_DIR)/NAME
define shift_build
	mkdir -p $(GATING_DIR)/$(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(SHIFT_TOP) \
	  -Mdir $(GATING_DIR)/$(1)/obj $(2) $(BENCH_MODELS) $(GATING_CHECKS) $(SHIFT_BENCH) \
	  > $(GATING_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(GATING_DIR)/$(1)/build.log; exit 1; }
endef

# $(call shift_run,NAME): one shift run on that build, its exit status in exit_status
define shift_run
	@rm -f $(GATING_DIR)/$(1)/shift.log $(GATING_DIR)/$(1)/exit_status
	@echo "$(1):"
	@status=0; start=$$(date +%s%N); \
	$(GATING_DIR)/$(1)/obj/V$(SHIFT_TOP) +period_ns=$(BENCH_PERIOD_NS) > $(GATING_DIR)/$(1)/shift.log 2>&1 || status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo $$status > $(GATING_DIR)/$(1)/exit_status; \
	verdict=$$(grep '^SHIFT \(PASS\|FAIL\)' $(GATING_DIR)/$(1)/shift.log | tail -n 1 || true); \
	summary=$$(grep '^GATING \(PASS\|FAIL\): ' $(GATING_DIR)/$(1)/shift.log | tail -n 1 || true); \
	printf '  shift run  exit %d  %5d ms  %s\n  %s\n' $$status $$ms "$${verdict:-no SHIFT line}" "$${summary:-no GATING line}"
endef

$(GATING_DIR)/design/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,design,$(RTL_FILES))

$(GATING_DIR)/shift/obj/V$(SHIFT_TOP): $(RTL_FILES) $(BENCH_MODELS) $(GATING_CHECKS) $(SHIFT_BENCH)
	$(call shift_build,shift,$(RTL_FILES))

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

# The crossbar input gate is left open in every cycle. A pulse without a
# request loads a flit that no queue write takes, so the testbench alone
# passes, and so does the gate's own check, whose enable pin is now high.
$(GATING_DIR)/xbar_gate_open/input_unit.sv: rtl/input_unit.sv
	mkdir -p $(@D)
	sed "s/\.enable\( *\)(|req_valid)/.enable\1(1'b1)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/xbar_gate_open/obj/V$(BENCH_TOP): $(GATING_DIR)/xbar_gate_open/input_unit.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,xbar_gate_open,$(filter-out rtl/input_unit.sv,$(RTL_FILES)) $<)

# The err mark gate is left open in every cycle. An extra load writes the
# entry under an SRAM write pointer, which the next write to that entry fills
# before any read, so the testbench alone passes.
$(GATING_DIR)/err_gate_open/input_unit.sv: rtl/input_unit.sv
	mkdir -p $(@D)
	sed "s/\.enable\( *\)(write_enable)/.enable\1(1'b1)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/err_gate_open/obj/V$(BENCH_TOP): $(GATING_DIR)/err_gate_open/input_unit.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,err_gate_open,$(filter-out rtl/input_unit.sv,$(RTL_FILES)) $<)

# The other kinds of bank gate are left open in one copy: the staging
# entries, the output queue entries, both counters and the AXI4-Lite gate.
# Each bank check is judged alone, so each of these kinds must show failures.
$(GATING_DIR)/bank_gates_open/input_unit.sv: rtl/input_unit.sv
	mkdir -p $(@D)
	sed "s/\.enable\( *\)(stage_in_valid\[vc\] & stage_write_select\[vc\]\[entry\])/.enable\1(1'b1)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/bank_gates_open/output_unit.sv: rtl/output_unit.sv
	mkdir -p $(@D)
	sed "s/^\( *\.enable *\)(.*),$$/\1(1'b1),/" $< > $@
	if [ $$(grep -c "\.enable *(1'b1)" $@) -ne 3 ]; then echo "sed did not open three gates in $<"; exit 1; fi

$(GATING_DIR)/bank_gates_open/axi_clock_gate.sv: rtl/axi_clock_gate.sv
	mkdir -p $(@D)
	sed "s/\.enable\( *\)(axi_tick)/.enable\1(1'b1)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

BANK_COPY_FILES := $(addprefix $(GATING_DIR)/bank_gates_open/,input_unit.sv output_unit.sv axi_clock_gate.sv)

$(GATING_DIR)/bank_gates_open/obj/V$(BENCH_TOP): $(BANK_COPY_FILES) \
  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(GATING_CHECKS)
	$(call gating_build,bank_gates_open,$(filter-out $(addprefix rtl/,$(notdir $(BANK_COPY_FILES))),$(RTL_FILES)) $(BANK_COPY_FILES))

# Every gate ignores its test enable. The entries never raise scan_en, so
# only the shift run can fail on it.
$(GATING_DIR)/gate_without_test_enable/clock_gate.sv: rtl/clock_gate.sv
	mkdir -p $(@D)
	sed "s/\.SE\( *\)(test_enable)/.SE\1(1'b0)/" $< > $@
	if cmp -s $< $@; then echo "sed changed nothing in $<"; exit 1; fi

$(GATING_DIR)/gate_without_test_enable/obj/V$(SHIFT_TOP): $(GATING_DIR)/gate_without_test_enable/clock_gate.sv \
  $(RTL_FILES) $(BENCH_MODELS) $(GATING_CHECKS) $(SHIFT_BENCH)
	$(call shift_build,gate_without_test_enable,$(filter-out rtl/clock_gate.sv,$(RTL_FILES)) $<)

# Every entry must pass on the design, with all gates, SRAM clock pins and bank
# conditions of the plan checked, and every kind of gate, every SRAM clock pin
# and every kind of bank must be open in some cycle and closed in another over
# the entries. The shift run must pass on the design, every clock passing each
# shift cycle on its test enable alone. Each copy must fail the checks on at
# least one entry, or the shift run.
.PHONY: gating-check
gating-check: $(GATING_DIR)/design/obj/V$(BENCH_TOP) $(GATING_DIR)/shift/obj/V$(SHIFT_TOP) \
  $(foreach copy,$(GATING_COPIES),$(GATING_DIR)/$(copy)/obj/V$(BENCH_TOP)) \
  $(foreach copy,$(SHIFT_COPIES),$(GATING_DIR)/$(copy)/obj/V$(SHIFT_TOP))
	$(call gating_runs,design)
	@if grep -v ' bench pass  checks pass ' $(GATING_DIR)/design/results.txt; then exit 1; fi
	@if grep -v " $(GATING_GATES) gates .* $(GATING_SRAM_PINS) SRAM clock pins " $(GATING_DIR)/design/results.txt; then \
	  echo "the checks did not see $(GATING_GATES) gates and $(GATING_SRAM_PINS) SRAM clock pins"; exit 1; fi
	@if grep -v " $(GATING_BANKS) bank conditions " $(GATING_DIR)/design/results.txt; then \
	  echo "the checks did not see $(GATING_BANKS) bank conditions"; exit 1; fi
	@echo "kinds of gated clock over all entries (clocks, cycles):"
	@awk -v group=kind -f tb/gating/sum_cycles.awk $(GATING_DIR)/design/runs/*.log
	@echo "SRAM clock pins over all entries (cycles):"
	@awk -v group=sram -f tb/gating/sum_cycles.awk $(GATING_DIR)/design/runs/*.log
	@echo "kinds of bank condition over all entries (clocks, cycles):"
	@awk -v group=bank -f tb/gating/sum_cycles.awk $(GATING_DIR)/design/runs/*.log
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

	$(call gating_runs,xbar_gate_open)
	@if grep -v ' bench pass ' $(GATING_DIR)/xbar_gate_open/results.txt; then exit 1; fi
	grep -q ' checks fail ' $(GATING_DIR)/xbar_gate_open/results.txt
	grep -q '^GATING FAIL .*\.u_input\.xbar_clk: cycle ending at .*: enable 0, test enable 0, pulses 1' $(GATING_DIR)/xbar_gate_open/runs/*.log

	$(call gating_runs,err_gate_open)
	@if grep -v ' bench pass ' $(GATING_DIR)/err_gate_open/results.txt; then exit 1; fi
	grep -q ' checks fail ' $(GATING_DIR)/err_gate_open/results.txt
	grep -q '^GATING FAIL .*\.u_input\.err_clk: cycle ending at .*: enable 0, test enable 0, pulses 1' $(GATING_DIR)/err_gate_open/runs/*.log

	$(call gating_runs,bank_gates_open)
	grep -q ' checks fail ' $(GATING_DIR)/bank_gates_open/results.txt
	@echo "failures of each kind of bank condition over all entries:"
	@awk -v except="g_port.u_input.xbar_clk g_port.u_input.err_clk" -f tb/gating/bank_failures.awk \
	  $(GATING_DIR)/bank_gates_open/runs/*.log

	$(call shift_run,shift)
	@if [ "$$(cat $(GATING_DIR)/shift/exit_status)" != 0 ] || ! grep -qx 'SHIFT PASS' $(GATING_DIR)/shift/shift.log \
	  || grep -q 'SHIFT FAIL\|GATING FAIL\|%Error' $(GATING_DIR)/shift/shift.log; then \
	  echo "the shift run did not pass ($(GATING_DIR)/shift/shift.log)"; exit 1; fi
	@if ! grep -q "^GATING PASS: $(GATING_GATES) gates .* $(GATING_SRAM_PINS) SRAM clock pins .* $(GATING_BANKS) bank conditions " \
	  $(GATING_DIR)/shift/shift.log; then \
	  echo "the shift run did not see $(GATING_GATES) gates, $(GATING_SRAM_PINS) SRAM clock pins and $(GATING_BANKS) bank conditions"; exit 1; fi

	$(call shift_run,gate_without_test_enable)
	test "$$(cat $(GATING_DIR)/gate_without_test_enable/exit_status)" -ne 0
	grep -q '^SHIFT FAIL: ' $(GATING_DIR)/gate_without_test_enable/shift.log
	grep -q '^GATING FAIL .*: cycle ending at .*: enable 0, test enable 1, pulses 0' $(GATING_DIR)/gate_without_test_enable/shift.log
	@echo "the checks pass on the design and in shift, and fail on $(words $(GATING_COPIES) $(SHIFT_COPIES)) copies"
