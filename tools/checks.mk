CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 3

# FOUR-STATE RESET RUNS
# The simulator starts every register at X. The slice's run and the top's
# share one testbench file, and the kit's own cell and SRAM models are read.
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

.PHONY: check-reset-sim-link_slice check-reset-sim-piautos_roc check-reset-sim-bad
check-reset-sim-link_slice:
	@$(call reset_sim_run,link_slice,reset_sim_slice_tb,rtl,link_slice)

check-reset-sim-piautos_roc:
	@$(call reset_sim_run,piautos_roc,reset_sim_top_tb,rtl,piautos_roc)

# A copy of the RTL whose queue word count has lost its reset must fail.
RESET_SIM_BAD := $(CHECKS_BUILD)/reset_sim/bad
check-reset-sim-bad:
	@rm -rf $(RESET_SIM_BAD) && mkdir -p $(RESET_SIM_BAD)
	@cp -r rtl $(RESET_SIM_BAD)/
	@patch -s -d $(RESET_SIM_BAD) -p1 < tests/cases/reset_sim/queue_words_no_reset.patch
	@if $(call reset_sim_run,link_slice,reset_sim_slice_tb,$(RESET_SIM_BAD)/rtl,bad); then \
	  echo "check-reset-sim-bad: the RTL without the reset passed"; exit 1; fi
	@grep -q "FAIL reset_sim link_slice: .* first queue_words" $(CHECKS_BUILD)/reset_sim/bad.log \
	  || { tail -5 $(CHECKS_BUILD)/reset_sim/bad.log; echo "check-reset-sim-bad: failed for another reason"; exit 1; }
	@echo "check-reset-sim-bad: rejected as expected"

# SCAN SHIFT RUNS
# The kit's cell models run from X, so a chain that a clock gate or a reset
# leaves unknown fails too. The targets are in mk/checks.mk.
SCAN_SHIFT_OPTIONS = -models kit \
  -simulator "poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)"
