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
