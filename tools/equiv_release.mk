# equivalence of the clock-gated RTL (commit b9bb035) with the RTL of release 2.0 (commit dd7cb47),
# scan held off, a library clock gate taken as the enable of its flip-flops
# The comparison copy writes the ingest FIFO entries on release 2.0's rule (whenever the input
# register holds a beat), so that only the clock gates in place of the enables differ. With
# EQUIV_RELEASE_FIFO_RULE=push the copy is that RTL as committed, and the checker then lists the
# FIFO entries and ends without a proof; with EQUIV_RELEASE_GATED=HEAD, whose gated entries are
# registers of generate blocks, it finds no relation between the registers.
EQUIV_RELEASE ?= dd7cb47
EQUIV_RELEASE_GATED ?= b9bb035
EQUIV_RELEASE_FIFO_RULE ?= in_valid_q
EQUIV_RELEASE_DIR = $(realpath $(BUILD))/equiv_release

.PHONY: equiv_release
equiv_release:
	@mkdir -p $(BUILD)
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/old $(EQUIV_RELEASE_DIR)/gated $(EQUIV_RELEASE_DIR)/job/in
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_RELEASE_DIR)/old --strip-components=1
	git archive $(EQUIV_RELEASE_GATED) rtl | tar -x -C $(EQUIV_RELEASE_DIR)/gated --strip-components=1
	sed -i 's/assign write_entry = push & /assign write_entry = $(EQUIV_RELEASE_FIFO_RULE) \& /' \
	  $(EQUIV_RELEASE_DIR)/gated/ece_ingest.sv
	grep -q 'assign write_entry = $(EQUIV_RELEASE_FIFO_RULE) &' $(EQUIV_RELEASE_DIR)/gated/ece_ingest.sv \
	  || { echo "FAIL: the FIFO write rule of ece_ingest.sv was not found"; exit 1; }
	cd $(EQUIV_RELEASE_DIR) && gated="gated/ece_pkg.sv `ls gated/*.sv | grep -v ece_pkg.sv | sort`" && \
	  old="old/ece_pkg.sv `ls old/*.sv | grep -v ece_pkg.sv | sort`" && \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=$(DESIGN) SYNTH_DIR=synth SYNTH_SDC=$(abspath $(SDC)) SYNTH_RTL="$$gated" \
	    $(SYNTH_TOOL) $(abspath tools/synth.tcl) > synth.log 2>&1 && \
	  $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -o job/in/ref.v $$old > ref.log 2>&1
	cp $(EQUIV_RELEASE_DIR)/synth/$(DESIGN).v $(EQUIV_RELEASE_DIR)/job/in/net.v
	cp -r $(EQUIV_RELEASE_DIR)/synth/stages $(EQUIV_RELEASE_DIR)/job/in/stages
	sed -e 's|@STDCELL_LIB@|$(word 1,$(EQUIV_LIBS))|; s|@SRAM_LIB@|$(word 2,$(EQUIV_LIBS))|' \
	  -e 's|@CONSTANTS@|{scan_en: 0}|' tools/eqcheck_job.yml > $(EQUIV_RELEASE_DIR)/job/job.yml
	echo "clock_gates: as_enables" >> $(EQUIV_RELEASE_DIR)/job/job.yml
	cd $(EQUIV_RELEASE_DIR)/job && $(TIME) -o time.txt $(EQUIV_TOOL) --config job.yml > run.log 2>&1 \
	  || { grep -h "Verdict" run.log || tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_RELEASE_DIR)/job/run.log
