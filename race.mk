# reset race test on the synthesized netlist, in which each flip-flop of the core or ring reset may
# see the assertion just before a clock edge or just after it

RACE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
RACE_DIR ?= $(BUILD)/race
RACE_SEED ?= 1
RACE_PLUSARGS ?=
RACE_CHECKS := a b c d e f g h
RACE_PERIOD_PS = $(shell $(PYTHON) -c "print(round($(CORE_PERIOD) * 1000))")

.PHONY: reset_race
reset_race: $(RACE_NETLIST)
	@mkdir -p $(RACE_DIR)
	$(PYTHON) scripts/race_netlist.py $(RACE_NETLIST) --out $(RACE_DIR)/netlist.v --index $(RACE_DIR)/flops.tsv \
	  --package $(RACE_DIR)/race_flops_pkg.sv --domain core=core_rst_n --domain ring=ring_rst_n
	@{ echo "+define+FUNCTIONAL"; echo "+define+CORE_PERIOD_PS=$(RACE_PERIOD_PS)"; echo "-F $(CURDIR)/tests/xcheck/cells.f"; echo "$(abspath $(RACE_DIR))/race_flops_pkg.sv"; \
	  echo "$(abspath $(RACE_DIR))/netlist.v"; echo "$(CURDIR)/tests/race/race_tb.sv"; } > $(RACE_DIR)/files.f
	cd $(RACE_DIR) && $(SIM) $(SIM_NETLIST_FLAGS) -F $(abspath $(RACE_DIR))/files.f --top race_tb +seed=$(RACE_SEED) \
	  $(RACE_PLUSARGS) > sim.log 2>&1; echo $$? > status
	@grep "^race: \|^check \|^  \|^RACE" $(RACE_DIR)/sim.log; \
	  failed=0; \
	  if [ "`cat $(RACE_DIR)/status`" != 0 ]; then echo "FAIL: the simulator stopped with status `cat $(RACE_DIR)/status`"; failed=1; fi; \
	  for check in $(RACE_CHECKS); do \
	    grep -q "^check $$check: .* trials, [0-9]* failures$$" $(RACE_DIR)/sim.log || { echo "FAIL: no result of check $$check"; failed=1; }; \
	  done; \
	  [ "`grep '^RACE' $(RACE_DIR)/sim.log | tail -1`" = "RACE PASS" ] || failed=1; \
	  if [ $$failed != 0 ]; then echo "FAIL: reset race (see $(RACE_DIR)/sim.log, masks in $(RACE_DIR)/race_masks.txt," \
	    "bank writes after each reset in $(RACE_DIR)/race_bank_writes.txt)"; fi; \
	  exit $$failed
