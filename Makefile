DESIGN := ec_engine

# outline: r15 is the specification's 1.5:1 block, r12 the 1.2:1 derivative; the block's build
# folder, sign-off configurations and supply feed points carry the derivative's name
OUTLINE ?= r15
export OUTLINE
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).tcl
$(if $(wildcard $(OUTLINE_SETTINGS)),,$(error outline $(OUTLINE) has no settings file $(OUTLINE_SETTINGS)))
OUTLINE_TAG := $(if $(filter r15,$(OUTLINE)),,_$(OUTLINE))
BLOCK := $(DESIGN)$(OUTLINE_TAG)
BUILD ?= build/$(BLOCK)
RTL ?= rtl/ece_pkg.sv $(filter-out rtl/ece_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
SDC_BODY := constraints/$(DESIGN).sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

# core period of the grade that the layout is closed at; the SDC gives 6.451 ns where it is unset
CORE_PERIOD ?= 5.555
export CORE_PERIOD

# run-time copies of the SRAM's Liberty views
MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
export MACRO_LIB_DIR := $(abspath build/lib)
MACRO_LIBS = $(foreach corner,$(MACRO_CORNERS),build/lib/$(MACRO)_$(corner).lib)

FLOW_COMMON := flow/settings.tcl $(OUTLINE_SETTINGS) flow/common.tcl $(SDC) $(SDC_BODY) $(MACRO_LIBS) env:CORE_PERIOD \
  env:OUTLINE
FLOW_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(BUILD))/synth/$(DESIGN).v \
  SDC_FILE=$(abspath $(SDC)) FLOW_HOME=$(FLOW_HOME) $(PNR_ENV)
TIME = /usr/bin/time -f "%e s, %M KB"

include tools/tools.mk

.PHONY: macro_libs count check_clock check_routed gds image congestion route flow flow_ci cts groute droute final equiv synth floorplan scan_swap pdn place slice_place slice scan_stitch stitch spare_cells placed placed_reports check_floorplan check_sdc signoff_early flow_clean FORCE
FORCE:

build/lib/$(MACRO)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(MACRO)_%.lib scripts/macro_liberty.py
	@mkdir -p build/lib
	$(PYTHON) scripts/macro_liberty.py $< $@

macro_libs: $(MACRO_LIBS)

# synthesis
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) $(SDC_BODY) tools/synth.tcl env:CORE_PERIOD

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SDC) SYNTH_RTL="$(RTL)" \
	  $(TIME) -o $(BUILD)/logs/synth.time $(SYNTH) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cp $(BUILD)/synth/$(DESIGN).v $(BUILD)/1_synth.v
	@grep -h "^cells\|^registers\|^area\|^worst" $(BUILD)/synth/synth_results.txt

synth: $(BUILD)/synth/$(DESIGN).v

# layout stages: name, inputs, database written
define stage
$(BUILD)/stamps/$(1): FORCE $(2) $(MACRO_LIBS)
	@$(STAMP) $$@ flow/$(1).tcl $(FLOW_COMMON) $(2)

$(BUILD)/$(3): $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) $(TIME) -o $(BUILD)/logs/$(1).time $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@echo "$(1): `cat $(BUILD)/logs/$(1).time`"

$(1): $(BUILD)/$(3)
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v flow/pins.tcl,1_floorplan.odb))
$(eval $(call stage,scan_swap,$(BUILD)/1_floorplan.odb,2_scan.odb))
$(eval $(call stage,pdn,$(BUILD)/2_scan.odb,3_pdn.odb))
$(eval $(call stage,place,$(BUILD)/3_pdn.odb,4_place.odb))
$(eval $(call stage,slice_place,$(BUILD)/4_place.odb flow/slice_sites.tcl,5_slice.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/5_slice.odb,6_stitch.odb))
$(eval $(call stage,spare_cells,$(BUILD)/6_stitch.odb flow/slice_sites.tcl,6_1_spare.odb))
$(eval $(call stage,placed,$(BUILD)/6_1_spare.odb flow/slice_sites.tcl,7_placed.odb))
$(eval $(call stage,cts,$(BUILD)/7_placed.odb flow/slice_sites.tcl,8_cts.odb))
$(eval $(call stage,groute,$(BUILD)/8_cts.odb,9_groute.odb))
$(eval $(call stage,droute,$(BUILD)/9_groute.odb,10_droute.odb))
$(eval $(call stage,final,$(BUILD)/10_droute.odb,11_final.odb))

# placed timing in the sign-off modes
placed_reports: $(BUILD)/7_placed.odb
	@for mode in func shift; do \
	  $(FLOW_ENV) SDC_FILE=$(abspath constraints/$$mode.sdc) REPORT_STAGE=7_placed \
	    $(PNR) flow/report_timing.tcl > $(BUILD)/logs/placed_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/placed_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/placed_$$mode.log; \
	done

# insertion, register skew, macro lead and port registers of the clock tree at both corners, on
# the extracted final layout (or CLOCK_ODB=$(BUILD)/8_cts.odb CLOCK_PARASITICS=placement)
CLOCK_ODB ?= $(BUILD)/11_final.odb
CLOCK_PARASITICS ?= extract
check_clock: $(CLOCK_ODB) $(MACRO_LIBS)
	@mkdir -p $(BUILD)/checks/clock
	@$(FLOW_ENV) CHECK_ODB=$(abspath $(CLOCK_ODB)) CHECK_DIR=$(abspath $(BUILD))/checks/clock \
	  CHECK_PARASITICS=$(CLOCK_PARASITICS) $(PNR) scripts/check_clock.tcl > $(BUILD)/checks/clock/clock.log 2>&1; \
	  status=$$?; grep "^corner\|^slow\|^fast\|^FAIL\|^clock tree\|Error" $(BUILD)/checks/clock/clock.log; exit $$status

slice: slice_place
stitch: scan_stitch

# floorplan and scan targets of the placed design, or of another given as FLOORPLAN_STAGE
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEF = $(PLATFORM_DIR)/lef
FLOORPLAN_STAGE ?= 7_placed
check_floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(OUTLINE_SETTINGS) \
	  --start $(BUILD)/4_place.def --placed $(BUILD)/$(FLOORPLAN_STAGE).def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/$(MACRO).lef

# mode constraints on a netlist of the flow: every endpoint constrained, every name found
SDC_STAGE ?= 7_placed
check_sdc: $(BUILD)/$(SDC_STAGE).odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode NETLIST=$(BUILD)/$(SDC_STAGE).v FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(BUILD)/logs/check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/check_sdc_$$mode.log; \
	done

# routed layout: supplies, wiring, router rules and antennas once, then slack in each mode and
# corner; rule violations and slack may stand as open items in signoff/pending
ROUTED_STAGE ?= 10_droute
check_routed: $(BUILD)/$(ROUTED_STAGE).odb $(MACRO_LIBS)
	@mkdir -p $(BUILD)/checks/routed
	@failed=0; layout=1; for mode in func shift; do for corner in slow fast; do \
	  log=$(BUILD)/checks/routed/$$mode.$$corner.log; \
	  $(FLOW_ENV) CHECK_ODB=$(abspath $(BUILD))/$(ROUTED_STAGE).odb CHECK_DIR=$(abspath $(BUILD))/checks/routed \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LAYOUT=$$layout $(PNR) scripts/check_routed.tcl > $$log 2>&1 \
	    || failed=1; layout=0; \
	  grep "^$$mode $$corner\|^pending\|^FAIL\|^Error" $$log || { echo "FAIL: $$mode $$corner did not run (see $$log)"; failed=1; }; \
	done; done; exit $$failed

# GDS: the final DEF with the layouts of the kit's cells and of the SRAM
$(BUILD)/11_final.gds: $(BUILD)/11_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(abspath $(BUILD))/11_final.def \
	  -rd gds_out=$(abspath $@) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/$(MACRO).lef" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(MACRO).gds" \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/11_final.gds

# a small picture of the final layout
LAYOUT_PNG := runs/layout$(OUTLINE_TAG).png
$(LAYOUT_PNG): $(BUILD)/11_final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(BUILD)/11_final.def IMAGE_RESOLUTION=3.5 \
	  IMAGE_PNG=$@ openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/image.log; exit 1; }

image: $(LAYOUT_PNG)

# demand of the global routes against the tracks of each gcell
ROUTE_ADJUSTMENTS = $(shell sed -n 's/^set route_adjustments {\(.*\)}/\1/p' flow/settings.tcl)
MACRO_SIZE = $(shell awk '/^MACRO $(MACRO)/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(PLATFORM_LEF)/$(MACRO).lef)
CONGESTION_PNG := runs/groute_congestion$(OUTLINE_TAG).png
$(CONGESTION_PNG): $(BUILD)/9_groute.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --guide $(BUILD)/9_groute.guide --def $(BUILD)/9_groute.def \
	  --macro-size $(MACRO_SIZE) --adjustments $(ROUTE_ADJUSTMENTS) --png $@

congestion: $(CONGESTION_PNG)

route: groute

flow: gds

# the flow through detailed routing, held to its constraints, floorplan and routed checks
flow_ci: $(BUILD)/10_droute.odb
	@failed=0; \
	$(MAKE) --no-print-directory check_sdc SDC_STAGE=10_droute || failed=1; \
	$(MAKE) --no-print-directory check_floorplan FLOORPLAN_STAGE=10_droute || failed=1; \
	$(MAKE) --no-print-directory check_routed ROUTED_STAGE=10_droute || failed=1; \
	if [ $$failed = 0 ]; then echo "flow_ci: pass"; else echo "flow_ci: FAIL"; fi; exit $$failed

# constraints and taps of the placed design, in every mode and corner
signoff_early: $(BUILD)/7_placed.odb
	signoff run signoff/$(BLOCK)_f180.toml --early $(BUILD)/7_placed.def --out build/signoff/early$(OUTLINE_TAG)

flow_clean:
	rm -rf $(BUILD)

include checks.mk
include race.mk
include ci.mk
include handoff.mk
include lvs.mk
include probe.mk
include trial_timing.mk
