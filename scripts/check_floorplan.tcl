# Floorplan and scan check
# Usage: openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB and START_ODB in the environment

set passed 0
set failed 0
set open 0
proc result {verdict item text} {
    puts [format "%-4s %-18s %s" $verdict $item $text]
    switch $verdict {
        PASS { incr ::passed }
        FAIL { incr ::failed }
        OPEN { incr ::open }
    }
}

# Targets
set target_utilization 50.0
set utilization_tolerance 3.0
set halo 10.0
set least_channel 180.0
set taps_per_rail 5
set chains 16
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set orientation_of {
    extent_bank_0 R0 extent_bank_1 R0 extent_bank_2 MX extent_bank_3 MX
    volume_table R0 parent_table_lo R0 parent_table_hi MX child_list MX
    child_table_lo R0 completion_table R0 child_table_hi MX parent_list MX
}

foreach variable {PLACED_ODB START_ODB} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL setup              $variable names no database"
        exit 1
    }
}

# Starting utilization, from the database after scan replacement
puts "reading $::env(START_ODB)"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_ODB)
set block [[$start getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set text [format "%.1f%% of the core after scan replacement, target %.0f%%" $utilization $target_utilization]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}] utilization $text

# Placed database, or the stitched one beside it once the chains are stitched
set placed $::env(PLACED_ODB)
set stitched [file join [file dirname $placed] stitch.odb]
if {[file tail $placed] eq "place.odb" && [file exists $stitched]} {
    if {[file mtime $stitched] < [file mtime $placed]} {
        result FAIL stitched "$stitched is older than $placed, so the chains are out of date"
    } else {
        set placed $stitched
    }
}
puts "reading $placed"
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::units)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {[$die dx] / double([$die dy])}]
set text [format "die %.2f x %.2f um, width to height %.4f" [um [$die dx]] [um [$die dy]] $ratio]
result [expr {abs($ratio - 0.75) < 0.0005 ? "PASS" : "FAIL"}] outline $text

# Find the macros by master and table
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set found ""
    foreach table [dict keys $orientation_of] {
        if {[regexp "(^|\[/._\])${table}(\[/._\]|\$)" $name]} {
            set found $table
        }
    }
    if {$found eq ""} {
        result FAIL macros "$name belongs to no table"
    } else {
        dict set macros $found $inst
    }
}
set missing [lmap table [dict keys $orientation_of] {expr {[dict exists $macros $table] ? [continue] : $table}}]
result [expr {[llength $missing] ? "FAIL" : "PASS"}] macros \
    "[dict size $macros] of 12 tables found[expr {[llength $missing] ? ", missing $missing" : ""}]"

# Halos: each macro's halo box clear of other macros, rows and cells, and inside the core
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set bad {}
dict for {table inst} $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $units)}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        lappend bad "$table halo leaves the core"
    }
    dict for {other other_inst} $macros {
        set other_box [$other_inst getBBox]
        if {$other ne $table && [$other_box xMin] < $x2 && [$other_box xMax] > $x1
                && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
            lappend bad "$other inside the halo of $table"
        }
    }
    foreach row $rows {
        if {[$row xMin] < $x2 && [$row xMax] > $x1 && [$row yMin] < $y2 && [$row yMax] > $y1} {
            lappend bad "a row enters the halo of $table"
            break
        }
    }
    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL" || [um [$halo_box xMin]] < $halo || [um [$halo_box yMin]] < $halo
            || [um [$halo_box xMax]] < $halo || [um [$halo_box yMax]] < $halo} {
        lappend bad "$table has no ${halo} um halo in the database"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict for {table macro} $macros {
        set macro_box [$macro getBBox]
        set margin [expr {round($halo * $units)}]
        if {[$box xMin] < [$macro_box xMax] + $margin && [$box xMax] > [$macro_box xMin] - $margin
                && [$box yMin] < [$macro_box yMax] + $margin && [$box yMax] > [$macro_box yMin] - $margin} {
            lappend bad "cell [$inst getName] inside the halo of $table"
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] halos \
    [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "$halo um kept around all [dict size $macros] macros"}]

# Orientation: R0 above a band or MX below one, with rows just beyond the pin edge
set bad {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {table inst} $macros {
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ne [dict get $orientation_of $table]} {
        lappend bad "$table is $orientation, not [dict get $orientation_of $table]"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gap [expr {round($halo * $units) + $row_height}]
    set y [expr {$orientation eq "R0" ? [$box yMin] - $gap : [$box yMax] + $gap}]
    set facing 0
    foreach row $rows {
        if {$x >= [$row xMin] && $x <= [$row xMax] && $y >= [$row yMin] && $y <= [$row yMax]} {
            set facing 1
        }
    }
    if {!$facing} {
        lappend bad "$table ($orientation) faces no logic rows beyond its pin edge"
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] orientation \
    [expr {[llength $bad] ? [join $bad "; "] : "every macro in R0 above or MX below the band it faces"}]

# Middle channel between the west and east macro columns
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
dict for {table inst} $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } elseif {[$box xMin] >= $middle} {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    } else {
        set west_edge $middle
        set east_edge $middle
    }
}
set channel [um [expr {$east_edge - $west_edge}]]
result [expr {$channel >= $least_channel ? "PASS" : "FAIL"}] channel \
    [format "%.1f um between the macro columns, at least %.0f um" $channel $least_channel]

# Bands between the macro rows, as the pins see them at the edges
proc band {above below} {
    set low {}
    foreach table $below {
        lappend low [[[dict get $::macros $table] getBBox] yMax]
    }
    set high {}
    foreach table $above {
        lappend high [[[dict get $::macros $table] getBBox] yMin]
    }
    return [list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]]
}
set band_b [band {volume_table parent_table_lo} {parent_table_hi child_list}]
set band_c [band {child_table_lo completion_table} {child_table_hi parent_list}]

# Pin sides for each interface, and signal pins on Metal2 to Metal5 only
set rules {
    {hi_*} west B {ho_*} west C {to_*} east B {ti_*} east C
    {ring_*} south - {clk} south - {rst_n} south - {test_mode} south - {scan_en} south - {scan_*} south -
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge band_name} $rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $band_name]
            break
        }
    }
    if {$rule eq ""} {
        lappend bad "$name has no rule"
        continue
    }
    lassign $rule edge band_name
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr counted
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} {
                lappend bad "$name on $layer"
            }
            set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}]]
            if {![dict get $on_edge $edge]} {
                lappend bad "$name not on the $edge edge"
                continue
            }
            if {$band_name ne "-"} {
                lassign [set band_[string tolower $band_name]] low high
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y < $low || $y > $high} {
                    lappend bad [format "%s at %.1f um, outside band %s (%.1f to %.1f um)" $name [um $y] $band_name [um $low] [um $high]]
                }
            }
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] pins \
    [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 4] "; "]" : "$counted signal pins on their edges and bands, on Metal2 to Metal5"}]

# Supply pins: five TopMetal2 taps for each rail along the north edge, on the rail's own wires
set bad {}
set rails 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    incr rails
    set net [$bterm getNet]
    set centres {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne "TopMetal2"} {
                lappend bad "[$bterm getName] tap on [$layer getName]"
            }
            if {[$die yMax] - [$box yMax] > round(60 * $units)} {
                lappend bad [format "%s tap %.1f um from the north edge" [$bterm getName] [um [expr {[$die yMax] - [$box yMax]}]]]
            }
            set covered 0
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMin] <= [$box xMin]
                            && [$shape xMax] >= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
                        set covered 1
                    }
                }
            }
            if {!$covered} {
                lappend bad "[$bterm getName] tap off its strap"
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[llength $centres] != $taps_per_rail} {
        lappend bad "[$bterm getName] has [llength $centres] taps"
        continue
    }
    set centres [lsort -integer $centres]
    set spacing [expr {[lindex $centres 1] - [lindex $centres 0]}]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        if {abs([lindex $centres $i] - [lindex $centres [expr {$i - 1}]] - $spacing) > $units} {
            lappend bad "[$bterm getName] taps unevenly spaced"
            break
        }
    }
}
if {$rails != 2} {
    lappend bad "$rails supply ports, expected VDD and VSS"
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] supply_taps \
    [expr {[llength $bad] ? [join $bad "; "] : "VDD and VSS each enter at $taps_per_rail evenly spaced TopMetal2 taps on the north edge"}]

# Routing layers set for signals, and any signal wire already drawn
set bad {}
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$low ne [lindex $signal_layers 0] || $high ne [lindex $signal_layers end]} {
    lappend bad "routing layers set to $low to $high"
}

# Accept Metal1 in drawn wires, because the detailed router reaches cell pins on it
set wire_layers [linsert $signal_layers 0 Metal1]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $wire_layers} {
            lappend bad "[$net getName] routed on [$layer getName]"
            break
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] routing_layers \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals routed on $low to $high, wires on [lindex $wire_layers 0] to [lindex $wire_layers end]"}]

# Scan flops and chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        lappend flops $inst
    }
}
result [expr {[llength $plain] ? "FAIL" : "PASS"}] scan_flops \
    [expr {[llength $plain] ? "[llength $plain] flops without scan: [lrange $plain 0 4]" : "all [llength $flops] flops are scan flops"}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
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
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $master
        }
    }
    return none
}

# Loads of a net, seen through buffers and delay cells
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
proc bare_name {name} {
    return [string map {\\ ""} $name]
}

# Follow each chain from its scan_in port to the next scan input, until a scan_out port
set unstitched 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched == [llength $flops]} {
    result OPEN scan_chains "not stitched yet: none of the [llength $flops] scan flops has a scan input"
} else {
    set bad {}
    set lengths {}
    set on_chain {}
    set chain_flops {}
    if {$unstitched} {
        lappend bad "$unstitched scan flops have no scan input"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set members {}
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend bad "scan_in\[$chain\] drives nothing"
            lappend chain_flops $members
            lappend lengths 0
            continue
        }
        set net [$port getNet]
        set ended ""
        while {[llength $members] <= [llength $flops]} {
            set next {}
            set ends {}
            foreach sink [sinks $net] {
                if {[string match *dbBTerm* $sink]} {
                    if {[string match scan_out* [$sink getName]]} {
                        lappend ends [$sink getName]
                    }
                } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                    lappend next [$sink getInst]
                }
            }
            if {[llength $next] + [llength $ends] != 1} {
                set where [expr {[llength $members] ? "after [bare_name [[lindex $members end] getName]]" : "at its input"}]
                lappend bad "chain $chain branches or stops $where ([llength $next] scan inputs, [llength $ends] scan outputs)"
                break
            }
            if {[llength $ends]} {
                set ended [lindex $ends 0]
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $on_chain $inst]} {
                lappend bad "[bare_name [$inst getName]] is on chains [dict get $on_chain $inst] and $chain"
                break
            }
            dict set on_chain $inst $chain
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {$ended ne "scan_out\[$chain\]"} {
            lappend bad "chain $chain ends on [expr {$ended eq "" ? "no scan output" : $ended}], not scan_out\[$chain\]"
        }
        lappend chain_flops $members
        lappend lengths [llength $members]
    }
    if {[dict size $on_chain] != [llength $flops]} {
        lappend bad "chains hold [dict size $on_chain] of [llength $flops] scan flops"
    }
    result [expr {[llength $bad] ? "FAIL" : "PASS"}] scan_chains \
        [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$chains chains from scan_in to scan_out of [join $lengths " "] flops, every scan flop on exactly one"}]

    # Clock of each chain: ring_clk flops only on chains of their own, no chain on two clocks
    set bad {}
    set ring_chains {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set clocks {}
        foreach inst [lindex $chain_flops $chain] {
            dict incr clocks [clock_root [$inst findITerm CLK]]
        }
        if {[dict size $clocks] > 1} {
            lappend bad "chain $chain mixes [join [lmap {clock count} $clocks {expr {"$count on $clock"}}] " and "]"
        } elseif {[dict exists $clocks ring_clk]} {
            lappend ring_chains $chain
        } elseif {[dict size $clocks] && ![dict exists $clocks clk]} {
            lappend bad "chain $chain runs on [dict keys $clocks]"
        }
    }
    if {![llength $ring_chains] && ![llength $bad]} {
        lappend bad "no chain holds the ring_clk flops"
    }
    result [expr {[llength $bad] ? "FAIL" : "PASS"}] scan_clocks \
        [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "ring_clk flops alone on chain [join $ring_chains ", "], every other chain on clk"}]

    # Synchronizer first stages: never last on a chain, and followed only by their own second stage
    set bad {}
    set pairs 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lindex $chain_flops $chain]
        foreach inst $members index [lsearch -all $members *] {
            if {![regexp {^(.*_sync[^/]*)/stage_1_reg$} [bare_name [$inst getName]] -> prefix]} {
                continue
            }
            incr pairs
            if {$index == [llength $members] - 1} {
                lappend bad "chain $chain ends on $prefix/stage_1_reg"
            } elseif {[bare_name [[lindex $members $index+1] getName]] ne "$prefix/stage_2_reg"} {
                lappend bad "chain $chain goes from $prefix/stage_1_reg to [bare_name [[lindex $members $index+1] getName]]"
            }
        }
    }
    result [expr {[llength $bad] ? "FAIL" : "PASS"}] scan_sync_stages \
        [expr {[llength $bad] ? [join $bad "; "] : "each of $pairs synchronizer first stages is followed on its chain by its own second stage"}]
}

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed ? 1 : 0}]
