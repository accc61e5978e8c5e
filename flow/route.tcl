# Detailed route
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $results/groute.odb
set block [ord::get_db_block]

if {![grt::have_routes]} {
    utl::error FLW 40 "groute.odb holds no global routes"
}

# The router stops at 15 iterations. In the second and third passes it reached 6 and 4 markers by
# the 12th to 19th and then held them for every later iteration, each of which took 3 to 4 minutes
# on the whole die. What is left is mended below, net by net.
set end_iter 15

# Markers in a router report, and the nets that they name
proc marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^violation type} [exec cat $report]]
}
proc marker_nets {report} {
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
        dict set names [string map {\\ ""} $name] 1
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Route on the global guides, signals on Metal2 to Metal5 as load_stage set them
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options -droute_end_iter $end_iter
set markers [marker_count $reports/route_drc.rpt]
puts "router markers after the first route: $markers"

# Route the nets that the markers name once more from their guides, without a non-default rule,
# whose wider spacing is what a crowded spot cannot give
for {set round 1} {$round <= 2 && $markers > 0} {incr round} {
    set nets [marker_nets $reports/route_drc.rpt]
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "mend round $round: [$net getName] loses its non-default rule"
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "mend round $round: routing [llength $nets] nets again: [lmap net $nets {$net getName}]"
    detailed_route {*}$route_options -droute_end_iter 5
    set markers [marker_count $reports/route_drc.rpt]
    puts "router markers after mend round $round: $markers"
}

# Mend what the routed wires still break of the antenna rules, and route again
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antenna_$round.txt]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options -droute_end_iter 8
}
check_antennas -report_file $reports/route_antenna.txt

# Record the router's markers and the wire
set markers [marker_count $reports/route_drc.rpt]
puts "router markers: $markers"
report_design_area
write_db $results/route.odb
