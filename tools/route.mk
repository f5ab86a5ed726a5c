ROUTE_DIR := $(abspath $(BUILD)/route)
ROUTE_SOURCES_CTS = flow/config.mk flow/post_cts.tcl flow/timing_report.tcl flow/clock_report.tcl $(LAYOUT_CONSTRAINTS)
ROUTE_SOURCES_GROUTE = flow/config.mk flow/route.tcl flow/post_groute.tcl
ROUTE_SOURCES_DROUTE = flow/config.mk
ROUTE_SOURCES_ECO = flow/config.mk flow/eco.tcl flow/corner_parasitics.tcl flow/scale_spef.py flow/timing_report.tcl flow/clock_report.tcl $(LAYOUT_CONSTRAINTS)
ROUTE_SOURCES_ECO_SETUP = flow/config.mk flow/eco_setup.tcl flow/corner_parasitics.tcl flow/scale_spef.py $(LAYOUT_CONSTRAINTS)
ROUTE_SOURCES_FINAL = flow/config.mk flow/final.tcl flow/corner_parasitics.tcl flow/scale_spef.py flow/timing_report.tcl flow/clock_report.tcl
ROUTE_SOURCES_GDS = flow/config.mk flow/finish_gds.py

# ROUTER SETTINGS OF ITS OWN
# The tree is bounded in skew, or the router spends it on timing. Its repairs
# also buffer nets against crosstalk, which no limit of the chip asks for.
# The flow expands the settings of flow/config.mk in these.
ROUTE_TREE_ARGS = -sink_clustering_size \$$(CTS_CLUSTER_SIZE) -buf_list {\$$(CTS_BUF_LIST)} \
  -repair_clock_nets -max_skew \$$(CTS_MAX_SKEW)
ROUTE_ORFS = $(LAYOUT_ORFS) CTS_ARGS="$(ROUTE_TREE_ARGS)" PNR_AIM_PARTS="-noise_cures 0" \
  CONSTRAINTS_SDC=$(abspath $(LAYOUT_SDC))
ROUTE_RUN = $(ROUTE_ORFS) run RUN_SCRIPT=

# STAGES AFTER PLACEMENT
.PHONY: cts groute route eco eco-setup final gds picture-final

cts: place
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/cts $(LAYOUT_DIR)/7_cts.def \
	  "$(LAYOUT_DIR)/6_place.def $(ROUTE_SOURCES_CTS)" sh -c '\
	  $(ROUTE_ORFS) do-4_1_cts do-4_cts && \
	  ODB_FILE=$(LAYOUT_RESULTS)/4_cts.odb DEF_FILE=$(LAYOUT_DIR)/7_cts.def $(LAYOUT_DEF)'

groute: cts
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/groute $(LAYOUT_DIR)/8_groute.def \
	  "$(LAYOUT_DIR)/7_cts.def $(ROUTE_SOURCES_GROUTE)" sh -c '\
	  $(ROUTE_ORFS) do-5_1_grt && \
	  ODB_FILE=$(LAYOUT_RESULTS)/5_1_grt.odb DEF_FILE=$(LAYOUT_DIR)/8_groute.def $(LAYOUT_DEF)'

route: groute
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/route $(LAYOUT_DIR)/9_route.def \
	  "$(LAYOUT_DIR)/8_groute.def $(ROUTE_SOURCES_DROUTE)" sh -c '\
	  $(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  ODB_FILE=$(LAYOUT_RESULTS)/5_route.odb DEF_FILE=$(LAYOUT_DIR)/9_route.def $(LAYOUT_DEF)'

eco: route
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/eco $(LAYOUT_DIR)/10_eco.def \
	  "$(LAYOUT_DIR)/9_route.def $(ROUTE_SOURCES_ECO)" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/10_eco.def $(ROUTE_RUN)$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco'

eco-setup: eco
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/eco_setup $(LAYOUT_DIR)/11_eco_setup.def \
	  "$(LAYOUT_DIR)/10_eco.def $(ROUTE_SOURCES_ECO_SETUP)" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/11_eco_setup.def $(ROUTE_RUN)$(abspath flow/eco_setup.tcl) RUN_LOG_NAME_STEM=5_5_eco_setup'

final: eco-setup
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/final $(LAYOUT_DIR)/final.def \
	  "$(LAYOUT_DIR)/11_eco_setup.def $(ROUTE_SOURCES_FINAL)" sh -c '\
	  DEF_FILE=$(LAYOUT_DIR)/final.def $(ROUTE_RUN)$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_final'

gds: final
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/gds $(LAYOUT_DIR)/final.gds \
	  "$(LAYOUT_DIR)/final.def $(ROUTE_SOURCES_GDS)" sh -c '\
	  $(LAYOUT_ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  $(PYTHON_EXE) flow/finish_gds.py --gds $(LAYOUT_RESULTS)/6_1_merged.gds \
	    --out $(LAYOUT_DIR)/final.gds --work $(ROUTE_DIR)/gds \
	    --report $(ROUTE_DIR)/gds/density.tsv'

picture-final: final
	$(LAYOUT_STAGE) $(LAYOUT_STAMPS)/picture_final $(ROUTE_DIR)/furth_chip_routed.png \
	  "$(LAYOUT_DIR)/final.def flow/picture_routed.tcl" sh -c '\
	  mkdir -p $(ROUTE_DIR) && \
	  DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(ROUTE_DIR)/furth_chip_routed.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/picture_routed.tcl) \
	    RUN_LOG_NAME_STEM=picture_final OPENROAD_EXE=$(shell command -v openroad)'
