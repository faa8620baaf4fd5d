# EARLIER RELEASES
# Releases 1.1, 1.2 and 2.0 are built and signed off from their own commits,
# each in a work tree under build/releases with its own build folder. Release
# 1.2's make signoff builds release 1.1's layout, applies the lock filter
# ECO and signs off the slice and the changed top; its ECO netlist's proof
# against the patched RTL is a target of its own there, and runs here after
# the sign-off. Release 2.0's strict antenna check hands KLayout a report
# path relative to the build folder, which KLayout reads from the deck's
# folder, so that release gets its checks' folder as an absolute path.
RELEASE_DIR := $(BUILD)/releases
RELEASE_COMMIT_1.1 := 68d1c9a630debd7570e78fd4a63198af41c5a6f2
RELEASE_COMMIT_1.2 := 1354daffe8a9ac2b79128b9b6f94e38ccd4289be
RELEASE_TARGETS_1.1 := signoff
RELEASE_COMMIT_2.0 := 812b08a3141060a4e12304ca7caff6275d9e8f31
RELEASE_TARGETS_1.2 := signoff equiv-lock_filter
RELEASE_TARGETS_2.0 := signoff
RELEASE_FLAGS_2.0 = CHECKS_BUILD=$(abspath $(RELEASE_DIR)/2.0/build/checks)

.PHONY: release-1.1 release-1.2 release-2.0
release-1.1 release-1.2 release-2.0: release-%:
	@rm -rf $(RELEASE_DIR)/$*
	@git worktree prune
	git worktree add --detach $(RELEASE_DIR)/$* $(RELEASE_COMMIT_$*)
	@mkdir -p $(RELEASE_DIR)/$*/build
	@failed=0; for target in $(RELEASE_TARGETS_$*); do \
	  $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$* $(RELEASE_FLAGS_$*) $$target || { echo "FAIL release $*: make $$target"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS release $*: $(RELEASE_TARGETS_$*) at $(RELEASE_COMMIT_$*)"; fi; \
	exit $$failed

# This release's top against release 2.0's final top, which make release-2.0
# builds: ports, pin shapes, pin order and outline unchanged.
.PHONY: signoff-frozen-2.0
signoff-frozen-2.0:
	@test -f $(RELEASE_DIR)/2.0/build/flow/piautos_roc/12_fill.def \
	  || { echo "signoff-frozen-2.0: release 2.0's top is not built; run make release-2.0"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/piautos_roc.frozen.toml --only frozen --out $(SIGNOFF_OUT)/piautos_roc_frozen

# Release 2.0's hand-off views, against which this release's manifest marks
# each file changed or unchanged (mk/handoff.mk).
.PHONY: handoff-2.0
handoff-2.0:
	@test -d $(RELEASE_DIR)/2.0/build/flow/piautos_roc \
	  || { echo "handoff-2.0: release 2.0 is not built; run make release-2.0"; exit 1; }
	$(MAKE) --no-print-directory -C $(RELEASE_DIR)/2.0 $(RELEASE_FLAGS_2.0) handoff
