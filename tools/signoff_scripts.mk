# CHIP CHECKS BESIDE SIGN-OFF

SCRIPTS_DIR := $(BUILD)/signoff_scripts
# The most finished layout in the flow's folder, unless one is named.
SCRIPTS_DEF ?= $(firstword $(wildcard $(BUILD)/flow/final.def $(BUILD)/flow/10_eco.def $(BUILD)/flow/9_route.def \
    $(BUILD)/flow/8_groute.def $(BUILD)/flow/7_cts.def $(BUILD)/flow/6_place.def))
# A sign-off run that held the ir check; its layout folder has the DEF that it read.
SCRIPTS_SIGNOFF ?= $(BUILD)/signoff/furth
SCRIPTS_IR_NETS ?= VDD VSS
SCRIPTS_TIMEOUT := 1800
SCRIPTS_CONSTRAINTS := $(wildcard constraints/*.sdc)

SCRIPTS_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SCRIPTS_SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SCRIPTS_TECH_LEF := $(SCRIPTS_LEF_DIR)/sg13g2_tech.lef
SCRIPTS_PAD_LEFS := $(SCRIPTS_LEF_DIR)/sg13g2_io.lef $(SCRIPTS_LEF_DIR)/bondpad_70x70.lef
SCRIPTS_LEFS := $(SCRIPTS_LEF_DIR)/sg13g2_stdcell.lef $(SCRIPTS_PAD_LEFS) \
    $(SCRIPTS_SRAM_LEF_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
    $(SCRIPTS_SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Sign-off's extracted parasitics (its parasitics folder) in place of the placement estimate.
SCRIPTS_SPEF_DIR ?=
SCRIPTS_CORNER_slow := slow_1p08V_125C
SCRIPTS_CORNER_fast := fast_1p32V_m40C
SCRIPTS_CORNER_typ := typ_1p20V_25C
SCRIPTS_TIMING := $(SCRIPTS_DIR)/timing$(if $(SCRIPTS_SPEF_DIR),_extracted)
SCRIPTS_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(SCRIPTS_TIMING)/$(mode)_$(corner).txt))
SCRIPTS_BAD := $(SCRIPTS_DIR)/bad
# The bad clock: a port register of ring_in_data[0] gets this latency at its clock pin.
SCRIPTS_BAD_LATENCY := 8.0
SCRIPTS_BAD_PAD := u_pad_ring_in_clk

.PHONY: grid-current grid-current-bad port-clocks port-clocks-bad pinout pinout-bad output-paths output-paths-bad

# $(call scripts_expect_failure,LOG,WORD,COMMAND) passes only when COMMAND exits 1 with "WORD FAIL".
define scripts_expect_failure
	@mkdir -p $(dir $(1)); $(3) > $(1) 2>&1; code=$$?; \
	grep -E '^$(2) ' $(1) | head -n 20; \
	if [ $$code -eq 1 ] && grep -q '^$(2) FAIL' $(1); then echo "$(notdir $(1)): failed as it must, exit 1"; \
	else tail -n 5 $(1); echo "$(notdir $(1)): exit $$code, not the failure expected"; exit 1; fi
endef

# GRID CURRENT
grid-current:
	@test -d $(SCRIPTS_SIGNOFF)/ir || { echo "no ir folder in $(SCRIPTS_SIGNOFF): run sign-off with the ir check first"; exit 1; }
	python3 scripts/grid_current.py --current $(foreach net,$(SCRIPTS_IR_NETS),$(SCRIPTS_SIGNOFF)/ir/$(net).current.csv) \
	  --def $(SCRIPTS_SIGNOFF)/layout/final.def --tech-lef $(SCRIPTS_TECH_LEF) --lef $(SCRIPTS_LEFS) \
	  --report $(SCRIPTS_DIR)/grid_current.tsv

# One segment of a copy of the first net's currents carries one ampere.
grid-current-bad:
	@test -d $(SCRIPTS_SIGNOFF)/ir || { echo "no ir folder in $(SCRIPTS_SIGNOFF): run sign-off with the ir check first"; exit 1; }
	@mkdir -p $(SCRIPTS_BAD)/ir
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$7 = "1.0" } { print }' \
	  $(SCRIPTS_SIGNOFF)/ir/$(firstword $(SCRIPTS_IR_NETS)).current.csv > $(SCRIPTS_BAD)/ir/$(firstword $(SCRIPTS_IR_NETS)).current.csv
	$(call scripts_expect_failure,$(SCRIPTS_BAD)/grid_current.log,GRID-CURRENT,python3 scripts/grid_current.py \
	  --current $(SCRIPTS_BAD)/ir/$(firstword $(SCRIPTS_IR_NETS)).current.csv --def $(SCRIPTS_SIGNOFF)/layout/final.def \
	  --tech-lef $(SCRIPTS_TECH_LEF) --lef $(SCRIPTS_LEFS) --report $(SCRIPTS_BAD)/grid_current.tsv)

# PORT TIMING
# One session for each mode and corner, as sign-off times them.
$(SCRIPTS_TIMING)/%.txt: $(SCRIPTS_DEF) scripts/port_clocks.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	DEF=$(SCRIPTS_DEF) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$(word 2,$(subst _, ,$*))).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/port_clocks.tcl > $(SCRIPTS_TIMING)/$*.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_TIMING)/$*.log; exit 1; }
	@mv $@.part $@

# RING RECEIVERS WITH THE PAD AS SIMULATED
# A study with figures and no verdict: scripts/ring_pad_study.tcl at each corner.
.PHONY: ring-pad-study
ring-pad-study: $(foreach corner,slow fast,$(SCRIPTS_TIMING)/ring_pad_study_$(corner).txt)
	@for report in $^; do grep -E '^(link|ring|sym) ' $$report; grep -q '^DONE' $$report || { echo "$$report is incomplete"; exit 1; }; done

$(SCRIPTS_TIMING)/ring_pad_study_%.txt: $(SCRIPTS_DEF) scripts/ring_pad_study.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=$* REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$*).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/ring_pad_study.tcl > $(SCRIPTS_TIMING)/ring_pad_study_$*.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_TIMING)/ring_pad_study_$*.log; exit 1; }
	@grep -q '^DONE' $@.part || { echo "$@: the study did not finish"; exit 1; }
	@mv $@.part $@

# FORWARDED CLOCKS' DUTY CYCLE
# scripts/forward_duty.tcl at each corner: the ring clock's high time at its
# pin, which the ring receivers get from the upstream chip, must lie within
# the range that the constraints carry (RING_DUTY_<corner>, in the Makefile).
# The bad case narrows the slow corner's range by 0.3 ns at each end.
.PHONY: forward-duty forward-duty-bad
forward-duty: $(foreach corner,slow typ fast,$(SCRIPTS_TIMING)/forward_duty_$(corner).txt)

$(SCRIPTS_TIMING)/forward_duty_%.txt: $(SCRIPTS_DEF) scripts/forward_duty.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	@DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=$* RING_DUTY=$(RING_DUTY_$*) REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$*).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/forward_duty.tcl > $(SCRIPTS_TIMING)/forward_duty_$*.log 2>&1; \
	  code=$$?; grep '^FORWARD-DUTY' $(SCRIPTS_TIMING)/forward_duty_$*.log || tail -n 5 $(SCRIPTS_TIMING)/forward_duty_$*.log; \
	  [ $$code -eq 0 ] && grep -q '^DONE' $@.part
	@mv $@.part $@

forward-duty-bad: $(SCRIPTS_DEF)
	@mkdir -p $(SCRIPTS_TIMING)
	@narrow=$$(echo $(RING_DUTY_slow) | awk -F: '{ printf "%.3f:%.3f", $$1 + 0.3, $$2 - 0.3 }'); \
	  DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=slow RING_DUTY=$$narrow REPORT=$(SCRIPTS_TIMING)/forward_duty_bad.txt \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_slow).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/forward_duty.tcl > $(SCRIPTS_TIMING)/forward_duty_bad.log 2>&1; \
	  code=$$?; grep '^FORWARD-DUTY' $(SCRIPTS_TIMING)/forward_duty_bad.log; \
	  if [ $$code -eq 1 ] && grep -q '^FORWARD-DUTY FAIL' $(SCRIPTS_TIMING)/forward_duty_bad.log; then echo "bad input rejected as expected"; \
	  else echo "bad input gave exit $$code"; exit 1; fi

# STORE WRITE SIDES
# scripts/store_sides.tcl at the slow and fast corners: setup and hold into
# port A of both skew buffers. The bad case asks for more setup slack than
# half a period can give.
STORE_SIDES_LEAST := 0.0
STORE_SIDES_BAD_LEAST := 6.0
.PHONY: store-sides store-sides-bad
store-sides: $(foreach corner,slow fast,$(SCRIPTS_TIMING)/store_sides_$(corner).txt)

$(SCRIPTS_TIMING)/store_sides_%.txt: $(SCRIPTS_DEF) scripts/store_sides.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	@DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=$* LEAST=$(STORE_SIDES_LEAST) REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$*).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/store_sides.tcl > $(SCRIPTS_TIMING)/store_sides_$*.log 2>&1; \
	  code=$$?; grep '^STORE-SIDES' $(SCRIPTS_TIMING)/store_sides_$*.log || tail -n 5 $(SCRIPTS_TIMING)/store_sides_$*.log; \
	  [ $$code -eq 0 ] && grep -q '^DONE' $@.part
	@mv $@.part $@

store-sides-bad: $(SCRIPTS_DEF)
	$(call scripts_expect_failure,$(SCRIPTS_BAD)/store_sides.log,STORE-SIDES,\
	  DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=slow LEAST=$(STORE_SIDES_BAD_LEAST) REPORT=$(SCRIPTS_BAD)/store_sides.txt \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_slow).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/store_sides.tcl)

port-clocks: $(SCRIPTS_REPORTS)
	python3 scripts/port_clocks.py $(SCRIPTS_REPORTS) --table $(SCRIPTS_DIR)/port_registers.tsv

# A copy of the functional constraints gives one port register of ring_in_data[0] a late clock.
port-clocks-bad: $(SCRIPTS_TIMING)/func_slow.txt
	@rm -rf $(SCRIPTS_BAD)/constraints && mkdir -p $(SCRIPTS_BAD)/constraints && cp $(SCRIPTS_CONSTRAINTS) $(SCRIPTS_BAD)/constraints/
	@register=$$(awk '/^PORT ring_in_data\[0\] input max/ { found = 1 } found && /^Endpoint:/ { print $$2; exit }' $<); \
	  test -n "$$register" || { echo "no port register of ring_in_data[0] in $<"; exit 1; }; \
	  echo "set_clock_latency $(SCRIPTS_BAD_LATENCY) [get_pins {$$register/CLK}]" >> $(SCRIPTS_BAD)/constraints/func.sdc; \
	  echo "$$register/CLK: clock latency $(SCRIPTS_BAD_LATENCY) ns"
	DEF=$(SCRIPTS_DEF) SDC=$(SCRIPTS_BAD)/constraints/func.sdc CORNER=slow REPORT=$(SCRIPTS_BAD)/func_slow.txt \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/port_clocks.tcl > $(SCRIPTS_BAD)/func_slow.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_BAD)/func_slow.log; exit 1; }
	$(call scripts_expect_failure,$(SCRIPTS_BAD)/port_clocks.log,PORT-CLOCKS,python3 scripts/port_clocks.py \
	  $(SCRIPTS_BAD)/func_slow.txt --table $(SCRIPTS_BAD)/port_registers.tsv)

# OUTPUT WINDOWS
# The link outputs against their forwarded clocks at the pins, earliest at the
# fast corner and latest at the slow one, into the board's lightest load on
# each link (light) and into the constraints' 10 pF (board).
SCRIPTS_LOADS_light := 4.0 2.0
SCRIPTS_LOADS_board := 10.0 10.0
SCRIPTS_WINDOWS := $(foreach corner,slow fast,$(foreach load,light board,$(SCRIPTS_TIMING)/windows_$(corner)_$(load).txt))

$(SCRIPTS_TIMING)/windows_%.txt: $(SCRIPTS_DEF) scripts/output_windows.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=$(word 1,$(subst _, ,$*)) REPORT=$@.part \
	  RING_LOAD=$(word 1,$(SCRIPTS_LOADS_$(word 2,$(subst _, ,$*)))) SYM_LOAD=$(word 2,$(SCRIPTS_LOADS_$(word 2,$(subst _, ,$*)))) \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$(word 1,$(subst _, ,$*))).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/output_windows.tcl > $(SCRIPTS_TIMING)/windows_$*.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_TIMING)/windows_$*.log; exit 1; }
	@mv $@.part $@

# INPUT WINDOWS
# The link inputs against their link clocks at the pins, setup at the slow
# corner and hold at the fast one, with every pin of a link at its slowest
# edge, at its fastest, or as the constraints set them.
SCRIPTS_EDGES := slowest fastest constraints
SCRIPTS_INPUTS := $(foreach corner,slow fast,$(foreach edges,$(SCRIPTS_EDGES),$(SCRIPTS_TIMING)/inputs_$(corner)_$(edges).txt))

$(SCRIPTS_TIMING)/inputs_%.txt: $(SCRIPTS_DEF) scripts/input_windows.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=$(word 1,$(subst _, ,$*)) EDGES=$(word 2,$(subst _, ,$*)) REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_$(word 1,$(subst _, ,$*))).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/input_windows.tcl > $(SCRIPTS_TIMING)/inputs_$*.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_TIMING)/inputs_$*.log; exit 1; }
	@mv $@.part $@

# PINOUT
PINOUT_RST ?= doc/pinout.rst
PINOUT_TIMING = --timing $(SCRIPTS_REPORTS) --windows $(SCRIPTS_WINDOWS)

pinout: $(SCRIPTS_REPORTS) $(SCRIPTS_WINDOWS) $(SCRIPTS_INPUTS)
	python3 scripts/pinout.py --def $(SCRIPTS_DEF) --lef $(SCRIPTS_PAD_LEFS) --interface doc/interface.rst \
	  $(PINOUT_TIMING) --inputs $(SCRIPTS_INPUTS) --rst $(PINOUT_RST) --csv $(SCRIPTS_DIR)/pinout.csv \
	  --command "make pinout SCRIPTS_DEF=$(SCRIPTS_DEF)$(if $(SCRIPTS_SPEF_DIR), SCRIPTS_SPEF_DIR=$(SCRIPTS_SPEF_DIR))"

# A copy of the layout with one pad mirrored onto the opposite edge.
pinout-bad:
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_BAD)
	awk '/^DIEAREA/ { width = $$7 } \
	  $$2 == "$(SCRIPTS_BAD_PAD)" && $$4 == "+" && $$6 == "(" { $$7 = width - $$7 - 180000; moved++ } \
	  { print } END { if (moved != 1) exit 1 }' $(SCRIPTS_DEF) > $(SCRIPTS_BAD)/pad_moved.def
	$(call scripts_expect_failure,$(SCRIPTS_BAD)/pinout.log,PINOUT,python3 scripts/pinout.py --def $(SCRIPTS_BAD)/pad_moved.def \
	  --lef $(SCRIPTS_PAD_LEFS) --interface doc/interface.rst --csv $(SCRIPTS_BAD)/pinout.csv)

# A copy of the slow corner's input report without one port's paths. An
# unreadable report stops the pinout with PINOUT ERROR and exit 2, not a fault.
SCRIPTS_BAD_INPUT := sym_in_frame
SCRIPTS_BAD_INPUTS := $(patsubst $(SCRIPTS_TIMING)/%,$(SCRIPTS_BAD)/%,$(SCRIPTS_INPUTS))
.PHONY: pinout-inputs-bad

pinout-inputs-bad: $(SCRIPTS_REPORTS) $(SCRIPTS_WINDOWS) $(SCRIPTS_INPUTS)
	@mkdir -p $(SCRIPTS_BAD)
	@cp $(SCRIPTS_INPUTS) $(SCRIPTS_BAD)/
	awk '$$1 == "PORT" && $$2 == "$(SCRIPTS_BAD_INPUT)" { skip = 1; cut++ } !skip { print } $$0 == "END PORT" { skip = 0 } \
	  END { if (cut != 2) exit 1 }' $(SCRIPTS_TIMING)/inputs_slow_constraints.txt > $(SCRIPTS_BAD)/inputs_slow_constraints.txt
	@python3 scripts/pinout.py --def $(SCRIPTS_DEF) --lef $(SCRIPTS_PAD_LEFS) --interface doc/interface.rst \
	  $(PINOUT_TIMING) --inputs $(SCRIPTS_BAD_INPUTS) --csv $(SCRIPTS_BAD)/pinout.csv > $(SCRIPTS_BAD)/pinout_inputs.log 2>&1; \
	  code=$$?; grep -E '^(ERROR pinout|PINOUT )' $(SCRIPTS_BAD)/pinout_inputs.log | head -n 20; \
	  if [ $$code -eq 2 ] && grep -q '^PINOUT ERROR' $(SCRIPTS_BAD)/pinout_inputs.log \
	    && grep -qF 'port $(SCRIPTS_BAD_INPUT) was not timed' $(SCRIPTS_BAD)/pinout_inputs.log; \
	  then echo "pinout_inputs.log: failed as it must, exit 2"; \
	  else tail -n 5 $(SCRIPTS_BAD)/pinout_inputs.log; echo "pinout_inputs.log: exit $$code, not the failure expected"; exit 1; fi

# OUTPUT PATHS
# The cells between each link output's pad and the register or clock gate behind it.
output-paths:
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_DIR)
	python3 scripts/output_paths.py --def $(SCRIPTS_DEF) --lef $(SCRIPTS_LEF_DIR)/sg13g2_stdcell.lef $(SCRIPTS_PAD_LEFS) \
	  > $(SCRIPTS_DIR)/output_paths.txt; code=$$?; cat $(SCRIPTS_DIR)/output_paths.txt; exit $$code

# A copy of the layout in which the net into one ring pad's c2p keeps only that pin, so nothing drives it.
SCRIPTS_BAD_C2P := ( u_pad_ring_out_data_10 c2p )
output-paths-bad:
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_BAD)
	awk '$$1 == "-" && index($$0, "$(SCRIPTS_BAD_C2P)") { rest = $$0; kept = ""; \
	    while (match(rest, /\( [^ ]+ [^ ]+ \)/)) { term = substr(rest, RSTART, RLENGTH); \
	      kept = kept substr(rest, 1, RSTART - 1) (term == "$(SCRIPTS_BAD_C2P)" ? term : ""); rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = kept rest; cut++ } \
	  { print } END { if (cut != 1) exit 1 }' $(SCRIPTS_DEF) > $(SCRIPTS_BAD)/c2p_undriven.def
	$(call scripts_expect_failure,$(SCRIPTS_BAD)/output_paths.log,OUTPUT-PATHS,python3 scripts/output_paths.py \
	  --def $(SCRIPTS_BAD)/c2p_undriven.def --lef $(SCRIPTS_LEF_DIR)/sg13g2_stdcell.lef $(SCRIPTS_PAD_LEFS))

# RING OUTPUT ARRIVALS
# The east-edge switching check starts each pad's c2p edge at its fast-corner arrival.
SSN_ARRIVALS := $(SCRIPTS_TIMING)/ring_out_arrivals_fast.txt
$(SSN_ARRIVALS): $(SCRIPTS_DEF) scripts/pad_arrivals.tcl scripts/load_layout.tcl $(SCRIPTS_CONSTRAINTS)
	@test -n "$(SCRIPTS_DEF)" || { echo "no layout in $(BUILD)/flow"; exit 1; }
	@mkdir -p $(SCRIPTS_TIMING)
	DEF=$(SCRIPTS_DEF) SDC=constraints/func.sdc CORNER=fast REPORT=$@.part \
	  SPEF=$(if $(SCRIPTS_SPEF_DIR),$(SCRIPTS_SPEF_DIR)/$(SCRIPTS_CORNER_fast).spef) \
	  timeout $(SCRIPTS_TIMEOUT) openroad -no_init -no_splash -exit scripts/pad_arrivals.tcl > $(SCRIPTS_TIMING)/ring_out_arrivals.log 2>&1 \
	  || { tail -n 5 $(SCRIPTS_TIMING)/ring_out_arrivals.log; exit 1; }
	@mv $@.part $@
