# Furth-VP build: RTL to placed and routed chip, checks and sign-off.

BUILD ?= build
LANES ?= 8
THREADS ?= 4

.PHONY: all help model model-check signoff-function early ci
all: place

help:
	@echo "make synth             synthesis of furth_chip into $(BUILD)/synth"
	@echo "make place             floorplan, power grid, scan and placement into $(BUILD)/flow"
	@echo "make check-floorplan   placed design against the floorplan and scan targets"
	@echo "make eqcheck           equivalence of a netlist (NETLIST=...) with the RTL"
	@echo "make sim-bench         every run of the top-level testbench in the simulator"
	@echo "make sim-lanes6        the workload with LANES = 6"
	@echo "make sim-ring          the ring of four chips"
	@echo "make scan-shift        shift through every scan chain of the placed netlist"
	@echo "make reset-x           four-state reset simulation"
	@echo "make model             regenerate the test vectors from the reference model"
	@echo "make ci                what CI runs"

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/signoff_scripts.mk
include tools/gatesim.mk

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
	$(MAKE) eqcheck NETLIST=$(BUILD)/checks/furth_chip_place.v
	$(MAKE) early
	$(MAKE) scan-shift scan-shift-broken reset-x reset-x-broken
