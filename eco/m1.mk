# ECO M1: the committed tree with the RTL, interface and bench patches of eco/
# applied, in a copy whose own build lies inside it. The copy is made again
# when a patch or a committed file that it builds from changes.
ECO_M1 := $(BUILD)/eco_m1
ECO_M1_SRC := $(ECO_M1)/src
ECO_M1_UNPATCHED := $(ECO_M1)/unpatched
ECO_M1_CHECK := $(ECO_M1)/check
ECO_M1_DESIGN := $(ECO_M1)/design_m1.json
ECO_M1_RTL_PATCH := eco/m1_axi_reset.patch
ECO_M1_TEST_PATCHES := eco/m1_interface.patch eco/m1_bench.patch
ECO_M1_SOURCES := Makefile design.json rtl tb model sim constraints scripts flow signoff \
  tools/tools.mk tools/synth.tcl tools/equiv.sh doc/interface.rst doc/specification.rst

# sign-off takes twelve bench entries at most, so the new run joins axi_reset
ECO_M1_ENTRY := +test=axi_reset
ECO_M1_JOINED := +test=axi_reset,axi_reset_pins

# copy of the committed tree: FOLDER, PATCHES
define eco_m1_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive --format=tar HEAD | tar -x -C $(1)
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch; done
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  assert text.count(f"\"{old}\"") == 1, f"{old} is not one bench entry of {path}"; \
	  open(path, "w").write(text.replace(f"\"{old}\"", f"\"{new}\""))' \
	  $(1)/design.json '$(ECO_M1_ENTRY)' '$(ECO_M1_JOINED)'
endef

.PHONY: eco-src eco-bench eco-xcheck check-eco-bench
eco-src: $(ECO_M1_SRC)/.made

$(STAMPS)/eco_m1_src.sha: FORCE
	@mkdir -p $(@D)
	@{ git ls-tree -r HEAD -- $(ECO_M1_SOURCES); \
	  sha256sum $(ECO_M1_RTL_PATCH) $(ECO_M1_TEST_PATCHES) eco/m1.mk scripts/eco_design.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_M1_SRC)/.made: $(STAMPS)/eco_m1_src.sha
	$(call eco_m1_copy,$(ECO_M1_SRC),$(ECO_M1_RTL_PATCH) $(ECO_M1_TEST_PATCHES))
	python3 scripts/eco_design.py $(ECO_M1_SRC)/design.json $(ECO_M1_SRC) $(ECO_M1_DESIGN)
	touch $@

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_M1_SRC) bench THREADS=$(THREADS)

eco-xcheck: eco-src
	$(MAKE) --no-print-directory -C $(ECO_M1_SRC) xcheck THREADS=$(THREADS)

# The patched bench on the released RTL must fail the new checks: each
# handshake output still high a quarter cycle after s_axi_aresetn fell, and
# the four-state run with the outputs not low 1 ps after time 0.
$(ECO_M1_UNPATCHED)/.made: $(STAMPS)/eco_m1_src.sha
	$(call eco_m1_copy,$(ECO_M1_UNPATCHED),$(ECO_M1_TEST_PATCHES))
	touch $@

check-eco-bench: $(ECO_M1_UNPATCHED)/.made
	rm -rf $(ECO_M1_CHECK)
	mkdir -p $(ECO_M1_CHECK)
	$(MAKE) --no-print-directory -C $(ECO_M1_UNPATCHED) build/bench/obj/Vft_node_tb THREADS=$(THREADS)
	$(ECO_M1_UNPATCHED)/build/bench/obj/Vft_node_tb +test=axi_reset_pins +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_M1_CHECK)/axi_reset_pins.log 2>&1 || true
	grep -q '^BENCH FAIL$$' $(ECO_M1_CHECK)/axi_reset_pins.log
	for output in awready wready bvalid arready rvalid; do \
	  grep "s_axi_$$output is 1 with s_axi_aresetn low, a quarter cycle after it fell" \
	    $(ECO_M1_CHECK)/axi_reset_pins.log || { echo "s_axi_$$output: no failure"; exit 1; }; \
	done
	if (cd $(ECO_M1_UNPATCHED) && $(SIM_RUN) $(RTL_FILES) $(BENCH_MODELS) $(XCHECK_BENCH)) \
	  > $(ECO_M1_CHECK)/reset_x.log 2>&1; then exit 1; fi
	grep '0.001 ns: handshake output not low with s_axi_aresetn low' $(ECO_M1_CHECK)/reset_x.log
	grep '^XCHECK FAIL' $(ECO_M1_CHECK)/reset_x.log
