# Checks and figures at detailed placement
set report_stage "detailed placement"
source [file join [file dirname [info script]] placed_checks.tcl]
