SYNTH_DIR := $(BUILD)/synth
RTL_DIR ?= rtl
NETLIST ?= $(SYNTH_DIR)/furth_chip.v
# Synthesis repeats exactly only on the same thread count, so it is pinned
# to the count of the release runs.
SYNTH_THREADS := 8

.PHONY: synth synth-units equivalence sdc-check FORCE

FORCE:

# SYNTHESIS
synth: $(SYNTH_DIR)/furth_chip.v

# Synthesis reads a copy of the RTL, which the equivalence check then takes
# as its reference, so that an edit during the run cannot part the two.
$(SYNTH_DIR)/furth_chip.v: FORCE
	@mkdir -p $(SYNTH_DIR)
	scripts/stage.sh $(SYNTH_DIR)/.synth.stamp $@ "$(RTL_DIR) constraints tools/synth.tcl" \
	    sh -c 'rm -rf $(SYNTH_DIR)/rtl && cp -r $(RTL_DIR) $(SYNTH_DIR)/rtl \
	        && gatesyn tools/synth.tcl $(SYNTH_DIR)/rtl $(SYNTH_DIR) $(LANES) $(SYNTH_THREADS) flat > $(SYNTH_DIR)/synth.log 2>&1 \
	        || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'

# Cells by unit, from a run that keeps the hierarchy; make synth-units LANES=6 for the other size.
synth-units: FORCE
	@mkdir -p $(SYNTH_DIR)/units-$(LANES)
	scripts/stage.sh $(SYNTH_DIR)/units-$(LANES)/.stamp $(SYNTH_DIR)/units-$(LANES)/units.txt "$(RTL_DIR) constraints tools/synth.tcl scripts/unit_cells.py" \
	    sh -c 'gatesyn tools/synth.tcl $(RTL_DIR) $(SYNTH_DIR)/units-$(LANES) $(LANES) $(THREADS) units > $(SYNTH_DIR)/units-$(LANES)/synth.log 2>&1 \
	        && python3 scripts/unit_cells.py $(SYNTH_DIR)/units-$(LANES)/furth_chip.v > $(SYNTH_DIR)/units-$(LANES)/units.txt'
	@cat $(SYNTH_DIR)/units-$(LANES)/units.txt

# EQUIVALENCE
# NETLIST=... checks a later netlist, such as the placed one after scan stitching.
equivalence: synth
	scripts/stage.sh $(BUILD)/eqcheck/.stamp $(BUILD)/eqcheck/pass "$(NETLIST) $(SYNTH_DIR)/rtl tools/eqcheck.sh tools/eqcheck.yml scripts/drop_outputs.py" \
	    tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/rtl $(LANES) $(THREADS) $(SYNTH_DIR)/stages $(BUILD)/eqcheck

# CONSTRAINTS
# Each mode's SDC on the netlist at the slow corner: nothing left open, no name unmatched.
sdc-check: $(if $(filter $(NETLIST),$(SYNTH_DIR)/furth_chip.v),synth)
	@for mode in func shift flow; do \
	    NETLIST=$(NETLIST) MODE=$$mode sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(SYNTH_DIR)/sdc_$$mode.txt 2>&1 \
	        || { tail -5 $(SYNTH_DIR)/sdc_$$mode.txt; exit 1; }; \
	    if grep -E 'not found|matched no' $(SYNTH_DIR)/sdc_$$mode.txt; then exit 1; fi; \
	    grep -E '^[0-9]+ left open$$|^worst slack' $(SYNTH_DIR)/sdc_$$mode.txt | sed "s/^/$$mode: /"; \
	    grep -q '^0 left open$$' $(SYNTH_DIR)/sdc_$$mode.txt || exit 1; \
	done
