# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: both root muxes pass scan_clk, so every register shifts on the tester clock.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop loads SI, and both clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are idle while the tester shifts.
set_case_analysis 0 [get_ports {clk_core clk_apb}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set sram_masters [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# PORTS
# Every timed port is held to a quarter of the scan_clk period in shift.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {chn_* core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 2500 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 2500 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# RESETS
# The synchronized resets are held inactive in shift, but the ports still reach the synchronizers' own reset
# pins asynchronously: bound them within three quarters of a scan_clk period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}] 7500
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
