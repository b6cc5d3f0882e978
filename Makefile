ROOT          := $(CURDIR)
FLOW_BUILD    := build/flow
PLATFORM_COPY := build/platform/asap7
STAMPS        := $(FLOW_BUILD)/stamps

DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/tre_flow.sdc
FLOW_CONFIG ?= flow/config.mk

include tools/tools.mk
include model/murphi/model.mk

# Results of the main run and of the CI run
BASE := $(FLOW_BUILD)/results
CI   := $(FLOW_BUILD)/ci/results

.DEFAULT_GOAL := place
.PHONY: platform synth floorplan sram-supply drop place cts grt route final gds picture congestion-picture reports ci-place clean-flow FORCE
FORCE:

# CONTENT STAMPS
# NAME.sum holds a digest of the stage's inputs and is rewritten only when that digest
# changes. A stage depends on its .sum alone, so it runs again when the content of an
# input changes, and never for a newer date alone.
define digest
	@mkdir -p $(STAMPS)
	@for file in $(2); do test -f "$$file" || { echo "missing input: $$file" >&2; exit 1; }; done
	@sha256sum $(2) | sha256sum > $(STAMPS)/$(1).sum.new
	@if cmp -s $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).sum.new; \
	 else mv $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum; echo "$(1): inputs changed"; fi
endef

SDC_FILES = $(sort $(wildcard constraints/*.sdc $(dir $(FLOW_SDC))*.sdc))
CONFIG_FILES = $(sort flow/config.mk $(FLOW_CONFIG))
# Floorplan hooks that only another configuration's settings name
FLOORPLAN_HOOKS ?=
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES = $(call json_list,files) $(foreach dir,$(call json_list,inc),$(wildcard $(dir)/*))

FLOORPLAN_SCRIPTS := $(CONFIG_FILES) flow/names.tcl flow/geometry.tcl flow/pins.tcl flow/scan_swap.tcl \
                     flow/macros.tcl flow/taps.tcl flow/fixed_registers.tcl flow/pdn.tcl flow/sram_stacks.tcl flow/write_def.tcl \
                     $(FLOORPLAN_HOOKS)
PLACE_SCRIPTS     := $(CONFIG_FILES) flow/names.tcl flow/bar_delay_cells.tcl flow/scan_stitch.tcl flow/release_channels.tcl flow/place_report.tcl \
                     flow/stage_report.tcl flow/write_def.tcl
CTS_SCRIPTS       := $(CONFIG_FILES) flow/names.tcl flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_reorder.tcl \
                     flow/hold_options.tcl flow/clock_report.tcl flow/stage_report.tcl flow/write_def.tcl
ROUTE_SCRIPTS     := $(CONFIG_FILES) flow/write_def.tcl flow/hold_options.tcl flow/grt_prepare.tcl flow/tre_1100_grt.tcl \
                     tools/estimate_rules.tcl flow/route_report.tcl flow/stage_report.tcl
FINAL_SCRIPTS     := $(CONFIG_FILES) flow/final_prepare.tcl flow/final_report.tcl flow/clock_report.tcl \
                     flow/stage_report.tcl flow/write_def.tcl

# PLATFORM
# The setup script checks its own digest and returns at once when the copy is current.
platform: $(STAMPS)/platform.done
$(STAMPS)/platform.done: FORCE
	@mkdir -p $(STAMPS)
	@scripts/setup_platform.sh $(PLATFORM_COPY)
	@test -f $@ || touch $@

# SYNTHESIS
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.sum: $(STAMPS)/platform.done FORCE
	$(call digest,synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(PLATFORM_COPY)/.setup_digest)

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_OUT) $(BASE)
	$(run_synthesis) || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	scripts/slvt_share $(SYNTH_OUT)/$(SYNTH_TOP).v | tee $(SYNTH_OUT)/slvt_share.txt
	@echo "$$(date -u +%FT%TZ)  $$($(synthesis_figures))inputs $$(cut -c1-12 $(STAMPS)/synth.sum)" \
	    | tee -a $(FLOW_BUILD)/synthesis_history.txt
	cp $(SYNTH_OUT)/$(SYNTH_TOP).v $(BASE)/1_2_yosys.v
	cp $(SYNTH_OUT)/$(SYNTH_TOP).v $(BASE)/1_synth.v
	echo "source $(ROOT)/$(FLOW_SDC)" > $(BASE)/1_2_yosys.sdc
	@touch $@

# FLOORPLAN
# Netlist and constraints into the database, then outline, pins, scan flops, macros,
# taps and power grid. The flow reads the SDC through a one-line stub, so that the
# files it sources are found beside it.
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call digest,floorplan,$(BASE)/1_2_yosys.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk $(PLATFORM_COPY)/.setup_digest)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	rm -f $(BASE)/2_* $(BASE)/3_* $(BASE)/1_synth.odb $(STAMPS)/place.sum $(STAMPS)/place.done
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/1_synth.odb
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/2_floorplan.odb $(ROOT)/$(BASE)/2_floorplan.sdc
	$(call write_defs,$(BASE)/2_1_floorplan.odb $(BASE)/2_2_floorplan_macro.odb $(BASE)/2_3_floorplan_tapcell.odb $(BASE)/2_floorplan.odb)
	@cat $(FLOW_BUILD)/reports/scan_swap.txt | head -2
	@touch $@

# SRAM SUPPLY
# Every M4 supply stripe of every SRAM must carry a stack of the grid, and the grid
# generator must have dropped no stack. Any other database can be named in SRAM_SUPPLY_ODB.
SRAM_SUPPLY_ODB    ?= $(BASE)/2_floorplan.odb
SRAM_SUPPLY_REPORT := $(FLOW_BUILD)/reports/sram_supply.txt

.PHONY: sram-supply
sram-supply: $(STAMPS)/floorplan.done
	@mkdir -p $(dir $(SRAM_SUPPLY_REPORT))
	@ODB_FILE=$(SRAM_SUPPLY_ODB) PDN_LOG=$(FLOW_BUILD)/logs/2_4_floorplan_pdn.log REPORT_FILE=$(SRAM_SUPPLY_REPORT) \
	    $(run_pnr) flow/sram_supply_report.tcl > $(FLOW_BUILD)/sram_supply.log 2>&1 \
	    || { grep -v '^    unjoined' $(FLOW_BUILD)/sram_supply.log | tail -8; exit 1; }
	@tail -3 $(SRAM_SUPPLY_REPORT)
	@echo "sram-supply: passed, see $(SRAM_SUPPLY_REPORT)"

# PLACEMENT
# Timing-driven global placement, repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan.done FORCE
	$(call digest,place,$(BASE)/2_floorplan.odb $(BASE)/2_floorplan.sdc $(PLACE_SCRIPTS) tools/tools.mk)

$(STAMPS)/place.done: $(STAMPS)/place.sum
	rm -f $(BASE)/3_*
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/3_place.odb $(ROOT)/$(BASE)/3_place.sdc
	$(call write_defs,$(BASE)/3_3_place_gp.odb $(BASE)/3_4_place_resized.odb $(BASE)/3_place.odb)
	scripts/slvt_share $(BASE)/3_place.def | tee $(FLOW_BUILD)/reports/3_slvt_share.txt
	@cat $(FLOW_BUILD)/reports/scan_chains.txt
	@cat $(FLOW_BUILD)/reports/3_place_summary.txt
	@touch $@

# CLOCK TREE
# Tree, scan order by clock leaf, constraints read again, setup and hold repair
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call digest,cts,$(BASE)/3_place.odb $(BASE)/3_place.sdc $(SDC_FILES) $(CTS_SCRIPTS) tools/tools.mk)

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	rm -f $(BASE)/4_*
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/4_cts.odb $(ROOT)/$(BASE)/4_cts.sdc
	$(call write_defs,$(BASE)/4_cts.odb)
	@cat $(FLOW_BUILD)/reports/4_cts_clock.txt $(FLOW_BUILD)/reports/4_cts_summary.txt
	@touch $@

# GLOBAL ROUTE
# Global route with repair on its parasitics. It stops on overflow, so that the
# congestion is read before detailed routing starts.
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.sum: $(STAMPS)/cts.done FORCE
	$(call digest,grt,$(BASE)/4_cts.odb $(BASE)/4_cts.sdc $(ROUTE_SCRIPTS) tools/tools.mk tools/grt_overflow.sh)

$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	rm -f $(BASE)/5_* $(BASE)/route.guide $(FLOW_BUILD)/reports/congestion*.rpt $(STAMPS)/route.sum $(STAMPS)/route.done
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/5_1_grt.odb
	$(call write_defs,$(BASE)/5_1_grt.odb)
	@cat $(FLOW_BUILD)/reports/5_1_grt_summary.txt
	$(call check_overflow,$(FLOW_BUILD)/logs/5_1_grt.log,$(FLOW_BUILD)/reports/5_1_grt_summary.txt)
	@touch $@

# DETAILED ROUTE AND FILL
route: $(STAMPS)/route.done
$(STAMPS)/route.sum: $(STAMPS)/grt.done FORCE
	$(call digest,route,$(BASE)/5_1_grt.odb $(ROUTE_SCRIPTS) tools/tools.mk)

$(STAMPS)/route.done: $(STAMPS)/route.sum
	rm -f $(BASE)/5_2_* $(BASE)/5_3_* $(BASE)/5_route.*
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/5_route.odb $(ROOT)/$(BASE)/5_route.sdc
	$(call write_defs,$(BASE)/5_route.odb)
	@echo "route: $$(grep -c 'violation type' $(FLOW_BUILD)/reports/5_route_drc.rpt) markers left, see $(FLOW_BUILD)/reports/5_route_drc.rpt"
	@touch $@

# FINAL VIEWS
# Database, DEF, netlist and parasitics of the routed block, with the last timing and
# drop figures. The stock final report writes the DEF, since signoff reads DEF.
final: $(STAMPS)/final.done
$(STAMPS)/final.sum: $(STAMPS)/route.done FORCE
	$(call digest,final,$(BASE)/5_route.odb $(BASE)/5_route.sdc $(FINAL_SCRIPTS) tools/tools.mk)

$(STAMPS)/final.done: $(STAMPS)/final.sum
	rm -f $(BASE)/6_* $(STAMPS)/gds.done
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/6_final.def $(ROOT)/$(BASE)/6_final.v $(ROOT)/$(BASE)/6_final.sdc
	@cat $(FLOW_BUILD)/reports/6_final_clock.txt $(FLOW_BUILD)/reports/6_final_summary.txt
	scripts/slvt_share $(BASE)/6_final.def | tee $(FLOW_BUILD)/reports/6_slvt_share.txt
	@touch $@

# SUPPLY DROP WITH THE SRAMS AT 4 MW
# The routed block at the slow corner (0.63 V) and the typical one (0.7 V), default
# activity, each SRAM at the power that the specification takes for it. The constraints
# are read without the driving cells, which name the slow library.
DROP_REPORTS := $(FLOW_BUILD)/reports/drop
MACRO_POWER_MW ?= 4
TYPICAL_LIBS  = $(subst _SS_nldm_,_TT_nldm_,$(SYNTH_LIBS)) $(MACRO_LIBS)

.PHONY: drop
drop: $(STAMPS)/final.done
	@mkdir -p $(DROP_REPORTS)
	sed '/^[[:space:]]*set_driving_cell/d' $(BASE)/6_final.sdc > $(DROP_REPORTS)/6_final.sdc
	$(call drop_analysis,SS,$(SLOW_LIBS),0.63)
	$(call drop_analysis,TT,$(TYPICAL_LIBS),0.7)

define drop_analysis
	@DROP_LABEL=$(1) LIB_FILES="$(2)" SUPPLY_VOLTAGE=$(3) MACRO_POWER_MW=$(MACRO_POWER_MW) ODB_FILE=$(BASE)/6_final.odb \
	    SDC_FILE=$(DROP_REPORTS)/6_final.sdc SPEF_FILE=$(BASE)/6_final.spef REPORT_FILE=$(DROP_REPORTS)/$(1).txt \
	    $(run_pnr) flow/sram_drop.tcl > $(DROP_REPORTS)/$(1).log 2>&1 || { tail -10 $(DROP_REPORTS)/$(1).log; exit 1; }
	@cat $(DROP_REPORTS)/$(1).txt
endef

# GDS
# Streamed with the run-time platform. Each SRAM stays an empty cell, since fakeram
# has no layout.
gds: $(STAMPS)/gds.done
$(STAMPS)/gds.done: $(STAMPS)/final.done
	rm -f $(BASE)/6_final.gds $(BASE)/6_1_merged.gds
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/6_final.gds
	@ls -l $(BASE)/6_final.gds
	@touch $@

# PICTURE AND REPORTS
# The final layout at 0.3 um a pixel, with the signal routing in pale tints, the logic
# cells in grey and the SRAMs outlined, stays under 200 kB. Excerpts of the final reports
# go beside it in runs/.
PICTURE            ?= runs/tre_layout.png
PICTURE_MARKS      ?=
CONGESTION_PICTURE ?= runs/tre_congestion.png

picture: $(PICTURE)
$(PICTURE): $(STAMPS)/final.done flow/picture.py
	@mkdir -p runs
	DEF_FILE=$(BASE)/6_final.def MACRO_NAME=fakeram_256x64 IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 $(if $(PICTURE_MARKS),MARK_FILE=$(PICTURE_MARKS)) \
	    LEF_FILES="$(PLATFORM_COPY)/lef/fakeram_256x64.lef $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	    klayout -zz -r flow/picture.py > $(FLOW_BUILD)/picture.log 2>&1 || { grep -v 'Invalid via' $(FLOW_BUILD)/picture.log | tail -20; exit 1; }
	@test -f $@ || { echo "picture: no image written, see $(FLOW_BUILD)/picture.log"; exit 1; }
	@test $$(stat -c %s $@) -lt 204800 || { echo "picture: $@ is over 200 kB"; exit 1; }
	@echo "picture: $@"

# The global route's last congestion report over its placement: each gcell edge over the
# derated capacity as a square, orange for one track, red for more, blue where vertical.
# The router writes no report when no edge is over, and the picture then shows none.
congestion-picture: $(CONGESTION_PICTURE)
$(CONGESTION_PICTURE): $(STAMPS)/grt.done flow/congestion_picture.py
	@mkdir -p runs
	DEF_FILE=$(BASE)/5_1_grt.def MACRO_NAME=fakeram_256x64 IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 \
	    CONGESTION_FILE=$(FLOW_BUILD)/reports/congestion_post_recover_power.rpt GRT_SUMMARY=$(FLOW_BUILD)/reports/5_1_grt_summary.txt \
	    LEF_FILES="$(PLATFORM_COPY)/lef/fakeram_256x64.lef $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	    klayout -zz -r flow/congestion_picture.py
	@test $$(stat -c %s $@) -lt 204800 || { echo "congestion picture: $@ is over 200 kB"; exit 1; }

reports: runs/tre_final_reports.txt
runs/tre_final_reports.txt: $(STAMPS)/final.done
	@mkdir -p runs
	@{ cat $(FLOW_BUILD)/reports/6_final_summary.txt; echo; \
	   cat $(FLOW_BUILD)/reports/6_final_clock.txt; echo; \
	   cat $(FLOW_BUILD)/reports/scan_chains.txt; echo; \
	   cat $(FLOW_BUILD)/reports/6_slvt_share.txt; echo; \
	   cat $(FLOW_BUILD)/reports/6_final_area.rpt; echo; \
	   cat $(FLOW_BUILD)/reports/6_final_paths.rpt; } > $@
	@echo "reports: $@"

# HAND-OFF VIEWS
# GDS, abstract, timing models at the slow and the fast corner, netlist, parasitics and the
# constraints of both modes of the final layout. Each timing model is written in a session
# with its own corner alone, since with several corners loaded the fast model takes the
# slow clock-to-output. The models and constraints read copies of the constraints without
# the input driving cells, which would otherwise be counted into every arc. Another layout's
# views take VIEWS, VIEW_RESULTS and VIEW_STAMP (make eco-views).
VIEWS        ?= build/views
VIEW_RESULTS ?= $(BASE)
VIEW_STAMP   ?= $(STAMPS)/gds.done
VIEW_SDC   := $(VIEWS)/constraints
VIEW_LOGS  := $(VIEWS)/logs
FUNC_SDC   ?= constraints/tre_func.sdc
SHIFT_SDC  ?= constraints/tre_shift.sdc
SLOW_LIBS   = $(SYNTH_LIBS) $(MACRO_LIBS)
FAST_LIBS   = $(subst _SS_nldm_,_FF_nldm_,$(SYNTH_LIBS)) $(MACRO_LIBS)

# Modes with timing models. Releases 1.0 and 1.1 hand off the functional models alone, and
# VIEW_MODES="func shift" adds tre_slow_shift.lib and tre_fast_shift.lib, written from the
# shift constraints. The folder is written again only when a layout or constraint file is
# newer, so a change of VIEW_MODES needs a new VIEWS folder or its views.done removed.
VIEW_MODES   ?= func
SHIFT_MODELS  = $(filter shift,$(VIEW_MODES))
VIEW_FUNC_SDC  = $(VIEW_SDC)/$(FUNC_SDC:constraints/%=%)
VIEW_SHIFT_SDC = $(VIEW_SDC)/$(SHIFT_SDC:constraints/%=%)

.PHONY: views views-read views-cases
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(VIEW_STAMP) flow/views.tcl $(SDC_FILES)
	@test "$(sort $(VIEW_MODES))" = func || test "$(sort $(VIEW_MODES))" = "func shift" \
	    || { echo "views: VIEW_MODES is '$(VIEW_MODES)', expected func or func shift"; exit 1; }
	rm -rf $(VIEWS) && mkdir -p $(VIEW_SDC) $(VIEW_LOGS)
	for file in $(SDC_FILES); do \
	    copy=$(VIEW_SDC)/$${file#constraints/}; mkdir -p $$(dirname $$copy); \
	    sed '/^[[:space:]]*set_driving_cell/d' $$file > $$copy || exit 1; \
	done
	@test -s $(VIEW_FUNC_SDC) && test -s $(VIEW_SHIFT_SDC)
	@if grep -rl set_driving_cell $(VIEW_SDC); then echo "views: driving cells left in the constraints copy"; exit 1; fi
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/$(SYNTH_TOP).gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/$(SYNTH_TOP).v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/$(SYNTH_TOP).spef
	$(call write_views,slow,$(SLOW_LIBS),LEF_FILE=$(VIEWS)/$(SYNTH_TOP).lef)
	@test -s $(VIEWS)/$(SYNTH_TOP).lef
	$(call write_views,fast,$(FAST_LIBS))
	$(if $(SHIFT_MODELS),$(call write_views,slow_shift,$(SLOW_LIBS),,$(VIEW_SHIFT_SDC)))
	$(if $(SHIFT_MODELS),$(call write_views,fast_shift,$(FAST_LIBS),,$(VIEW_SHIFT_SDC)))
	$(call write_constraints,func,$(VIEW_FUNC_SDC))
	$(call write_constraints,shift,$(VIEW_SHIFT_SDC))
	@ls -l $(VIEWS)
	@touch $@

# READING THE VIEWS
# The block's own timing of a few ports of each interface at both corners, then the views
# read as the integrator reads them, against that timing and against the run's DEF. The
# shift models are timed against the same ports and the ends of the first core chain and
# of the ring chain. VIEW_REFERENCE_LEF names an abstract, such as release 1.0's, that the
# abstract must equal in outline, pins and supply straps, apart from the differences that
# VIEW_LEF_DIFFERENCES lists, one a line as the report gives them.
VIEW_READ        := $(VIEWS)/read
VIEW_RESET_PORTS := rst_n ring_rst_n
VIEW_PORTS       := lookup0_valid lookup0_key[0] lookup1_row[7] result0_valid result1_action[23] \
                    update_valid update_key[95] update_action[0] update_ready \
                    header_in_valid header_in_data[0] header_in_data[511] header_out_valid header_out_data[256] \
                    ring_in_start ring_in_data[15] ring_out_valid ring_out_data[0] $(VIEW_RESET_PORTS)
VIEW_SHIFT_PORTS := $(VIEW_PORTS) scan_in[0] scan_out[0] scan_in[7] scan_out[7]
VIEW_TIMING       = slow fast $(if $(SHIFT_MODELS),slow_shift fast_shift)
VIEW_REFERENCE_LEF   ?=
VIEW_LEF_DIFFERENCES ?=
VIEW_CONFIG          ?= flow/config.mk

views-read: $(VIEWS)/views.done flow/port_timing.tcl
	rm -rf $(VIEW_READ) && mkdir -p $(VIEW_READ)
	$(call report_port_timing,slow,$(SLOW_LIBS),$(VIEW_READ)/port_timing_slow.txt)
	$(call report_port_timing,fast,$(FAST_LIBS),$(VIEW_READ)/port_timing_fast.txt)
	$(if $(SHIFT_MODELS),$(call report_port_timing,slow_shift,$(SLOW_LIBS),$(VIEW_READ)/port_timing_slow_shift.txt,$(VIEW_SHIFT_SDC),$(VIEW_SHIFT_PORTS)))
	$(if $(SHIFT_MODELS),$(call report_port_timing,fast_shift,$(FAST_LIBS),$(VIEW_READ)/port_timing_fast_shift.txt,$(VIEW_SHIFT_SDC),$(VIEW_SHIFT_PORTS)))
	python3 scripts/read_views.py --views $(VIEWS) --design $(SYNTH_TOP) --results $(VIEW_RESULTS) \
	    --config $(VIEW_CONFIG) --names flow/names.tcl \
	    $(foreach model,$(VIEW_TIMING),--timing $(VIEW_READ)/port_timing_$(model).txt) \
	    $(if $(VIEW_REFERENCE_LEF),--reference-lef $(VIEW_REFERENCE_LEF)) \
	    $(if $(VIEW_LEF_DIFFERENCES),--lef-differences $(VIEW_LEF_DIFFERENCES)) \
	    --out $(VIEWS)/read_views.txt

# The bad-input cases read broken copies of release 1.0's views and of the same layout's views
# with the shift models, which are written first to VIEW_CASES_SHIFT.
VIEW_CASES_SHIFT := build/views_shift

views-cases:
	$(MAKE) --no-print-directory views-read VIEWS=$(VIEW_CASES_SHIFT) VIEW_MODES="func shift"
	SHIFT_VIEWS=$(VIEW_CASES_SHIFT) sh tests/cases/views/run.sh

# CI FLOW
# Global placement on a copy of the floorplan, then the checks that CI fails on.
# The placed DEF goes to the early sign-off run.
ci-place: $(STAMPS)/floorplan.done
	rm -rf $(FLOW_BUILD)/ci && mkdir -p $(CI)
	cp -p $(BASE)/1_* $(BASE)/2_* $(CI)/
	$(call run_orfs,ci,$(FLOW_BUILD)/ci) $(ROOT)/$(CI)/3_3_place_gp.odb
	$(call write_defs,$(CI)/3_3_place_gp.odb)
	cp $(CI)/3_3_place_gp.def $(FLOW_BUILD)/tre_global_place.def
	$(call check_placed_design,$(CI)/3_3_place_gp.odb,$(FLOW_BUILD)/ci/check_placed.txt)
	@echo "ci-place: passed, placed DEF in $(FLOW_BUILD)/tre_global_place.def"

clean-flow:
	rm -rf $(FLOW_BUILD) build/platform

# EQUIVALENCE
# Each netlist is proved against the RTL that synthesis read, so the layout has to come
# from the current synthesis. EQUIV_EDIT names a command that edits the netlist copy
# before the proof (tests/cases/equiv).
.PHONY: equiv equiv-final
equiv: $(STAMPS)/synth.done
	@cmp -s $(CI)/1_2_yosys.v $(SYNTH_OUT)/$(SYNTH_TOP).v \
	    || { echo "equiv: $(CI) is missing or was placed from an older synthesis, run make ci-place"; exit 1; }
	@$(call run_equiv,$(EQUIV_PREFIX)ci$(if $(EQUIV_EDIT),_edited),$(CI)/3_3_place_gp.odb)

equiv-final: $(STAMPS)/final.done
	@cmp -s $(BASE)/1_2_yosys.v $(SYNTH_OUT)/$(SYNTH_TOP).v \
	    || { echo "equiv-final: $(BASE) comes from an older synthesis"; exit 1; }
	@$(call run_equiv,$(EQUIV_PREFIX)final,$(BASE)/6_final.v)

# SIGN-OFF
# Every result again from nothing: platform copy, synthesis, release 1.0's layout to GDS
# and its views, then the release 1.1 ECO on that database and its views, the 1.1 GHz
# grade's layout and views, release 2.1's change on the grade's database, and the compact
# derivative's layout and views. The sign-off command runs on the five configurations, one
# after the other, and then the project's own checks of the final layouts, which the
# sign-off command does not make: the scan shift through every chain, the four-state check
# of the control outputs after reset, the withdrawn macro in the final netlist and GDS, the
# hand-off views read against the layout, and for the derivative its floorplan targets and
# hold buffers by interface. Each check runs even when an earlier one failed, and any
# failure fails the target.
SIGNOFF_CHECKS ?= scan-test xcheck withdrawn-final views-read eco-scan-test eco-xcheck eco-withdrawn eco-views-read \
                  grade-scan-test grade-xcheck grade-withdrawn-final grade-views-read \
                  grade-eco-scan-test grade-eco-xcheck grade-eco-withdrawn grade-eco-views-read grade-spare-eco-cases \
                  compact-scan-test compact-xcheck compact-withdrawn-final compact-views-read compact-lef-cases \
                  compact-floorplan-check-final compact-hold-report
SIGNOFF_ARGS   ?=

.PHONY: signoff withdrawn-final
signoff:
	rm -rf $(FLOW_BUILD) $(PLATFORM_COPY) $(VIEWS) $(ECO_BUILD) $(GRADE_BUILD) $(GRADE_ECO_BUILD) $(COMPACT_BUILD)
	$(MAKE) --no-print-directory gds views picture reports eco-gds eco-views eco-picture grade-gds grade-views grade-picture \
	    grade-eco-synth grade-spare-eco-gds grade-eco-views grade-eco-picture grade-eco-paths \
	    compact-gds compact-views compact-picture
	@failed=0; \
	signoff run signoff/tre.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tre_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tre_1100.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tre_1100_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tre_compact.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: make $$check failed"; failed=1; }; \
	done; \
	exit $$failed

withdrawn-final:
	python3 scripts/check_withdrawn.py $(BASE)/6_final.v $(BASE)/6_final.gds

# RELEASE 1.1 SOURCES
# The patches in eco/ apply, in the order listed, to a copy of the design, bench and
# models, whose design description names the copy. The patched copy is synthesized like
# the design, into a flow folder of its own. Release 1.0 is built from the sources as
# they stand.
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_INPUTS   = design.json $(sort $(wildcard rtl/* tb/* model/*.sv)) $(ECO_PATCHES) scripts/eco_design.py

.PHONY: eco-src eco-synth
eco-src: $(ECO_DESIGN)
$(STAMPS)/eco_src.sum: FORCE
	$(call digest,eco_src,$(ECO_INPUTS))

# A copy of design, bench and models in $(1) with the patches $(2) applied in order
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
endef

$(ECO_DESIGN): $(STAMPS)/eco_src.sum
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN) synth

# RELEASE 1.1 ECO
# flow/eco.tcl on a copy of the routed release 1.0 database: the registers that the
# patched netlist adds, with their logic, placed without moving a released cell, stitched
# into a chain, repaired on the nets they touch, routed and filled. The stock final and
# GDS steps then run on its database in the ECO's flow folder.
ECO_RESULTS := $(ECO_FLOW)/results
ECO_CELLS   := $(ECO_BUILD)/eco_cells.tcl
ECO_SCRIPTS := flow/eco.tcl flow/names.tcl flow/grt_prepare.tcl flow/hold_options.tcl $(CONFIG_FILES) \
               flow/final_prepare.tcl flow/final_report.tcl flow/clock_report.tcl flow/stage_report.tcl flow/write_def.tcl
RELEASED_CHAINS := $(FLOW_BUILD)/reports/scan_chains.txt
RELEASED_ORDER  := $(BASE)/scan_chains.txt
CELL_LEFS    = $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_COPY)/lef/fakeram_256x64.lef

.PHONY: eco eco-final eco-gds
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.sum: $(STAMPS)/final.done eco-synth FORCE
	$(call digest,eco,$(BASE)/6_final.odb $(BASE)/6_final.sdc $(BASE)/1_synth.v $(ECO_RESULTS)/1_synth.v $(RELEASED_CHAINS) $(RELEASED_ORDER) \
	    scripts/eco_cones.py $(ECO_SCRIPTS) tools/tools.mk)

$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(STAMPS)/eco_final.done $(STAMPS)/eco_gds.done
	python3 scripts/eco_cones.py --patched $(ECO_RESULTS)/1_synth.v --released $(BASE)/1_synth.v \
	    --lef $(CELL_LEFS) --out $(ECO_CELLS)
	cp $(BASE)/6_final.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(BASE)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	$(call run_orfs,eco,$(ECO_FLOW)) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_CELLS=$(ROOT)/$(ECO_CELLS) ECO_SCAN_REPORT=$(ROOT)/$(RELEASED_CHAINS) ECO_SCAN_ORDER=$(ROOT)/$(RELEASED_ORDER) \
	    > $(ECO_FLOW)/eco.log 2>&1 || { tail -30 $(ECO_FLOW)/eco.log; exit 1; }
	$(call write_defs,$(ECO_RESULTS)/5_route.odb)
	@cat $(ECO_FLOW)/reports/eco.txt
	@touch $@

eco-final: $(STAMPS)/eco_final.done
$(STAMPS)/eco_final.done: $(STAMPS)/eco.done
	rm -f $(ECO_RESULTS)/6_*
	$(call run_orfs,eco,$(ECO_FLOW)) do-finish
	@cat $(ECO_FLOW)/reports/6_final_clock.txt $(ECO_FLOW)/reports/6_final_summary.txt
	@touch $@

eco-gds: $(STAMPS)/eco_gds.done
$(STAMPS)/eco_gds.done: $(STAMPS)/eco_final.done
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(call run_orfs,eco,$(ECO_FLOW)) do-gds
	@ls -l $(ECO_RESULTS)/6_final.gds
	@touch $@

# RELEASE 1.1 PICTURE
# The ECO layout as release 1.0's picture, with the cells that the ECO added marked in red.
# They are the components of its DEF that the released DEF lacks, fill aside.
ECO_ADDED := $(ECO_BUILD)/added_cells.txt
def_cells = awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' $(1) \
            | grep -v '^FILLER_' | sort

.PHONY: eco-picture
eco-picture: runs/tre_eco_layout.png
runs/tre_eco_layout.png: $(STAMPS)/eco_final.done flow/picture.py
	rm -f $@
	$(call def_cells,$(BASE)/6_final.def) > $(ECO_BUILD)/released_cells.txt
	$(call def_cells,$(ECO_RESULTS)/6_final.def) > $(ECO_BUILD)/eco_layout_cells.txt
	comm -13 $(ECO_BUILD)/released_cells.txt $(ECO_BUILD)/eco_layout_cells.txt > $(ECO_ADDED)
	@echo "eco-picture: $$(wc -l < $(ECO_ADDED)) added cells marked"
	$(call marked_picture,$(ECO_RESULTS)/6_final.def,$(ECO_ADDED),$(ECO_BUILD)/picture.log)

# The picture of a DEF $(1) with the cells named in $(2) marked, its log in $(3)
define marked_picture
	DEF_FILE=$(1) MACRO_NAME=fakeram_256x64 IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 MARK_FILE=$(2) \
	    LEF_FILES="$(PLATFORM_COPY)/lef/fakeram_256x64.lef $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	    klayout -zz -r flow/picture.py > $(3) 2>&1 || { grep -v 'Invalid via' $(3) | tail -20; exit 1; }
	@test -f $@ || { echo "picture: no image written, see $(3)"; exit 1; }
	@test $$(stat -c %s $@) -lt 204800 || { echo "picture: $@ is over 200 kB"; exit 1; }
endef

# RELEASE 1.1 CHECKS
# The project's own checks of the ECO layout, as for release 1.0's: scan shift through
# the chains with the new segment, the four-state check of the patched RTL and the ECO
# netlist, the withdrawn macro, and the hand-off views written and read.
ECO_VIEWS         := $(ECO_BUILD)/views
ECO_VIEW_SETTINGS  = VIEWS=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_RESULTS) VIEW_STAMP=$(STAMPS)/eco_gds.done

.PHONY: eco-views eco-views-read eco-scan-test eco-xcheck eco-withdrawn
eco-views: $(STAMPS)/eco_gds.done
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-views-read: eco-views
	$(MAKE) --no-print-directory views-read $(ECO_VIEW_SETTINGS)

eco-scan-test:
	$(MAKE) --no-print-directory scan-test DFT_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_OUT=$(DFT_BUILD)/eco_scan \
	    SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.txt SCAN_ORDER=$(ECO_RESULTS)/scan_chains.txt

eco-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO_DESIGN) DFT_NETLIST=$(ECO_RESULTS)/6_final.v \
	    XCHECK_OUT=$(DFT_BUILD)/eco_xcheck

eco-withdrawn:
	python3 scripts/check_withdrawn.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds

# CONTINUOUS INTEGRATION
# Bench, mutants and coverage, the own checks on bad inputs, the flow through global placement with its
# checks, equivalence of the placed netlist and the early sign-off on the placed DEF.
.PHONY: test
test:
	scripts/run_ci.sh

# SCAN SHIFT AND FOUR-STATE CHECKS
# Both read the final netlist as it stands and never start the flow, so a missing netlist
# or chain report fails them. The bad-input cases in tests/cases/scan and tests/cases/xcheck
# override the inputs and folders below.
DFT_BUILD   := build/dft
DFT_NETLIST ?= $(BASE)/6_final.v
DFT_CELLS   := $(DFT_BUILD)/cells/asap7_cells.v
DFT_MODELS  := $(DFT_CELLS) model/tre_sram_fault_pkg.sv model/fakeram_256x64.sv
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_ORDER  ?= $(BASE)/scan_chains.txt
SCAN_OUT    ?= $(DFT_BUILD)/scan
XCHECK_RTL  ?= $(call json_list,files)
XCHECK_OUT  ?= $(DFT_BUILD)/xcheck
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: scan-test xcheck xcheck-rtl xcheck-netlist

# The kit has cell models for RVT only. The run-time copy repeats each module under its
# LVT and SLVT names, which have the same function.
$(DFT_CELLS): $(KIT_CELL_MODELS)
	@test -n "$^" || { echo "dft: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $^ > $@.new
	for vt in L SL; do \
	    awk -v vt=$$vt '/^module /{copy = 1; sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print "`celldefine"} \
	        copy {print} /^endmodule/ {copy = 0; print "`endcelldefine"}' $^; \
	done >> $@.new
	mv $@.new $@

scan-test: $(DFT_CELLS)
	python3 scripts/scan_shift.py --netlist $(DFT_NETLIST) --report $(SCAN_REPORT) --order $(SCAN_ORDER) \
	    --bench tests/scan/scan_shift_tb.sv --models "$(DFT_MODELS)" --simulate "$(SIM_FOUR_STATE)" --out $(SCAN_OUT)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(DFT_CELLS)
	@$(call run_xcheck,rtl,$(XCHECK_OUT)/rtl,$(XCHECK_RTL) $(DFT_MODELS))

xcheck-netlist: $(DFT_CELLS)
	@$(call run_xcheck,netlist,$(XCHECK_OUT)/netlist,$(DFT_NETLIST) $(DFT_MODELS))

# BANK COUNTS 7 AND 9
# Bench runs on copies of the package with the four-state simulator, outside sign-off. The
# bad-input cases in tests/cases/banks give the copy another count than the bench, for
# both releases, and run release 1.1 with a seed that never reads bank 8 and with a copy
# of its RTL whose ERR_LOG skips bank 8.
.PHONY: banks-test banks-cases
banks-test:
	BANKS_SIMULATE='$(SIM_FOUR_STATE)' tests/banks/run.sh

banks-cases: $(ECO_DESIGN)
	BANKS_SIMULATE='$(SIM_FOUR_STATE)' sh tests/cases/banks/run.sh

# RELEASE 1.1 AT BANK COUNTS 7 AND 9
# The same runs on the patched copy, and at 9 banks err_log and one more random run.
# err_log migrates a way into bank 7 and maps banks 0 to 7 alone, so it runs at 9 only and
# never reaches bank 8. Random seed 241 is a seed whose traffic logs an uncorrectable error
# in bank 8 and reads it back, which the probe bound into the register block prints. The
# run fails without that line, since another seed or a change of the bench can lose it.
# The bad-input cases in tests/cases/banks override the seed, the folders and the source.
ECO_BANKS        := $(ECO_BUILD)/banks
ECO_BANKS_SEED   := 241
ECO_BANKS_SOURCE := $(ECO_SRC)
ECO_BANKS_RUN     = BANKS_SOURCE=$(ECO_BANKS_SOURCE) BANKS_OUT=$(ECO_BANKS) BANKS_SIMULATE='$(SIM_FOUR_STATE)' \
                    BANKS_MORE_FILES=tests/banks/err_log_probe.sv tests/banks/run.sh

.PHONY: eco-banks-test
eco-banks-test: $(ECO_DESIGN)
	@status=0; \
	$(ECO_BANKS_RUN) 7 || status=1; \
	BANKS_MORE_RUNS='+test=err_log;+test=random +seed=$(ECO_BANKS_SEED)' \
	BANKS_REQUIRE='test=random,seed=$(ECO_BANKS_SEED):^err_log probe: .* a read of ERR_LOG returns .*\(bank 8,' \
	    $(ECO_BANKS_RUN) 9 || status=1; \
	exit $$status

# SEED SWEEP
# Random seeds 1 to 30 at bank counts 7, 8 and 9 on both releases' benches at 1.0 and
# 0.909 ns, and every sign-off run at 0.953 ns, a core period with no whole ratio to any
# ring period. Outside CI and sign-off. Six single-threaded jobs run side by side.
.PHONY: bench-sweep
bench-sweep: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory SIM_THREADS=1 bench-sweep-jobs

.PHONY: bench-sweep-jobs
bench-sweep-jobs:
	BANKS_SIMULATE='$(SIM_FOUR_STATE)' SWEEP_ECO_SOURCE=$(ECO_SRC) SWEEP_JOBS=6 tests/banks/sweep.sh

# HOLD BUFFERS
# Hold buffers of the final layout by interface and cause, timed at both corners with the
# layout's own constraints and parasitics. Like the scan and four-state checks it reads the
# layout as it stands and never starts the flow. The bad-input cases in tests/cases/hold
# override the inputs and the report.
HOLD_ODB    ?= $(BASE)/6_final.odb
HOLD_SDC    ?= $(BASE)/6_final.sdc
HOLD_SPEF   ?= $(BASE)/6_final.spef
HOLD_REPORT ?= $(FLOW_BUILD)/reports/hold_buffers.txt
HOLD_UNCLASSIFIED_LIMIT ?= 1
HOLD_SLACK_MARGIN := $(lastword $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(CONFIG_FILES)))

.PHONY: hold-report
hold-report: THREADS = 4
hold-report:
	@mkdir -p $(dir $(HOLD_REPORT))
	@rm -f $(HOLD_REPORT)
	@ODB_FILE=$(HOLD_ODB) SDC_FILE=$(HOLD_SDC) SPEF_FILE=$(HOLD_SPEF) REPORT_FILE=$(HOLD_REPORT) \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) HOLD_UNCLASSIFIED_LIMIT=$(HOLD_UNCLASSIFIED_LIMIT) \
	    $(run_pnr) flow/hold_report.tcl > $(HOLD_REPORT:.txt=.log) 2>&1 \
	    || { grep -E '^hold report:|ERROR|Error' $(HOLD_REPORT:.txt=.log) || tail -20 $(HOLD_REPORT:.txt=.log); exit 1; }
	@grep '^hold report:' $(HOLD_REPORT:.txt=.log)
	@echo "hold-report: $(HOLD_REPORT)"

# SPEED GRADE 1.1 GHZ (RELEASE 2.0)
# Release 1.1's patched copy at a core period of 0.909 ns, laid out afresh from synthesis in
# a flow folder of its own, with its own constraints and flow settings, in release 1.0's
# outline and pins. Each grade-NAME target runs the release target NAME with the grade's
# settings, so that every stage and check is the same script.
GRADE_BUILD    := build/tre_1100
GRADE_DESIGN   := $(GRADE_BUILD)/design.json
GRADE_FLOW     := $(GRADE_BUILD)/flow
GRADE_SETTINGS  = FLOW_BUILD=$(GRADE_FLOW) DESIGN_JSON=$(GRADE_DESIGN) FLOW_CONFIG=flow/tre_1100.mk \
                  FLOW_SDC=constraints/tre_1100_flow.sdc FUNC_SDC=constraints/tre_1100_func.sdc \
                  SHIFT_SDC=constraints/tre_1100_shift.sdc MACRO_POWER_MW=4.4 VIEWS=$(GRADE_BUILD)/views \
                  SCAN_OUT=$(DFT_BUILD)/tre_1100_scan XCHECK_OUT=$(DFT_BUILD)/tre_1100_xcheck EQUIV_PREFIX=tre_1100_ \
                  PICTURE=runs/tre_1100_layout.png PICTURE_MARKS=$(GRADE_FLOW)/reports/spare_names.txt \
                  CONGESTION_PICTURE=runs/tre_1100_congestion.png VIEW_MODES="func shift" VIEW_REFERENCE_LEF=build/views/tre.lef \
                  FLOORPLAN_HOOKS="flow/tre_1100_grid.tcl flow/spares.tcl"
GRADE_TARGETS  := synth floorplan sram-supply place cts grt route final gds drop ci-place equiv equiv-final \
                  views views-read scan-test xcheck withdrawn-final hold-report picture congestion-picture spare-trial \
                  spare-eco-nets spare-eco-plan spare-eco spare-eco-final spare-eco-gds spare-eco-cases

.PHONY: grade-src $(addprefix grade-,$(GRADE_TARGETS))
grade-src: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_DESIGN) --period-ns 0.909 --flow-config flow/tre_1100.mk \
	    --flow-sdc constraints/tre_1100_flow.sdc > $@.new
	mv $@.new $@

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $*

# TIMING PROFILE BY CLASS
# A final layout timed in the router under the grade's constraints, one session for each
# mode, corner and check: each endpoint's worst slack counted by path group and by the unit
# that captures it, and the worst path of each class. PROFILE_RESULTS names the layout
# (release 1.1's by default, the grade's own with grade-profile-final).
PROFILE_RESULTS    ?= $(ECO_RESULTS)
PROFILE_OUT        ?= $(GRADE_BUILD)/profile/release_1.1
PROFILE_LABEL      ?= release 1.1 layout
PROFILE_SDC_PREFIX ?= constraints/tre_1100_
PROFILE_LENGTHS    ?=

.PHONY: grade-profile grade-profile-final
grade-profile:
	@mkdir -p $(PROFILE_OUT)
	$(call timing_profile,func,max,SS,$(SLOW_LIBS),setup)
	$(call timing_profile,shift,max,SS,$(SLOW_LIBS),setup)
	$(call timing_profile,func,min,FF,$(FAST_LIBS),hold)
	$(call timing_profile,shift,min,FF,$(FAST_LIBS),hold)

grade-profile-final:
	$(MAKE) --no-print-directory grade-profile PROFILE_RESULTS=$(GRADE_FLOW)/results PROFILE_OUT=$(GRADE_BUILD)/profile/final \
	    PROFILE_LABEL="1.1 GHz grade layout"

define timing_profile
	LIB_FILES="$(4)" ODB_FILE=$(PROFILE_RESULTS)/6_final.odb SPEF_FILE=$(PROFILE_RESULTS)/6_final.spef \
	    SDC_FILE=$(PROFILE_SDC_PREFIX)$(1).sdc CHECK=$(2) PROFILE_LABEL="$(PROFILE_LABEL), $(1), $(3), $(5)" \
	    REPORT_FILE=$(PROFILE_OUT)/$(1)_$(5).txt PATHS_FILE=$(PROFILE_OUT)/$(1)_$(5)_paths.txt \
	    $(if $(PROFILE_LENGTHS),LENGTHS_FILE=$(PROFILE_OUT)/$(1)_$(5)_lengths.txt PROFILE_MODE=$(1) PROFILE_RUN="$(1) $(5) $(3)") \
	    $(run_pnr) flow/timing_profile.tcl > $(PROFILE_OUT)/$(1)_$(5).log 2>&1 || { tail -20 $(PROFILE_OUT)/$(1)_$(5).log; exit 1; }
	@sed -n '/^By class/,$$p' $(PROFILE_OUT)/$(1)_$(5).txt | tail -1
endef

# PROFILE WITH PATH LENGTHS
# A final layout under release 1.0's constraints, with the length of each class's worst
# path: release 1.0's for planning the shorter derivative, or another layout's with
# CLASSES_RESULTS, CLASSES_LABEL and CLASSES_RECORD. The named paths of the four runs are
# gathered into the record.
CLASSES_RESULTS ?= $(BASE)
CLASSES_LABEL   ?= release 1.0 layout
CLASSES_OUT     ?= build/measure_timing/release_1.0
CLASSES_RECORD  ?= runs/tre_compact_timing_classes.txt

.PHONY: compact-profile
compact-profile:
	$(MAKE) --no-print-directory grade-profile PROFILE_RESULTS=$(CLASSES_RESULTS) PROFILE_SDC_PREFIX=constraints/tre_ \
	    PROFILE_OUT=$(CLASSES_OUT) PROFILE_LABEL="$(CLASSES_LABEL)" PROFILE_LENGTHS=1 THREADS=4
	{ echo "make compact-profile: $(CLASSES_LABEL) $(CLASSES_RESULTS)/6_final.odb with 6_final.spef, constraints/tre_func.sdc and tre_shift.sdc"; \
	  sed -n 3p $(CLASSES_OUT)/func_setup_lengths.txt && \
	  for run in func_setup func_hold shift_setup shift_hold; do \
	      sed -n '/^Named paths/,/^$$/{/^Named paths/d;/^$$/d;p}' $(CLASSES_OUT)/$${run}_lengths.txt || exit 1; \
	  done; } > $(CLASSES_RECORD).new
	mv $(CLASSES_RECORD).new $(CLASSES_RECORD)


# SPARE CELL TRIAL
# flow/spare_trial.tcl on a copy of the final database, in a flow folder of its own: one
# net taken through a spare buffer by wires alone, then the stock final and GDS steps.
# signoff/tre_1100_spare_trial.toml judges the result against the grade's layout
# (make grade-spare-trial).
SPARE_TRIAL_FLOW    = $(FLOW_BUILD)/spare_trial
SPARE_TRIAL_RESULTS = $(SPARE_TRIAL_FLOW)/results

.PHONY: spare-trial
spare-trial: $(STAMPS)/spare_trial.done
$(STAMPS)/spare_trial.sum: $(STAMPS)/final.done FORCE
	$(call digest,spare_trial,$(BASE)/6_final.odb $(BASE)/6_final.sdc flow/spare_trial.tcl flow/route_markers.tcl flow/grt_prepare.tcl \
	    $(CONFIG_FILES) flow/final_prepare.tcl flow/final_report.tcl flow/clock_report.tcl flow/stage_report.tcl \
	    flow/write_def.tcl tools/tools.mk)

$(STAMPS)/spare_trial.done: $(STAMPS)/spare_trial.sum
	rm -rf $(SPARE_TRIAL_FLOW)
	mkdir -p $(SPARE_TRIAL_RESULTS)
	cp $(BASE)/6_final.odb $(SPARE_TRIAL_RESULTS)/5_0_trial_start.odb
	cp $(BASE)/6_final.sdc $(SPARE_TRIAL_RESULTS)/5_0_trial_start.sdc
	$(call run_orfs,spare_trial,$(SPARE_TRIAL_FLOW)) run RUN_SCRIPT=$(ROOT)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=5_spare_trial \
	    > $(SPARE_TRIAL_FLOW)/trial.log 2>&1 || { tail -30 $(SPARE_TRIAL_FLOW)/trial.log; exit 1; }
	$(call run_orfs,spare_trial,$(SPARE_TRIAL_FLOW)) do-finish > $(SPARE_TRIAL_FLOW)/finish.log 2>&1 \
	    || { tail -30 $(SPARE_TRIAL_FLOW)/finish.log; exit 1; }
	$(call run_orfs,spare_trial,$(SPARE_TRIAL_FLOW)) do-gds > $(SPARE_TRIAL_FLOW)/gds.log 2>&1 \
	    || { tail -30 $(SPARE_TRIAL_FLOW)/gds.log; exit 1; }
	@cat $(SPARE_TRIAL_FLOW)/reports/spare_trial.txt $(SPARE_TRIAL_FLOW)/reports/6_final_summary.txt
	@touch $@

# SPARE CELLS
# flow/spares.tcl on the grade's floorplan before its grid, once as the flow runs it and
# in the bad-input cases of tests/cases/spares.
SPARES_ODB ?= $(GRADE_FLOW)/results/2_3_floorplan_tapcell.odb

.PHONY: spares-cases
spares-cases: THREADS = 4
spares-cases:
	SPARES_PNR='$(run_pnr)' SPARES_ODB=$(SPARES_ODB) sh tests/cases/spares/run.sh

# RELEASE 2.1 SOURCES
# Release 2.0 with one functional change, made on its routed layout by wires and spare cells
# alone: ERR_LOG's more bit names another location, and CONFIG reads revision 1. The patches
# of release 2.1 apply, after release 1.1's, to a copy of the design, bench and models; the
# copy's description is the grade's, and its synthesis, with the grade's settings in a flow
# folder of its own, is the netlist that equivalence compares the changed layout with.
GRADE_ECO_BUILD   := build/tre_1100_eco
GRADE_ECO_SRC     := $(GRADE_ECO_BUILD)/src
GRADE_ECO_COPY    := $(GRADE_ECO_BUILD)/copy.json
GRADE_ECO_DESIGN  := $(GRADE_ECO_BUILD)/design.json
GRADE_ECO_FLOW    := $(GRADE_ECO_BUILD)/flow
GRADE_ECO_PATCHES := $(ECO_PATCHES) eco/rtl_2_1.patch eco/bench_2_1.patch
GRADE_ECO_INPUTS   = design.json $(sort $(wildcard rtl/* tb/* model/*.sv)) $(GRADE_ECO_PATCHES) \
                     scripts/eco_design.py scripts/grade_design.py

.PHONY: grade-eco-src grade-eco-synth
grade-eco-src: $(GRADE_ECO_DESIGN)
$(STAMPS)/grade_eco_src.sum: FORCE
	$(call digest,grade_eco_src,$(GRADE_ECO_INPUTS))

$(GRADE_ECO_DESIGN): $(STAMPS)/grade_eco_src.sum
	$(call patched_copy,$(GRADE_ECO_SRC),$(GRADE_ECO_PATCHES))
	python3 scripts/eco_design.py $(GRADE_ECO_SRC)/design.json $(GRADE_ECO_SRC) > $(GRADE_ECO_COPY)
	python3 scripts/grade_design.py $(GRADE_ECO_COPY) --period-ns 0.909 --flow-config flow/tre_1100.mk \
	    --flow-sdc constraints/tre_1100_flow.sdc > $@.new
	mv $@.new $@

grade-eco-synth: $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) FLOW_BUILD=$(GRADE_ECO_FLOW) DESIGN_JSON=$(GRADE_ECO_DESIGN) synth

# RELEASE 2.1 SPARE-CELL ECO
# scripts/eco_nets.py finds the nets of the grade's final netlist that the gates of
# flow/err_log_eco.gates read, and simulates the change against the next state that the
# interface note gives. flow/spare_eco.tcl then makes the change on a copy of the grade's
# final database: with ECO_MODE=estimate it times the new paths on placement parasitics and
# stops (the plan), with ECO_MODE=route it routes the touched nets and saves the database,
# and the stock final and GDS steps run on it in release 2.1's flow folder. Each target
# runs with the grade's settings (make grade-spare-eco-gds).
SPARE_ECO_FLOW    := $(GRADE_ECO_FLOW)
SPARE_ECO_RESULTS := $(SPARE_ECO_FLOW)/results
SPARE_ECO_PLAN    := $(GRADE_ECO_BUILD)/plan
SPARE_ECO_NETS    := $(GRADE_ECO_BUILD)/eco_nets.tcl
SPARE_ECO_GATES   := flow/err_log_eco.gates
SPARE_ECO_SCRIPTS := flow/spare_eco.tcl flow/route_markers.tcl flow/grt_prepare.tcl flow/hold_options.tcl $(CONFIG_FILES) \
                     flow/final_prepare.tcl flow/final_report.tcl flow/clock_report.tcl flow/stage_report.tcl flow/write_def.tcl

.PHONY: spare-eco-nets spare-eco-plan spare-eco spare-eco-final spare-eco-gds spare-eco-cases
spare-eco-nets: $(SPARE_ECO_NETS)
$(STAMPS)/spare_eco_nets.sum: $(STAMPS)/final.done FORCE
	$(call digest,spare_eco_nets,$(BASE)/6_final.v $(SPARE_ECO_GATES) scripts/eco_nets.py scripts/netlist_cone.py)

$(SPARE_ECO_NETS): $(STAMPS)/spare_eco_nets.sum
	@mkdir -p $(@D)
	python3 scripts/eco_nets.py --netlist $(BASE)/6_final.v --lib-dir $(PLATFORM_COPY)/lib/NLDM \
	    --gates $(SPARE_ECO_GATES) --out $@.new
	mv $@.new $@

# The bad-input cases of the net finder: broken copies of the gate list must be refused
spare-eco-cases: $(STAMPS)/final.done
	SPARE_ECO_NETLIST=$(BASE)/6_final.v SPARE_ECO_LIB_DIR=$(PLATFORM_COPY)/lib/NLDM sh tests/cases/spare_eco/run.sh

define spare_eco_start
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(BASE)/6_final.odb $(1)/results/5_0_eco_start.odb
	cp $(BASE)/6_final.sdc $(1)/results/5_0_eco_start.sdc
endef

spare-eco-plan: $(SPARE_ECO_NETS)
	$(call spare_eco_start,$(SPARE_ECO_PLAN))
	$(call run_orfs,spare_eco_plan,$(SPARE_ECO_PLAN)) run RUN_SCRIPT=$(ROOT)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_spare_eco_plan \
	    ECO_MODE=estimate ECO_NETS=$(ROOT)/$(SPARE_ECO_NETS) ECO_GATES=$(ROOT)/$(SPARE_ECO_GATES) \
	    > $(SPARE_ECO_PLAN)/plan.log 2>&1 || { tail -30 $(SPARE_ECO_PLAN)/plan.log; exit 1; }
	@cat $(SPARE_ECO_PLAN)/reports/spare_eco_estimate.txt

spare-eco: $(STAMPS)/spare_eco.done
$(STAMPS)/spare_eco.sum: $(SPARE_ECO_NETS) FORCE
	$(call digest,spare_eco,$(BASE)/6_final.odb $(BASE)/6_final.sdc $(SPARE_ECO_NETS) $(SPARE_ECO_GATES) $(SPARE_ECO_SCRIPTS) tools/tools.mk)

$(STAMPS)/spare_eco.done: $(STAMPS)/spare_eco.sum
	rm -f $(SPARE_ECO_RESULTS)/5_* $(SPARE_ECO_RESULTS)/6_* $(STAMPS)/spare_eco_final.done $(STAMPS)/spare_eco_gds.done
	mkdir -p $(SPARE_ECO_RESULTS)
	cp $(BASE)/6_final.odb $(SPARE_ECO_RESULTS)/5_0_eco_start.odb
	cp $(BASE)/6_final.sdc $(SPARE_ECO_RESULTS)/5_0_eco_start.sdc
	$(call run_orfs,spare_eco,$(SPARE_ECO_FLOW)) run RUN_SCRIPT=$(ROOT)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_spare_eco \
	    ECO_MODE=route ECO_NETS=$(ROOT)/$(SPARE_ECO_NETS) ECO_GATES=$(ROOT)/$(SPARE_ECO_GATES) \
	    > $(SPARE_ECO_FLOW)/spare_eco.log 2>&1 || { tail -30 $(SPARE_ECO_FLOW)/spare_eco.log; exit 1; }
	$(call write_defs,$(SPARE_ECO_RESULTS)/5_route.odb)
	@cat $(SPARE_ECO_FLOW)/reports/spare_eco_route.txt
	@touch $@

spare-eco-final: $(STAMPS)/spare_eco_final.done
$(STAMPS)/spare_eco_final.done: $(STAMPS)/spare_eco.done
	rm -f $(SPARE_ECO_RESULTS)/6_*
	$(call run_orfs,spare_eco,$(SPARE_ECO_FLOW)) do-finish > $(SPARE_ECO_FLOW)/finish.log 2>&1 \
	    || { tail -30 $(SPARE_ECO_FLOW)/finish.log; exit 1; }
	@cat $(SPARE_ECO_FLOW)/reports/6_final_clock.txt $(SPARE_ECO_FLOW)/reports/6_final_summary.txt
	@touch $@

spare-eco-gds: $(STAMPS)/spare_eco_gds.done
$(STAMPS)/spare_eco_gds.done: $(STAMPS)/spare_eco_final.done
	rm -f $(SPARE_ECO_RESULTS)/6_final.gds $(SPARE_ECO_RESULTS)/6_1_merged.gds
	$(call run_orfs,spare_eco,$(SPARE_ECO_FLOW)) do-gds > $(SPARE_ECO_FLOW)/gds.log 2>&1 \
	    || { tail -30 $(SPARE_ECO_FLOW)/gds.log; exit 1; }
	@ls -l $(SPARE_ECO_RESULTS)/6_final.gds
	@touch $@

# RELEASE 2.1 PICTURE AND CHECKS
# The layout as the grade's picture, with the spares that the ECO used marked, and the
# project's own checks of release 2.1: scan shift through release 2.0's chains, the
# four-state check of the patched RTL and the changed netlist, the withdrawn macro, and the
# hand-off views written and read, with the abstract compared with release 2.0's.
GRADE_ECO_VIEWS   := $(GRADE_ECO_BUILD)/views
GRADE_ECO_USED    := $(GRADE_ECO_BUILD)/used_spares.txt
GRADE_ECO_PICTURE := runs/tre_1100_eco_layout.png
GRADE_ECO_CHECKS   = DFT_NETLIST=$(SPARE_ECO_RESULTS)/6_final.v
GRADE_ECO_VIEW_SETTINGS = VIEWS=$(GRADE_ECO_VIEWS) VIEW_RESULTS=$(SPARE_ECO_RESULTS) \
                          VIEW_STAMP=$(GRADE_FLOW)/stamps/spare_eco_gds.done VIEW_REFERENCE_LEF=$(GRADE_BUILD)/views/tre.lef

.PHONY: grade-eco-picture grade-eco-views grade-eco-views-read grade-eco-scan-test grade-eco-xcheck grade-eco-withdrawn
grade-eco-picture: $(GRADE_ECO_PICTURE)
$(GRADE_ECO_PICTURE): $(GRADE_FLOW)/stamps/spare_eco_final.done flow/picture.py
	sed -n 's/^[a-z0-9_]* *[a-z0-9]* *\(spare_[a-z0-9_]*\) .*/\1/p' $(SPARE_ECO_FLOW)/reports/spare_eco_route.txt > $(GRADE_ECO_USED)
	@test -s $(GRADE_ECO_USED) || { echo "grade-eco-picture: no used spare in the ECO report"; exit 1; }
	@echo "grade-eco-picture: $$(wc -l < $(GRADE_ECO_USED)) used spares marked"
	$(call marked_picture,$(SPARE_ECO_RESULTS)/6_final.def,$(GRADE_ECO_USED),$(GRADE_ECO_BUILD)/picture.log)

grade-eco-views: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $(GRADE_ECO_VIEW_SETTINGS) views

grade-eco-views-read: grade-eco-views
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $(GRADE_ECO_VIEW_SETTINGS) views-read

grade-eco-scan-test: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $(GRADE_ECO_CHECKS) SCAN_OUT=$(DFT_BUILD)/tre_1100_eco_scan scan-test

grade-eco-xcheck: $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $(GRADE_ECO_CHECKS) DESIGN_JSON=$(GRADE_ECO_DESIGN) \
	    XCHECK_OUT=$(DFT_BUILD)/tre_1100_eco_xcheck xcheck

grade-eco-withdrawn:
	python3 scripts/check_withdrawn.py $(SPARE_ECO_RESULTS)/6_final.v $(SPARE_ECO_RESULTS)/6_final.gds

# PATHS OF RELEASE 2.1
# Each net that the ECO made, and each existing net that it touched, timed on the final
# layout at SS for setup and at FF for hold, one corner a session, against the plan's
# estimate; the existing nets also on release 2.0's layout, for their loss
# (make grade-eco-paths)
GRADE_ECO_PATHS   := $(GRADE_ECO_BUILD)/paths
GRADE_ECO_TOUCHED := $(SPARE_ECO_FLOW)/reports/spare_eco_touched.txt

.PHONY: grade-eco-paths
grade-eco-paths: $(GRADE_FLOW)/stamps/spare_eco_final.done
	@mkdir -p $(GRADE_ECO_PATHS)
	$(call eco_paths,func,max,SS,$(SLOW_LIBS),setup,$(SPARE_ECO_RESULTS),release 2.1)
	$(call eco_paths,func,min,FF,$(FAST_LIBS),hold,$(SPARE_ECO_RESULTS),release 2.1)
	$(call eco_paths,shift,max,SS,$(SLOW_LIBS),setup,$(SPARE_ECO_RESULTS),release 2.1)
	$(call eco_paths,shift,min,FF,$(FAST_LIBS),hold,$(SPARE_ECO_RESULTS),release 2.1)
	$(call eco_paths,func,max,SS,$(SLOW_LIBS),setup,$(GRADE_FLOW)/results,release 2.0)
	$(call eco_paths,func,min,FF,$(FAST_LIBS),hold,$(GRADE_FLOW)/results,release 2.0)

define eco_paths
	LIB_FILES="$(4)" ODB_FILE=$(6)/6_final.odb SPEF_FILE=$(6)/6_final.spef NETS_FILE=$(GRADE_ECO_TOUCHED) \
	    SDC_FILE=constraints/tre_1100_$(1).sdc CHECK=$(2) PATHS_LABEL="$(7), $(1), $(3)" \
	    REPORT_FILE=$(GRADE_ECO_PATHS)/$(subst .,_,$(lastword $(7)))_$(1)_$(5).txt \
	    $(run_pnr) flow/spare_eco_paths.tcl > $(GRADE_ECO_PATHS)/$(subst .,_,$(lastword $(7)))_$(1)_$(5).log 2>&1 \
	    || { tail -20 $(GRADE_ECO_PATHS)/$(subst .,_,$(lastword $(7)))_$(1)_$(5).log; exit 1; }
	@echo "$(7), $(1) $(5): $$(grep -c '^  ' $(GRADE_ECO_PATHS)/$(subst .,_,$(lastword $(7)))_$(1)_$(5).txt) nets timed"
endef

# RELEASE 2.1 AT BANK COUNTS 7, 8 AND 9
# The patched copy's bench at the grade's period, with the ERR_LOG runs at each count:
# err_log_more at 7, 8 and 9, and err_log, which migrates a way into bank 7, at 8 and 9.
GRADE_ECO_BANKS_RUN = BANKS_SOURCE=$(GRADE_ECO_SRC) BANKS_OUT=$(GRADE_ECO_BUILD)/banks BANKS_SIMULATE='$(SIM_FOUR_STATE)' \
                      BANKS_PERIOD_NS=0.909 tests/banks/run.sh

.PHONY: grade-eco-banks-test
grade-eco-banks-test: $(GRADE_ECO_DESIGN)
	@status=0; \
	BANKS_MORE_RUNS='+test=err_log_more' $(GRADE_ECO_BANKS_RUN) 7 || status=1; \
	BANKS_MORE_RUNS='+test=err_log;+test=err_log_more' $(GRADE_ECO_BANKS_RUN) 8 9 || status=1; \
	exit $$status

# COMPACT DERIVATIVE (RELEASE 3.1)
# Release 2.1's function with the issue window's admission mended (eco/rtl_3_1.patch and its
# bench test, eco/bench_3_1.patch, applied after release 2.1's patches to a copy of its own)
# at a core period of 1.0 ns, laid out afresh from synthesis in a shorter outline of release
# 1.0's width, with the pins and pin order of release 1.0 and its constraints. Each
# compact-NAME target runs the release target NAME with the derivative's settings, so that
# every stage and check is the same script.
COMPACT_BUILD    := build/tre_compact
COMPACT_SRC      := $(COMPACT_BUILD)/src
COMPACT_COPY     := $(COMPACT_BUILD)/copy.json
COMPACT_PATCHES  ?= $(GRADE_ECO_PATCHES) eco/rtl_3_1.patch eco/bench_3_1.patch
COMPACT_INPUTS    = design.json $(sort $(wildcard rtl/* tb/* model/*.sv)) $(COMPACT_PATCHES) \
                    scripts/eco_design.py scripts/grade_design.py
COMPACT_DESIGN   := $(COMPACT_BUILD)/design.json
COMPACT_FLOW     := $(COMPACT_BUILD)/flow
COMPACT_SETTINGS  = FLOW_BUILD=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT_DESIGN) FLOW_CONFIG=flow/tre_compact.mk \
                    VIEWS=$(COMPACT_BUILD)/views SCAN_OUT=$(DFT_BUILD)/tre_compact_scan XCHECK_OUT=$(DFT_BUILD)/tre_compact_xcheck \
                    EQUIV_PREFIX=tre_compact_ PICTURE=runs/tre_compact_layout.png \
                    PICTURE_MARKS=$(COMPACT_FLOW)/reports/spare_names.txt CONGESTION_PICTURE=runs/tre_compact_congestion.png \
                    VIEW_MODES="func shift" VIEW_REFERENCE_LEF=build/views/tre.lef VIEW_CONFIG=flow/tre_compact.mk \
                    VIEW_LEF_DIFFERENCES=$(COMPACT_LEF_DIFFERENCES) FLOORPLAN_HOOKS="flow/tre_1100_grid.tcl flow/spares.tcl"
COMPACT_TARGETS  := synth floorplan sram-supply place cts grt route final gds drop ci-place equiv equiv-final \
                    views scan-test xcheck withdrawn-final hold-report picture congestion-picture

.PHONY: compact-src $(addprefix compact-,$(COMPACT_TARGETS))
compact-src: $(COMPACT_DESIGN)
$(STAMPS)/compact_src.sum: FORCE
	$(call digest,compact_src,$(COMPACT_INPUTS))

$(COMPACT_DESIGN): $(STAMPS)/compact_src.sum
	$(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES))
	python3 scripts/eco_design.py $(COMPACT_SRC)/design.json $(COMPACT_SRC) > $(COMPACT_COPY)
	python3 scripts/grade_design.py $(COMPACT_COPY) --period-ns 1.0 --flow-config flow/tre_compact.mk \
	    --flow-sdc constraints/tre_flow.sdc > $@.new
	mv $@.new $@

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory $(COMPACT_SETTINGS) $*

# RELEASE 3.1 AT BANK COUNTS 7, 8 AND 9
# The patched copy's bench at 1.0 ns with update_wait, three updates waiting on a table that
# is looked up in every cycle while others are offered, and the ERR_LOG runs, at each count
COMPACT_BANKS_RUN = BANKS_SOURCE=$(COMPACT_SRC) BANKS_OUT=$(COMPACT_BUILD)/banks BANKS_SIMULATE='$(SIM_FOUR_STATE)' \
                    BANKS_PERIOD_NS=1.0 tests/banks/run.sh

.PHONY: compact-banks-test
compact-banks-test: $(COMPACT_DESIGN)
	@status=0; \
	BANKS_MORE_RUNS='+test=update_wait;+test=err_log_more' $(COMPACT_BANKS_RUN) 7 || status=1; \
	BANKS_MORE_RUNS='+test=update_wait;+test=err_log;+test=err_log_more' $(COMPACT_BANKS_RUN) 8 9 || status=1; \
	exit $$status

# ABSTRACT AGAINST RELEASE 1.0
# The list of accepted differences is written only when each one is a change that the
# shorter outline allows, so that a pin moved any other way stops the views read.
COMPACT_LEF_DIFFERENCES := $(COMPACT_BUILD)/views_lef_differences.txt
COMPACT_LEF_SUMMARY     := $(COMPACT_BUILD)/views_lef_summary.txt
COMPACT_LEF_RECORD      := runs/tre_compact_lef.txt

.PHONY: compact-lef-differences compact-views-read
compact-lef-differences: compact-views
	rm -f $(COMPACT_LEF_DIFFERENCES) $(COMPACT_LEF_SUMMARY)
	python3 scripts/lef_differences.py --lef $(COMPACT_BUILD)/views/tre.lef --reference build/views/tre.lef \
	    --out $(COMPACT_LEF_DIFFERENCES) --summary $(COMPACT_LEF_SUMMARY)
	{ echo "written by make compact-lef-differences: $(COMPACT_BUILD)/views/tre.lef against build/views/tre.lef"; \
	  echo; cat $(COMPACT_LEF_SUMMARY); } > $(COMPACT_LEF_RECORD)

compact-views-read: compact-lef-differences
	$(MAKE) --no-print-directory $(COMPACT_SETTINGS) views-read

# Broken copies of the derivative's abstract must each be refused
.PHONY: compact-lef-cases
compact-lef-cases:
	sh tests/cases/lef_differences/run.sh

# FLOORPLAN AND SCAN TARGETS
# The derivative's placed layout, or any other DEF of it, against the outline targets of
# the requirements (width 1.4 times the height, 52% at the floorplan) and its own spine, with
# every pin on release 1.0's edge and in its order there and the header pins at release
# 1.0's x (make compact-floorplan-check-final for the final layout). The shorter outline
# misses both targets, and each miss stands as a listed miss only while the project's
# pending list gives its measured figure.
COMPACT_FLOORPLAN_DEF ?= $(COMPACT_FLOW)/tre_global_place.def
COMPACT_FLOORPLAN      = --config flow/tre_compact.mk --floorplan-def $(COMPACT_FLOW)/results/2_floorplan.def \
                         --aspect 1.4 --utilization 52 --pending tb/pending --pending-name compact-floorplan-check \
                         --spine-um 36 38 --header-pins-like $(BASE)/2_floorplan.def

.PHONY: compact-floorplan-check compact-floorplan-check-final
compact-floorplan-check:
	python3 scripts/check_floorplan.py --def $(COMPACT_FLOORPLAN_DEF) $(COMPACT_FLOORPLAN)

compact-floorplan-check-final:
	$(MAKE) --no-print-directory compact-floorplan-check COMPACT_FLOORPLAN_DEF=$(COMPACT_FLOW)/results/6_final.def

# COMPACT DERIVATIVE MEASUREMENTS
# Cell area and density by region, horizontal wires across the spine, and the global
# route's usage by gcell, measured on a finished layout (release 1.0's by default)
MEASURE_RESULTS ?= $(BASE)
MEASURE_OUT     ?= build/measure
MEASURE_LABEL   ?= release 1.0 final layout
MEASURE_PICTURE ?= runs/tre_compact_occupancy.png
MEASURE_RECORD  ?= runs/tre_compact_measure.txt
MEASURE_LEFS     = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/fakeram_256x64.lef \
                   --cell-lefs $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: compact-measure
compact-measure: THREADS = 4
compact-measure:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(MEASURE_OUT)/regions.txt $(MEASURE_OUT)/spine_wires.txt $(MEASURE_OUT)/gcell_usage.txt $(MEASURE_OUT)/occupancy.txt
	@ODB_FILE=$(MEASURE_RESULTS)/6_final.odb REPORT_FILE=$(MEASURE_OUT)/regions.txt \
	    $(run_pnr) flow/region_report.tcl > $(MEASURE_OUT)/regions.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(MEASURE_OUT)/regions.log || tail -20 $(MEASURE_OUT)/regions.log; exit 1; }
	@test -s $(MEASURE_OUT)/regions.txt || { echo "compact-measure: no region report"; exit 1; }
	@python3 scripts/spine_wires.py $(MEASURE_RESULTS)/6_final.def $(MEASURE_LEFS) --label "$(MEASURE_LABEL)" \
	    > $(MEASURE_OUT)/spine_wires.txt
	@test -s $(MEASURE_OUT)/spine_wires.txt || { echo "compact-measure: no wire count"; exit 1; }
	@ODB_FILE=$(MEASURE_RESULTS)/5_1_grt.odb USAGE_FILE=$(MEASURE_OUT)/gcell_usage.txt \
	    $(run_pnr) flow/gcell_usage.tcl > $(MEASURE_OUT)/gcell_usage.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(MEASURE_OUT)/gcell_usage.log || tail -20 $(MEASURE_OUT)/gcell_usage.log; exit 1; }
	@python3 scripts/occupancy_picture.py $(MEASURE_OUT)/gcell_usage.txt $(MEASURE_PICTURE) > $(MEASURE_OUT)/occupancy.txt
	@test -s $(MEASURE_OUT)/occupancy.txt || { echo "compact-measure: no gcell usage summary"; exit 1; }
	@test $$(stat -c %s $(MEASURE_PICTURE)) -lt 204800 || { echo "compact-measure: $(MEASURE_PICTURE) is over 200 kB"; exit 1; }
	@{ echo "written by make compact-measure from the $(MEASURE_LABEL) ($(MEASURE_RESULTS))"; echo; \
	   echo "REGIONS (6_final.odb)"; cat $(MEASURE_OUT)/regions.txt; echo; \
	   echo "SPINE WIRES (6_final.def)"; awk '/^ *x um/ {table = 1} table && $$1 ~ /^[0-9]+$$/ && $$1 % 10 != 0 {next} /^by driving/ {stop = NR + 21} stop && NR > stop {exit} {print}' $(MEASURE_OUT)/spine_wires.txt; \
	   echo "(every 10 um here; every 5 um in $(MEASURE_OUT)/spine_wires.txt)"; echo; \
	   echo "GLOBAL ROUTE USAGE BY GCELL (5_1_grt.odb, the router's own capacity and usage)"; cat $(MEASURE_OUT)/occupancy.txt; } > $(MEASURE_RECORD)
	@echo "compact-measure: $(MEASURE_OUT)/regions.txt $(MEASURE_OUT)/spine_wires.txt $(MEASURE_PICTURE) $(MEASURE_RECORD)"

# TRIAL: MAP REGION (design review, C1)
# The derivative's placement and tree again from its synthesis, in a flow folder of its
# own, with the map's registers held to the spine west of the middle
# (flow/tre_compact_map_region.mk); no release target runs it. The worst setup paths from
# the map, to the bank select and of all are timed at the tree with placement estimates on
# the derivative's layout and on the trial's, and then the trial's global route runs, whose
# overflow check ends the target, after its congestion picture is drawn as
# congestion-picture draws a release's.
# TRE_MAP_REGION="x1 y1 x2 y2" on the command line moves the region (in um), with a flow
# folder and picture of its own named by TRIAL_MAP_FLOW and TRIAL_MAP_PICTURE.
TRIAL_MAP_FLOW    ?= $(COMPACT_BUILD)/trial_map_region
TRIAL_MAP_PICTURE ?= runs/tre_compact_trial_map_congestion.png
TRIAL_MAP_RUN   = $(MAKE) --no-print-directory $(COMPACT_SETTINGS) FLOW_BUILD=$(TRIAL_MAP_FLOW) \
                  FLOW_CONFIG=flow/tre_compact_map_region.mk
define unit_paths
	LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$(1)/results/4_cts.odb SDC_FILE=constraints/tre_func.sdc \
	    RC_FILE=$(PLATFORM_COPY)/setRC.tcl REPORT_FILE=$(2) FROM_CELLS='u_map.*' TO_CELLS='u_select.*' LABEL="$(3)" \
	    $(run_pnr) flow/unit_paths.tcl > $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); exit 1; }
endef

.PHONY: compact-map-trial
compact-map-trial: compact-cts
	rm -rf $(TRIAL_MAP_FLOW)
	mkdir -p $(TRIAL_MAP_FLOW)/results $(TRIAL_MAP_FLOW)/stamps $(TRIAL_MAP_FLOW)/reports
	cp -pr $(COMPACT_FLOW)/synth $(TRIAL_MAP_FLOW)/
	cp -p $(COMPACT_FLOW)/results/1_* $(TRIAL_MAP_FLOW)/results/
	cp -p $(addprefix $(COMPACT_FLOW)/stamps/,platform.done synth.sum synth.done) $(TRIAL_MAP_FLOW)/stamps/
	$(TRIAL_MAP_RUN) cts
	$(call unit_paths,$(COMPACT_FLOW),$(TRIAL_MAP_FLOW)/reports/unit_paths_release.txt,release 3.0 layout)
	$(call unit_paths,$(TRIAL_MAP_FLOW),$(TRIAL_MAP_FLOW)/reports/unit_paths_trial.txt,map region trial)
	@status=0; $(TRIAL_MAP_RUN) grt || status=$$?; \
	DEF_FILE=$(TRIAL_MAP_FLOW)/results/5_1_grt.def MACRO_NAME=fakeram_256x64 IMAGE_FILE=$(TRIAL_MAP_PICTURE) \
	    IMAGE_RESOLUTION=0.3 CONGESTION_FILE=$(TRIAL_MAP_FLOW)/reports/congestion_post_recover_power.rpt \
	    GRT_SUMMARY=$(TRIAL_MAP_FLOW)/reports/5_1_grt_summary.txt \
	    LEF_FILES="$(PLATFORM_COPY)/lef/fakeram_256x64.lef $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	    klayout -zz -r flow/congestion_picture.py || exit 1; \
	test $$(stat -c %s $(TRIAL_MAP_PICTURE)) -lt 204800 || { echo "trial: $(TRIAL_MAP_PICTURE) is over 200 kB"; exit 1; }; \
	echo "trial: $(TRIAL_MAP_PICTURE), $(TRIAL_MAP_FLOW)/reports/unit_paths_release.txt and unit_paths_trial.txt"; \
	exit $$status
