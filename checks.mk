# checks of the layout and netlist that sign-off does not make

CHECK_DIR ?= build/checks$(OUTLINE_TAG)
FINAL_ODB ?= $(BUILD)/11_final.odb
FINAL_DEF ?= $(BUILD)/11_final.def
FINAL_GDS ?= $(BUILD)/11_final.gds
STITCH_REPORT ?= $(BUILD)/reports/scan_chains.rpt
SIGNOFF_DIR ?= build/signoff/$(BLOCK)_f180
CHECK_SDC_DIR ?= constraints
XCHECK_RTL_LIST ?= tests/xcheck/rtl.f
KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CHECK_ENV = CHECK_ODB=$(abspath $(FINAL_ODB)) BUILD_DIR=$(abspath $(BUILD)) FLOW_HOME=$(FLOW_HOME)

.PHONY: checks xcheck scan_sim check_grid check_clock_slew check_slices check_netlist path_classes path_class_table density_table

checks: xcheck scan_sim check_grid check_clock_slew check_slices

xcheck scan_sim check_grid check_clock_slew check_slices check_netlist path_classes density_table: PNR_THREADS = 4

# netlist of the final database, with its scan chains
check_netlist:
	@test -f $(FINAL_ODB) || { echo "FAIL: $(FINAL_ODB) does not exist"; exit 1; }
	@mkdir -p $(CHECK_DIR)/netlist
	@$(CHECK_ENV) CHECK_DIR=$(abspath $(CHECK_DIR))/netlist $(PNR) scripts/check_netlist.tcl \
	  > $(CHECK_DIR)/netlist/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist/netlist.log; exit 1; }

SIM_MODEL_NOTE = $(if $(SIM_NETLIST_FLAGS),,@echo "note: SIM_NETLIST_FLAGS is not set, so the kit models keep their specify blocks")

# four-state reset check on the RTL and on the netlist
xcheck: check_netlist
	$(SIM_MODEL_NOTE)
	@mkdir -p $(CHECK_DIR)/xcheck/rtl $(CHECK_DIR)/xcheck/netlist
	@cd $(CHECK_DIR)/xcheck/rtl && $(SIM) $(SIM_NETLIST_FLAGS) -F $(abspath $(XCHECK_RTL_LIST)) --top xcheck_tb +period_ns=$(CORE_PERIOD) > sim.log 2>&1; \
	  echo $$? > status
	@cd $(CHECK_DIR)/xcheck/netlist && $(SIM) $(SIM_NETLIST_FLAGS) -F $(CURDIR)/tests/xcheck/netlist.f \
	  $(abspath $(CHECK_DIR))/netlist/ec_engine.v --top xcheck_tb +period_ns=$(CORE_PERIOD) > sim.log 2>&1; echo $$? > status
	@failed=0; for view in rtl netlist; do \
	  log=$(CHECK_DIR)/xcheck/$$view/sim.log; \
	  grep -h "^xcheck:\|unknown, \|during reset$$" $$log | sed "s/^/$$view: /"; \
	  if [ "`cat $(CHECK_DIR)/xcheck/$$view/status`" != 0 ] || ! grep -q "^xcheck: pass" $$log; then \
	    echo "FAIL: xcheck on the $$view (see $$log)"; failed=1; fi; \
	done; exit $$failed

# scan shift through every chain of the final netlist
scan_sim: check_netlist
	$(SIM_MODEL_NOTE)
	@mkdir -p $(CHECK_DIR)/scan
	@$(CHECK_ENV) CHECK_DIR=$(abspath $(CHECK_DIR))/scan STITCH_REPORT=$(abspath $(STITCH_REPORT)) \
	  $(PNR) scripts/check_scan_chains.tcl > $(CHECK_DIR)/scan/chains.log 2>&1; \
	  status=$$?; sed -n '/^chain\t/,$$p' $(CHECK_DIR)/scan/chains.log; exit $$status
	@cd $(CHECK_DIR)/scan && $(SIM) $(SIM_NETLIST_FLAGS) $(CURDIR)/tests/scan/scan_shift_tb.sv -F $(CURDIR)/tests/xcheck/cells.f \
	  $(abspath $(CHECK_DIR))/netlist/ec_engine.v --top scan_shift_tb +chains=scan_chains.txt +seed=1 > sim.log 2>&1; \
	  status=$$?; grep "chain \|^scan shift" sim.log; \
	  if [ $$status != 0 ] || ! grep -q "^scan shift: all 9 chains pass" sim.log; then \
	    echo "FAIL: scan shift (see $(CHECK_DIR)/scan/sim.log)"; exit 1; fi

# no TopMetal2, its spacing rule, and the current of every grid segment and via
check_grid:
	@test -f $(FINAL_ODB) || { echo "FAIL: $(FINAL_ODB) does not exist"; exit 1; }
	@mkdir -p $(CHECK_DIR)/grid
	@$(CHECK_ENV) CHECK_DIR=$(abspath $(CHECK_DIR))/grid $(PNR) scripts/check_grid.tcl > $(CHECK_DIR)/grid/database.log 2>&1; \
	  echo $$? > $(CHECK_DIR)/grid/status; grep "^TopMetal2\|^pass\|^FAIL" $(CHECK_DIR)/grid/database.log; \
	  test -s $(CHECK_DIR)/grid/supply_shapes.tsv || { tail -5 $(CHECK_DIR)/grid/database.log; exit 1; }
	@$(PYTHON) scripts/check_grid.py --shapes $(CHECK_DIR)/grid/supply_shapes.tsv --ir-dir $(SIGNOFF_DIR)/ir \
	  --tech-lef $(KIT_TECH_LEF) --layer-map $(KIT_LAYER_MAP) --gds $(FINAL_GDS); \
	  status=$$?; [ $$status = 0 ] && [ "`cat $(CHECK_DIR)/grid/status`" = 0 ]

# slew at every clock-tree pin against the SDC's clock-path limit, at each corner and mode, on the
# sign-off run's extracted parasitics of the final DEF
# The check runs in OpenROAD, whose timer sign-off uses. The layout tool's own timer gives each load
# its driver's slew, and it read 0.125 ns at the tree root where this one reads 0.150.
check_clock_slew: $(MACRO_LIBS)
	@test -f $(FINAL_DEF) || { echo "FAIL: $(FINAL_DEF) does not exist"; exit 1; }; \
	mkdir -p $(CHECK_DIR)/clock_slew; failed=0; \
	for corner in slow typ fast; do for mode in func shift; do \
	  spef=`ls $(SIGNOFF_DIR)/parasitics/$$corner*.spef 2>/dev/null | head -1`; \
	  log=$(CHECK_DIR)/clock_slew/$$corner.$$mode.log; \
	  CHECK_DEF=$(abspath $(FINAL_DEF)) CHECK_MACRO_LIB_DIR=$(abspath build/lib) FLOW_HOME=$(FLOW_HOME) \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CHECK_SPEF=$$spef \
	    openroad -no_init -no_splash -threads 4 -exit scripts/check_clock_slew.tcl > $$log 2>&1 || failed=1; \
	  grep "^$$corner $$mode\|^FAIL" $$log | head -6; \
	done; done; exit $$failed

# distance of every lane, copy and east port register from its scripted site
check_slices:
	@test -f $(FINAL_ODB) || { echo "FAIL: $(FINAL_ODB) does not exist"; exit 1; }
	@mkdir -p $(CHECK_DIR)/slices
	@$(CHECK_ENV) CHECK_DIR=$(abspath $(CHECK_DIR))/slices $(PNR) scripts/check_slices.tcl > $(CHECK_DIR)/slices/slices.log 2>&1; \
	  status=$$?; sed -n '/^slice placement/,$$p' $(CHECK_DIR)/slices/slices.log | tail -n +2; \
	  grep "^FAIL\|Error" $(CHECK_DIR)/slices/slices.log | head -20; exit $$status

# worst setup slack at the slow corner and hold slack at the fast corner of each planned path class,
# on a stage database (PATH_CLASS_STAGE), with the extracted wires of that stage where it has them
PATH_CLASS_STAGE ?= 11_final
PATH_CLASS_DIR = $(CHECK_DIR)/path_classes

# the table of the plan: placed and final stages
path_class_table:
	@$(MAKE) --no-print-directory path_classes PATH_CLASS_STAGE=7_placed
	@$(MAKE) --no-print-directory path_classes PATH_CLASS_STAGE=8_cts
	@$(MAKE) --no-print-directory path_classes PATH_CLASS_STAGE=11_final

path_classes: $(MACRO_LIBS)
	@test -f $(BUILD)/$(PATH_CLASS_STAGE).odb || { echo "FAIL: $(BUILD)/$(PATH_CLASS_STAGE).odb does not exist"; exit 1; }
	@mkdir -p $(PATH_CLASS_DIR) && rm -f $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).*
	@spef=$(abspath $(BUILD))/$(PATH_CLASS_STAGE).spef; test -f $$spef || spef=""; \
	failed=0; for mode in func shift; do \
	  log=$(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).$$mode.log; \
	  $(CHECK_ENV) $(PNR_ENV) CHECK_ODB=$(abspath $(BUILD))/$(PATH_CLASS_STAGE).odb CHECK_MODE=$$mode CHECK_SPEF=$$spef \
	    CHECK_TABLE=$(abspath $(PATH_CLASS_DIR))/$(PATH_CLASS_STAGE).$$mode.tsv $(PNR) scripts/path_classes.tcl > $$log 2>&1 \
	    || failed=1; \
	  grep "^$$mode \|^FAIL\|Error" $$log || { echo "FAIL: $$mode did not run (see $$log)"; failed=1; }; \
	done; \
	cat $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).func.tsv 2>/dev/null > $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).tsv; \
	tail -n +2 $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).shift.tsv 2>/dev/null >> $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).tsv; \
	echo "path_classes: table in $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).tsv"; exit $$failed

# standard-cell density of a stage database (DENSITY_STAGE) by column of the lane array and by band
# of slice rows, against the free area of each region
DENSITY_STAGE ?= 7_placed
DENSITY_TABLE_DIR = $(CHECK_DIR)/density_table

density_table:
	@test -f $(BUILD)/$(DENSITY_STAGE).odb || { echo "FAIL: $(BUILD)/$(DENSITY_STAGE).odb does not exist"; exit 1; }
	@mkdir -p $(DENSITY_TABLE_DIR)
	@log=$(DENSITY_TABLE_DIR)/$(DENSITY_STAGE).log; \
	  $(CHECK_ENV) CHECK_ODB=$(abspath $(BUILD))/$(DENSITY_STAGE).odb \
	  CHECK_TABLE=$(abspath $(DENSITY_TABLE_DIR))/$(DENSITY_STAGE).tsv $(PNR) scripts/density_table.tcl > $$log 2>&1; \
	  status=$$?; sed -n '/standard-cell density/,$$p' $$log; \
	  grep -q "^density_table:" $$log || { grep "^FAIL\|Error" $$log | head -20; echo "FAIL: no table (see $$log)"; exit 1; }; \
	  exit $$status

# every bench run on the final netlist in the four-state simulator, beside the sign-off gate simulation
NETLIST_BENCH_DIR := $(CHECK_DIR)/netlist_bench
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: netlist_bench
netlist_bench:
	@test -f $(BUILD)/11_final.v || { echo "FAIL: $(BUILD)/11_final.v does not exist"; exit 1; }
	@mkdir -p $(NETLIST_BENCH_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "-F $(CURDIR)/tests/xcheck/cells.f"; echo "$(abspath $(BUILD))/11_final.v"; \
	  for file in $(BENCH_FILES); do echo "$(CURDIR)/$$file"; done; } > $(NETLIST_BENCH_DIR)/files.f
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(NETLIST_BENCH_DIR)/runs.txt
	@failed=0; count=0; while read -r run; do \
	  count=$$((count + 1)); \
	  log=$(NETLIST_BENCH_DIR)/run$$count.log; \
	  $(SIM) $(SIM_NETLIST_FLAGS) -F $(NETLIST_BENCH_DIR)/files.f --top ec_engine_tb $$run +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "`grep '^BENCH' $$log | tail -1`" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run (see $$log)"; failed=$$((failed + 1)); fi; \
	done < $(NETLIST_BENCH_DIR)/runs.txt; \
	echo "netlist_bench: $$((count - failed)) of $$count runs pass on the final netlist"; \
	[ $$failed = 0 ] && [ $$count -gt 0 ]

# layer density of the final GDS by the kit's deck, figures for the chip's fill: the block carries
# no metal fill, so the metal rules are expected to fail and only a run without figures fails here
DENSITY_DIR := $(CHECK_DIR)/density
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density_report
density_report: $(BUILD)/11_final.gds
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@$(PYTHON) $(KIT_DRC) --path=$(abspath $<) --topcell=$(DESIGN) --density_only --density_thr=8 \
	  --run_dir=$(abspath $(DENSITY_DIR)) > $(DENSITY_DIR)/run.log 2>&1; \
	  grep -h "Density % =" $(DENSITY_DIR)/*_density.log | sed 's/^.*) : //'; \
	  grep -h "Violated rules are" $(DENSITY_DIR)/run.log | sed 's/^.*| //'; \
	  test "`grep -hc 'Density % =' $(DENSITY_DIR)/*_density.log`" -ge 9 \
	    || { echo "FAIL: the density run gave no figures (see $(DENSITY_DIR))"; exit 1; }

include tests/mutants/mutants.mk
