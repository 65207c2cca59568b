source $::env(FLOW_DIR)/scan_flops.tcl

# SCAN FLOP SWAP
# Every plain flop outside the synchronizers becomes its SDFH twin under the same name, keeping D, CLK and QN.
# SE goes to scan_en now, and SI stays open until the chains are stitched after global placement. The twin has
# more pins, which swapMaster refuses, so the flop is made anew.
set db [ord::get_db]
set block [ord::get_db_block]
set prefixes [synchronizer_prefixes]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [in_synchronizer [$inst getName] $prefixes]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 902 "$swapped flops swapped for their scan twins"
