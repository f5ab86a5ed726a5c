# SCAN AND RESET CHECKS

CHECKS_DIR := $(BUILD)/checks
CHECKS_DEF ?= $(BUILD)/flow/6_place.def
CHECKS_CHAINS ?= $(dir $(CHECKS_DEF))scan_chains.tsv
# CHECKS_LAYOUT= leaves the layout as it is instead of bringing it up to date first.
CHECKS_LAYOUT ?= $(if $(filter $(CHECKS_DEF),$(BUILD)/flow/6_place.def),place)
CHECKS_SEED ?= 1
CHECKS_TIMEOUT := 1200
CHECKS_CUT_CHAIN ?= 1
CHECKS_CUT_POSITION ?= 500
CHECKS_RESET_FILE := ring_tx.sv
CHECKS_RESET_LINE := frame_q <= 1'b0;

CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECKS_TECH_LEF := $(CHECKS_PLATFORM_LEF)/sg13g2_tech.lef
CHECKS_LEFS := $(CHECKS_PLATFORM_LEF)/sg13g2_stdcell.lef $(CHECKS_PLATFORM_LEF)/sg13g2_io.lef \
    $(CHECKS_PLATFORM_LEF)/bondpad_70x70.lef \
    $(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
    $(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECKS_MODELS := \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
    $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_NETLIST := $(CHECKS_DIR)/furth_chip_place.v
CHECKS_CUT_NETLIST := $(CHECKS_DIR)/scan/furth_chip_cut.v
CHECKS_INPUT_PORT ?= ring_in_frame
CHECKS_INPUT_NETLIST := $(CHECKS_DIR)/scan/furth_chip_input.v
CHECKS_BYPASS_MUX ?= u_core.u_datapath_reset_sync.u_bypass
CHECKS_BYPASS_NETLIST := $(CHECKS_DIR)/scan/furth_chip_bypass.v
CHECKS_BROKEN_RTL := $(CHECKS_DIR)/reset/broken_rtl

CHECKS_POPPY = timeout $(CHECKS_TIMEOUT) poppy sim --seed $(CHECKS_SEED) --threads $(THREADS)
CHECKS_SCAN_SIM = $(CHECKS_POPPY) -nospecify --top scan_shift_tb -f $(CHECKS_DIR)/scan/lengths.f
CHECKS_RESET_SIM = $(CHECKS_POPPY) --top reset_x_tb
CHECKS_SCAN_RESETS = python3 scripts/check_scan_resets.py $(addprefix --liberty ,$(CHECKS_LIBERTY)) --netlist

.PHONY: scan-shift scan-shift-broken scan-shift-inputs-bad check-scan-resets check-scan-resets-bad scan-shift-resets-broken checks-bypass-netlist
.PHONY: reset-x reset-x-broken reset-x-netlist checks-netlist checks-lengths

# $(call checks_run,LOG,WORD,EXPECTED,COMMAND) runs COMMAND into LOG and prints its WORD lines.
# A run passes on exit 0 with "WORD PASS", fails on exit 1 with "WORD FAIL";
# anything else (a time-out, a crash, a compile error) is neither, and the
# target fails unless the result is EXPECTED.
define checks_run
	@mkdir -p $(dir $(1)); start=$$(date +%s%N); \
	$(4) > $(1) 2>&1; code=$$?; \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	grep -E '^(ERROR: .*)?$(2) ' $(1) | head -n 40; \
	if [ $$code -eq 0 ] && grep -q '^$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1); then result=pass; \
	elif [ $$code -eq 1 ] && grep -q '$(2) FAIL' $(1); then result=fail; \
	else result=error; tail -n 5 $(1); fi; \
	echo "$(notdir $(basename $(1))): $$result, expected $(3), exit $$code, $$((tenths / 10)).$$((tenths % 10)) s"; \
	[ $$result = $(3) ]
endef

# NETLIST
checks-netlist: $(CHECKS_LAYOUT)
	@test -f $(CHECKS_DEF) || { echo "no placed DEF $(CHECKS_DEF)"; exit 1; }
	@test -f $(CHECKS_CHAINS) || { echo "no chain list $(CHECKS_CHAINS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	TECH_LEF=$(CHECKS_TECH_LEF) LEFS="$(CHECKS_LEFS)" DEF=$(CHECKS_DEF) NETLIST=$(CHECKS_NETLIST) \
	    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 \
	    || { tail -n 5 $(CHECKS_DIR)/netlist.log; exit 1; }
	@grep -q '^endmodule' $(CHECKS_NETLIST) || { echo "$(CHECKS_NETLIST) is incomplete"; exit 1; }

# A placed netlist left from an older layout fails the check against the
# current RTL, so the netlist is written anew before it is checked.
equivalence: $(if $(filter $(abspath $(CHECKS_NETLIST)),$(abspath $(NETLIST))),checks-netlist)

checks-lengths: checks-netlist
	@mkdir -p $(CHECKS_DIR)/scan
	python3 tests/scan/chain_lengths.py --chains $(CHECKS_CHAINS) --output $(CHECKS_DIR)/scan/lengths.f

# SCAN SHIFT
scan-shift: checks-lengths
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/shift.f
	$(call checks_run,$(CHECKS_DIR)/scan/trace.log,TRACE,pass,python3 tests/scan/trace_chains.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS))
	$(call checks_run,$(CHECKS_DIR)/scan/shift.log,SCAN,pass,$(CHECKS_SCAN_SIM) -f $(CHECKS_DIR)/scan/shift.f)

# One scan flop takes its scan input from the one before its predecessor.
scan-shift-broken: checks-lengths
	python3 tests/scan/cut_link.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --chain $(CHECKS_CUT_CHAIN) --position $(CHECKS_CUT_POSITION) --output $(CHECKS_CUT_NETLIST)
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_CUT_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/shift_cut.f
	$(call checks_run,$(CHECKS_DIR)/scan/trace_cut.log,TRACE,fail,python3 tests/scan/trace_chains.py --netlist $(CHECKS_CUT_NETLIST) --chains $(CHECKS_CHAINS))
	$(call checks_run,$(CHECKS_DIR)/scan/shift_cut.log,SCAN,fail,$(CHECKS_SCAN_SIM) -f $(CHECKS_DIR)/scan/shift_cut.f)

# The scan flop nearest behind one ring input pad has its scan enable tied low,
# so in shift it loads the toggling input instead of its scan input.
scan-shift-inputs-bad: checks-lengths
	python3 tests/scan/take_input.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --port '$(CHECKS_INPUT_PORT)' --output $(CHECKS_INPUT_NETLIST)
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_INPUT_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/shift_input.f
	$(call checks_run,$(CHECKS_DIR)/scan/shift_input.log,SCAN,fail,$(CHECKS_SCAN_SIM) -f $(CHECKS_DIR)/scan/shift_input.f)

# RESETS IN SHIFT
check-scan-resets: checks-netlist
	$(call checks_run,$(CHECKS_DIR)/scan/resets.log,RESETS,pass,$(CHECKS_SCAN_RESETS) $(CHECKS_NETLIST))

# One reset synchronizer's bypass mux has its select tied low, so its last
# stage drives the resets in shift again.
checks-bypass-netlist: checks-netlist
	@mkdir -p $(CHECKS_DIR)/scan
	python3 tests/scan/break_reset_bypass.py --netlist $(CHECKS_NETLIST) --instance $(CHECKS_BYPASS_MUX) \
	    --output $(CHECKS_BYPASS_NETLIST)

check-scan-resets-bad: checks-bypass-netlist
	$(call checks_run,$(CHECKS_DIR)/scan/resets_bypass.log,RESETS,fail,$(CHECKS_SCAN_RESETS) $(CHECKS_BYPASS_NETLIST))

scan-shift-resets-broken: checks-lengths checks-bypass-netlist
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_BYPASS_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/shift_bypass.f
	$(call checks_run,$(CHECKS_DIR)/scan/shift_bypass.log,SCAN,fail,$(CHECKS_SCAN_SIM) -f $(CHECKS_DIR)/scan/shift_bypass.f)

# RESET
reset-x:
	@mkdir -p $(CHECKS_DIR)/reset
	@printf '%s\n' +define+FUNCTIONAL $(sort $(wildcard rtl/*.sv)) $(CHECKS_MODELS) tests/reset/reset_x_tb.sv > $(CHECKS_DIR)/reset/rtl.f
	$(call checks_run,$(CHECKS_DIR)/reset/rtl.log,RESET,pass,$(CHECKS_RESET_SIM) -f $(CHECKS_DIR)/reset/rtl.f)

# One control register's reset is taken out of a copy of the RTL.
reset-x-broken:
	@rm -rf $(CHECKS_BROKEN_RTL) && mkdir -p $(CHECKS_BROKEN_RTL) && cp rtl/*.sv $(CHECKS_BROKEN_RTL)/
	@grep -vF "$(CHECKS_RESET_LINE)" rtl/$(CHECKS_RESET_FILE) > $(CHECKS_BROKEN_RTL)/$(CHECKS_RESET_FILE) || true
	@removed=$$(diff rtl/$(CHECKS_RESET_FILE) $(CHECKS_BROKEN_RTL)/$(CHECKS_RESET_FILE) | grep -c '^<'); \
	    [ $$removed -eq 1 ] || { echo "expected to remove one reset line from $(CHECKS_RESET_FILE), removed $$removed"; exit 1; }; \
	    echo "$(CHECKS_RESET_FILE): removed the reset \"$(CHECKS_RESET_LINE)\""
	@printf '%s\n' +define+FUNCTIONAL $$(ls $(CHECKS_BROKEN_RTL)/*.sv | LC_ALL=C sort) $(CHECKS_MODELS) tests/reset/reset_x_tb.sv \
	    > $(CHECKS_DIR)/reset/broken.f
	$(call checks_run,$(CHECKS_DIR)/reset/broken.log,RESET,fail,$(CHECKS_RESET_SIM) -f $(CHECKS_DIR)/reset/broken.f)

# PLACED NETLIST RESET
reset-x-netlist: checks-netlist
	@mkdir -p $(CHECKS_DIR)/reset
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_NETLIST) tests/reset/reset_x_tb.sv > $(CHECKS_DIR)/reset/netlist.f
	$(call checks_run,$(CHECKS_DIR)/reset/netlist.log,RESET,pass,$(CHECKS_RESET_SIM) -nospecify -f $(CHECKS_DIR)/reset/netlist.f)

# SPI DATA OUT
CHECKS_MISO_DIR := $(CHECKS_DIR)/miso
CHECKS_MISO_RTL ?= rtl
CHECKS_MISO_SIM = $(CHECKS_POPPY) --top miso_x_tb
CHECKS_MISO_PAD := sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso));
CHECKS_MISO_THREE_STATE := sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso), .c2p_en (!core_spi_cs_n));

.PHONY: miso-x miso-x-broken

miso-x:
	@mkdir -p $(CHECKS_MISO_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(sort $(wildcard $(CHECKS_MISO_RTL)/*.sv)) $(CHECKS_MODELS) tests/spi/miso_x_tb.sv \
	    > $(CHECKS_MISO_DIR)/rtl.f
	$(call checks_run,$(CHECKS_MISO_DIR)/rtl.log,MISO,pass,$(CHECKS_MISO_SIM) -f $(CHECKS_MISO_DIR)/rtl.f)

# Two copies of the RTL. In the held copy the transmit register of spi_shift takes the core
# reset instead of the transfer reset, so spi_cs_n no longer clears it. In the three-state
# copy spi_miso is back on the pad of release 1.0, enabled while spi_cs_n is low.
miso-x-broken:
	@rm -rf $(CHECKS_MISO_DIR)/held $(CHECKS_MISO_DIR)/three_state
	@mkdir -p $(CHECKS_MISO_DIR)/held $(CHECKS_MISO_DIR)/three_state
	@cp rtl/*.sv $(CHECKS_MISO_DIR)/held/ && cp rtl/*.sv $(CHECKS_MISO_DIR)/three_state/
	@awk '/^ *\/\/ TRANSMIT/ { transmit = 1 } /^ *assign spi_miso/ { transmit = 0 } \
	    transmit { changed += gsub(/transfer_rst_n/, "handshake_rst_n") } { print } END { exit changed != 2 }' \
	    rtl/spi_shift.sv > $(CHECKS_MISO_DIR)/held/spi_shift.sv \
	    || { echo "expected transfer_rst_n twice in the transmit register of spi_shift.sv"; exit 1; }
	@old="$(CHECKS_MISO_PAD)" new="$(CHECKS_MISO_THREE_STATE)" awk '{ old = ENVIRON["old"]; at = index($$0, old); \
	    if (at) { $$0 = substr($$0, 1, at - 1) ENVIRON["new"] substr($$0, at + length(old)); found++ } print } \
	    END { exit found != 1 }' rtl/furth_chip.sv > $(CHECKS_MISO_DIR)/three_state/furth_chip.sv \
	    || { echo "expected one line with the spi_miso pad in furth_chip.sv"; exit 1; }
	@for copy in held three_state; do \
	    diff rtl $(CHECKS_MISO_DIR)/$$copy | sed -n "s/^> */$$copy: /p"; \
	    printf '%s\n' +define+FUNCTIONAL $$(ls $(CHECKS_MISO_DIR)/$$copy/*.sv | LC_ALL=C sort) $(CHECKS_MODELS) tests/spi/miso_x_tb.sv \
	        > $(CHECKS_MISO_DIR)/$$copy.f; \
	done
	$(call checks_run,$(CHECKS_MISO_DIR)/held.log,MISO,fail,$(CHECKS_MISO_SIM) -f $(CHECKS_MISO_DIR)/held.f)
	$(call checks_run,$(CHECKS_MISO_DIR)/three_state.log,MISO,fail,$(CHECKS_MISO_SIM) -f $(CHECKS_MISO_DIR)/three_state.f)

# TIMING EXCEPTIONS
EXCEPTIONS_DIR := $(BUILD)/exceptions
EXCEPTIONS_DEF ?= $(BUILD)/flow/final.def
EXCEPTIONS_BAD_PIN := u_core.u_spi.u_registers.reset_ring_copy/D
EXCEPTIONS_RUN = timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/exceptions.tcl

.PHONY: exceptions exceptions-bad

exceptions:
	@test -f $(EXCEPTIONS_DEF) || { echo "no layout $(EXCEPTIONS_DEF)"; exit 1; }
	$(call checks_run,$(EXCEPTIONS_DIR)/func.log,EXCEPTIONS,pass,DEF=$(EXCEPTIONS_DEF) SDC=constraints/func.sdc REPORT=$(EXCEPTIONS_DIR)/func.txt $(EXCEPTIONS_RUN))
	$(call checks_run,$(EXCEPTIONS_DIR)/shift.log,EXCEPTIONS,pass,DEF=$(EXCEPTIONS_DEF) SDC=constraints/shift.sdc REPORT=$(EXCEPTIONS_DIR)/shift.txt $(EXCEPTIONS_RUN))

# A copy of the functional constraints with one more false path, to a register pin that the netlist does not have.
exceptions-bad:
	@test -f $(EXCEPTIONS_DEF) || { echo "no layout $(EXCEPTIONS_DEF)"; exit 1; }
	@mkdir -p $(EXCEPTIONS_DIR)/bad
	@printf 'source %s\n\n# A register that the netlist does not have.\nset_false_path -to [get_pins {%s}]\n' \
	    $(abspath constraints/func.sdc) $(EXCEPTIONS_BAD_PIN) > $(EXCEPTIONS_DIR)/bad/func.sdc
	$(call checks_run,$(EXCEPTIONS_DIR)/bad/func.log,EXCEPTIONS,fail,DEF=$(EXCEPTIONS_DEF) SDC=$(EXCEPTIONS_DIR)/bad/func.sdc REPORT=$(EXCEPTIONS_DIR)/bad/func.txt $(EXCEPTIONS_RUN))
