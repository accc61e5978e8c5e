# Scan chain stitching
source $::env(FLOW_DIR)/common.tcl
load_stage $results/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Print names without their escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "$master [plain [$inst getName]]" $inverted]
        }
    }
    return [list none $inverted]
}

# Chains on each clock, in port order: the core clock's first, then the ring clock's
set chains_of {clk 15 ring_clk 1}
set chain_count 16

# Sort the scan flops by clock, and stop on any other clock or an inverted one
set flops_of [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        utl::error FLW 60 "[plain [$inst getName]] already has a scan input"
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {![dict exists $flops_of $root] || $inverted} {
        utl::error FLW 61 "[plain [$inst getName]] is clocked from $root[expr {$inverted ? ", inverted" : ""}]"
    }
    dict lappend flops_of $root $inst
}
dict for {clock flops} $flops_of {
    puts "[llength $flops] scan flops on $clock"
}

# Pair each synchronizer's first stage with its second, which follows it on the chain, so that
# the first stage feeds nothing but the second in either mode
set follower {}
dict for {clock flops} $flops_of {
    foreach inst $flops {
        if {[regexp {^(.*_sync[^/]*)/stage_1_reg$} [plain [$inst getName]] -> prefix]} {
            set second [$block findInst [string map {/ \\/} $prefix]\\/stage_2_reg]
            if {$second eq "NULL" || $second ni $flops} {
                utl::error FLW 62 "no second stage on $clock beside $prefix/stage_1_reg"
            }
            dict set follower $inst $second
        }
    }
}
set followers [dict values $follower]
puts "[dict size $follower] synchronizer first stages, each followed by its second stage"

# Centre of a cell in um
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Order a lane of flops in a serpentine of rows, north or south, with the row height that
# gives the shortest path
proc serpentine {items north} {
    set best ""
    foreach height {5 10 20 40 80} {
        set rows {}
        foreach item $items {
            lassign $item x y
            set row [expr {int($y / $height)}]
            if {!$north} {
                set row [expr {-$row}]
            }
            lappend rows [list $row [expr {$row % 2 ? -$x : $x}] {*}$item]
        }
        set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
        set length 0.0
        set previous ""
        set order {}
        foreach row $rows {
            set item [lrange $row 2 end]
            if {$previous ne ""} {
                set length [expr {$length + abs([lindex $item 0] - [lindex $previous 0]) \
                    + abs([lindex $item 1] - [lindex $previous 1])}]
            }
            lappend order $item
            set previous $item
        }
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $order]
        }
    }
    return [lindex $best 1]
}

# The clock gate, or the clock port, that feeds a flop's clock pin through buffers and inverters
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return [plain [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Order a half column group by group: the groups in a serpentine of their centres, and the flops
# of each group in a serpentine of their own. Flops of one clock gate then follow each other, so
# that few shift paths run between branches of the tree that are clocked apart and need hold cells.
proc grouped_serpentine {items north} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [clock_group [[lindex $item 2] findITerm CLK]] $item
    }
    set centres {}
    dict for {group members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group 0]
    }
    set order {}
    foreach centre [serpentine $centres $north] {
        lappend order {*}[serpentine [dict get $groups [lindex $centre 2]] $north]
    }
    incr ::group_count [dict size $groups]
    return $order
}
set group_count 0

# Cut each clock's flops into columns of equal length from west to east. Each chain runs north
# through the west half of its column and back south through the east half, so that both of
# its ends lie near the south edge, where the scan pins are.
set chains {}
set clock_of {}
dict for {clock count} $chains_of {
    set items {}
    set total 0
    foreach inst [dict get $flops_of $clock] {
        if {$inst in $followers} {
            continue
        }
        set weight [expr {[dict exists $follower $inst] ? 2 : 1}]
        lappend items [list {*}[centre $inst] $inst $weight]
        incr total $weight
    }
    set items [lsort -real -index 0 $items]
    set column 0
    set taken 0
    set columns {}
    foreach item $items {
        if {$taken >= ($column + 1) * $total / double($count) && $column < $count - 1} {
            incr column
        }
        dict lappend columns $column $item
        incr taken [lindex $item 3]
    }
    foreach items [dict values $columns] {
        set half [expr {[llength $items] / 2}]
        set order [concat [grouped_serpentine [lrange $items 0 [expr {$half - 1}]] 1] \
            [grouped_serpentine [lrange $items $half end] 0]]
        set chain {}
        foreach item $order {
            set inst [lindex $item 2]
            lappend chain $inst
            if {[dict exists $follower $inst]} {
                lappend chain [dict get $follower $inst]
            }
        }
        lappend chains $chain
        lappend clock_of $clock
    }
}
if {[llength $chains] != $chain_count} {
    utl::error FLW 63 "[llength $chains] chains formed, not $chain_count"
}
puts "chains formed from $group_count runs of flops under one clock gate or port each"

# Find where the scan enable leaves its input buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm X] getNet]
    }
}

# Collect the pins on the south edge, whose places the scan pins must keep clear of
set die [$block getDieArea]
set taken_x {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            lappend taken_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
    }
}
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pin_size [list [expr {[$pin_box dx] / double($units)}] [expr {[$pin_box dy] / double($units)}]]
set pitch 0.48
set die_width [expr {[$die dx] / double($units)}]

# Put a pin on the south edge at the track nearest to x that lies two tracks from any other
proc place_scan_pin {name x} {
    set track [expr {round($x / $::pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set position [expr {$candidate * $::pitch}]
            if {$position < 20.0 || $position > $::die_width - 20.0} {
                continue
            }
            set clear 1
            foreach other $::taken_x {
                if {abs($other - $position) < 2 * $::pitch - 0.01} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                place_pin -pin_name $name -layer Metal2 -location [list $position 0] \
                    -pin_size $::pin_size -force_to_die_boundary -placed_status
                lappend ::taken_x $position
                return $position
            }
        }
    }
    utl::error FLW 64 "no free place on the south edge for $name"
}

# Stitch each chain from its input buffer through its flops to its output buffer
set buffer [$db findMaster sg13g2_buf_1]
set core_bottom [[$block getCoreArea] yMin]
set report [open $reports/scan_chains.txt w]
set order_file [open $results/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
puts $report [format "%-5s %-8s %6s %10s %10s %10s  %s" chain clock flops "wire um" "in x um" "out x um" "first and last flop"]
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [lindex $clock_of $chain]

    # Move the pins to the south ends of the chain
    set in_x [place_scan_pin "scan_in\[$chain\]" [lindex [centre [lindex $flops 0]] 0]]
    set out_x [place_scan_pin "scan_out\[$chain\]" [lindex [centre [lindex $flops end]] 0]]

    # Buffer the scan input
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inst [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $link
    $inst setLocation [expr {round($in_x * $units)}] $core_bottom
    $inst setPlacementStatus PLACED

    # Chain the flops, Q to the next SCD
    lassign [centre [lindex $flops 0]] x1 y1
    lassign [centre [lindex $flops end]] x2 y2
    set core_y [expr {$core_bottom / double($units)}]
    set wire [expr {abs($x1 - $in_x) + $y1 - $core_y + abs($x2 - $out_x) + $y2 - $core_y}]
    set previous ""
    set position 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $link
        [$flop findITerm SCE] connect $scan_enable
        set q [$flop findITerm Q]
        set link [$q getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $q connect $link
        }
        if {$previous ne ""} {
            lassign [centre $previous] x1 y1
            lassign [centre $flop] x2 y2
            set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        puts $order_file "$chain\t$clock\t$position\t[plain [$flop getName]]"
        set previous $flop
        incr position
    }

    # Drive the scan output from the last flop through a buffer, in place of its tie cell
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            utl::error FLW 65 "scan_out\[$chain\] is driven by [plain [$tie getName]], not a tie cell"
        }
        $iterm disconnect
        set others 0
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                incr others
            }
        }
        if {!$others} {
            odb::dbInst_destroy $tie
        }
    }
    set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$inst findITerm A] connect $link
    [$inst findITerm X] connect $port_net
    $inst setLocation [expr {round($out_x * $units)}] $core_bottom
    $inst setPlacementStatus PLACED

    set total_wire [expr {$total_wire + $wire}]
    puts $report [format "%-5d %-8s %6d %10.0f %10.2f %10.2f  %s ... %s" $chain $clock [llength $flops] $wire \
        $in_x $out_x [plain [[lindex $flops 0] getName]] [plain [[lindex $flops end] getName]]]
}
puts $report [format "%-14s %6d %10.0f" total [llength [concat {*}$chains]] $total_wire]
close $order_file

# List the synchronizer pairs and where they sit
puts $report "\nsynchronizer first stages and the flop after each"
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set flops [lindex $chains $chain_index]
    foreach first [dict keys $follower] {
        set at [lsearch -exact $flops $first]
        if {$at >= 0} {
            puts $report [format "  chain %2d position %4d  %s -> %s" $chain_index $at [plain [$first getName]] \
                [plain [[lindex $flops [expr {$at + 1}]] getName]]]
        }
    }
}
close $report
puts [exec cat $reports/scan_chains.txt]

# Buffer the scan enable and the longer links, size the scan enable tree to its bound, then
# legalize the new cells
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on any endpoint that the chains left without a check. check_setup also names the scan
# enable pins, which only the bound from the scan_en port times, so a pin with a finite slack is kept.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems {}
set bounded 0
foreach line [split [utl::teeStringEnd] \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
        continue
    }
    set slash [string last / $name]
    set pattern [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1 && [get_property $pin slack_max] < 1e10} {
        incr bounded
        continue
    }
    lappend problems $line
}
puts "$bounded endpoints timed by a bound alone"
if {[llength $problems]} {
    utl::error FLW 66 "timing setup is incomplete after stitching:\n[join $problems \n]"
}

estimate_parasitics -placement
report_design_area
report_timing_summary stitch
write_db $results/stitch.odb
