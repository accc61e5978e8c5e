# Placement
source $::env(FLOW_DIR)/common.tcl
load_stage $results/pdn.odb

# Stop on an endpoint without a check, a register without a clock or a combinational loop.
# Scan inputs that no chain drives yet are counted and left out until the chains are stitched, and
# check_setup also names pins that only a bound from an unclocked input reaches, which are kept if timed.
set unstitched {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term {SCD SCE} {
        set iterm [$inst findITerm $term]
        if {[[$inst getMaster] isSequential] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set unstitched [string map {\\ ""} [$inst getName]]/$term 1
        }
    }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems {}
foreach line [split [utl::teeStringEnd] \n] {
    set name [string trim $line]
    if {$name eq "" || [dict exists $unstitched $name]
            || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin]]} {
        continue
    }
    lappend problems $line
}
if {[llength $problems]} {
    utl::error FLW 20 "timing setup is incomplete:\n[join $problems \n]"
}
puts "scan pins not stitched yet: [dict size $unstitched]"

# Buffer every port that switches
buffer_ports -inputs -outputs

# Spread the cells without the pins, then place the pins beside their logic
set density 0.60
global_placement -skip_io -density $density

# Share each tie cell among up to eight nearby loads, the kit's fanout limit.
# Loads are visited along a serpentine through the placement, and each load that has no group
# yet takes the seven nearest free loads within reach onto its own tie.
set tie_fanout 8
set tie_row 30.0
set tie_reach 80.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set loads {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set row [expr {int($y / $tie_row)}]
            lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm $net]
        }
    }
    set loads [lsort -real -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]

    # Bin the loads by the reach, so that neighbours are found in the nine bins around a load
    set bins {}
    set index 0
    foreach load $loads {
        lassign $load row key x y
        dict lappend bins [expr {int($x / $tie_reach)}],[expr {int($y / $tie_reach)}] $index
        incr index
    }

    # Move each group onto the tie of its first load
    set grouped {}
    set groups 0
    set index 0
    foreach load $loads {
        if {[dict exists $grouped $index]} {
            incr index
            continue
        }
        lassign $load row key x y iterm shared
        set near {}
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set bin [expr {int($x / $tie_reach) + $dx}],[expr {int($y / $tie_reach) + $dy}]
                if {![dict exists $bins $bin]} {
                    continue
                }
                foreach other [dict get $bins $bin] {
                    if {$other == $index || [dict exists $grouped $other]} {
                        continue
                    }
                    lassign [lindex $loads $other] other_row other_key other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$distance <= $tie_reach} {
                        lappend near [list $distance $other]
                    }
                }
            }
        }
        dict set grouped $index 1
        foreach pick [lrange [lsort -real -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
            set other [lindex $pick 1]
            dict set grouped $other 1
            lassign [lindex $loads $other] other_row other_key other_x other_y other_iterm other_net
            if {$other_net ne $shared} {
                $other_iterm disconnect
                $other_iterm connect $shared
            }
        }
        incr groups
        incr index
    }

    # Remove the ties left without a load
    set removed 0
    foreach inst $ties {
        set net [[$inst findITerm $pin] getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "%s: %d loads on %d ties, now %d" $cell [llength $loads] [llength $ties] \
        [expr {[llength $ties] - $removed}]]
}

constrain_pins
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 \
    -min_distance 2 -min_distance_in_tracks

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $density

# Repair slew, capacitance and fanout, then setup paths, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Repair again what timing repair left over its slew limits, such as an SRAM input it unbuffered
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a cell or macro that the grid does not reach
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $reports/place_grid_$net_name.rpt
}

estimate_parasitics -placement
report_design_area
report_timing_summary place
write_db $results/place.odb
