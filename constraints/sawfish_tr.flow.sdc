# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] sawfish_tr.func.sdc]

# TEST CONTROLS LEFT FREE
# Synthesis and layout see the shift paths too, so that the scan chains get hold repair. Sign-off holds
# scan_mode and scan_en by case analysis in each mode instead.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}
# scan_clk and the functional clocks reach the registers only through the root muxes, never together.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_apb}]

# TEST PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2500 [get_ports {scan_mode scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$scan_outside -max 2500 -add_delay [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2500 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 -add_delay [get_ports scan_out*]

# SHIFT-MODE BUDGETS OF THE FUNCTIONAL OUTPUTS
# In shift mode every output is timed against the mean arrival of scan_clk, which the clk_core tree sets.
# The clk_apb output flops sit on the shorter clk_apb tree, so they need hold repair against it too.
set functional_outputs [get_ports {eq_xi* eq_xq* eq_yi* eq_yq* eq_sym_valid* apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$scan_outside -max 2500 -add_delay $functional_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $functional_outputs
