# GATE-LEVEL SIMULATION
# make gatesim-netlist GATESIM_DEF=...   a netlist from a placed or routed DEF, into build/gatesim
# make gatesim-ring NETLIST=...          the ring of four netlists on ring6 (GATESIM_RING), all 16 lines compared
# make gatesim-workload NETLIST=...      furth_tb's workload run on the netlist
# make gatesim-ring-negative NETLIST=... the ring on vectors with one changed output word, which must fail
#
# Poppy runs the netlist from X with the kit's cell, pad and SRAM models and no
# timing. The ring bench reaches into the flat netlist by its escaped names
# (GATE_LEVEL): the SRAM arrays for the preload and the Q pins of the ring
# store's counter flops for the empty check at each strobe.

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_DEF ?= $(BUILD)/flow/6_place.def
GATESIM_NAME ?= $(if $(findstring final,$(notdir $(GATESIM_DEF))),route,place)
GATESIM_RING ?= ring6
# GATESIM_SYMBOLS=N runs only the case's first N symbols; ring6 has three
GATESIM_SYMBOLS ?=
GATESIM_SEED ?= 1
GATESIM_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
GATESIM_TIMEOUT := 3600
GATESIM_PERIOD := 11.428
GATESIM_RUN_DIR = $(GATESIM_DIR)/$(notdir $(basename $(NETLIST)))
GATESIM_SIM = timeout $(GATESIM_TIMEOUT) poppy sim -nospecify --seed $(GATESIM_SEED) --threads $(GATESIM_THREADS)

.PHONY: gatesim-netlist gatesim-ring gatesim-workload gatesim-ring-negative

# $(call gatesim_run,LOG,COMMAND) runs COMMAND into LOG with its wall time; it passes
# only on exit 0 with BENCH PASS as the last line and no BENCH FAIL.
define gatesim_run
	@mkdir -p $(dir $(1)); start=$$(date +%s%N); \
	$(2) > $(1) 2>&1; code=$$?; \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	grep -E '^(NOTE|FIGURE) ' $(1); \
	if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	    printf 'pass  %s  %s s\n' $(notdir $(basename $(1))) $$seconds; \
	else \
	    printf 'FAIL  %s  %s s  exit %s: %s\n' $(notdir $(basename $(1))) $$seconds $$code \
	        "$$(grep -m 1 -E 'BENCH FAIL|Error|error' $(1) || tail -n 1 $(1))"; exit 1; \
	fi
endef

# NETLIST
# The DEF is copied first, since the layout flow may rewrite it during the run.
gatesim-netlist:
	@test -f $(GATESIM_DEF) || { echo "no DEF $(GATESIM_DEF)"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/$(GATESIM_NAME)
	cp $(GATESIM_DEF) $(GATESIM_DIR)/$(GATESIM_NAME)/$(notdir $(GATESIM_DEF))
	TECH_LEF=$(CHECKS_TECH_LEF) LEFS="$(CHECKS_LEFS)" DEF=$(GATESIM_DIR)/$(GATESIM_NAME)/$(notdir $(GATESIM_DEF)) \
	    NETLIST=$(GATESIM_DIR)/$(GATESIM_NAME)/furth_chip_$(GATESIM_NAME).v \
	    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(GATESIM_DIR)/$(GATESIM_NAME)/netlist.log 2>&1 \
	    || { tail -n 5 $(GATESIM_DIR)/$(GATESIM_NAME)/netlist.log; exit 1; }
	@grep -q '^endmodule' $(GATESIM_DIR)/$(GATESIM_NAME)/furth_chip_$(GATESIM_NAME).v \
	    || { echo "$(GATESIM_DIR)/$(GATESIM_NAME)/furth_chip_$(GATESIM_NAME).v is incomplete"; exit 1; }

# RING
gatesim-ring:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(GATESIM_RUN_DIR)
	@printf '%s\n' +define+FUNCTIONAL +define+GATE_LEVEL $(CHECKS_MODELS) $(NETLIST) $(SIM_LINKS) tb/ring_tb.sv \
	    > $(GATESIM_RUN_DIR)/ring_tb.f
	$(call gatesim_run,$(GATESIM_RUN_DIR)/$(GATESIM_RING).log,$(GATESIM_SIM) -f $(GATESIM_RUN_DIR)/ring_tb.f --top ring_tb \
	    +test=$(GATESIM_RING) $(if $(GATESIM_SYMBOLS),+symbols=$(GATESIM_SYMBOLS)) +period_ns=$(GATESIM_PERIOD))

# One output word of chip 2 in symbol 0 changed: the first symbol must fail on it
gatesim-ring-negative:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(GATESIM_RUN_DIR)
	@printf '%s\n' +define+FUNCTIONAL +define+GATE_LEVEL $(CHECKS_MODELS) $(NETLIST) $(SIM_LINKS) tb/ring_tb.sv \
	    > $(GATESIM_RUN_DIR)/ring_tb.f
	@rm -rf $(GATESIM_RUN_DIR)/negative && mkdir -p $(GATESIM_RUN_DIR)/negative && cp -r tests/cases/ring6 $(GATESIM_RUN_DIR)/negative/
	@awk 'NR == 700 { $$0 = substr($$0, 1, 27) (substr($$0, 28, 1) == "0" ? "1" : "0") } 1' tests/cases/ring6/chip2_sym_out.hex \
	    > $(GATESIM_RUN_DIR)/negative/ring6/chip2_sym_out.hex
	@! cmp -s tests/cases/ring6/chip2_sym_out.hex $(GATESIM_RUN_DIR)/negative/ring6/chip2_sym_out.hex || { echo "vector not changed"; exit 1; }
	@start=$$(date +%s%N); \
	$(GATESIM_SIM) -f $(GATESIM_RUN_DIR)/ring_tb.f --top ring_tb +test=ring6 +symbols=1 +period_ns=$(GATESIM_PERIOD) \
	    +cases=$(GATESIM_RUN_DIR)/negative > $(GATESIM_RUN_DIR)/ring6_negative.log 2>&1; code=$$?; \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	if [ $$code -ne 0 ] && grep -q "BENCH FAIL chip2 sym_out: symbol 0 .* tone 699 beat 0:" $(GATESIM_RUN_DIR)/ring6_negative.log; then \
	    echo "caught  ring6_negative  $$seconds s: $$(grep -m 1 'BENCH FAIL' $(GATESIM_RUN_DIR)/ring6_negative.log)"; \
	else echo "MISSED  ring6_negative  $$seconds s, exit $$code: $$(grep -m 1 'BENCH FAIL' $(GATESIM_RUN_DIR)/ring6_negative.log || tail -n 1 $(GATESIM_RUN_DIR)/ring6_negative.log)"; exit 1; fi

# WORKLOAD
gatesim-workload:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(GATESIM_RUN_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS_MODELS) $(NETLIST) $(SIM_LINKS) tb/furth_tb.sv > $(GATESIM_RUN_DIR)/furth_tb.f
	$(call gatesim_run,$(GATESIM_RUN_DIR)/workload.log,$(GATESIM_SIM) -f $(GATESIM_RUN_DIR)/furth_tb.f --top furth_tb \
	    +test=workload +period_ns=$(GATESIM_PERIOD))
