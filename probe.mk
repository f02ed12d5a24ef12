# integration trial: the hand-off abstract routed as a hard macro of a probe design, its antennas
# checked by the router and by the kit's deck on the merged GDS

PROBE ?= $(BUILD)/probe
PROBE_SCRIPT := flow/probe.tcl flow/settings.tcl $(OUTLINE_SETTINGS) flow/common.tcl
PROBE_ENV = $(FLOW_ENV) HANDOFF_DIR=$(abspath $(HANDOFF)) PROBE_DIR=$(abspath $(PROBE))
PROBE_ROUTED := $(PROBE)/probe.odb $(PROBE)/probe.def $(PROBE)/probe.v $(PROBE)/probe_slow.spef \
  $(PROBE)/probe_fast.spef $(PROBE)/probe_unrepaired.def $(PROBE)/results_route.tsv

.PHONY: probe probe_clean

$(PROBE_ROUTED) $(PROBE)/results_bare.tsv $(PROBE)/deck_%/done: PNR_THREADS = 4

$(PROBE_ROUTED) &: $(HANDOFF)/$(DESIGN).lef $(PROBE_SCRIPT)
	@mkdir -p $(PROBE)
	PROBE_STEP=route $(PROBE_ENV) $(TIME) -o $(PROBE)/route.time $(PNR) flow/probe.tcl > $(PROBE)/route.log 2>&1 \
	  || { tail -20 $(PROBE)/route.log; exit 1; }

$(PROBE)/results_bare.tsv: $(PROBE)/probe_unrepaired.def $(PROBE_SCRIPT)
	PROBE_STEP=bare $(PROBE_ENV) $(TIME) -o $(PROBE)/bare.time $(PNR) flow/probe.tcl > $(PROBE)/bare.log 2>&1 \
	  || { tail -20 $(PROBE)/bare.log; exit 1; }

# the probe's wiring and diodes with the drawn layouts of the kit's cells and of the block
$(PROBE)/%.gds: $(PROBE)/%.def $(HANDOFF)/$(DESIGN).gds scripts/merge_gds.py
	$(TIME) -o $(PROBE)/$*_gds.time klayout -zz -r scripts/merge_gds.py -rd def_file=$(abspath $<) \
	  -rd gds_out=$(abspath $@) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(abspath $(HANDOFF))/$(DESIGN).lef" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(abspath $(HANDOFF))/$(DESIGN).gds" \
	  > $(PROBE)/$*_gds.log 2>&1 || { tail -20 $(PROBE)/$*_gds.log; exit 1; }

# The deck's antenna rules alone, on as many threads as the router. It exits 1 when it finds a
# violation, which the unrepaired probe is meant to have, so its report is judged by the table.
$(PROBE)/deck_%/done: $(PROBE)/%.gds
	@rm -rf $(PROBE)/deck_$* && mkdir -p $(PROBE)/deck_$*
	$(TIME) -o $(PROBE)/deck_$*/time $(PYTHON) $(KIT_DRC) --path=$(abspath $<) --topcell=$(DESIGN)_probe \
	  --antenna_only --density_thr=$(PNR_THREADS) --run_dir=$(abspath $(PROBE))/deck_$* \
	  > $(PROBE)/deck_$*/run.log 2>&1; echo $$? > $(PROBE)/deck_$*/status
	@touch $@

probe: $(PROBE_ROUTED) $(PROBE)/results_bare.tsv $(PROBE)/probe.gds $(PROBE)/probe_unrepaired.gds \
    $(PROBE)/deck_probe/done $(PROBE)/deck_probe_unrepaired/done
	@$(PYTHON) scripts/probe_table.py --probe $(PROBE) --outline $(OUTLINE) --block-def $(BUILD)/11_final.def \
	  --cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --handoff-gds $(HANDOFF)/$(DESIGN).gds \
	  --abstract $(HANDOFF)/$(DESIGN).lef

probe_clean:
	rm -rf $(PROBE)
