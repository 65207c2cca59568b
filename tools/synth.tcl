# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top sawfish_tr
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# Slow corner only. LVT comes first, so it gives the units, the flops and the buffers; RVT and SLVT follow
# for the cells that timing asks for, and the SRAM views last because they are in ns and pF.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# SYNTH_MACROS names a release's own set, where its memories differ.
set macros {fakeram7_256x32 fakeram_256x64 fakeram7_128x64}
if {[info exists ::env(SYNTH_MACROS)]} { set macros $::env(SYNTH_MACROS) }
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Weak cells as in the platform. DFFHQx4 and DFFLQx4 have Q but no scan twin, so plain flops must map to
# DFFHQN, which the flow swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# DESIGN
read_rtl -top $top {*}$rtl_files

# Registers pair by name with the RTL, and constant or equal ones stay, so that sign-off's register checks
# and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Clock roots and gates stay as written, so the tree has fixed points to build from.
set_dont_touch [get_cells {u_core_clock_mux u_apb_clock_mux u_correlator_clock_gate u_capture_clock_gate}]

# Synchronizer instances, which the scan chains leave out. Module instances carry no module name here, so the
# instance names are taken from the sources.
set synchronizer_names {}
foreach file $rtl_files {
    set source [open $file]
    set text [read $source]
    close $source
    foreach {match name} [regexp -all -inline {\m(?:sync_cell|sync_cell_clear|reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend synchronizer_names $name
    }
}
set list [open $out_dir/synchronizers.txt w]
foreach name [lsort -unique $synchronizer_names] {
    foreach cell [get_cells -quiet -hierarchical *$name] {
        set path [get_full_name $cell]
        if {[get_property $cell is_hierarchical] && [lindex [split $path .] end] eq $name} { puts $list $path }
    }
}
close $list

# SYNTHESIS
# The layout's settings may ask for a slower, faster-clocked build (SYNTH_HIGH_EFFORT = 1, the 1,200 MHz
# grade), which also builds at the default effort and keeps the better.
set effort {}
if {[info exists ::env(SYNTH_HIGH_EFFORT)] && $::env(SYNTH_HIGH_EFFORT)} { set effort {-effort high} }
synthesize {*}$effort -stages $out_dir/stages

write_netlist $out_dir/sawfish_tr.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
