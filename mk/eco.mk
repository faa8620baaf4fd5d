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
