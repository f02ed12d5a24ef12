# continuous integration and sign-off entry points

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_GROUPS ?= lock,design,bench,coverage,mutants
CI_STEPS := model_test signoff_function flow_ci final signoff_early check_floorplan equiv xcheck scan_sim check_slices \
  reset_race

.PHONY: ci model_test signoff_function signoff_respin signoff_checks power_sources

# reference model known-answer and property tests
model_test:
	$(PYTHON) -m unittest discover -s tests/cases

# bench, coverage and mutants on the RTL
signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) --out build/signoff/function

ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

# feed points of the assumed chip grid, from the routed DEF
power_sources: $(BUILD)/11_final.def
	$(PYTHON) scripts/power_sources.py $< signoff/$(DESIGN).power.toml

# the respin: clean rebuild of the current RTL to GDS, then the whole sign-off run, every own check
# and the hand-off views, each run even when one before it has failed
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check_floorplan check_clock equiv xcheck scan_sim check_grid check_clock_slew check_slices path_class_table \
  density_report \
  netlist_bench reset_race
SIGNOFF_STATUS := build/checks/signoff_run.status

# The sign-off run has a line of its own, because make -n carries out every line that calls make
# and must not start it.
signoff_respin:
	rm -rf $(BUILD) build/signoff/$(DESIGN) build/checks
	$(MAKE) --no-print-directory flow
	@mkdir -p build/checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)
	@failed=0; summary=""; \
	for part in $(SIGNOFF_CHECKS) handoff; do \
	  echo "== $$part"; \
	  if $(MAKE) --no-print-directory $$part; then summary="$$summary, $$part pass"; \
	  else summary="$$summary, $$part FAIL"; failed=1; fi; \
	done; \
	verdict=`$(PYTHON) -c "import json; print(json.load(open('$(SIGNOFF_DIR)/report.json'))['verdict'])" \
	  2>/dev/null || echo none`; \
	status=`cat $(SIGNOFF_STATUS) 2>/dev/null || echo none`; \
	[ "$$status" = 0 ] || failed=1; \
	echo "signoff: respin verdict $$verdict (exit $$status)$$summary"; \
	exit $$failed

signoff_checks: $(SIGNOFF_CHECKS)

# the outline by the plan's rule, from the synthesized netlist
outline: $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/outline.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
