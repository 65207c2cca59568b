# The memories of the release being read: SAWFISH_MACROS where the release sets its own, else the three SRAMs
proc sawfish_macros {} {
    if {[info exists ::env(SAWFISH_MACROS)]} { return $::env(SAWFISH_MACROS) }
    return {fakeram7_256x32 fakeram_256x64 fakeram7_128x64}
}
