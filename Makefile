# Furth-VP build: RTL to placed and routed chip, checks and sign-off.

BUILD ?= build
LANES ?= 8
THREADS ?= 4

.PHONY: all help model model-check signoff-function early ci signoff check-signal-layers check-signal-layers-bad check-wide-space check-wide-space-bad ssn ssn-fall ssn-slow ssn-bad pad-delay pad-delay-bad
all: place

help:
	@echo "make synth             synthesis of furth_chip into $(BUILD)/synth"
	@echo "make place             floorplan, power grid, scan and placement into $(BUILD)/flow"
	@echo "make check-floorplan   placed design against the floorplan and scan targets"
	@echo "make equivalence       equivalence of a netlist (NETLIST=...) with the RTL"
	@echo "make sim-bench         every run of the top-level testbench in the simulator"
	@echo "make sim-lanes6        the workload with LANES = 6"
	@echo "make sim-ring          the ring of four chips"
	@echo "make scan-shift        shift through every scan chain of the placed netlist, functional inputs toggling"
	@echo "make sim-rx            the link receivers with the clock stopped after a unit's last beat"
	@echo "make sim-rx-mutant-22  the same on sign-off's surviving mutant 22, which must fail"
	@echo "make sim-faults        the fault bench: marks across RESET.core, LANES = 6 reads, overflow flags"
	@echo "make sim-faults-release-1.4  release 1.4's four cases on its RTL, where each must fail"
	@echo "make sim-faults-release-1.5  release 1.5's three tone-0 mark cases on its RTL, where each must fail"
	@echo "make sim-faults-release-1.6  release 1.6's two tone-0 mark cases on its RTL, where each must fail"
	@echo "make sim-faults-release-1.8  release 1.8's late-restart mark case on its RTL, where it must fail"
	@echo "make sim-faults-mutant-101   the cut-symbol mark case on release 1.6's surviving mutant 101, which must fail"
	@echo "make sim-faults-mutant-age   the late-restart mark case on release 1.9's surviving mutant 107 (the mark's age), which must fail"
	@echo "make check-scan-resets every asynchronous reset follows rst_n in shift"
	@echo "make reset-x           four-state reset simulation"
	@echo "make output-paths      cells between each link output's pad and its register"
	@echo "make ssn               simultaneous switching of both output edges in SPICE"
	@echo "make ssn-fall          the same with the forwarded clocks' falling edges as victims"
	@echo "make ssn-slow          the same at the slow corner, both clock edges"
	@echo "make pad-delay         the kit's input pad in SPICE against its Liberty"
	@echo "make link-edges        constraints/link_edges.sdc from make pad-delay's ramps (link-edges-check compares)"
	@echo "make forward-duty      the forwarded clocks' high time at their pins against what the constraints carry"
	@echo "make ring-pad-study    study: the ring receivers with the input pad as simulated (SCRIPTS_SPEF_DIR=...)"
	@echo "make store-sides       setup and hold into port A of both skew buffers (SCRIPTS_SPEF_DIR=...)"
	@echo "make exceptions        endpoints that each timing exception covers"
	@echo "make check-wide-space  space beside wide TopMetal2 lines in the GDS (the kit's rule TM2.bR)"
	@echo "make check-wide-space-bad  the same check on drawn cases, which must mark exactly the breaking ones"
	@echo "make model             regenerate the test vectors from the reference model"
	@echo "make miso-x            four-state test of spi_miso"
	@echo "make miter-98          ring store against mutant 98 (u_mark_sync inverted), formal proof"
	@echo "make miter-98-visible  the same miter without the settle cycles, which must fail"
	@echo "make miter-107         ring receiver against mutant 107 (slot_begin on every beat), formal proof"
	@echo "make miter-107-visible the same miter against slot_begin on beat 1, which must fail"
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
ci: model-check signoff-function check-floorplan check-wide-space-bad
	$(MAKE) equivalence NETLIST=$(BUILD)/checks/furth_chip_place.v
	$(MAKE) early
	$(MAKE) scan-shift scan-shift-broken scan-shift-inputs-bad check-scan-resets check-scan-resets-bad scan-shift-resets-broken
	$(MAKE) sim-rx sim-rx-bad sim-rx-mutant-22 sim-faults-mutant-101 sim-faults sim-faults-release-1.4 sim-faults-release-1.5 sim-faults-release-1.6 sim-faults-release-1.8 sim-faults-mutant-age link-edges-check link-edges-bad
	$(MAKE) reset-x reset-x-broken miso-x miso-x-broken
	$(MAKE) miter-98 miter-98-visible miter-107 miter-107-visible

# WHOLE SIGN-OFF
# Every step runs even when an earlier one fails, and the summary names the failures.
SIGNOFF_OUT = $(BUILD)/signoff/furth
SIGNOFF_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt
ROUTED_NETLIST = $(BUILD)/gatesim/route/furth_chip_route.v
SIGNOFF_STEPS = \
  "signoff:$(SIGNOFF) --record --out $(SIGNOFF_OUT)" \
  "scan-shift:$(MAKE) scan-shift scan-shift-broken scan-shift-inputs-bad CHECKS_DEF=$(BUILD)/flow/final.def CHECKS_LAYOUT=" \
  "receivers:$(MAKE) sim-rx sim-rx-bad sim-rx-mutant-22" \
  "faults:$(MAKE) sim-faults sim-faults-release-1.4 sim-faults-release-1.5 sim-faults-release-1.6 sim-faults-release-1.8 sim-faults-mutant-101 sim-faults-mutant-age" \
  "scan-resets:$(MAKE) check-scan-resets check-scan-resets-bad scan-shift-resets-broken CHECKS_DEF=$(BUILD)/flow/final.def CHECKS_LAYOUT=" \
  "reset-x:$(MAKE) reset-x reset-x-broken" \
  "miso-x:$(MAKE) miso-x miso-x-broken" \
  "miter-98:$(MAKE) miter-98 miter-98-visible" \
  "miter-107:$(MAKE) miter-107 miter-107-visible" \
  "signal-layers:$(MAKE) check-signal-layers check-signal-layers-bad" \
  "wide-space:$(MAKE) check-wide-space check-wide-space-bad" \
  "grid-current:$(MAKE) grid-current grid-current-bad SCRIPTS_SIGNOFF=$(SIGNOFF_OUT)" \
  "port-clocks:$(MAKE) port-clocks port-clocks-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "pinout:$(MAKE) pinout pinout-bad pinout-inputs-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "output-paths:$(MAKE) output-paths output-paths-bad" \
  "gatesim:$(MAKE) gatesim-netlist GATESIM_DEF=$(BUILD)/flow/final.def && $(MAKE) gatesim-ring gatesim-workload NETLIST=$(ROUTED_NETLIST)" \
  "lanes6:$(MAKE) sim-lanes6" \
  "ring:$(MAKE) sim-ring" \
  "exceptions:$(MAKE) exceptions exceptions-bad" \
  "pad-delay:$(MAKE) -k pad-delay pad-delay-bad" \
  "link-edges:$(MAKE) link-edges-check link-edges-bad" \
  "ring-pad-study:$(MAKE) ring-pad-study SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "forward-duty:$(MAKE) forward-duty forward-duty-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "store-sides:$(MAKE) store-sides store-sides-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)" \
  "ssn:$(MAKE) -k ssn ssn-slow ssn-bad SCRIPTS_SPEF_DIR=$(SIGNOFF_SPEF_DIR)"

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
# The ring outputs on the east edge and the symbol outputs on the south edge
# switch together against the neighbour's input thresholds, each from its own
# arrival, over both polarities, five offsets, three board loads and two bond
# inductances. ssn runs release 1.2's cases: the forwarded clocks' rising
# edges as victims at the fast and typical corners (120 decks), and ssn-slow
# the slow corner with both clock edges at the lightest load and 10 pF,
# 6.5 nH and three offsets (24 decks of a whole period); make signoff runs
# both. ssn-fall takes the clocks' falling edges with the data switching at
# them, at the fast corner (60 decks), a case harsher than the design, in
# which the data switch after the rising edge: a study, not in make signoff. The bad case drops every IOVSS pad off the east edge and must fail
# on its criteria, not on an error; it runs the fast corner, the 10pF and
# lightest loads, 5 nH bonds and rising clocks.
SSN_JOBS ?= 14
SSN_INPUTS = --def $(SCRIPTS_DEF) --arrivals $(SSN_ARRIVALS)

ssn: $(SSN_ARRIVALS)
	python3 scripts/ssn.py $(SSN_INPUTS) --out $(BUILD)/ssn/design --corners fast,typ --clock-edges rise --jobs $(SSN_JOBS)

ssn-fall: $(SSN_ARRIVALS)
	python3 scripts/ssn.py $(SSN_INPUTS) --out $(BUILD)/ssn/fall --corners fast --clock-edges fall --jobs $(SSN_JOBS)

ssn-slow: $(SSN_ARRIVALS)
	python3 scripts/ssn.py $(SSN_INPUTS) --out $(BUILD)/ssn/slow --corners slow --clock-edges rise,fall \
	  --loads lightest,10pF --bonds 6.5 --offsets=-1,0,1 --jobs $(SSN_JOBS)

ssn-bad: $(SSN_ARRIVALS)
	@python3 scripts/ssn.py $(SSN_INPUTS) --out $(BUILD)/ssn/bad --bad --corners fast --loads 10pF,lightest --bonds 5 \
	  --clock-edges rise --jobs $(SSN_JOBS); code=$$?; \
	  if [ $$code -eq 1 ]; then echo "bad input rejected as expected"; else echo "bad input gave exit $$code"; exit 1; fi

# INPUT PAD DELAY
# The kit's input pad in SPICE against its Liberty, ramps of 0.12 to 5 ns at
# each corner. The bad case scales the Liberty by 0.8 and must fail on the
# falling points, which the real table passes.
PAD_DELAY_OUT = $(BUILD)/pad_delay

pad-delay:
	python3 scripts/pad_delay.py --out $(PAD_DELAY_OUT)/ramps

pad-delay-bad:
	@mkdir -p $(PAD_DELAY_OUT)
	@python3 scripts/pad_delay.py --out $(PAD_DELAY_OUT)/bad --bad > $(PAD_DELAY_OUT)/bad.log 2>&1; code=$$?; \
	  tail -n 1 $(PAD_DELAY_OUT)/bad.log; \
	  if [ $$code -eq 1 ] && grep -q 'fall.*over the Liberty' $(PAD_DELAY_OUT)/bad.log; then echo "bad input rejected as expected"; \
	  else echo "bad input gave exit $$code without a falling point over the Liberty"; exit 1; fi

# LINK EDGES
# constraints/link_edges.sdc comes from make pad-delay's ramps, the card's
# edges at the pins, the measured falling tail and the senders' duty cycles
# (constraints notes, Link inputs with the pad as simulated). link-edges
# writes it; link-edges-check writes a copy into the build and compares.
# make pad-delay ends in PAD-DELAY FAIL (exit 1), a listed miss, and still
# writes every point; an error (exit 2) stops here.
# The ring's duty cycle is this chip's own forwarded clock at each corner,
# from make forward-duty on the release layout, rounded outwards; make
# forward-duty holds every layout to it.
RING_DUTY_slow = -1.95:0.56
RING_DUTY_typ = -1.45:0.45
RING_DUTY_fast = -1.10:0.50
LINK_EDGES_ARGS = --ring-data 0.6:3.99 --ring-clock 0.6:4.49 --sym-data 0.29:3.4 --sym-clock 0.29:3.4 \
  --ring-window 5.7 --sym-window 4.0 --ring-fall-tail 0.652 \
  --ring-duty-slow=$(RING_DUTY_slow) --ring-duty-typ=$(RING_DUTY_typ) --ring-duty-fast=$(RING_DUTY_fast) --sym-duty=-0.571:0.571
LINK_EDGES_RESULTS = $(PAD_DELAY_OUT)/ramps/results.tsv

.PHONY: link-edges link-edges-check link-edges-bad
$(LINK_EDGES_RESULTS):
	@python3 scripts/pad_delay.py --out $(PAD_DELAY_OUT)/ramps > $(PAD_DELAY_OUT).log 2>&1; code=$$?; \
	  tail -n 1 $(PAD_DELAY_OUT).log; [ $$code -le 1 ] && test -s $@

link-edges: $(LINK_EDGES_RESULTS)
	python3 scripts/link_edges.py --results $< --out constraints/link_edges.sdc $(LINK_EDGES_ARGS)

link-edges-check: $(LINK_EDGES_RESULTS)
	python3 scripts/link_edges.py --results $< --out $(BUILD)/link_edges.sdc $(LINK_EDGES_ARGS)
	diff constraints/link_edges.sdc $(BUILD)/link_edges.sdc && echo "LINK-EDGES PASS: constraints/link_edges.sdc matches its generator"

# The slow corner's falling tail left out must change the file.
link-edges-bad: $(LINK_EDGES_RESULTS)
	python3 scripts/link_edges.py --results $< --out $(BUILD)/link_edges_bad.sdc $(LINK_EDGES_ARGS) --ring-fall-tail 0
	@! diff -q constraints/link_edges.sdc $(BUILD)/link_edges_bad.sdc > /dev/null || { echo "a changed input gave the same file"; exit 1; }
	@echo "bad input rejected as expected"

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

# SPACE BESIDE WIDE TOPMETAL2 LINES
# The kit's rule TM2.bR (5 um beside a line wider than 5 um over a run of
# more than 50 um), which sign-off's DRC does not report, checked on the GDS
# that make gds writes. The bad case draws known cases and fails unless the
# check marks exactly those that break the rule.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

check-wide-space:
	@mkdir -p $(BUILD)/checks
	$(KLAYOUT_PYTHON) scripts/check_wide_space.py --gds $(BUILD)/flow/final.gds --top furth_chip \
	    --report $(BUILD)/checks/wide_space.txt

check-wide-space-bad:
	$(KLAYOUT_PYTHON) scripts/check_wide_space.py --self-test

# MARK SYNCHRONIZER MITER
# Mutant 98 inverts u_mark_sync's output in the ring store. Both sides of the
# miter are copied from rtl/ring_store.sv, and each edit must match exactly
# once. The visible case takes the settle cycles out of both sides, which lets
# the inverted toggle through, so it must end in a counterexample.
MITER_OUT = $(BUILD)/formal
MITER_FILES = tests/formal/mark_sync_miter.sby tests/formal/mark_sync_miter.sv tests/formal/store_cut.sv rtl/furth_sync.sv
MITER_EDIT = awk -f tests/formal/replace_once.awk
MITER_RENAME = -v from="module ring_store (" -v to="module ring_store_mutant ("
MITER_INVERT = -v from="furth_sync u_mark_sync (" -v to="furth_sync_inverted u_mark_sync ("
MITER_NO_SETTLE = -v from="if (settle_q != 2'd3) begin" -v to="if (1'b0) begin"
MITER_SBY = timeout 600 sby -f mark_sync_miter.sby > sby.log 2>&1

.PHONY: miter-98 miter-98-visible

miter-98:
	@rm -rf $(MITER_OUT)/proof && mkdir -p $(MITER_OUT)/proof
	cp $(MITER_FILES) rtl/ring_store.sv $(MITER_OUT)/proof/
	$(MITER_EDIT) $(MITER_RENAME) rtl/ring_store.sv > $(MITER_OUT)/proof/renamed.sv
	$(MITER_EDIT) $(MITER_INVERT) $(MITER_OUT)/proof/renamed.sv > $(MITER_OUT)/proof/ring_store_mutant.sv
	@cd $(MITER_OUT)/proof && start=$$(date +%s); $(MITER_SBY); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); status=$$(cat mark_sync_miter/status 2>/dev/null); \
	  if [ $$code -eq 0 ] && [ "$${status%% *}" = PASS ]; then \
	    echo "miter-98 PASS: proved, the mutant changes no ring store output ($$seconds s)"; \
	  else \
	    echo "miter-98 FAIL: sby exit $$code, status '$$status' ($$seconds s, $(MITER_OUT)/proof/sby.log)"; exit 1; \
	  fi

miter-98-visible:
	@rm -rf $(MITER_OUT)/visible && mkdir -p $(MITER_OUT)/visible
	cp $(MITER_FILES) $(MITER_OUT)/visible/
	$(MITER_EDIT) $(MITER_NO_SETTLE) rtl/ring_store.sv > $(MITER_OUT)/visible/ring_store.sv
	$(MITER_EDIT) $(MITER_RENAME) $(MITER_OUT)/visible/ring_store.sv > $(MITER_OUT)/visible/renamed.sv
	$(MITER_EDIT) $(MITER_INVERT) $(MITER_OUT)/visible/renamed.sv > $(MITER_OUT)/visible/ring_store_mutant.sv
	@cd $(MITER_OUT)/visible && start=$$(date +%s); $(MITER_SBY); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); status=$$(cat mark_sync_miter/status 2>/dev/null); \
	  step=$$(grep -o 'failed assertion .* step [0-9]*' sby.log | sed 's/.* step //' | sort -n | head -1); \
	  if [ $$code -eq 2 ] && [ "$${status%% *}" = FAIL ] && [ -n "$$step" ] && [ -s mark_sync_miter/engine_0/trace.vcd ]; then \
	    echo "miter-98-visible PASS: counterexample in step $$step as expected ($$seconds s, $(MITER_OUT)/visible/mark_sync_miter/engine_0/trace.vcd)"; \
	  else \
	    echo "miter-98-visible FAIL: no counterexample, sby exit $$code, status '$$status' ($$seconds s, $(MITER_OUT)/visible/sby.log)"; exit 1; \
	  fi

# SLOT BEGIN MITER
# Mutant 107 ties the beat index test in the ring receiver's slot_begin to 1,
# so the low bit of slot_count_gray reloads on every beat written. Make copies
# rtl/ring_rx.sv and edits the copy, each edit matching exactly once. Both
# edges of ring_in_clk are modelled, and the kit cells are replaced by their
# logic. The visible case moves slot_begin to beat 1, which delays that bit
# by one beat, so it must end in a counterexample.
MITER_107_OUT = $(MITER_OUT)/107
MITER_107_FILES = tests/formal/slot_begin_miter.sby tests/formal/slot_begin_miter.sv tests/formal/ring_rx_cells.sv \
    tests/formal/first_step.v rtl/furth_reset_sync.sv rtl/furth_store_clock.sv
MITER_107_RENAME = -v from="module ring_rx (" -v to="module ring_rx_mutant ("
MITER_107_STUCK = -v from="assign slot_begin = beat_take && (beat_index == 4'd0);" -v to="assign slot_begin = beat_take && 1'b1;"
MITER_107_BEAT_1 = -v from="assign slot_begin = beat_take && (beat_index == 4'd0);" -v to="assign slot_begin = beat_take && (beat_index == 4'd1);"
MITER_107_SBY = timeout 600 sby -f slot_begin_miter.sby > sby.log 2>&1

.PHONY: miter-107 miter-107-visible

miter-107:
	@rm -rf $(MITER_107_OUT)/proof && mkdir -p $(MITER_107_OUT)/proof
	cp $(MITER_107_FILES) rtl/ring_rx.sv $(MITER_107_OUT)/proof/
	$(MITER_EDIT) $(MITER_107_RENAME) rtl/ring_rx.sv > $(MITER_107_OUT)/proof/renamed.sv
	$(MITER_EDIT) $(MITER_107_STUCK) $(MITER_107_OUT)/proof/renamed.sv > $(MITER_107_OUT)/proof/ring_rx_mutant.sv
	@cd $(MITER_107_OUT)/proof && start=$$(date +%s); $(MITER_107_SBY); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); status=$$(cat slot_begin_miter/status 2>/dev/null); \
	  if [ $$code -eq 0 ] && [ "$${status%% *}" = PASS ]; then \
	    echo "miter-107 PASS: proved, the mutant changes no ring receiver output ($$seconds s)"; \
	  else \
	    echo "miter-107 FAIL: sby exit $$code, status '$$status' ($$seconds s, $(MITER_107_OUT)/proof/sby.log)"; exit 1; \
	  fi

miter-107-visible:
	@rm -rf $(MITER_107_OUT)/visible && mkdir -p $(MITER_107_OUT)/visible
	cp $(MITER_107_FILES) rtl/ring_rx.sv $(MITER_107_OUT)/visible/
	$(MITER_EDIT) $(MITER_107_RENAME) rtl/ring_rx.sv > $(MITER_107_OUT)/visible/renamed.sv
	$(MITER_EDIT) $(MITER_107_BEAT_1) $(MITER_107_OUT)/visible/renamed.sv > $(MITER_107_OUT)/visible/ring_rx_mutant.sv
	@cd $(MITER_107_OUT)/visible && start=$$(date +%s); $(MITER_107_SBY); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); status=$$(cat slot_begin_miter/status 2>/dev/null); \
	  step=$$(grep -o 'failed assertion .* step [0-9]*' sby.log | sed 's/.* step //' | sort -n | head -1); \
	  if [ $$code -eq 2 ] && [ "$${status%% *}" = FAIL ] && [ -n "$$step" ] && [ -s slot_begin_miter/engine_0/trace.vcd ]; then \
	    echo "miter-107-visible PASS: counterexample in step $$step as expected ($$seconds s, $(MITER_107_OUT)/visible/slot_begin_miter/engine_0/trace.vcd)"; \
	  else \
	    echo "miter-107-visible FAIL: no counterexample, sby exit $$code, status '$$status' ($$seconds s, $(MITER_107_OUT)/visible/sby.log)"; exit 1; \
	  fi
