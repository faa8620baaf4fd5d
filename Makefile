# Tool-specific rules live in tools/*.mk.

LEVELS := link_slice piautos_roc
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

# LEVELS
# What the flow's make includes need to know of each level beyond its design
# file, which lists its partitions. The top repairs hold under the shift
# constraints behind its clock tree and in a first ECO round.
piautos_roc_AFTER_CTS := 9_shift:flow/piautos_roc/shift_hold.tcl
piautos_roc_ECO_ROUNDS := shift func
piautos_roc_CHECK_STAGES := 7_place
piautos_roc_PICTURE_RESOLUTION := 2.5
piautos_roc_PICTURE_DENSITY := 1
# The strip's Metal2 routes leave much of its free area in narrow channels,
# which the fill reaches only with this option, and its 800 um windows need
# them to hold the kit's 25%. The slice keeps its signed-off fill.
piautos_roc_FILL_OPTIONS := --fill-gaps Metal2
link_slice_RESET_SIM_TB := reset_sim_slice_tb
piautos_roc_RESET_SIM_TB := reset_sim_top_tb

# A copy of the RTL whose queue word count has lost its reset must fail the
# four-state reset run.
RESET_SIM_BAD_LEVEL := link_slice
RESET_SIM_BAD_PATCH := tests/cases/reset_sim/queue_words_no_reset.patch
RESET_SIM_BAD_FAILURE := first queue_words

.PHONY: all ci bench mutants early signoff signoff-timing signoff-extra-rules

all: ci

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/handoff.mk
include mk/checks.mk
include mk/handoff.mk
include mk/mutants.mk
include mk/releases.mk

# CI
# The steps of the README's test command, each of which must pass.
CI_STEPS := bench mutants-lock_filter mutants-rank place-link_slice equiv-place-link_slice early check-floorplan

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

# OUTLINE
# Slice and die from the slice's scan netlist and the top's synthesized one.
.PHONY: outline
outline: $(link_slice_DIR)/2_scan.odb $(SYNTH_DIR)/piautos_roc/synth.v
	@FLOW_LEVEL=link_slice FLOW_BUILD=$(abspath $(link_slice_DIR)) TOP_NETLIST=$(abspath $(SYNTH_DIR)/piautos_roc/synth.v) \
	  $(LAYOUT_ROUTER) -threads $(LAYOUT_THREADS) -exit flow/link_slice/outline.tcl 2>&1 | sed -n '/^outline:/,$$p'

# FLOORPLAN CHECK
# CI holds the slice to its floorplan. The check must also reject a slice
# whose SRAM is turned and which has a cell in an SRAM halo and a pin on the
# wrong edge.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-floorplan-link_slice check-floorplan-bad

check-floorplan-bad:
	@mkdir -p $(LAYOUT_BUILD)
	@if FLOW_LEVEL=link_slice CHECK_DIR=$(abspath tests/cases/floorplan_bad) CHECK_LEFS="$(KIT_LEFS)" \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -q "^FAIL orientation" $(LAYOUT_BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL halo" $(LAYOUT_BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL pin_edge" $(LAYOUT_BUILD)/check_floorplan_bad.log \
	  || { cat $(LAYOUT_BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: rejected as expected"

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

# The kit's density rules on the filled layouts, which are global over a
# chip, run alone from their own configurations.
.PHONY: signoff-density
signoff-density:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/link_slice.density.toml --only drc --out $(SIGNOFF_OUT)/link_slice_density
	signoff run signoff/piautos_roc.density.toml --only drc --out $(SIGNOFF_OUT)/piautos_roc_density

# Both levels from a clean checkout to GDS with fill, their sign-off, the
# density rules and the project's own checks.
signoff: final-link_slice top-final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/link_slice.toml --out $(SIGNOFF_OUT)/link_slice
	signoff run signoff/piautos_roc.toml --out $(SIGNOFF_OUT)/piautos_roc
	$(MAKE) signoff-density
	$(MAKE) -k $(addprefix checks-,$(LEVELS)) checks-bad
