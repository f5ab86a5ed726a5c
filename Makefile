# Furth-VP build: RTL to placed and routed chip, checks and sign-off.

BUILD ?= build
LANES ?= 8
THREADS ?= 4

.PHONY: all help model model-check signoff-function early ci signoff check-signal-layers check-signal-layers-bad ssn ssn-bad
all: place

help:
	@echo "make synth             synthesis of furth_chip into $(BUILD)/synth"
	@echo "make place             floorplan, power grid, scan and placement into $(BUILD)/flow"
	@echo "make check-floorplan   placed design against the floorplan and scan targets"
	@echo "make equivalence       equivalence of a netlist (NETLIST=...) with the RTL"
	@echo "make sim-bench         every run of the top-level testbench in the simulator"
	@echo "make sim-lanes6        the workload with LANES = 6"
	@echo "make sim-ring          the ring of four chips"
	@echo "make scan-shift        shift through every scan chain of the placed netlist"
	@echo "make check-scan-resets every asynchronous reset follows rst_n in shift"
	@echo "make reset-x           four-state reset simulation"
	@echo "make ssn               simultaneous switching of the east edge in SPICE"
	@echo "make exceptions        endpoints that each timing exception covers"
	@echo "make model             regenerate the test vectors from the reference model"
	@echo "make miso-x            four-state test of spi_miso"
	@echo "make final             routed layout, ECO stage included"
	@echo "make gds               sealed and filled GDS of the final layout"
	@echo "make signoff           everything to GDS, the whole sign-off and the own checks"
	@echo "make handoff           hand-off views of the final layout"
	@echo "make ci                what CI runs"

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/signoff_scripts.mk
include tools/gatesim.mk
include tools/route.mk
include tools/handoff.mk

SIGNOFF = signoff run signoff/furth.toml -j $(THREADS)

# MODEL
model:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# SIGN-OFF
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) --early $(BUILD)/flow/6_place.def --out $(BUILD)/signoff/early

# CI
ci: model-check signoff-function check-floorplan
	$(MAKE) equivalence NETLIST=$(BUILD)/checks/furth_chip_place.v
	$(MAKE) early
	$(MAKE) scan-shift scan-shift-broken check-scan-resets check-scan-resets-bad scan-shift-resets-broken
	$(MAKE) reset-x reset-x-broken miso-x miso-x-broken

# WHOLE SIGN-OFF
# Every step runs even when an earlier one fails, and the summary names the failures.
SIGNOFF_OUT = $(BUILD)/signoff/furth
SIGNOFF_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt
ROUTED_NETLIST = $(BUILD)/gatesim/route/furth_chip_route.v
SIGNOFF_STEPS = \
  "signoff:$(SIGNOFF) --record --out $(SIGNOFF_OUT)" \
  "scan-shift:$(MAKE) scan-shift scan-shift-broken CHECKS_DEF=$(BUILD)/flow/final.def CHECKS_LAYOUT=" \
  "scan-resets:$(MAKE) check-scan-resets check-scan-resets-bad scan-shift-resets-broken CHECKS_DEF=$(BUILD)/flow/final.def CHECKS_LAYOUT=" \
  "reset-x:$(MAKE) reset-x reset-x-broken" \
  "miso-x:$(MAKE) miso-x miso-x-broken" \
  "signal-layers:$(MAKE) check-signal-layers check-signal-layers-bad" \
  "grid-current:$(MAKE) grid-current grid-current-bad SCRIPTS_SIGNOFF=$(SIGNOFF_OUT)" \
  "port-clocks:$(MAKE) port-clocks port-clocks-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "pinout:$(MAKE) pinout pinout-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "gatesim:$(MAKE) gatesim-netlist GATESIM_DEF=$(BUILD)/flow/final.def && $(MAKE) gatesim-ring gatesim-workload NETLIST=$(ROUTED_NETLIST)" \
  "lanes6:$(MAKE) sim-lanes6" \
  "ring:$(MAKE) sim-ring" \
  "exceptions:$(MAKE) exceptions exceptions-bad" \
  "ssn:$(MAKE) -k ssn ssn-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)"

signoff: gds
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	    name=$${step%%:*}; command=$${step#*:}; \
	    echo "== $$name"; \
	    if sh -c "$$command"; then echo "pass  $$name" >> $(SIGNOFF_SUMMARY); \
	    else echo "FAIL  $$name" >> $(SIGNOFF_SUMMARY); fi; \
	done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# SIMULTANEOUS SWITCHING
# The east edge's ring outputs switch together against the neighbour's input
# thresholds, each from its own arrival; the bad case drops every IOVSS pad
# off the east edge and must fail on its criteria, not on an error.
SSN_INPUTS = --def $(SCRIPTS_DEF) --arrivals $(SSN_ARRIVALS)

ssn: $(SSN_ARRIVALS)
	python3 scripts/ssn_east.py $(SSN_INPUTS) --out $(BUILD)/ssn/design --jobs $(THREADS)

ssn-bad: $(SSN_ARRIVALS)
	@python3 scripts/ssn_east.py $(SSN_INPUTS) --out $(BUILD)/ssn/bad --bad --jobs $(THREADS); code=$$?; \
	  if [ $$code -eq 1 ]; then echo "bad input rejected as expected"; else echo "bad input gave exit $$code"; exit 1; fi

# SIGNAL LAYERS
# Sign-off's top-layer check counts the bond pads under the ports; this one
# holds every routed signal wire to Metal5 and each port to its bond pad.
check-signal-layers:
	python3 scripts/check_signal_layers.py --def $(BUILD)/flow/final.def

check-signal-layers-bad:
	@mkdir -p $(BUILD)/checks/bad
	awk '/^NETS/ { nets = 1 } nets && !done && sub(/NEW Metal5/, "NEW TopMetal1") { done = 1 } { print }' \
	    $(BUILD)/flow/final.def > $(BUILD)/checks/bad/top_wire.def
	@! python3 scripts/check_signal_layers.py --def $(BUILD)/checks/bad/top_wire.def \
	    || { echo "a wire on TopMetal1 passed"; exit 1; }
	@echo "bad input rejected as expected"
