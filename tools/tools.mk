TOOLS_NEEDED := gatesyn laypnr eqcheck poppy

BUILD ?= build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
LAYOUT_BUILD ?= $(BUILD)/flow
PLACE_STAGE ?= 7_place
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: tech $(addprefix synth-,$(LEVELS)) FORCE
.PRECIOUS: $(SYNTH_DIR)/%/inputs.hash $(SYNTH_DIR)/%/synth.v
FORCE:

# CONTENT STAMPS
# A stamp is rewritten only when the names or contents of its inputs change,
# so a file that is touched but not changed rebuilds nothing.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# DESIGN FILES
# $(call design_names,LEVEL,KEY) gives the names under a key of the level's
# design file, a list of names or of objects with a port. A level's
# partitions are hardened on their own and placed by it as blocks.
design_names = $(shell python3 -c "import json; value = json.load(open('designs/$(1).json')).get('$(2)') or []; \
  value = value if isinstance(value, list) else [value]; print(' '.join(v['port'] if isinstance(v, dict) else v for v in value))")
$(foreach level,$(LEVELS),$(eval $(level)_PARTITIONS := $(call design_names,$(level),partitions)))
PARTITION_LEVELS := $(sort $(foreach level,$(LEVELS),$($(level)_PARTITIONS)))
TOP_LEVELS := $(filter-out $(PARTITION_LEVELS),$(LEVELS))

# TECHNOLOGY SET-UP
TECH_INPUTS := flow/tech/make_tech.tcl \
  $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/config.mk \
  $(PLATFORM)/rcx_patterns.rules

$(TECH_DIR)/inputs.hash: $(TECH_INPUTS) FORCE
	$(stamp_inputs)

$(TECH_DIR)/settings.tcl: $(TECH_DIR)/inputs.hash
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)

tech: $(TECH_DIR)/settings.tcl

# The set-up writes these files in the same run as settings.tcl.
$(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/synthesis_dont_use.txt $(TECH_DIR)/dont_use.txt: $(TECH_DIR)/settings.tcl ;

# SYNTHESIS
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) \
  $(TECH_DIR)/settings.tcl $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/synthesis_dont_use.txt

$(SYNTH_DIR)/%/inputs.hash: $(SYNTH_INPUTS) designs/%.json constraints/%.func.sdc FORCE
	$(stamp_inputs)

synth_options = $(addprefix -reset ,$(call design_names,$(1),reset) $(call design_names,$(1),more_resets)) \
  $(addprefix -blackbox ,$($(1)_PARTITIONS))

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.hash
	@echo "synthesis of $* into $(@D)"
	@gatesyn tools/synth.tcl $* $(@D) $(call synth_options,$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

# EQUIVALENCE
# The synthesized netlist is proved with the stages of its own run as hints.
# A placed design is read from its DEF and carries stitched scan chains, so
# its scan outputs are left out of the comparison. Partitions are read from
# their placed layout views.
EQCHECK_SYNTH := $(addprefix equiv-,$(LEVELS))
EQCHECK_PLACE := $(addprefix equiv-place-,$(LEVELS))
.PHONY: $(EQCHECK_SYNTH) $(EQCHECK_PLACE)

$(EQCHECK_SYNTH): equiv-%: $(SYNTH_DIR)/%/synth.v
	tclsh tools/eqcheck.tcl $* $< $(SYNTH_DIR)/$*/eqcheck $(SYNTH_DIR)/$*/stages

$(EQCHECK_PLACE): equiv-place-%: $(LAYOUT_BUILD)/%/$(PLACE_STAGE).odb
	tclsh tools/eqcheck.tcl $* $(basename $<).def $(SYNTH_DIR)/$*/eqcheck_place --scan \
	  $(foreach partition,$($*_PARTITIONS),--lef $(LAYOUT_BUILD)/$(partition)/abstract/$(partition).lef)
