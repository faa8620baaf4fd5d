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

# $(call reset_sim_run,LEVEL,TESTBENCH,SOURCES,LOG) is one shell command,
# which passes only on the testbench's PASS line. SOURCES is a level's RTL,
# $(call reset_sim_rtl,LEVEL,RTL_FOLDER), or a netlist with the package.
reset_sim_rtl = $(patsubst rtl/%,$(2)/%,$(call RESET_SIM_FILES,$(1)))
reset_sim_run = mkdir -p $(CHECKS_BUILD)/reset_sim && { poppy sim -nospecify -DFUNCTIONAL \
  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) $(RESET_SIM_MODELS) \
  $(3) scripts/reset_sim_tb.sv --top $(2) \
  > $(CHECKS_BUILD)/reset_sim/$(4).log 2>&1; status=$$?; \
  grep -h "PASS reset_sim\|FAIL reset_sim" $(CHECKS_BUILD)/reset_sim/$(4).log; \
  test $$status -eq 0 && grep -q "^PASS reset_sim" $(CHECKS_BUILD)/reset_sim/$(4).log; }

# A level's testbench module is LEVEL_RESET_SIM_TB.
.PHONY: $(addprefix check-reset-sim-,$(LEVELS)) check-reset-sim-bad
$(addprefix check-reset-sim-,$(LEVELS)): check-reset-sim-%:
	@$(call reset_sim_run,$*,$($*_RESET_SIM_TB),$(call reset_sim_rtl,$*,rtl),$*)

# A copy of the RTL with RESET_SIM_BAD_PATCH applied must fail on the level
# RESET_SIM_BAD_LEVEL with RESET_SIM_BAD_FAILURE in its message.
RESET_SIM_BAD := $(CHECKS_BUILD)/reset_sim/bad
check-reset-sim-bad:
	@rm -rf $(RESET_SIM_BAD) && mkdir -p $(RESET_SIM_BAD)
	@cp -r rtl $(RESET_SIM_BAD)/
	@patch -s -d $(RESET_SIM_BAD) -p1 < $(RESET_SIM_BAD_PATCH)
	@if $(call reset_sim_run,$(RESET_SIM_BAD_LEVEL),$($(RESET_SIM_BAD_LEVEL)_RESET_SIM_TB),\
	  $(call reset_sim_rtl,$(RESET_SIM_BAD_LEVEL),$(RESET_SIM_BAD)/rtl),bad); then \
	  echo "check-reset-sim-bad: the RTL without the reset passed"; exit 1; fi
	@grep -q "FAIL reset_sim $(RESET_SIM_BAD_LEVEL): .* $(RESET_SIM_BAD_FAILURE)" $(CHECKS_BUILD)/reset_sim/bad.log \
	  || { tail -5 $(CHECKS_BUILD)/reset_sim/bad.log; echo "check-reset-sim-bad: failed for another reason"; exit 1; }
	@echo "check-reset-sim-bad: rejected as expected"

# SCAN SHIFT RUNS
# The kit's cell models run from X, so a chain that a clock gate or a reset
# leaves unknown fails too. The targets are in mk/checks.mk.
SCAN_SHIFT_OPTIONS = -models kit \
  -simulator "poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)"

# MUTANT PROOFS
# Each surviving mutant of the sign-off draw is compared with the RTL at the
# ports of the unit named here: a level, the top with the units that the
# mutant cannot reach left as boxes, or a harness that puts the unit behind
# the top's reset synchronizer. Patches and harnesses are in
# tests/cases/mutants/. The two in MUTANT_OPEN end without a proof here and
# are proved by the formal miters of mk/checks.mk.
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOFS := queue_head_valid_no_reset queue_end_write_valid intake_request_valid_no_reset \
  queue_write_open_no_reset
MUTANT_OPEN := committed_sent_line_no_reset queue_region_write_open
# Release 2.2's RTL shows this one: the testbench catches it, and its proof
# ends NOT-EQUIVALENT. It stays a target of its own.
MUTANT_CAUGHT := intake_reserved_no_reset
MUTANT_SLICE := --top link_slice --clock core_clk --reset core_rst_n --hold scan_en
MUTANT_CORE := --top piautos_roc --box link_slice --box status_counters --box apb_slave --box command_sync \
  --box backbone --clock core_clk --clock apb_clk --reset core_rst_n --reset apb_rst_n --hold scan_en --hold test_mode \
  --unset coupled --race hold
MUTANT_ARGS_queue_head_valid_no_reset := $(MUTANT_SLICE)
MUTANT_ARGS_queue_end_write_valid := $(MUTANT_SLICE)
MUTANT_ARGS_intake_request_valid_no_reset := --top intake_reset_path --harness $(MUTANT_CASES)/intake_reset_path.sv \
  --clock core_clk --reset core_rst_n
MUTANT_ARGS_queue_write_open_no_reset := --top slice_reset_path --harness $(MUTANT_CASES)/slice_reset_path.sv \
  --clock core_clk --reset core_rst_n --unset coupled --race hold
MUTANT_ARGS_intake_reserved_no_reset := $(MUTANT_CORE) --budget 900
MUTANT_ARGS_committed_sent_line_no_reset := $(MUTANT_CORE) --budget 600
MUTANT_ARGS_queue_region_write_open := $(MUTANT_SLICE)
MUTANT_TARGETS := $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_OPEN) $(MUTANT_CAUGHT))

.PHONY: mutant-proofs check-mutant-proof-bad $(MUTANT_TARGETS)
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(MUTANT_TARGETS): mutant-proof-%:
	@mkdir -p $(CHECKS_BUILD)/mutant_proofs
	@tclsh tools/mutant_proof.tcl $(MUTANT_CASES)/$*.patch $(CHECKS_BUILD)/mutant_proofs/$* $(MUTANT_ARGS_$*) \
	  --threads $(CHECKS_THREADS) \
	  > $(CHECKS_BUILD)/mutant_proofs/$*.log 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(CHECKS_BUILD)/mutant_proofs/$*.log; \
	  test $$status -eq 0

# The queue word count without its reset keeps its count through a reset, so
# the slice must be found unequal, not merely unproved.
check-mutant-proof-bad:
	@mkdir -p $(CHECKS_BUILD)/mutant_proofs
	@if tclsh tools/mutant_proof.tcl tests/cases/reset_sim/queue_words_no_reset.patch $(CHECKS_BUILD)/mutant_proofs/bad \
	  $(MUTANT_SLICE) --threads $(CHECKS_THREADS) > $(CHECKS_BUILD)/mutant_proofs/bad.log 2>&1; then \
	  echo "check-mutant-proof-bad: the slice without the count's reset was proved equal"; exit 1; fi
	@grep -q "^FAIL mutant_proof .*NOT-EQUIVALENT (exit 1)" $(CHECKS_BUILD)/mutant_proofs/bad.log \
	  || { tail -5 $(CHECKS_BUILD)/mutant_proofs/bad.log; echo "check-mutant-proof-bad: failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(CHECKS_BUILD)/mutant_proofs/bad.log
	@echo "check-mutant-proof-bad: rejected as expected"

# SLICE INPUT RULE
# tb/slice_input_check.sv binds the check of the slice input rule to every
# link_slice. The sign-off bench refuses a bind into the design, so the
# testbench's runs are repeated here with it, on the top's RTL.
SLICE_INPUT_RUNS = python3 -c "import json; [print(run) for run in json.load(open('designs/piautos_roc.json'))['bench']['plusargs']]"
slice_input_sim = poppy sim -nospecify -DFUNCTIONAL --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  $(RESET_SIM_MODELS) $(call RESET_SIM_FILES,$(1)) $(2) tb/slice_input_check.sv --top $(3)

.PHONY: check-slice-input check-slice-input-bad
check-slice-input:
	@mkdir -p $(CHECKS_BUILD)/slice_input
	@$(SLICE_INPUT_RUNS) | while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(call slice_input_sim,piautos_roc,model/roc_model_pkg.sv tb/roc_tb.sv,roc_tb) $$run +period_ns=7.142 \
	    > $(CHECKS_BUILD)/slice_input/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECKS_BUILD)/slice_input/$$name.log)" = "BENCH PASS" ] \
	    && ! grep -q "slice input rule" $(CHECKS_BUILD)/slice_input/$$name.log; then echo "PASS slice_input $$name"; \
	  else grep -h -m 3 "slice input rule\|BENCH FAIL\|ERROR" $(CHECKS_BUILD)/slice_input/$$name.log; \
	    echo "FAIL slice_input $$name"; echo fail >> $(CHECKS_BUILD)/slice_input/failed; fi; \
	done; test ! -e $(CHECKS_BUILD)/slice_input/failed || { rm -f $(CHECKS_BUILD)/slice_input/failed; exit 1; }

# Eight one-word frames granted back to back to one link must pass. A ninth
# must be rejected, and so must a second grant while the first frame is open.
SLICE_INPUT_CASE := tests/cases/slice_input/grants_tb.sv
check-slice-input-bad:
	@mkdir -p $(CHECKS_BUILD)/slice_input
	@$(call slice_input_sim,link_slice,$(SLICE_INPUT_CASE),slice_grants_tb) +grants=8 \
	  > $(CHECKS_BUILD)/slice_input/grants_8.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/slice_input/grants_8.log; echo "check-slice-input-bad: eight grants were rejected"; exit 1; }
	@if $(call slice_input_sim,link_slice,$(SLICE_INPUT_CASE),slice_grants_tb) +grants=9 \
	  > $(CHECKS_BUILD)/slice_input/grants_9.log 2>&1; then \
	  echo "check-slice-input-bad: a ninth grant passed"; exit 1; fi
	@grep -q "slice input rule: .* link 0 granted with 8 frames" $(CHECKS_BUILD)/slice_input/grants_9.log \
	  || { tail -5 $(CHECKS_BUILD)/slice_input/grants_9.log; echo "check-slice-input-bad: failed for another reason"; exit 1; }
	@if $(call slice_input_sim,link_slice,$(SLICE_INPUT_CASE),slice_grants_tb) +grants=2 +unfinished \
	  > $(CHECKS_BUILD)/slice_input/grants_open.log 2>&1; then \
	  echo "check-slice-input-bad: a grant to a link taking a frame passed"; exit 1; fi
	@grep -q "slice input rule: .* link 0 granted while it takes a frame" $(CHECKS_BUILD)/slice_input/grants_open.log \
	  || { tail -5 $(CHECKS_BUILD)/slice_input/grants_open.log; echo "check-slice-input-bad: failed for another reason"; exit 1; }
	@grep -h "slice input rule" $(CHECKS_BUILD)/slice_input/grants_9.log $(CHECKS_BUILD)/slice_input/grants_open.log
	@echo "check-slice-input-bad: rejected as expected"
