# SIMULATION
# make sim-bench       every run of furth_tb in Poppy
# make sim-lanes6      the workload run with the chip's LANES = 6
# make sim-ring        the ring of four chips
# make sim-random      every run of furth_tb from a random start of the chip's state
# make sim-verilator   every run of furth_tb built as the sign-off builds it, with wall times
# make sim-negative    the workload and ring3 on damaged vectors, which must fail
# make sim-marks       the marks run of furth_tb, outside the sign-off's 12 runs

SIM_DIR := $(BUILD)/tb
SIM_RTL_DIR ?= rtl
SIM_SEED ?= 1
SIM_PERIOD := 11.428
SIM_RUNS := workload holds resets spi delay3 delay10 late overflow position0 position3 testmode restarts
SIM_RING_RUNS := ring6 ring3 ring10
SIM_TIMEOUT := 900

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MACROS := \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v
SIM_CELLS_POPPY := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELLS_VERILATOR := tb/kit_cells.sv
SIM_RTL = $(sort $(wildcard $(SIM_RTL_DIR)/*.sv))
SIM_LINKS := tb/furth_link_tx.sv tb/furth_link_rx.sv tb/furth_spi_master.sv

.PHONY: sim-bench sim-lanes6 sim-ring sim-random sim-verilator sim-negative sim-marks

# $(call sim_list,FILE,CELLS,BENCH) writes a file list
define sim_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(SIM_RTL) $(SIM_MACROS) $(2) $(SIM_LINKS) $(3) > $(1)
endef

# $(call sim_runs,LOGDIR,COMMAND,RUNS) runs COMMAND once a run with +test=RUN, and
# passes only when every log ends in BENCH PASS with no BENCH FAIL and a clean exit.
# Verilator's own closing lines, which start with "- ", are not the bench's.
define sim_runs
	@mkdir -p $(1); passed=0; failed=0; \
	for run in $(3); do \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) $(2) +test=$$run +period_ns=$(SIM_PERIOD) > $(1)/$$run.log 2>&1; code=$$?; \
	    tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	        passed=$$((passed + 1)); printf 'pass  %-10s %6s s\n' $$run $$seconds; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL  %-10s %6s s  exit %s: %s\n' $$run $$seconds $$code \
	            "$$(grep -m 1 -E 'BENCH FAIL|Error|error' $(1)/$$run.log || tail -n 1 $(1)/$$run.log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# POPPY
sim-bench:
	$(call sim_list,$(SIM_DIR)/poppy/furth_tb.f,$(SIM_CELLS_POPPY),tb/furth_tb.sv)
	$(call sim_runs,$(SIM_DIR)/poppy,poppy sim -f $(SIM_DIR)/poppy/furth_tb.f --top furth_tb --seed $(SIM_SEED),$(SIM_RUNS))

# Poppy sets parameters of tops only, so a second top sets the chip's LANES by defparam.
sim-lanes6:
	$(call sim_list,$(SIM_DIR)/lanes6/furth_tb.f,$(SIM_CELLS_POPPY),tb/furth_tb.sv $(SIM_DIR)/lanes6/furth_lanes6.sv)
	@printf '%s\n' 'module furth_lanes6;' '  defparam furth_tb.dut.LANES = 6;' \
	    '  initial $$display("NOTE LANES %0d", furth_tb.dut.LANES);' 'endmodule' > $(SIM_DIR)/lanes6/furth_lanes6.sv
	$(call sim_runs,$(SIM_DIR)/lanes6,poppy sim -f $(SIM_DIR)/lanes6/furth_tb.f --top furth_tb --top furth_lanes6 --seed $(SIM_SEED),workload)
	@grep -q '^NOTE LANES 6$$' $(SIM_DIR)/lanes6/workload.log || { echo "LANES = 6 did not reach the chip"; exit 1; }

sim-ring:
	$(call sim_list,$(SIM_DIR)/ring/ring_tb.f,$(SIM_CELLS_POPPY),tb/ring_tb.sv)
	$(call sim_runs,$(SIM_DIR)/ring,poppy sim -f $(SIM_DIR)/ring/ring_tb.f --top ring_tb --seed $(SIM_SEED),$(SIM_RING_RUNS))

sim-random:
	$(call sim_list,$(SIM_DIR)/random/furth_tb.f,$(SIM_CELLS_POPPY),tb/furth_tb.sv)
	$(call sim_runs,$(SIM_DIR)/random,poppy sim -f $(SIM_DIR)/random/furth_tb.f --top furth_tb --seed $(SIM_SEED) \
	    --two-state=random:$(SIM_SEED) --two-state-module furth_chip,$(SIM_RUNS))

# VERILATOR
# Built with the options of the sign-off's bench check; all runs together must stay under 40 s.
$(SIM_DIR)/verilator/furth_tb: $(SIM_RTL) $(SIM_LINKS) tb/furth_tb.sv $(SIM_CELLS_VERILATOR)
	$(call sim_list,$(SIM_DIR)/verilator/furth_tb.f,$(SIM_CELLS_VERILATOR),tb/furth_tb.sv)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module furth_tb \
	    -Mdir $(SIM_DIR)/verilator/obj -o ../furth_tb -f $(SIM_DIR)/verilator/furth_tb.f > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { grep -m 10 Error $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/furth_tb
	$(call sim_runs,$(SIM_DIR)/verilator,$(SIM_DIR)/verilator/furth_tb,$(SIM_RUNS))

# NEGATIVE
# One output word of w6 and one of ring3 changed: the workload and ring3 must then fail.
sim-negative: $(SIM_DIR)/verilator/furth_tb
	$(call sim_list,$(SIM_DIR)/negative/ring_tb.f,$(SIM_CELLS_POPPY),tb/ring_tb.sv)
	@rm -rf $(SIM_DIR)/negative/cases && mkdir -p $(SIM_DIR)/negative/cases && cp -r tests/cases/w6 tests/cases/ring3 $(SIM_DIR)/negative/cases/
	@awk 'NR == 2000 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' tests/cases/w6/chip1_sym_out.hex \
	    > $(SIM_DIR)/negative/cases/w6/chip1_sym_out.hex
	@awk 'NR == 2500 { $$0 = substr($$0, 1, 27) (substr($$0, 28, 1) == "0" ? "1" : "0") } 1' tests/cases/ring3/chip2_sym_out.hex \
	    > $(SIM_DIR)/negative/cases/ring3/chip2_sym_out.hex
	@for file in w6/chip1_sym_out.hex ring3/chip2_sym_out.hex; do \
	    cmp -s tests/cases/$$file $(SIM_DIR)/negative/cases/$$file && { echo "$$file not changed"; exit 1; }; done; true
	@timeout $(SIM_TIMEOUT) $(SIM_DIR)/verilator/furth_tb +test=workload +cases=$(SIM_DIR)/negative/cases +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/negative/workload.log 2>&1; \
	timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/negative/ring_tb.f --top ring_tb --seed $(SIM_SEED) \
	    +test=ring3 +cases=$(SIM_DIR)/negative/cases +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/negative/ring3.log 2>&1; \
	missed=0; \
	for run in workload ring3; do \
	    if grep -q "BENCH FAIL" $(SIM_DIR)/negative/$$run.log; then \
	        echo "caught  $$run: $$(grep -m 1 'BENCH FAIL' $(SIM_DIR)/negative/$$run.log)"; \
	    else echo "MISSED  $$run"; missed=1; fi; \
	done; \
	[ $$missed -eq 0 ]

# MARKS RUN
# A symbol after one that took none of its marks. It passes, and stays out of SIM_RUNS
# because the sign-off takes 12 runs at most.
sim-marks:
	$(call sim_list,$(SIM_DIR)/marks/furth_tb.f,$(SIM_CELLS_POPPY),tb/furth_tb.sv)
	$(call sim_runs,$(SIM_DIR)/marks,poppy sim -f $(SIM_DIR)/marks/furth_tb.f --top furth_tb --seed $(SIM_SEED),marks)

# RECEIVERS
# make sim-rx       ring_rx and sym_rx with the clock stopped inside and after a unit
# make sim-rx-bad   the same on a copy of ring_rx whose slot count steps on the rising edge, which must fail
RX_DIR := $(BUILD)/rx
RX_TIMEOUT := 300
RX_RTL := $(sort $(wildcard rtl/*.sv))
RX_BAD_RTL := $(filter-out rtl/ring_rx.sv,$(RX_RTL)) $(RX_DIR)/bad/ring_rx.sv
RX_POPPY = timeout $(RX_TIMEOUT) poppy sim --seed $(SIM_SEED) --threads $(THREADS) --top rx_stop_tb

.PHONY: sim-rx sim-rx-bad

sim-rx:
	@mkdir -p $(RX_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(RX_RTL) $(SIM_MACROS) $(SIM_CELLS_POPPY) tests/rx/rx_stop_tb.sv > $(RX_DIR)/rx_stop.f
	$(call checks_run,$(RX_DIR)/rx_stop.log,RX,pass,$(RX_POPPY) -f $(RX_DIR)/rx_stop.f)

# The always_ff that assigns slot_count_gray is the last one opened before its first
# assignment. Exactly that line must change, from negedge to posedge ring_in_clk.
sim-rx-bad:
	@rm -rf $(RX_DIR)/bad && mkdir -p $(RX_DIR)/bad
	@awk 'NR == FNR { if (/always_ff/) opened = FNR; if (!target && /slot_count_gray[ \t]*<=/) target = opened; next } \
	    FNR == target { sub(/negedge ring_in_clk/, "posedge ring_in_clk") } 1' \
	    rtl/ring_rx.sv rtl/ring_rx.sv > $(RX_DIR)/bad/ring_rx.sv
	@diff rtl/ring_rx.sv $(RX_DIR)/bad/ring_rx.sv > $(RX_DIR)/bad/damage.diff; \
	    [ $$(grep -c '^<' $(RX_DIR)/bad/damage.diff) -eq 1 ] && [ $$(grep -c '^>' $(RX_DIR)/bad/damage.diff) -eq 1 ] \
	    && grep '^<' $(RX_DIR)/bad/damage.diff | grep -q 'negedge ring_in_clk' \
	    && grep '^>' $(RX_DIR)/bad/damage.diff | grep -q 'posedge ring_in_clk' \
	    || { echo "ring_rx.sv: the slot count's clock edge was not changed"; cat $(RX_DIR)/bad/damage.diff; exit 1; }; \
	    echo "ring_rx.sv line $$(head -n 1 $(RX_DIR)/bad/damage.diff | cut -dc -f1):$$(grep '^>' $(RX_DIR)/bad/damage.diff | cut -c2-)"
	@printf '%s\n' +define+FUNCTIONAL $(RX_BAD_RTL) $(SIM_MACROS) $(SIM_CELLS_POPPY) tests/rx/rx_stop_tb.sv > $(RX_DIR)/rx_stop_bad.f
	@grep -qx '$(RX_DIR)/bad/ring_rx.sv' $(RX_DIR)/rx_stop_bad.f && ! grep -qx 'rtl/ring_rx.sv' $(RX_DIR)/rx_stop_bad.f \
	    || { echo "rx_stop_bad.f does not take the damaged ring_rx.sv alone"; exit 1; }
	$(call checks_run,$(RX_DIR)/rx_stop_bad.log,RX,fail,$(RX_POPPY) -f $(RX_DIR)/rx_stop_bad.f)

# make sim-rx-mutant-22  sign-off's surviving mutant 22 (release 1.4): the ring store's
# clock cell takes the receiver clock inverted, so the store writes on the rising edge,
# the beat before, and the last beat only at the next pulse. The locked bench runs the
# clock on and cannot see it; the stop test must fail on it.
RX_MUTANT_RTL := $(filter-out rtl/furth_store_clock.sv,$(RX_RTL)) $(RX_DIR)/mutant_22/furth_store_clock.sv
.PHONY: sim-rx-mutant-22
sim-rx-mutant-22:
	@rm -rf $(RX_DIR)/mutant_22 && mkdir -p $(RX_DIR)/mutant_22
	@sed 's/^\(    \.A (\)clk),$$/\1~clk),/' rtl/furth_store_clock.sv > $(RX_DIR)/mutant_22/furth_store_clock.sv
	@diff rtl/furth_store_clock.sv $(RX_DIR)/mutant_22/furth_store_clock.sv > $(RX_DIR)/mutant_22/damage.diff; \
	    [ $$(grep -c '^<' $(RX_DIR)/mutant_22/damage.diff) -eq 1 ] && grep -q '^> *\.A (~clk),' $(RX_DIR)/mutant_22/damage.diff \
	    || { echo "furth_store_clock.sv: pin A was not inverted"; cat $(RX_DIR)/mutant_22/damage.diff; exit 1; }; \
	    echo "furth_store_clock.sv line $$(head -n 1 $(RX_DIR)/mutant_22/damage.diff | cut -dc -f1):$$(grep '^>' $(RX_DIR)/mutant_22/damage.diff | cut -c2-)"
	@printf '%s\n' +define+FUNCTIONAL $(RX_MUTANT_RTL) $(SIM_MACROS) $(SIM_CELLS_POPPY) tests/rx/rx_stop_tb.sv > $(RX_DIR)/rx_stop_mutant_22.f
	@grep -qx '$(RX_DIR)/mutant_22/furth_store_clock.sv' $(RX_DIR)/rx_stop_mutant_22.f && ! grep -qx 'rtl/furth_store_clock.sv' $(RX_DIR)/rx_stop_mutant_22.f \
	    || { echo "rx_stop_mutant_22.f does not take the mutated furth_store_clock.sv alone"; exit 1; }
	$(call checks_run,$(RX_DIR)/rx_stop_mutant_22.log,RX,fail,$(RX_POPPY) -f $(RX_DIR)/rx_stop_mutant_22.f)

# FAULTS
# make sim-faults   the fault cases of tests/faults, each of which fails on the release whose fault it covers
# The bench hands its LANES to the chip, so -G sets it. coef_read_lanes6 runs with 6 and
# refuses any other value, and the rest run with the build's 8.
FAULTS_DIR := $(BUILD)/faults
FAULTS_RUNS_1_4 := core_reset_mark coef_read_lanes6 sym_overflow ring_overflow
FAULTS_RUNS_1_5 := held_strobe_mark cut_symbol_mark lost_symbol_mark
FAULTS_RUNS_1_6 := dropped_start_mark restart_mark
FAULTS_RUNS_1_8 := late_restart_mark
FAULTS_RUNS := $(FAULTS_RUNS_1_4) $(FAULTS_RUNS_1_5) $(FAULTS_RUNS_1_6) $(FAULTS_RUNS_1_8)
# The bench draws its senders' phases from the plusarg, so SIM_SEED reaches it there too.
FAULTS_POPPY = poppy sim -f $(FAULTS_DIR)/faults_tb.f --top faults_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) --threads $(THREADS) \
    -G LANES=$$([ $$run = coef_read_lanes6 ] && echo 6 || echo 8)

.PHONY: sim-faults

sim-faults:
	$(call sim_list,$(FAULTS_DIR)/faults_tb.f,$(SIM_CELLS_POPPY),tests/faults/faults_tb.sv)
	$(call sim_runs,$(FAULTS_DIR),$(FAULTS_POPPY),$(FAULTS_RUNS))

# make sim-faults-release-1.4   release 1.4's cases on its RTL, every one of which must fail in the bench
# make sim-faults-release-1.5   release 1.5's cases on its RTL, every one of which must fail in the bench
# make sim-faults-release-1.6   release 1.6's cases on its RTL, every one of which must fail in the bench
# make sim-faults-release-1.8   release 1.8's case on its RTL, which must fail in the bench
FAULTS_COMMIT_1_4 ?= 38975d9
FAULTS_COMMIT_1_5 ?= 4f4af07
FAULTS_COMMIT_1_6 ?= 45c1019
FAULTS_COMMIT_1_8 ?= d3e0912

# $(call faults_release,RELEASE,COMMIT,RUNS,DIR) runs RUNS on the RTL of COMMIT, taken into DIR
define faults_release
	@rm -rf $(4) && mkdir -p $(4) && git archive $(2) rtl | tar -x -C $(4)
	@$(MAKE) --no-print-directory sim-faults SIM_RTL_DIR=$(4)/rtl FAULTS_DIR=$(4)/runs FAULTS_RUNS="$(3)" \
	    > $(4)/runs.log 2>&1; grep -v '^make.*\*\*\*' $(4)/runs.log; \
	  for run in $(3); do \
	    grep -q "^FAIL  $$run .*BENCH FAIL $$run" $(4)/runs.log \
	      || { echo "$$run did not fail in the bench on release $(1)'s RTL"; exit 1; }; \
	  done; echo "every case fails on release $(1)'s RTL, as it must"
endef

.PHONY: sim-faults-release-1.4 sim-faults-release-1.5 sim-faults-release-1.6 sim-faults-release-1.8

sim-faults-release-1.4:
	$(call faults_release,1.4,$(FAULTS_COMMIT_1_4),$(FAULTS_RUNS_1_4),$(BUILD)/faults_release_1_4)

sim-faults-release-1.5:
	$(call faults_release,1.5,$(FAULTS_COMMIT_1_5),$(FAULTS_RUNS_1_5),$(BUILD)/faults_release_1_5)

sim-faults-release-1.6:
	$(call faults_release,1.6,$(FAULTS_COMMIT_1_6),$(FAULTS_RUNS_1_6),$(BUILD)/faults_release_1_6)

sim-faults-release-1.8:
	$(call faults_release,1.8,$(FAULTS_COMMIT_1_8),$(FAULTS_RUNS_1_8),$(BUILD)/faults_release_1_8)

# make sim-faults-mutant-age  sign-off's surviving control mutant 107 of release 1.9's draw: bit 6
# of 'age_q + 11'd1' stuck at 0 in u_core.u_sym_store.age_q, so the mark's age never reaches
# MARK_AGE and a strobe keeps a mark of any age for its symbol. late_restart_mark must fail on it.
FAULTS_AGE_DIR := $(BUILD)/faults_mutant_age

.PHONY: sim-faults-mutant-age

sim-faults-mutant-age:
	@rm -rf $(FAULTS_AGE_DIR) && mkdir -p $(FAULTS_AGE_DIR) && cp -r $(SIM_RTL_DIR) $(FAULTS_AGE_DIR)/rtl
	@sed "s/^\(        age_q <= \)age_q + 11'd1;\$$/\1(age_q + 11'd1) \& ~11'd64;/" $(SIM_RTL_DIR)/sym_store.sv > $(FAULTS_AGE_DIR)/rtl/sym_store.sv
	@diff $(SIM_RTL_DIR)/sym_store.sv $(FAULTS_AGE_DIR)/rtl/sym_store.sv > $(FAULTS_AGE_DIR)/damage.diff; \
	    [ $$(grep -c '^<' $(FAULTS_AGE_DIR)/damage.diff) -eq 1 ] && [ $$(grep -c '^>' $(FAULTS_AGE_DIR)/damage.diff) -eq 1 ] \
	    && grep -qx "<         age_q <= age_q + 11'd1;" $(FAULTS_AGE_DIR)/damage.diff \
	    && grep -qx ">         age_q <= (age_q + 11'd1) & ~11'd64;" $(FAULTS_AGE_DIR)/damage.diff \
	    || { echo "sym_store.sv: bit 6 of age_q's increment was not held at 0"; cat $(FAULTS_AGE_DIR)/damage.diff; exit 1; }; \
	    echo "sym_store.sv line $$(head -n 1 $(FAULTS_AGE_DIR)/damage.diff | cut -dc -f1):$$(grep '^>' $(FAULTS_AGE_DIR)/damage.diff | cut -c2-)"
	@$(MAKE) --no-print-directory sim-faults SIM_RTL_DIR=$(FAULTS_AGE_DIR)/rtl FAULTS_DIR=$(FAULTS_AGE_DIR)/runs \
	    FAULTS_RUNS=late_restart_mark > $(FAULTS_AGE_DIR)/runs.log 2>&1; grep -v '^make.*\*\*\*' $(FAULTS_AGE_DIR)/runs.log; \
	  grep -qx '$(FAULTS_AGE_DIR)/rtl/sym_store.sv' $(FAULTS_AGE_DIR)/runs/faults_tb.f \
	    || { echo "faults_tb.f does not take the mutated sym_store.sv"; exit 1; }; \
	  grep -q '^FAIL  late_restart_mark .*BENCH FAIL late_restart_mark' $(FAULTS_AGE_DIR)/runs.log \
	    || { echo "late_restart_mark did not fail in the bench on the age mutant"; exit 1; }; \
	  echo "late_restart_mark fails on the age mutant, as it must"

# make sim-faults-mutant-101  sign-off's surviving mutant 101 of release 1.6: '!base_ok_q' inverted
# in the logic of u_core.u_sym_store.owed_q, so a symbol that RESET.core ends before it has
# taken its tone-0 mark leaves that mark to the next. cut_symbol_mark must fail on it. The
# register is gone from later RTL, so the mutant is made from release 1.6's RTL.
FAULTS_MUTANT_DIR := $(BUILD)/faults_mutant_101
FAULTS_MUTANT_BASE := $(FAULTS_MUTANT_DIR)/base

.PHONY: sim-faults-mutant-101

sim-faults-mutant-101:
	@rm -rf $(FAULTS_MUTANT_DIR) && mkdir -p $(FAULTS_MUTANT_BASE) && git archive $(FAULTS_COMMIT_1_6) rtl | tar -x -C $(FAULTS_MUTANT_BASE) \
	    && cp -r $(FAULTS_MUTANT_BASE)/rtl $(FAULTS_MUTANT_DIR)/rtl
	@sed 's/^\(      owed_q <= (active && \)!\(base_ok_q) || restart;\)$$/\1\2/' $(FAULTS_MUTANT_BASE)/rtl/sym_store.sv > $(FAULTS_MUTANT_DIR)/rtl/sym_store.sv
	@diff $(FAULTS_MUTANT_BASE)/rtl/sym_store.sv $(FAULTS_MUTANT_DIR)/rtl/sym_store.sv > $(FAULTS_MUTANT_DIR)/damage.diff; \
	    [ $$(grep -c '^<' $(FAULTS_MUTANT_DIR)/damage.diff) -eq 1 ] && [ $$(grep -c '^>' $(FAULTS_MUTANT_DIR)/damage.diff) -eq 1 ] \
	    && grep -qx '<       owed_q <= (active && !base_ok_q) || restart;' $(FAULTS_MUTANT_DIR)/damage.diff \
	    && grep -qx '>       owed_q <= (active && base_ok_q) || restart;' $(FAULTS_MUTANT_DIR)/damage.diff \
	    || { echo "sym_store.sv: owed_q's '!base_ok_q' was not inverted"; cat $(FAULTS_MUTANT_DIR)/damage.diff; exit 1; }; \
	    echo "sym_store.sv line $$(head -n 1 $(FAULTS_MUTANT_DIR)/damage.diff | cut -dc -f1):$$(grep '^>' $(FAULTS_MUTANT_DIR)/damage.diff | cut -c2-)"
	@diff -r -q $(FAULTS_MUTANT_BASE)/rtl $(FAULTS_MUTANT_DIR)/rtl | grep -qvx 'Files $(FAULTS_MUTANT_BASE)/rtl/sym_store.sv and $(FAULTS_MUTANT_DIR)/rtl/sym_store.sv differ' \
	    && { echo "the mutated RTL differs from rtl/ in more than sym_store.sv"; exit 1; }; true
	@$(MAKE) --no-print-directory sim-faults SIM_RTL_DIR=$(FAULTS_MUTANT_DIR)/rtl FAULTS_DIR=$(FAULTS_MUTANT_DIR)/runs \
	    FAULTS_RUNS=cut_symbol_mark > $(FAULTS_MUTANT_DIR)/runs.log 2>&1; grep -v '^make.*\*\*\*' $(FAULTS_MUTANT_DIR)/runs.log; \
	  grep -qx '$(FAULTS_MUTANT_DIR)/rtl/sym_store.sv' $(FAULTS_MUTANT_DIR)/runs/faults_tb.f \
	    || { echo "faults_tb.f does not take the mutated sym_store.sv"; exit 1; }; \
	  grep -q '^FAIL  cut_symbol_mark .*BENCH FAIL cut_symbol_mark' $(FAULTS_MUTANT_DIR)/runs.log \
	    || { echo "cut_symbol_mark did not fail in the bench on mutant 101"; exit 1; }; \
	  echo "cut_symbol_mark fails on mutant 101, as it must"
