# SETTINGS
LAYOUT_BUILD ?= build/flow
LAYOUT_THREADS ?= 6
LAYOUT_ROUTER ?= laypnr
LAYOUT_VIEWER ?= openroad
TECH_SETTINGS_FILES ?= $(TECH_DIR)/settings.tcl $(TECH_DIR)/layer_rc.tcl
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

SLICE_VIEWS := $(LAYOUT_BUILD)/link_slice/abstract
SLICE_VIEW_FILES := $(SLICE_VIEWS)/link_slice.lef $(SLICE_VIEWS)/link_slice_slow.lib $(SLICE_VIEWS)/link_slice_fast.lib

# INPUTS BY CONTENT
# A stage depends on a list of its inputs' hashes, which is rewritten only
# when a hash changes. A script edited back and forth, or a database written
# again with the same content, then starts nothing.
define layout_hashes
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_run,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
define layout_run
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	@echo "layout: $(1) $(3)"
	@$(4) FLOW_LEVEL=$(1) FLOW_SCRIPT=$(2) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_BUILD=$(abspath $(LAYOUT_BUILD)/$(1)) \
	  $(LAYOUT_ROUTER) --no-guess -threads $(LAYOUT_THREADS) -exit tools/layout_stage.tcl \
	  > $(LAYOUT_BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(LAYOUT_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# STAGES OF ONE LEVEL
# $(call layout_level,LEVEL,EXTRA_INPUTS). Each stage reads the database of
# the one before; the placement stage also writes 5_global and 6_scan.
define layout_level
$(1)_DIR := $(LAYOUT_BUILD)/$(1)
$(1)_COMMON := tools/layout_stage.tcl flow/common/session.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc $(TECH_SETTINGS_FILES) $(2)

$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_COMMON) flow/$(1)/floorplan.tcl build/synth/$(1)/synth.v
	$$(layout_hashes)
$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	$$(call layout_run,$(1),flow/$(1)/floorplan.tcl,1_floorplan)

$$($(1)_DIR)/2_scan.inputs: $$($(1)_COMMON) flow/scan/insert_scan.tcl $$($(1)_DIR)/1_floorplan.odb
	$$(layout_hashes)
$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.inputs
	$$(call layout_run,$(1),flow/scan/insert_scan.tcl,2_scan)

$$($(1)_DIR)/3_pdn.inputs: $$($(1)_COMMON) flow/$(1)/pdn.tcl $$($(1)_DIR)/2_scan.odb
	$$(layout_hashes)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.inputs
	$$(call layout_run,$(1),flow/$(1)/pdn.tcl,3_pdn)

$$($(1)_DIR)/4_pins.inputs: $$($(1)_COMMON) flow/$(1)/pins.tcl $$($(1)_DIR)/3_pdn.odb
	$$(layout_hashes)
$$($(1)_DIR)/4_pins.odb: $$($(1)_DIR)/4_pins.inputs
	$$(call layout_run,$(1),flow/$(1)/pins.tcl,4_pins)

$$($(1)_DIR)/7_place.inputs: $$($(1)_COMMON) flow/$(1)/place.tcl flow/scan/stitch_chains.tcl \
  $$($(1)_DIR)/4_pins.odb
	$$(layout_hashes)
$$($(1)_DIR)/7_place.odb: $$($(1)_DIR)/7_place.inputs
	$$(call layout_run,$(1),flow/$(1)/place.tcl,7_place)

$$($(1)_DIR)/8_global_route.inputs: $$($(1)_COMMON) flow/common/global_route.tcl $$($(1)_DIR)/7_place.odb
	$$(layout_hashes)
$$($(1)_DIR)/8_global_route.odb: $$($(1)_DIR)/8_global_route.inputs
	$$(call layout_run,$(1),flow/common/global_route.tcl,8_global_route)

.PHONY: floorplan-$(1) place-$(1) global-route-$(1) check-floorplan-$(1)
floorplan-$(1): $$($(1)_DIR)/4_pins.odb
place-$(1): $$($(1)_DIR)/7_place.odb
global-route-$(1): $$($(1)_DIR)/8_global_route.odb

check-floorplan-$(1): $$($(1)_DIR)/7_place.odb
	for stage in $(if $(2),7_place,5_global 7_place); do \
	  FLOW_LEVEL=$(1) CHECK_DIR=$$(abspath $$($(1)_DIR)) CHECK_STAGE=$$$$stage \
	  CHECK_LEFS="$$(KIT_LEFS) $(if $(2),$$(abspath $(SLICE_VIEWS)/link_slice.lef))" \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl || exit 1; done
endef

$(eval $(call layout_level,link_slice,))
$(eval $(call layout_level,piautos_roc,$(SLICE_VIEW_FILES)))

# SLICE VIEWS
# Each corner's timing view is written in a session of its own.
$(SLICE_VIEWS)/abstract.inputs: $(link_slice_COMMON) flow/link_slice/abstract.tcl $(link_slice_DIR)/7_place.odb
	$(layout_hashes)
$(SLICE_VIEWS)/link_slice_fast.lib: $(SLICE_VIEWS)/abstract.inputs
	$(call layout_run,link_slice,flow/link_slice/abstract.tcl,abstract_fast,ABSTRACT_CORNER=fast)
$(SLICE_VIEWS)/link_slice.lef $(SLICE_VIEWS)/link_slice_slow.lib &: $(SLICE_VIEWS)/abstract.inputs
	$(call layout_run,link_slice,flow/link_slice/abstract.tcl,abstract_slow,ABSTRACT_CORNER=slow)

.PHONY: abstract-link_slice
abstract-link_slice: $(SLICE_VIEW_FILES)

# OUTLINE
.PHONY: outline
outline: $(link_slice_DIR)/2_scan.odb build/synth/piautos_roc/synth.v
	@FLOW_LEVEL=link_slice FLOW_BUILD=$(abspath $(link_slice_DIR)) TOP_NETLIST=$(abspath build/synth/piautos_roc/synth.v) \
	  $(LAYOUT_ROUTER) -threads $(LAYOUT_THREADS) -exit flow/common/outline.tcl 2>&1 | sed -n '/^outline:/,$$p'

# PICTURES
doc/images/%_placed.png: $(LAYOUT_BUILD)/%/7_place.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_BUILD)/$*/7_place.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$(if $(filter link_slice,$*),1.0,2.5) $(if $(filter piautos_roc,$*),PICTURE_DENSITY=1) \
	  PICTURE_LEFS="$(KIT_LEFS) $(if $(filter piautos_roc,$*),$(abspath $(SLICE_VIEWS)/link_slice.lef))" \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -gui flow/common/picture.tcl > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1

.PHONY: layout-pictures
layout-pictures: doc/images/link_slice_placed.png doc/images/piautos_roc_placed.png

# FLOORPLAN CHECK ON A BAD CASE
# The check must reject a slice whose SRAM is turned and which has a cell in
# an SRAM halo and a pin on the wrong edge.
.PHONY: check-floorplan-bad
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

.PHONY: layout check-floorplan
layout: global-route-link_slice abstract-link_slice global-route-piautos_roc
check-floorplan: check-floorplan-link_slice check-floorplan-bad

# CLOCK TREE, ROUTING AND GDS OF THE SLICE
$(link_slice_DIR)/9_cts.inputs: $(link_slice_COMMON) flow/link_slice/cts.tcl $(link_slice_DIR)/7_place.odb
	$(layout_hashes)
$(link_slice_DIR)/9_cts.odb: $(link_slice_DIR)/9_cts.inputs
	$(call layout_run,link_slice,flow/link_slice/cts.tcl,9_cts)

.PHONY: cts-link_slice
cts-link_slice: $(link_slice_DIR)/9_cts.odb

$(link_slice_DIR)/10_route.inputs: $(link_slice_COMMON) flow/link_slice/route.tcl $(link_slice_DIR)/9_cts.odb
	$(layout_hashes)
# The router names the LEF rules that it does not hold (DRT-9890): density,
# which the fill and the DRC deck cover, current density, and the preferred
# via enclosures. They are let through.
$(link_slice_DIR)/10_route.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(link_slice_DIR)/10_route.odb: $(link_slice_DIR)/10_route.inputs
	$(call layout_run,link_slice,flow/link_slice/route.tcl,10_route)

.PHONY: route-link_slice
route-link_slice: $(link_slice_DIR)/10_route.odb

$(link_slice_DIR)/11_eco.inputs: $(link_slice_COMMON) flow/link_slice/eco.tcl $(link_slice_DIR)/10_route.odb
	$(layout_hashes)
$(link_slice_DIR)/11_eco.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(link_slice_DIR)/11_eco.odb: $(link_slice_DIR)/11_eco.inputs
	$(call layout_run,link_slice,flow/link_slice/eco.tcl,11_eco)

.PHONY: eco-link_slice
eco-link_slice: $(link_slice_DIR)/11_eco.odb

# SLICE GDS
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(link_slice_DIR)/link_slice.gds: flow/link_slice/gds.py $(link_slice_DIR)/11_eco.odb
	@mkdir -p $(link_slice_DIR)/logs
	$(LAYOUT_PYTHON) flow/link_slice/gds.py $(link_slice_DIR)/11_eco.def $@ > $(link_slice_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; cat $(link_slice_DIR)/logs/gds.log; exit 1; }

.PHONY: gds-link_slice
gds-link_slice: $(link_slice_DIR)/link_slice.gds

# ROUTED SLICE VIEWS
# The same views as above, from the final database and its extracted
# parasitics, one corner a session.
ROUTED_VIEWS := $(link_slice_DIR)/views
ROUTED_VIEW_FILES := $(ROUTED_VIEWS)/link_slice.lef $(ROUTED_VIEWS)/link_slice_slow.lib $(ROUTED_VIEWS)/link_slice_fast.lib
routed_view_environment = ABSTRACT_STAGE=11_eco ABSTRACT_DIR=$(abspath $(ROUTED_VIEWS)) \
  ABSTRACT_SPEF=$(abspath $(link_slice_DIR)/11_eco_$(1).spef) ABSTRACT_CORNER=$(1)

$(ROUTED_VIEWS)/views.inputs: $(link_slice_COMMON) flow/link_slice/abstract.tcl $(link_slice_DIR)/11_eco.odb
	$(layout_hashes)
$(ROUTED_VIEWS)/link_slice_fast.lib: $(ROUTED_VIEWS)/views.inputs
	$(call layout_run,link_slice,flow/link_slice/abstract.tcl,views_fast,$(call routed_view_environment,fast))
$(ROUTED_VIEWS)/link_slice.lef $(ROUTED_VIEWS)/link_slice_slow.lib &: $(ROUTED_VIEWS)/views.inputs
	$(call layout_run,link_slice,flow/link_slice/abstract.tcl,views_slow,$(call routed_view_environment,slow))

.PHONY: views-link_slice
views-link_slice: $(ROUTED_VIEW_FILES)

# ROUTED PICTURE
doc/images/link_slice_routed.png: $(link_slice_DIR)/11_eco.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(link_slice_DIR)/11_eco.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.0 \
	  PICTURE_LEFS="$(KIT_LEFS)" QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -gui flow/common/picture.tcl \
	  > $(link_slice_DIR)/logs/picture_routed.log 2>&1

.PHONY: final-link_slice
final-link_slice: gds-link_slice views-link_slice doc/images/link_slice_routed.png

# TOP ON THE ROUTED SLICE
# From the floorplan on, the top reads the routed slice's views: its tree
# balances against the slice's clock latency, and antenna repair needs the
# gate areas of the slice's inputs.
$(foreach stage,1_floorplan 2_scan 3_pdn 4_pins 7_place 8_global_route,$(piautos_roc_DIR)/$(stage).inputs): $(ROUTED_VIEW_FILES)

# CLOCK TREE, ROUTING AND GDS OF THE TOP
$(piautos_roc_DIR)/9_cts.inputs: $(piautos_roc_COMMON) $(ROUTED_VIEW_FILES) flow/piautos_roc/cts.tcl \
  $(piautos_roc_DIR)/7_place.odb
	$(layout_hashes)
$(piautos_roc_DIR)/9_cts.odb: $(piautos_roc_DIR)/9_cts.inputs
	$(call layout_run,piautos_roc,flow/piautos_roc/cts.tcl,9_cts)

# Hold under the shift constraints, in a session of its own so that no
# functional constraint stays behind.
$(piautos_roc_DIR)/9_shift.inputs: $(piautos_roc_COMMON) $(ROUTED_VIEW_FILES) constraints/piautos_roc.shift.sdc \
  flow/piautos_roc/shift_hold.tcl $(piautos_roc_DIR)/9_cts.odb
	$(layout_hashes)
$(piautos_roc_DIR)/9_shift.odb: $(piautos_roc_DIR)/9_shift.inputs
	$(call layout_run,piautos_roc,flow/piautos_roc/shift_hold.tcl,9_shift)

$(piautos_roc_DIR)/10_route.inputs: $(piautos_roc_COMMON) $(ROUTED_VIEW_FILES) flow/piautos_roc/route.tcl \
  $(piautos_roc_DIR)/9_shift.odb
	$(layout_hashes)
$(piautos_roc_DIR)/10_route.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(piautos_roc_DIR)/10_route.odb: $(piautos_roc_DIR)/10_route.inputs
	$(call layout_run,piautos_roc,flow/piautos_roc/route.tcl,10_route)

# ECO on the routed top: hold under the shift constraints, then setup and
# hold under the functional ones, each round in a session of its own.
$(piautos_roc_DIR)/11_shift.inputs: $(piautos_roc_COMMON) $(ROUTED_VIEW_FILES) constraints/piautos_roc.shift.sdc \
  flow/piautos_roc/eco.tcl $(piautos_roc_DIR)/10_route.odb
	$(layout_hashes)
$(piautos_roc_DIR)/11_shift.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(piautos_roc_DIR)/11_shift.odb: $(piautos_roc_DIR)/11_shift.inputs
	$(call layout_run,piautos_roc,flow/piautos_roc/eco.tcl,11_shift,ECO_MODE=shift)

$(piautos_roc_DIR)/11_eco.inputs: $(piautos_roc_COMMON) $(ROUTED_VIEW_FILES) flow/piautos_roc/eco.tcl \
  $(piautos_roc_DIR)/11_shift.odb
	$(layout_hashes)
$(piautos_roc_DIR)/11_eco.odb: private LAYOUT_ROUTER += --allow DRT-9890
$(piautos_roc_DIR)/11_eco.odb: $(piautos_roc_DIR)/11_eco.inputs
	$(call layout_run,piautos_roc,flow/piautos_roc/eco.tcl,11_eco,ECO_MODE=func)

$(piautos_roc_DIR)/piautos_roc.gds: flow/piautos_roc/gds.py $(piautos_roc_DIR)/11_eco.odb \
  $(link_slice_DIR)/link_slice.gds $(ROUTED_VIEWS)/link_slice.lef
	$(LAYOUT_PYTHON) flow/piautos_roc/gds.py $(piautos_roc_DIR)/11_eco.def $(ROUTED_VIEWS)/link_slice.lef \
	  $(link_slice_DIR)/link_slice.gds $@ > $(piautos_roc_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; cat $(piautos_roc_DIR)/logs/gds.log; exit 1; }

doc/images/piautos_roc_routed.png: $(piautos_roc_DIR)/11_eco.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(piautos_roc_DIR)/11_eco.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=2.5 \
	  PICTURE_LEFS="$(KIT_LEFS) $(abspath $(ROUTED_VIEWS)/link_slice.lef)" \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -gui flow/common/picture.tcl \
	  > $(piautos_roc_DIR)/logs/picture_routed.log 2>&1

.PHONY: cts-piautos_roc route-piautos_roc eco-piautos_roc gds-piautos_roc top-final
cts-piautos_roc: $(piautos_roc_DIR)/9_cts.odb
route-piautos_roc: $(piautos_roc_DIR)/10_route.odb
eco-piautos_roc: $(piautos_roc_DIR)/11_eco.odb
gds-piautos_roc: $(piautos_roc_DIR)/piautos_roc.gds
top-final: gds-piautos_roc doc/images/piautos_roc_routed.png

# TYPICAL SLICE VIEW
# For the top's sign-off, which times clock slew and power at the typical
# corner.
TOP_SLICE_TYPICAL := $(piautos_roc_DIR)/slice_views/link_slice_typ.lib
$(TOP_SLICE_TYPICAL): flow/piautos_roc/slice_typical.tcl flow/piautos_roc/setup.tcl flow/common/session.tcl \
  $(link_slice_DIR)/11_eco.odb $(ROUTED_VIEWS)/link_slice.lef
	$(call layout_run,piautos_roc,flow/piautos_roc/slice_typical.tcl,slice_typical)

top-final: $(TOP_SLICE_TYPICAL)
