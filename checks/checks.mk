# Own checks of the final layouts, beside the sign-off (make -k own_checks)
# Each check fails on a miss and on anything it cannot read, so a partial build fails too.

include tools/checks.mk

SLICE_BUILD ?= build/rse_slice
ENGINE_BUILD ?= build/rse_engine
CHECK_SLICE ?= $(SLICE_BUILD)
CHECK_ENGINE ?= $(ENGINE_BUILD)
SLICE_SIGNOFF ?= build/signoff/rse_slice
ENGINE_SIGNOFF ?= build/signoff/rse_engine
CHECKS_BUILD ?= build/checks
PYTHON ?= python3

CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(CHECK_KIT)/verilog/stdcell
SLICE_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeregfile_64x64.v
ENGINE_MODELS := tb/models/fakeram7_256x256.v $(SLICE_MODELS)

.PHONY: own_checks scan_shift scan_shift_slice scan_shift_engine check_scan reset_xcheck reset_xcheck_rtl \
	reset_xcheck_netlist check_targets

own_checks: scan_shift check_scan reset_xcheck check_targets

# Scan flush of each level's final netlist
scan_shift: scan_shift_slice scan_shift_engine

SCAN_SLICE := $(CHECKS_BUILD)/scan_shift/rse_slice

scan_shift_slice:
	mkdir -p $(SCAN_SLICE)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_SLICE)/final/rse_slice.v --top rse_slice \
		--kit $(CELL_MODELS) $(addprefix --model ,$(SLICE_MODELS)) --testbench tb/scan/rse_slice_scan_tb.sv \
		--out $(SCAN_SLICE) > $(SCAN_SLICE)/prepare.log || { cat $(SCAN_SLICE)/prepare.log; exit 1; }
	$(call run_netlist_simulation,$(SCAN_SLICE)/files.f,rse_slice_scan_tb,$(SCAN_SLICE)/simulation.log)
	$(PYTHON) scripts/scan_shift.py verdict --chains $(SCAN_SLICE)/chains.json --log $(SCAN_SLICE)/simulation.log \
		--name $(CHECK_SLICE)

# Chains traced on each level's final database, every flop on one or listed in checks/scan_kept_off.txt
check_scan: slice_check_scan engine_check_scan

# The engine runs with the slices' own final netlists inside, so chains 0 to 15 cross both levels.
SCAN_ENGINE := $(CHECKS_BUILD)/scan_shift/rse_engine

scan_shift_engine:
	mkdir -p $(SCAN_ENGINE)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_ENGINE)/final/rse_engine.v --top rse_engine \
		--block $(CHECK_SLICE)/final/rse_slice.v --kit $(CELL_MODELS) $(addprefix --model ,$(ENGINE_MODELS)) \
		--testbench tb/scan/rse_engine_scan_tb.sv --out $(SCAN_ENGINE) > $(SCAN_ENGINE)/prepare.log \
		|| { cat $(SCAN_ENGINE)/prepare.log; exit 1; }
	$(call run_netlist_simulation,$(SCAN_ENGINE)/files.f,rse_engine_scan_tb,$(SCAN_ENGINE)/simulation.log)
	$(PYTHON) scripts/scan_shift.py verdict --chains $(SCAN_ENGINE)/chains.json --log $(SCAN_ENGINE)/simulation.log \
		--name "$(CHECK_ENGINE) with $(CHECK_SLICE)"

# Four-state reset of the engine, RTL and final netlists
reset_xcheck: reset_xcheck_rtl reset_xcheck_netlist

XCHECK_RTL := $(CHECKS_BUILD)/reset_xcheck/rtl
XCHECK_NETLIST := $(CHECKS_BUILD)/reset_xcheck/netlist
XCHECK_BENCH := tb/xcheck/rse_engine_xcheck_tb.sv

reset_xcheck_rtl:
	mkdir -p $(XCHECK_RTL)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(XCHECK_RTL)/files.f
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(ENGINE_MODELS) $(XCHECK_BENCH) >> $(XCHECK_RTL)/files.f
	$(call run_rtl_simulation,$(XCHECK_RTL)/files.f,rse_engine_xcheck_tb,$(XCHECK_RTL)/simulation.log)
	$(PYTHON) scripts/reset_xcheck.py --log $(XCHECK_RTL)/simulation.log --name RTL

reset_xcheck_netlist:
	$(PYTHON) scripts/scan_shift.py files --netlist $(CHECK_ENGINE)/final/rse_engine.v \
		--block $(CHECK_SLICE)/final/rse_slice.v --kit $(CELL_MODELS) $(addprefix --model ,$(ENGINE_MODELS)) \
		--testbench $(XCHECK_BENCH) --out $(XCHECK_NETLIST)
	$(call run_netlist_simulation,$(XCHECK_NETLIST)/files.f,rse_engine_xcheck_tb,$(XCHECK_NETLIST)/simulation.log)
	$(PYTHON) scripts/reset_xcheck.py --log $(XCHECK_NETLIST)/simulation.log \
		--name "$(CHECK_ENGINE) with $(CHECK_SLICE)"

# Targets of the specification on the final layouts
# CHECK_TARGETS_ONLY names the targets to judge (all by default), as a fault of one target does.
CHECK_TARGETS_ONLY ?=
TARGETS_DIR := $(CHECKS_BUILD)/check_targets
TARGET_LEFS := $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeram7_256x32.lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef $(CHECK_KIT)/lef/fakeram7_256x256.lef

check_targets: export CHECK_REPORT = $(TARGETS_DIR)/clock.rpt
check_targets: export SLICE_BUILD := $(SLICE_BUILD)
check_targets: export ENGINE_BUILD := $(ENGINE_BUILD)
# The placed cell count comes from each level's placement report.
check_targets: $(SLICE_BUILD)/report/summary.rpt $(ENGINE_BUILD)/report/summary.rpt
	mkdir -p $(TARGETS_DIR)
	rm -f $(TARGETS_DIR)/clock.rpt
	$(call run_layout_report,scripts/check_targets_clock.tcl,$(TARGETS_DIR)/clock.log)
	$(PYTHON) scripts/check_targets.py --slice-build $(SLICE_BUILD) --engine-build $(ENGINE_BUILD) \
		--slice-signoff $(SLICE_SIGNOFF) --engine-signoff $(ENGINE_SIGNOFF) --clock-report $(TARGETS_DIR)/clock.rpt \
		$(addprefix --lef ,$(TARGET_LEFS)) $(addprefix --only ,$(CHECK_TARGETS_ONLY))

# Cells added by hold repair, the clock trees and the later repairs, by cause, at each level
# Each earlier stage is listed in a session of its own, because a session holds one database.
# HOLD_AT=grt judges a trial at global route: the grt database on its global-route parasitics
# takes the final layout's place, in a folder of its own.
HOLD_AT ?= final
HOLD_DIR := $(CHECKS_BUILD)/hold_breakdown$(if $(filter grt,$(HOLD_AT)),_grt)
HOLD_SLICE_STAGES_final := stitch repair cts grt route
HOLD_SLICE_STAGES_grt := stitch repair cts
HOLD_ENGINE_STAGES_final := stitch repair cts grt route eco
HOLD_ENGINE_STAGES_grt := stitch repair cts
ifeq ($(HOLD_SLICE_STAGES_$(HOLD_AT)),)
$(error HOLD_AT is final or grt, not $(HOLD_AT))
endif
HOLD_SLICE_LISTS := $(foreach stage,$(HOLD_SLICE_STAGES_$(HOLD_AT)),$(HOLD_DIR)/rse_slice/names_$(stage).txt)
HOLD_ENGINE_LISTS := $(foreach stage,$(HOLD_ENGINE_STAGES_$(HOLD_AT)),$(HOLD_DIR)/rse_engine/names_$(stage).txt)

.PHONY: hold_breakdown hold_breakdown_slice hold_breakdown_engine

hold_breakdown: hold_breakdown_slice hold_breakdown_engine

$(HOLD_SLICE_LISTS): export HOLD_LEVEL = slice
$(HOLD_ENGINE_LISTS): export HOLD_LEVEL = engine
$(HOLD_SLICE_LISTS) $(HOLD_ENGINE_LISTS): export HOLD_REPORT_DIR = $(@D)
$(HOLD_SLICE_LISTS) $(HOLD_ENGINE_LISTS): export HOLD_STAGE = $(patsubst names_%.txt,%,$(@F))
$(HOLD_SLICE_LISTS) $(HOLD_ENGINE_LISTS): FORCE
	$(call run_layout,scripts/hold_breakdown.tcl,$(@:.txt=.log))

hold_breakdown_slice hold_breakdown_engine: export HOLD_LAST = $(HOLD_AT)
hold_breakdown_slice: export HOLD_LEVEL = slice
hold_breakdown_slice: export HOLD_STAGES = $(HOLD_SLICE_STAGES_$(HOLD_AT))
hold_breakdown_slice: export HOLD_REPORT_DIR = $(HOLD_DIR)/rse_slice
hold_breakdown_engine: export HOLD_LEVEL = engine
hold_breakdown_engine: export HOLD_STAGES = $(HOLD_ENGINE_STAGES_$(HOLD_AT))
hold_breakdown_engine: export HOLD_REPORT_DIR = $(HOLD_DIR)/rse_engine
hold_breakdown_slice hold_breakdown_engine: export HOLD_PLACED_STAGE = repair

hold_breakdown_slice: $(HOLD_SLICE_LISTS)
	$(call run_layout,scripts/hold_breakdown.tcl,$(HOLD_DIR)/rse_slice/hold_breakdown.log)

hold_breakdown_engine: $(HOLD_ENGINE_LISTS)
	$(call run_layout,scripts/hold_breakdown.tcl,$(HOLD_DIR)/rse_engine/hold_breakdown.log)
