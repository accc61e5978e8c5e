# Rail current study
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $::env(STUDY_ODB)
estimate_parasitics -placement

# Give every net the same toggle rate, since this study compares placements, not workloads
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set block [ord::get_db_block]

# Move each clock tree buffer over the nearest strap of TopMetal1, of VDD alone (1) or of either rail (2),
# then legalize
if {$::env(STUDY_MOVE) ne "0"} {
    set columns {}
    set nets [expr {$::env(STUDY_MOVE) eq "1" ? {VDD} : {VDD VSS}}]
    foreach swire [concat {*}[lmap net $nets {[$block findNet $net] getSWires}]] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set columns [lsort -integer -unique $columns]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest [lindex $columns 0]
        foreach column $columns {
            if {abs($column - $centre) < abs($nearest - $centre)} {
                set nearest $column
            }
        }
        $inst setLocation [expr {[$box xMin] + $nearest - $centre}] [$box yMin]
        incr moved
    }
    puts "moved $moved clock buffers over [llength $columns] straps of $nets"
    detailed_placement
    estimate_parasitics -placement
}
report_power -corner typ
puts "setup [format %.3f [sta::worst_slack -corner slow -max]] hold [format %.3f [sta::worst_slack -corner fast -min]]"

# Solve each rail, with the solver's own network written out for VDD if asked
file mkdir $::env(STUDY_OUT)
foreach net {VDD VSS} {
    if {$net eq "VDD" && $::env(STUDY_DUMP) eq "1"} {
        set_debug_level PSM dump 2
    }
    analyze_power_grid -net $net -corner typ -enable_em -em_outfile $::env(STUDY_OUT)/$net.current.csv \
        -voltage_file $::env(STUDY_OUT)/$net.voltage.csv
    set_debug_level PSM dump 0
}
