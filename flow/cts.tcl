# Clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/port_skew.tcl
source $::env(FLOW_DIR)/clock_spread.tcl
load_stage $results/$::env(CTS_FROM).odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_plan $::env(SRAM_CLOCK)
set sram_lead 1.0

# Collect every SRAM clock pin, BIST clocks included
set sram_clocks {}
foreach {table macro} [find_macros] {
    foreach iterm [$macro getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_clocks $table $iterm
        }
    }
}
set clock_net [[lindex [dict get $sram_clocks volume_table] 0] getNet]

# Take the SRAM clock pins off the net, so that the tree balances only the registers
if {$sram_plan eq "early"} {
    dict for {table iterms} $sram_clocks {
        foreach iterm $iterms {
            $iterm disconnect
        }
    }
}

# Build the tree. Liberty's fanout limit of 8 binds the leaves and every buffer. The tree keeps the
# LEF's spacing, because every router marker of the third and fifth passes sat beside a root net
# with the tool's double-spacing rule in the middle channel.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Shrink the inner links of the delay chains (flow/clock_spread.tcl)
shrink_delay_chains 60

# Copy the driver of each tree net that still has more than 8 loads (flow/clock_fanout.tcl)
split_wide_clock_nets 8 clock_fanout
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock each SRAM ahead of the registers around it. A buffer beside its clock pins is fed from the
# nearest ungated tree net whose driver is early enough, which covers the data inputs' hold time without
# delay cells and lends the same time to the read path.
if {$sram_plan eq "early"} {
    sta::worst_slack_cmd max
    set mean [dict get [mean_register_latency] slow]
    set buffer_delay 0.25
    set target [expr {$mean - $sram_lead - $buffer_delay}]
    puts [format "mean register latency %.3f ns, SRAM buffers fed at %.3f ns or earlier" $mean $target]

    # Walk the tree down from the clock port through buffers only, so that no gated net is taken
    set candidates {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                lappend next $output
                set loads [expr {[llength [$output getITerms]] - 1}]
                set latency [dict get [pin_latency [get_pins [$inst getName]/A]] slow]
                if {$loads < 8 && $latency <= $target} {
                    lappend candidates [list $output [$inst getLocation] $latency]
                }
            }
        }
        set nets $next
    }
    puts "ungated tree nets early enough to feed an SRAM: [llength $candidates]"

    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    dict for {table iterms} $sram_clocks {
        set x_sum 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set x [expr {$x_sum / [llength $iterms]}]
        set macro [[lindex $iterms 0] getInst]
        set macro_box [$macro getBBox]
        set halo_dbu [expr {round(($halo + 2.0) * $units)}]
        set y [expr {[$macro getOrient] eq "MX" ? [$macro_box yMax] + $halo_dbu : [$macro_box yMin] - $halo_dbu}]

        # Pick the early net with room for one more load that is nearest in place and in time,
        # counting each nanosecond of extra lead as a millimetre of wire
        set best ""
        set best_cost 1e18
        foreach candidate $candidates {
            lassign $candidate net location latency
            if {[llength [$net getITerms]] > 8} {
                continue
            }
            lassign $location cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            set cost [expr {$distance + 1000.0 * $units * ($target - $latency)}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 30 "no tree net early enough and with room to feed the clock of $table"
        }
        lassign $best feed location latency

        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$table]
        set net [odb::dbNet_create $block sram_clock_$table]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%-18s fed from %-28s latency %.3f ns, %.0f um away" $table [$feed getName] $latency \
            [expr {$best_distance / double($units)}]]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Time the ports from the registers' mean arrival now that the tree exists
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Build the tree below each gate whose few registers lie far apart, where the tree builder left one
# leaf net, so that the far groups get a buffer of their own. The limit is 0.12 ns at the slow corner,
# under global route's 0.14, because placement parasitics read lower: a first try split at 0.14 here
# and global route still found 98 pins over 0.14.
split_slow_clock_leaves 0.12 leaf_split
detailed_placement
estimate_parasitics -placement
puts "clock pins over 0.12 ns (slow) after the split: [llength [slow_clock_pins 0.12]]"

# Feed the port gate of each link whose port registers come late from a higher tree level, delaying its
# earliest port registers where needed (flow/port_skew.tcl). Routing makes far leaves later than placement
# parasitics show: on the layout of 552d321 the latest west port register read +0.510 ns here and
# +0.638 ns on the final database, so the window here is 0.35 ns against sign-off's 0.5.
advance_late_links 0.35 3 cts_port_early
detailed_placement
estimate_parasitics -placement
report_clock_arrivals cts_tree
report_timing_summary cts_tree

# Record the SRAM inputs' hold before repair
set sram_inputs {}
foreach macro [dict values [find_macros]] {
    lappend sram_inputs {*}[get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"]
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -to $sram_inputs -group_path_count 5 -format end \
        >> $reports/cts_tree_sram_hold.txt
}

# Repair slew and setup, then hold with a margin at both corners. Delay cells are freed for hold only.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_dont_use $delay_cells
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_arrivals cts
report_timing_summary cts
# Count the hold cells, and those in chains that end at an SRAM input
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
}
set sram_hold_cells 0
foreach macro [dict values [find_macros]] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        while {[$iterm isInputSignal] && $net ne "NULL"} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} {
                break
            }
            incr sram_hold_cells
            set net [[$driver findITerm A] getNet]
        }
    }
}
set handle [open $reports/cts_cells.txt w]
puts $handle [format "SRAM clock plan %s, lead %.2f ns" $sram_plan $sram_lead]
puts $handle [format "hold cells %d (%.0f um2), %d of them at SRAM inputs" $hold_cells $hold_area $sram_hold_cells]
puts $handle [format "instances %d" [llength [$block getInsts]]]
puts $handle [format "clock tree nets over 8 loads %d" [llength [wide_clock_nets 8]]]
close $handle
puts [exec cat $reports/cts_cells.txt]

report_checks -corner slow -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.txt
report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $reports/cts_hold_ends.txt
write_db $results/cts.odb
