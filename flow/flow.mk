# Implementation of both levels through placement (make slice_flow, slice_abstract, engine_place)
# A stage reruns only when the checksum of its inputs changes, not when a file is merely touched.

include tools/tools.mk

SLICE_BUILD := build/rse_slice
SLICE_SDC := constraints/rse_slice.func.sdc
PYTHON ?= python3
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rse_slice.json"))["files"]))')
SLICE_COMMON := flow/slice/libraries.tcl $(SLICE_SDC)

.PHONY: engine_synth engine_floorplan engine_place pictures slice_flow slice_abstract slice_equivalence slice_synth slice_floorplan slice_taps slice_pdn slice_scan slice_place slice_repair slice_report check_floorplan FORCE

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
$(eval $(call layout_stage,scan,$(SLICE_BUILD)/pdn/pdn.odb flow/scan_swap.tcl))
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

# Abstract for the engine: LEF and one Liberty view a corner, each view in a session of its own
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
# Sign-off reads a typical view of every macro as well.
SLICE_VIEWS := $(SLICE_ABSTRACT)/rse_slice.lef $(foreach corner,ss tt ff,$(SLICE_ABSTRACT)/rse_slice_$(corner).lib)

$(SLICE_ABSTRACT)/inputs.sha256: flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(SLICE_BUILD)/repair/repair.odb FORCE
	$(call update_stamp,$@,flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(SLICE_BUILD)/repair/repair.odb)

$(SLICE_ABSTRACT)/rse_slice.lef: $(SLICE_ABSTRACT)/inputs.sha256
	$(call run_layout,flow/slice/abstract.tcl,$(SLICE_ABSTRACT)/abstract.log)

$(SLICE_ABSTRACT)/rse_slice_ss.lib: export LIB_CORNER := SS
$(SLICE_ABSTRACT)/rse_slice_tt.lib: export LIB_CORNER := TT
$(SLICE_ABSTRACT)/rse_slice_ff.lib: export LIB_CORNER := FF
$(SLICE_ABSTRACT)/rse_slice_%.lib: $(SLICE_ABSTRACT)/inputs.sha256
	$(call run_layout,flow/slice/timing_view.tcl,$(SLICE_ABSTRACT)/timing_view_$*.log)

slice_abstract: $(SLICE_VIEWS)

# Equivalence of the placed netlist with the RTL
$(SLICE_BUILD)/equivalence/inputs.sha256: $(SLICE_BUILD)/report/summary.rpt $(SLICE_RTL) FORCE
	$(call update_stamp,$@,$(SLICE_BUILD)/report/rse_slice.v $(SLICE_RTL))

$(SLICE_BUILD)/equivalence/equivalence.log: $(SLICE_BUILD)/equivalence/inputs.sha256
	$(call run_equivalence,rse_slice,$(SLICE_BUILD)/synth/rtl.f,$(SLICE_BUILD)/report/rse_slice.v,$(SLICE_BUILD)/equivalence)

slice_equivalence: $(SLICE_BUILD)/equivalence/equivalence.log

slice_flow: check_floorplan slice_equivalence

# Engine implementation through placement (make engine_place)
# The slices enter as black boxes, timed by the placed slice's SS view and placed from its LEF.
# The return steering and the output stage keep their boundaries, because the floorplan fences them.

ENGINE_BUILD := build/rse_engine
ENGINE_SDC := constraints/rse_engine.func.sdc
ENGINE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ENGINE_BUILD)/synth/inputs.sha256: $(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice_ss.lib FORCE
	$(call update_stamp,$@,$(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice_ss.lib)

$(ENGINE_BUILD)/synth/rse_engine.v: $(ENGINE_BUILD)/synth/inputs.sha256
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE_BUILD)/synth/rtl.f
	$(call run_synthesis,rse_engine,$(ENGINE_BUILD)/synth/rtl.f,$(ENGINE_SDC),$@,$(ENGINE_BUILD)/synth,rse_slice=$(SLICE_ABSTRACT)/rse_slice_ss.lib keep=rse_return_steer keep=rse_output)

engine_synth: $(ENGINE_BUILD)/synth/rse_engine.v

# Layout stages; the slice's LEF and SS view enter every one
ENGINE_COMMON := flow/engine/libraries.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice.lef $(SLICE_ABSTRACT)/rse_slice_ss.lib

# $(call engine_stage,STAGE,INPUTS)
define engine_stage
$(ENGINE_BUILD)/$(1)/inputs.sha256: flow/engine/$(1).tcl $(ENGINE_COMMON) $(2) FORCE
	$$(call update_stamp,$$@,flow/engine/$(1).tcl $(ENGINE_COMMON) $(2))

$(ENGINE_BUILD)/$(1)/$(1).odb: $(ENGINE_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,flow/engine/$(1).tcl,$(ENGINE_BUILD)/$(1)/$(1).log)
endef

$(eval $(call engine_stage,floorplan,$(ENGINE_BUILD)/synth/rse_engine.v))
$(eval $(call engine_stage,taps,$(ENGINE_BUILD)/floorplan/floorplan.odb))
$(eval $(call engine_stage,pdn,$(ENGINE_BUILD)/taps/taps.odb))
$(eval $(call engine_stage,scan,$(ENGINE_BUILD)/pdn/pdn.odb flow/scan_swap.tcl))
$(eval $(call engine_stage,place,$(ENGINE_BUILD)/scan/scan.odb))
$(eval $(call engine_stage,repair,$(ENGINE_BUILD)/place/place.odb))

# Placed timing and counts
$(ENGINE_BUILD)/report/inputs.sha256: flow/engine/report.tcl $(ENGINE_COMMON) $(ENGINE_BUILD)/repair/repair.odb $(SLICE_BUILD)/report/summary.rpt FORCE
	$(call update_stamp,$@,flow/engine/report.tcl $(ENGINE_COMMON) $(ENGINE_BUILD)/repair/repair.odb $(SLICE_BUILD)/report/summary.rpt)

$(ENGINE_BUILD)/report/summary.rpt: $(ENGINE_BUILD)/report/inputs.sha256
	$(call run_layout,flow/engine/report.tcl,$(ENGINE_BUILD)/report/report.log)

# Placement pictures, drawn by OpenROAD from the DEF because the router draws none
OPENROAD ?= openroad

$(SLICE_BUILD)/report/place.png: $(SLICE_BUILD)/repair/repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/repair/repair.def PICTURE_PNG=$@ PICTURE_LEFS= \
		$(OPENROAD) -exit flow/picture.tcl > $(SLICE_BUILD)/report/picture.log 2>&1

$(ENGINE_BUILD)/report/place.png: $(ENGINE_BUILD)/repair/repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/repair/repair.def PICTURE_PNG=$@ PICTURE_LEFS=$(SLICE_ABSTRACT)/rse_slice.lef \
		$(OPENROAD) -exit flow/picture.tcl > $(ENGINE_BUILD)/report/picture.log 2>&1

pictures: $(SLICE_BUILD)/report/place.png $(ENGINE_BUILD)/report/place.png

engine_floorplan: $(ENGINE_BUILD)/floorplan/floorplan.odb
engine_place: $(ENGINE_BUILD)/report/summary.rpt

FORCE:
