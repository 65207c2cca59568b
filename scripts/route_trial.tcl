# Global route of a placed database with the flow's layer reserve. TRIAL_ODB names the database and
# TRIAL_OUT the folder for the routed database, its DEF, the guides and the congestion report.
set out $::env(TRIAL_OUT)
file mkdir $out
read_db $::env(TRIAL_ODB)
source [file join [file dirname [info script]] .. flow global_route.tcl]

# ROUTE
global_route -congestion_iterations 100 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $out/congestion.rpt
write_guides $out/trial.guide
write_db $out/trial_grt.odb
write_def $out/trial_grt.def
