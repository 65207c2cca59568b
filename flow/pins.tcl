# PIN SIDES
# Samples enter on the west edge and leave on the east edge. APB and its clock sit on the south edge, with the
# test ports at its west end and clk_core with its reset in the south-west corner.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

set_io_pin_constraint -region left:* -pin_names [get_ports {chn_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {eq_*}]
set_io_pin_constraint -region bottom:0.5-4 -pin_names [get_ports {clk_core core_rst_n}]
set_io_pin_constraint -region bottom:5-20 -pin_names [get_ports {scan_*}]
set_io_pin_constraint -region bottom:22-[expr {$die_width - 22}] -pin_names [get_ports {apb_* clk_apb}]

# Each bus keeps its bits together and in order
foreach bus {chn_xi chn_xq chn_yi chn_yq eq_xi eq_xq eq_yi eq_yq apb_paddr apb_pwdata apb_prdata scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [get_ports ${bus}*]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5
