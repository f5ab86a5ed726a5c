# CHIP HAND-OFF
# Views of the final layout for integration, into build/handoff: GDS, abstract
# LEF, Liberty and SPEF for each sign-off corner, netlists and constraints.

BUILD ?= build

HANDOFF_DIR := $(abspath $(BUILD)/handoff)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DEF := $(HANDOFF_WORK)/furth_chip.def
HANDOFF_SDC := constraints/func.sdc
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LAYOUT_DIR := $(abspath $(BUILD)/flow)

# Each session runs on one thread.
HANDOFF_JOBS := 3
HANDOFF_TIMEOUT := 1800

# KIT VIEWS
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_LEFS := $(addprefix $(HANDOFF_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(sram).lef)
HANDOFF_RULES := $(HANDOFF_PLATFORM)/IHP_rcx_patterns.rules

# $(call handoff_libs,CELLS,PADS,SRAMS): one corner's Liberty. Bond pads have none.
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(3).lib)
HANDOFF_LIBS_slow_1p08V_125C := $(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C := $(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C := $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Max RC at the slow corner and min RC at the fast one, as sign-off scales them.
HANDOFF_CAP_slow_1p08V_125C := 1.12
HANDOFF_CAP_typ_1p20V_25C := 1.0
HANDOFF_CAP_fast_1p32V_m40C := 0.88
HANDOFF_TEMPERATURE_slow_1p08V_125C := 125
HANDOFF_TEMPERATURE_typ_1p20V_25C := 25
HANDOFF_TEMPERATURE_fast_1p32V_m40C := -40

HANDOFF_ENV = LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) SDC_FILE=$(abspath $(HANDOFF_SDC))
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit
HANDOFF_LAYPNR = timeout $(HANDOFF_TIMEOUT) laypnr -exit
# $(call handoff_run,LOG,COMMAND) keeps the session's log and shows its end on failure.
handoff_run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); echo "handoff: $(notdir $(1:.log=)) failed, see $(1)"; exit 1; }

HANDOFF_LIB_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/furth_chip_$(corner).lib)
HANDOFF_SPEF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/furth_chip_$(corner).spef)
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,furth_chip.lef furth_chip.v furth_chip_power.v furth_chip.sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/furth_chip.gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/furth_chip_shift.sdc \
  $(HANDOFF_LIB_VIEWS) $(HANDOFF_SPEF_VIEWS)

.PHONY: handoff handoff-views

# A make of its own, so that the views see the layout that gds leaves.
handoff: gds
	$(MAKE) --no-print-directory -f tools/handoff.mk -j $(HANDOFF_JOBS) handoff-views BUILD=$(BUILD)

# LAYOUT
# A layout run may rewrite final.def meanwhile: every view reads one copy.
$(HANDOFF_DEF): $(HANDOFF_LAYOUT_DIR)/final.def
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@.part && mv $@.part $@

$(HANDOFF_DIR)/furth_chip.gds: $(HANDOFF_LAYOUT_DIR)/final.gds $(HANDOFF_DEF)
	@test $< -nt $(HANDOFF_LAYOUT_DIR)/final.def || { echo "handoff: $< is older than final.def, run make gds"; exit 1; }
	cp $< $@.part && mv $@.part $@

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DEF) $(HANDOFF_SDC) flow/handoff_layout.tcl
	rm -f $(HANDOFF_LAYOUT_VIEWS)
	$(call handoff_run,$(HANDOFF_WORK)/layout.log,$(HANDOFF_ENV) LIB_FILES="$(HANDOFF_LIBS_typ_1p20V_25C)" \
	  LEF_VIEW=$(HANDOFF_DIR)/furth_chip.lef NETLIST=$(HANDOFF_DIR)/furth_chip.v \
	  POWER_NETLIST=$(HANDOFF_DIR)/furth_chip_power.v SDC_VIEW=$(HANDOFF_DIR)/furth_chip.sdc \
	  $(HANDOFF_LAYPNR) flow/handoff_layout.tcl)

# The scan shift mode's constraints as one file.
$(HANDOFF_DIR)/furth_chip_shift.sdc: $(HANDOFF_DEF) constraints/shift.sdc constraints/clocks_and_ports.sdc flow/handoff_sdc.tcl
	$(call handoff_run,$(HANDOFF_WORK)/shift_sdc.log,LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) \
	  SDC_FILE=$(abspath constraints/shift.sdc) LIB_FILES="$(HANDOFF_LIBS_typ_1p20V_25C)" SDC_VIEW=$@.part \
	  $(HANDOFF_LAYPNR) flow/handoff_sdc.tcl)
	mv $@.part $@

# CORNERS
# Parasitics by OpenROAD's extraction, which sign-off uses; each timing view in
# a session of its own.
$(HANDOFF_DIR)/furth_chip_%.spef: $(HANDOFF_DEF) flow/handoff_parasitics.tcl
	$(call handoff_run,$(HANDOFF_WORK)/$*_parasitics.log,$(HANDOFF_ENV) RCX_RULES=$(HANDOFF_RULES) \
	  CAP_SCALE=$(HANDOFF_CAP_$*) SPEF_FILE=$@.part $(HANDOFF_OPENROAD) flow/handoff_parasitics.tcl)
	mv $@.part $@

$(HANDOFF_DIR)/furth_chip_%.lib: $(HANDOFF_DIR)/furth_chip_%.spef $(HANDOFF_SDC) flow/handoff.tcl
	$(call handoff_run,$(HANDOFF_WORK)/$*_timing.log,$(HANDOFF_ENV) LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  LINK_CORNER=$(firstword $(subst _, ,$*)) \
	  SPEF_FILE=$< LIBRARY_NAME=furth_chip_$* LIB_VIEW=$@.part $(HANDOFF_LAYPNR) flow/handoff.tcl)
	mv $@.part $@

# CHECKS
# Each view must be there, hold its design and fit its corner.
handoff-views: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@test "$$(od -An -tx1 -N4 $(HANDOFF_DIR)/furth_chip.gds | tr -d ' \n')" = 00060002 \
	  || { echo "handoff: furth_chip.gds has no GDSII header"; exit 1; }
	@grep -q '^MACRO furth_chip$$' $(HANDOFF_DIR)/furth_chip.lef && grep -q '^END furth_chip$$' $(HANDOFF_DIR)/furth_chip.lef \
	  || { echo "handoff: furth_chip.lef holds no whole furth_chip macro"; exit 1; }
	@for netlist in furth_chip.v furth_chip_power.v; do \
	  grep -q '^module furth_chip ' $(HANDOFF_DIR)/$$netlist && grep -q '^endmodule' $(HANDOFF_DIR)/$$netlist \
	    || { echo "handoff: $$netlist holds no whole module furth_chip"; exit 1; }; \
	done
	@grep -q 'VDD' $(HANDOFF_DIR)/furth_chip_power.v || { echo "handoff: furth_chip_power.v has no supply"; exit 1; }
	@grep -q '^create_clock -name clk -period 11.428' $(HANDOFF_DIR)/furth_chip.sdc \
	  || { echo "handoff: furth_chip.sdc has no clk at 11.428 ns"; exit 1; }
	@grep -q '^create_clock -name clk -period 40' $(HANDOFF_DIR)/furth_chip_shift.sdc \
	  || { echo "handoff: furth_chip_shift.sdc has no clk at 40 ns"; exit 1; }
	@test "$$(grep -c set_driving_cell $(HANDOFF_DIR)/furth_chip.sdc)" = 0 \
	  || { echo "handoff: furth_chip.sdc names a driving cell, which every timing arc would count"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q '^\*DESIGN "furth_chip"' $(HANDOFF_DIR)/furth_chip_$$corner.spef \
	    && grep -q '^\*D_NET' $(HANDOFF_DIR)/furth_chip_$$corner.spef \
	    || { echo "handoff: furth_chip_$$corner.spef holds no nets of furth_chip"; exit 1; }; \
	  grep -q 'cell ("furth_chip")' $(HANDOFF_DIR)/furth_chip_$$corner.lib \
	    || { echo "handoff: furth_chip_$$corner.lib holds no cell furth_chip"; exit 1; }; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),grep -Eq '^ *nom_temperature *: *$(HANDOFF_TEMPERATURE_$(corner))(\.0*)? *;' \
	  $(HANDOFF_DIR)/furth_chip_$(corner).lib || { echo "handoff: furth_chip_$(corner).lib is not at $(HANDOFF_TEMPERATURE_$(corner)) C"; exit 1; };)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
