# TOOLS
THREADS ?= 8

SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE   := $(shell command -v laypnr)

# SYNTHESIS
# Slow corner, LVT first (it gives the registers), macros last.
SYNTH_VTS  := LVT RVT SLVT
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
SYNTH_LIBS  = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(LIB_GROUPS),$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS  = $(PLATFORM_COPY)/lib/NLDM/fakeram_256x64.lib
SYNTH_OUT   = $(FLOW_BUILD)/synth
SYNTH_TOP   = tre

# The flow SDC sources signoff's port-budget procedures from its folder, and a grade's
# SDC the release's from constraints/.
SIGNOFF_SDC_DIR := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

define run_synthesis
	$(SYNTH_EXE) --run-record $(SYNTH_OUT)/run.json $(ROOT)/tools/synth.tcl \
	    design=$(DESIGN_JSON) sdc=$(FLOW_SDC) out=$(SYNTH_OUT) \
	    "libs=$(SYNTH_LIBS)" "macro_libs=$(MACRO_LIBS)" "sdc_dir=$(SIGNOFF_SDC_DIR) $(ROOT)/constraints" threads=$(THREADS) \
	    > $(SYNTH_OUT)/synth.log 2>&1
endef

# Cells, registers and area of the last synthesis, as one line
define synthesis_figures
	awk '$$1 == "cells" || $$1 == "registers" || $$1 == "area" {printf "%s %s  ", $$1, $$2}' $(SYNTH_OUT)/results.txt
endef

# LAYOUT
# Hold repair pads only the ends that miss the margin. By default the router also pads
# ends that meet it narrowly: with a 5 ps margin that took 3,612 hold cells for a final
# fast-corner hold slack of 8.1 ps, where a 10 ps margin without it took 2,271 for 8.2 ps.
HOLD_REPAIR_ARGS := -hold_missed_only

# The stock flow with the router as OPENROAD_EXE. -o keeps make from rebuilding the
# netlist, which synthesis has already put in place.
# Folders of one run of the stock flow: $(1) is the variant (base, ci) and $(2) its folder.
define run_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) FLOW_VARIANT=$(1) WORK_HOME=$(ROOT)/$(2) \
	    RESULTS_DIR=$(ROOT)/$(2)/results LOG_DIR=$(ROOT)/$(2)/logs \
	    REPORTS_DIR=$(ROOT)/$(2)/reports OBJECTS_DIR=$(ROOT)/$(2)/objects \
	    PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) SDC_FILE=$(ROOT)/$(FLOW_SDC) \
	    TRE_FLOW_SDC=$(ROOT)/$(FLOW_SDC) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	    -o $(ROOT)/$(2)/results/1_2_yosys.v -o $(ROOT)/$(2)/results/1_2_yosys.sdc
endef

# A script of OpenROAD commands in the router, one design per session
define run_pnr
	$(PNR_EXE) -exit -no_init -threads $(THREADS)
endef

# DEF of each saved database, since OpenROAD can't read the router's databases
define write_defs
	for odb in $(1); do \
	    ODB_FILE=$$odb DEF_FILE=$${odb%.odb}.def $(PNR_EXE) -exit -no_init -threads $(THREADS) $(ROOT)/flow/write_def.tcl \
	        > $${odb%.odb}.def.log 2>&1 || { tail -20 $${odb%.odb}.def.log; exit 1; }; \
	done
endef

# Views of the final layout in a session of one corner: $(1) corner, $(2) its Liberty files,
# $(3) further settings (the abstract is written with the slow corner)
define write_views
	ODB_FILE=$(VIEW_RESULTS)/6_final.odb SPEF_FILE=$(VIEW_RESULTS)/6_final.spef SDC_FILE=$(VIEW_SDC)/$(FUNC_SDC:constraints/%=%) \
	    LIB_FILES="$(2)" DESIGN_NAME=$(SYNTH_TOP) LIBRARY_NAME=$(SYNTH_TOP)_$(1) LIBERTY_FILE=$(VIEWS)/$(SYNTH_TOP)_$(1).lib $(3) \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) $(ROOT)/flow/views.tcl > $(VIEW_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/$(1).log; exit 1; }
	@test -s $(VIEWS)/$(SYNTH_TOP)_$(1).lib || { echo "views: no $(1) timing model"; exit 1; }
endef

# Constraints of one mode with the port budgets resolved on the final layout, in a session
# of their own: $(1) mode, $(2) its copy without driving cells
define write_constraints
	ODB_FILE=$(VIEW_RESULTS)/6_final.odb SPEF_FILE=$(VIEW_RESULTS)/6_final.spef SDC_FILE=$(2) LIB_FILES="$(SLOW_LIBS)" \
	    SDC_OUT=$(VIEWS)/$(SYNTH_TOP)_$(1).sdc \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) $(ROOT)/flow/views.tcl > $(VIEW_LOGS)/$(1)_sdc.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/$(1)_sdc.log; exit 1; }
	@test -s $(VIEWS)/$(SYNTH_TOP)_$(1).sdc || { echo "views: no $(1) constraints"; exit 1; }
endef

# Worst paths of the listed ports on the final layout at one corner, with the functional
# constraints of the views: $(1) corner, $(2) its Liberty files, $(3) report
define report_port_timing
	ODB_FILE=$(VIEW_RESULTS)/6_final.odb SPEF_FILE=$(VIEW_RESULTS)/6_final.spef SDC_FILE=$(VIEW_SDC)/$(FUNC_SDC:constraints/%=%) \
	    LIB_FILES="$(2)" CORNER=$(1) PORTS="$(VIEW_PORTS)" RESET_PORTS="$(VIEW_RESET_PORTS)" REPORT_FILE=$(3) \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) $(ROOT)/flow/port_timing.tcl > $(basename $(3)).log 2>&1 \
	    || { tail -20 $(basename $(3)).log; exit 1; }
	@test -s $(3) || { echo "views-read: no $(1) port timing"; exit 1; }
endef

# CI checks of a placed database: $(1) database, $(2) report file
define check_placed_design
	$(ROOT)/tools/check_placed.sh $(1) $(FLOW_SDC) $(2) $(SYNTH_LIBS) $(MACRO_LIBS)
endef

# Overflow of the global route, appended to the stage summary; fails where an edge has
# no track left: $(1) global-route log, $(2) summary
define check_overflow
	$(ROOT)/tools/grt_overflow.sh $(1) $(2)
endef

# EQUIVALENCE
# Proof of a layout netlist against the RTL, guided by the synthesis stages: $(1) run
# name, $(2) netlist or database. Both the placed CI netlist (35,000 cells) and the final
# one (37,000) took 7 s, so the budget leaves room for a design that is far harder to
# prove and still ends the CI run within five minutes.
EQUIV_THREADS  := 4
EQUIV_BUDGET_S ?= 300

define run_equiv
	EQUIV_TOP=$(SYNTH_TOP) EQUIV_STAGES=$(SYNTH_OUT)/stages EQUIV_SOURCES="$(RTL_FILES)" \
	    EQUIV_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_EDIT="$(EQUIV_EDIT)" $(ROOT)/tools/equiv.sh $(1) $(2)
endef

# FOUR-STATE SIMULATION
# Netlists run from X with the kit's cell models and without specify blocks, so that the
# models' delayed inputs follow their pins. The caller fills in {files} and {top}.
SIM_THREADS    := 4
SIM_FOUR_STATE := poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top}

# Control outputs after reset: $(1) run name, $(2) folder, $(3) sources and models
define run_xcheck
	XCHECK_SIM="$(SIM_FOUR_STATE)" $(ROOT)/tools/xcheck.sh $(1) $(2) $(3)
endef
