# Detailed route on the global guides; the antenna rounds follow in route.tcl from the database
# written here
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $results/groute.odb

if {![grt::have_routes]} {
    utl::error FLW 40 "groute.odb holds no global routes"
}

# The router stops after its 12th iteration. In the second and third passes it reached 6 and 4 markers
# by the 12th to 19th iteration and then held them for every later one, each of which took 3 to 4
# minutes on the whole die. Routing the marked nets once more from their guides (the third pass, two
# rounds) took the 4 markers to 6, so what is left goes to the ECO stage.
set end_iter 12

# Route on the global guides, signals on Metal2 to Metal5 as load_stage set them
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options -droute_end_iter $end_iter
puts "router markers after the first route: [marker_count $reports/route_drc.rpt]"

report_design_area
write_db $results/route_detailed.odb
puts "route_detailed stage written"

