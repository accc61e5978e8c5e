# Clock driver spread

# The strongest clock buffers draw up to 80 uA each, and two of them on one Metal1 rail between two
# via stacks overload it. Move each sg13g2_buf_16 on a clock net that lies within gap um of another
# one on a rail that they share (the same row or the next one up or down) to the nearest place that
# is clear of them, hold them there and legalize the rest around them.
proc spread_clock_drivers {span gap reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]

    # Index the row segments by their lower edge
    set row_at [dict create]
    foreach row $rows {
        set box [$row getBBox]
        dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }

    # Keep-outs: macros, fixed cells and hard blockages
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Find the strong clock drivers. Their current follows the span of the net that they drive: in
    # the eleventh pass every one over 30 uA drove a net over 200 um across, and none under 150 um
    # drew more than 29 uA. The tree builder's delay buffers ahead of the clock gates sit on the
    # ungated clock and draw 17 uA each whatever they drive, so every one of them is taken too.
    set drivers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set x0 {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {$x0 eq ""} {
                lassign [list $x $y $x $y] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
        if {$x0 ne "" && (($x1 - $x0 + $y1 - $y0) >= $span * $units || [string match delaybuf* [$inst getName]])} {
            lappend drivers $inst
        }
    }
    set drivers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $drivers]

    set gap_dbu [expr {round($gap * $units)}]
    set reach_dbu [expr {round($reach * $units)}]
    set placed [dict create]
    set moved 0
    set stuck 0
    set total_move 0.0

    foreach inst $drivers {
        set box [$inst getBBox]
        set width [$box getDX]
        set row [$box yMin]
        set x [$box xMin]
        set best {}
        if {[clock_spot_clear $placed $row $x $width $gap_dbu $row_height]} {
            set best [list 0 $row $x [$inst getOrient]]
        } else {
            # Take the nearest clear place within reach, counting a row as a row height
            set candidates {}
            for {set dy -3} {$dy <= 3} {incr dy} {
                set candidate_row [expr {$row + $dy * $row_height}]
                if {![dict exists $row_at $candidate_row]} {
                    continue
                }
                foreach segment [dict get $row_at $candidate_row] {
                    lassign $segment row_x0 row_x1 orient
                    for {set dx [expr {-$reach_dbu}]} {$dx <= $reach_dbu} {incr dx $site_width} {
                        set cx [expr {$row_x0 + (($x + $dx - $row_x0) / $site_width) * $site_width}]
                        if {$cx < $row_x0 || $cx + $width > $row_x1} {
                            continue
                        }
                        lappend candidates [list [expr {abs($cx - $x) + abs($dy) * $row_height}] $candidate_row $cx $orient]
                    }
                }
            }
            foreach candidate [lsort -integer -index 0 $candidates] {
                lassign $candidate cost candidate_row cx orient
                set cy $candidate_row
                if {![clock_spot_clear $placed $candidate_row $cx $width $gap_dbu $row_height]} {
                    continue
                }
                if {[clock_spot_blocked $keepouts $cx $cy [expr {$cx + $width}] [expr {$cy + $row_height}]]} {
                    continue
                }
                set best $candidate
                break
            }
        }
        if {$best eq ""} {
            incr stuck
            dict lappend placed $row [list $x [expr {$x + $width}]]
            continue
        }
        lassign $best cost new_row cx orient
        set cy $new_row
        if {$cx != $x || $cy != [$box yMin]} {
            $inst setOrient $orient
            $inst setLocation $cx $cy
            incr moved
            set total_move [expr {$total_move + $cost / double($units)}]
        }
        dict lappend placed $new_row [list $cx [expr {$cx + $width}]]
    }

    # Hold the drivers and legalize the other cells around them
    foreach inst $drivers {
        $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $drivers {
        $inst setPlacementStatus PLACED
    }
    puts [format "clock drivers spread: %d sg13g2_buf_16 on clock nets, %d moved (%.0f um in all), %d left without a clear place" \
        [llength $drivers] $moved $total_move $stuck]
    return $stuck
}

# A place is clear when no driver already placed on a rail that it shares lies within the gap
proc clock_spot_clear {placed row x width gap row_height} {
    foreach near_row [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
        if {![dict exists $placed $near_row]} {
            continue
        }
        foreach span [dict get $placed $near_row] {
            lassign $span x0 x1
            if {$x < $x1 + $gap && $x + $width > $x0 - $gap} {
                return 0
            }
        }
    }
    return 1
}

proc clock_spot_blocked {keepouts x0 y0 x1 y1} {
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Shrink the inner links of the tree builder's delay chains
#
# The tree builder balances the clock gates against the registers with chains of sg13g2_buf_16
# (delaybuf_*), which toggle in every cycle. On the fourteenth pass 258 links drove only the next link
# and drew 20 uW each, and the worst Metal1 rail segments of both supplies lay under groups of them.
# A link whose net has one load, a delay buffer within 'reach' um, becomes a sg13g2_buf_8, which draws
# half the internal power at about the same delay (0.099 against 0.096 ns at the slow corner on 0.006 pF
# of wire). Smaller links shift the gated registers: with sg13g2_buf_2 on links up to 15 um, a trial on
# the fourteenth pass's placement put the latest register 0.35 ns later at the slow corner. Returns the count.
proc shrink_delay_chains {reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set medium [[ord::get_db] findMaster sg13g2_buf_8]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match delaybuf* [[[lindex $loads 0] getInst] getName]]} {
            continue
        }
        lassign [[$inst findITerm X] getAvgXY] found x0 y0
        lassign [[lindex $loads 0] getAvgXY] found_load x1 y1
        if {!$found || !$found_load || abs($x1 - $x0) + abs($y1 - $y0) > $reach * $units} {
            continue
        }
        $inst swapMaster $medium
        incr count
    }
    puts "delay chain links shrunk to sg13g2_buf_8: $count"
    return $count
}
