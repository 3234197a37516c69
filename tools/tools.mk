# Tool commands and the recipes that call them

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# $(call run_synthesis,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR[,BLOCK=LIB keep=MODULE ..])
# gatesyn only warns on an SDC line it cannot run (SDC-002), so the log is checked afterwards.
define run_synthesis
mkdir -p $(5)
$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
tools/check_log.sh synthesis $(5)/synth.log
endef

# $(call run_layout,SCRIPT,LOG)
define run_layout
mkdir -p $(dir $(2))
$(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
tools/check_log.sh layout $(2)
endef

# $(call run_equivalence,TOP,FILE_LIST,NETLIST,WORK_DIR)
define run_equivalence
tools/equivalence.sh $(1) $(2) $(3) $(4)
endef
