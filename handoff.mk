# hand-off views of the routed block

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SCRIPT := flow/handoff.tcl flow/settings.tcl flow/common.tcl
HANDOFF_RUN = $(FLOW_ENV) $(PNR) flow/handoff.tcl

.PHONY: handoff handoff_clean

handoff_views := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef \
  $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/11_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/11_final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/11_final.v $@

# pin order and scan chains of the layout
$(HANDOFF)/$(DESIGN)_pins.txt: $(BUILD)/11_final.def scripts/pin_windows.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/pin_windows.py $< > $@

$(HANDOFF)/$(DESIGN)_scan_chains.tsv: $(BUILD)/11_final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_order.tsv $@

handoff_views += $(HANDOFF)/$(DESIGN)_pins.txt $(HANDOFF)/$(DESIGN)_scan_chains.tsv

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/11_final.odb $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }

# each corner in a session of its own, since a session with several corners gives every model
# the slow clock to output
define handoff_corner
handoff_views += $(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN)_$(2).lib

$(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN)_$(2).lib &: $(BUILD)/11_final.odb $(HANDOFF_SCRIPT) \
    constraints/func.sdc $(SDC_BODY)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=timing HANDOFF_CORNER=$(1) $$(HANDOFF_RUN) > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

$(eval $(call handoff_corner,slow,slow_1p08V_125C))
$(eval $(call handoff_corner,typ,typ_1p20V_25C))
$(eval $(call handoff_corner,fast,fast_1p32V_m40C))

$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN)_slow.spef constraints/%.sdc $(SDC_BODY) $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=$* $(HANDOFF_RUN) > $(HANDOFF)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*.log; exit 1; }

$(handoff_views): PNR_THREADS = 4

# every view reads back in fresh sessions of the open tools
handoff: $(handoff_views)
	@mkdir -p $(HANDOFF)/logs
	@status=0; for check in check check_netlist; do \
	  $(FLOW_ENV) HANDOFF_VIEW=$$check openroad -no_init -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF)/logs/$$check.log 2>&1 || status=1; \
	  grep "^abstract\|^netlist\|model:\|after core_clk\|^FAIL\|^handoff\|Error" $(HANDOFF)/logs/$$check.log; \
	done; \
	grep -q "^handoff:" $(HANDOFF)/logs/check.log && grep -q "^netlist:" $(HANDOFF)/logs/check_netlist.log || status=1; \
	if [ $$status != 0 ]; then echo "FAIL: hand-off views (see $(HANDOFF)/logs)"; exit 1; fi

handoff_clean:
	rm -rf $(HANDOFF)
