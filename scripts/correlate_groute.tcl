# Global-route database on the flow's estimated parasitics

source $::env(FLOW_DIR)/common.tcl
set label $::env(CORRELATE_LABEL)
source [file dirname [info script]]/correlate_report.tcl
set odb [expr {[info exists ::env(CORRELATE_ODB)] ? $::env(CORRELATE_ODB) : "build/be/pass5/groute.odb"}]
puts "$label: $odb, global-route estimate, corners [timing_corners]"

# Open the database as the stages do
set ::clock_tree_built 1
load_stage $odb

# Source a trial set of layer capacitances where one is named
if {[info exists ::env(CORRELATE_FIX)]} {
    puts "$label: trial settings from $::env(CORRELATE_FIX)"
    source $::env(CORRELATE_FIX)
}

# Estimate from the stored routes, as the global-route stage reports its last figures
estimate_parasitics -global_routing

correlation_report $label slow
