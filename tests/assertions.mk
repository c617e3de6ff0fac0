ASSERTION_DIR ?= $(BUILD)/assertions
ASSERTION_PROBES := tests/msr_assertions.sv
ASSERTION_RTL ?= $(RTL)
ASSERTION_MODELS := $(sort $(wildcard tb/models/*.v))
ASSERTION_CACHE = $(ASSERTION_DIR)/cache
ASSERTION_NAMES := rx_count tx_same_address

# Bench files, clock period and runs of design.json, with commas for spaces in a run
ASSERTION_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ASSERTION_PERIOD = $(shell python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
ASSERTION_RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))') \
  +test=parity_drop

# Each bad case: sed script in tests/cases, the assertion that must fire, the run that shows it
ASSERTION_NEGATIVE_CASES := assert_rx_count_64:rx_count:+test=table_write \
  assert_tx_same_address:tx_same_address:+test=backpressure

.PHONY: assertions assertions_negative

# The assertions stand in rtl/msr_parent_rx.sv and rtl/msr_parent_tx.sv. A run passes only with the
# bench passing, no assertion fired and a nonzero count of checked cycles from each probe, so a run
# in which an assertion was never enabled fails.
assertions:
	@test -n "$(ASSERTION_BENCH_FILES)" -a -n "$(ASSERTION_PERIOD)" || { echo "design.json gives no bench files or clock period"; exit 1; }
	@mkdir -p $(ASSERTION_DIR)
	@rm -f $(ASSERTION_DIR)/failed
	@for run in $(ASSERTION_RUNS); do \
	  plusargs="$${run//,/ }"; \
	  log=$(ASSERTION_DIR)/$$(echo "$$run" | tr -d '+').log; \
	  $(ASSERTION_SIMULATE) $(ASSERTION_RTL) $(ASSERTION_BENCH_FILES) $(ASSERTION_PROBES) \
	    $$plusargs +period_ns=$(ASSERTION_PERIOD) > $$log 2>&1; status=$$?; \
	  faults=""; \
	  test $$status -eq 0 || faults="exit $$status"; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || faults="$${faults:+$$faults, }bench"; \
	  for name in $(ASSERTION_NAMES); do \
	    ! grep -q "ASSERTION FAILED $$name:" $$log || faults="$${faults:+$$faults, }$$name fired"; \
	    grep -Eq "^ASSERTIONS $$name: [1-9][0-9]* cycles checked" $$log || faults="$${faults:+$$faults, }$$name not checked"; \
	  done; \
	  if test -z "$$faults"; then echo "PASS  $$plusargs"; else echo "FAIL  $$plusargs ($$faults)"; fi; \
	  grep '^ASSERTIONS ' $$log | sed 's/^ASSERTIONS /  /'; \
	  test -z "$$faults" || echo "$$plusargs, see $$log" >> $(ASSERTION_DIR)/failed; \
	done
	@test ! -s $(ASSERTION_DIR)/failed || { echo "assertion runs failed:"; cat $(ASSERTION_DIR)/failed; exit 1; }
	@echo "every run passed with the assertions bound"

# Each assertion must fire, and alone, on a copy of the RTL with its bad case
assertions_negative:
	@for item in $(ASSERTION_NEGATIVE_CASES); do \
	  case_name=$${item%%:*}; rest=$${item#*:}; name=$${rest%%:*}; run=$${rest#*:}; \
	  folder=$(ASSERTION_DIR)/negative/$$case_name; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  for file in $(ASSERTION_RTL); do sed -f tests/cases/$$case_name.sed $$file > $$folder/rtl/$$(basename $$file); done; \
	  ! diff -rq $(dir $(firstword $(ASSERTION_RTL))) $$folder/rtl > /dev/null || { echo "$$case_name changes nothing in the RTL"; exit 1; }; \
	  echo "== $$case_name ($$run)"; \
	  ! $(MAKE) --no-print-directory assertions ASSERTION_DIR=$$folder ASSERTION_RUNS=$$run \
	    ASSERTION_RTL="$$(echo $$folder/rtl/*.sv)" || { echo "assertions passed the bad case $$case_name"; exit 1; }; \
	  log=$$folder/$$(echo "$$run" | tr -d '+').log; \
	  grep -q "ASSERTION FAILED $$name:" $$log || { echo "$$case_name failed, but not on $$name, see $$log"; exit 1; }; \
	  for other in $(ASSERTION_NAMES); do \
	    test $$other = $$name || ! grep -q "ASSERTION FAILED $$other:" $$log || { echo "$$case_name also fired $$other, see $$log"; exit 1; }; \
	  done; \
	  echo "$$name fired on $$case_name, as it must: $$(grep -m1 "ASSERTION FAILED $$name:" $$log | sed 's/.*ASSERTION FAILED //')"; \
	done
