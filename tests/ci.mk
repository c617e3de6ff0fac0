# Continuous integration, chains side by side

# Chains
# Sign-off builds a bench of its own for each check, one build after another, so its checks of
# msr run as three runs side by side: lock, design and bench; coverage; mutants. Coverage and
# mutants start at once. The RTL checks and then the flow to detailed placement, with the checks
# of the placed layout, run as one chain beside them. Sign-off's early checks of both levels, which
# read only the globally placed DEF and the synthesized netlist, and the bench checks of msr and
# msr_fast start once global placement is done, beside the rest of the chain. The checks of
# release 1.6 form a chain of their own from the patched copy.
# Synthesis and the equivalence run take four threads whatever THREADS says.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 12
CI_SIGNOFF_THREADS ?= 2
CI_RTL_THREADS ?= 2
CI_FLOW_THREADS ?= $(THREADS)

CI_STEPS := signoff_coverage signoff_mutants lint bench parity_drop assertions assertions_negative \
  synth place slvt vt_classes detail_place check_spares check_spares_negative equivalence early_msr \
  early_fast signoff_bench signoff_fast read_zero_source read_zero_lint read_zero_bench read_zero_synth \
  signoff_eco signoff_fast_eco early_eco early_fast_eco

# Every step calls make at one job, so that the flow's stages keep their order.
CI_MAKE = $(MAKE) -j1 -S --no-print-directory
CI_RTL_MAKE = $(CI_MAKE) THREADS=$(CI_RTL_THREADS)
CI_FLOW_MAKE = $(CI_MAKE) THREADS=$(CI_FLOW_THREADS)
CI_SIGNOFF_RUN = signoff run -j $(CI_SIGNOFF_THREADS)

ci_command_signoff_bench = $(CI_SIGNOFF_RUN) signoff/msr.toml --only lock,design,bench --out $(CI_DIR)/signoff_bench
ci_command_signoff_coverage = $(CI_SIGNOFF_RUN) signoff/msr.toml --only coverage --out $(CI_DIR)/signoff_coverage
ci_command_signoff_mutants = $(CI_SIGNOFF_RUN) signoff/msr.toml --only mutants --out $(CI_DIR)/signoff_mutants
ci_command_signoff_fast = $(CI_SIGNOFF_RUN) signoff/msr_fast.toml --only lock,design,bench --out $(CI_DIR)/signoff_fast
ci_command_lint = $(CI_RTL_MAKE) lint
ci_command_bench = $(CI_RTL_MAKE) bench
ci_command_parity_drop = $(CI_RTL_MAKE) parity_drop
ci_command_assertions = $(CI_RTL_MAKE) assertions
ci_command_assertions_negative = $(CI_RTL_MAKE) assertions_negative
ci_command_synth = $(CI_FLOW_MAKE) synth
ci_command_place = $(CI_FLOW_MAKE) place
ci_command_slvt = $(CI_FLOW_MAKE) slvt
ci_command_vt_classes = $(CI_FLOW_MAKE) vt_classes VT_INPUT=$(PLACED_DEF)
ci_command_detail_place = $(CI_FLOW_MAKE) detail_place
ci_command_equivalence = $(CI_FLOW_MAKE) equivalence
ci_command_check_spares = $(CI_FLOW_MAKE) check_spares SPARES_DEF=$(PLACE_DIR)/msr_placed.def SPARES_USED=$(SPARES_NONE)
ci_command_check_spares_negative = $(CI_FLOW_MAKE) check_spares_negative SPARES_DEF=$(PLACE_DIR)/msr_placed.def \
  SPARES_DIR=$(CI_DIR)/spares_negative
ci_command_early_msr = $(CI_SIGNOFF_RUN) signoff/msr.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_msr
ci_command_early_fast = $(CI_SIGNOFF_RUN) signoff/msr_fast.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_fast

# Release 1.6: the patched copy, its bench and synthesis, and sign-off's bench and early checks of
# both ECO levels. The early checks read the base's placed DEF, which is the ECO's placement: the
# change adds no cell and moves none. On a synthesized netlist the functional constraints'
# exceptions of the scan ports match no path, since the chains are stitched only after global
# placement, and the early check fails there at both the base and the ECO levels.
ci_command_read_zero_source = $(CI_RTL_MAKE) read_zero_source
ci_command_read_zero_lint = $(CI_RTL_MAKE) read_zero_lint
ci_command_read_zero_bench = $(CI_RTL_MAKE) read_zero_bench
ci_command_read_zero_synth = $(CI_RTL_MAKE) read_zero_synth
ci_command_signoff_eco = $(CI_SIGNOFF_RUN) signoff/msr_eco.toml --only lock,design,bench --out $(CI_DIR)/signoff_eco
ci_command_signoff_fast_eco = $(CI_SIGNOFF_RUN) signoff/msr_fast_eco.toml --only lock,design,bench --out $(CI_DIR)/signoff_fast_eco
ci_command_early_eco = $(CI_SIGNOFF_RUN) signoff/msr_eco.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_eco
ci_command_early_fast_eco = $(CI_SIGNOFF_RUN) signoff/msr_fast_eco.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_fast_eco

# Order within the chain
# The steps of the patched copy run one after another, since each checks the copy's stamp.
# The flow's steps stay in their old order: the SLVT share takes the newest placed DEF, the
# equivalence check the newest placed netlist, and every flow target but the Vt classes and the
# early checks touches the synthesis stamp.
ci_bench: ci_lint
ci_parity_drop: ci_bench
ci_assertions: ci_parity_drop
ci_assertions_negative: ci_assertions
ci_synth: ci_assertions_negative
ci_place: ci_synth
ci_slvt: ci_place
ci_vt_classes: ci_slvt
ci_detail_place: ci_vt_classes
ci_check_spares: ci_detail_place
ci_check_spares_negative: ci_detail_place
ci_equivalence: ci_check_spares
ci_early_msr ci_early_fast: ci_place
ci_signoff_bench ci_signoff_fast: | ci_place
ci_read_zero_lint: ci_read_zero_source
ci_read_zero_bench: ci_read_zero_lint
ci_read_zero_synth: ci_read_zero_bench
ci_early_eco ci_early_fast_eco: ci_place ci_read_zero_source
ci_signoff_eco ci_signoff_fast_eco: ci_read_zero_bench

.PHONY: ci ci_steps $(addprefix ci_,$(CI_STEPS))

# One step: its log, its status and time, and the end of its log when it fails
# A failed step stops only the steps after it in its chain.
$(addprefix ci_,$(CI_STEPS)): ci_%:
	@echo "$$(date +%T) start $*"
	@start=$$(date +%s); \
	  { $(ci_command_$*); } > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$status $$seconds" > $(CI_DIR)/$*.status; \
	  if test $$status -eq 0; then echo "$$(date +%T) pass  $* in $$seconds s: $$(tail -1 $(CI_DIR)/$*.log)"; \
	  else echo "$$(date +%T) FAIL  $* in $$seconds s, the end of $(CI_DIR)/$*.log:"; \
	    tail -30 $(CI_DIR)/$*.log | sed 's/^/  $*: /'; fi; \
	  exit $$status

ci_steps: $(addprefix ci_,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) ci_steps; status=$$?; \
	  echo "step                  result   seconds"; \
	  for step in $(CI_STEPS); do \
	    if test -f $(CI_DIR)/$$step.status; then read code seconds < $(CI_DIR)/$$step.status; \
	      printf '%-21s %-8s %7s\n' $$step $$(test $$code -eq 0 && echo pass || echo FAIL) $$seconds; \
	    else printf '%-21s %-8s\n' $$step "not run"; fi; \
	  done; \
	  echo "continuous integration took $$(( $$(date +%s) - start )) s, logs in $(CI_DIR)"; \
	  exit $$status
