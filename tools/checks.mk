CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 3

# FOUR-STATE RESET RUNS
# The simulator starts every register at X. The levels' runs share one
# testbench file, and the kit's own cell and SRAM models are read.
RESET_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_SIM_MODELS := $(RESET_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RESET_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RESET_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(RESET_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_SIM_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# $(call reset_sim_run,LEVEL,TESTBENCH,RTL_FOLDER,LOG) is one shell command,
# which passes only on the testbench's PASS line.
reset_sim_run = mkdir -p $(CHECKS_BUILD)/reset_sim && { poppy sim -nospecify -DFUNCTIONAL \
  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) $(RESET_SIM_MODELS) \
  $(patsubst rtl/%,$(3)/%,$(call RESET_SIM_FILES,$(1))) scripts/reset_sim_tb.sv --top $(2) \
  > $(CHECKS_BUILD)/reset_sim/$(4).log 2>&1; status=$$?; \
  grep -h "PASS reset_sim\|FAIL reset_sim" $(CHECKS_BUILD)/reset_sim/$(4).log; \
  test $$status -eq 0 && grep -q "^PASS reset_sim" $(CHECKS_BUILD)/reset_sim/$(4).log; }

# A level's testbench module is LEVEL_RESET_SIM_TB.
.PHONY: $(addprefix check-reset-sim-,$(LEVELS)) check-reset-sim-bad
$(addprefix check-reset-sim-,$(LEVELS)): check-reset-sim-%:
	@$(call reset_sim_run,$*,$($*_RESET_SIM_TB),rtl,$*)

# A copy of the RTL with RESET_SIM_BAD_PATCH applied must fail on the level
# RESET_SIM_BAD_LEVEL with RESET_SIM_BAD_FAILURE in its message.
RESET_SIM_BAD := $(CHECKS_BUILD)/reset_sim/bad
check-reset-sim-bad:
	@rm -rf $(RESET_SIM_BAD) && mkdir -p $(RESET_SIM_BAD)
	@cp -r rtl $(RESET_SIM_BAD)/
	@patch -s -d $(RESET_SIM_BAD) -p1 < $(RESET_SIM_BAD_PATCH)
	@if $(call reset_sim_run,$(RESET_SIM_BAD_LEVEL),$($(RESET_SIM_BAD_LEVEL)_RESET_SIM_TB),$(RESET_SIM_BAD)/rtl,bad); then \
	  echo "check-reset-sim-bad: the RTL without the reset passed"; exit 1; fi
	@grep -q "FAIL reset_sim $(RESET_SIM_BAD_LEVEL): .* $(RESET_SIM_BAD_FAILURE)" $(CHECKS_BUILD)/reset_sim/bad.log \
	  || { tail -5 $(CHECKS_BUILD)/reset_sim/bad.log; echo "check-reset-sim-bad: failed for another reason"; exit 1; }
	@echo "check-reset-sim-bad: rejected as expected"

# SCAN SHIFT RUNS
# The kit's cell models run from X, so a chain that a clock gate or a reset
# leaves unknown fails too. The targets are in mk/checks.mk.
SCAN_SHIFT_OPTIONS = -models kit \
  -simulator "poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)"
