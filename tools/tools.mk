TOOLS_NEEDED := gatesyn laypnr eqcheck poppy

BUILD ?= build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
LAYOUT_BUILD ?= $(BUILD)/flow
PLACE_STAGE ?= 7_place
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: tech synth-link_slice synth-piautos_roc FORCE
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

$(SYNTH_DIR)/%/inputs.hash: $(SYNTH_INPUTS) constraints/%.func.sdc FORCE
	$(stamp_inputs)

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.hash
	@echo "synthesis of $* into $(@D)"
	@gatesyn tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true

synth-link_slice: $(SYNTH_DIR)/link_slice/synth.v
synth-piautos_roc: $(SYNTH_DIR)/piautos_roc/synth.v

# EQUIVALENCE
# The synthesized netlist is proved with the stages of its own run as hints.
# A placed design is read from its DEF and carries stitched scan chains, so
# its scan outputs are left out of the comparison.
EQCHECK_SYNTH := equiv-link_slice equiv-piautos_roc
EQCHECK_PLACE := equiv-place-link_slice equiv-place-piautos_roc
.PHONY: $(EQCHECK_SYNTH) $(EQCHECK_PLACE)

$(EQCHECK_SYNTH): equiv-%: $(SYNTH_DIR)/%/synth.v
	tclsh tools/eqcheck.tcl $* $< $(SYNTH_DIR)/$*/eqcheck $(SYNTH_DIR)/$*/stages

equiv-place-link_slice: $(LAYOUT_BUILD)/link_slice/$(PLACE_STAGE).odb
	tclsh tools/eqcheck.tcl link_slice $(basename $<).def $(SYNTH_DIR)/link_slice/eqcheck_place --scan

equiv-place-piautos_roc: $(LAYOUT_BUILD)/piautos_roc/$(PLACE_STAGE).odb
	tclsh tools/eqcheck.tcl piautos_roc $(basename $<).def $(SYNTH_DIR)/piautos_roc/eqcheck_place --scan \
	  --lef $(LAYOUT_BUILD)/link_slice/abstract/link_slice.lef
