DESIGN := ec_engine
BUILD ?= build/$(DESIGN)
RTL ?= rtl/ece_pkg.sv $(filter-out rtl/ece_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
SDC_BODY := constraints/$(DESIGN).sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC) $(SDC_BODY)
FLOW_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(BUILD))/synth/$(DESIGN).v \
  SDC_FILE=$(abspath $(SDC)) FLOW_HOME=$(FLOW_HOME)
TIME = /usr/bin/time -f "%e s, %M KB"

include tools/tools.mk

.PHONY: equiv synth floorplan scan_swap pdn place slice_place slice scan_stitch stitch placed placed_reports check_floorplan check_sdc signoff_early flow_clean FORCE
FORCE:

# synthesis
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) $(SDC_BODY) tools/synth.tcl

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
$(BUILD)/stamps/$(1): FORCE $(2)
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
$(eval $(call stage,placed,$(BUILD)/6_stitch.odb flow/slice_sites.tcl,7_placed.odb))

# placed timing in the sign-off modes
placed_reports: $(BUILD)/7_placed.odb
	@for mode in func shift; do \
	  $(FLOW_ENV) SDC_FILE=$(abspath constraints/$$mode.sdc) REPORT_STAGE=7_placed \
	    $(PNR) flow/report_timing.tcl > $(BUILD)/logs/placed_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/placed_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/placed_$$mode.log; \
	done

slice: slice_place
stitch: scan_stitch

# floorplan and scan targets of the placed design
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
check_floorplan: $(BUILD)/7_placed.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --start $(BUILD)/4_place.def --placed $(BUILD)/7_placed.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# mode constraints on the placed netlist: every endpoint constrained, every name found
check_sdc: $(BUILD)/7_placed.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode NETLIST=$(BUILD)/7_placed.v FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(BUILD)/logs/check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/check_sdc_$$mode.log; \
	done

# constraints and taps of the placed design, in every mode and corner
signoff_early: $(BUILD)/7_placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/7_placed.def

flow_clean:
	rm -rf $(BUILD)
