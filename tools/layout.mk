LAYOUT_BUILD ?= $(BUILD)/flow
LAYOUT_NETLIST ?= $(BUILD)/synth/furth_chip.v
LAYOUT_SDC ?= constraints/flow.sdc

LAYOUT_CONSTRAINTS = $(wildcard $(dir $(LAYOUT_SDC))*.sdc)

# Placement repeats exactly only on the same thread count, whatever THREADS says.
LAYOUT_THREADS = 4

LAYOUT_DIR := $(abspath $(LAYOUT_BUILD))
LAYOUT_WORK := $(LAYOUT_DIR)/orfs
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/furth_chip/base
LAYOUT_STAGE := scripts/stage.sh
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(LAYOUT_THREADS) \
  VERILOG_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SCAN_CHAIN_FILE=$(LAYOUT_DIR)/scan_chains.tsv PLACE_REPORTS=$(LAYOUT_DIR)/reports \
  $(LAYOUT_SETTINGS)
LAYOUT_RUN = $(LAYOUT_ORFS) run RUN_SCRIPT=
LAYOUT_DEF = $(LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def

LAYOUT_FLOORPLAN_SOURCES = flow/config.mk flow/checks.tcl flow/constraints_check.tcl flow/floorplan.tcl \
  flow/pads.tcl flow/tracks.tcl flow/layers.tcl flow/macros.tcl flow/rows.tcl
LAYOUT_GRID_SOURCES = flow/pdn.tcl flow/supply_check.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-bad check-flow-bad

floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  "$(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) $(LAYOUT_FLOORPLAN_SOURCES)" sh -c '\
	  mkdir -p $(LAYOUT_RESULTS) && \
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && \
	  cp $(LAYOUT_CONSTRAINTS) $(LAYOUT_RESULTS)/ && \
	  cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc && \
	  $(LAYOUT_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell && \
	  ODB_FILE=$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb DEF_FILE=$(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DEF)'
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/grid $(LAYOUT_DIR)/2_grid.def \
	  "$(LAYOUT_DIR)/1_floorplan.def flow/config.mk $(LAYOUT_GRID_SOURCES)" sh -c '\
	  $(LAYOUT_ORFS) do-2_4_floorplan_pdn && \
	  ODB_FILE=$(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb DEF_FILE=$(LAYOUT_DIR)/2_grid.def $(LAYOUT_DEF)'

place: floorplan
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/scan_swap $(LAYOUT_DIR)/3_scan_swap.def \
	  "$(LAYOUT_DIR)/2_grid.def flow/config.mk flow/scan_swap.tcl" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/3_scan_swap.def $(LAYOUT_RUN)$(abspath flow/scan_swap.tcl) \
	    RUN_LOG_NAME_STEM=2_5_scan_swap && \
	  $(LAYOUT_ORFS) do-2_floorplan.sdc'
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/global_place $(LAYOUT_DIR)/4_global_place.def \
	  "$(LAYOUT_DIR)/3_scan_swap.def flow/config.mk flow/read_registers.tcl flow/pre_place.tcl flow/output_registers.tcl flow/first_place.tcl" sh -c '\
	  $(LAYOUT_ORFS) do-3_1_place_gp_skip_io && \
	  ODB_FILE=$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb DEF_FILE=$(LAYOUT_DIR)/4_global_place.def $(LAYOUT_DEF)'
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/stitch $(LAYOUT_DIR)/5_stitch.def \
	  "$(LAYOUT_DIR)/4_global_place.def flow/config.mk flow/scan_stitch.tcl flow/checks.tcl" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/5_stitch.def $(LAYOUT_RUN)$(abspath flow/scan_stitch.tcl) \
	    RUN_LOG_NAME_STEM=3_2_scan_stitch'
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/detail_place $(LAYOUT_DIR)/6_place.def \
	  "$(LAYOUT_DIR)/5_stitch.def flow/config.mk flow/place_repair.tcl flow/place_report.tcl flow/checks.tcl" sh -c '\
	  $(LAYOUT_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$(LAYOUT_DIR)/6_place.def $(LAYOUT_DEF)'
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/place_timing $(LAYOUT_DIR)/reports/place_slack.tsv \
	  "$(LAYOUT_DIR)/6_place.def $(LAYOUT_CONSTRAINTS) flow/place_timing.tcl" sh -c '\
	  mkdir -p $(LAYOUT_DIR)/reports && printf "mode\tworst_setup_slack_ns\n" > $(LAYOUT_DIR)/reports/place_slack.tsv && \
	  MODE_SDC=3_place.sdc MODES="flow - func 0" $(LAYOUT_RUN)$(abspath flow/place_timing.tcl) \
	    RUN_LOG_NAME_STEM=3_6_timing_func > /dev/null && \
	  MODE_SDC=shift.sdc MODES="shift -" $(LAYOUT_RUN)$(abspath flow/place_timing.tcl) \
	    RUN_LOG_NAME_STEM=3_6_timing_shift > /dev/null && \
	  cat $(LAYOUT_DIR)/reports/place_slack.tsv'

picture: place
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/picture $(LAYOUT_DIR)/furth_chip.png \
	  "$(LAYOUT_DIR)/6_place.def flow/picture.tcl" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/6_place.def IMAGE_FILE=$(LAYOUT_DIR)/furth_chip.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	    RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(shell command -v openroad)'

check-floorplan: place check-floorplan-bad check-flow-bad
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/6_place.def --config flow/config.mk \
	  --floorplan-def $(LAYOUT_DIR)/3_scan_swap.def --chains $(LAYOUT_DIR)/scan_chains.tsv

check-floorplan-bad: place
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/6_place.def --config flow/config.mk \
	  --floorplan-def $(LAYOUT_DIR)/3_scan_swap.def --chains $(LAYOUT_DIR)/scan_chains.tsv \
	  --spoil $(LAYOUT_DIR)/spoiled.def --expect-failure

# Each spoiled floorplan must stop with its own fault: a constraint on no
# port, outputs left untimed, a bank off the manufacturing grid, SRAM supply
# pins left open.
check-flow-bad: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	rm -rf $(LAYOUT_DIR)/bad && mkdir -p $(LAYOUT_DIR)/bad/unmatched $(LAYOUT_DIR)/bad/untimed
	cp $(LAYOUT_CONSTRAINTS) $(LAYOUT_DIR)/bad/unmatched/
	echo 'set_false_path -to [get_ports no_such_port]' >> $(LAYOUT_DIR)/bad/unmatched/$(notdir $(LAYOUT_SDC))
	cp $(LAYOUT_CONSTRAINTS) $(LAYOUT_DIR)/bad/untimed/
	sed -i '/set_output_delay.*sym_outputs/d' $(LAYOUT_DIR)/bad/untimed/*.sdc
	sed '/VDDARRAY/d' flow/pdn.tcl > $(LAYOUT_DIR)/bad/pdn.tcl
	@for case in \
	    "unmatched FLW-0901 LAYOUT_SDC=$(LAYOUT_DIR)/bad/unmatched/$(notdir $(LAYOUT_SDC))" \
	    "untimed FLW-0902 LAYOUT_SDC=$(LAYOUT_DIR)/bad/untimed/$(notdir $(LAYOUT_SDC))" \
	    "offgrid FLW-0903 LAYOUT_SETTINGS=BANK_GAP=2.002" \
	    "supply FLW-0905 LAYOUT_SETTINGS=PDN_TCL=$(LAYOUT_DIR)/bad/pdn.tcl"; do \
	  set -- $$case; \
	  if $(MAKE) --no-print-directory -f tools/layout.mk floorplan BUILD=$(BUILD) \
	      LAYOUT_BUILD=$(LAYOUT_DIR)/bad/$$1 $$3 > $(LAYOUT_DIR)/bad/$$1.log 2>&1; then \
	    echo "FAIL $$1: the flow went through"; exit 1; \
	  elif grep -q "ERROR $$2" $(LAYOUT_DIR)/bad/$$1.log; then \
	    echo "PASS $$1: stopped with $$2"; \
	  else \
	    echo "FAIL $$1: stopped, but not with $$2"; tail -5 $(LAYOUT_DIR)/bad/$$1.log; exit 1; \
	  fi; \
	done
