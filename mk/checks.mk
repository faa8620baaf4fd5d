# SETTINGS
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_SESSION ?= $(LAYOUT_ROUTER) -threads $(CHECKS_THREADS) -exit

SLICE_FINAL := $(LAYOUT_BUILD)/link_slice/11_eco
TOP_FINAL := $(LAYOUT_BUILD)/piautos_roc/11_eco

.PHONY: checks-link_slice checks-piautos_roc checks-bad

# SCAN SHIFT
.PHONY: check-scan-shift-link_slice check-scan-shift-piautos_roc check-scan-shift-bad

check-scan-shift-link_slice: $(SLICE_FINAL).odb
	tclsh scripts/scan_shift.tcl -top link_slice -threads $(CHECKS_THREADS) -out $(CHECKS_BUILD)/scan_shift_link_slice \
	  -chains $(LAYOUT_BUILD)/link_slice/scan_chains.txt $(SLICE_FINAL).v

check-scan-shift-piautos_roc: $(TOP_FINAL).odb $(SLICE_FINAL).odb
	tclsh scripts/scan_shift.tcl -top piautos_roc -threads $(CHECKS_THREADS) -out $(CHECKS_BUILD)/scan_shift_piautos_roc \
	  -chains $(LAYOUT_BUILD)/piautos_roc/scan_chains.txt -block_chains $(LAYOUT_BUILD)/link_slice/scan_chains.txt \
	  $(TOP_FINAL).v $(SLICE_FINAL).v

# A small netlist whose second chain is cut must be rejected on that chain
# alone.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if tclsh scripts/scan_shift.tcl -top scan_case -out $(CHECKS_BUILD)/scan_shift_bad \
	  -chains tests/cases/scan_shift/scan_chains.txt tests/cases/scan_shift/chain_cut.v > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "check-scan-shift-bad: a cut chain passed"; exit 1; fi
	@grep -q "^FAIL scan_shift scan_case: chain 1 " $(CHECKS_BUILD)/scan_shift_bad.log \
	  || { cat $(CHECKS_BUILD)/scan_shift_bad.log; echo "check-scan-shift-bad: failed for another reason"; exit 1; }
	@cat $(CHECKS_BUILD)/scan_shift_bad.log
	@echo "check-scan-shift-bad: rejected as expected"

# TOPMETAL2 SPACING
.PHONY: check-tm2-spacing-link_slice check-tm2-spacing-piautos_roc check-tm2-spacing-bad

check-tm2-spacing-link_slice: $(LAYOUT_BUILD)/link_slice/link_slice.gds
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $<

check-tm2-spacing-piautos_roc: $(LAYOUT_BUILD)/piautos_roc/piautos_roc.gds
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
.PHONY: check-correlation-link_slice check-correlation-piautos_roc check-correlation-bad
CORRELATION_NETS := 10_pre_route
CORRELATION_ENDPOINTS := 9_cts
CORRELATION_ROUTED := 10_route
correlation_tables = $(CHECKS_BUILD)/correlation_$(1)/nets.tsv $(CHECKS_BUILD)/correlation_$(1)/endpoints.tsv
# The netlist into routing is written by the route stage beside its own.
.SECONDARY: $(foreach level,link_slice piautos_roc,$(LAYOUT_BUILD)/$(level)/$(CORRELATION_NETS).odb)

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

check-correlation-link_slice check-correlation-piautos_roc: check-correlation-%: \
  $(CHECKS_BUILD)/correlation_%/nets.tsv $(CHECKS_BUILD)/correlation_%/endpoints.tsv $(LAYOUT_BUILD)/%/$(CORRELATION_ROUTED).odb
	@$(call correlation_run,$*,compare,$(CORRELATION_ROUTED),compare,$(call correlation_tables,$*))

# A margin of -1 ns must break the WNS bound.
check-correlation-bad: $(call correlation_tables,link_slice) $(LAYOUT_BUILD)/link_slice/$(CORRELATION_ROUTED).odb
	@if $(call correlation_run,link_slice,compare,$(CORRELATION_ROUTED),compare_bad,$(call correlation_tables,link_slice),\
	  CORRELATION_SETTINGS=$(abspath tests/cases/correlation/margin_minus_1ns.tcl)); then \
	  echo "check-correlation-bad: a margin of -1 ns passed"; exit 1; fi
	@grep -q "^WNS gap .* MISSED$$" $(CHECKS_BUILD)/correlation_link_slice/compare_bad.log \
	  || { echo "check-correlation-bad: the WNS bound held"; exit 1; }
	@echo "check-correlation-bad: rejected as expected"

# FLAT TIMING
# Both modes on the routed top with the routed slices linked in.
.PHONY: check-flat-timing check-flat-timing-bad
flat_timing_run = FLAT_MODE=$(1) FLAT_TOP=$(TOP_FINAL) FLAT_SLICE=$(SLICE_FINAL) FLAT_REPORTS=$(abspath $(CHECKS_BUILD)/flat_timing) \
  $(2) $(CHECKS_SESSION) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/$(1)$(3).log 2>&1

check-flat-timing: $(TOP_FINAL).odb $(SLICE_FINAL).odb
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@failed=0; for mode in func shift; do \
	  $(call flat_timing_run,$$mode); status=$$?; grep -h "^PASS\|^FAIL" $(CHECKS_BUILD)/flat_timing/$$mode.log; \
	  if [ $$status -ne 0 ]; then failed=1; \
	  elif grep -q "STA-3366" $(CHECKS_BUILD)/flat_timing/$$mode.log; then \
	    echo "FAIL flat_timing $$mode: nets without parasitics"; failed=1; fi; \
	done; exit $$failed

# A setup uncertainty of 5 ns on core_clk must fail the flat setup check.
check-flat-timing-bad: $(TOP_FINAL).odb $(SLICE_FINAL).odb
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@if $(call flat_timing_run,func,FLAT_SDC=$(abspath tests/cases/flat_timing/uncertainty_5ns.sdc),_bad); then \
	  echo "check-flat-timing-bad: a 5 ns uncertainty passed"; exit 1; fi
	@grep -q "^FAIL flat_timing func: .*setup slow -" $(CHECKS_BUILD)/flat_timing/func_bad.log \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing/func_bad.log; echo "check-flat-timing-bad: failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(CHECKS_BUILD)/flat_timing/func_bad.log
	@echo "check-flat-timing-bad: rejected as expected"

# ALL CHECKS OF A LEVEL
checks-link_slice: check-scan-shift-link_slice check-reset-sim-link_slice check-tm2-spacing-link_slice \
  check-correlation-link_slice
checks-piautos_roc: check-scan-shift-piautos_roc check-reset-sim-piautos_roc check-tm2-spacing-piautos_roc \
  check-correlation-piautos_roc check-flat-timing
checks-bad: check-scan-shift-bad check-reset-sim-bad check-tm2-spacing-bad check-correlation-bad check-flat-timing-bad \
  check-mutant-proof-bad
