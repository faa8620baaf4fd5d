# FILES OF EACH LEVEL
handoff_files = $(foreach suffix,.gds .lef _slow.lib _fast.lib .v .pg.v _slow.spef _fast.spef .func.sdc .shift.sdc .scan_chains.txt,\
  $(HANDOFF_DIR)/$(1)/$(1)$(suffix))

# COPIES OF FLOW RESULTS
# The slice's LEF and Liberty are its routed views, on which the top was
# built.
$(SLICE_HANDOFF_VIEWS): $(HANDOFF_DIR)/link_slice/%: $(LAYOUT_BUILD)/link_slice/views/%
	@mkdir -p $(@D)
	cp $< $@

# Each level's GDS, the top's with the slices merged, the SPEF of each
# corner, which is the nominal extraction with its capacitance unit scaled by
# the corner's spread, and the scan chain list of the placement stage, which
# the ECO rounds and the lock filter ECO keep. The manifest is written once
# the read-back checks pass. A tree that differs from its commit, untracked
# files included, is marked as modified. The current release's manifest
# marks each file as changed or unchanged from the release before.
define handoff_level_files
$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_BUILD)/$(call handoff_flow,$(1))/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef &: $(LAYOUT_BUILD)/$(call handoff_source,$(1)).odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(call handoff_source,$(1))_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	cp $(LAYOUT_BUILD)/$(call handoff_source,$(1))_fast.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef

$(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt: $(LAYOUT_BUILD)/$(call handoff_source,$(1)).odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(1)/scan_chains.txt $$@

$(HANDOFF_DIR)/$(1)/manifest.txt: $(call handoff_files,$(1)) check-handoff check-handoff-bad $(HANDOFF_COMPARED) FORCE
	@{ echo "level $(1)"; \
	  echo "release $(HANDOFF_RELEASE), from $(call handoff_source,$(1))"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  if [ -z "$$$$(git status --porcelain)" ]; then echo "tree clean"; \
	  else echo "tree modified ($$$$(git status --porcelain | wc -l) paths)"; fi; \
	  echo; printf "%-28s %12s  %-64s  %s\n" file bytes sha256 "$(if $(HANDOFF_COMPARED),against $(HANDOFF_PREVIOUS))"; \
	  for file in $(notdir $(call handoff_files,$(1))); do \
	    status=; $(if $(HANDOFF_COMPARED),if cmp -s $$(@D)/$$$$file $(HANDOFF_PREVIOUS_DIR)/$(1)/$$$$file; \
	    then status=unchanged; else status=changed; fi;) \
	    printf "%-28s %12s  %-64s  %s\n" $$$$file $$$$(stat -c %s $$(@D)/$$$$file) $$$$(sha256sum $$(@D)/$$$$file | cut -d' ' -f1) "$$$$status"; \
	  done; \
	  $(if $(HANDOFF_COMPARED),echo; grep "^PASS handoff frozen $(1)[/ ]" $(HANDOFF_FROZEN_LOG);) } > $$@.new && mv $$@.new $$@
	@sed -n '1,4p' $$@
	$(if $(HANDOFF_COMPARED),@changed=$$$$(awk '$$$$4 == "changed" {print $$$$1}' $$@ | xargs); \
	  echo "changed from $(HANDOFF_PREVIOUS): $$$${changed:-none}"; \
	  echo "unchanged from $(HANDOFF_PREVIOUS): $$$$(awk '$$$$4 == "unchanged" {print $$$$1}' $$@ | xargs)")
endef

# RELEASE BEFORE
# The current release is compared file by file with the views of the release
# before, which are built in their own folder. The ECO leaves the slice and
# the top's scan chains as they were, so each of these files must equal the
# one before, and the top's final DEF must keep its pins. The top's abstract
# is written again from the ECO's database, in which the supply pins come
# first, so its pins are compared in name order.
HANDOFF_PREVIOUS_DIR := $(call handoff_release_dir,$(HANDOFF_PREVIOUS))
HANDOFF_FROZEN := $(addprefix link_slice/,$(notdir $(call handoff_files,link_slice))) piautos_roc/piautos_roc.scan_chains.txt
HANDOFF_COMPARED := $(if $(filter $(HANDOFF_CURRENT),$(HANDOFF_RELEASE)),check-handoff-frozen)
HANDOFF_TOP_DEF = $(LAYOUT_BUILD)/$(call handoff_source,piautos_roc,$(1)).def

# $(call handoff_frozen_run,FOLDER,PREVIOUS_FOLDER,DEF,PREVIOUS_DEF,LEF,PREVIOUS_LEF)
# is one shell command, which fails on any file, pin or pin shape that
# differs.
handoff_def_pins = sed -n '/^PINS /,/^END PINS/p' $(1)
handoff_lef_sorted = { awk '/^  PIN /{pin=$$2} pin == ""{print} /^  END /{pin=""}' $(1); \
  awk '/^  PIN /{pin=$$2} pin != ""{print pin "\t" $$0} /^  END /{pin=""}' $(1) | sort -s -k1,1; }
handoff_frozen_run = failed=0; \
  for file in $(HANDOFF_FROZEN); do \
    if cmp -s $(1)/$$file $(2)/$$file; then echo "PASS handoff frozen $$file: equal to release $(HANDOFF_PREVIOUS)"; \
    else echo "FAIL handoff frozen $$file: differs from release $(HANDOFF_PREVIOUS)"; failed=1; fi; \
  done; \
  pins=$$($(call handoff_def_pins,$(3)) | sha256sum); previous=$$($(call handoff_def_pins,$(4)) | sha256sum); \
  count=$$(sed -n 's/^PINS \([0-9]*\) ;$$/\1/p' $(3)); \
  if [ -n "$$count" ] && [ "$$pins" = "$$previous" ]; then \
    echo "PASS handoff frozen piautos_roc pins: the $$count pins of $(notdir $(3)) equal those of $(notdir $(4))"; \
  else echo "FAIL handoff frozen piautos_roc pins: $(notdir $(3)) and $(notdir $(4)) differ in their pins"; failed=1; fi; \
  lef=$$($(call handoff_lef_sorted,$(5)) | sha256sum); previous=$$($(call handoff_lef_sorted,$(6)) | sha256sum); \
  count=$$(grep -c "^  PIN " $(5)); \
  if [ "$$count" -gt 0 ] && [ "$$lef" = "$$previous" ]; then \
    echo "PASS handoff frozen piautos_roc abstract: the $$count pins of the ECO's abstract equal release $(HANDOFF_PREVIOUS)'s LEF"; \
  else echo "FAIL handoff frozen piautos_roc abstract: the ECO's abstract differs from release $(HANDOFF_PREVIOUS)'s LEF"; failed=1; fi; \
  test $$failed -eq 0

HANDOFF_PREVIOUS_LEF := $(HANDOFF_PREVIOUS_DIR)/piautos_roc/piautos_roc.lef
.PHONY: handoff-views handoff-previous-views handoff-$(HANDOFF_PREVIOUS) check-handoff-frozen check-handoff-frozen-bad
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-previous-views:
	@$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=$(HANDOFF_PREVIOUS)

handoff-$(HANDOFF_PREVIOUS):
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$(HANDOFF_PREVIOUS)

HANDOFF_FROZEN_LOG := $(LAYOUT_BUILD)/piautos_roc/logs/handoff_frozen_$(HANDOFF_RELEASE).log
check-handoff-frozen: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FROZEN)) $(HANDOFF_TOP_ABSTRACT) handoff-previous-views \
  check-handoff-frozen-bad
	@mkdir -p $(dir $(HANDOFF_FROZEN_LOG))
	@{ $(call handoff_frozen_run,$(HANDOFF_DIR),$(HANDOFF_PREVIOUS_DIR),$(call HANDOFF_TOP_DEF),$(call HANDOFF_TOP_DEF,$(HANDOFF_PREVIOUS)),\
	  $(HANDOFF_TOP_ABSTRACT),$(HANDOFF_PREVIOUS_LEF)); } > $(HANDOFF_FROZEN_LOG); status=$$?; cat $(HANDOFF_FROZEN_LOG); exit $$status

ifneq ($(HANDOFF_LEF_KEPT),)
$(HANDOFF_DIR)/piautos_roc/piautos_roc.lef: check-handoff-frozen
	@mkdir -p $(@D)
	cp $(HANDOFF_PREVIOUS_LEF) $@
endif

# Copies in which one pin shape of the abstract is 10 nm narrower and the
# first fixed pin of the DEF is moved by one database unit must fail on
# both and on nothing else.
HANDOFF_FROZEN_BAD := $(LAYOUT_BUILD)/piautos_roc/handoff_frozen_bad
check-handoff-frozen-bad: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FROZEN)) $(HANDOFF_TOP_ABSTRACT) handoff-previous-views
	@rm -rf $(HANDOFF_FROZEN_BAD) && mkdir -p $(HANDOFF_FROZEN_BAD)
	@sed '0,/^\( *RECT *\)0 /s//\10.01 /' $(HANDOFF_TOP_ABSTRACT) > $(HANDOFF_FROZEN_BAD)/piautos_roc.lef
	@$(call handoff_def_pins,$(call HANDOFF_TOP_DEF)) | sed '0,/+ FIXED ( \([0-9]*\)0 /s//+ FIXED ( \11 /' > $(HANDOFF_FROZEN_BAD)/pins.def
	@if { $(call handoff_frozen_run,$(HANDOFF_DIR),$(HANDOFF_PREVIOUS_DIR),$(HANDOFF_FROZEN_BAD)/pins.def,\
	  $(call HANDOFF_TOP_DEF,$(HANDOFF_PREVIOUS)),$(HANDOFF_FROZEN_BAD)/piautos_roc.lef,$(HANDOFF_PREVIOUS_LEF)); } \
	  > $(HANDOFF_FROZEN_BAD)/frozen.log; then echo "check-handoff-frozen-bad: a moved pin passed"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_FROZEN_BAD)/frozen.log
	@test "$$(grep -c "^FAIL" $(HANDOFF_FROZEN_BAD)/frozen.log)" -eq 2 \
	  && grep -q "^FAIL handoff frozen piautos_roc abstract:" $(HANDOFF_FROZEN_BAD)/frozen.log \
	  && grep -q "^FAIL handoff frozen piautos_roc pins:" $(HANDOFF_FROZEN_BAD)/frozen.log \
	  || { cat $(HANDOFF_FROZEN_BAD)/frozen.log; echo "check-handoff-frozen-bad: failed for another reason"; exit 1; }
	@echo "check-handoff-frozen-bad: rejected as expected"

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_files,$(level))))

# HAND-OFF
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)
