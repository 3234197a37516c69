# rse_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in functional mode, which also turns every scan flop back to its D input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $slice_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros get twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# Port budgets
# The slice is built to 600 ps outside every port, which covers the budget of each interface as
# measured in the four placements (signoff/rse_slice.budgets.toml).
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 600 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
