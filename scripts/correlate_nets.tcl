# Net loads and routed lengths by layer

source $::env(FLOW_DIR)/common.tcl
set label $::env(CORRELATE_LABEL)
set stage $::env(CORRELATE_STAGE)
set odb $::env(CORRELATE_ODB)
set out $::env(CORRELATE_OUT)
puts "$label: $odb, $stage parasitics"

# Open the database as the stages do
set ::clock_tree_built 1
load_stage $odb

# Annotate as the stage does
if {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $::env(CORRELATE_SPEF)
}
set scene [sta::find_scene slow]

# Write every signal net's pin and wire load at the slow corner
set handle [open $out/$label.nets.tsv w]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set names {}
set count 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
        continue
    }
    set diodes 0
    foreach iterm [$db_net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
    set box [$db_net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($units)}]
    lappend names [get_full_name $net]
    puts $handle [join [list [get_full_name $net] [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] \
        [$db_net getITermCount] $diodes $span] \t]
    incr count
}
close $handle
puts "$label: $count nets written"

# Report the routed length of every signal net by layer
set length_option [expr {$stage eq "groute" ? "-global_route" : "-detailed_route"}]
report_wire_length -net $names $length_option -verbose -file $out/$label.lengths.txt
puts "$label: lengths of [llength $names] nets written"
