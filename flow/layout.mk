# A derivative names its own netlist, settings file, build folder and stamps.
LAYOUT ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SETTINGS ?=
LAYOUT_STAMPS ?= $(STAMPS)
FINAL_DEF := $(LAYOUT)/$(TOP)_final.def
FINAL_GDS := $(LAYOUT)/$(TOP)_final.gds
LAYOUT_SCRIPTS := flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS)
CHECK_SETTINGS := --settings flow/settings.tcl $(LAYOUT_SETTINGS)
SDC_SHIFT := constraints/ft_node_shift.sdc
LAYOUT_ENV := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SHIFT_SDC=$(SDC_SHIFT) \
  LAYOUT_DONT_USE=$(CELLS)/dont_use.txt LAYOUT_OUT=$(LAYOUT) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# stamp of a stage: its script, the shared scripts and its inputs
define layout_stamp
	$(call hash_stamp,$(LAYOUT_SCRIPTS) $(1) $(2),$(PNR_RUN))
endef

define layout_run
	mkdir -p $(LAYOUT)/logs
	$(LAYOUT_ENV) $(PNR_RUN) $(1) 2>&1 | tee $(LAYOUT)/logs/$(notdir $(basename $(1))).log
endef

.PHONY: floorplan pdn tapcell scan-swap place-global scan-stitch spare-cells place cts post-cts global-route route final gds check-layout layout-image final-image
floorplan: $(LAYOUT)/1_floorplan.def
pdn: $(LAYOUT)/2_pdn.def
tapcell: $(LAYOUT)/3_tapcell.def
scan-swap: $(LAYOUT)/4_scan_swap.def
place-global: $(LAYOUT)/5_global_place.def
scan-stitch: $(LAYOUT)/6_scan_stitch.def
spare-cells: $(LAYOUT)/6_spare_cells.def
place: $(PLACED_DEF)
cts: $(LAYOUT)/8_cts.def
post-cts: $(LAYOUT)/9_post_cts.def
global-route: $(LAYOUT)/10_global_route.def
route: $(LAYOUT)/11_route.def
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# floorplan, macros and pins
$(LAYOUT_STAMPS)/layout_1.sha: $(LAYOUT_NETLIST) $(SDC_FUNC) $(CELLS)/dont_use.txt FORCE
	$(call layout_stamp,flow/floorplan.tcl flow/pin_order.tcl,$(LAYOUT_NETLIST) $(SDC_FUNC) $(CELLS)/dont_use.txt)

$(LAYOUT)/1_floorplan.odb $(LAYOUT)/1_floorplan.def &: $(LAYOUT_STAMPS)/layout_1.sha
	$(call layout_run,flow/floorplan.tcl)

# power grid
$(LAYOUT_STAMPS)/layout_2.sha: $(LAYOUT)/1_floorplan.def FORCE
	$(call layout_stamp,flow/pdn.tcl,$(LAYOUT)/1_floorplan.def)

$(LAYOUT)/2_pdn.odb $(LAYOUT)/2_pdn.def &: $(LAYOUT_STAMPS)/layout_2.sha
	$(call layout_run,flow/pdn.tcl)

# taps and supplies
$(LAYOUT_STAMPS)/layout_3.sha: $(LAYOUT)/2_pdn.def FORCE
	$(call layout_stamp,flow/tapcell.tcl,$(LAYOUT)/2_pdn.def)

$(LAYOUT)/3_tapcell.odb $(LAYOUT)/3_tapcell.def &: $(LAYOUT_STAMPS)/layout_3.sha
	$(call layout_run,flow/tapcell.tcl)

# scan flops
$(LAYOUT_STAMPS)/layout_4.sha: $(LAYOUT)/3_tapcell.def FORCE
	$(call layout_stamp,flow/scan_swap.tcl,$(LAYOUT)/3_tapcell.def)

$(LAYOUT)/4_scan_swap.odb $(LAYOUT)/4_scan_swap.def &: $(LAYOUT_STAMPS)/layout_4.sha
	$(call layout_run,flow/scan_swap.tcl)

# global placement
$(LAYOUT_STAMPS)/layout_5.sha: $(LAYOUT)/4_scan_swap.def FORCE
	$(call layout_stamp,flow/global_place.tcl,$(LAYOUT)/4_scan_swap.def $(SDC_FUNC))

$(LAYOUT)/5_global_place.odb $(LAYOUT)/5_global_place.def &: $(LAYOUT_STAMPS)/layout_5.sha
	$(call layout_run,flow/global_place.tcl)

# scan chains
$(LAYOUT_STAMPS)/layout_6.sha: $(LAYOUT)/5_global_place.def FORCE
	$(call layout_stamp,flow/scan_stitch.tcl,$(LAYOUT)/5_global_place.def)

$(LAYOUT)/6_scan_stitch.odb $(LAYOUT)/6_scan_stitch.def $(LAYOUT)/scan_chains_placed.txt &: $(LAYOUT_STAMPS)/layout_6.sha
	$(call layout_run,flow/scan_stitch.tcl)

# spare cells, fixed from here on
$(LAYOUT_STAMPS)/layout_6s.sha: $(LAYOUT)/6_scan_stitch.def FORCE
	$(call layout_stamp,flow/spare_cells.tcl,$(LAYOUT)/6_scan_stitch.def $(CELLS)/dont_use.txt)

$(LAYOUT)/6_spare_cells.odb $(LAYOUT)/6_spare_cells.def $(LAYOUT)/spare_cells.txt &: $(LAYOUT_STAMPS)/layout_6s.sha
	$(call layout_run,flow/spare_cells.tcl)

# detailed placement and placed timing
$(LAYOUT_STAMPS)/layout_7.sha: $(LAYOUT)/6_spare_cells.def FORCE
	$(call layout_stamp,flow/detail_place.tcl,$(LAYOUT)/6_spare_cells.def $(SDC_FUNC))

$(LAYOUT)/$(TOP)_placed.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(LAYOUT_STAMPS)/layout_7.sha
	$(call layout_run,flow/detail_place.tcl)

# clock tree, SRAM clocks and scan chains by clock leaf
$(LAYOUT_STAMPS)/layout_8.sha: $(PLACED_DEF) FORCE
	$(call layout_stamp,flow/cts.tcl flow/scan_stitch.tcl,$(PLACED_DEF) $(SDC_FUNC) $(SDC_SHIFT))

$(LAYOUT)/8_cts.odb $(LAYOUT)/8_cts.def $(LAYOUT)/scan_chains.txt &: $(LAYOUT_STAMPS)/layout_8.sha
	$(call layout_run,flow/cts.tcl)

# repair behind the tree, both modes and corners
$(LAYOUT_STAMPS)/layout_9.sha: $(LAYOUT)/8_cts.def FORCE
	$(call layout_stamp,flow/post_cts.tcl,$(LAYOUT)/8_cts.def $(SDC_FUNC) $(SDC_SHIFT))

$(LAYOUT)/9_post_cts.odb $(LAYOUT)/9_post_cts.def &: $(LAYOUT_STAMPS)/layout_9.sha
	$(call layout_run,flow/post_cts.tcl)

# global route and repair on its wires
$(LAYOUT_STAMPS)/layout_10.sha: $(LAYOUT)/9_post_cts.def FORCE
	$(call layout_stamp,flow/global_route.tcl,$(LAYOUT)/9_post_cts.def $(SDC_FUNC) $(SDC_SHIFT))

$(LAYOUT)/10_global_route.odb $(LAYOUT)/10_global_route.def &: $(LAYOUT_STAMPS)/layout_10.sha
	$(call layout_run,flow/global_route.tcl)

# detailed route and fill
$(LAYOUT_STAMPS)/layout_11.sha: $(LAYOUT)/10_global_route.def FORCE
	$(call layout_stamp,flow/detail_route.tcl,$(LAYOUT)/10_global_route.def)

$(LAYOUT)/11_route.odb $(LAYOUT)/11_route.def &: $(LAYOUT_STAMPS)/layout_11.sha
	$(call layout_run,flow/detail_route.tcl)

# ECO on the routed database, final views and extracted timing; the ECO
# margins given in the environment count in the stamp
ECO_MARGINS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN)
$(LAYOUT_STAMPS)/layout_12.sha: $(LAYOUT)/11_route.def FORCE
	$(call hash_stamp,$(LAYOUT_SCRIPTS) flow/final.tcl flow/eco.tcl $(LAYOUT)/11_route.def $(SDC_FUNC) $(SDC_SHIFT),$(PNR_RUN) eco $(ECO_MARGINS))

$(LAYOUT)/$(TOP)_final.odb $(FINAL_DEF) $(LAYOUT)/$(TOP)_final.v $(LAYOUT)/$(TOP)_final.spef &: $(LAYOUT_STAMPS)/layout_12.sha
	$(call layout_run,flow/final.tcl)

# GDS: the DEF with the kit's cell layouts; the SRAM model has none
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	python3 flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach vt,L R SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeregfile_128x64$$' --out $@

# floorplan and scan targets on the placed design, and once on a bad case
# the clock tree stage stitches the chains again by clock leaf into
# scan_chains.txt, so the placed design is held to the placement's list
check-layout: $(PLACED_DEF) $(LAYOUT)/scan_chains_placed.txt
	python3 scripts/check_layout.py --def $(PLACED_DEF) --chains $(LAYOUT)/scan_chains_placed.txt $(CHECK_SETTINGS)
	if python3 scripts/check_layout.py --def tests/cases/layout_bad.def \
	    --chains tests/cases/layout_bad_chains.txt > $(LAYOUT)/layout_bad.txt; then exit 1; fi
	grep -q "FAIL" $(LAYOUT)/layout_bad.txt

layout-image: $(PLACED_DEF)
	python3 scripts/layout_image.py $(PLACED_DEF) $(LAYOUT)/$(TOP)_placed.png

final-image: $(FINAL_DEF)
	python3 scripts/layout_image.py --power --mark spare_ $(FINAL_DEF) $(LAYOUT)/$(TOP)_final.png

# Clock insertion delay and skew by group, each corner in a session of its
# own, on the final database (make final clock-report). CLOCK_DB and
# CLOCK_PARASITICS (placement for estimates) name another stage. The reports
# depend on no stage, so that naming one never rebuilds it.
CLOCK_DB ?= $(LAYOUT)/$(TOP)_final.odb
CLOCK_PARASITICS ?= $(LAYOUT)/$(TOP)_final.spef
CLOCK_REPORT_ENV = $(LAYOUT_ENV) CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(CLOCK_PARASITICS)

.PHONY: clock-report check-clock-report hold-buffers check-hold-buffers
clock-report:
	mkdir -p $(LAYOUT)/reports $(LAYOUT)/logs
	for corner in ss ff; do \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUT=$(LAYOUT)/reports/clock_$(basename $(notdir $(CLOCK_DB)))_$$corner.rpt \
	    CLOCK_REPORT_SINKS=$(LAYOUT)/reports/clock_$(basename $(notdir $(CLOCK_DB)))_$${corner}_sinks.csv \
	    $(CLOCK_REPORT_ENV) $(PNR_RUN) scripts/clock_report.tcl > $(LAYOUT)/logs/clock_report_$$corner.log 2>&1 \
	    || { tail -n 5 $(LAYOUT)/logs/clock_report_$$corner.log; exit 1; }; \
	  cat $(LAYOUT)/reports/clock_$(basename $(notdir $(CLOCK_DB)))_$$corner.rpt; \
	done

# the placed design has no tree yet, and the report must refuse it
check-clock-report:
	mkdir -p $(LAYOUT)/reports $(LAYOUT)/logs
	if CLOCK_REPORT_CORNER=ss CLOCK_REPORT_DB=$(LAYOUT)/$(TOP)_placed.odb CLOCK_REPORT_SPEF=placement \
	    CLOCK_REPORT_OUT=$(LAYOUT)/reports/clock_placed_ss.rpt $(LAYOUT_ENV) $(PNR_RUN) scripts/clock_report.tcl \
	    > $(LAYOUT)/logs/clock_report_placed.log 2>&1; then exit 1; fi
	grep "layout check failed: .*no clock tree" $(LAYOUT)/logs/clock_report_placed.log

# hold buffers by class, on the final database unless HOLD_DB names another
HOLD_DB ?= $(LAYOUT)/$(TOP)_final.odb

hold-buffers:
	mkdir -p $(LAYOUT)/reports $(LAYOUT)/logs
	HOLD_REPORT_DB=$(HOLD_DB) HOLD_REPORT_OUT=$(LAYOUT)/reports/hold_buffers_$(basename $(notdir $(HOLD_DB))).rpt \
	  $(LAYOUT_ENV) $(PNR_RUN) scripts/hold_buffers.tcl > $(LAYOUT)/logs/hold_buffers.log 2>&1 \
	  || { tail -n 5 $(LAYOUT)/logs/hold_buffers.log; exit 1; }
	cat $(LAYOUT)/reports/hold_buffers_$(basename $(notdir $(HOLD_DB))).rpt

# the placed design has no hold buffer yet, and the report must refuse it
check-hold-buffers:
	mkdir -p $(LAYOUT)/reports $(LAYOUT)/logs
	if HOLD_REPORT_DB=$(LAYOUT)/$(TOP)_placed.odb HOLD_REPORT_OUT=$(LAYOUT)/reports/hold_buffers_placed.rpt \
	    $(LAYOUT_ENV) $(PNR_RUN) scripts/hold_buffers.tcl > $(LAYOUT)/logs/hold_buffers_placed.log 2>&1; then exit 1; fi
	grep "layout check failed: no hold buffer" $(LAYOUT)/logs/hold_buffers_placed.log

# spare cells of a DEF against the spare cell stage's list, and once on a
# copy with one spare moved and joined to the design
SPARES_DEF ?= $(FINAL_DEF)
SPARES_LIST ?= $(LAYOUT)/spare_cells.txt
SPARES_USED ?=
SPARES_CHECK ?= $(LAYOUT)/check_spares

.PHONY: check-spares
check-spares: $(SPARES_DEF) $(SPARES_LIST)
	mkdir -p $(SPARES_CHECK)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --spares $(SPARES_LIST) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) | tee $(SPARES_CHECK)/spares.txt
	python3 tests/cases/spare_faults.py $(SPARES_DEF) $(SPARES_CHECK)/bad.def
	if python3 scripts/check_spares.py --def $(SPARES_CHECK)/bad.def --spares $(SPARES_LIST) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) > $(SPARES_CHECK)/bad.txt; then exit 1; fi
	grep -q "moved from" $(SPARES_CHECK)/bad.txt
	grep -q "is connected" $(SPARES_CHECK)/bad.txt
	rm $(SPARES_CHECK)/bad.def
