# ECO SOURCES
# A change asked for as an ECO leaves the released RTL, model and testbench
# as they are. Its patches in eco/NAME apply to a copy in build/eco/NAME/src,
# which is synthesized, simulated and signed off in place of the originals.
ECOS := lock_filter
ECO_BUILD := $(BUILD)/eco
ECO_COPIED := rtl model tb constraints tools/synth.tcl
lock_filter_PATCHES := eco/lock_filter/rtl.patch $(wildcard eco/lock_filter/bench.patch)

define eco_sources
$(ECO_BUILD)/$(1)/src.inputs: $($(1)_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) FORCE
	$$(stamp_inputs)

$(ECO_BUILD)/$(1)/src/stamp: $(ECO_BUILD)/$(1)/src.inputs
	@rm -rf $(ECO_BUILD)/$(1)/src
	@mkdir -p $(ECO_BUILD)/$(1)/src/tools
	@cp -r rtl model tb constraints $(ECO_BUILD)/$(1)/src/
	@cp tools/synth.tcl $(ECO_BUILD)/$(1)/src/tools/
	@for patch in $($(1)_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)/src < $$$$patch || { echo "eco $(1): $$$$patch does not apply"; exit 1; }; \
	done
	@echo "eco $(1): $(words $($(1)_PATCHES)) patches applied to build/eco/$(1)/src"
	@touch $$@

.PHONY: eco-sources-$(1)
eco-sources-$(1): $(ECO_BUILD)/$(1)/src/stamp
endef
$(foreach eco,$(ECOS),$(eval $(call eco_sources,$(eco))))

# ECO MUTANTS
# Hand-written bugs of an ECO's change, eco/NAME/mutants/*.patch, each applied
# to its own copy of the patched sources. Every mutant must fail one of the
# ECO's mutant runs, and the copy without a mutant must pass them all. A
# mutant is caught when a run exits non-zero, prints BENCH FAIL or an error,
# or does not end with BENCH PASS ahead of the simulator's closing report.
ECO_MUTANT_JOBS := 4
ECO_MUTANT_TIMEOUT := 300
ECO_MUTANT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MUTANT_MODELS := $(ECO_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ECO_MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(ECO_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(ECO_MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ECO_MUTANT_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/piautos_roc.json'))['files']))")

# Runs are written with a colon between plusargs
lock_filter_MUTANT_RUNS := +test=lock_glitch:+seed=11 +test=random:+seed=9

# The testbench's test sequence compiles to one coroutine of several MB,
# which the C++ compiler takes minutes to optimize. The mutant benches are
# therefore built without optimization, and run about five times slower.
eco_mutant_bench = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --build-jobs 1 --Mdir $(1)/obj --top-module roc_tb -o bench \
  $(ECO_MUTANT_MODELS) $(addprefix $(1)/src/,$(ECO_MUTANT_DESIGN_FILES)) \
  $(1)/src/model/roc_model_pkg.sv $(1)/src/tb/roc_tb.sv

eco_mutant_names = $(basename $(notdir $(wildcard eco/$(1)/mutants/*.patch)))

define eco_mutants
# The copy named control carries no mutant
$(ECO_BUILD)/$(1)_mutants/%/verdict: $(ECO_BUILD)/$(1)/src/stamp FORCE
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(ECO_BUILD)/$(1)/src $$(@D)/src
	@if [ $$* != control ]; then patch -p1 -s --no-backup-if-mismatch -d $$(@D)/src < eco/$(1)/mutants/$$*.patch \
	  || { echo "eco $(1) mutant $$*: the patch does not apply"; exit 1; }; fi
	@start=$$$$(date +%s); \
	$$(call eco_mutant_bench,$$(@D)) > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; echo "eco $(1) mutant $$*: the bench does not build"; exit 1; }; \
	failed=""; \
	for run in $($(1)_MUTANT_RUNS); do \
	  name=$$$$(echo $$$$run | tr -d '+' | tr ':' ','); \
	  timeout $(ECO_MUTANT_TIMEOUT) $$(@D)/obj/bench $$$$(echo $$$$run | tr ':' ' ') +period_ns=7.142 > $$(@D)/$$$$name.log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || [ "$$$$(grep -v '^- ' $$(@D)/$$$$name.log | tail -1)" != "BENCH PASS" ] \
	    || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$(@D)/$$$$name.log; then failed="$$$$failed$$$${failed:+/}$$$$name"; fi; \
	done; \
	echo "$$* $$$${failed:-none} $$$$(( $$$$(date +%s) - start ))" > $$@

.PHONY: eco-mutants-$(1)
eco-mutants-$(1): $(ECO_BUILD)/$(1)/src/stamp
	@$(MAKE) --no-print-directory -j $(ECO_MUTANT_JOBS) $(foreach mutant,control $(call eco_mutant_names,$(1)),$(ECO_BUILD)/$(1)_mutants/$(mutant)/verdict)
	@cat $(foreach mutant,control $(call eco_mutant_names,$(1)),$(ECO_BUILD)/$(1)_mutants/$(mutant)/verdict) | while read -r mutant runs seconds; do \
	  if [ $$$$mutant = control ]; then \
	    if [ "$$$$runs" = none ]; then echo "PASS eco $(1) without a mutant: every run passes ($$$$seconds s)"; \
	    else echo "FAIL eco $(1) without a mutant: $$$$runs failed ($$$$seconds s)"; fi; \
	  elif [ "$$$$runs" = none ]; then echo "FAIL eco $(1) mutant $$$$mutant survives ($$$$seconds s)"; \
	  else echo "PASS eco $(1) mutant $$$$mutant caught by $$$$runs ($$$$seconds s)"; fi; \
	done | tee $(ECO_BUILD)/$(1)_mutants/summary.txt
	@! grep -q "^FAIL" $(ECO_BUILD)/$(1)_mutants/summary.txt
endef
$(foreach eco,$(ECOS),$(eval $(call eco_mutants,$(eco))))
