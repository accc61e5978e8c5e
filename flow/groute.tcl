# Global route
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $results/cts.odb

# Keep the strong clock buffers apart on the Metal1 rails
source $::env(FLOW_DIR)/clock_spread.tcl
spread_clock_drivers 150 12.5 40

# Take the port budgets from the registers' mean arrival with wire parasitics
estimate_parasitics -placement
load_constraints

# Keep most of the upright tracks. Every net between two bands crosses a macro row, where Metal2
# to Metal4 are blocked, so it must pass through the middle channel or beside the rows. The tree and
# the signals stay on Metal2 to Metal5, with the grid alone above. With 0.65 on Metal2 and 0.5 on
# Metal3 the fifth pass's tree database still had overflow after 30 extra iterations.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary groute_before_repair

# Buffer the far groups of any clock leaf that still reads slow on global-route parasitics (0.14 ns at
# the slow corner, under the ECO stage's 0.16 since these parasitics are estimates). The tree stage
# splits the leaves first, so this normally finds none.
global_route -start_incremental
split_slow_clock_leaves 0.14 leaf_split
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_leaves.rpt
estimate_parasitics -global_routing
puts "clock pins over 0.14 ns (slow) after the split: [llength [slow_clock_pins 0.14]]"

# Repair on global-route parasitics, which the resizer routes again as it goes. Delay cells are
# freed for hold only. Slew and capacitance keep 15% in hand: sign-off extracts 1.12 times the
# nominal capacitance at the slow corner, and in the third pass it found 107 pins over 300 fF
# that this repair had left within it.
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]

repair_design -slew_margin 15 -cap_margin 15

# Size the drivers that repair_design leaves near a load pin's limit. It buffers long wires only, so
# on the sixth pass five SRAM inputs behind single-strength gates within 100 um of them kept 0.64 to
# 0.69 ns against the slow corner's 0.595 ns from here to sign-off. A tenth of the limit is kept in
# hand for detailed routing and the antenna diodes.
size_electrical_drivers 0.1 {estimate_parasitics -global_routing}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_dont_use $delay_cells

# Legalize the new cells and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# Legalizing the repair's cells and routing the moved nets again cost setup in the second pass
# (-0.504 ns before the repair, -0.745 ns after it and the antenna diodes). Repair once more on the
# legalized and routed state, then legalize and route the changed nets again.
# Buffer removal is left out inside the incremental route: in the eleventh pass its first move there
# stopped the run with GRT-0228, an edge usage of 65535 on Metal3.
estimate_parasitics -global_routing
report_timing_summary groute_legalized
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_second.rpt

# Take out the chains of rebuffer cells that the setup repair strings on failing paths and then stops
# on. In the seventh pass 20 of them in a row (about 0.12 ns each) stayed on the target-out queue's
# write pointer, from the to_ready port, to sign-off. Those paths are repaired again without the
# buffering moves, so that no new chain is strung, and by sizing, swaps and cloning alone.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set chained {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set run {}
    set previous ""
    foreach point [concat [get_property $path_end points] [list {}]] {
        set name ""
        if {$point ne ""} {
            set name [file dirname [get_full_name [get_property $point pin]]]
        }
        if {$name eq $previous} {
            continue
        }
        set previous $name
        set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
        if {$inst ne "NULL" && [regexp {^rebuffer\d+$} $name]
            && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend run $name
            continue
        }
        if {[llength $run] >= 3} {
            lappend chained {*}$run
        }
        set run {}
    }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains of three or more on failing paths: [llength $chained]"
if {[llength $chained]} {
    puts "taking out [join $chained]"
    remove_buffers {*}$chained

    # Route every net again. Inside the incremental route the merged net came out at 4,860 pF.
    global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_chains.rpt
    estimate_parasitics -global_routing
    report_timing_summary groute_unchained
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
    set_dont_use $delay_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/groute_congestion_chains_repair.rpt
    estimate_parasitics -global_routing
    report_timing_summary groute_chains
}

# Buffer each clock gate enable slower than 0.3 ns with under 0.1 ns of setup slack, beside its driver.
# The gates' setup time at the slow corner grows with the enable's slew, from about 0.2 ns at 0.3 ns to
# 0.41 ns at 1.0 ns. In the seventh pass a nor3_2, the kit's largest nor3, drove the target-out entry
# gate over 0.1 pF of wire (1.04 ns) on a path from to_ready that missed setup, and repair_timing
# neither buffered nor moved it.
estimate_parasitics -global_routing
set slow_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins [get_full_name $gate]/GATE]
    if {[get_property $pin slew_max] > 0.3 && [get_property $pin slack_max] < 0.1} {
        lappend slow_enables $pin
    }
}
puts "clock gate enables over 0.3 ns with under 0.1 ns of slack: [llength $slow_enables]"
if {[llength $slow_enables]} {
    global_route -start_incremental
    set enable_buffers 0
    foreach pin $slow_enables {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "no single cell drives [get_full_name $pin]"
            continue
        }
        set name enable_buffer_[incr enable_buffers]
        insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -load_pins $pin \
            -location [pin_xy $driver] -buffer_name $name -net_name ${name}_net
        puts "buffered [get_full_name $pin] behind [get_full_name $driver] with $name"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/groute_congestion_enables.rpt
    estimate_parasitics -global_routing
    report_timing_summary groute_enables
}

# Protect long nets from antenna charge with diodes, then size again for the diodes' load. The
# sizing reads placement parasitics, because after the antenna round the resizer stopped on
# global-routing ones (EST-0104) in the thirteenth pass. A stop here is reported and left to the
# ECO stage, which sizes every pin over its limit on the routed extraction.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
estimate_parasitics -placement
global_route -start_incremental
if {[catch {size_electrical_drivers 0.1 {estimate_parasitics -placement}} message]} {
    puts "FLOW WARNING: sizing after the antenna round stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_sized.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_timing_summary groute
write_db $results/groute.odb
