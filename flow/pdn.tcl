# Power grid
source $::env(FLOW_DIR)/common.tcl
load_stage $results/scan.odb

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]

# Strap sizes. TopMetal1 covers 20% of the core for each rail, and the north straps carry a fifth
# of the rail current each way from a tap. Each rail's TopMetal1 straps are 12.5 um apart, so no
# point of a Metal1 rail between two straps lies more than 6.25 um from a via stack. With straps of
# 5 um at 25 um the worst rail span read 86.9% (VDD, grid maps) and 118.6% (VSS, rail solve) of its
# 125 C limit at 1.25 times peak power, against a target of 70%; at 50 um, 119%.
set top1_width 2.5
set top1_pitch 12.5
set top2_width 10.0
set top2_pitch 200.0
set north_width 10.0
set north_spacing 5.0
set macro_strap_width 3.0
set macro_strap_pitch 20.0

# Core grid: rails, TopMetal1 over the whole core and TopMetal2 across it
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 4.0}]
set north_offset [expr {$core_height - 2 * $north_width - $north_spacing - 5.0}]
set top2_count [expr {int(($north_offset - $top2_pitch / 2.0) / $top2_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset [expr {$top2_pitch / 2.0}] -number_of_straps $top2_count

# North straps, one for each rail, that join the taps
add_pdn_stripe -grid core -layer TopMetal2 -width $north_width -spacing $north_spacing \
    -pitch [expr {2 * ($north_width + $north_spacing)}] -offset $north_offset -number_of_straps 1 \
    -starts_with GROUND

# Drop from TopMetal1 to the rails with narrow via stacks, which leave most of Metal2 to Metal5
# under the straps to signal routing. Two columns at the 12.5 um pitch block twice the tracks that
# they did at 25 um, and each cut carries half the current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid: Metal5 across each SRAM's upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -macro -name sram -cells [lsort -unique [lmap inst [dict values [find_macros]] {[$inst getMaster] getName}]] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# A rail that ends under part of a strap gets no stack from pdngen (PDN-0110), since the stack's
# lower cuts would overhang the rail's end, and the rail then ends in a stub fed from the previous
# strap. Give each such end the strap's own stack, with the cuts from Metal1 to Metal5 moved along
# the rail to lie on it and the cut to TopMetal1 at its place under the strap.
proc mend_rail_ends {block} {
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer Metal1]
    set top1 [$tech findLayer TopMetal1]
    set mended 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set rails {}
        set straps {}
        set lower_cuts {}
        set vias [dict create]
        set patches [dict create]
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} continue
                    lassign [$shape getViaXY] x y
                    dict lappend vias [list $x $y] $via
                    if {[$via getBottomLayer] eq $metal1} {
                        lappend lower_cuts [list $x $y]
                    }
                } elseif {[$shape getTechLayer] eq $metal1} {
                    lappend rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } elseif {[$shape getTechLayer] eq $top1} {
                    lappend straps [list [$shape xMin] [$shape xMax]]
                } elseif {[$shape getDX] < 2000 && [$shape getDY] < 2000} {
                    # Patches that pdngen adds to a stack's pads
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    dict lappend patches [list $x $y] [list [$shape getTechLayer] \
                        [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                        [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
                }
            }
        }
        foreach strap [lsort -unique $straps] {
            lassign $strap strap_x0 strap_x1
            # One whole stack of this strap, from Metal1 to TopMetal1
            set centre [expr {($strap_x0 + $strap_x1) / 2}]
            # (with its pad patches where pdngen gave any)
            set stack {}
            set stack_patches {}
            foreach cut $lower_cuts {
                if {[lindex $cut 0] != $centre} continue
                set stack [dict get $vias $cut]
                if {[dict exists $patches $cut]} {
                    set stack_patches [dict get $patches $cut]
                    break
                }
            }
            if {[lsearch -exact [lmap via $stack {expr {[$via getTopLayer] eq $top1}}] 1] < 0} continue
            set lower_width 0
            foreach via $stack {
                if {[$via getTopLayer] ne $top1} {
                    set box [$via getBBox]
                    set lower_width [expr {max($lower_width, [$box xMax] - [$box xMin])}]
                }
            }
            foreach rail $rails {
                lassign $rail x0 y0 x1 y1
                if {$x1 <= $strap_x0 || $x0 >= $strap_x1} continue
                if {$x0 <= $strap_x0 && $x1 >= $strap_x1} continue
                set overlap_x0 [expr {max($x0, $strap_x0)}]
                set overlap_x1 [expr {min($x1, $strap_x1)}]
                set y [expr {($y0 + $y1) / 2}]
                set has_stack 0
                foreach cut $lower_cuts {
                    lassign $cut x cut_y
                    if {$cut_y == $y && $x >= $overlap_x0 && $x <= $overlap_x1} {
                        set has_stack 1
                        break
                    }
                }
                if {$has_stack} continue
                if {$overlap_x1 - $overlap_x0 < $lower_width} {
                    puts [format "rail end of %s at %.3f %.3f: %.3f um under the strap, too short for a stack" \
                        $net_name [expr {$overlap_x0 / 1000.0}] [expr {$y / 1000.0}] \
                        [expr {($overlap_x1 - $overlap_x0) / 1000.0}]]
                    continue
                }
                # The cuts from Metal1 to Metal5 lie on the rail's end, the cut to TopMetal1 under the strap
                set lower_x [expr {$x1 < $strap_x1 ? $overlap_x1 - $lower_width / 2 : $overlap_x0 + $lower_width / 2}]
                foreach via $stack {
                    set x [expr {[$via getTopLayer] eq $top1 ? $centre : $lower_x}]
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                foreach patch $stack_patches {
                    lassign $patch layer px0 py0 px1 py1
                    odb::dbSBox_create $swire $layer [expr {$lower_x + $px0}] [expr {$y + $py0}] \
                        [expr {$lower_x + $px1}] [expr {$y + $py1}] STRIPE
                }
                incr mended
            }
        }
    }
    puts "rail ends given a stack: $mended"
}
mend_rail_ends $block

# Make five taps for each rail on its north strap, evenly spaced
set tap_width 20.0
set top2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    set strap ""
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $top2 && ($strap eq "" || [$shape yMax] > [$strap yMax])} {
                set strap $shape
            }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    for {set tap 0} {$tap < 5} {incr tap} {
        set x [expr {[$core xMin] / double($units) + $core_width * ($tap + 0.5) / 5.0}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top2 [expr {round(($x - $tap_width / 2) * $units)}] [$strap yMin] \
            [expr {round(($x + $tap_width / 2) * $units)}] [$strap yMax]
        $pin setPlacementStatus FIRM
        puts [format "tap %s %d at %.2f %.2f" $net_name $tap $x [expr {[$strap yMin] / double($units)}]]
    }
}
snap_pins_to_grid

# Stop on a supply that does not reach every cell and macro
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $reports/grid_$net_name.rpt
}

write_db $results/pdn.odb
