# Descending and signed change as an ECO on the frozen routed slice (make eco_slice, eco_engine_gds)

ECO_BUILD ?= build/eco/rse_slice
ECO_START ?= $(SLICE_BUILD)/final/final.odb
SCAN_ECO_BUILD ?= build/eco/rse_slice_scan
SCAN_ECO_START ?= $(ECO_BUILD)/final/final.odb
ECO_SLICE ?= $(SCAN_ECO_BUILD)
ECO_ENGINE_BUILD ?= build/eco/rse_engine
ECO_ENGINE_FROZEN ?= $(ENGINE_BUILD)
ECO_ENGINE_START := $(ECO_ENGINE_FROZEN)/final/final.def
ECO_SLICE_SIGNOFF ?= build/signoff/rse_slice_eco
ECO_ENGINE_SIGNOFF ?= build/signoff/rse_engine_eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco/src

ECO_SLICE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rse_slice_eco.json"))["files"]))')
ECO_COPIED := $(shell find rtl tb -type f)
ECO_ABSTRACT := $(ECO_SLICE)/abstract

.PHONY: eco_src eco_synth eco_layout scan_eco_layout eco_gds eco_abstract eco_slice eco_equivalence eco_engine_gds \
	eco_signoff_slice eco_signoff_engine eco_check_scan

# Patched copy of the sources
# The change's patches (eco/*.patch, for patch -p1) apply to a copy of rtl/ and tb/, which the ECO's
# design files name, so the frozen sources stay as they are. Without a patch the copy equals the
# frozen sources, and the ECO layout then fails equivalence.
$(ECO_SRC)/inputs.sha256: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call update_stamp,$@,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	@if [ -z "$(strip $(ECO_PATCHES))" ]; then echo "eco: no patch in eco/, the copy is the frozen RTL"; fi
	for patch_file in $(ECO_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

eco_src: $(ECO_SRC)/patched

# Synthesis of the patched copy, as files.synth of the ECO's sign-off
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SRC)/patched tools/synth.tcl $(SLICE_SDC) FORCE
	$(call update_stamp,$@,$(ECO_SRC)/inputs.sha256 tools/synth.tcl $(SLICE_SDC))

$(ECO_BUILD)/synth/rse_slice.v: $(ECO_BUILD)/synth/inputs.sha256
	printf '%s\n' $(ECO_SLICE_RTL) > $(ECO_BUILD)/synth/rtl.f
	$(call run_synthesis,rse_slice,$(ECO_BUILD)/synth/rtl.f,$(SLICE_SDC),$@,$(ECO_BUILD)/synth)

eco_synth: $(ECO_BUILD)/synth/rse_slice.v

# ECO layout on the frozen routed slice
$(ECO_BUILD)/final/inputs.sha256: flow/eco/slice_eco.tcl $(SLICE_COMMON) tools/layout_hooks.tcl $(ECO_START) FORCE
	$(call update_stamp,$@,flow/eco/slice_eco.tcl $(SLICE_COMMON) tools/layout_hooks.tcl $(ECO_START))

$(ECO_BUILD)/final/final.odb: private export ECO_START := $(ECO_START)
$(ECO_BUILD)/final/final.odb: private export ECO_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.sha256
	$(call run_layout,flow/eco/slice_eco.tcl,$(ECO_BUILD)/final/eco.log)

eco_layout: $(ECO_BUILD)/final/final.odb

# Scan ECO on the first ECO's routed slice: the first ECO's registers become scan flops on the chains
$(SCAN_ECO_BUILD)/final/inputs.sha256: flow/eco/scan_eco.tcl $(SLICE_COMMON) constraints/rse_slice.shift.sdc \
		tools/layout_hooks.tcl $(SCAN_ECO_START) FORCE
	$(call update_stamp,$@,flow/eco/scan_eco.tcl $(SLICE_COMMON) constraints/rse_slice.shift.sdc tools/layout_hooks.tcl $(SCAN_ECO_START))

$(SCAN_ECO_BUILD)/final/final.odb: private export SCAN_ECO_START := $(SCAN_ECO_START)
$(SCAN_ECO_BUILD)/final/final.odb: private export SCAN_ECO_BUILD := $(SCAN_ECO_BUILD)
$(SCAN_ECO_BUILD)/final/final.odb: $(SCAN_ECO_BUILD)/final/inputs.sha256
	$(call run_layout,flow/eco/scan_eco.tcl,$(SCAN_ECO_BUILD)/final/eco.log)

scan_eco_layout: $(SCAN_ECO_BUILD)/final/final.odb

# GDS, abstract, timing views and equivalence of the ECO'd slice that the engine takes (ECO_SLICE)
$(ECO_SLICE)/gds/inputs.sha256: $(ECO_SLICE)/final/final.odb flow/gds_merge.py FORCE
	$(call update_stamp,$@,$(ECO_SLICE)/final/final.def flow/gds_merge.py)

$(ECO_SLICE)/gds/rse_slice.gds: $(ECO_SLICE)/gds/inputs.sha256
	$(call merge_gds,$(ECO_SLICE)/final/final.def,rse_slice,$(SLICE_LEFS),$(KIT_GDS),$@)

eco_gds: $(ECO_SLICE)/gds/rse_slice.gds

# Abstract and timing views of the ECO'd slice, by the slice's own scripts on the ECO build root
ECO_VIEWS := $(ECO_ABSTRACT)/rse_slice.lef $(foreach corner,ss tt ff,$(ECO_ABSTRACT)/rse_slice_$(corner).lib)

$(ECO_ABSTRACT)/inputs.sha256: flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(ECO_SLICE)/final/final.odb FORCE
	$(call update_stamp,$@,flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_COMMON) $(ECO_SLICE)/final/final.odb)

$(ECO_ABSTRACT)/rse_slice.lef: private export SLICE_BUILD := $(ECO_SLICE)
$(ECO_ABSTRACT)/rse_slice.lef: $(ECO_ABSTRACT)/inputs.sha256
	$(call run_layout,flow/slice/abstract.tcl,$(ECO_ABSTRACT)/abstract.log)

# Target variables are private, so that a normal slice build behind ECO_START keeps its own root.
# $(call eco_view,CORNER)
define eco_view
$(ECO_ABSTRACT)/rse_slice_$(1).lib: private export SLICE_BUILD := $(ECO_SLICE)
$(ECO_ABSTRACT)/rse_slice_$(1).lib: private export LIB_CORNER := $(shell echo $(1) | tr a-z A-Z)
$(ECO_ABSTRACT)/rse_slice_$(1).lib: $(ECO_ABSTRACT)/inputs.sha256
	$$(call run_layout,flow/slice/timing_view.tcl,$(ECO_ABSTRACT)/timing_view_$(1).log)
endef

$(foreach corner,ss tt ff,$(eval $(call eco_view,$(corner))))

eco_abstract: $(ECO_VIEWS)

eco_slice: eco_gds eco_abstract eco_synth eco_equivalence

# Equivalence of the ECO netlist with the patched RTL
$(ECO_SLICE)/equivalence/inputs.sha256: $(ECO_SLICE)/final/final.odb $(ECO_BUILD)/synth/rse_slice.v FORCE
	$(call update_stamp,$@,$(ECO_SLICE)/final/rse_slice.v $(ECO_BUILD)/synth/rtl.f $(ECO_SRC)/inputs.sha256)

$(ECO_SLICE)/equivalence/equivalence.log: $(ECO_SLICE)/equivalence/inputs.sha256
	$(call run_equivalence,rse_slice,$(ECO_BUILD)/synth/rtl.f,$(ECO_SLICE)/final/rse_slice.v,$(ECO_SLICE)/equivalence)

eco_equivalence: $(ECO_SLICE)/equivalence/equivalence.log

# Chains of the ECO'd slice traced on its database
eco_check_scan: $(ECO_SLICE)/final/final.odb
	$(MAKE) slice_check_scan SLICE_SCAN_DATABASE=$(ECO_SLICE)/final/final.odb

# Engine GDS with the ECO'd slice
# The engine's layout is the frozen one, copied. That holds only while the ECO'd slice has the
# abstract that the engine was built with, so the copy fails on any other.
ECO_ENGINE_SLICE_LEF ?= $(SLICE_ABSTRACT)/rse_slice.lef
ECO_ENGINE_LEFS := $(KIT_LEFS) $(KIT)/lef/fakeram7_256x256.lef $(ECO_ABSTRACT)/rse_slice.lef
ECO_ENGINE_GDS := $(KIT_GDS) $(ECO_SLICE)/gds/rse_slice.gds

# The DEF comes with the frozen engine's database, which is the target that make can build.
$(ECO_ENGINE_BUILD)/final/final.def: $(ECO_ENGINE_FROZEN)/final/final.odb $(ECO_ABSTRACT)/rse_slice.lef $(ECO_ENGINE_SLICE_LEF)
	cmp $(ECO_ABSTRACT)/rse_slice.lef $(ECO_ENGINE_SLICE_LEF)
	mkdir -p $(dir $@)
	cp $(ECO_ENGINE_START) $@

$(ECO_ENGINE_BUILD)/gds/inputs.sha256: $(ECO_ENGINE_BUILD)/final/final.def $(ECO_SLICE)/gds/rse_slice.gds \
		$(ECO_ABSTRACT)/rse_slice.lef flow/gds_merge.py FORCE
	$(call update_stamp,$@,$(ECO_ENGINE_BUILD)/final/final.def $(ECO_SLICE)/gds/rse_slice.gds $(ECO_ABSTRACT)/rse_slice.lef flow/gds_merge.py)

$(ECO_ENGINE_BUILD)/gds/rse_engine.gds: $(ECO_ENGINE_BUILD)/gds/inputs.sha256
	$(call merge_gds,$(ECO_ENGINE_BUILD)/final/final.def,rse_engine,$(ECO_ENGINE_LEFS),$(ECO_ENGINE_GDS),$@)

eco_engine_gds: $(ECO_ENGINE_BUILD)/gds/rse_engine.gds

# Sign-off of the ECO at both levels, the slice's first because the engine's levels check reads it
ECO_SLICE_VARS := -D eco_build=$(ECO_BUILD) -D eco_slice=$(ECO_SLICE) -D frozen_start=$(SCAN_ECO_START:.odb=.def)
ECO_ENGINE_VARS := -D eco_slice=$(ECO_SLICE) -D eco_engine_build=$(ECO_ENGINE_BUILD) \
	-D frozen_engine=$(ECO_ENGINE_FROZEN) -D eco_slice_signoff=$(ECO_SLICE_SIGNOFF)

eco_signoff_slice: eco_slice
	signoff run signoff/rse_slice_eco.toml -j $(JOBS) $(ECO_SLICE_VARS) $(SIGNOFF_ARGS) --out $(ECO_SLICE_SIGNOFF)

eco_signoff_engine: eco_engine_gds eco_abstract
	mkdir -p $(dir $(ENGINE_LOCK))
	flock $(ENGINE_LOCK) signoff run signoff/rse_engine_eco.toml -j $(ENGINE_JOBS) $(ECO_ENGINE_VARS) $(SIGNOFF_ARGS) --out $(ECO_ENGINE_SIGNOFF)

# Flat timing after the ECO, with the ECO'd slice's sign-off netlist and parasitics in all four
# copies, beside flat timing of the frozen design (make flat_timing). The scan ECO's new hops are
# reported in every copy, and must be timed in the shift mode.

.PHONY: eco_flat_timing eco_own_checks

eco_flat_timing:
	$(MAKE) flat_timing FLAT_SLICE_RUN=$(ECO_SLICE_SIGNOFF) FLAT_ENGINE_RUN=$(ECO_ENGINE_SIGNOFF) \
		FLAT_DIR=build/flat_timing_eco FLAT_WATCH_PINS=$(ECO_SLICE)/final/new_hops.txt

# Scan flush and four-state reset of the netlists with the ECO'd slice inside, its chains, and the port check
eco_own_checks:
	@status=0; \
	$(MAKE) -k scan_shift reset_xcheck_netlist CHECK_SLICE=$(ECO_SLICE) CHECK_ENGINE=$(ECO_ENGINE_FROZEN) \
		CHECKS_BUILD=build/checks_eco || status=1; \
	$(MAKE) eco_check_scan || status=1; \
	$(MAKE) eco_port_check || status=1; \
	exit $$status

# Slice port check of the change (review row E2): the patched bench with rse_slice_ctl_check bound
# into every slice, on the patched RTL. Sign-off's bench runs can't bind a checker, so this runs
# beside them, and fails on a changed ctl_flags or ctl_digits inside a column.
ECO_PORT_CHECK := build/checks_eco/port_check
ECO_PORT_RUNS := flags workload_ds

.PHONY: eco_port_check

$(ECO_PORT_CHECK)/%/simulation.log: $(ECO_SRC)/patched FORCE
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; d = json.load(open("designs/rse_engine_eco.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
		> $(@D)/files.f
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(ENGINE_MODELS) $(ECO_SRC)/tb/rse_slice_ctl_check.sv +incdir+$(ECO_SRC)/tb \
		--timescale 1ns/1ps +test=$* +period_ns=1 >> $(@D)/files.f
	$(call run_rtl_simulation,$(@D)/files.f,rse_engine_tb,$@)

eco_port_check: $(foreach run,$(ECO_PORT_RUNS),$(ECO_PORT_CHECK)/$(run)/simulation.log)
	@status=0; \
	for run in $(ECO_PORT_RUNS); do \
		log=$(ECO_PORT_CHECK)/$$run/simulation.log; \
		code=$$(cat $$log.status 2>/dev/null || echo missing); \
		if [ "$$code" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
				&& [ $$(grep -c 'columns checked, 0 changes inside a column' $$log) = 4 ]; then \
			echo "eco_port_check: PASS test=$$run"; \
		else \
			echo "eco_port_check: FAIL test=$$run (exit $$code)"; grep -m 5 -i 'error\|BENCH' $$log; status=1; \
		fi; \
	done; \
	exit $$status
