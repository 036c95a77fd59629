# Synthesized cell counts
source [file join [file dirname [info script]] reports.tcl]
report_cell_counts synthesis $::env(REPORTS_DIR)/synth_cells.rpt
