# Final database on the flow's own extraction

source $::env(FLOW_DIR)/common.tcl

# Source a trial version of the flow's procedures where one is named
if {[info exists ::env(CORRELATE_FIX)]} {
    puts "trial procedures from $::env(CORRELATE_FIX)"
    source $::env(CORRELATE_FIX)
}
set label $::env(CORRELATE_LABEL)
source [file dirname [info script]]/correlate_report.tcl
set odb [expr {[info exists ::env(CORRELATE_ODB)] ? $::env(CORRELATE_ODB) : "build/be/pass5/final.odb"}]
puts "$label: $odb, flow extraction, corners [timing_corners]"

# Open the database as the final stage does
set ::clock_tree_built 1
load_stage $odb

# Extract, annotate both corners and read the constraints again
extract_both_corners $results/$label.spef
load_constraints

correlation_report $label slow
