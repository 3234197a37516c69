# Clock tree with the SRAMs on the register tree, shared by both levels

set block [ord::get_db_block]

# SRAM clock pins on the register tree
# The SRAMs' clock pins stay on the clock net, so the tree builder balances them with the flops as
# sinks of the same tree. Release 1.1 held them off the tree and hung each on a copy of its nearest
# leaf buffer afterwards: that copy sat at the pin, tens of microns from its parent net, and clocked
# the SRAMs 35 to 60 ps after the flops' mean at FF, so that their inputs took hold buffers for it.
# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30
detailed_placement

# SRAM clock latency against the flops' mean, on the placement estimate (flow/sram_clock.tcl)
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $build/cts
source flow/sram_clock.tcl
report_sram_clock $build/cts/sram_clock.rpt

# Port budgets now follow the tree's mean arrival, so the constraints are read again once the
# wires are estimated. The register nearest the mean is then the one that sign-off will choose.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
