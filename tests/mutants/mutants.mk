# own mutants of the RTL, each a patch that a bench run must catch

MUTANT_DIR ?= build/mutants
MUTANTS ?= $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_JOBS ?= 4
MUTANT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/mutants/sg13g2_slgcp_1.sv

.PHONY: revision_mutants
revision_mutants:
	@rm -rf $(MUTANT_DIR)
	$(PYTHON) scripts/revision_mutants.py --out $(MUTANT_DIR) --jobs $(MUTANT_JOBS) $(addprefix --model ,$(MUTANT_MODELS)) $(MUTANTS)
