# continuous integration and sign-off entry points

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_GROUPS ?= lock,design,bench,coverage,mutants
CI_STEPS := model_test signoff_function flow_ci final signoff_early check_floorplan equiv xcheck scan_sim check_slices \
  reset_race

.PHONY: ci model_test signoff_function signoff signoff_checks power_sources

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

# clean rebuild to GDS, the whole sign-off run and the own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) build/signoff/$(DESIGN) build/checks
	$(MAKE) --no-print-directory flow
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff_checks || status=1; \
	exit $$status

signoff_checks: check_floorplan check_clock equiv checks netlist_bench reset_race

# the outline by the plan's rule, from the synthesized netlist
outline: $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/outline.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
