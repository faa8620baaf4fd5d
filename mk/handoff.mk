# FILES OF EACH LEVEL
handoff_files = $(foreach suffix,.gds .lef _slow.lib _fast.lib .v .pg.v _slow.spef _fast.spef .func.sdc .shift.sdc .scan_chains.txt,\
  $(HANDOFF_DIR)/$(1)/$(1)$(suffix))

# COPIES OF FLOW RESULTS
# The slice's LEF and Liberty are its routed views, on which the top was
# built.
$(SLICE_HANDOFF_VIEWS): $(HANDOFF_DIR)/link_slice/%: $(LAYOUT_BUILD)/link_slice/views/%
	@mkdir -p $(@D)
	cp $< $@

# Each level's GDS with its metal fill, the top's with the filled slices
# merged, the SPEF of each
# corner, which is the nominal extraction with its capacitance unit scaled by
# the corner's spread, and the scan chain list of the placement stage, which
# the ECO rounds keep. The manifest is written once the read-back checks
# pass. A tree that differs from its commit, untracked files included, is
# marked as modified. Each file is marked changed or unchanged against
# release 2.0's views, which make handoff-2.0 writes in release 2.0's work
# tree; a GDS is compared by its geometry, since KLayout writes the time
# into its headers.
HANDOFF_PREVIOUS_DIR := $(BUILD)/releases/2.0/build/handoff

define handoff_level_files
$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_BUILD)/$(call handoff_flow,$(1))/$(1)_filled.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef &: $(LAYOUT_BUILD)/$(call handoff_source,$(1)).odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(call handoff_source,$(1))_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	cp $(LAYOUT_BUILD)/$(call handoff_source,$(1))_fast.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef

$(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt: $(LAYOUT_BUILD)/$(call handoff_source,$(1)).odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(1)/scan_chains.txt $$@

$(HANDOFF_DIR)/$(1)/manifest.txt: $(call handoff_files,$(1)) check-handoff check-handoff-bad FORCE
	@test -f $(HANDOFF_PREVIOUS_DIR)/$(1)/manifest.txt \
	  || { echo "handoff: no release 2.0 views in $(HANDOFF_PREVIOUS_DIR); run make release-2.0 handoff-2.0"; exit 1; }
	@{ echo "level $(1)"; \
	  echo "release $(HANDOFF_RELEASE), from $(call handoff_source,$(1))"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  if [ -z "$$$$(git status --porcelain)" ]; then echo "tree clean"; \
	  else echo "tree modified ($$$$(git status --porcelain | wc -l) paths)"; fi; \
	  echo; printf "%-28s %12s  %-64s  %s\n" file bytes sha256 "against release 2.0"; \
	  for file in $(notdir $(call handoff_files,$(1))); do \
	    previous=$(HANDOFF_PREVIOUS_DIR)/$(1)/$$$$file; \
	    case $$$$file in \
	      *.gds) strmcmp $$(@D)/$$$$file $$$$previous > /dev/null 2>&1 && status=unchanged || status=changed ;; \
	      *) cmp -s $$(@D)/$$$$file $$$$previous && status=unchanged || status=changed ;; \
	    esac; \
	    printf "%-28s %12s  %-64s  %s\n" $$$$file $$$$(stat -c %s $$(@D)/$$$$file) $$$$(sha256sum $$(@D)/$$$$file | cut -d' ' -f1) $$$$status; \
	  done; \
	  } > $$@.new && mv $$@.new $$@
	@sed -n '1,4p' $$@
	@echo "changed from release 2.0: $$$$(awk '$$$$4 == "changed" {print $$$$1}' $$@ | xargs)"
	@echo "unchanged from release 2.0: $$$$(awk '$$$$4 == "unchanged" {print $$$$1}' $$@ | xargs)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_files,$(level))))

# HAND-OFF
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)
