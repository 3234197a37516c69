# rse_engine, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Scan shift is off in functional mode, which also turns every scan flop back to its D input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros get twice the derate of the standard cells.
# The slices' macros are present only when the engine is timed flat, not against the slice's own view.
set engine_srams [get_lib_cells */fakeram7_256x256]
set slice_srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $engine_srams
set_timing_derate -late 1.10 -cell_delay $engine_srams
if {[llength $slice_srams] > 0} {
    set_timing_derate -early 0.90 -cell_delay $slice_srams
    set_timing_derate -late 1.10 -cell_delay $slice_srams
}

# Column stream, west edge
set core_side [at_mean_arrival clk]
set column_inputs [get_ports {col_valid col_data[*] col_last}]
set_input_delay {*}$core_side -max 400 $column_inputs
set_input_delay {*}$core_side -min 0 $column_inputs
set_output_delay {*}$core_side -max 400 [get_ports col_ready]
set_output_delay {*}$core_side -min 0 [get_ports col_ready]

# Permutation stream, east edge
set permutation_outputs [get_ports {perm_valid perm_data[*] perm_last}]
set_input_delay {*}$core_side -max 450 [get_ports perm_ready]
set_input_delay {*}$core_side -min 0 [get_ports perm_ready]
set_output_delay {*}$core_side -max 450 $permutation_outputs
set_output_delay {*}$core_side -min 0 $permutation_outputs

# Scan ports
# The chains carry no functional data, but a chain's last flop also drives scan_out in capture,
# so both ends keep a plain budget to stay timed.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 400 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 400 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# APB and chain 20, south edge
# Chain 20 runs through the pclk registers, so its ports are timed on pclk as in shift mode. On clk
# its first flop would sit behind the crossing's removed hold check and get no hold repair.
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[20]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[20]}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Asynchronous resets
# rst_n and presetn enter through reset synchronizers, so only their delay to the first stage is bounded.
# Each gets a zero input delay on its own clock, because a port without an arrival leaves the bound unapplied.
set reset_ports [get_ports {rst_n presetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Hold is meaningless for an asynchronous reset edge, so it is removed along with the bound above.
set_false_path -hold -from $reset_ports

# Crossings between pclk and clk
# The mailbox and status handshakes cross through two-flop synchronizers, so the data must settle
# within one core period; the bound replaces the timing between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning, so it is removed on both crossing directions.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
