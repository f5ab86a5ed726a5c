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
	@echo "make final             release 1.0's routed layout, from the frozen RTL and scripts"
	@echo "make eco-src           release 1.1's RTL and tests: a copy with the patches of eco/"
	@echo "make eco-gds           release 1.1: the ECO on release 1.0's layout, to GDS"
	@echo "make miso-x            (in the copy) four-state test of spi_miso"
	@echo "make signoff           release 1.1 to GDS, its whole sign-off and the own checks"
	@echo "make handoff           release 1.1's hand-off views"
	@echo "make ci                what CI runs"

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/signoff_scripts.mk
include tools/gatesim.mk
include tools/route.mk
include tools/handoff.mk
include tools/eco.mk

SIGNOFF = signoff run signoff/furth.toml -j $(THREADS)
SIGNOFF_ECO = signoff run signoff/furth_eco.toml -j $(THREADS)

# MODEL
model:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# SIGN-OFF
# signoff/furth.toml judges the frozen design of release 1.0 and
# signoff/furth_eco.toml release 1.1, the ECO on its layout.
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-function-eco: eco-src
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_eco

early: place
	$(SIGNOFF) --early $(BUILD)/flow/6_place.def --out $(BUILD)/signoff/early

# CI
ci: model-check signoff-function signoff-function-eco check-floorplan
	$(MAKE) equivalence NETLIST=$(BUILD)/checks/furth_chip_place.v
	$(MAKE) early
	$(MAKE) scan-shift scan-shift-broken check-scan-resets check-scan-resets-bad scan-shift-resets-broken
	$(MAKE) reset-x reset-x-broken
	$(ECO_MAKE) reset-x reset-x-broken miso-x miso-x-broken

# WHOLE SIGN-OFF OF RELEASE 1.1
# Every step runs even when an earlier one fails, and the summary names the
# failures. The own checks run in the patched copy, whose build folder
# holds the ECO's layout, so that they read release 1.1's RTL, bench and
# layout together.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_DIR) THREADS=$(THREADS)
ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff/furth
ECO_SPEF_DIR = $(ECO_SIGNOFF_OUT)/parasitics
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt
ROUTED_NETLIST = $(ECO_DIR)/gatesim/route/furth_chip_route.v
SIGNOFF_STEPS = \
  "signoff:$(SIGNOFF_ECO) --record --out $(ECO_SIGNOFF_OUT)" \
  "eco-start:$(MAKE) eco-start eco-start-bad" \
  "scan-shift:$(ECO_MAKE) scan-shift scan-shift-broken CHECKS_DEF=$(ECO_FLOW)/final.def CHECKS_LAYOUT=" \
  "scan-resets:$(ECO_MAKE) check-scan-resets check-scan-resets-bad scan-shift-resets-broken CHECKS_DEF=$(ECO_FLOW)/final.def CHECKS_LAYOUT=" \
  "reset-x:$(ECO_MAKE) reset-x reset-x-broken" \
  "miso-x:$(ECO_MAKE) miso-x miso-x-broken" \
  "signal-layers:$(ECO_MAKE) check-signal-layers check-signal-layers-bad" \
  "grid-current:$(ECO_MAKE) grid-current grid-current-bad SCRIPTS_SIGNOFF=$(ECO_SIGNOFF_OUT)" \
  "port-clocks:$(ECO_MAKE) port-clocks port-clocks-bad SCRIPTS_SPEF_DIR=$(ECO_SPEF_DIR)" \
  "pinout:$(ECO_MAKE) pinout pinout-bad SCRIPTS_SPEF_DIR=$(ECO_SPEF_DIR) && cp $(ECO_SRC)/doc/pinout.rst doc/pinout.rst" \
  "gatesim:$(ECO_MAKE) gatesim-netlist GATESIM_DEF=$(ECO_FLOW)/final.def && $(ECO_MAKE) gatesim-ring gatesim-workload NETLIST=$(ROUTED_NETLIST)" \
  "lanes6:$(ECO_MAKE) sim-lanes6" \
  "ring:$(ECO_MAKE) sim-ring" \
  "exceptions:$(ECO_MAKE) exceptions exceptions-bad" \
  "ssn:$(ECO_MAKE) -k ssn ssn-bad SCRIPTS_SPEF_DIR=$(ECO_SPEF_DIR)"

signoff: eco-gds eco-synth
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
