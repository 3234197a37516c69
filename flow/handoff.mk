# Hand-off to chip integration (make handoff, or make handoff_frozen without the ECO)
# A file is copied or written again only when the checksum of its inputs changes.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
SLICE_SIGNOFF ?= build/signoff/rse_slice
ENGINE_SIGNOFF ?= build/signoff/rse_engine
SLICE_BUDGETS ?= signoff/rse_slice.budgets.toml

# The ECO changes the slice alone: the engine keeps its frozen database, netlist and parasitics, and
# takes a new GDS, new Liberty views and the ECO'd slice.
ECO_SLICE_BUILD ?= $(or $(ECO_SLICE),build/eco/rse_slice_scan)
ECO_ENGINE_BUILD ?= build/eco/rse_engine
ECO_ENGINE_LAYOUT ?= $(ENGINE_BUILD)
ECO_SLICE_SIGNOFF ?= build/signoff/rse_slice_eco
ECO_ENGINE_SIGNOFF ?= build/signoff/rse_engine_eco
ECO_SLICE_BUDGETS ?= $(SLICE_BUDGETS)

.PHONY: handoff handoff_frozen handoff_eco handoff_frozen_inputs handoff_eco_inputs

# Files of one level, each as PACKAGE_PATH|SOURCE
# $(call handoff_level,LEVEL,LAYOUT,BUILD,SIGNOFF,VIEWS,DESIGN): database and netlist from LAYOUT, DEF and
# GDS from BUILD; the constraints of each mode at each corner are written below
handoff_level = $(1)/$(1).odb|$(2)/final/final.odb $(1)/$(1).v|$(2)/final/$(1).v \
	$(1)/$(1).def|$(3)/final/final.def $(1)/$(1).gds|$(3)/gds/$(1).gds $(1)/$(1).lef|$(5)/$(1).lef \
	$(foreach corner,SS TT FF,$(1)/$(1)_$(call lower,$(corner)).lib|$(5)/$(1)_$(call lower,$(corner)).lib \
		$(1)/$(1)_$(call lower,$(corner)).spef|$(4)/parasitics/$(corner).spef \
		$(foreach mode,func shift,$(1)/$(1).$(mode)_$(call lower,$(corner)).sdc|$(HANDOFF_WORK)/$(6)/sdc/$(1).$(mode)_$(call lower,$(corner)).sdc))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(call handoff_design,DESIGN,SLICE_BUILD,ENGINE_LAYOUT,ENGINE_BUILD,SLICE_SIGNOFF,ENGINE_SIGNOFF,BUDGETS)
handoff_design = $(call handoff_level,rse_slice,$(2),$(2),$(5),$(2)/abstract,$(1)) rse_slice/rse_slice.budgets.toml|$(7) \
	$(call handoff_level,rse_engine,$(3),$(4),$(6),$(HANDOFF_WORK)/$(1)/rse_engine,$(1))

# Constraints of one mode at one corner for the chip's timer (flow/handoff_sdc.tcl): the project's SDC
# counts each port budget from the register nearest the clock's mean arrival, which a helper of the
# sign-off finds while the SDC is read. The helper's choices are written out by name, and a fresh
# session that reads the written SDC alone must report the same slack on every path from an input and
# to an output as the session that read the project's SDC; otherwise the file is not handed over.
# $(call handoff_sdc,DESIGN,LEVEL,LAYOUT,SIGNOFF,SLICE_BUILD,MODE,CORNER)
define handoff_sdc
HANDOFF_SDC_$(1)_$(2)_$(6)_$(7) := $(HANDOFF_WORK)/$(1)/sdc/$(2).$(6)_$(call lower,$(7))
HANDOFF_SDC_INPUTS_$(1)_$(2)_$(6)_$(7) := flow/handoff_sdc.tcl constraints/$(2).$(6).sdc \
	$(3)/final/final.odb $(4)/parasitics/$(7).spef \
	$(if $(filter rse_engine,$(2)),flow/engine/libraries.tcl tools/layout_hooks.tcl \
		$(5)/abstract/rse_slice.lef $(5)/abstract/rse_slice_$(call lower,$(7)).lib,flow/slice/libraries.tcl)

$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).inputs.sha256: handoff_$(1)_inputs FORCE
	$$(call update_stamp,$$@,$$(HANDOFF_SDC_INPUTS_$(1)_$(2)_$(6)_$(7)))

$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_LEVEL := $(2)
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export LIB_CORNER := $(7)
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_DB := $(3)/final/final.odb
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_SPEF := $(4)/parasitics/$(7).spef
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SLICE_BUILD := $(5)
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_IN := constraints/$(2).$(6).sdc

$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc: export SDC_STEP := resolve
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc: export SDC_OUT := $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc: export SDC_REPORT := $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolve.rpt
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc: $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).inputs.sha256
	rm -f $$@
	$$(call run_layout,flow/handoff_sdc.tcl,$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolve.log)

$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_STEP := check
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_OUT := $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: export SDC_REPORT := $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).check.rpt
$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).sdc: $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolved.sdc
	rm -f $$@
	$$(call run_layout,flow/handoff_sdc.tcl,$$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).check.log)
	@cmp -s $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolve.rpt $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).check.rpt || { \
		echo "handoff: $$< gives other port slacks than constraints/$(2).$(6).sdc at $(7):" >&2; \
		diff $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).resolve.rpt $$(HANDOFF_SDC_$(1)_$(2)_$(6)_$(7)).check.rpt | head -10 >&2; \
		exit 1; }
	cp $$< $$@
endef

HANDOFF_PAIRS_frozen := $(call handoff_design,frozen,$(SLICE_BUILD),$(ENGINE_BUILD),$(ENGINE_BUILD),$(SLICE_SIGNOFF),$(ENGINE_SIGNOFF),$(SLICE_BUDGETS))
HANDOFF_PAIRS_eco := $(call handoff_design,eco,$(ECO_SLICE_BUILD),$(ECO_ENGINE_LAYOUT),$(ECO_ENGINE_BUILD),$(ECO_SLICE_SIGNOFF),$(ECO_ENGINE_SIGNOFF),$(ECO_SLICE_BUDGETS))

# Engine views: abstract LEF and one Liberty view a corner, each in a session of its own
# $(call handoff_views,DESIGN,SLICE_BUILD,ENGINE_LAYOUT)
define handoff_views
HANDOFF_VIEW_INPUTS_$(1) := flow/engine/abstract.tcl flow/engine/timing_view.tcl flow/engine/libraries.tcl \
	tools/layout_hooks.tcl $(ENGINE_SDC) $(3)/final/final.odb $(3)/final/rse_engine.spef \
	$(2)/abstract/rse_slice.lef $(foreach corner,ss tt ff,$(2)/abstract/rse_slice_$(corner).lib)

$(HANDOFF_WORK)/$(1)/rse_engine/inputs.sha256: handoff_$(1)_inputs FORCE
	$$(call update_stamp,$$@,$$(HANDOFF_VIEW_INPUTS_$(1)))

$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine.lef $(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_%.lib: override SLICE_BUILD := $(2)
$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine.lef $(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_%.lib: override ENGINE_BUILD := $(3)
$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine.lef $(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_%.lib: export ENGINE_VIEWS := $(HANDOFF_WORK)/$(1)/rse_engine

$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine.lef: $(HANDOFF_WORK)/$(1)/rse_engine/inputs.sha256
	$$(call run_layout,flow/engine/abstract.tcl,$(HANDOFF_WORK)/$(1)/rse_engine/abstract.log)

$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_ss.lib: export LIB_CORNER := SS
$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_tt.lib: export LIB_CORNER := TT
$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_ff.lib: export LIB_CORNER := FF
$(HANDOFF_WORK)/$(1)/rse_engine/rse_engine_%.lib: $(HANDOFF_WORK)/$(1)/rse_engine/inputs.sha256
	$$(call run_layout,flow/engine/timing_view.tcl,$(HANDOFF_WORK)/$(1)/rse_engine/timing_view_$$*.log)
endef

# Copies into the package; a view written above is a prerequisite, any other source is only checked
# $(call handoff_copy,DESIGN,PACKAGE_PATH,SOURCE)
define handoff_copy
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(2)

$(HANDOFF_WORK)/$(1)/stamps/$(2).sha256: handoff_$(1)_inputs $(filter $(HANDOFF_WORK)/%,$(3)) FORCE
	$$(call update_stamp,$$@,$(3))

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_WORK)/$(1)/stamps/$(2).sha256
	@mkdir -p $$(dir $$@)
	rm -f $$@
	cp $(3) $$@
endef

# Commit of the sources, and every path that differs from it
$(HANDOFF_WORK)/commit.txt: FORCE
	@mkdir -p $(dir $@)
	@{ echo "commit $$(git rev-parse HEAD)"; \
	changes=$$(git status --porcelain); \
	if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree dirty:"; echo "$$changes" | sed 's/^/  /'; fi; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call handoff_manifest,DESIGN)
define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST.sha256: $$(HANDOFF_FILES_$(1)) $(HANDOFF_WORK)/commit.txt
	{ sed 's/^/# /' $(HANDOFF_WORK)/commit.txt; \
	cd $(HANDOFF_DIR) && sha256sum $$(patsubst $(HANDOFF_DIR)/%,%,$$(HANDOFF_FILES_$(1))); } > $$@.new
	mv $$@.new $$@
endef

$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	$(eval $(call handoff_sdc,frozen,rse_slice,$(SLICE_BUILD),$(SLICE_SIGNOFF),$(SLICE_BUILD),$(mode),$(corner))) \
	$(eval $(call handoff_sdc,frozen,rse_engine,$(ENGINE_BUILD),$(ENGINE_SIGNOFF),$(SLICE_BUILD),$(mode),$(corner))) \
	$(eval $(call handoff_sdc,eco,rse_slice,$(ECO_SLICE_BUILD),$(ECO_SLICE_SIGNOFF),$(ECO_SLICE_BUILD),$(mode),$(corner))) \
	$(eval $(call handoff_sdc,eco,rse_engine,$(ECO_ENGINE_LAYOUT),$(ECO_ENGINE_SIGNOFF),$(ECO_SLICE_BUILD),$(mode),$(corner)))))
$(eval $(call handoff_views,frozen,$(SLICE_BUILD),$(ENGINE_BUILD)))
$(eval $(call handoff_views,eco,$(ECO_SLICE_BUILD),$(ECO_ENGINE_LAYOUT)))
$(foreach design,frozen eco,$(foreach pair,$(HANDOFF_PAIRS_$(design)),\
	$(eval $(call handoff_copy,$(design),$(firstword $(subst |, ,$(pair))),$(lastword $(subst |, ,$(pair)))))))
$(eval $(call handoff_manifest,frozen))
$(eval $(call handoff_manifest,eco))

# Inputs of each design, checked before anything is copied
# $(call handoff_check,DESIGN,FILES,HINT)
define handoff_check
@missing=$$(for file in $(2); do [ -f $$file ] || echo "  $$file"; done); \
if [ -n "$$missing" ]; then \
	echo "handoff: the $(1) design lacks these files:" >&2; echo "$$missing" >&2; echo "$(3)" >&2; exit 1; \
fi
endef

handoff_sources = $(foreach pair,$(HANDOFF_PAIRS_$(1)),$(filter-out $(HANDOFF_WORK)/%,$(lastword $(subst |, ,$(pair)))))

HANDOFF_HINT_frozen := Set SLICE_BUILD, ENGINE_BUILD, SLICE_SIGNOFF, ENGINE_SIGNOFF and SLICE_BUDGETS to the frozen design.
HANDOFF_HINT_eco := Build the ECO first, or set ECO_SLICE_BUILD, ECO_ENGINE_BUILD, ECO_ENGINE_LAYOUT, \
	ECO_SLICE_SIGNOFF and ECO_ENGINE_SIGNOFF to it. make handoff_frozen hands over the frozen design alone.

handoff_frozen_inputs:
	$(call handoff_check,frozen,$(sort $(call handoff_sources,frozen) $(HANDOFF_VIEW_INPUTS_frozen)),$(HANDOFF_HINT_frozen))

handoff_eco_inputs:
	$(call handoff_check,ECO'd,$(sort $(call handoff_sources,eco) $(HANDOFF_VIEW_INPUTS_eco)),$(HANDOFF_HINT_eco))

handoff_frozen: $(HANDOFF_DIR)/frozen/MANIFEST.sha256

handoff_eco: $(HANDOFF_DIR)/eco/MANIFEST.sha256

# Both designs under one manifest
$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_DIR)/frozen/MANIFEST.sha256 $(HANDOFF_DIR)/eco/MANIFEST.sha256
	{ sed 's/^/# /' $(HANDOFF_WORK)/commit.txt; grep -hv '^#' $^; } > $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/MANIFEST.sha256
