# Timing, electrical and clock-slew ECO on the routed design
# The typical corner is loaded too, since sign-off holds clock pins to 150 ps there and SRAM data pins to
# the typical Liberty's slew limit.
set ::env(TIMING_CORNERS) "slow typ fast"
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]

# Time on sign-off's parasitics where a run left them, else extract afresh
set spef_dir $::env(ECO_SPEF_DIR)
set spefs [dict create]
foreach corner [timing_corners] {
    set found [glob -nocomplain -directory $spef_dir *${corner}*.spef]
    if {[llength $found] == 1} {
        dict set spefs $corner [lindex $found 0]
    }
}
if {[dict size $spefs] == [llength [timing_corners]]} {
    dict for {corner path} $spefs {
        puts "timing the $corner corner on $path"
        read_spef -corner $corner $path
    }
} else {
    puts "no sign-off parasitics in $spef_dir, extracting"
    extract_both_corners $results/eco_extracted.spef
}
load_constraints
report_timing_summary eco_before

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

# Clock nets whose far sinks see a slow edge. In the third pass, sign-off found 105 clock pins over its
# 150 ps at the typical corner (386 ps worst). They sit on leaf nets of gated clocks whose few registers
# lie far apart (4 registers over 190 by 344 um on a 0.38 pF net), where the wire, not the driver, sets
# the edge. Each such net keeps the sinks near its driver; the others are grouped by distance, and each
# group gets a buffer at its centre, fed from the net.
# The slow corner's slew is compared with 0.16 ns: on these wires it reads 1.17 times the typical
# corner's (452 against 386 ps on the worst pin), so 0.16 ns slow is about 137 ps typical.
set clock_slew_limit 0.16
set group_reach 30.0
set near_driver 40.0
set units [$block getDbUnitsPerMicron]
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
set slow_nets [dict create]
set slow_pins 0
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
        continue
    }
    incr slow_pins
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] $net
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
set leaf_buffers 0
dict for {name net} $slow_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [pin_xy $driver] dx dy
    # Farthest sink first, each with the free sinks within reach of it
    set far {}
    foreach iterm $sinks {
        lassign [pin_xy $iterm] x y
        lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    set far [lsort -real -decreasing -index 0 $far]
    set taken {}
    set index 0
    foreach seed $far {
        lassign $seed distance sx sy seed_iterm
        if {[dict exists $taken $seed_iterm] || $distance <= $near_driver} {
            continue
        }
        set group {}
        foreach other $far {
            lassign $other - x y iterm
            if {![dict exists $taken $iterm] && abs($x - $sx) + abs($y - $sy) <= $group_reach} {
                lappend group [list $x $y $iterm]
                dict set taken $iterm 1
            }
        }
        set cx 0.0
        set cy 0.0
        foreach member $group {
            set cx [expr {$cx + [lindex $member 0]}]
            set cy [expr {$cy + [lindex $member 1]}]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set base [string map {/ _ \\ "" \[ _ \] _ . _} $name]
        set buffer [odb::dbInst_create $block $buffer_master eco_leaf_${index}_$base]
        set leaf [odb::dbNet_create $block eco_leaf_${index}_$base]
        $leaf setSigType CLOCK
        $buffer setLocation [expr {round($cx * $units)}] [expr {round($cy * $units)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        incr index
        incr leaf_buffers
    }
    if {$index} {
        incr split
    }
}
puts "clock pins over $clock_slew_limit ns (slow): $slow_pins on [dict size $slow_nets] nets, nets split: $split, leaf buffers: $leaf_buffers"

# Add electrical, setup and hold fixes, holding every other cell where it is
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1
set_dont_use $delay_cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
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
set marker_report [file join [file dirname $::env(ECO_FROM)] reports route_drc.rpt]
if {[file exists $marker_report]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $marker_report]] {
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
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def

# Time the result on fresh parasitics
extract_both_corners $results/eco.spef
report_timing_summary eco
