# CLOCKS
# clk_core period in ps. A speed grade sets it before this file is read, and every bound below that follows
# from the period is derived from it.
if {![info exists clk_core_period]} {
    set clk_core_period 889
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: both root muxes pass clk_core and clk_apb, and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the flops load D and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is idle in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros and register files have a typical view only, so they carry 10% in place of 5%. Each
# release loads only its own memories.
set sram_masters [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# CHANNELIZER AND EQUALIZER PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 320 [get_ports {chn_xi* chn_xq* chn_yi* chn_yq* chn_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {chn_xi* chn_xq* chn_yi* chn_yq* chn_valid}]
set_output_delay {*}$core_outside -max 355 [get_ports {eq_xi* eq_xq* eq_yi* eq_yq* eq_sym_valid*}]
set_output_delay {*}$core_outside -min 0 [get_ports {eq_xi* eq_xq* eq_yi* eq_yq* eq_sym_valid*}]

# APB PORTS
set apb_outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN DATA PORTS
# Chains 0 to 6 are on the clk_core tree and chain 7 on the clk_apb tree.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $clk_core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $clk_core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {0.25 * 5000}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.25 * 5000}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
set_input_delay {*}$core_outside -max [expr {0.25 * $clk_core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 2500 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
# core_rst_n is asserted asynchronously and released through u_core_reset, so its paths are bounded rather
# than timed against clk_core: it must reach every reset pin within three quarters of a clk_core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {round(0.75 * $clk_core_period)}]
# No hold relation exists for an asynchronous reset; the synchronizer absorbs its release.
set_false_path -hold -from [get_ports core_rst_n]
# apb_presetn likewise, within three quarters of a clk_apb period.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 3750
# No hold relation exists for an asynchronous reset; the synchronizer absorbs its release.
set_false_path -hold -from [get_ports apb_presetn]

# CLK_CORE AND CLK_APB CROSSINGS
# Every crossing goes through the bridge's four-phase handshake or a level synchronizer, with the data held stable
# while the request is up. Bound each way at one clk_core period, well inside the two synchronizer stages.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb] $clk_core_period
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Same bound from the APB side into the core.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core] $clk_core_period
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
