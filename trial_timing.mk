# timing of the integration trial: the probe top at both grades and corners, flat from the hand-off
# netlist and parasitics and with the hand-off models

TRIAL_DIR ?= $(BUILD)/trial
PROBE_DIR ?= $(BUILD)/probe
TRIAL_CORNERS := slow fast
TRIAL_VIEWS := $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_slow_1p08V_125C.lib \
  $(DESIGN)_fast_1p32V_m40C.lib $(DESIGN)_func.sdc $(DESIGN)_f180_func.sdc $(DESIGN)_pin_order.tsv

# The routed probe and its top parasitics (CORNER stands for the corner) once they exist, else a
# top netlist made here from the hand-off netlist, with ideal top nets.
ifneq ($(wildcard $(PROBE_DIR)/probe.v),)
TRIAL_PROBE ?= $(PROBE_DIR)/probe.v
TRIAL_TOP_SPEF ?= $(PROBE_DIR)/probe_CORNER.spef
else
TRIAL_PROBE ?= $(TRIAL_DIR)/probe.v
TRIAL_TOP_SPEF ?= $(TRIAL_DIR)/probe_ideal.spef
endif

.PHONY: trial_timing

trial_timing: PNR_THREADS = 4
trial_timing: $(MACRO_LIBS)
	@mkdir -p $(TRIAL_DIR)
	@for view in $(TRIAL_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "FAIL: $(HANDOFF)/$$view is missing (make handoff writes it)"; exit 1; }; \
	done
	@if [ "$(TRIAL_PROBE)" = "$(TRIAL_DIR)/probe.v" ]; then \
	  $(PYTHON) scripts/trial_probe.py --netlist $(HANDOFF)/$(DESIGN).v --out $(TRIAL_DIR)/probe.v \
	    --ideal-spef $(TRIAL_DIR)/probe_ideal.spef || exit 1; \
	fi
	@for grade in func f180_func; do for corner in $(TRIAL_CORNERS); do for kind in flat model; do \
	  if [ $$grade = func ]; then period=$(SPEC_PERIOD); else period=$(F180_PERIOD); fi; \
	  run=$(abspath $(TRIAL_DIR))/$${period}_$${corner}_$$kind; \
	  rm -rf $$run; mkdir -p $$run; \
	  spef=`echo "$(TRIAL_TOP_SPEF)" | sed "s/CORNER/$$corner/"`; \
	  if [ -f "$$spef" ]; then spef=`realpath $$spef`; \
	  else echo "note: $$spef is missing, so the top nets have no parasitics"; spef=; fi; \
	  $(FLOW_ENV) HANDOFF_DIR=$(abspath $(HANDOFF)) TRIAL_KIND=$$kind TRIAL_CORNER=$$corner TRIAL_PERIOD=$$period \
	    TRIAL_SDC=$(abspath $(HANDOFF))/$(DESIGN)_$$grade.sdc TRIAL_PROBE=$(abspath $(TRIAL_PROBE)) \
	    TRIAL_TOP_SPEF=$$spef TRIAL_RUN_DIR=$$run \
	    $(TIME) -o $$run/time.txt $(PNR) scripts/trial_timing.tcl > $$run/timing.log 2>&1 \
	    || echo "FAIL: $$kind run at $$corner, $$period ns (see $$run/timing.log)"; \
	  echo "$$kind $$corner $$period ns: `tail -1 $$run/time.txt`"; \
	done; done; done
	@$(PYTHON) scripts/trial_table.py --outline $(OUTLINE) --dir $(TRIAL_DIR) --periods $(SPEC_PERIOD) $(F180_PERIOD) \
	  --corners $(TRIAL_CORNERS) --out $(TRIAL_DIR)/trial_timing.tsv
