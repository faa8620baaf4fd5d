# ECO SYNTHESIS
# The patched copy is synthesized by its own copy of the synthesis script,
# which reads the RTL and constraints beside it and the shared technology
# set-up.
define eco_synthesis
$(ECO_BUILD)/$(1)/synth/piautos_roc/synth.v: $(ECO_BUILD)/$(1)/src/stamp $(TECH_DIR)/settings.tcl \
  $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/synthesis_dont_use.txt
	@mkdir -p $$(@D)
	@echo "synthesis of the $(1) ECO into $$(@D)"
	@cd $(ECO_BUILD)/$(1)/src && TECH_DIR=$$(abspath $(TECH_DIR)) gatesyn tools/synth.tcl piautos_roc $$(abspath $$(@D)) \
	  $$(call synth_options,piautos_roc) > $$(abspath $$(@D))/synth.log 2>&1 || { tail -20 $$(abspath $$(@D))/synth.log; exit 1; }
	@grep -E 'FLOW-040|ERROR' $$(@D)/synth.log || true

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(ECO_BUILD)/$(1)/synth/piautos_roc/synth.v
endef
$(foreach eco,$(ECOS),$(eval $(call eco_synthesis,$(eco))))

# ECO NETLIST
# Release 1.1's synthesized netlist with the changed registers' cones of the
# resynthesis copied in, which the sign-off's equivalence check compares
# with the layout. A session of the router's own, with no layout.
$(ECO_BUILD)/lock_filter/netlist/piautos_roc.v: flow/piautos_roc_lock_filter/synth_patch.tcl \
  flow/piautos_roc_lock_filter/settings.tcl flow/piautos_roc/setup.tcl flow/common/session.tcl \
  $(SYNTH_DIR)/piautos_roc/synth.v $(ECO_BUILD)/lock_filter/synth/piautos_roc/synth.v $(call partition_views,views,link_slice)
	@mkdir -p $(@D)
	FLOW_LEVEL=piautos_roc FLOW_BUILD=$(abspath $(@D)) ECO_BASE_NETLIST=$(abspath $(SYNTH_DIR)/piautos_roc/synth.v) \
	  ECO_NETLIST=$(abspath $(ECO_BUILD)/lock_filter/synth/piautos_roc/synth.v) ECO_SYNTH_OUT=$(abspath $@) \
	  $(LAYOUT_ROUTER) -threads 2 -exit flow/piautos_roc_lock_filter/synth_patch.tcl > $(@D)/synth_patch.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/synth_patch.log; exit 1; }
	@grep "^synth_patch:" $(@D)/synth_patch.log

# The ECO netlist against the patched RTL, with release 1.1's synthesis
# stages as hints. Sign-off's equivalence check proves the layout against
# the ECO netlist, which closes the chain from the patched RTL to the
# layout. Read directly against the patched RTL, the layout left 736
# compare points undecided within the checker's budget (R28).
.PHONY: equiv-lock_filter
equiv-lock_filter: $(ECO_BUILD)/lock_filter/netlist/piautos_roc.v
	tclsh tools/eqcheck.tcl piautos_roc $(ECO_BUILD)/lock_filter/netlist/piautos_roc.v $(ECO_BUILD)/lock_filter/eqcheck_netlist \
	  $(SYNTH_DIR)/piautos_roc/stages --rtl $(ECO_BUILD)/lock_filter/src/rtl

# ECO LAYOUT
# The lock filter ECO is a variant of the top's flow that starts from the
# top's final database (release 1.1's layout, rebuilt by the stages above)
# and writes its own: the patched netlist on spares, the touched nets routed
# in a scratch session with every other wire held, the routes spliced in,
# and the final database, extraction and reports. Stages that run the router
# let DRT-9890 through, as the top's routed stages do.
LOCK_FILTER_DIR := $(LAYOUT_BUILD)/piautos_roc_lock_filter
LOCK_FILTER_FLOW := flow/piautos_roc_lock_filter
LOCK_FILTER_COMMON := tools/layout_stage.tcl flow/common/session.tcl flow/piautos_roc/setup.tcl \
  $(LOCK_FILTER_FLOW)/settings.tcl designs/piautos_roc.json constraints/piautos_roc.func.sdc \
  $(TECH_SETTINGS_FILES) $(piautos_roc_VIEWS)
lock_filter_environment = ECO_BASE_DIR=$(abspath $(piautos_roc_DIR)) \
  ECO_BASE_NETLIST=$(abspath $(SYNTH_DIR)/piautos_roc/synth.v) \
  ECO_NETLIST=$(abspath $(ECO_BUILD)/lock_filter/synth/piautos_roc/synth.v)

$(LOCK_FILTER_DIR)/12_patch.inputs: $(LOCK_FILTER_COMMON) $(LOCK_FILTER_FLOW)/patch.tcl \
  $(piautos_roc_DIR)/11_eco.odb $(piautos_roc_DIR)/11_eco_slow.spef $(piautos_roc_DIR)/11_eco_fast.spef \
  $(SYNTH_DIR)/piautos_roc/synth.v $(ECO_BUILD)/lock_filter/synth/piautos_roc/synth.v
	$(layout_hashes)
# The patch stage reads the base's parasitics to rank groups and clock nets,
# and then edits nets that they cover; nothing is timed after the first
# edit, so STA-3192 on those nets is let through.
$(LOCK_FILTER_DIR)/12_patch.odb: private LAYOUT_ROUTER += --allow STA-3192
$(LOCK_FILTER_DIR)/12_patch.odb: $(LOCK_FILTER_DIR)/12_patch.inputs
	$(call layout_run,piautos_roc_lock_filter,$(LOCK_FILTER_FLOW)/patch.tcl,12_patch,$(lock_filter_environment))

$(LOCK_FILTER_DIR)/12_scratch.inputs: $(LOCK_FILTER_COMMON) $(LOCK_FILTER_FLOW)/route.tcl $(LOCK_FILTER_DIR)/12_patch.odb
	$(layout_hashes)
# The scratch session loads no timing, so the global router's notice that it
# routes without slack (GRT-0300, GRT-0301) is let through as well.
$(LOCK_FILTER_DIR)/12_scratch.def: private LAYOUT_ROUTER += --allow DRT-9890 --allow GRT-0300 --allow GRT-0301
$(LOCK_FILTER_DIR)/12_scratch.def: $(LOCK_FILTER_DIR)/12_scratch.inputs
	$(call layout_run,piautos_roc_lock_filter,$(LOCK_FILTER_FLOW)/route.tcl,12_scratch)

$(LOCK_FILTER_DIR)/12_spliced.def: $(LOCK_FILTER_FLOW)/splice_routes.py $(LOCK_FILTER_DIR)/12_scratch.def
	$(LAYOUT_PYTHON) $(LOCK_FILTER_FLOW)/splice_routes.py $(LOCK_FILTER_DIR)/12_patch.def $(LOCK_FILTER_DIR)/12_scratch.def \
	  $(LOCK_FILTER_DIR)/12_lock_filter_routed.txt $(LOCK_FILTER_DIR)/12_lock_filter_neighbours.txt \
	  $(LOCK_FILTER_DIR)/12_lock_filter_tap_nets.txt $@ > $(LOCK_FILTER_DIR)/logs/splice.log 2>&1 \
	  || { rm -f $@; cat $(LOCK_FILTER_DIR)/logs/splice.log; exit 1; }
	@cat $(LOCK_FILTER_DIR)/logs/splice.log

$(LOCK_FILTER_DIR)/12_lock_filter.inputs: $(LOCK_FILTER_COMMON) $(LOCK_FILTER_FLOW)/finish.tcl $(LOCK_FILTER_DIR)/12_spliced.def
	$(layout_hashes)
$(LOCK_FILTER_DIR)/12_lock_filter.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(LOCK_FILTER_DIR)/12_lock_filter.odb: $(LOCK_FILTER_DIR)/12_lock_filter.inputs
	$(call layout_run,piautos_roc_lock_filter,$(LOCK_FILTER_FLOW)/finish.tcl,12_lock_filter)
	@grep "^12_lock_filter:" $(LOCK_FILTER_DIR)/logs/12_lock_filter.log

$(LOCK_FILTER_DIR)/piautos_roc.gds: flow/piautos_roc/gds.py $(LOCK_FILTER_DIR)/12_lock_filter.odb \
  $(LAYOUT_BUILD)/link_slice/link_slice.gds $(LAYOUT_BUILD)/link_slice/views/link_slice.lef
	$(LAYOUT_PYTHON) flow/piautos_roc/gds.py $(LOCK_FILTER_DIR)/12_lock_filter.def \
	  $(LAYOUT_BUILD)/link_slice/views/link_slice.lef $(LAYOUT_BUILD)/link_slice/link_slice.gds \
	  $@ > $(LOCK_FILTER_DIR)/logs/gds.log 2>&1 || { rm -f $@; cat $(LOCK_FILTER_DIR)/logs/gds.log; exit 1; }

.PHONY: eco-lock_filter
eco-lock_filter: $(LOCK_FILTER_DIR)/piautos_roc.gds $(ECO_BUILD)/lock_filter/netlist/piautos_roc.v

# ECO REPORTS
# The wire that the patch added, per link and per net; the load, arrival and
# skew changes on the tapped clock and reset nets in both modes, each stage
# and mode read in a session of its own; the picture of the patch.
LOCK_FILTER_REPORTS := $(LOCK_FILTER_DIR)/reports

$(LOCK_FILTER_REPORTS)/12_lock_filter_wires.txt: $(LOCK_FILTER_FLOW)/wire_report.py $(LOCK_FILTER_DIR)/12_lock_filter.odb
	$(LAYOUT_PYTHON) $(LOCK_FILTER_FLOW)/wire_report.py $(piautos_roc_DIR)/11_eco.def $(LOCK_FILTER_DIR)/12_lock_filter.def \
	  $(LOCK_FILTER_REPORTS)/12_lock_filter_mapping.txt $(LOCK_FILTER_DIR)/12_lock_filter_routed.txt \
	  $(LOCK_FILTER_DIR)/12_lock_filter_neighbours.txt $(LOCK_FILTER_DIR)/12_lock_filter_tap_nets.txt $@

# $(call tap_arrivals,STAGE_DIR,STAGE,MODE,OUTPUT) is one shell command.
tap_arrivals = FLOW_LEVEL=piautos_roc TAP_STAGE_DIR=$(abspath $(1)) TAP_STAGE=$(2) TAP_MODE=$(3) \
  TAP_LIST=$(abspath $(LOCK_FILTER_DIR)/12_lock_filter_taps.txt) TAP_OUT=$(abspath $(4)) \
  $(LAYOUT_ROUTER) -threads 3 -exit $(LOCK_FILTER_FLOW)/tap_arrivals.tcl > $(4).log 2>&1

$(LOCK_FILTER_REPORTS)/12_lock_filter_taps.txt: $(LOCK_FILTER_FLOW)/tap_arrivals.tcl $(LOCK_FILTER_FLOW)/tap_report.py \
  $(LOCK_FILTER_DIR)/12_lock_filter.odb $(piautos_roc_DIR)/11_eco.odb
	@mkdir -p $(LOCK_FILTER_REPORTS)/taps
	@failed=0; pids=""; for mode in func shift; do \
	  $(call tap_arrivals,$(piautos_roc_DIR),11_eco,$$mode,$(LOCK_FILTER_REPORTS)/taps/base_$$mode.txt) & pids="$$pids $$!"; \
	  $(call tap_arrivals,$(LOCK_FILTER_DIR),12_lock_filter,$$mode,$(LOCK_FILTER_REPORTS)/taps/changed_$$mode.txt) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(LOCK_FILTER_REPORTS)/taps/*.log; exit 1; fi
	$(LAYOUT_PYTHON) $(LOCK_FILTER_FLOW)/tap_report.py $@ \
	  func $(LOCK_FILTER_REPORTS)/taps/base_func.txt $(LOCK_FILTER_REPORTS)/taps/changed_func.txt \
	  shift $(LOCK_FILTER_REPORTS)/taps/base_shift.txt $(LOCK_FILTER_REPORTS)/taps/changed_shift.txt

doc/images/piautos_roc_lock_filter.png: $(LOCK_FILTER_FLOW)/picture.tcl $(LOCK_FILTER_DIR)/12_lock_filter.odb
	@mkdir -p doc/images
	cat $(LOCK_FILTER_DIR)/12_lock_filter_routed.txt $(LOCK_FILTER_DIR)/12_lock_filter_neighbours.txt > $(LOCK_FILTER_DIR)/picture_nets.txt
	sed 's/ .*//' $(LOCK_FILTER_DIR)/12_lock_filter_taps.txt >> $(LOCK_FILTER_DIR)/picture_nets.txt
	PICTURE_DEF=$(LOCK_FILTER_DIR)/12_lock_filter.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.0 \
	  PICTURE_CELLS=$(LOCK_FILTER_DIR)/12_lock_filter_cells.txt PICTURE_NETS=$(LOCK_FILTER_DIR)/picture_nets.txt \
	  PICTURE_LEFS="$(KIT_LEFS) $(call partition_lefs,views,$(piautos_roc_PARTITIONS))" \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -gui $(LOCK_FILTER_FLOW)/picture.tcl \
	  > $(LOCK_FILTER_DIR)/logs/picture.log 2>&1

.PHONY: eco-reports-lock_filter
eco-reports-lock_filter: $(LOCK_FILTER_REPORTS)/12_lock_filter_wires.txt $(LOCK_FILTER_REPORTS)/12_lock_filter_taps.txt \
  doc/images/piautos_roc_lock_filter.png

# The liveness paths by link, before and after the patch, each stage in a
# session of its own, and what the patch cost each link against the layout
# note's reach budget of 0.3 ns.
link_slack = FLOW_LEVEL=piautos_roc SLACK_STAGE_DIR=$(abspath $(1)) SLACK_STAGE=$(2) SLACK_REGISTER='$(3)' \
  SLACK_OUT=$(abspath $(4)) $(LAYOUT_ROUTER) -threads 3 -exit $(LOCK_FILTER_FLOW)/link_slack.tcl > $(4).log 2>&1

$(LOCK_FILTER_REPORTS)/12_lock_filter_link_slack.txt: $(LOCK_FILTER_FLOW)/link_slack.tcl $(LOCK_FILTER_DIR)/12_lock_filter.odb \
  $(piautos_roc_DIR)/11_eco.odb
	@mkdir -p $(LOCK_FILTER_REPORTS)/taps
	@$(call link_slack,$(piautos_roc_DIR),11_eco,link_locked_q\[%d\]$$_DFF_PN0_,$(LOCK_FILTER_REPORTS)/taps/slack_base.txt) & base=$$!; \
	$(call link_slack,$(LOCK_FILTER_DIR),12_lock_filter,link_locked_filtered_q\[%d\]$$_DFF_PN0_,$(LOCK_FILTER_REPORTS)/taps/slack_changed.txt); \
	changed=$$?; wait $$base && [ $$changed -eq 0 ] || { tail -5 $(LOCK_FILTER_REPORTS)/taps/slack_*.log; exit 1; }
	@paste -d' ' $(LOCK_FILTER_REPORTS)/taps/slack_base.txt $(LOCK_FILTER_REPORTS)/taps/slack_changed.txt \
	  | awk 'NR == 1 { print "link base_setup_slow base_hold_fast setup_slow hold_fast setup_cost within_0.3_ns"; next } \
	    { cost = $$2 - $$5; print $$1, $$2, $$3, $$5, $$6, sprintf("%.3f", cost), (cost <= 0.3 ? "yes" : "no") }' > $@
	@awk 'NR > 1 && $$7 == "no" { bad++ } END { print "link slack: " NR - 1 " links, " bad + 0 " beyond the reach budget" }' $@

eco-reports-lock_filter: $(LOCK_FILTER_REPORTS)/12_lock_filter_link_slack.txt
