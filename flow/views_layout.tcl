# Abstract, netlists and parasitics
source $::env(FLOW_DIR)/common.tcl
set views $::env(VIEWS)
set top $::env(TOP)
file mkdir $views $views/logs

# Read a library before the cut resistances, since set_layer_rc takes them in its units
read_liberty $::env(STDCELL_SLOW_LIB)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the technology LEF's cut resistances and extract with the kit's rules, as sign-off does
set_cut_resistance_from_lef
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set found [[$tech findLayer $layer] getResistance]
    if {abs($found - $ohms) > 1e-6} {
        utl::error FLW 60 "$layer cut resistance is $found ohm, sign-off extracts with $ohms"
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $views/logs/${top}_extracted.spef

# Write one SPEF for each corner. Sign-off reads its one extraction at every corner with the
# capacitance scaled through the C_UNIT line (1.12 at slow, 0.88 at fast), so the views do the same.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set source [open $views/logs/${top}_extracted.spef]
    set target [open $views/${top}_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+\S+\s+(\S+)} $line -> unit]} {
            puts $target "*C_UNIT $scale $unit"
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    puts "wrote $views/${top}_$corner.spef (capacitance times $scale)"
}
file delete $views/logs/${top}_extracted.spef

# Write the netlists without the fill cells, which hold no devices
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill $views/${top}_power.v
puts "wrote $views/$top.v and $views/${top}_power.v"

# Write the pins as placed, with the layers the block uses covered
write_abstract_lef -bloat_occupied_layers $views/logs/${top}_bloated.lef

# Cover the rectangle with rectangles that leave out the holes, a row at a time, and join
# rows whose rectangles line up
proc cover {outline holes} {
    lassign $outline x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend edges [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    set rects {}
    foreach ya [lrange $edges 0 end-1] yb [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $yb && $hy1 > $ya} {
                lappend spans [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
            }
        }
        set free {}
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sa sb
            if {$sa > $x} {
                lappend free [list $x $sa]
            }
            set x [expr {max($x, $sb)}]
        }
        if {$x < $x1} {
            lappend free [list $x $x1]
        }
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $ya
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $ya]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $rects
}

# Find the holes: each signal pin with a routing pitch around it, so that the chip's router
# can reach it, and each supply tap with only a spacing, which keeps the other rail's strap covered
set die [$block getDieArea]
set holes {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set margin [expr {$supply ? [$layer getSpacing] : [$layer getPitch]}]
            dict lappend holes [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# Cover Metal1 to Metal5 over the die, and the grid layers over the extent of the grid
set outlines {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    dict set outlines $name [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set extent {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                    continue
                }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$extent eq ""} {
                    set extent $box
                } else {
                    lassign $extent ex0 ey0 ex1 ey1
                    lassign $box bx0 by0 bx1 by1
                    set extent [list [expr {min($ex0, $bx0)}] [expr {min($ey0, $by0)}] [expr {max($ex1, $bx1)}] [expr {max($ey1, $by1)}]]
                }
            }
        }
    }
    if {$extent eq ""} {
        utl::error FLW 61 "no grid shapes on $name"
    }
    set spacing [$layer getSpacing]
    lassign $extent ex0 ey0 ex1 ey1
    dict set outlines $name [list [expr {max([$die xMin], $ex0 - $spacing)}] [expr {max([$die yMin], $ey0 - $spacing)}] \
        [expr {min([$die xMax], $ex1 + $spacing)}] [expr {min([$die yMax], $ey1 + $spacing)}]]
}

# Replace the bloated cover of the written abstract with the covers that leave the pins free
set units [$block getDbUnitsPerMicron]
set text [exec cat $views/logs/${top}_bloated.lef]
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    utl::error FLW 62 "the written abstract has no obstructions"
}
set lef [open $views/$top.lef w]
puts $lef [string range $text 0 $start]
puts $lef "  OBS"
dict for {name outline} $outlines {
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    set rects [cover $outline $layer_holes]
    puts $lef "    LAYER $name ;"
    foreach rect $rects {
        puts $lef "      RECT [join [lmap value $rect {format %.3f [expr {$value / double($units)}]}]] ;"
    }
    puts "obstruction $name: [llength $rects] rectangles around [llength $layer_holes] pins"
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file delete $views/logs/${top}_bloated.lef
puts "wrote $views/$top.lef"
