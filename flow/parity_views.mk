# Hand-off views of release 1.1
# Include from the top Makefile after flow/parity.mk.

PARITY_VIEWS_DIR ?= $(MSR_ROOT)/build/parity/views
PARITY_VIEWS_CHECK_DIR = $(PARITY_VIEWS_DIR)/check
PARITY_VIEWS_ROUTE_LINKS = $(PARITY_VIEWS_DIR)/route
PARITY_VIEWS_LAYOUT = $(PARITY_RESULTS)/6_final.odb $(PARITY_ROUTE_DIR)/msr_final.gds $(PARITY_ROUTE_DIR)/msr_final.def
PARITY_VIEWS_STAMP = $(PARITY_VIEWS_DIR)/layout.sha256

# The views are written and checked by the rules of release 1.0, in a make of their own pointed
# at the ECO's layout. That make takes the layout files as old (-o), so it never runs the rules
# that build them, and it rewrites a view only when the stamp of the layout's content changes.
# The route folder is read through links, because under its own name its files would get the
# rules of both flow/flow.mk and flow/parity.mk.
PARITY_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEWS_RELEASE=1.1 \
  VIEWS_DIR=$(PARITY_VIEWS_DIR) VIEWS_RESULTS=$(PARITY_RESULTS) ROUTE_DIR=$(PARITY_VIEWS_ROUTE_LINKS) \
  -o $(PARITY_RESULTS)/6_final.gds -o $(PARITY_VIEWS_ROUTE_LINKS)/msr_final.gds -o $(PARITY_VIEWS_ROUTE_LINKS)/msr_final.def

ifneq ($(VIEWS_RELEASE),)

# Release in the first line of each view
# The header macro of flow/views.mk is kept under another name and called with the release
# written into its text.
define views_line_break


endef
$(eval define views_header_unnamed$(views_line_break)$(value views_header)$(views_line_break)endef)
define views_header
$(call views_header_unnamed,$(subst (make views),(make parity_views) for release $(VIEWS_RELEASE),$(1)),$(2))
endef

$(VIEWS_DIR)/msr.gds $(VIEWS_DIR)/msr.lef $(VIEWS_DIR)/msr_func.sdc $(VIEWS_DIR)/msr_shift.sdc: $(PARITY_VIEWS_STAMP)
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/msr_$(corner).lib $(VIEWS_DIR)/msr_$(corner).spef): $(PARITY_VIEWS_STAMP)

else

.PHONY: parity_views parity_check_views parity_views_unchanged parity_views_unchanged_negative

# Layout of release 1.1
$(PARITY_VIEWS_STAMP): FORCE
	@for file in $(PARITY_VIEWS_LAYOUT); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call stamp,$(PARITY_VIEWS_LAYOUT),1.1)
	@mkdir -p $(PARITY_VIEWS_ROUTE_LINKS)
	@ln -sfn $(PARITY_ROUTE_DIR)/msr_final.gds $(PARITY_VIEWS_ROUTE_LINKS)/msr_final.gds
	@ln -sfn $(PARITY_ROUTE_DIR)/msr_final.def $(PARITY_VIEWS_ROUTE_LINKS)/msr_final.def

# Views and their checks
parity_views: $(PARITY_VIEWS_STAMP)
	$(PARITY_VIEWS_MAKE) views

parity_check_views: $(PARITY_VIEWS_STAMP)
	$(PARITY_VIEWS_MAKE) check_views

# Pins, outline and abstract against release 1.0
# The abstract of 1.0 is written by make views when it is missing, and otherwise taken as it is.
RELEASE_1_0_VIEWS_DIR = $(MSR_ROOT)/build/views
RELEASE_1_0_ROUTE_DIR = $(MSR_ROOT)/build/route
COMPARE_VIEWS = python3 $(MSR_ROOT)/scripts/compare_views.py $(RELEASE_1_0_VIEWS_DIR)/msr.lef \
  $(RELEASE_1_0_ROUTE_DIR)/msr_final.def

parity_views_unchanged: $(PARITY_VIEWS_STAMP)
	test -f $(RELEASE_1_0_VIEWS_DIR)/msr.lef || $(MAKE) --no-print-directory views \
	  VIEWS_DIR=$(RELEASE_1_0_VIEWS_DIR) ROUTE_DIR=$(RELEASE_1_0_ROUTE_DIR)
	$(PARITY_VIEWS_MAKE) $(PARITY_VIEWS_DIR)/msr.lef
	$(COMPARE_VIEWS) $(PARITY_VIEWS_DIR)/msr.lef $(PARITY_ROUTE_DIR)/msr_final.def

# The same check must fail on a pin moved, on a pin on another layer and on a missing file
parity_views_unchanged_negative: $(PARITY_VIEWS_STAMP)
	mkdir -p $(PARITY_VIEWS_CHECK_DIR)
	$(PARITY_VIEWS_MAKE) $(PARITY_VIEWS_DIR)/msr.lef
	sed -f $(MSR_ROOT)/tests/cases/parity_pin_moved.sed $(PARITY_ROUTE_DIR)/msr_final.def > $(PARITY_VIEWS_CHECK_DIR)/pin_moved.def
	! $(COMPARE_VIEWS) $(PARITY_VIEWS_DIR)/msr.lef $(PARITY_VIEWS_CHECK_DIR)/pin_moved.def > $(PARITY_VIEWS_CHECK_DIR)/pin_moved.log
	cat $(PARITY_VIEWS_CHECK_DIR)/pin_moved.log
	grep -q '^FAIL  pin child_in_data\[0\]: placement was FIXED ( 33420 107418 ) N, now FIXED ( 40000 107418 ) N$$' \
	  $(PARITY_VIEWS_CHECK_DIR)/pin_moved.log
	test "$$(grep -c '^FAIL' $(PARITY_VIEWS_CHECK_DIR)/pin_moved.log)" = 1
	sed -f $(MSR_ROOT)/tests/cases/parity_pin_layer.sed $(PARITY_VIEWS_DIR)/msr.lef > $(PARITY_VIEWS_CHECK_DIR)/pin_layer.lef
	! $(COMPARE_VIEWS) $(PARITY_VIEWS_CHECK_DIR)/pin_layer.lef $(PARITY_ROUTE_DIR)/msr_final.def > $(PARITY_VIEWS_CHECK_DIR)/pin_layer.log
	cat $(PARITY_VIEWS_CHECK_DIR)/pin_layer.log
	grep -q "^FAIL  abstract: pin parent_out_ready differs, was 'LAYER M4 ;', now 'LAYER M6 ;'$$" $(PARITY_VIEWS_CHECK_DIR)/pin_layer.log
	test "$$(grep -c '^FAIL' $(PARITY_VIEWS_CHECK_DIR)/pin_layer.log)" = 1
	! $(COMPARE_VIEWS) $(PARITY_VIEWS_DIR)/msr.lef $(PARITY_VIEWS_CHECK_DIR)/no_such_layout.def > $(PARITY_VIEWS_CHECK_DIR)/missing.log
	cat $(PARITY_VIEWS_CHECK_DIR)/missing.log
	grep -q '^FAIL  cannot compare: .*/no_such_layout.def is missing$$' $(PARITY_VIEWS_CHECK_DIR)/missing.log

endif
