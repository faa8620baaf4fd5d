# Tool-specific rules live in tools/*.mk.

LEVELS := link_slice piautos_roc
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci bench mutants early signoff signoff-timing signoff-extra-rules

all: ci

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/handoff.mk
include mk/checks.mk
include mk/handoff.mk

# CI
# The steps of the README's test command, each of which must pass.
CI_STEPS := bench place-link_slice equiv-place-link_slice early check-floorplan

ci:
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
# Lock, design, testbench, coverage and mutants at both levels.
bench:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench_$$level > $(SIGNOFF_OUT)/bench_$$level.log 2>&1; \
	  status=$$?; tail -25 $(SIGNOFF_OUT)/bench_$$level.log; \
	  grep -q "^SIGNOFF \(PARTIAL\|PASS\)" $(SIGNOFF_OUT)/bench_$$level.log && [ $$status -eq 0 ] || exit 1; \
	done

# CONSTRAINTS BEFORE ROUTING
# The slice is judged on its placed design, the top on its netlist.
early: $(LAYOUT_BUILD)/link_slice/$(PLACE_STAGE).odb synth-piautos_roc
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/link_slice.toml --early $(LAYOUT_BUILD)/link_slice/$(PLACE_STAGE).def --out $(SIGNOFF_OUT)/early_link_slice
	signoff run signoff/piautos_roc.toml --early $(SYNTH_DIR)/piautos_roc/synth.v --out $(SIGNOFF_OUT)/early_piautos_roc

# SIGN-OFF
signoff-timing:
	@mkdir -p $(SIGNOFF_OUT)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only slack,electrical --out $(SIGNOFF_OUT)/timing_$$level || exit 1; \
	done

# The top's DRC with the kit's extra rules, which the whole run leaves out,
# alone: it takes hours.
signoff-extra-rules:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/piautos_roc.extra_rules.toml --only drc --out $(SIGNOFF_OUT)/piautos_roc_extra_rules

signoff: final-link_slice top-final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/link_slice.toml --out $(SIGNOFF_OUT)/link_slice
	signoff run signoff/piautos_roc.toml --out $(SIGNOFF_OUT)/piautos_roc
	$(MAKE) -k checks-link_slice checks-piautos_roc checks-bad
