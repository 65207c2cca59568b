# The XI tap-table clock pin is moved behind a chain of six buffers, which the offset and insertion limits
# must reject.
set block [ord::get_db_block]
set pin [[$block findInst u_tap_table_xi.u_ram] findITerm clk]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$pin getAvgXY] found x y
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_$stage]
    $buffer setLocation [expr {$x + 20000}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
}
