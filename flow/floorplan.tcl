# Floorplan
source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
load_timing
read_verilog $results/synth.v
link_design $::env(TOP)
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Give every load of a constant its own tie cell, ahead of buffer removal
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# Leave the new tie cells to the placer, since their loads have no place yet
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# Remove the buffers that ABC inserted, which repair places again where they are needed
remove_buffers

# Add up cell and macro area, with each flop at the size of its scan twin
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
        set twin [$db findMaster sg13g2_s$kind]
        if {$twin ne "NULL"} {
            set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($units * $units) - $area}]
        }
    }
}

# The outline is fixed at 1,975.68 by 2,634.24 um (3:4, scale 658.56 um, on the 0.48 um and 0.42 um
# grids), the die that a 50% starting utilization gave at the RTL freeze. The cell area is only
# reported against it.
set margin 20.16
set grid 3.36
set scale 658.56
set utilization_limit 0.60
set utilization_at_start [expr {($cell_area + $scan_growth + $macro_area) /
    ((3 * $scale - 2 * $margin) * (4 * $scale - 2 * $margin))}]
if {$utilization_at_start > $utilization_limit} {
    utl::error FLW 11 [format "cells and macros take %.1f%% of the fixed core, over %.0f%%" \
        [expr {100 * $utilization_at_start}] [expr {100 * $utilization_limit}]]
}

# Macro rows from north to south, each as its west and east stacks from north to south.
# A macro above its band is R0 and one below is MX, so that its pin edge faces the band.
set rows {
    {{extent_bank_0 R0} {extent_bank_1 R0}}
    {{extent_bank_2 MX volume_table R0} {extent_bank_3 MX parent_table_lo R0}}
    {{parent_table_hi MX child_table_lo R0} {child_list MX completion_table R0}}
    {{child_table_hi MX} {parent_list MX}}
}
set channel 200.0
set macros [find_macros]
proc macro_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# Find the widest column and the height of each row, halos included
set widest 0.0
set row_heights {}
set macro_height 0.0
foreach row $rows {
    set height 0.0
    foreach stack $row {
        set stack_height 0.0
        foreach {table orientation} $stack {
            lassign [macro_size [dict get $macros $table]] width macro_h
            set widest [expr {max($widest, $width)}]
            set stack_height [expr {$stack_height + $macro_h + 2 * $halo}]
        }
        set height [expr {max($height, $stack_height)}]
    }
    lappend row_heights $height
    set macro_height [expr {$macro_height + $height}]
}

# The macro rows and the channel must fit the fixed outline
set least_width [expr {2 * $widest + $channel + 2 * $halo}]
set least_band 60.0
set least_height [expr {$macro_height + 3 * $least_band}]
if {3 * $scale - 2 * $margin < $least_width || 4 * $scale - 2 * $margin < $least_height} {
    utl::error FLW 10 "the macro rows and the channel do not fit the fixed outline"
}
set die_width [expr {3 * $scale}]
set die_height [expr {4 * $scale}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site CoreSite

# Take the core as the rows left it
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]

# Create tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
load_parasitics

# Share the height left between the macro rows among the bands.
# Band B carries commands and write data and band C returns, completions and the live maps,
# so both get more than band A, which holds only the extent lookup.
set band_shares {0.2 0.4 0.4}
set band_total [expr {$core_height - $macro_height}]
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

# Place each stack from the north edge of its row, and the south row from the core's edge,
# snapped to rows and sites
set middle [expr {$core_left + $core_width / 2.0}]
set top [expr {$core_bottom + $core_height}]
foreach row $rows height $row_heights band [concat $band_shares 0] {
    set south [expr {$row eq [lindex $rows end]}]
    foreach stack $row side {west east} {
        set cursor $top
        if {$south} {
            set reversed {}
            foreach {table orientation} $stack {
                set reversed [linsert $reversed 0 $table $orientation]
            }
            set stack $reversed
            set cursor $core_bottom
        }
        foreach {table orientation} $stack {
            set inst [dict get $macros $table]
            lassign [macro_size $inst] width macro_h
            if {$side eq "west"} {
                set x [expr {$middle - $channel / 2.0 - $width}]
                set x [expr {$core_left + floor(($x - $core_left) / 0.48) * 0.48}]
            } else {
                set x [expr {$middle + $channel / 2.0}]
                set x [expr {$core_left + ceil(($x - $core_left) / 0.48) * 0.48}]
            }
            if {$south} {
                set y [expr {$core_bottom + ceil(($cursor + $halo - $core_bottom) / $row_pitch) * $row_pitch}]
            } else {
                set y [expr {$cursor - $halo - $macro_h}]
                set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_pitch) * $row_pitch}]
            }
            $inst setOrient $orientation
            $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $inst setPlacementStatus FIRM
            odb::dbBox_create $inst [expr {round($halo * $units)}] [expr {round($halo * $units)}] \
                [expr {round($halo * $units)}] [expr {round($halo * $units)}]
            puts [format "placed %-18s %-3s at %8.2f %8.2f" $table $orientation $x $y]
            set cursor [expr {$south ? $y + $macro_h + $halo : $y - $halo}]
        }
    }
    set top [expr {$top - $height - $band * $band_total}]
}

# Remove rows under the macros and their halos, and the slivers beside the widest macros,
# which are too narrow for a TopMetal1 strap of each rail to reach
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 50

# Place the pins on their edges and bands
constrain_pins
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 \
    -min_distance 2 -min_distance_in_tracks

# Record the sizes
set core_area [expr {$core_width * $core_height}]
set handle [open $reports/floorplan.txt w]
puts $handle [format "%-34s %12d" "cells after buffer removal" $cells]
puts $handle [format "%-34s %12.0f" "cell area um2" $cell_area]
puts $handle [format "%-34s %12.0f" "scan flop growth um2" $scan_growth]
puts $handle [format "%-34s %12.0f" "macro area um2" $macro_area]
puts $handle [format "%-34s %12.2f x %.2f" "die um" $die_width $die_height]
puts $handle [format "%-34s %12.2f x %.2f" "core um" $core_width $core_height]
puts $handle [format "%-34s %12.1f" "utilization with scan flops %" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]
foreach {band span} [band_spans] {
    puts $handle [format "%-34s %12.2f to %.2f" "band $band um" {*}$span]
}
close $handle
puts [exec cat $reports/floorplan.txt]

write_db $results/floorplan.odb
