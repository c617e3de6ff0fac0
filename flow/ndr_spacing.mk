# Spacing of the nets of the ECO to the wiring of the clock's non-default rule
# Include from the top Makefile after flow/flow.mk.

NDR_SPACING_DEF ?= $(ZERO_ROUTE)/msr_final.def
NDR_SPACING_BASE_DEF ?= $(ROUTE_DIR)/msr_final.def
NDR_SPACING_NETS ?= --changed-from $(NDR_SPACING_BASE_DEF)
NDR_SPACING_RULE ?= CTS_NDR_0
NDR_SPACING_DIR ?= $(BUILD)/ndr_spacing
CHECK_NDR_SPACING = python3 $(MSR_ROOT)/scripts/check_ndr_spacing.py $(addprefix --lef ,$(PLACE_LEFS)) --rule $(NDR_SPACING_RULE)

.PHONY: ndr_spacing ndr_spacing_negative

# By default every net whose statement differs between the base's routed DEF and the ECO's
ndr_spacing:
	@mkdir -p $(NDR_SPACING_DIR)
	@$(CHECK_NDR_SPACING) $(NDR_SPACING_DEF) $(NDR_SPACING_NETS) > $(NDR_SPACING_DIR)/report.txt; \
	  status=$$?; cat $(NDR_SPACING_DIR)/report.txt; exit $$status

# The check must fail on a signal wire 20 nm from a clock wire on M3, on a net that the DEF lacks,
# and on a rule that it lacks. The first case also holds wires exactly at the rule on M3 and M4,
# and a via inside its own pin 18 nm from a clock wire on M1, none of which may count.
NDR_SPACING_CASE = $(MSR_ROOT)/tests/cases/ndr_spacing_close

ndr_spacing_negative:
	@mkdir -p $(NDR_SPACING_DIR)
	! $(CHECK_NDR_SPACING) $(NDR_SPACING_CASE).def --nets $(NDR_SPACING_CASE).nets > $(NDR_SPACING_DIR)/close.txt
	grep '^VIOLATION M3 near_signal to clk_trunk: 0.020 um, rule 0.036 um' $(NDR_SPACING_DIR)/close.txt
	grep '^3 nets checked: 4 shapes, 1 more inside their own pins$$' $(NDR_SPACING_DIR)/close.txt
	grep '^FAIL ndr_spacing: 1 violation of rule CTS_NDR_0 (M3 1)$$' $(NDR_SPACING_DIR)/close.txt
	! $(CHECK_NDR_SPACING) $(NDR_SPACING_CASE).def --nets <(echo missing_net) > $(NDR_SPACING_DIR)/missing_net.txt
	grep "^FAIL ndr_spacing: nets not in .*: \['missing_net'\]$$" $(NDR_SPACING_DIR)/missing_net.txt
	! $(CHECK_NDR_SPACING) $(NDR_SPACING_CASE).def --all-signal --rule MISSING_RULE > $(NDR_SPACING_DIR)/missing_rule.txt
	grep "^FAIL ndr_spacing: rule MISSING_RULE is not among" $(NDR_SPACING_DIR)/missing_rule.txt
	@echo "ndr_spacing failed on all three bad inputs, as it must"
