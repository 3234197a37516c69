# Slice implementation through placement (make slice_flow)
# A stage reruns only when the checksum of its inputs changes, not when a file is merely touched.

include tools/tools.mk

SLICE_BUILD := build/rse_slice
SLICE_SDC := constraints/rse_slice.func.sdc
PYTHON ?= python3
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rse_slice.json"))["files"]))')
SLICE_COMMON := flow/slice/libraries.tcl $(SLICE_SDC)

.PHONY: slice_flow slice_equivalence slice_synth slice_floorplan slice_taps slice_pdn slice_scan slice_place slice_repair slice_report check_floorplan FORCE

# $(call update_stamp,STAMP,FILES): rewrites the stamp only when the checksums differ
define update_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(SLICE_BUILD)/synth/inputs.sha256: $(SLICE_RTL) tools/synth.tcl $(SLICE_SDC) FORCE
	$(call update_stamp,$@,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC))

$(SLICE_BUILD)/synth/rse_slice.v: $(SLICE_BUILD)/synth/inputs.sha256
	printf '%s\n' $(SLICE_RTL) > $(SLICE_BUILD)/synth/rtl.f
	$(call run_synthesis,rse_slice,$(SLICE_BUILD)/synth/rtl.f,$(SLICE_SDC),$@,$(SLICE_BUILD)/synth)

slice_synth: $(SLICE_BUILD)/synth/rse_slice.v

# Layout stages, each reading the database of the stage before
# $(call layout_stage,STAGE,INPUT)
define layout_stage
$(SLICE_BUILD)/$(1)/inputs.sha256: flow/slice/$(1).tcl $(SLICE_COMMON) $(2) FORCE
	$$(call update_stamp,$$@,flow/slice/$(1).tcl $(SLICE_COMMON) $(2))

$(SLICE_BUILD)/$(1)/$(1).odb: $(SLICE_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,flow/slice/$(1).tcl,$(SLICE_BUILD)/$(1)/$(1).log)

slice_$(1): $(SLICE_BUILD)/$(1)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(SLICE_BUILD)/synth/rse_slice.v))
$(eval $(call layout_stage,taps,$(SLICE_BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,$(SLICE_BUILD)/taps/taps.odb))
$(eval $(call layout_stage,scan,$(SLICE_BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,place,$(SLICE_BUILD)/scan/scan.odb))
$(eval $(call layout_stage,repair,$(SLICE_BUILD)/place/place.odb))

# Placed timing and checks
$(SLICE_BUILD)/report/inputs.sha256: flow/slice/report.tcl $(SLICE_COMMON) $(SLICE_BUILD)/repair/repair.odb FORCE
	$(call update_stamp,$@,flow/slice/report.tcl $(SLICE_COMMON) $(SLICE_BUILD)/repair/repair.odb)

$(SLICE_BUILD)/report/summary.rpt: $(SLICE_BUILD)/report/inputs.sha256
	$(call run_layout,flow/slice/report.tcl,$(SLICE_BUILD)/report/report.log)

slice_report: $(SLICE_BUILD)/report/summary.rpt

check_floorplan: $(SLICE_BUILD)/report/summary.rpt
	$(call run_layout,scripts/check_floorplan.tcl,$(SLICE_BUILD)/report/check_floorplan.log)

# Equivalence of the placed netlist with the RTL
$(SLICE_BUILD)/equivalence/inputs.sha256: $(SLICE_BUILD)/report/summary.rpt $(SLICE_RTL) FORCE
	$(call update_stamp,$@,$(SLICE_BUILD)/report/rse_slice.v $(SLICE_RTL))

$(SLICE_BUILD)/equivalence/equivalence.log: $(SLICE_BUILD)/equivalence/inputs.sha256
	$(call run_equivalence,rse_slice,$(SLICE_BUILD)/synth/rtl.f,$(SLICE_BUILD)/report/rse_slice.v,$(SLICE_BUILD)/equivalence)

slice_equivalence: $(SLICE_BUILD)/equivalence/equivalence.log

slice_flow: check_floorplan slice_equivalence

FORCE:
