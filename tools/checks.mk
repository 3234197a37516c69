# Simulator and router recipes of the own checks, included by checks/checks.mk

POPPY ?= poppy
LAYPNR ?= laypnr
SIMULATION_TIMEOUT ?= 1800
LAYOUT_TIMEOUT ?= 900

# $(call run_rtl_simulation,FILE_LIST,TOP,LOG)
# The exit status goes to LOG.status and the recipe goes on, so the verdict script can show what
# the run reached before it fails on that status.
define run_rtl_simulation
mkdir -p $(dir $(3))
status=0; timeout $(SIMULATION_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --threads 4 > $(3) 2>&1 || status=$$?; \
	echo $$status > $(3).status
endef

# $(call run_netlist_simulation,FILE_LIST,TOP,LOG)
# The cells run without their specify blocks: these runs check logic, and timing is signed off.
define run_netlist_simulation
mkdir -p $(dir $(3))
status=0; timeout $(SIMULATION_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) -nospecify --threads 4 > $(3) 2>&1 || status=$$?; \
	echo $$status > $(3).status
endef

# $(call run_layout_report,SCRIPT,LOG)
# A failed or timed-out run leaves no report, which the verdict script counts against the target.
define run_layout_report
mkdir -p $(dir $(2))
timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -exit $(1) > $(2) 2>&1 || { echo "$(2): run failed"; tail -5 $(2); }
endef
