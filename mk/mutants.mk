# HAND-WRITTEN MUTANTS
# Each mutant is a patch under tests/cases/, applied to its own copy of the
# RTL, model and testbench. Every mutant must fail one of its target's runs,
# and the copy without a mutant must pass them all. A mutant is caught when a
# run exits non-zero, prints BENCH FAIL or an error, or does not end with
# BENCH PASS ahead of the simulator's closing report.
PATCH_MUTANT_JOBS := 4
PATCH_MUTANT_TIMEOUT := 300
PATCH_MUTANT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATCH_MUTANT_MODELS := $(PATCH_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PATCH_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PATCH_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PATCH_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PATCH_MUTANT_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/piautos_roc.json'))['files']))")

# The testbench's test sequence compiles to one coroutine of several MB,
# which the C++ compiler takes minutes to optimize. The mutant benches are
# therefore built without optimization, and run about five times slower.
patch_mutant_bench = verilator --binary --timing $(2) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --build-jobs 1 --Mdir $(1)/obj --top-module roc_tb -o bench \
  $(PATCH_MUTANT_MODELS) $(addprefix $(1)/src/,$(PATCH_MUTANT_DESIGN_FILES)) \
  $(1)/src/model/roc_model_pkg.sv $(1)/src/tb/roc_tb.sv

# $(call patch_mutant_verdict,CASES,RUNS,VERILATOR OPTIONS,NAME) builds and
# runs one copy, whose folder is the verdict's. Runs are written with a colon
# between plusargs. The copy named control carries no mutant.
define patch_mutant_verdict
@rm -rf $(@D)
@mkdir -p $(@D)/src
@cp -r rtl model tb $(@D)/src/
@if [ $* != control ]; then patch -p1 -s --no-backup-if-mismatch -d $(@D)/src < $(1)/$*.patch \
  || { echo "$(4) mutant $*: the patch does not apply"; exit 1; }; fi
@start=$$(date +%s); \
$(call patch_mutant_bench,$(@D),$(3)) > $(@D)/build.log 2>&1 \
  || { tail -20 $(@D)/build.log; echo "$(4) mutant $*: the bench does not build"; exit 1; }; \
failed=""; \
for run in $(2); do \
  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
  timeout $(PATCH_MUTANT_TIMEOUT) $(@D)/obj/bench $$(echo $$run | tr ':' ' ') +period_ns=7.142 > $(@D)/$$name.log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(@D)/$$name.log | tail -1)" != "BENCH PASS" ] \
    || grep -q "BENCH FAIL\|%Error\|Assertion failed" $(@D)/$$name.log; then failed="$$failed$${failed:+/}$$name"; fi; \
done; \
echo "$* $${failed:-none} $$(( $$(date +%s) - start ))" > $@
endef

# $(call patch_mutants,BUILD,NAMES,NAME) runs every copy and fails on a
# survivor or a failing control
define patch_mutants
@$(MAKE) --no-print-directory -j $(PATCH_MUTANT_JOBS) $(foreach mutant,$(2),$(1)/$(mutant)/verdict)
@cat $(foreach mutant,$(2),$(1)/$(mutant)/verdict) | while read -r mutant runs seconds; do \
  if [ $$mutant = control ]; then \
    if [ "$$runs" = none ]; then echo "PASS $(3) without a mutant: every run passes ($$seconds s)"; \
    else echo "FAIL $(3) without a mutant: $$runs failed ($$seconds s)"; fi; \
  elif [ "$$runs" = none ]; then echo "FAIL $(3) mutant $$mutant survives ($$seconds s)"; \
  else echo "PASS $(3) mutant $$mutant caught by $$runs ($$seconds s)"; fi; \
done | tee $(1)/summary.txt
@! grep -q "^FAIL" $(1)/summary.txt
endef

# LOCK FILTER MUTANTS
# Bugs of Revision B's lock filter, built with the RTL's assertions
FILTER_MUTANT_BUILD := $(BUILD)/lock_filter_mutants
FILTER_MUTANT_CASES := tests/cases/lock_filter_mutants
FILTER_MUTANT_NAMES := control $(basename $(notdir $(wildcard $(FILTER_MUTANT_CASES)/*.patch)))
FILTER_MUTANT_RUNS := +test=lock_glitch:+seed=11 +test=random:+seed=9

$(FILTER_MUTANT_BUILD)/%/verdict: FORCE
	$(call patch_mutant_verdict,$(FILTER_MUTANT_CASES),$(FILTER_MUTANT_RUNS),--assert,lock filter)

.PHONY: mutants-lock_filter
mutants-lock_filter:
	$(call patch_mutants,$(FILTER_MUTANT_BUILD),$(FILTER_MUTANT_NAMES),lock filter)

# RANK MUTANTS
# Bugs of Revision C's ranking in the allocator. These benches are built with
# the RTL's assertions off, since one of them checks the ranking itself, so
# that a mutant counts as caught only when the testbench sees it at the ports.
RANK_MUTANT_BUILD := $(BUILD)/rank_mutants
RANK_MUTANT_CASES := tests/cases/rank_mutants
RANK_MUTANT_NAMES := control $(basename $(notdir $(wildcard $(RANK_MUTANT_CASES)/*.patch)))
RANK_MUTANT_RUNS := +test=leave_rank:+seed=12 +test=random:+seed=9 +test=leave_eligible:+seed=15

$(RANK_MUTANT_BUILD)/%/verdict: FORCE
	$(call patch_mutant_verdict,$(RANK_MUTANT_CASES),$(RANK_MUTANT_RUNS),--no-assert,rank)

.PHONY: mutants-rank
mutants-rank:
	$(call patch_mutants,$(RANK_MUTANT_BUILD),$(RANK_MUTANT_NAMES),rank)
