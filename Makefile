ROOT          := $(CURDIR)
FLOW_BUILD    := build/flow
PLATFORM_COPY := build/platform/asap7
STAMPS        := $(FLOW_BUILD)/stamps

DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/tre_flow.sdc

include tools/tools.mk

# Results of the main run and of the CI run
BASE := $(FLOW_BUILD)/results
CI   := $(FLOW_BUILD)/ci/results

.DEFAULT_GOAL := place
.PHONY: platform synth floorplan place cts route final picture ci-place clean-flow FORCE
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

SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES = $(call json_list,files) $(foreach dir,$(call json_list,inc),$(wildcard $(dir)/*))

FLOORPLAN_SCRIPTS := flow/config.mk flow/names.tcl flow/geometry.tcl flow/pins.tcl flow/scan_swap.tcl \
                     flow/macros.tcl flow/taps.tcl flow/fixed_registers.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_SCRIPTS     := flow/config.mk flow/release_channels.tcl flow/place_report.tcl flow/write_def.tcl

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
	rm -f $(BASE)/2_* $(BASE)/3_* $(BASE)/1_synth.odb
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/1_synth.odb
	$(call run_orfs,base,$(FLOW_BUILD)) $(ROOT)/$(BASE)/2_floorplan.odb $(ROOT)/$(BASE)/2_floorplan.sdc
	$(call write_defs,$(BASE)/2_1_floorplan.odb $(BASE)/2_2_floorplan_macro.odb $(BASE)/2_3_floorplan_tapcell.odb $(BASE)/2_floorplan.odb)
	@cat $(FLOW_BUILD)/reports/scan_swap.txt | head -2
	@touch $@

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
	@cat $(FLOW_BUILD)/reports/3_place_timing.txt
	@touch $@

# LATER STAGES
# Clock tree, routing and the final views follow the same pattern of stamps.
cts route final:
	@echo "$@: not in the flow yet"; exit 1

# PICTURE
picture: $(FLOW_BUILD)/tre_place.png
$(FLOW_BUILD)/tre_place.png: $(STAMPS)/place.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_COPY=$(ROOT)/$(PLATFORM_COPY) DEF_FILE=$(ROOT)/$(BASE)/3_place.def IMAGE_FILE=$(ROOT)/$@ \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
	@echo "picture: $@"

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
