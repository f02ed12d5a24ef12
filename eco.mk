# Release 1.2 is a metal-only ECO of release 1.1. The release's routed database is rebuilt from its
# own commit, the patch of eco/ goes in by spare cells and metal only, and the result is signed off
# by signoff/ec_engine_eco.toml. make flow builds the current RTL from scratch (the respin).

RELEASE_COMMIT := a35b11b
RELEASE_DEF_MD5 := 73c3384744773d5f93e6ae68d495f29b
RELEASE_DIR := build/release_1_1
RELEASE_BUILD := $(RELEASE_DIR)/src/build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_eco
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco
ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(MACRO)_slow_1p08V_125C.lib
ECO_CONES = $(PYTHON) scripts/eco_cones.py --width 65536 $(addprefix --lib ,$(ECO_LIBS))

# the routed ECO layout stands in for a final stage, so the checks of the other make files run on it
# with BUILD=$(ECO_BUILD) and its database held as built
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/11_final.odb

.PHONY: release_1_1 release_1_1_check eco eco_derive eco_check eco_gds eco_checks eco_handoff signoff

# release 1.1 from its commit, built by its own make flow; a shallow clone lacks the commit and fails
$(RELEASE_DIR)/src/Makefile:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "FAIL: commit $(RELEASE_COMMIT) of release 1.1 is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_DIR)/src && mkdir -p $(RELEASE_DIR)/src
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)/src

# the release's make runs without this make's variables
$(RELEASE_BUILD)/11_final.odb: $(RELEASE_DIR)/src/Makefile
	cd $(RELEASE_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make --no-print-directory flow PNR_THREADS=8
	@$(MAKE) --no-print-directory release_1_1_check

# The rebuilt layout must be the released one, byte for byte in its DEF. The flow repeats exactly
# at a fixed thread count, eight here as for the release.
release_1_1_check:
	@sum=`md5sum < $(RELEASE_BUILD)/11_final.def | cut -d' ' -f1`; \
	  if [ "$$sum" = "$(RELEASE_DEF_MD5)" ]; then echo "release 1.1: DEF md5 $$sum, as released"; \
	  else echo "FAIL: release 1.1 DEF md5 $$sum, released $(RELEASE_DEF_MD5)"; exit 1; fi

release_1_1: $(RELEASE_BUILD)/11_final.odb

# next-state logic of the release against the resynthesized RTL: the registers that change, the
# cones of both and the gates that a patch must add
eco_derive: $(RELEASE_BUILD)/11_final.odb $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(ECO_BUILD)/reports
	$(ECO_CONES) --old $(RELEASE_BUILD)/11_final.v --new $(BUILD)/1_synth.v > $(ECO_BUILD)/reports/eco_cones.txt
	@sed -n '1,/^$$/p' $(ECO_BUILD)/reports/eco_cones.txt

# the ECO stage: the patch on the released routed database, routed, extracted and timed (not
# defined in the sub-makes that check the ECO layout as their build)
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/stamps/eco: FORCE $(RELEASE_BUILD)/11_final.odb
	@mkdir -p $(ECO_BUILD)/stamps
	@$(STAMP) $@ flow/eco.tcl eco/patch.tcl $(FLOW_COMMON) $(RELEASE_BUILD)/11_final.odb

$(ECO_BUILD)/11_final.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_BASE_ODB=$(abspath $(RELEASE_BUILD))/11_final.odb ECO_PATCH=eco/patch.tcl \
	  SDC_FILE=$(abspath $(SDC)) FLOW_HOME=$(FLOW_HOME) $(PNR_ENV) \
	  $(TIME) -o $(ECO_BUILD)/logs/eco.time $(PNR) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	@grep "^eco: [0-9]\|^final:" $(ECO_BUILD)/logs/eco.log
	# floorplan, scan and spare records of the release, which the ECO keeps, for the checks
	cp $(RELEASE_BUILD)/4_place.def $(RELEASE_BUILD)/scan_order.tsv $(RELEASE_BUILD)/channels.tcl $(ECO_BUILD)/
	cp $(RELEASE_BUILD)/reports/scan_chains.rpt $(RELEASE_BUILD)/reports/spare_cells.rpt $(ECO_BUILD)/reports/
endif

eco: $(ECO_BUILD)/11_final.odb

# the patched netlist against the resynthesized one on every register's next state
eco_check: $(ECO_BUILD)/11_final.odb $(BUILD)/synth/$(DESIGN).v
	$(ECO_CONES) --expect-equal --old $(ECO_BUILD)/11_final.v --new $(BUILD)/1_synth.v

eco_gds: $(ECO_BUILD)/11_final.odb
	@$(ECO_MAKE) gds

# the masks that the ECO changes, and a base layer that differs fails (mask.mk)
MASK_BASE_GDS ?= $(RELEASE_BUILD)/11_final.gds
MASK_ECO_GDS ?= $(ECO_BUILD)/11_final.gds
MASK_REPORT ?= $(ECO_BUILD)/reports/mask_layers.tsv

# own checks on the ECO layout: the same as the respin's, against the ECO's sign-off run
ECO_CHECKS := check_clock equiv xcheck scan_sim check_grid check_clock_slew check_slices path_classes \
  density_report netlist_bench reset_race
ECO_CHECK_VARS := SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECK_DIR=build/checks_eco EQUIV_HINTS=$(BUILD)/synth/stages \
  RACE_NETLIST=$(BUILD)/synth/$(DESIGN).v RACE_DIR=build/checks_eco/race FLOORPLAN_STAGE=11_final
eco_checks:
	@failed=0; for part in check_floorplan $(ECO_CHECKS); do \
	  echo "== $$part"; \
	  $(ECO_MAKE) $(ECO_CHECK_VARS) $$part || failed=1; \
	done; \
	for part in eco_check mask_list mask_diff_selftest; do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed=1; \
	done; exit $$failed

eco_handoff:
	@$(ECO_MAKE) handoff

# Release 1.2: rebuild of release 1.1, the respin's synthesis (files.synth of the ECO), the ECO, the
# whole sign-off run of the ECO layout, every own check and the hand-off views; each part runs
# even when one before it has failed
ECO_STATUS := build/checks_eco/signoff_run.status
signoff:
	rm -rf $(BUILD) $(RELEASE_DIR) $(ECO_BUILD) $(ECO_SIGNOFF_DIR) build/checks_eco
	$(MAKE) --no-print-directory release_1_1 synth eco eco_gds
	@mkdir -p build/checks_eco
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(ECO_STATUS)
	@failed=0; summary=""; \
	for part in eco_checks eco_handoff; do \
	  echo "== $$part"; \
	  if $(MAKE) --no-print-directory $$part; then summary="$$summary, $$part pass"; \
	  else summary="$$summary, $$part FAIL"; failed=1; fi; \
	done; \
	verdict=`$(PYTHON) -c "import json; print(json.load(open('$(ECO_SIGNOFF_DIR)/report.json'))['verdict'])" \
	  2>/dev/null || echo none`; \
	status=`cat $(ECO_STATUS) 2>/dev/null || echo none`; \
	[ "$$status" = 0 ] || failed=1; \
	echo "signoff: release 1.2 (ECO) verdict $$verdict (exit $$status)$$summary"; \
	exit $$failed
