# Clock gate roots on the routed design, ahead of the ECO stage
#
# The tree builder puts the root buffer below a clock gate at the centre of the gate's registers, however far
# the placer put the gate, and the kit's clock gates have a single drive. This stage moves each root that lies
# over 100 um from its gate to the gate's side, so that the buffer drives the long net, legalizes it alone and
# routes its nets again, in a session of its own, so that the ECO stage times the result on its own extraction.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
set ::clock_tree_built 1
load_stage $::env(ROOTS_FROM)
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
detailed_placement
set moved [place_gate_roots 100]
set handle [open $reports/clock_roots.txt w]
puts $handle "clock roots moved [llength $moved]"
close $handle
if {![llength $moved]} {
    global_route -end_incremental
    file copy -force $::env(ROOTS_FROM) $results/roots.odb
    file copy -force [file rootname $::env(ROOTS_FROM)].def $results/roots.def
    file copy -force [file join [file dirname $::env(ROOTS_FROM)] reports route_drc.rpt] $reports/route_drc.rpt
    puts "no clock root to move: [file tail $::env(ROOTS_FROM)] copied unchanged"
    exit
}

# Legalize the moved roots alone, then route their nets again
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
puts "nets to route again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 10
set markers [marker_count $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/roots_antenna.txt]
puts "clock root routing: markers $markers, antenna nets $antennas"
set handle [open $reports/clock_roots.txt a]
puts $handle "routing: markers $markers, antenna nets $antennas"
close $handle
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $results/roots.odb
write_def $results/roots.def
