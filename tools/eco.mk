# RELEASE 1.1 BY FUNCTIONAL ECO
# The frozen RTL, bench and scripts rebuild release 1.0's routed layout. The
# ECO's RTL and test changes are patches in eco/, applied to a copy of the
# project in $(ECO_SRC), which synthesis, the bench and the RTL checks of
# release 1.1 read. flow/eco_spi_miso.tcl patches the routed layout.
include flow/eco.mk

ECO_DIR := $(abspath $(BUILD)/eco)
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_WORK := $(ECO_FLOW)/orfs
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/furth_chip/base
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORFS = $(ROUTE_ORFS) WORK_HOME=$(ECO_WORK) ECO_CHANGES=$(ECO_FLOW)/changes.tsv

.PHONY: eco-src eco-synth eco-start eco-start-bad eco-layout eco-gds eco-picture

# PATCHED COPY
# Everything but the build folder and the history is copied, then each
# patch is applied in name order. A patch that does not apply stops here.
eco-src:
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth BUILD=$(ECO_DIR) THREADS=$(THREADS)

# START
eco-start: final
	@echo "$(ECO_START_SHA256)  $(LAYOUT_DIR)/final.def" | sha256sum --check --quiet \
	    || { echo "the start's final DEF differs from release 1.0's"; exit 1; }
	@echo "the start's final DEF equals release 1.0's (sha256 $(ECO_START_SHA256))"

eco-start-bad: final
	@mkdir -p $(ECO_DIR)/bad
	sed '0,/^    - /s/^    - /    - eco_bad_/' $(LAYOUT_DIR)/final.def > $(ECO_DIR)/bad/final.def
	@if echo "$(ECO_START_SHA256)  $(ECO_DIR)/bad/final.def" | sha256sum --check --quiet 2>/dev/null; then \
	    echo "a changed start DEF passed"; exit 1; fi
	@echo "bad input rejected as expected"

# LAYOUT
# The ECO touches no flip-flop, so release 1.0's scan chains stand.
eco-layout: eco-start
	$(LAYOUT_STAGE) $(ECO_FLOW)/stamps/layout $(ECO_FLOW)/final.def \
	  "$(LAYOUT_DIR)/final.def flow/config.mk flow/eco.mk flow/eco_spi_miso.tcl flow/timing_report.tcl flow/clock_report.tcl" sh -c '\
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb && \
	  cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	  cp $(LAYOUT_DIR)/scan_chains.tsv $(ECO_FLOW)/scan_chains.tsv && \
	  DEF_FILE=$(ECO_FLOW)/final.def $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_spi_miso.tcl) RUN_LOG_NAME_STEM=6_eco'

eco-gds: eco-layout
	$(LAYOUT_STAGE) $(ECO_FLOW)/stamps/gds $(ECO_FLOW)/final.gds \
	  "$(ECO_FLOW)/final.def flow/config.mk flow/finish_gds.py" sh -c '\
	  $(ECO_ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  $(PYTHON_EXE) flow/finish_gds.py --gds $(ECO_RESULTS)/6_1_merged.gds \
	    --out $(ECO_FLOW)/final.gds --work $(ECO_FLOW)/gds \
	    --report $(ECO_FLOW)/gds/density.tsv'

eco-picture: eco-layout
	$(LAYOUT_STAGE) $(ECO_FLOW)/stamps/picture $(ECO_FLOW)/furth_chip_routed.png \
	  "$(ECO_FLOW)/final.def flow/picture_routed.tcl" sh -c '\
	  DEF_FILE=$(ECO_FLOW)/final.def IMAGE_FILE=$(ECO_FLOW)/furth_chip_routed.png \
	  QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/picture_routed.tcl) \
	    RUN_LOG_NAME_STEM=picture_final OPENROAD_EXE=$(shell command -v openroad)'
