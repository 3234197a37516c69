# Implementation of both levels through placement (make slice_flow, slice_abstract, engine_place)
# A stage reruns only when the checksum of its inputs changes, not when a file is merely touched.

include tools/tools.mk

# Build roots, which a second worker can move aside (make SLICE_BUILD=build/be/rse_slice ...)
SLICE_BUILD ?= build/rse_slice
ENGINE_BUILD ?= build/rse_engine
export SLICE_BUILD ENGINE_BUILD

SLICE_SDC := constraints/rse_slice.func.sdc
PYTHON ?= python3
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rse_slice.json"))["files"]))')
SLICE_COMMON := flow/slice/libraries.tcl $(SLICE_SDC)

.PHONY: engine_synth engine_floorplan engine_place engine_route engine_final engine_gds engine_check_scan signoff pictures slice_flow slice_abstract slice_equivalence slice_synth slice_floorplan slice_taps slice_pdn slice_scan slice_place slice_stitch slice_repair slice_cts slice_grt slice_route slice_final slice_gds slice_check_scan slice_report check_floorplan FORCE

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
$(eval $(call layout_stage,stitch,$(SLICE_BUILD)/place/place.odb flow/scan_stitch.tcl))
$(eval $(call layout_stage,repair,$(SLICE_BUILD)/stitch/stitch.odb))
$(eval $(call layout_stage,cts,$(SLICE_BUILD)/repair/repair.odb flow/clock_tree.tcl flow/sram_clock.tcl flow/scan_reorder.tcl))
$(eval $(call layout_stage,grt,$(SLICE_BUILD)/cts/cts.odb))
$(eval $(call layout_stage,route,$(SLICE_BUILD)/grt/grt.odb))
$(eval $(call layout_stage,final,$(SLICE_BUILD)/route/route.odb flow/sram_clock.tcl))

# GDS of the final layout, merged by KLayout from the DEF and the cells' own layouts
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds

# $(call merge_gds,DEF,TOP,LEFS,GDS,OUT)
# The SRAMs have no layout in the kit, so their cells may stay empty.
define merge_gds
mkdir -p $(dir $(5))
$(PYTHON_EXE) flow/gds_merge.py --def $(1) --top $(2) --tech $(KIT)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(3)) $(addprefix --gds ,$(4)) --allow-empty 'fake.*' --out $(5) > $(5:.gds=.log) 2>&1 \
	|| { tail -5 $(5:.gds=.log); exit 1; }
endef

SLICE_LEFS := $(KIT_LEFS) $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeregfile_64x64.lef

$(SLICE_BUILD)/gds/inputs.sha256: $(SLICE_BUILD)/final/final.odb flow/gds_merge.py FORCE
	$(call update_stamp,$@,$(SLICE_BUILD)/final/final.def flow/gds_merge.py)

$(SLICE_BUILD)/gds/rse_slice.gds: $(SLICE_BUILD)/gds/inputs.sha256
	$(call merge_gds,$(SLICE_BUILD)/final/final.def,rse_slice,$(SLICE_LEFS),$(KIT_GDS),$@)

slice_gds: $(SLICE_BUILD)/gds/rse_slice.gds

# Scan chains traced on the final database
# SLICE_SCAN_DATABASE points the check at another routed slice, such as an ECO's.
SLICE_SCAN_DATABASE ?= $(SLICE_BUILD)/final/final.odb
slice_check_scan: export CHECK_DATABASE = $(SLICE_SCAN_DATABASE)
slice_check_scan: export CHECK_LEFS = $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeregfile_64x64.lef
slice_check_scan: export CHECK_CHAINS = 0 1 2 3
slice_check_scan: export CHECK_LEVEL = rse_slice
slice_check_scan: export CHECK_OFF_CHAIN = checks/scan_kept_off.txt
slice_check_scan: $(SLICE_SCAN_DATABASE)
	$(call run_layout,scripts/check_scan.tcl,$(dir $(SLICE_SCAN_DATABASE))check_scan.log)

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

$(SLICE_ABSTRACT)/inputs.sha256: flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(SLICE_BUILD)/final/final.odb FORCE
	$(call update_stamp,$@,flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(SLICE_BUILD)/final/final.odb)

$(SLICE_ABSTRACT)/rse_slice.lef: $(SLICE_ABSTRACT)/inputs.sha256
	$(call run_layout,flow/slice/abstract.tcl,$(SLICE_ABSTRACT)/abstract.log)

$(SLICE_ABSTRACT)/rse_slice_ss.lib: export LIB_CORNER := SS
$(SLICE_ABSTRACT)/rse_slice_tt.lib: export LIB_CORNER := TT
$(SLICE_ABSTRACT)/rse_slice_ff.lib: export LIB_CORNER := FF
$(SLICE_ABSTRACT)/rse_slice_%.lib: $(SLICE_ABSTRACT)/inputs.sha256
	$(call run_layout,flow/slice/timing_view.tcl,$(SLICE_ABSTRACT)/timing_view_$*.log)

# Budget view for the engine's repairs behind the clock tree (generated, never committed)
SLICE_BUDGETS ?= signoff/rse_slice.budgets.toml
# Kept in hand on each side of a port, on top of its budget. At the repairs' normal effort, none
# left the final layout 11.6 ps short at an input port (trial H7); at high effort, with none, global
# route and the routed repair met every interface budget (trial H14b).
BUDGET_MARGIN_PS ?= 0

$(SLICE_ABSTRACT)/rse_slice_ss_budget.lib: $(SLICE_ABSTRACT)/rse_slice_ss.lib flow/budget_view.py $(SLICE_BUDGETS) \
		signoff/rse_slice.limits.toml
	$(PYTHON) flow/budget_view.py --view $(SLICE_ABSTRACT)/rse_slice_ss.lib --budgets $(SLICE_BUDGETS) \
		--limits signoff/rse_slice.limits.toml --margin-ps $(BUDGET_MARGIN_PS) --out $@

slice_abstract: $(SLICE_VIEWS) $(SLICE_ABSTRACT)/rse_slice_ss_budget.lib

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

ENGINE_SDC := constraints/rse_engine.func.sdc
ENGINE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ENGINE_BUILD)/synth/inputs.sha256: $(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice_ss.lib FORCE
	$(call update_stamp,$@,$(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice_ss.lib)

$(ENGINE_BUILD)/synth/rse_engine.v: $(ENGINE_BUILD)/synth/inputs.sha256
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE_BUILD)/synth/rtl.f
	$(call run_synthesis,rse_engine,$(ENGINE_BUILD)/synth/rtl.f,$(ENGINE_SDC),$@,$(ENGINE_BUILD)/synth,rse_slice=$(SLICE_ABSTRACT)/rse_slice_ss.lib keep=rse_return_steer keep=rse_output)

engine_synth: $(ENGINE_BUILD)/synth/rse_engine.v

# Layout stages; the slice's LEF and its SS and FF views enter every one
ENGINE_COMMON := flow/engine/libraries.tcl tools/layout_hooks.tcl $(ENGINE_SDC) $(SLICE_ABSTRACT)/rse_slice.lef $(SLICE_ABSTRACT)/rse_slice_ss.lib \
	$(SLICE_ABSTRACT)/rse_slice_ff.lib $(SLICE_ABSTRACT)/rse_slice_ss_budget.lib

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
$(eval $(call engine_stage,stitch,$(ENGINE_BUILD)/place/place.odb flow/scan_stitch.tcl))
$(eval $(call engine_stage,repair,$(ENGINE_BUILD)/stitch/stitch.odb))
$(eval $(call engine_stage,cts,$(ENGINE_BUILD)/repair/repair.odb flow/clock_tree.tcl flow/sram_clock.tcl flow/scan_reorder.tcl))
$(eval $(call engine_stage,grt,$(ENGINE_BUILD)/cts/cts.odb))
$(eval $(call engine_stage,route,$(ENGINE_BUILD)/grt/grt.odb))
$(eval $(call engine_stage,eco,$(ENGINE_BUILD)/route/route.odb))
$(eval $(call engine_stage,final,$(ENGINE_BUILD)/eco/eco.odb flow/sram_clock.tcl))

# Placed timing and counts
$(ENGINE_BUILD)/report/inputs.sha256: flow/engine/report.tcl $(ENGINE_COMMON) $(ENGINE_BUILD)/repair/repair.odb $(SLICE_BUILD)/report/summary.rpt FORCE
	$(call update_stamp,$@,flow/engine/report.tcl $(ENGINE_COMMON) $(ENGINE_BUILD)/repair/repair.odb $(SLICE_BUILD)/report/summary.rpt)

$(ENGINE_BUILD)/report/summary.rpt: $(ENGINE_BUILD)/report/inputs.sha256
	$(call run_layout,flow/engine/report.tcl,$(ENGINE_BUILD)/report/report.log)

# Pictures of the placed and routed levels, drawn by OpenROAD from the DEF because the router draws none
OPENROAD ?= openroad

$(SLICE_BUILD)/report/place.png: $(SLICE_BUILD)/repair/repair.odb flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/repair/repair.def PICTURE_PNG=$@ PICTURE_LEFS= \
		$(OPENROAD) -exit flow/picture.tcl > $(SLICE_BUILD)/report/picture.log 2>&1

$(ENGINE_BUILD)/report/place.png: $(ENGINE_BUILD)/repair/repair.odb flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/repair/repair.def PICTURE_PNG=$@ PICTURE_LEFS=$(SLICE_ABSTRACT)/rse_slice.lef \
		$(OPENROAD) -exit flow/picture.tcl > $(ENGINE_BUILD)/report/picture.log 2>&1

# The routed pictures are drawn before fill, which would cover the cells, and smaller, because every
# wire is drawn.
$(SLICE_BUILD)/route/route.png: $(SLICE_BUILD)/route/route.odb flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/route/route.def PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_PIXELS=560 \
		$(OPENROAD) -exit flow/picture.tcl > $(SLICE_BUILD)/route/picture.log 2>&1

$(ENGINE_BUILD)/route/route.png: $(ENGINE_BUILD)/route/route.odb flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/route/route.def PICTURE_PNG=$@ PICTURE_LEFS=$(SLICE_ABSTRACT)/rse_slice.lef \
		PICTURE_PIXELS=700 \
		$(OPENROAD) -exit flow/picture.tcl > $(ENGINE_BUILD)/route/picture.log 2>&1

pictures: $(SLICE_BUILD)/report/place.png $(ENGINE_BUILD)/report/place.png $(SLICE_BUILD)/route/route.png \
	$(ENGINE_BUILD)/route/route.png

engine_floorplan: $(ENGINE_BUILD)/floorplan/floorplan.odb
engine_place: $(ENGINE_BUILD)/report/summary.rpt
engine_route: $(ENGINE_BUILD)/route/route.odb
engine_final: $(ENGINE_BUILD)/final/final.odb

engine_check_scan: export CHECK_DATABASE = $(ENGINE_BUILD)/final/final.odb
engine_check_scan: export CHECK_LEFS = $(KIT)/lef/fakeram7_256x256.lef $(SLICE_ABSTRACT)/rse_slice.lef
engine_check_scan: export CHECK_CHAINS = 16 17 18 19 20
engine_check_scan: export CHECK_LEVEL = rse_engine
engine_check_scan: export CHECK_OFF_CHAIN = checks/scan_kept_off.txt
engine_check_scan: $(ENGINE_BUILD)/final/final.odb
	$(call run_layout,scripts/check_scan.tcl,$(ENGINE_BUILD)/final/check_scan.log)

# Engine GDS, with each slice's own GDS in place of its abstract
ENGINE_LEFS := $(KIT_LEFS) $(KIT)/lef/fakeram7_256x256.lef $(SLICE_ABSTRACT)/rse_slice.lef
ENGINE_GDS := $(KIT_GDS) $(SLICE_BUILD)/gds/rse_slice.gds

$(ENGINE_BUILD)/gds/inputs.sha256: $(ENGINE_BUILD)/final/final.odb $(SLICE_BUILD)/gds/rse_slice.gds flow/gds_merge.py FORCE
	$(call update_stamp,$@,$(ENGINE_BUILD)/final/final.def $(SLICE_BUILD)/gds/rse_slice.gds flow/gds_merge.py)

$(ENGINE_BUILD)/gds/rse_engine.gds: $(ENGINE_BUILD)/gds/inputs.sha256
	$(call merge_gds,$(ENGINE_BUILD)/final/final.def,rse_engine,$(ENGINE_LEFS),$(ENGINE_GDS),$@)

engine_gds: $(ENGINE_BUILD)/gds/rse_engine.gds

# Flat timing of the engine with the four slices, one corner a session, from the sign-off runs' netlists
# and parasitics. A slack below zero or a slice port outside its budget fails it.
FLAT_SLICE_RUN ?= build/signoff/rse_slice
FLAT_ENGINE_RUN ?= build/signoff/rse_engine
FLAT_BUDGETS ?= $(SLICE_BUDGETS)
FLAT_DIR ?= build/flat_timing
FLAT_WATCH_PINS ?=

.PHONY: flat_timing flat_timing_ss flat_timing_ff

flat_timing_ss: export FLAT_CORNER = SS
flat_timing_ff: export FLAT_CORNER = FF
flat_timing_ss flat_timing_ff: export FLAT_REPORT_DIR = $(FLAT_DIR)/$(FLAT_CORNER)
flat_timing_ss flat_timing_ff: export FLAT_SLICE_NETLIST = $(FLAT_SLICE_RUN)/layout/final.v
flat_timing_ss flat_timing_ff: export FLAT_ENGINE_NETLIST = $(FLAT_ENGINE_RUN)/layout/final.v
flat_timing_ss flat_timing_ff: export FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RUN)/parasitics/$(FLAT_CORNER).spef
flat_timing_ss flat_timing_ff: export FLAT_ENGINE_SPEF = $(FLAT_ENGINE_RUN)/parasitics/$(FLAT_CORNER).spef
flat_timing_ss flat_timing_ff: export FLAT_BUDGETS := $(FLAT_BUDGETS)
flat_timing_ss flat_timing_ff: export FLAT_WATCH_PINS := $(FLAT_WATCH_PINS)
flat_timing_ss flat_timing_ff:
	$(call run_layout,flow/flat_timing.tcl,$(FLAT_REPORT_DIR)/flat_timing.log)

# Both corners run even where the first fails, and the verdicts are printed together.
flat_timing:
	@status=0; \
	$(MAKE) flat_timing_ss || status=1; \
	$(MAKE) flat_timing_ff || status=1; \
	cat $(FLAT_DIR)/SS/summary.rpt $(FLAT_DIR)/FF/summary.rpt $(FLAT_DIR)/*/verdict.rpt 2>/dev/null | sed -n '1,40p'; \
	grep -h '^shift' $(FLAT_DIR)/*/watched.rpt 2>/dev/null | sort -k4,4n | sed -n '1,4p'; \
	exit $$status

# Sign-off of both levels and of the ECO from RTL (make -j 2 signoff)
# The slice's run while the engine is built, then the engine's and the ECO'd engine's one after the
# other, with the ECO's build and the ECO'd slice's run beside them. Every engine run, here, in make
# release and in make eco_signoff_engine, holds ENGINE_LOCK (flock) while it runs, so that one engine
# run at a time holds memory, whatever make's -j and whichever targets start them; another waits
# for the lock. Every check runs even where one before it fails; each run's exit status is kept,
# and the target fails at the end if any failed. SIGNOFF OPEN (every miss listed as pending) exits
# 0. SIGNOFF_ARGS=--record renews runs/signoff.csv, to be committed after a change that moves
# figures.
JOBS ?= 8
ENGINE_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_STATUS := build/signoff/status
ENGINE_LOCK := build/engine_run.lock
SIGNOFF_LEVELS := rse_slice rse_engine rse_slice_eco rse_engine_eco

.PHONY: signoff_slice_run signoff_engine_run signoff_slice_eco_run signoff_engine_eco_run

signoff_slice_run: slice_gds slice_abstract
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rse_slice.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/rse_slice; \
	echo $$? > $(SIGNOFF_STATUS)/rse_slice

signoff_engine_run: engine_gds signoff_slice_run
	mkdir -p $(SIGNOFF_STATUS)
	flock $(ENGINE_LOCK) signoff run signoff/rse_engine.toml -j $(ENGINE_JOBS) $(SIGNOFF_ARGS) --out build/signoff/rse_engine; \
	echo $$? > $(SIGNOFF_STATUS)/rse_engine

signoff_slice_eco_run: eco_slice engine_gds
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rse_slice_eco.toml -j $(JOBS) $(ECO_SLICE_VARS) $(SIGNOFF_ARGS) --out $(ECO_SLICE_SIGNOFF); \
	echo $$? > $(SIGNOFF_STATUS)/rse_slice_eco

signoff_engine_eco_run: eco_engine_gds eco_abstract signoff_slice_eco_run
	mkdir -p $(SIGNOFF_STATUS)
	flock $(ENGINE_LOCK) signoff run signoff/rse_engine_eco.toml -j $(ENGINE_JOBS) $(ECO_ENGINE_VARS) $(SIGNOFF_ARGS) --out $(ECO_ENGINE_SIGNOFF); \
	echo $$? > $(SIGNOFF_STATUS)/rse_engine_eco

signoff: signoff_engine_run signoff_engine_eco_run
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		code=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
		echo "signoff run of $$level: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	$(MAKE) flat_timing || status=1; \
	$(MAKE) eco_flat_timing || status=1; \
	$(MAKE) -k own_checks || status=1; \
	$(MAKE) eco_own_checks || status=1; \
	exit $$status

# Release runs of all four configurations (make -j 4 release), after make signoff in the same
# build: the engines' checks read the sign-off folders of the slices, and an own check's fault reads
# both levels' reports. Each run writes build/release/NAME, so the sign-off folders stay as they are.
# The two engine runs take ENGINE_LOCK in turn, beside the slices' runs of RELEASE_JOBS threads each.
RELEASE_OUT := build/release
RELEASE_JOBS ?= 2
RELEASE_STATUS := $(RELEASE_OUT)/status

.PHONY: release release_slice release_engine release_slice_eco release_engine_eco

release_slice:
	mkdir -p $(RELEASE_STATUS)
	signoff run signoff/rse_slice.toml --release -j $(RELEASE_JOBS) --out $(RELEASE_OUT)/rse_slice; \
	echo $$? > $(RELEASE_STATUS)/rse_slice

release_engine:
	mkdir -p $(RELEASE_STATUS)
	flock $(ENGINE_LOCK) signoff run signoff/rse_engine.toml --release -j $(ENGINE_JOBS) --out $(RELEASE_OUT)/rse_engine; \
	echo $$? > $(RELEASE_STATUS)/rse_engine

release_slice_eco:
	mkdir -p $(RELEASE_STATUS)
	signoff run signoff/rse_slice_eco.toml --release -j $(RELEASE_JOBS) $(ECO_SLICE_VARS) --out $(RELEASE_OUT)/rse_slice_eco; \
	echo $$? > $(RELEASE_STATUS)/rse_slice_eco

release_engine_eco:
	mkdir -p $(RELEASE_STATUS)
	flock $(ENGINE_LOCK) signoff run signoff/rse_engine_eco.toml --release -j $(ENGINE_JOBS) $(ECO_ENGINE_VARS) --out $(RELEASE_OUT)/rse_engine_eco; \
	echo $$? > $(RELEASE_STATUS)/rse_engine_eco

release: release_slice release_engine release_slice_eco release_engine_eco
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		code=$$(cat $(RELEASE_STATUS)/$$level 2>/dev/null || echo missing); \
		echo "release run of $$level: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

FORCE:
