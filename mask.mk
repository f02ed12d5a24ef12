# mask layers that differ between a released layout and its metal-only ECO

MASK_DIR ?= build/mask
MASK_TOP ?= $(DESIGN)
MASK_REPORT ?= $(MASK_DIR)/mask_layers.tsv
MASK_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_DIFF = klayout -b -r scripts/mask_diff.py -rd top=$(MASK_TOP) -rd layers=$(MASK_LAYER_NAMES)
MASK_TEST_DIR = $(MASK_DIR)/selftest

.PHONY: mask_list mask_diff_selftest

mask_list:
	@test -n "$(MASK_BASE_GDS)" -a -n "$(MASK_ECO_GDS)" \
	  || { echo "FAIL: set MASK_BASE_GDS and MASK_ECO_GDS"; exit 1; }
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_DIFF) -rd first=$(abspath $(MASK_BASE_GDS)) -rd second=$(abspath $(MASK_ECO_GDS)) \
	  -rd report=$(abspath $(MASK_REPORT))

# A copy of the base layout gets one Activ box and loses one Metal2 wire in the top cell. The
# comparison must fail on Activ alone and list both changes.
mask_diff_selftest:
	@test -f "$(MASK_BASE_GDS)" || { echo "FAIL: MASK_BASE_GDS ($(MASK_BASE_GDS)) is not a file"; exit 1; }
	@rm -rf $(MASK_TEST_DIR) && mkdir -p $(MASK_TEST_DIR)
	@klayout -b -r scripts/mask_test_copy.py -rd gds=$(abspath $(MASK_BASE_GDS)) -rd top=$(MASK_TOP) \
	  -rd out=$(abspath $(MASK_TEST_DIR))/changed.gds
	@$(MASK_DIFF) -rd first=$(abspath $(MASK_BASE_GDS)) -rd second=$(abspath $(MASK_TEST_DIR))/changed.gds \
	  -rd report=$(abspath $(MASK_TEST_DIR))/layers.tsv > $(MASK_TEST_DIR)/diff.log 2>&1; \
	  echo $$? > $(MASK_TEST_DIR)/status; cat $(MASK_TEST_DIR)/diff.log
	@failed=0; log=$(MASK_TEST_DIR)/diff.log; report=$(MASK_TEST_DIR)/layers.tsv; \
	status=`cat $(MASK_TEST_DIR)/status`; \
	if [ "$$status" != 1 ]; then echo "FAIL: the comparison exited with $$status, not 1"; failed=1; fi; \
	if ! grep -qx "FAIL: base layer Activ differs" $$log; then \
	  echo "FAIL: Activ is not named as a base layer"; failed=1; fi; \
	if [ "`awk -F'\t' '$$2 == "1/0" {print $$5, $$6}' $$report 2>/dev/null`" != "0 1" ]; then \
	  echo "FAIL: Activ 1/0 is not listed with 1 added shape"; failed=1; fi; \
	if [ "`awk -F'\t' '$$2 == "10/0" {print $$5, $$6}' $$report 2>/dev/null`" != "1 0" ]; then \
	  echo "FAIL: Metal2 10/0 is not listed with 1 removed shape"; failed=1; fi; \
	if [ "`awk -F'\t' 'NR > 1 && $$1 != "total"' $$report 2>/dev/null | wc -l`" != 2 ]; then \
	  echo "FAIL: the report does not list exactly two layers"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "mask_diff_selftest: pass"; else echo "FAIL: mask_diff_selftest"; fi; \
	exit $$failed
