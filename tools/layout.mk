# SETTINGS
LAYOUT_BUILD ?= build/flow
LAYOUT_THREADS ?= 6
LAYOUT_ROUTER ?= laypnr
LAYOUT_VIEWER ?= openroad
TECH_SETTINGS_FILES ?= $(TECH_DIR)/settings.tcl $(TECH_DIR)/layer_rc.tcl
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# SETTINGS BY LEVEL
# A level's partitions come from its design file. The Makefile sets where a
# level differs from these defaults:
#   LEVEL_AFTER_CTS             stages between the clock tree and routing, STAGE:SCRIPT
#   LEVEL_ECO_ROUNDS            ECO rounds by mode, in order; the last writes 11_eco
#   LEVEL_CHECK_STAGES          stages held to the floorplan
#   LEVEL_PICTURE_RESOLUTION    and LEVEL_PICTURE_DENSITY for the pictures
$(foreach level,$(LEVELS), \
  $(eval $(level)_ECO_ROUNDS ?= func) \
  $(eval $(level)_CHECK_STAGES ?= 5_global 7_place) \
  $(eval $(level)_PICTURE_RESOLUTION ?= 1.0))

# PARTITION VIEWS
# A partition's placed views (abstract/) and routed views (views/): its LEF
# and a timing view for each corner.
partition_views = $(foreach partition,$(2),$(addprefix $(LAYOUT_BUILD)/$(partition)/$(1)/$(partition), \
  .lef _slow.lib _fast.lib))
partition_lefs = $(foreach partition,$(2),$(abspath $(LAYOUT_BUILD)/$(partition)/$(1)/$(partition).lef))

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

# A stage that the router writes names the LEF rules that it does not hold
# (DRT-9890): density, which the fill and the DRC deck cover, current
# density, and the preferred via enclosures. They are let through.
# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS[,ENVIRONMENT[,ROUTED]])
define layout_stage
$$($(1)_DIR)/$(2).inputs: $$($(1)_COMMON) $(3) $(4)
	$$(layout_hashes)
$(if $(6),$$($(1)_DIR)/$(2).odb: private LAYOUT_ROUTER += --allow DRT-9890)
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).inputs
	$$(call layout_run,$(1),$(3),$(2),$(5))
endef

# ECO ROUNDS
# $(call eco_rounds,LEVEL,MODES,FROM_STAGE) chains the rounds, each reading
# the stage before it.
eco_stage = $(if $(2),11_$(1),11_eco)
define eco_rounds
$(if $(2),$(eval $(call layout_stage,$(1),$(call eco_stage,$(firstword $(2)),$(wordlist 2,9,$(2))),flow/common/eco.tcl, \
  flow/$(1)/eco.tcl $(wildcard constraints/$(1).$(firstword $(2)).sdc) $($(1)_DIR)/$(3).odb, \
  ECO_MODE=$(firstword $(2)) ECO_FROM=$(3) ECO_TO=$(call eco_stage,$(firstword $(2)),$(wordlist 2,9,$(2))),routed)) \
  $(call eco_rounds,$(1),$(wordlist 2,9,$(2)),$(call eco_stage,$(firstword $(2)),$(wordlist 2,9,$(2)))))
endef

# STAGES AFTER THE CLOCK TREE
# $(call after_cts,LEVEL,STAGE:SCRIPT...,FROM_STAGE) chains the stages and
# gives the last one.
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = $(word 2,$(subst :, ,$(1)))
define after_cts
$(if $(2),$(eval $(call layout_stage,$(1),$(call stage_name,$(firstword $(2))),$(call stage_script,$(firstword $(2))),$(wildcard constraints/$(1).*.sdc) $($(1)_DIR)/$(3).odb))$(call after_cts,$(1),$(wordlist 2,9,$(2)),$(call stage_name,$(firstword $(2)))),$(3))
endef

# STAGES OF ONE LEVEL
# Each stage reads the database of the one before; the placement stage also
# writes 5_global and 6_scan, and the route stage 10_pre_route. A level
# with partitions reads their views from the floorplan on.
define layout_level
$(1)_DIR := $(LAYOUT_BUILD)/$(1)
$(1)_VIEWS := $(call partition_views,abstract,$($(1)_PARTITIONS)) $(call partition_views,views,$($(1)_PARTITIONS))
$(1)_COMMON := tools/layout_stage.tcl flow/common/session.tcl flow/common/constant_nets.tcl flow/$(1)/setup.tcl designs/$(1).json \
  constraints/$(1).func.sdc $(TECH_SETTINGS_FILES) $$($(1)_VIEWS)

$$(eval $$(call layout_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,build/synth/$(1)/synth.v))
$$(eval $$(call layout_stage,$(1),2_scan,flow/scan/insert_scan.tcl,$$($(1)_DIR)/1_floorplan.odb))
$$(eval $$(call layout_stage,$(1),3_pdn,flow/$(1)/pdn.tcl,$$($(1)_DIR)/2_scan.odb))
$$(eval $$(call layout_stage,$(1),4_pins,flow/$(1)/pins.tcl,$$($(1)_DIR)/3_pdn.odb))
$$(eval $$(call layout_stage,$(1),7_place,flow/$(1)/place.tcl,flow/scan/stitch_chains.tcl flow/common/reset_tree.tcl flow/common/spares.tcl $$($(1)_DIR)/4_pins.odb))
$$(eval $$(call layout_stage,$(1),8_global_route,flow/common/global_route.tcl,$$($(1)_DIR)/7_place.odb))
$$(eval $$(call layout_stage,$(1),9_cts,flow/$(1)/cts.tcl,$$($(1)_DIR)/7_place.odb))
$(1)_ROUTE_FROM := $$(strip $$(call after_cts,$(1),$$($(1)_AFTER_CTS),9_cts))
$$(eval $$(call layout_stage,$(1),10_route,flow/$(1)/route.tcl,$$($(1)_DIR)/$$($(1)_ROUTE_FROM).odb,,routed))
$$(call eco_rounds,$(1),$$($(1)_ECO_ROUNDS),10_route)

# GDS
# The level's script merges the routed GDS of its partitions, given after
# the DEF as pairs of LEF and GDS.
$$($(1)_DIR)/$(1).gds: flow/$(1)/gds.py $$($(1)_DIR)/11_eco.odb \
  $(foreach partition,$($(1)_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/$(partition).gds $(LAYOUT_BUILD)/$(partition)/views/$(partition).lef)
	@mkdir -p $$($(1)_DIR)/logs
	$$(LAYOUT_PYTHON) flow/$(1)/gds.py $$($(1)_DIR)/11_eco.def \
	  $(foreach partition,$($(1)_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/views/$(partition).lef $(LAYOUT_BUILD)/$(partition)/$(partition).gds) \
	  $$@ > $$($(1)_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $$@; cat $$($(1)_DIR)/logs/gds.log; exit 1; }

# ROUTED PICTURE
doc/images/$(1)_routed.png: $$($(1)_DIR)/11_eco.odb
	@mkdir -p doc/images
	PICTURE_DEF=$$($(1)_DIR)/11_eco.def PICTURE_PNG=$$(abspath $$@) PICTURE_RESOLUTION=$$($(1)_PICTURE_RESOLUTION) \
	  PICTURE_LEFS="$$(KIT_LEFS) $(call partition_lefs,views,$($(1)_PARTITIONS))" \
	  QT_QPA_PLATFORM=offscreen $$(LAYOUT_VIEWER) -no_init -gui flow/common/picture.tcl \
	  > $$($(1)_DIR)/logs/picture_routed.log 2>&1

# FLOORPLAN CHECK
check-floorplan-$(1): $$($(1)_DIR)/7_place.odb
	for stage in $$($(1)_CHECK_STAGES); do \
	  FLOW_LEVEL=$(1) CHECK_DIR=$$(abspath $$($(1)_DIR)) CHECK_STAGE=$$$$stage \
	  CHECK_LEFS="$$(KIT_LEFS) $(call partition_lefs,abstract,$($(1)_PARTITIONS))" \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl || exit 1; done

.PHONY: floorplan-$(1) place-$(1) global-route-$(1) check-floorplan-$(1) cts-$(1) route-$(1) eco-$(1) gds-$(1) final-$(1)
floorplan-$(1): $$($(1)_DIR)/4_pins.odb
place-$(1): $$($(1)_DIR)/7_place.odb
global-route-$(1): $$($(1)_DIR)/8_global_route.odb
cts-$(1): $$($(1)_DIR)/9_cts.odb
route-$(1): $$($(1)_DIR)/10_route.odb
eco-$(1): $$($(1)_DIR)/11_eco.odb
gds-$(1): $$($(1)_DIR)/$(1).gds
final-$(1): gds-$(1) doc/images/$(1)_routed.png
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# VIEWS OF A PARTITION
# Each corner's timing view is written in a session of its own, from the
# placed database, and again from the final one with its extracted
# parasitics.
routed_view_environment = ABSTRACT_STAGE=11_eco ABSTRACT_DIR=$(abspath $(LAYOUT_BUILD)/$(1)/views) \
  ABSTRACT_SPEF=$(abspath $(LAYOUT_BUILD)/$(1)/11_eco_$(2).spef) ABSTRACT_CORNER=$(2)

define partition_level
$$($(1)_DIR)/abstract/abstract.inputs: $$($(1)_COMMON) flow/common/abstract.tcl $$($(1)_DIR)/7_place.odb
	$$(layout_hashes)
$$($(1)_DIR)/abstract/$(1)_fast.lib: $$($(1)_DIR)/abstract/abstract.inputs
	$$(call layout_run,$(1),flow/common/abstract.tcl,abstract_fast,ABSTRACT_CORNER=fast)
$$($(1)_DIR)/abstract/$(1).lef $$($(1)_DIR)/abstract/$(1)_slow.lib &: $$($(1)_DIR)/abstract/abstract.inputs
	$$(call layout_run,$(1),flow/common/abstract.tcl,abstract_slow,ABSTRACT_CORNER=slow)

$$($(1)_DIR)/views/views.inputs: $$($(1)_COMMON) flow/common/abstract.tcl $$($(1)_DIR)/11_eco.odb
	$$(layout_hashes)
$$($(1)_DIR)/views/$(1)_fast.lib: $$($(1)_DIR)/views/views.inputs
	$$(call layout_run,$(1),flow/common/abstract.tcl,views_fast,$$(call routed_view_environment,$(1),fast))
$$($(1)_DIR)/views/$(1).lef $$($(1)_DIR)/views/$(1)_slow.lib &: $$($(1)_DIR)/views/views.inputs
	$$(call layout_run,$(1),flow/common/abstract.tcl,views_slow,$$(call routed_view_environment,$(1),slow))

.PHONY: abstract-$(1) views-$(1)
abstract-$(1): $(call partition_views,abstract,$(1))
views-$(1): $(call partition_views,views,$(1))
final-$(1): views-$(1)
endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_level,$(level))))

# TYPICAL VIEWS OF THE PARTITIONS
# For the sign-off of the level above, which times clock slew and power at
# the typical corner. The view is written in the partition's own session.
define typical_view
$$($(1)_DIR)/slice_views/$(2)_typ.lib: flow/common/typical_view.tcl flow/$(2)/setup.tcl flow/common/session.tcl \
  $$($(2)_DIR)/11_eco.odb $$($(2)_DIR)/views/$(2).lef
	$$(call layout_run,$(2),flow/common/typical_view.tcl,typical_view,TYPICAL_VIEW=$$(abspath $$@))

final-$(1): $$($(1)_DIR)/slice_views/$(2)_typ.lib
endef

$(foreach level,$(LEVELS),$(foreach partition,$($(level)_PARTITIONS),$(eval $(call typical_view,$(level),$(partition)))))

# PLACED PICTURES
doc/images/%_placed.png: $(LAYOUT_BUILD)/%/7_place.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_BUILD)/$*/7_place.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$($*_PICTURE_RESOLUTION) $(if $($*_PICTURE_DENSITY),PICTURE_DENSITY=1) \
	  PICTURE_LEFS="$(KIT_LEFS) $(call partition_lefs,abstract,$($*_PARTITIONS))" \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -gui flow/common/picture.tcl > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1

# ALL LEVELS
# The top levels are those that no other level places.
.PHONY: layout layout-pictures top-final
layout: $(addprefix global-route-,$(LEVELS)) $(addprefix abstract-,$(PARTITION_LEVELS))
layout-pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png)
top-final: $(addprefix final-,$(TOP_LEVELS))

# METAL FILL
# The fill script reads a level's streamed GDS, with the filled GDS of each
# partition, and writes the filled GDS and the metal fill as boxes, which
# the fill stage puts into the database for sign-off's DEF. TopMetal2 gets
# no fill, because the slice leaves it to the top and the top's own covers
# 44% of its outline (run R36). A level's own options of the script stand
# in LEVEL_FILL_OPTIONS.
FILL_METALS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_MACRO_LEFS := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

define metal_fill
$$($(1)_DIR)/$(1)_filled.gds $$($(1)_DIR)/fill_boxes.txt &: flow/common/metal_fill.py $$($(1)_DIR)/$(1).gds \
  $(foreach partition,$($(1)_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/$(partition)_filled.gds $(LAYOUT_BUILD)/$(partition)/views/$(partition).lef)
	@mkdir -p $$($(1)_DIR)/logs
	$$(LAYOUT_PYTHON) flow/common/metal_fill.py $$($(1)_DIR)/$(1).gds $(1) $$($(1)_DIR)/$(1)_filled.gds $$($(1)_DIR)/fill_boxes.txt \
	  --metals $$(or $$($(1)_FILL_METALS),$$(FILL_METALS)) --activ $$(addprefix --macro-lef ,$$(FILL_MACRO_LEFS)) $$($(1)_FILL_OPTIONS) \
	  $(foreach partition,$($(1)_PARTITIONS),--macro-lef $(LAYOUT_BUILD)/$(partition)/views/$(partition).lef \
	  --partition $(partition)=$(LAYOUT_BUILD)/$(partition)/$(partition)_filled.gds) \
	  > $$($(1)_DIR)/logs/metal_fill.log 2>&1 \
	  || { rm -f $$($(1)_DIR)/$(1)_filled.gds $$($(1)_DIR)/fill_boxes.txt; tail -n 30 $$($(1)_DIR)/logs/metal_fill.log; exit 1; }

$$(eval $$(call layout_stage,$(1),12_fill,flow/common/fill.tcl,$$($(1)_DIR)/11_eco.odb $$($(1)_DIR)/fill_boxes.txt, \
  FILL_BOXES=$$(abspath $$($(1)_DIR)/fill_boxes.txt)))

.PHONY: fill-$(1)
fill-$(1): $$($(1)_DIR)/$(1)_filled.gds $$($(1)_DIR)/12_fill.odb
final-$(1): fill-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call metal_fill,$(level))))
