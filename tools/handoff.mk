# SETTINGS
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := link_slice piautos_roc

# RELEASE
# Each level comes from a final database, FLOW/STAGE under the flow's build
# folder. Releases 1.1, 1.2 and 2.0 are built from their own commits
# (mk/releases.mk).
HANDOFF_RELEASE := 2.2
HANDOFF_SOURCES := link_slice:link_slice/11_eco piautos_roc:piautos_roc/11_eco
HANDOFF_DIR ?= $(BUILD)/handoff

# $(call handoff_source,LEVEL) is the level's FLOW/STAGE.
handoff_source = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_SOURCES)))
handoff_flow = $(patsubst %/,%,$(dir $(call handoff_source,$(1))))
handoff_stage = $(notdir $(call handoff_source,$(1)))

$(HANDOFF_DIR)/% check-handoff% handoff-read: private LAYOUT_THREADS = $(HANDOFF_THREADS)

# $(call handoff_run,LEVEL,PART[,ENVIRONMENT]) writes part of a level's
# hand-off views from its final database, in a session of its own.
handoff_run = $(call layout_run,$(call handoff_flow,$(1)),flow/common/handoff.tcl,handoff_$(HANDOFF_RELEASE)_$(2),\
  HANDOFF_PART=$(2) HANDOFF_LEVEL=$(1) HANDOFF_STAGE=$(call handoff_stage,$(1)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) $(3))
handoff_inputs = $(LAYOUT_BUILD)/$(call handoff_flow,$(1))/handoff_$(HANDOFF_RELEASE).inputs

# VIEWS FROM THE FINAL DATABASE
# A level's sessions start again only when a script, a constraint or the
# final database changes. The slice's LEF and Liberty are its routed views,
# which the top was built on, so only the top writes its own here.
define handoff_level
$(call handoff_inputs,$(1)): flow/common/handoff.tcl flow/common/session.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(TECH_SETTINGS_FILES) $(LAYOUT_BUILD)/$(call handoff_source,$(1)).odb $(2)
	$$(layout_hashes)

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(call handoff_inputs,$(1))
	$$(call handoff_run,$(1),netlist)

$(HANDOFF_DIR)/$(1)/$(1).func.sdc: $(call handoff_inputs,$(1))
	$$(call handoff_run,$(1),func)

$(HANDOFF_DIR)/$(1)/$(1).shift.sdc: $(call handoff_inputs,$(1))
	$$(call handoff_run,$(1),shift)
endef

$(eval $(call handoff_level,link_slice,))
$(eval $(call handoff_level,piautos_roc,$(call partition_views,views,$(piautos_roc_PARTITIONS))))

HANDOFF_TOP_ABSTRACT := $(HANDOFF_DIR)/piautos_roc/piautos_roc.lef

# The timing model leaves out the exceptions between the top's own registers
# (the clock-domain crossings), which it would not hold in any case, and says
# so (LPN-0006). Its port exceptions, on the two reset inputs, are kept.
TOP_HANDOFF_VIEWS := $(HANDOFF_DIR)/piautos_roc/piautos_roc.lef $(HANDOFF_DIR)/piautos_roc/piautos_roc_slow.lib \
  $(HANDOFF_DIR)/piautos_roc/piautos_roc_fast.lib
$(TOP_HANDOFF_VIEWS): private LAYOUT_ROUTER += --allow LPN-0006

$(HANDOFF_TOP_ABSTRACT) $(HANDOFF_DIR)/piautos_roc/piautos_roc_slow.lib &: $(call handoff_inputs,piautos_roc)
	$(call handoff_run,piautos_roc,slow,HANDOFF_LEF=$(abspath $(HANDOFF_TOP_ABSTRACT)))

$(HANDOFF_DIR)/piautos_roc/piautos_roc_fast.lib: $(call handoff_inputs,piautos_roc)
	$(call handoff_run,piautos_roc,fast)

# READ-BACK
# $(call handoff_read,LEVEL,MODE,LOG[,ENVIRONMENT]) links a hand-off netlist
# with the hand-off views and reads one mode's constraints, or compares each
# level's LEF with its Liberty (MODE views). Under --no-guess any unmatched
# object, unknown cell or dropped constraint stops the session. The log
# carries the release's name.
handoff_read = $(call layout_run,$(1),scripts/check_handoff.tcl,$(3)_$(HANDOFF_RELEASE),\
  CHECK_MODE=$(2) HANDOFF_ROOT=$(abspath $(HANDOFF_DIR)) $(4))
handoff_pass = @grep -h "^PASS handoff" $(LAYOUT_BUILD)/$(1)/logs/$(2)_$(HANDOFF_RELEASE).log

SLICE_HANDOFF_VIEWS := $(HANDOFF_DIR)/link_slice/link_slice.lef $(HANDOFF_DIR)/link_slice/link_slice_slow.lib \
  $(HANDOFF_DIR)/link_slice/link_slice_fast.lib

.PHONY: check-handoff check-handoff-views check-handoff-bad handoff-read
check-handoff-views: $(SLICE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)
	$(call handoff_read,piautos_roc,views,handoff_read_views)
	$(call handoff_pass,piautos_roc,handoff_read_views)

# The netlist with supplies is linked under the functional constraints.
define handoff_read_level
.PHONY: $(foreach mode,func shift,check-handoff-$(1)-$(mode)) check-handoff-$(1)-supplies
$(foreach mode,func shift,check-handoff-$(1)-$(mode)): check-handoff-$(1)-%: $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).%.sdc $(2)
	$$(call handoff_read,$(1),$$*,handoff_read_$$*)
	$$(call handoff_pass,$(1),handoff_read_$$*)

check-handoff-$(1)-supplies: $(HANDOFF_DIR)/$(1)/$(1).pg.v $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(2)
	$$(call handoff_read,$(1),func,handoff_read_supplies,CHECK_NETLIST=$$(abspath $$<))
	$$(call handoff_pass,$(1),handoff_read_supplies)
endef
$(eval $(call handoff_read_level,link_slice,))
$(eval $(call handoff_read_level,piautos_roc,$(SLICE_HANDOFF_VIEWS)))

check-handoff: check-handoff-views \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach part,func shift supplies,check-handoff-$(level)-$(part)))

# One read-back session, named on the command line, for the bad cases.
handoff-read:
	$(call handoff_read,$(HANDOFF_READ_LEVEL),$(HANDOFF_READ_MODE),$(HANDOFF_READ_LOG),$(HANDOFF_READ_ENVIRONMENT))

# BAD CASES
# Each must be rejected for its own reason: the top's netlist with one slice
# renamed to a cell that no view holds, the top's functional constraints with
# a port that the top lacks, a copy of the views in which the slice's fast
# Liberty has a pin renamed, and one in which its slow Liberty names another
# cell.
HANDOFF_BAD := $(LAYOUT_BUILD)/piautos_roc/handoff_bad_$(HANDOFF_RELEASE)
handoff_bad_log = $(LAYOUT_BUILD)/piautos_roc/logs/$(1)_$(HANDOFF_RELEASE).log
handoff_bad_views = mkdir -p $(1)/link_slice $(1)/piautos_roc && cp $(SLICE_HANDOFF_VIEWS) $(1)/link_slice/ \
  && cp $(TOP_HANDOFF_VIEWS) $(1)/piautos_roc/

check-handoff-bad: $(HANDOFF_DIR)/piautos_roc/piautos_roc.v $(HANDOFF_DIR)/piautos_roc/piautos_roc.func.sdc \
  $(SLICE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed -f tests/cases/handoff/unknown_cell.sed $(HANDOFF_DIR)/piautos_roc/piautos_roc.v > $(HANDOFF_BAD)/unknown_cell.v
	@if $(MAKE) --no-print-directory handoff-read HANDOFF_READ_LEVEL=piautos_roc HANDOFF_READ_MODE=func \
	  HANDOFF_READ_LOG=handoff_bad_cell HANDOFF_READ_ENVIRONMENT="CHECK_NETLIST=$(abspath $(HANDOFF_BAD)/unknown_cell.v)" \
	  > $(HANDOFF_BAD)/unknown_cell.log 2>&1; then \
	  echo "check-handoff-bad: a netlist with an unknown cell passed"; exit 1; fi
	@grep -q "link_slice_unknown" $(call handoff_bad_log,handoff_bad_cell) \
	  || { tail -5 $(call handoff_bad_log,handoff_bad_cell); echo "check-handoff-bad: the netlist failed for another reason"; exit 1; }
	@cat $(HANDOFF_DIR)/piautos_roc/piautos_roc.func.sdc tests/cases/handoff/missing_port.sdc > $(HANDOFF_BAD)/missing_port.sdc
	@if $(MAKE) --no-print-directory handoff-read HANDOFF_READ_LEVEL=piautos_roc HANDOFF_READ_MODE=func \
	  HANDOFF_READ_LOG=handoff_bad_port HANDOFF_READ_ENVIRONMENT="CHECK_SDC=$(abspath $(HANDOFF_BAD)/missing_port.sdc)" \
	  > $(HANDOFF_BAD)/missing_port.log 2>&1; then \
	  echo "check-handoff-bad: constraints with a missing port passed"; exit 1; fi
	@grep -q "port 'region_data\[512\]' not found" $(call handoff_bad_log,handoff_bad_port) \
	  || { tail -5 $(call handoff_bad_log,handoff_bad_port); echo "check-handoff-bad: the constraints failed for another reason"; exit 1; }
	@$(call handoff_bad_views,$(HANDOFF_BAD)/pin)
	@sed -i -f tests/cases/handoff/fast_pin_renamed.sed $(HANDOFF_BAD)/pin/link_slice/link_slice_fast.lib
	@if $(MAKE) --no-print-directory handoff-read HANDOFF_DIR=$(HANDOFF_BAD)/pin HANDOFF_READ_LEVEL=piautos_roc \
	  HANDOFF_READ_MODE=views HANDOFF_READ_LOG=handoff_bad_views > $(HANDOFF_BAD)/pin.log 2>&1; then \
	  echo "check-handoff-bad: a renamed Liberty pin passed"; exit 1; fi
	@grep -q "^FAIL handoff piautos_roc views: link_slice: pins only in the LEF: link_symbol\[0\]" \
	  $(call handoff_bad_log,handoff_bad_views) \
	  || { tail -5 $(call handoff_bad_log,handoff_bad_views); echo "check-handoff-bad: the views failed for another reason"; exit 1; }
	@$(call handoff_bad_views,$(HANDOFF_BAD)/cell)
	@sed -i -f tests/cases/handoff/slow_cell_renamed.sed $(HANDOFF_BAD)/cell/link_slice/link_slice_slow.lib
	@if $(MAKE) --no-print-directory handoff-read HANDOFF_DIR=$(HANDOFF_BAD)/cell HANDOFF_READ_LEVEL=piautos_roc \
	  HANDOFF_READ_MODE=func HANDOFF_READ_LOG=handoff_bad_liberty \
	  HANDOFF_READ_ENVIRONMENT="CHECK_NETLIST=$(abspath $(HANDOFF_DIR)/piautos_roc/piautos_roc.v) CHECK_SDC=$(abspath $(HANDOFF_DIR)/piautos_roc/piautos_roc.func.sdc)" \
	  > $(HANDOFF_BAD)/cell.log 2>&1; then \
	  echo "check-handoff-bad: a slice without a slow Liberty cell passed"; exit 1; fi
	@grep -q "link_slice_renamed$$\|^FAIL handoff piautos_roc func: cells without a slow timing view: link_slice$$" \
	  $(call handoff_bad_log,handoff_bad_liberty) \
	  || { tail -5 $(call handoff_bad_log,handoff_bad_liberty); echo "check-handoff-bad: the Liberty failed for another reason"; exit 1; }
	@grep -h "^FAIL\|ERROR STA-0198\|ERROR STA-0366\|link_slice_renamed$$" \
	  $(foreach log,cell port views liberty,$(call handoff_bad_log,handoff_bad_$(log)))
	@echo "check-handoff-bad: rejected as expected"
