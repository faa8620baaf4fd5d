# LOCK FILTER MUTANTS
# Hand-written bugs of Revision B's lock filter, tests/cases/lock_filter_mutants/*.patch,
# each applied to its own copy of the RTL, model and testbench. Every mutant
# must fail one of the runs below, and the copy without a mutant must pass
# them all. A mutant is caught when a run exits non-zero, prints BENCH FAIL
# or an error, or does not end with BENCH PASS ahead of the simulator's
# closing report.
FILTER_MUTANT_BUILD := $(BUILD)/lock_filter_mutants
FILTER_MUTANT_CASES := tests/cases/lock_filter_mutants
FILTER_MUTANT_NAMES := control $(basename $(notdir $(wildcard $(FILTER_MUTANT_CASES)/*.patch)))
FILTER_MUTANT_JOBS := 4
FILTER_MUTANT_TIMEOUT := 300
FILTER_MUTANT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FILTER_MUTANT_MODELS := $(FILTER_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FILTER_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FILTER_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(FILTER_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FILTER_MUTANT_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/piautos_roc.json'))['files']))")

# Runs are written with a colon between plusargs
FILTER_MUTANT_RUNS := +test=lock_glitch:+seed=11 +test=random:+seed=9

# The testbench's test sequence compiles to one coroutine of several MB,
# which the C++ compiler takes minutes to optimize. The mutant benches are
# therefore built without optimization, and run about five times slower.
filter_mutant_bench = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --build-jobs 1 --Mdir $(1)/obj --top-module roc_tb -o bench \
  $(FILTER_MUTANT_MODELS) $(addprefix $(1)/src/,$(FILTER_MUTANT_DESIGN_FILES)) \
  $(1)/src/model/roc_model_pkg.sv $(1)/src/tb/roc_tb.sv

# The copy named control carries no mutant
$(FILTER_MUTANT_BUILD)/%/verdict: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/src
	@cp -r rtl model tb $(@D)/src/
	@if [ $* != control ]; then patch -p1 -s --no-backup-if-mismatch -d $(@D)/src < $(FILTER_MUTANT_CASES)/$*.patch \
	  || { echo "lock filter mutant $*: the patch does not apply"; exit 1; }; fi
	@start=$$(date +%s); \
	$(call filter_mutant_bench,$(@D)) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "lock filter mutant $*: the bench does not build"; exit 1; }; \
	failed=""; \
	for run in $(FILTER_MUTANT_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  timeout $(FILTER_MUTANT_TIMEOUT) $(@D)/obj/bench $$(echo $$run | tr ':' ' ') +period_ns=7.142 > $(@D)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(@D)/$$name.log | tail -1)" != "BENCH PASS" ] \
	    || grep -q "BENCH FAIL\|%Error\|Assertion failed" $(@D)/$$name.log; then failed="$$failed$${failed:+/}$$name"; fi; \
	done; \
	echo "$* $${failed:-none} $$(( $$(date +%s) - start ))" > $@

.PHONY: mutants-lock_filter
mutants-lock_filter:
	@$(MAKE) --no-print-directory -j $(FILTER_MUTANT_JOBS) $(foreach mutant,$(FILTER_MUTANT_NAMES),$(FILTER_MUTANT_BUILD)/$(mutant)/verdict)
	@cat $(foreach mutant,$(FILTER_MUTANT_NAMES),$(FILTER_MUTANT_BUILD)/$(mutant)/verdict) | while read -r mutant runs seconds; do \
	  if [ $$mutant = control ]; then \
	    if [ "$$runs" = none ]; then echo "PASS lock filter without a mutant: every run passes ($$seconds s)"; \
	    else echo "FAIL lock filter without a mutant: $$runs failed ($$seconds s)"; fi; \
	  elif [ "$$runs" = none ]; then echo "FAIL lock filter mutant $$mutant survives ($$seconds s)"; \
	  else echo "PASS lock filter mutant $$mutant caught by $$runs ($$seconds s)"; fi; \
	done | tee $(FILTER_MUTANT_BUILD)/summary.txt
	@! grep -q "^FAIL" $(FILTER_MUTANT_BUILD)/summary.txt
