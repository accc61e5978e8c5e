# Hold, setup and electrical patch on the ECO build's routed database
#
# The ECO stage repairs hold and sizes for slew before its new cells and nets are routed, so an endpoint that
# it leaves with a few picoseconds can read below zero on the extraction after routing, and a net that its
# routing lengthens can end over a slew limit. On the tenth pass two u_link_ho entries, whose clock the port
# skew buffers had delayed, read -0.003 ns at the fast corner; a larger hold margin in the ECO stage (0.06 ns,
# 15 hold cells) took setup at the slow corner to -0.383 ns instead. On the fourteenth pass the ECO's routing
# left u_parent_table_hi/u_sram/B_DIN[31] at 0.648 ns against 0.5952 behind a buf_1 on 300 um of wire.
# This stage times the ECO build on its own extraction, sizes the driver of each pin within 3% of its slew
# or capacitance limit, repairs setup under 0.02 ns by sizing and buffers, puts a delay cell ahead of each
# endpoint whose hold slack is under the bar at any corner, times again and adds one more where the bar is
# still missed, up to four in a row, and routes only the nets that those cells touch. It stops with an error
# if its own extraction leaves a pin over a limit.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/port_skew.tcl
set ::clock_tree_built 1
load_stage $::env(HOLD_FROM)
set block [ord::get_db_block]

read_corner_spefs $::env(HOLD_SPEF_DIR)
load_constraints
report_timing_summary hold_before

# Endpoints under the bar at any corner, register data pins only
set bar 0.02
proc hold_ends {bar} {
    set ends {}
    foreach corner [timing_corners] {
        foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $bar] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path_end slack]
            puts [format "%-5s %-50s hold %+.4f ns" $corner $name $slack]
            if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
                dict set ends $name [list $pin $slack]
            }
        }
    }
    return $ends
}
set ends [hold_ends $bar]
set slew_margin 0.03
set electrical [electrical_pins $slew_margin]
puts "pins within [expr {round(100 * $slew_margin)}]% of their slew or capacitance limit: [llength $electrical]"
set setup_bar 0.02
set setup_before [sta::worst_slack -max]
if {![dict size $ends] && ![llength $electrical] && $setup_before >= $setup_bar} {
    file copy -force $::env(HOLD_FROM) $results/final.odb
    file copy -force [file rootname $::env(HOLD_FROM)].def $results/final.def
    set handle [open $reports/hold_cells.txt w]
    puts $handle "nothing to fix: final.odb and final.def copied unchanged"
    close $handle
    puts "nothing to fix: [file tail $::env(HOLD_FROM)] copied unchanged"
    exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The resizer legalizes each new cell through the detailed placer, whose grid a first detailed_placement sets up
detailed_placement

# Size the drivers of pins near their slew or capacitance limit on the routed wires, then time hold again
if {[llength $electrical]} {
    size_electrical_drivers $slew_margin
    set ends [hold_ends $bar]
}

# Repair setup that the ECO stage's routing lost. On the fifteenth pass its routing left the enable of
# write steering's held gate at -0.642 ns (slow) behind a sg13g2_buf_8 on 0.498 pF, after +0.034 ns before
# routing. Buffers are allowed, since sizing cannot shorten a wire; their nets are timed without wire until
# they are routed below.
if {[sta::worst_slack -max] < $setup_bar} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap,buffer
    puts [format "setup after the repair, before routing: %+.3f ns (%+.3f ns before)" [sta::worst_slack -max] $setup_before]
    set ends [hold_ends $bar]
}
# The kit's longest delay cell goes ahead of an endpoint that misses by more than 0.1 ns, its shortest ahead
# of the others
set short_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
set long_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set count 0
for {set round 1} {$round <= 4 && [dict size $ends]} {incr round} {
    dict for {name end} $ends {
        lassign $end pin slack
        if {[get_property $pin direction] ne "input"} {
            utl::error FLW 54 "hold endpoint $name is not an input pin"
        }
        set cell hold_patch_[incr count]
        insert_buffer -buffer_cell [expr {$slack < -0.1 ? $long_cell : $short_cell}] -load_pins $pin \
            -location [pin_xy $pin] -buffer_name $cell -net_name ${cell}_net
    }
    puts "hold patch round $round: [dict size $ends] delay cells"
    set ends [hold_ends $bar]
}
foreach corner [timing_corners] {
    puts [format "after %d delay cells, before routing: %-5s setup %+.3f ns, hold %+.3f ns" $count $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Legalize the new and resized cells alone, then route every net on them again
set new {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $new {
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
puts "cells added or resized: [llength $new], nets to route again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/hold_drc.rpt -verbose 1 -droute_end_iter 10
set markers [marker_count $reports/hold_drc.rpt]
set antennas [check_antennas -report_file $reports/hold_antenna.txt]
puts "hold patch routing: markers $markers, antenna nets $antennas"

# Diodes where the new wires break the antenna rules, and the router again, for up to two rounds
for {set round 1} {$round <= 2 && $antennas} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/hold_drc.rpt -verbose 1 -droute_end_iter 10
    set markers [marker_count $reports/hold_drc.rpt]
    set antennas [check_antennas -report_file $reports/hold_antenna_$round.txt]
    puts "hold patch antenna round $round: markers $markers, antenna nets $antennas"
}
if {$markers || $antennas} {
    utl::error FLW 55 "hold patch left $markers router markers and $antennas antenna nets"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
set handle [open $reports/hold_cells.txt w]
puts $handle "delay cells added $count at endpoints under $bar ns of hold"
puts $handle "drivers sized or buffered for [llength $electrical] pins within [expr {round(100 * $slew_margin)}]% of their slew or capacitance limit"
puts $handle [format "setup on the ECO build's extraction %+.3f ns, repaired where under %.2f ns" $setup_before $setup_bar]
close $handle

# Time the result on fresh parasitics
extract_both_corners $results/hold.spef
report_timing_summary hold
set handle [open $reports/hold_port_skew.txt w]
puts $handle "after the hold patch, on its extraction"
close $handle
report_port_offsets 0.5 $reports/hold_port_skew.txt
puts [exec cat $reports/hold_port_skew.txt]

# Stop if the routed patch leaves a pin over its slew or capacitance limit
set left [electrical_pins 0.0]
if {[llength $left]} {
    utl::error FLW 56 "hold patch left [llength $left] pins over their slew or capacitance limit: [join $left {, }]"
}
puts "pins over their slew or capacitance limit after the hold patch: 0"
