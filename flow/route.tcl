# Antenna repair on the detailed route, then route again where the diodes went in
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $results/route_detailed.odb

# Each round inserts diodes at the nets that still break the antenna rules and routes again; a round
# on the whole die takes about 20 minutes (third pass: 99 violations, then 7 or 8, then 1).
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antenna_$round.txt]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options -droute_end_iter 8
    puts "router markers after antenna round $round: [marker_count $reports/route_drc.rpt]"
}
check_antennas -report_file $reports/route_antenna.txt

# Record the router's markers and the wire
set markers [marker_count $reports/route_drc.rpt]
puts "router markers: $markers"
report_design_area
write_db $results/route.odb
puts "route stage written"
