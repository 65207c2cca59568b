source [file join [file dirname [info script]] corner_liberty.tcl]
set database $::env(HOLD_COUNT_ODB)
set list_path $::env(HOLD_COUNT_LIST)

# DATABASE
if {![file readable $database]} {
    puts "FAIL: no database $database"
    exit 1
}
foreach file [corner_liberty $::env(PLATFORM_DIR) ss] { read_liberty $file }
if {[catch {read_db $database} message]} {
    puts "FAIL: $database can't be read: $message"
    exit 1
}
if {[info exists ::env(HOLD_COUNT_CASE)] && $::env(HOLD_COUNT_CASE) ne ""} { source $::env(HOLD_COUNT_CASE) }
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL: $database holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# CELL ROLES
# Buffers are told by their Liberty function, as the cell check tells them. Macros, fill, decap and tap
# cells keep roles of their own, so that the standard-cell area is the one that the cell check divides by.
set roles {}
proc role_of {master} {
    global roles
    set name [$master getName]
    if {[dict exists $roles $name]} { return [dict get $roles $name] }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
    }
    set cell [get_lib_cells -quiet $name]
    if {[$master isBlock]} {
        set role macro
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set role fill
    } elseif {[string match TAPCELL* $name]} {
        set role tap
    } elseif {$cell eq ""} {
        puts "FAIL: $name has no Liberty view, so its role is unknown"
        exit 1
    } elseif {$inputs == 0} {
        set role tie
    } elseif {[get_property $cell is_buffer] && $inputs == 1 && $outputs == 1} {
        set role buffer
    } else {
        set role logic
    }
    dict set roles $name $role
    return $role
}

# A buffer is in use when a port or a cell with inputs drives it and it has a load. Spare buffers, with a
# tied input and an open output, are not.
proc in_use {inst} {
    set driven 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [role_of [[$other getInst] getMaster]] ne "tie"} { set driven 1 }
            }
        } elseif {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set loaded 1 }
            }
        }
    }
    expr {$driven && $loaded}
}

# INSTANCE LIST
# One line per instance (name, master, area in um2, role, in use), closed by the count and the database,
# so that a list cut short is never read as a complete one.
set list [open $list_path w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set role [role_of $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$role eq "buffer" ? [in_use $inst] : 0}]
    puts $list [format "%s %s %.5f %s %d" [$inst getName] [$master getName] $area $role $used]
    incr count
}
puts $list "end $count $database"
close $list
if {$count == 0} {
    puts "FAIL: no instances in $database"
    exit 1
}
puts "hold_count: $count instances of $database in $list_path"
