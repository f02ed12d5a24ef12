# synthesis, layout, simulation and equivalence tools of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: tools/synth.tcl with DESIGN_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_DIR and FLOW_HOME set
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout stages: one Tcl script of OpenROAD commands, run in the router's shell
PNR_THREADS ?= 8
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_ENV = PNR_HOOKS=tools/pnr_hooks.tcl

# four-state simulation: a file list, the C model and the top module follow
SIM_THREADS ?= 4
SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS)
SIM_NETLIST_FLAGS = -nospecify

# equivalence of the final netlist (or EQUIV_STAGE) with the RTL, scan held off and the scan
# outputs left out
# (the checker refuses paths through links, so it runs in the resolved build folder)
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_STAGE ?= 11_final
EQUIV_HINTS ?= $(BUILD)/synth/stages
equiv: $(BUILD)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[8:0\] scan_out;/wire [8:0] scan_out;/' \
	  $(BUILD)/$(EQUIV_STAGE).v > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL_LIB@|$(word 1,$(EQUIV_LIBS))|; s|@SRAM_LIB@|$(word 2,$(EQUIV_LIBS))|' \
	  -e 's|@CONSTANTS@|{scan_en: 0}|' tools/eqcheck_job.yml > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(TIME) -o time.txt $(EQUIV_TOOL) --config job.yml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/run.log

# cells by unit, from a synthesis that keeps the units as modules
UNITS := ece_ingest ece_stripe_buffer ece_read_sequencer ece_coef_memory ece_lane_array ece_output \
  ece_decode_builder ece_ring_node ece_cdc

count: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/count $(BUILD)/logs
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(BUILD)/count SYNTH_SDC=$(SDC) SYNTH_RTL="$(RTL)" SYNTH_KEEP_UNITS="$(UNITS)" \
	  $(SYNTH) > $(BUILD)/logs/count.log 2>&1 || { tail -20 $(BUILD)/logs/count.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $(BUILD)/count/$(DESIGN).v | tee $(BUILD)/count/cells_by_unit.txt

include tools/equiv_release.mk
