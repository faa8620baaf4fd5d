# SETTINGS
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_SESSION ?= $(LAYOUT_ROUTER) -threads $(CHECKS_THREADS) -exit

final_stage = $(LAYOUT_BUILD)/$(1)/11_eco
# The level on which the bad cases of the flow figures run, and the level
# with partitions on which the bad case of flat timing runs.
CHECKS_BAD_LEVEL ?= $(firstword $(LEVELS))
CHECKS_BAD_TOP ?= $(firstword $(foreach level,$(LEVELS),$(if $($(level)_PARTITIONS),$(level))))

.PHONY: $(addprefix checks-,$(LEVELS)) checks-bad

# SCAN SHIFT
# The chains of a level run on through the chains of its partition, whose
# routed netlist is read with the level's. SCAN_SHIFT_OPTIONS names the
# simulator and its cell models. Left empty, the script runs Verilator on
# cells rebuilt from the Liberty.
.PHONY: $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-bad

# $(call scan_shift_level,NAME,LEVEL,FINAL) runs the chains of LEVEL on the
# netlist of the database FINAL.
define scan_shift_level
check-scan-shift-$(1): $(3).odb $(foreach partition,$($(2)_PARTITIONS),$(call final_stage,$(partition)).odb)
	tclsh scripts/scan_shift.tcl -top $(2) -threads $$(CHECKS_THREADS) $$(SCAN_SHIFT_OPTIONS) -out $$(CHECKS_BUILD)/scan_shift_$(1) \
	  -chains $(LAYOUT_BUILD)/$(2)/scan_chains.txt \
	  $(foreach partition,$($(2)_PARTITIONS),-block_chains $(LAYOUT_BUILD)/$(partition)/scan_chains.txt) \
	  $(3).v $(foreach partition,$($(2)_PARTITIONS),$(call final_stage,$(partition)).v)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_level,$(level),$(level),$(call final_stage,$(level)))))

# A small netlist whose second chain is cut must be rejected on that chain
# alone.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if tclsh scripts/scan_shift.tcl -top scan_case $(SCAN_SHIFT_OPTIONS) -out $(CHECKS_BUILD)/scan_shift_bad \
	  -chains tests/cases/scan_shift/scan_chains.txt tests/cases/scan_shift/chain_cut.v > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "check-scan-shift-bad: a cut chain passed"; exit 1; fi
	@grep -q "^FAIL scan_shift scan_case: chain 1 " $(CHECKS_BUILD)/scan_shift_bad.log \
	  || { cat $(CHECKS_BUILD)/scan_shift_bad.log; echo "check-scan-shift-bad: failed for another reason"; exit 1; }
	@cat $(CHECKS_BUILD)/scan_shift_bad.log
	@echo "check-scan-shift-bad: rejected as expected"

# TOPMETAL2 SPACING
.PHONY: $(addprefix check-tm2-spacing-,$(LEVELS)) check-tm2-spacing-bad

$(foreach level,$(LEVELS),$(eval check-tm2-spacing-$(level): $(LAYOUT_BUILD)/$(level)/$(level).gds))
$(addprefix check-tm2-spacing-,$(LEVELS)):
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $<

# Two 6 um lines 4 um apart over 60 um must fail, and the near misses beside
# them must pass.
check-tm2-spacing-bad:
	@mkdir -p $(CHECKS_BUILD)/tm2_spacing
	@$(CHECKS_PYTHON) tests/cases/tm2_spacing/make_cases.py $(CHECKS_BUILD)/tm2_spacing
	@if $(CHECKS_PYTHON) scripts/tm2_spacing.py $(CHECKS_BUILD)/tm2_spacing/bad.gds; then \
	  echo "check-tm2-spacing-bad: the close lines passed"; exit 1; fi
	@$(CHECKS_PYTHON) scripts/tm2_spacing.py $(CHECKS_BUILD)/tm2_spacing/legal.gds \
	  || { echo "check-tm2-spacing-bad: a legal spacing was rejected"; exit 1; }
	@echo "check-tm2-spacing-bad: rejected as expected"

# FLOW FIGURES
# The net estimates come from the netlist that enters detailed routing, the
# endpoints from the clock tree stage, each written in one session and judged
# against the routed stage's extraction in another.
.PHONY: $(addprefix check-correlation-,$(LEVELS)) check-correlation-bad
CORRELATION_NETS := 10_pre_route
CORRELATION_ENDPOINTS := 9_cts
CORRELATION_ROUTED := 10_route
correlation_tables = $(CHECKS_BUILD)/correlation_$(1)/nets.tsv $(CHECKS_BUILD)/correlation_$(1)/endpoints.tsv
# The netlist into routing is written by the route stage beside its own.
.SECONDARY: $(foreach level,$(LEVELS),$(LAYOUT_BUILD)/$(level)/$(CORRELATION_NETS).odb)

# $(call correlation_run,LEVEL,PHASE,STAGE,LOG,TABLES[,ENVIRONMENT]) is one
# shell command, which prints the figures and returns the session's status.
correlation_run = mkdir -p $(CHECKS_BUILD)/correlation_$(1) && { $(6) FLOW_LEVEL=$(1) CORRELATION_PHASE=$(2) \
  CORRELATION_STAGE=$(3) CORRELATION_TABLE="$(abspath $(5))" \
  $(CHECKS_SESSION) scripts/correlation.tcl > $(CHECKS_BUILD)/correlation_$(1)/$(4).log 2>&1; \
  status=$$?; sed -n '/^figure/,$$p;/^FAIL/p;/^correlation:/p' $(CHECKS_BUILD)/correlation_$(1)/$(4).log | uniq; test $$status -eq 0; }

$(CHECKS_BUILD)/correlation_%/nets.tsv: $(LAYOUT_BUILD)/%/$(CORRELATION_NETS).odb scripts/correlation.tcl
	@$(call correlation_run,$*,estimate,$(CORRELATION_NETS),estimate_nets,$@,CORRELATION_PART=nets)
$(CHECKS_BUILD)/correlation_%/endpoints.tsv: $(LAYOUT_BUILD)/%/$(CORRELATION_ENDPOINTS).odb scripts/correlation.tcl
	@$(call correlation_run,$*,estimate,$(CORRELATION_ENDPOINTS),estimate_endpoints,$@,CORRELATION_PART=endpoints)

$(addprefix check-correlation-,$(LEVELS)): check-correlation-%: \
  $(CHECKS_BUILD)/correlation_%/nets.tsv $(CHECKS_BUILD)/correlation_%/endpoints.tsv $(LAYOUT_BUILD)/%/$(CORRELATION_ROUTED).odb
	@$(call correlation_run,$*,compare,$(CORRELATION_ROUTED),compare,$(call correlation_tables,$*))

# A margin of -1 ns must break the WNS bound.
check-correlation-bad: $(call correlation_tables,$(CHECKS_BAD_LEVEL)) $(LAYOUT_BUILD)/$(CHECKS_BAD_LEVEL)/$(CORRELATION_ROUTED).odb
	@if $(call correlation_run,$(CHECKS_BAD_LEVEL),compare,$(CORRELATION_ROUTED),compare_bad,$(call correlation_tables,$(CHECKS_BAD_LEVEL)),\
	  CORRELATION_SETTINGS=$(abspath tests/cases/correlation/margin_minus_1ns.tcl)); then \
	  echo "check-correlation-bad: a margin of -1 ns passed"; exit 1; fi
	@grep -q "^WNS gap .* MISSED$$" $(CHECKS_BUILD)/correlation_$(CHECKS_BAD_LEVEL)/compare_bad.log \
	  || { echo "check-correlation-bad: the WNS bound held"; exit 1; }
	@echo "check-correlation-bad: rejected as expected"

# FLAT TIMING
# Each mode and corner is read twice, in sessions of their own: first with
# the slices' timing views, as sign-off reads the top, then flat with the
# routed slices linked in, under the constraints as the first reading
# resolved them. The flat reading compares the slack at every slice pin.
FLAT_LEVELS := $(foreach level,$(LEVELS),$(if $($(level)_PARTITIONS),$(level)))
FLAT_CORNERS := slow fast
.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(FLAT_LEVELS)) check-flat-timing-bad
# $(call flat_timing_run,MODE,ENVIRONMENT,FOLDER,LEVEL,CORNER,LINK[,FINAL])
# reads the top from FINAL, by default the level's final stage.
flat_timing_run = FLOW_LEVEL=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(5) FLAT_LINK=$(6) FLAT_TOP=$(or $(7),$(call final_stage,$(4))) \
  FLAT_SLICE=$(call final_stage,$($(4)_PARTITIONS)) FLAT_REPORTS=$(abspath $(CHECKS_BUILD)/$(3)) \
  $(2) $(CHECKS_SESSION) scripts/flat_timing.tcl > $(CHECKS_BUILD)/$(3)/$(1)_$(5)_$(6).log 2>&1

# $(call flat_timing_level,NAME,LEVEL,FINAL,FOLDER)
define flat_timing_level
check-flat-timing-$(1): $(3).odb $(foreach partition,$($(2)_PARTITIONS),$(call final_stage,$(partition)).odb \
  $(call partition_views,views,$(partition)))
	@mkdir -p $$(CHECKS_BUILD)/$(4)
	@failed=0; for mode in func shift; do for corner in $$(FLAT_CORNERS); do for link in views flat; do \
	  $$(call flat_timing_run,$$$${mode},,$(4),$(2),$$$${corner},$$$${link},$(3)); status=$$$$?; \
	  log=$$(CHECKS_BUILD)/$(4)/$$$${mode}_$$$${corner}_$$$$link.log; grep -h "^PASS\|^FAIL" $$$$log; \
	  if [ $$$$status -ne 0 ]; then failed=1; break; \
	  elif grep -q "STA-3366" $$$$log; then \
	    echo "FAIL flat_timing $$$$mode $$$$corner: nets without parasitics ($$$$link)"; failed=1; fi; \
	done; done; done; exit $$$$failed
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_timing_level,$(level),$(level),$(call final_stage,$(level)),flat_timing)))
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_LEVELS))

# A setup uncertainty of 5 ns on core_clk must fail the flat setup check, and
# the slow view of the slice read at the fast corner must fail the agreement
# with flat timing.
FLAT_BAD_CASES := $(call final_stage,$(CHECKS_BAD_TOP)).odb $(call final_stage,$($(CHECKS_BAD_TOP)_PARTITIONS)).odb \
  $(call partition_views,views,$($(CHECKS_BAD_TOP)_PARTITIONS))
check-flat-timing-bad: $(FLAT_BAD_CASES)
	@mkdir -p $(CHECKS_BUILD)/flat_timing_bad
	@$(call flat_timing_run,func,FLAT_SDC=$(abspath tests/cases/flat_timing/uncertainty_5ns.sdc),flat_timing_bad,$(CHECKS_BAD_TOP),slow,views) \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing_bad/func_slow_views.log; echo "check-flat-timing-bad: the views reading failed"; exit 1; }
	@if $(call flat_timing_run,func,,flat_timing_bad,$(CHECKS_BAD_TOP),slow,flat); then \
	  echo "check-flat-timing-bad: a 5 ns uncertainty passed"; exit 1; fi
	@grep -q "^FAIL flat_timing func slow: .*setup -" $(CHECKS_BUILD)/flat_timing_bad/func_slow_flat.log \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing_bad/func_slow_flat.log; echo "check-flat-timing-bad: failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(CHECKS_BUILD)/flat_timing_bad/func_slow_flat.log
	@$(call flat_timing_run,func,FLAT_VIEW=$(abspath $(LAYOUT_BUILD)/$($(CHECKS_BAD_TOP)_PARTITIONS)/views/$($(CHECKS_BAD_TOP)_PARTITIONS)_slow.lib),flat_timing_bad,$(CHECKS_BAD_TOP),fast,views) \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing_bad/func_fast_views.log; echo "check-flat-timing-bad: the views reading failed"; exit 1; }
	@if $(call flat_timing_run,func,,flat_timing_bad,$(CHECKS_BAD_TOP),fast,flat); then \
	  echo "check-flat-timing-bad: the slow view passed at the fast corner"; exit 1; fi
	@grep -q "^FAIL flat_timing func fast: .*disagree with the views" $(CHECKS_BUILD)/flat_timing_bad/func_fast_flat.log \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing_bad/func_fast_flat.log; echo "check-flat-timing-bad: failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(CHECKS_BUILD)/flat_timing_bad/func_fast_flat.log
	@echo "check-flat-timing-bad: rejected as expected"

# SPARE CELLS
# A level's spares on its final database: whole groups, inputs on their
# group's tie cells, outputs open, outside the chains, gates held and flops
# free, at their places, and every cell of the spare area within reach of a
# group. The first lines count the spares and the other cells.
.PHONY: $(addprefix check-spares-,$(LEVELS)) check-spares-bad spare-count
SPARES_LINES := ^(spares |  sg13g2_|PASS |FAIL |check_spares )
spares_run = mkdir -p $(CHECKS_BUILD) && { FLOW_LEVEL=$(1) $(3) $(CHECKS_SESSION) scripts/check_spares.tcl \
  > $(CHECKS_BUILD)/spares_$(1)$(2).log 2>&1; status=$$?; grep -E "$(SPARES_LINES)" $(CHECKS_BUILD)/spares_$(1)$(2).log; \
  test $$status -eq 0 && grep -q "^check_spares $(1) .*: 0 failed" $(CHECKS_BUILD)/spares_$(1)$(2).log; }

$(foreach level,$(LEVELS),$(eval check-spares-$(level): $(call final_stage,$(level)).odb))
$(addprefix check-spares-,$(LEVELS)): check-spares-%:
	@$(call spares_run,$*)

spare-count: $(foreach level,$(LEVELS),$(call final_stage,$(level)).odb)
	@for level in $(LEVELS); do \
	  { $(call spares_run,$$level); } | grep -E "^(spares |  sg13g2_)"; \
	done

# The slice's database with a spare output on a logic net, a floating input,
# a gate left free, a scan flop among the spares and a group removed must
# fail on each.
check-spares-bad: $(call final_stage,$(CHECKS_BAD_LEVEL)).odb
	@if $(call spares_run,$(CHECKS_BAD_LEVEL),_bad,SPARES_CASE=$(abspath tests/cases/spares/broken_group.tcl)) > /dev/null; then \
	  echo "check-spares-bad: a broken group passed"; exit 1; fi
	@for item in spare_groups spare_inputs spare_outputs spare_chains spare_dont_touch spare_reach; do \
	  grep -q "^FAIL $$item:" $(CHECKS_BUILD)/spares_$(CHECKS_BAD_LEVEL)_bad.log \
	    || { grep -E "$(SPARES_LINES)" $(CHECKS_BUILD)/spares_$(CHECKS_BAD_LEVEL)_bad.log; \
	      echo "check-spares-bad: $$item was not found at fault"; exit 1; }; \
	done
	@grep -h "^FAIL" $(CHECKS_BUILD)/spares_$(CHECKS_BAD_LEVEL)_bad.log
	@echo "check-spares-bad: rejected as expected"

# ALL CHECKS OF A LEVEL
$(foreach level,$(LEVELS),$(eval checks-$(level): check-scan-shift-$(level) check-reset-sim-$(level) \
  check-tm2-spacing-$(level) check-correlation-$(level) check-spares-$(level) $(if $($(level)_PARTITIONS),check-flat-timing-$(level))))
checks-bad: check-scan-shift-bad check-reset-sim-bad check-tm2-spacing-bad check-correlation-bad check-flat-timing-bad \
  check-mutant-proof-bad check-spares-bad

# MUTANT MITERS
# Surviving mutants that no stimulus within the specification reaches are
# proved with the formal tools: the modules that the patch changes are renamed
# and set beside the originals in a harness of tests/cases/mutants/, whose
# script NAME.sby holds the engine, the depth and the assumptions. Only a
# finished proof passes; a failure, an undecided induction or the time-out
# fails.
MITER_CASES := tests/cases/mutants
MITER_BUILD := $(CHECKS_BUILD)/mutant_miters
MITER_TIMEOUT := 1800
MUTANT_MITERS := committed_sent_line_no_reset allocator_idle queue_region_write_open

# $(call miter_run,NAME,SCRIPT,FOLDER[,SCRIPT_EDIT]) is one shell command.
miter_run = rm -rf $(3) && mkdir -p $(3) \
  && if [ -e $(MITER_CASES)/$(1).patch ]; then \
    mkdir -p $(3)/mutant && cp -r rtl $(3)/mutant/ && patch -s -d $(3)/mutant -p1 < $(MITER_CASES)/$(1).patch \
    && changed=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv|\1|p' $(MITER_CASES)/$(1).patch | sort -u) \
    && rename=$$(for module in $$changed; do printf 's/\\<%s\\>/%s_mutant/g;' $$module $$module; done) \
    && for module in $$changed; do sed "$$rename" $(3)/mutant/rtl/$$module.sv > $(3)/$${module}_mutant.sv; done; \
  fi \
  && sed "s|^rtl/|$(CURDIR)/rtl/|; s|^tests/|$(CURDIR)/tests/|; s|^\([a-z_]*_mutant\.sv\)$$|$(abspath $(3))/\1|; $(4)" $(2) > $(3)/proof.sby \
  && timeout $(MITER_TIMEOUT) sby -f -d $(3)/sby $(3)/proof.sby > $(3)/sby.log 2>&1; \
  status=$$?; grep -h "summary: \|DONE" $(3)/sby.log | sed 's/^SBY [0-9: ]*\[[^]]*\] //' | grep -v "Elapsed process"; \
  test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(3)/sby.log

.PHONY: mutant-miters check-mutant-miter-bad $(addprefix mutant-miter-,$(MUTANT_MITERS))
mutant-miters: $(addprefix mutant-miter-,$(MUTANT_MITERS))

$(addprefix mutant-miter-,$(MUTANT_MITERS)): mutant-miter-%:
	@if $(call miter_run,$*,$(MITER_CASES)/$*.sby,$(MITER_BUILD)/$*); then echo "PASS mutant_miter $*"; \
	else echo "FAIL mutant_miter $*"; exit 1; fi

# With a core reset of one edge, which the top's synchronizer never gives, the
# mutant's counts must meet valid settings, and the proof of sent_line must
# fail on that assertion when it stands alone.
check-mutant-miter-bad:
	@if $(call miter_run,committed_sent_line_no_reset,$(MITER_CASES)/committed_sent_line_no_reset.sby,$(MITER_BUILD)/bad,s/^read_slang /read_slang -G HOLD_RESET=0 -G LEMMAS=0 /; s/^depth .*/depth 8/); then \
	  echo "check-mutant-miter-bad: the proof passed with a reset of one edge"; exit 1; fi
	@grep -q "failed assertion sent_line_counts.*sent_line_counts.sv:$$(grep -n 'assert (!counts_apart' $(MITER_CASES)/sent_line_counts.sv | cut -d: -f1)\." $(MITER_BUILD)/bad/sby.log \
	  || { tail -5 $(MITER_BUILD)/bad/sby.log; echo "check-mutant-miter-bad: failed for another reason"; exit 1; }
	@echo "check-mutant-miter-bad: rejected as expected"

# The slice input check runs with the testbench, and the bad cases of the
# miters and of that check join the others.
bench: check-slice-input
checks-bad: check-mutant-miter-bad check-slice-input-bad

# FIGURES FOR THE NOTES
# Not checks: the repeater spacing of the Technology set-up note, and the
# detailed routes' track use against the global route's overflow of the
# Layout flow note, for a level's route stage.
.PHONY: repeater-spacing $(addprefix routed-usage-,$(LEVELS))
repeater-spacing:
	python3 scripts/repeater_spacing.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --resistance 0.44e-3 --capacitance 2.03e-4 --cells sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16

$(addprefix routed-usage-,$(LEVELS)): routed-usage-%: $(LAYOUT_BUILD)/%/10_route.odb
	python3 scripts/routed_usage.py $(LAYOUT_BUILD)/$*/10_route.def $(LAYOUT_BUILD)/$*/reports/10_route_congestion.rpt \
	  --strip-bottom $(if $(filter piautos_roc,$*),894,0)

# SPARE FLOP CLOCKS
# Each spare flop of a level's final database, in each mode, against the
# registers round it: clock arrival and clock-pin slew at both corners. A
# spare off its domain's tree or reset, too far from its neighbours' arrival
# or with too slow an edge fails.
.PHONY: $(addprefix check-spare-clocks-,$(LEVELS)) check-spare-clocks-bad
SPARE_CLOCKS := $(CHECKS_BUILD)/spare_clocks
spare_clocks_run = mkdir -p $(SPARE_CLOCKS) && { FLOW_LEVEL=$(1) SPARE_MODE=$(2) FLOW_THREADS=$(CHECKS_THREADS) \
  SPARE_REPORT=$(abspath $(SPARE_CLOCKS))/$(1)_$(2)$(3).txt $(4) $(CHECKS_SESSION) scripts/spare_clocks.tcl \
  > $(SPARE_CLOCKS)/$(1)_$(2)$(3).log 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(SPARE_CLOCKS)/$(1)_$(2)$(3).log; \
  test $$status -eq 0 && grep -q "^PASS spare_clocks" $(SPARE_CLOCKS)/$(1)_$(2)$(3).log; }

$(foreach level,$(LEVELS),$(eval check-spare-clocks-$(level): $(call final_stage,$(level)).odb))
$(addprefix check-spare-clocks-,$(LEVELS)): check-spare-clocks-%:
	@failed=0; for mode in func shift; do $(call spare_clocks_run,$*,$$mode) || failed=1; done; exit $$failed

# The slice's database with one spare flop's clock and another's reset put
# back on their tie net must fail on both.
check-spare-clocks-bad: $(call final_stage,$(CHECKS_BAD_LEVEL)).odb
	@if $(call spare_clocks_run,$(CHECKS_BAD_LEVEL),func,_bad,SPARE_CASE=$(abspath tests/cases/spare_clocks/untied_flops.tcl)) \
	  > /dev/null; then echo "check-spare-clocks-bad: a spare flop off its clock and reset passed"; exit 1; fi
	@grep -q "^FAIL spare_clock: spare_0_flop0 has no clock" $(SPARE_CLOCKS)/$(CHECKS_BAD_LEVEL)_func_bad.log \
	  && grep -q "^FAIL spare_reset: spare_0_flop1 has its reset tied" $(SPARE_CLOCKS)/$(CHECKS_BAD_LEVEL)_func_bad.log \
	  || { tail -5 $(SPARE_CLOCKS)/$(CHECKS_BAD_LEVEL)_func_bad.log; echo "check-spare-clocks-bad: failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(SPARE_CLOCKS)/$(CHECKS_BAD_LEVEL)_func_bad.log
	@echo "check-spare-clocks-bad: rejected as expected"

# SLICE CLOCK ARRIVALS
# For each slice, corner and mode, the mean core_clk arrival at the slice's
# registers against the top's own, with the worst slack into and out of the
# slice, on the clock tree stage and on the final database. The flow writes
# the clock tree stage's functional table itself.
SLICE_CLOCKS_STAGES := 9_cts 11_eco
.PHONY: $(addprefix slice-clocks-,$(TOP_LEVELS))
$(foreach level,$(TOP_LEVELS),$(eval slice-clocks-$(level): $(foreach stage,$(SLICE_CLOCKS_STAGES),$(LAYOUT_BUILD)/$(level)/$(stage).odb)))
$(addprefix slice-clocks-,$(TOP_LEVELS)): slice-clocks-%:
	@mkdir -p $(CHECKS_BUILD)/slice_clocks_$*
	@for stage in $(SLICE_CLOCKS_STAGES); do for mode in func shift; do \
	  FLOW_LEVEL=$* SLICE_CLOCKS_STAGE=$$stage SLICE_CLOCKS_MODE=$$mode FLOW_THREADS=$(CHECKS_THREADS) \
	    SLICE_CLOCKS_REPORTS=$(abspath $(CHECKS_BUILD)/slice_clocks_$*) $(CHECKS_SESSION) scripts/slice_clocks.tcl \
	    > $(CHECKS_BUILD)/slice_clocks_$*/$${stage}_$$mode.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/slice_clocks_$*/$${stage}_$$mode.log; exit 1; }; \
	  sed -n '/^slice /,/^u_slice3 *fast/p' $(CHECKS_BUILD)/slice_clocks_$*/$${stage}_$$mode.log; \
	done; done

$(foreach level,$(LEVELS),$(eval checks-$(level): check-spare-clocks-$(level)))
checks-bad: check-spare-clocks-bad

# CLOCK-PATH SLEW
# The slew at every pin of every clock tree, in each mode and corner, against
# the clock-path limit that the level's constraints set. A level with
# partitions links their final netlists and parasitics, so that each
# partition's tree is read behind the top's own, as the chip drives it.
SLEW_MODES := func shift
SLEW_CORNERS := slow fast typ
.PHONY: $(addprefix check-clock-slew-,$(LEVELS)) check-clock-slew-bad
# $(call clock_slew_run,LEVEL,MODE,CORNER,FOLDER[,ENVIRONMENT]) is one shell
# command, which prints the verdict and passes only on a PASS line.
clock_slew_run = mkdir -p $(CHECKS_BUILD)/$(4) && { FLOW_LEVEL=$(1) FLOW_THREADS=$(CHECKS_THREADS) SLEW_MODE=$(2) SLEW_CORNER=$(3) \
  SLEW_TOP=$(abspath $(call final_stage,$(1))) SLEW_PARTITION_DIR=$(abspath $(LAYOUT_BUILD)) \
  SLEW_REPORTS=$(abspath $(CHECKS_BUILD)/$(4)) $(5) $(CHECKS_SESSION) scripts/clock_slew.tcl \
  > $(CHECKS_BUILD)/$(4)/$(2)_$(3).log 2>&1; status=$$?; \
  grep -h "^PASS clock_slew\|^FAIL clock_slew" $(CHECKS_BUILD)/$(4)/$(2)_$(3).log \
    || echo "FAIL clock_slew $(1) $(2) $(3): no verdict, see $(CHECKS_BUILD)/$(4)/$(2)_$(3).log"; \
  test $$status -eq 0 && grep -q "^PASS clock_slew" $(CHECKS_BUILD)/$(4)/$(2)_$(3).log; }

$(foreach level,$(LEVELS),$(eval check-clock-slew-$(level): scripts/clock_slew.tcl $(call final_stage,$(level)).odb \
  $(foreach partition,$($(level)_PARTITIONS),$(call final_stage,$(partition)).odb)))
$(addprefix check-clock-slew-,$(LEVELS)): check-clock-slew-%:
	@failed=0; for mode in $(SLEW_MODES); do for corner in $(SLEW_CORNERS); do \
	  $(call clock_slew_run,$*,$$mode,$$corner,clock_slew_$*) || failed=1; \
	done; done; exit $$failed

# A clock-path limit of 50 ps, below every tree's edges, must fail on the
# first level, and so must its constraints without a clock-path limit.
SLEW_BAD_SDC := $(CHECKS_BUILD)/clock_slew_bad/no_limit.sdc
check-clock-slew-bad: scripts/clock_slew.tcl $(call final_stage,$(CHECKS_BAD_LEVEL)).odb
	@if $(call clock_slew_run,$(CHECKS_BAD_LEVEL),func,slow,clock_slew_bad,SLEW_EXTRA_SDC=$(abspath tests/cases/clock_slew/limit_50ps.sdc)); then \
	  echo "check-clock-slew-bad: a limit of 50 ps passed"; exit 1; fi
	@grep -q "^FAIL clock_slew .*pins over the limit" $(CHECKS_BUILD)/clock_slew_bad/func_slow.log \
	  || { echo "check-clock-slew-bad: the 50 ps limit failed for another reason"; exit 1; }
	@grep -v "set_max_transition -clock_path" constraints/$(CHECKS_BAD_LEVEL).func.sdc > $(SLEW_BAD_SDC)
	@if $(call clock_slew_run,$(CHECKS_BAD_LEVEL),func,fast,clock_slew_bad,SLEW_SDC=$(abspath $(SLEW_BAD_SDC))); then \
	  echo "check-clock-slew-bad: constraints without a clock-path limit passed"; exit 1; fi
	@grep -q "^FAIL clock_slew .*set no clock-path transition limit" $(CHECKS_BUILD)/clock_slew_bad/func_fast.log \
	  || { echo "check-clock-slew-bad: the missing limit failed for another reason"; exit 1; }
	@echo "check-clock-slew-bad: rejected as expected"

$(foreach level,$(LEVELS),$(eval checks-$(level): check-clock-slew-$(level)))
checks-bad: check-clock-slew-bad

# STRICT ANTENNA READING
# The kit's antenna deck, read so that no net counts as protected by a
# diode and a layer counts only while no diffusion has joined the net up to
# it, on each level's filled GDS (scripts/antenna_strict.py). The copy of
# the deck is written at run time into the check's folder.
ANTENNA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT_LIMIT ?= 220
.PHONY: $(addprefix check-antenna-strict-,$(LEVELS)) check-antenna-strict-bad
$(foreach level,$(LEVELS),$(eval check-antenna-strict-$(level): $(LAYOUT_BUILD)/$(level)/$(level)_filled.gds))
$(addprefix check-antenna-strict-,$(LEVELS)): check-antenna-strict-%:
	$(CHECKS_PYTHON) scripts/antenna_strict.py $(ANTENNA_DECK) $(LAYOUT_BUILD)/$*/$*_filled.gds $* \
	  $(CHECKS_BUILD)/antenna_strict_$* --limit $(ANTENNA_STRICT_LIMIT)

# A gate under a 100 um2 Metal1 plate with no diffusion on its net must fail
# on Metal1 and every cumulative layer above it.
check-antenna-strict-bad:
	@mkdir -p $(CHECKS_BUILD)/antenna_strict_bad
	$(CHECKS_PYTHON) tests/cases/antenna_strict/make_bad.py $(CHECKS_BUILD)/antenna_strict_bad/antenna_case.gds
	@$(CHECKS_PYTHON) scripts/antenna_strict.py $(ANTENNA_DECK) $(CHECKS_BUILD)/antenna_strict_bad/antenna_case.gds \
	  antenna_case $(CHECKS_BUILD)/antenna_strict_bad --limit $(ANTENNA_STRICT_LIMIT) > $(CHECKS_BUILD)/antenna_strict_bad/result.txt 2>&1; \
	  cat $(CHECKS_BUILD)/antenna_strict_bad/result.txt; \
	  if grep -q "^FAIL antenna_strict antenna_case: .*Ant.b_Metal1 1" $(CHECKS_BUILD)/antenna_strict_bad/result.txt; then \
	    echo "check-antenna-strict-bad: rejected as expected"; \
	  else echo "check-antenna-strict-bad: not rejected on Ant.b_Metal1"; exit 1; fi

$(foreach level,$(LEVELS),$(eval checks-$(level): check-antenna-strict-$(level)))
checks-bad: check-antenna-strict-bad


# EQUIVALENCE OF THE SYNTHESIZED NETLISTS
# Each level's synthesized netlist against its RTL, so that make signoff
# proves the chain from RTL to layout: this proof, then sign-off's own
# comparisons of the final netlist with the synthesized one and the RTL.
$(foreach level,$(LEVELS),$(eval checks-$(level): equiv-$(level)))
