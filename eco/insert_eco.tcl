set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
file mkdir $results

# LIBRARIES AND CONSTRAINTS
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
        }
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc plain {name} { string map {\\ ""} $name }

# Slack of one pin's worst path at a corner, in ps
proc pin_slack {pin corner check {through 0}} {
    if {$through} {
        with_output_to_variable text { report_checks -through $pin -path_delay $check -corner $corner -format end -digits 1 }
    } else {
        with_output_to_variable text { report_checks -to $pin -path_delay $check -corner $corner -format end -digits 1 }
    }
    if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return "" }
    return $slack
}

# QUERIES
# Registers by name, and nets by their place in the grade's logic. Each query must find exactly one object.
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error ECO 1 "[llength $found] registers match $pattern" }
    return [lindex $found 0]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return "NULL"
}
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return "" }
    return [$iterm getInst]
}
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }
proc is_register {inst} { expr {[[$inst getMaster] findMTerm CLK] ne "NULL"} }
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}
# The gate that computes a register's next state, past hold buffers
proc next_state_gate {flop} {
    set net [[$flop findITerm D] getNet]
    set gate [driver_of $net]
    while {$gate ne "" && [is_buffer $gate]} { set gate [driver_of [[$gate findITerm A] getNet]] }
    return $gate
}
proc input_nets {gate} {
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return [lsort -unique $nets]
}
# A net that reaches a register through buffers and inverters only
proc from_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        if {[is_register $driver]} { return 1 }
        if {![is_buffer $driver] && ![is_inverter $driver]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
# core_read_data bits that a net reaches through logic
proc read_bits {net {depth 8}} {
    set bits {}
    set front [list [list $net 0]]
    set seen [dict create]
    while {[llength $front]} {
        lassign [lindex $front end] current level
        set front [lrange $front 0 end-1]
        if {[dict exists $seen $current] || $level > $depth} continue
        dict set seen $current 1
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[regexp {^u_register_file\.core_read_data\[(\d+)\]} [plain [$inst getName]] -> bit]} { lappend bits $bit }
                continue
            }
            set out [output_net $inst]
            if {$out ne "NULL"} { lappend front [list $out [expr {$level + 1}]] }
        }
    }
    lsort -unique -integer $bits
}
# The one input net that the next-state gates of all the given flops share, other than register outputs
proc shared_input {flops} {
    set common ""
    foreach flop $flops {
        set nets [lmap net [input_nets [next_state_gate $flop]] { $net getName }]
        set common [expr {$common eq "" ? $nets : [lmap name $common { expr {$name in $nets ? $name : [continue]} }]}]
    }
    lmap name $common { expr {[from_register [[ord::get_db_block] findNet $name]] ? [continue] : [[ord::get_db_block] findNet $name]} }
}
# Pins of a gate whose net is the given one, and the other pins of the same input group (A1, A2 ...)
proc pins_on {gate net} {
    lmap iterm [$gate getITerms] { expr {[$iterm getNet] eq $net && [$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }
}
proc group_partner {gate net} {
    set pins [pins_on $gate $net]
    set letter [string index [lindex $pins 0] 0]
    set partners {}
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [string index $pin 0] eq $letter && $pin ni $pins} { lappend partners [$iterm getNet] }
    }
    if {[llength [lsort -unique $partners]] != 1} { utl::error ECO 3 "[$gate getName]: no single partner of [$net getName]" }
    lindex $partners 0
}

set status_flops [lmap bit {0 1 2} { register "^u_register_file\\.irq_status\\\[$bit\\\]\\$" }]
set enable_flops [lmap bit {0 1 2} { register "^u_register_file\\.irq_enable\\\[$bit\\\]\\$" }]
set interrupt_flop [register {^u_register_file\.interrupt\$}]
set reset_flop [register {^core_reset\$}]
set insert_flop [register {^u_nco\.slip_insert\$}]
set data_flop [register {^u_apb_bridge\.core_write_data\[3\]\$}]
set loop_open_flop [register {^u_register_file\.loop_open\$}]
set address_flop [register {^u_apb_bridge\.core_address\[2\]\$}]
set read_flops [dict create]
foreach bit {0 1 3} { dict set read_flops $bit [register "^u_register_file\\.core_read_data\\\[$bit\\\]\\$"] }

set not_reset [[$reset_flop findITerm QN] getNet]
set not_insert [[$insert_flop findITerm QN] getNet]
set not_data [[$data_flop findITerm QN] getNet]
# The IRQ_STATUS write strobe, low in the cycle of a write there, and the IRQ_ENABLE write strobe
set not_status_write [shared_input $status_flops]
if {[llength $not_status_write] != 1} { utl::error ECO 2 "[llength $not_status_write] shared inputs of the IRQ_STATUS next states" }
# The IRQ_ENABLE strobe comes in both senses, one the inverter of the other.
set enable_write ""
foreach net [shared_input $enable_flops] {
    set driver [driver_of $net]
    if {[is_inverter $driver]} { set enable_write $net; set not_enable_write [[$driver findITerm A] getNet] }
}
if {$enable_write eq "" || $not_enable_write ni [shared_input $enable_flops]} { utl::error ECO 4 "no IRQ_ENABLE strobe pair" }

# The bit-2 read gate holds the IRQ_STATUS and IRQ_ENABLE word decodes, each paired with its register.
set status_2 [[[lindex $status_flops 2] findITerm QN] getNet]
set enable_2 [[[lindex $enable_flops 2] findITerm QN] getNet]
set read_gate ""
foreach iterm [loads_of $status_2] {
    set gate [$iterm getInst]
    if {[llength [pins_on $gate $enable_2]]} { set read_gate $gate }
}
if {$read_gate eq ""} { utl::error ECO 5 "no bit-2 read gate" }
set not_status_word [group_partner $read_gate $status_2]
set not_enable_word [group_partner $read_gate $enable_2]

# State selection: of the inputs of the gates two steps after the bit-2 read gate, the net that reaches
# the most read-data bits
set select ""
set select_bits 0
foreach first [loads_of [output_net $read_gate]] {
    foreach second [loads_of [output_net [$first getInst]]] {
        foreach net [input_nets [$second getInst]] {
            set count [llength [read_bits $net 4]]
            if {$count > $select_bits} { set select_bits $count; set select $net }
        }
    }
}
if {$select_bits < 8} { utl::error ECO 6 "no state-selection net" }
# The state-selection gate of one read-data bit, and its register-map inputs: pins on nets that neither
# the selection nor another pin of the gate carries
proc selection_gate {bit} {
    set found {}
    foreach iterm [loads_of $::select] {
        if {[read_bits [output_net [$iterm getInst]] 5] eq [list $bit]} { lappend found [$iterm getInst] }
    }
    if {[llength [lsort -unique $found]] != 1} { utl::error ECO 7 "[llength $found] selection gates of bit $bit" }
    lindex $found 0
}
proc map_pins {gate} {
    set count [dict create]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { dict incr count [$iterm getNet] }
    }
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $::select && [dict get $count [$iterm getNet]] == 1} { lappend pins $iterm }
    }
    return $pins
}

# ID: bit 0 takes the ID word's decode in the gate that also reads loop_open, the CONTROL bit.
set loop_open [[$loop_open_flop findITerm QN] getNet]
foreach iterm [loads_of $loop_open] {
    if {[is_inverter [$iterm getInst]]} { set loop_open [output_net [$iterm getInst]] }
}
set id_gate ""
foreach iterm [loads_of $loop_open] {
    if {[read_bits [output_net [$iterm getInst]] 6] eq {0}} { set id_gate [$iterm getInst] }
}
if {$id_gate eq ""} { utl::error ECO 8 "no bit-0 gate with the ID decode" }
set id_decode [group_partner $id_gate $loop_open]
set id_decode_pin [$id_gate findITerm [lindex [pins_on $id_gate $id_decode] 0]]
set loop_open_pin [$id_gate findITerm [lindex [pins_on $id_gate $loop_open] 0]]
set word_low ""
foreach iterm [$id_gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B"} { set word_low [$iterm getNet] }
}
if {$word_low eq ""} { utl::error ECO 9 "[$id_gate getName] has no B input" }
set address_2 ""
foreach iterm [loads_of [[$address_flop findITerm QN] getNet]] {
    if {[is_inverter [$iterm getInst]]} { set address_2 [output_net [$iterm getInst]] }
}
if {$address_2 eq ""} { utl::error ECO 10 "no inverted core_address\[2\]" }

set bit3_gate [selection_gate 3]
set bit1_gate [selection_gate 1]
foreach {name net} [list reset_n $not_reset insert_n $not_insert write_data_3_n $not_data \
        status_write_n $not_status_write enable_write $enable_write enable_write_n $not_enable_write \
        status_word_n $not_status_word enable_word_n $not_enable_word select $select id_decode $id_decode \
        word_low $word_low loop_open $loop_open address_2 $address_2] {
    utl::info ECO 11 [format "%-16s %s" $name [$net getName]]
}
foreach {name gate} [list "bit-2 read" $read_gate "bit-3 selection" $bit3_gate "bit-1 selection" $bit1_gate "bit-0 ID" $id_gate] {
    utl::info ECO 12 [format "%-16s %s (%s)" $name [$gate getName] [[$gate getMaster] getName]]
}

# SPLICE POINTS
# The register-map input of each selection gate with the most setup slack takes the new term.
proc best_pin {gate} {
    set best ""
    set best_slack -1e9
    foreach iterm [map_pins $gate] {
        set slack [pin_slack [get_pins [$gate getName]/[[$iterm getMTerm] getName]] slow max 1]
        if {$slack ne "" && $slack > $best_slack} { set best_slack $slack; set best $iterm }
    }
    if {$best eq ""} { utl::error ECO 13 "no register-map input on [$gate getName]" }
    return $best
}
set bit3_pin [best_pin $bit3_gate]
set bit1_pin [best_pin $bit1_gate]
set interrupt_pin [$interrupt_flop findITerm D]

# BUDGET
# Slack at SS of every endpoint that the change reaches, before the ECO
set endpoints [list [$interrupt_flop getName]/D]
foreach bit {0 1 3} { lappend endpoints [[dict get $read_flops $bit] getName]/D }
set report [open $results/eco_endpoints_before.txt w]
puts $report "endpoint setup_ss_ps hold_ff_ps"
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    puts $report [format "%s %s %s" [plain $endpoint] [pin_slack $pin slow max] [pin_slack $pin fast min]]
}
foreach {label iterm} [list bit3 $bit3_pin bit1 $bit1_pin id $id_decode_pin] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts $report [format "%s:%s %s %s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        [pin_slack $pin slow max 1] [pin_slack $pin fast min 1]]
}
close $report

# SPARES
# Unused spares: every input on the group's tie-low net and the output open.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z]+)\d*$} [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI QN} || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set used 1 }
        } elseif {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
            set used 1
        }
    }
    if {!$used} { dict set spares [$inst getName] $inst }
}
utl::info ECO 14 "[dict size $spares] unused spares"
set group_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_tie_(g\d+)_(low|high)$} [$inst getName] -> group kind]} { dict set group_ties $group,$kind $inst }
}

# GATES OF THE CHANGE
# Each entry: name, spare kind, inputs as pin and source, and where the output goes. A source is an
# existing net, the output of an earlier entry, or low. The place of an entry is the centre of the
# cells that its sources and its load sit on, and it takes the nearest unused spare of its kind. The
# read-data entries take the LVT group first.
set changes [list \
    [list status flop {} {} core] \
    [list enable flop {} {} core] \
    [list reset inv [list A $not_reset] {} core] \
    [list status_clear nor [list A $not_status_write B $not_data] {} core] \
    [list status_hold or [list A status_n B status_clear] {} core] \
    [list status_keep_n and [list A $not_insert B status_hold] {} core] \
    [list status_next nor [list A reset B status_keep_n] [list status D] core] \
    [list enable_mux oai [list A1 $not_enable_write A2 $not_data B1 $enable_write B2 enable_n] {} core] \
    [list enable_next_n nand [list A $not_reset B enable_mux] {} core] \
    [list enable_next inv [list A enable_next_n] [list enable D] core] \
    [list interrupt_any_n or [list A status_n B enable_n] {} core] \
    [list interrupt_old_n inv [list A [$interrupt_pin getNet]] {} core] \
    [list interrupt_next oai [list A1 interrupt_old_n A2 low B1 reset B2 interrupt_any_n] [list pin $interrupt_pin] core] \
    [list bit3_term_n oai [list A1 $not_status_word A2 status_n B1 $not_enable_word B2 enable_n] {} read] \
    [list bit3_term inv [list A bit3_term_n] {} read] \
    [list bit3_map and [list A [$bit3_pin getNet] B bit3_term] [list pin $bit3_pin] read] \
    [list id_word_n nand [list A $id_decode B $word_low] {} read] \
    [list bit1_map and [list A [$bit1_pin getNet] B id_word_n] [list pin $bit1_pin] read] \
    [list control_bit nor [list A [[$loop_open_flop findITerm QN] getNet] B [[$address_flop findITerm QN] getNet]] [list pin $loop_open_pin] read] \
]

# A decode input of the bit-0 gate moves to the tie-low net, so that ID bit 0 reads 0 and CONTROL bit 0
# comes through the new AND with core_address[2].
set rewires [list [list $id_decode_pin low]]

# MAPPING
set kind_prefix {flop SDFHx1 inv INVx1 nor NOR2x1 or OR2x2 and AND2x2 nand NAND2x1 oai OAI22x1 buf BUFx2}
set mapped [dict create]
set group_of_net [dict create]
proc entry_place {sources load} {
    global mapped
    set xs {}
    set ys {}
    set items {}
    foreach {pin source} $sources { lappend items $source }
    if {[llength $load] == 2 && [lindex $load 0] eq "pin"} { lappend items [[lindex $load 1] getInst] }
    if {[llength $load] == 2 && [lindex $load 0] ne "pin" && [dict exists $mapped [lindex $load 0]]} {
        lappend items [dict get $mapped [lindex $load 0]]
    }
    foreach item $items {
        if {$item eq "low"} continue
        if {[regexp {^(.*)_n$} $item -> flop] && [dict exists $mapped $flop]} { set item $flop }
        if {[dict exists $mapped $item]} {
            set inst [dict get $mapped $item]
        } elseif {[string match _*_p_odb__dbInst $item]} {
            set inst $item
        } elseif {[string match _*_p_odb__dbNet $item]} {
            set driver [driver_of $item]
            if {$driver eq ""} continue
            set inst $driver
        } else {
            continue
        }
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc take_spare {kind place area} {
    global spares
    set best ""
    set best_distance 1e18
    lassign $place x y
    foreach pass {lvt any} {
        dict for {name inst} $spares {
            if {![regexp "^spare_g\\d+_${kind}\\d*$" $name]} continue
            if {$pass eq "lvt" && ($area ne "read" || ![string match *_L [[$inst getMaster] getName]])} continue
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $name }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { utl::error ECO 15 "no unused spare $kind" }
    set inst [dict get $spares $best]
    dict unset spares $best
    return $inst
}

# Flops first, at the IRQ registers, then each gate at its neighbours, in the order listed
lassign [centre [lindex $status_flops 2]] irq_x irq_y
foreach change $changes {
    lassign $change name kind sources load area
    if {$kind eq "flop"} {
        dict set mapped $name [take_spare flop [list $irq_x $irq_y] $area]
    }
}
foreach change $changes {
    lassign $change name kind sources load area
    if {$kind eq "flop"} continue
    set place [entry_place $sources $load]
    if {$place eq ""} { set place [list $irq_x $irq_y] }
    dict set mapped $name [take_spare $kind $place $area]
}

# A second pass moves each gate to the nearest free spare at the centre of its sources, its load and
# the entries that read it.
for {set pass 0} {$pass < 2} {incr pass} {
    foreach change $changes {
        lassign $change name kind sources load area
        if {$kind eq "flop"} continue
        set xs {}
        set ys {}
        set places [list [entry_place $sources $load]]
        foreach other $changes {
            lassign $other other_name other_kind other_sources
            foreach {pin source} $other_sources {
                if {$source eq $name} { lappend places [centre [dict get $mapped $other_name]] }
            }
        }
        foreach place $places {
            if {$place eq ""} continue
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        set inst [dict get $mapped $name]
        dict set spares [$inst getName] $inst
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set mapped $name [take_spare $kind $place $area]
    }
}

# WIRING
# Each spare input leaves its tie net for its source, each output drives a new net, and a load pin moves
# onto the output of its entry.
set touched_nets [dict create]
global_route -start_incremental
proc touch {net} { dict set ::touched_nets [$net getName] 1 }
proc low_net_of {inst} {
    set best ""
    set best_distance 1e18
    lassign [centre $inst] x y
    foreach net [[ord::get_db_block] getNets] {
        if {![string match spare_low_* [$net getName]]} continue
        set driver [driver_of $net]
        lassign [centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $net }
    }
    return $best
}
# The RTL register that each spare flop of the change stands for, for the equivalence check's pairing
set rtl_register {status u_register_file.irq_status[3] enable u_register_file.irq_enable[3]}
set list [open $results/eco_registers.txt w]
dict for {name register} $rtl_register { puts $list "[[dict get $mapped $name] getName] $register" }
close $list

set output_of [dict create]
foreach change $changes {
    lassign $change name kind sources load area
    set inst [dict get $mapped $name]
    if {$kind eq "flop"} {
        dict set output_of ${name}_n [[$inst findITerm QN] getNet]
    } else {
        set net [odb::dbNet_create $block eco_$name]
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        dict set output_of $name $net
        touch $net
    }
}
proc source_net {source inst} {
    if {$source eq "low"} { return [low_net_of $inst] }
    if {[dict exists $::output_of $source]} { return [dict get $::output_of $source] }
    return $source
}
set log [open $results/eco_gates.txt w]
puts $log "entry kind spare cell group x_um y_um"
foreach change $changes {
    lassign $change name kind sources load area
    set inst [dict get $mapped $name]
    foreach {pin source} $sources {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} { touch $old; $iterm disconnect }
        set net [source_net $source $inst]
        $iterm connect $net
        touch $net
    }
    if {[llength $load] == 2} {
        lassign $load target pin
        if {$target eq "pin"} {
            set iterm $pin
        } else {
            set iterm [[dict get $mapped $target] findITerm $pin]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} { touch $old; $iterm disconnect }
        $iterm connect [dict get $output_of $name]
    }
    lassign [centre $inst] x y
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    puts $log [format "%s %s %s %s %s %.3f %.3f" $name $kind [$inst getName] [[$inst getMaster] getName] $group \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach rewire $rewires {
    lassign $rewire iterm source
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    set net [source_net $source [$iterm getInst]]
    $iterm connect $net
    touch $net
    puts $log [format "rewire %s/%s from %s to %s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        [$old getName] [$net getName]]
}
close $log
utl::info ECO 16 "[llength $changes] spares used, [llength $rewires] pins moved to a tie net, [dict size $touched_nets] nets touched"

estimate_parasitics -placement
set report [open $results/eco_endpoints_placed.txt w]
puts $report "endpoint setup_ss_ps hold_ff_ps"
foreach endpoint [concat $endpoints [lmap name {status enable} { expr {"[[dict get $mapped $name] getName]/D"} }]] {
    set pin [get_pins $endpoint]
    puts $report [format "%s %s %s" [plain $endpoint] [pin_slack $pin slow max] [pin_slack $pin fast min]]
}
close $report

# ROUTING
# Every net that gained or lost a pin is routed again on the signal layers, the rest keep their wires.
source $::env(FLOW_DIR)/global_route.tcl
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info ECO 17 "[dict size $touched_nets] nets routed again"
set list [open $results/eco_rerouted_nets.txt w]
puts $list [join [lsort [dict keys $touched_nets]] \n]
close $list
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $results/eco_antennas.log
global_connect
write_db $results/6_1_fill.odb
