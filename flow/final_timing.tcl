# SLACK BY CORNER
# The stock report reads the parasitics once for every corner. Each corner reads them again here and reports
# its worst setup and hold endpoints on its own.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
    foreach check {max min} {
        puts "corner $corner [expr {$check eq "max" ? "setup" : "hold"}]"
        report_checks -path_delay $check -scene $corner -format end -group_path_count 3
    }
}
