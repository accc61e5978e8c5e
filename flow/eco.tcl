# Timing, electrical and clock-slew ECO on the routed design
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/port_skew.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]

# Time on the parasitics of the database it starts from, extracted in a session of their own (ECO_SPEF_DIR),
# since an extraction in this session leaves wires that the router then refuses (DRT-1010)
read_corner_spefs $::env(ECO_SPEF_DIR)
load_constraints

report_timing_summary eco_before

# Leave a database that sign-off would pass as it is: copy it, with its DEF, and stop
set reasons {}
foreach corner [timing_corners] {
    if {[sta::worst_slack -corner $corner -max] < 0} {
        lappend reasons "setup at $corner"
    }
    if {[sta::worst_slack -corner $corner -min] < 0} {
        lappend reasons "hold at $corner"
    }
}
set over [llength [electrical_pins 0.0]]
if {$over} {
    lappend reasons "$over pins over their slew or capacitance limit"
}
set wide [llength [wide_clock_nets 8]]
if {$wide} {
    lappend reasons "$wide clock tree nets over 8 loads"
}
set slow_clocks [llength [slow_clock_pins 0.16]]
if {$slow_clocks} {
    lappend reasons "$slow_clocks clock pins over 0.16 ns"
}
set port_skew_file $reports/eco_port_skew.txt
set handle [open $port_skew_file w]
puts $handle "before the ECO, on [file tail $::env(ECO_FROM)]"
close $handle
set skewed [report_port_offsets 0.5 $port_skew_file]
if {[llength $skewed]} {
    lappend reasons "port registers over 0.5 ns from the mean in [join $skewed {, }]"
}
set marker_report [file join [file dirname $::env(ECO_FROM)] reports route_drc.rpt]
set markers [marker_count $marker_report]
if {$markers} {
    lappend reasons "$markers router markers"
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    lappend reasons "$antenna_nets nets over the antenna ratio"
}
if {![llength $reasons]} {
    file copy -force $::env(ECO_FROM) $results/final.odb
    file copy -force [file rootname $::env(ECO_FROM)].def $results/final.def
    set handle [open $reports/eco_cells.txt w]
    puts $handle "nothing to fix: final.odb and final.def copied unchanged"
    close $handle
    puts "nothing to fix: [file tail $::env(ECO_FROM)] copied unchanged"
    exit
}
puts "to fix: [join $reasons {, }]"

# Note each cell's master and place, and each net's pins, to find what the edits touch
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
remove_fillers
set before [snapshot]

# Delay the clock gates of each link whose port registers come early (flow/port_skew.tcl). The resizer
# legalizes each new buffer through the detailed placer, whose grid a first detailed_placement sets up.
global_route -start_incremental
detailed_placement
set port_skew_buffers [delay_early_links 0.05 8]

# Clock leaves whose far sinks see a slow edge (sign-off holds clock pins to 150 ps at the typical
# corner). The slow corner's slew is compared with 0.16 ns: on these wires it reads 1.17 times the typical
# corner's (452 against 386 ps on the third pass's worst pin), so 0.16 ns slow is about 137 ps typical.
split_slow_clock_leaves 0.16 eco_leaf

# Size up the driver of every pin over its slew or capacitance limit. The resizer's repair_design is
# not used here: it counts antenna diodes as fanout, which sign-off does not, and on the sixth pass
# its fanout buffers (buf_1 on 0.41 pF once routed) took setup from +0.049 to -2.377 ns, since new
# nets have no parasitics until they are routed.
size_electrical_drivers 0.0

# Buffer the loads of each driver output still over its limit, which has no larger drive. On the eighth
# pass u_splitter/parent_set_id[8]_reg (sdfrbpq_2, the largest scan flop with a reset) drove 14 loads
# over its capacitance limit. The buffer goes to the pin's own place, not the cell's centre: on the
# twelfth pass a buffer for an SRAM's B_DOUT[31] was put at the macro's centre and legalized 350 um from
# the pin, which left the pin at 73 fF against 64. The cells around that place may move to make room.
proc pin_place {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [pin_xy $pin]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

set load_places {}
foreach name [electrical_pins 0.0] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    set buffer load_buffer_[incr load_buffers]
    set place [pin_place $pin]
    lappend load_places $place
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -load_pins $loads \
        -location $place -buffer_name $buffer -net_name ${buffer}_net
    puts "buffered [llength $loads] loads of $name with $buffer at $place"
}
puts "pins over their slew or capacitance limit after the load buffers: [llength [electrical_pins 0.0]]"

# Repair setup and hold, holding every other cell where it is. Setup is repaired by sizing and pin
# swaps unless ECO_SETUP_MOVES names more moves: on the third pass, sizing alone took setup from
# -1.307 to +0.047 ns on sign-off's parasitics, while the 357 cells that buffering, a hold margin of
# 0.1 ns and the leaf split added left 42 router markers. Hold keeps 0.03 ns in hand. With 0.06 on the tenth pass
# (15 hold cells) setup at the slow corner read -0.383 ns after routing; the hold patch stage (flow/eco_hold.tcl)
# mends what is left on the routed result instead.
set setup_moves [expr {[info exists ::env(ECO_SETUP_MOVES)] ? $::env(ECO_SETUP_MOVES) : "sizeup,swap"}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence $setup_moves

# Buffer where sizing has left a miss. On the seventh pass the kit's largest nor3 (nor3_2) drove the
# entry clock gate of the target-out queue over 0.08 pF and stayed at -0.054 ns after sizing.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap,buffer
}
# Delay the clock pin of each clock gate whose enable still misses setup, by delay cells in series ahead of
# it, while the paths from the registers below the gate keep 0.5 ns. On the eleventh pass the enable of write
# steering's output gate came from the child live map in band C and missed by 0.65 ns after sizing, with
# 3.8 ns of setup from the gate's 145 registers. The hold repair below mends the paths into them.
set gate_delays 0
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set enable [get_pins [get_full_name $gate]/GATE]
    if {[get_property $enable slack_max] >= 0} {
        continue
    }
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set registers [get_cells -of_objects [gate_register_pins [$block findInst [string map {/ \\/} [get_full_name $gate]]]]]
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {
        set slack [get_property $enable slack_max]
        set path [lindex [find_timing_paths -from $registers -path_delay max -group_path_count 1] 0]
        set spare [expr {$path eq "" ? 1.0e3 : [get_property $path slack]}]
        if {$slack >= 0.02 || $spare < 0.5} {
            break
        }
        set name gate_delay_[incr gate_delays]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $clock_pin \
            -location [pin_xy $clock_pin] -buffer_name $name -net_name ${name}_net
        puts "delayed [get_full_name $clock_pin] by $name ($cell), enable slack [format %.3f $slack] ns before"
    }
    puts "enable [get_full_name $enable]: slack [format %.3f [get_property $enable slack_max]] ns"
}

set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.03
set_dont_use $delay_cells

# Feed the port gate of each link whose port registers come late from a higher tree level, with 0.05 ns
# kept from sign-off's 0.5 (flow/port_skew.tcl), and copy the driver of each clock tree net over 8 loads
# (flow/clock_fanout.tcl). Both edit the database by hand, after which the resizer refuses to insert a buffer
# until the parasitics are estimated again ([ERROR EST-0104] on the clock tree stage's database), so they
# come after the timing repairs, and the placement estimate is taken only if they changed a net. The nets
# whose pins change are routed again below.
set rewired [advance_late_links 0.45 3 eco_port_early]
lappend rewired {*}[split_wide_clock_nets 8 eco_clock_fanout]
if {[llength $rewired]} {
    estimate_parasitics -placement
}

# Count what the repairs added
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set hold_added [llength [lsearch -all -inline $added hold*]]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set handle [open $reports/eco_cells.txt w]
puts $handle "cells resized $resized"
puts $handle "cells added [llength $added]"
puts $handle "hold cells added $hold_added"
puts $handle "port skew buffers added $port_skew_buffers"
puts $handle "port skew tree levels taken $::port_skew_levels, early port register buffers $::port_early_buffers"
puts $handle "clock drivers copied for fanout [llength [lsearch -all -inline $added eco_clock_fanout_*]]"
puts $handle "clock gate delay cells added $gate_delays"
close $handle
puts [exec cat $reports/eco_cells.txt]
# Hold every unchanged cell but those within 20 um of a load buffer's place, and let new and resized
# cells find a legal place with a site to spare on each side. A resized cell held in place overlapped
# its neighbour on the sixth pass and left a Metal2 spacing marker that no routing round removed.
set locked {}
set moved {}
set units [$block getDbUnitsPerMicron]
set free_reach [expr {20.0 * $units}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        set near_load 0
        set box [$inst getBBox]
        foreach place $load_places {
            lassign $place x y
            if {abs(($x * $units) - ([$box xMin] + [$box xMax]) / 2.0) < $free_reach &&
                abs(($y * $units) - ([$box yMin] + [$box yMax]) / 2.0) < $free_reach} {
                set near_load 1
                break
            }
        }
        if {[$inst getPlacementStatus] eq "PLACED" && !$near_load} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        lappend moved [get_cells [string map {\\ ""} $name]]
    }
}
if {[llength $moved]} {
    set_placement_padding -instances $moved -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new, resized or moved cell, so that they are routed again
set touched {}

# Route again, without a non-default rule, every net that a marker of the router's last report
# names: in the third pass all were Metal2 spacing between one clock net, whose tree rule doubles
# its spacing, and two signal nets at one spot of the middle channel
if {[file exists $marker_report]} {
    foreach name [marker_nets $marker_report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 42 "router marker names net $name, which the database does not hold"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "[$net getName] loses its non-default rule"
            $net setNonDefaultRule NULL
        }
        dict set touched [$net getName] $net
    }
}
puts "nets named by router markers: [dict size $touched]"

# Nets whose pins the port skew and fanout steps moved, which no cell change names
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "cells changed: [expr {[llength [$block getInsts]] - [dict size $before]}] added, nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the touched nets, mend antennas, and fill again
set route_options [list \
    -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 10]
detailed_route {*}$route_options

# Give each pin that is still over the antenna ratio after a round of diodes a buf_8 beside it. On the
# seventh pass a diode went in on each of six rounds for net30156, and its Metal2 still read 325.85
# against 200 at a flip-flop's D input (gate area 0.23 um2), since the router joined no diode to that
# pin's Metal2. The buffer's input (0.73 um2) takes the same wire at under half the limit, and its
# output drives the pin over a short wire.
proc buffer_antenna_pins {report} {
    set block [ord::get_db_block]
    set pins {}
    set pin ""
    foreach line [split [exec cat $report] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ ""} $name]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin 1
        }
    }
    if {![dict size $pins]} {
        utl::error FLW 48 "no pin over the antenna ratio found in $report"
    }
    set new {}
    global_route -start_incremental
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set buffer [format "antenna_buffer_%d" [incr ::antenna_buffers]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -load_pins $pin \
            -location [pin_xy $pin] -buffer_name $buffer -net_name ${buffer}_net

        # Find the buffer by the pin's new driver, since the resizer may add to the names it is given
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        puts "buffered $name behind [get_full_name $cell]"
        set inst [sta::sta_to_db_inst $cell]
        lappend new $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    # Legalize the buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
}
set ::antenna_buffers 0

# Mend antennas, and route again while markers remain
for {set round 1} {$round <= 4} {incr round} {
    set markers [marker_count $reports/eco_drc.rpt]
    set antennas [check_antennas -report_file $reports/eco_antenna_$round.txt]
    puts "eco routing round $round: markers $markers, antenna nets $antennas"
    if {$markers == 0 && $antennas == 0} {
        break
    }
    if {$antennas && $round == 1} {
        repair_antennas sg13g2_antennanp -iterations 1
    } elseif {$antennas} {
        buffer_antenna_pins $reports/eco_antenna_$round.txt
    }

    # Take up the wires of the nets that a marker names, which the router left in place through all of its
    # iterations on the sixth pass, and route them afresh
    if {$markers} {
        global_route -start_incremental
        foreach name [marker_nets $reports/eco_drc.rpt] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                puts "routing [$net getName] again"
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    detailed_route {*}$route_options
}

# Take the padding off the new and resized cells before the final check. Their neighbours stay locked
# while they are legalized, so in the thirteenth pass 10 of 14 hold buffers ended beside one, and the
# router had already reached every pin with no marker.
if {[llength $moved]} {
    set_placement_padding -instances $moved -left 0 -right 0
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def

# Time the result on fresh parasitics
extract_both_corners $results/eco.spef
report_timing_summary eco
set handle [open $port_skew_file a]
puts $handle "after the ECO, on its extraction"
close $handle
report_port_offsets 0.5 $port_skew_file
puts [exec cat $port_skew_file]
puts "clock tree nets over 8 loads after the ECO: [llength [wide_clock_nets 8]]"
