# Stage settings
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# Pin the thread count so that runs repeat
set_thread_count $::env(THREADS)

set halo 10.0

# Put every pin box of the block on the manufacturing grid, the grid that the kit's DRC deck checks.
# A box off the grid is drawn again as a new pin of the same port, rounded outwards.
proc snap_pins_to_grid {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid <= 1} {
        return 0
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            set boxes {}
            set off 0
            foreach box [$pin getBoxes] {
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach value $coords {
                    if {$value % $grid} {
                        set off 1
                    }
                }
                lappend boxes [list [$box getTechLayer] $coords]
            }
            if {!$off} {
                continue
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer coords
                lassign $coords x0 y0 x1 y1
                odb::dbBox_create $pin $layer [expr {$x0 / $grid * $grid}] [expr {$y0 / $grid * $grid}] \
                    [expr {($x1 + $grid - 1) / $grid * $grid}] [expr {($y1 + $grid - 1) / $grid * $grid}]
            }
            $pin setPlacementStatus $status
            incr moved
        }
    }
    puts "pins put on the ${grid}-unit manufacturing grid: $moved"
    return $moved
}

# Clock pins of registers and SRAMs whose slew at the slow corner, on the parasitics loaded now, is over
# the limit. all_registers may name an SRAM's clock pin too, so each pin is taken once.
proc slow_clock_pins {limit} {
    set pins {}
    set seen {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[get_property $pin slew_max] > $limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock leaves whose far sinks see a slow edge. In the third pass sign-off found 105 clock pins over its
# 150 ps at the typical corner (386 ps worst), on leaf nets of gated clocks whose few registers lie far
# apart (4 registers over 190 by 344 um on a 0.38 pF net), where the wire, not the driver, sets the edge.
# Each such net keeps the sinks within 40 um of its driver; the others are grouped, farthest first, with
# the free sinks within 30 um, and each group gets a buffer at its centre, fed from the net. The resizer
# puts each buffer on a legal site near that centre; the caller legalizes again with the rest.
proc split_slow_clock_leaves {limit prefix} {
    # The resizer legalizes each new buffer through the detailed placer, whose grid a first
    # detailed_placement sets up (without it OpenROAD stopped with a floating point exception)
    detailed_placement
    set slow_nets [dict create]
    set slow_pins 0
    foreach pin [slow_clock_pins $limit] {
        incr slow_pins
        set net [get_nets -of_objects $pin]
        dict set slow_nets [get_full_name $net] $net
    }
    set group_reach 30.0
    set near_driver 40.0
    set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
    set split 0
    set buffers 0
    dict for {name net} $slow_nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [pin_xy $driver] dx dy
        set far {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_xy $pin] x y
            lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
        }
        set far [lsort -real -decreasing -index 0 $far]
        set taken {}
        set index 0
        foreach seed $far {
            lassign $seed distance sx sy seed_pin
            set seed_name [get_full_name $seed_pin]
            if {[dict exists $taken $seed_name] || $distance <= $near_driver} {
                continue
            }
            set group {}
            set cx 0.0
            set cy 0.0
            foreach other $far {
                lassign $other - x y pin
                set pin_name [get_full_name $pin]
                if {![dict exists $taken $pin_name] && abs($x - $sx) + abs($y - $sy) <= $group_reach} {
                    lappend group $pin
                    dict set taken $pin_name 1
                    set cx [expr {$cx + $x}]
                    set cy [expr {$cy + $y}]
                }
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            set base [string map {/ _ \\ "" \[ _ \] _ . _} $name]
            # insert_buffer's own command for two or more loads, used for a single load too
            rsz::insert_buffer_before_loads_cmd $net $group $buffer_cell [sta::distance_ui_sta $cx] \
                [sta::distance_ui_sta $cy] 1 ${prefix}_${index}_$base ${prefix}_${index}_$base 0
            incr index
            incr buffers
        }
        if {$index} {
            incr split
        }
    }
    puts "clock pins over $limit ns (slow): $slow_pins on [dict size $slow_nets] nets, nets split: $split, leaf buffers: $buffers"
    return $buffers
}

# Centre of the instance of a timing pin, in um
proc pin_xy {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Nets that the markers of a detailed router report name
proc marker_nets {report} {
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
        dict set names $name 1
    }
    return [dict keys $names]
}

# Markers in a detailed router report
proc marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^violation type} [exec cat $report]]
}

# Read the timing views of the corners in TIMING_CORNERS
proc timing_corners {} {
    return [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : "slow typ fast"}]
}
proc load_timing {} {
    define_corners {*}[timing_corners]
    foreach corner [timing_corners] {
        foreach lib $::env(TIMING_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner [timing_view $lib]
        }
    }
}

# The platform's single-port SRAM views give one pin's max_capacitance as a quoted value in farads
# ("6.4e-14"), which the resizer takes as 0 pF and stops on (RSZ-0169). Read a copy with it in pF,
# as sign-off reads them.
proc timing_view {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set quoted [regexp -all -inline {max_capacitance\s*:\s*"[^"]*"} $text]
    if {![llength $quoted]} {
        return $lib
    }
    foreach entry [lsort -unique $quoted] {
        if {![regexp {"([0-9.]+[eE]-1[0-9])"} $entry -> farads]} {
            utl::error FLW 45 "unexpected quoted capacitance in $lib: $entry"
        }
        set text [string map [list $entry "max_capacitance : [format %.6g [expr {$farads * 1e12}]]"] $text]
    }
    set folder [file join $::env(RESULTS) timing_views]
    file mkdir $folder
    set copy [file join $folder [file tail $lib]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "read [file tail $lib] with [llength $quoted] quoted max_capacitance values in pF"
    return $copy
}

# Read the flow SDC and stop on any name that matches nothing
proc load_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set text [utl::teeStringEnd]
    set misses [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $text]
    if {[llength $misses]} {
        utl::error FLW 1 "constraints name objects that do not exist:\n[join $misses \n]"
    }

    # An antenna diode's input has no timing check, but the flow's bound on the test controls ends a path
    # at every diode on their trees (scan_en to ANTENNA_3/A read -0.934 ns at global route on the seventh
    # pass). Sign-off holds the test controls by case analysis, so it times none of these.
    set diodes [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_antennanp" *]
    if {[llength $diodes]} {
        set_false_path -to [get_pins -of_objects $diodes]
    }
}

# Give each cut layer the resistance a cut that the technology LEF gives it. The platform's RC file sets
# the vias to a tenth of that (2 ohm against 20 for Via1 to Via4), which also goes into the database and
# so into the flow's own extraction, while sign-off extracts with the LEF's values.
proc set_cut_resistance_from_lef {} {
    set layer ""
    set cut 0
    set count 0
    foreach line [split [exec cat $::env(TECH_LEF)] \n] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr count
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    if {$count == 0} {
        utl::error FLW 43 "no cut layer resistance found in $::env(TECH_LEF)"
    }
}

# Wire capacitance of each corner against the extraction rules', as sign-off scales its SPEF
proc capacitance_scale {corner} {
    return [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}

# Set wire parasitics and routing layers, with each corner's capacitance scale
proc load_parasitics {} {
    set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach corner [timing_corners] {
        set scale [capacitance_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
            }
            $command -corner $corner {*}$arguments
        }

        # Give the routed layers this block's own values. The platform's values read the fifth pass's
        # long Metal5 nets at about half their extracted load, so repair left them over the limits.
        # Metal5 takes the 90th percentile of the extraction, mostly coupling to neighbours, and each
        # layer the extraction's 0.44 ohm/um. Both go in one call, since -resistance alone puts the
        # platform's capacitance back.
        foreach {layer capacitance} {Metal2 1.72E-04 Metal3 1.83E-04 Metal4 1.93E-04 Metal5 2.28E-04} {
            set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}] \
                -resistance 4.4E-04
        }
    }
    set_cut_resistance_from_lef
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Extract with the flow's rules and annotate each corner with its capacitance scale, as sign-off does
# by the capacitance unit of each corner's SPEF
proc extract_both_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    foreach corner [timing_corners] {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [capacitance_scale $corner] PF/" $spef > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT [capacitance_scale $corner] PF\$" $scaled}]} {
            utl::error FLW 44 "no capacitance unit line to scale in $spef"
        }
        read_spef -corner $corner $scaled
    }
}

# Read each timing corner's parasitics from a folder that holds exactly one SPEF whose name holds the corner's
# name, as an ECO or hold patch stage does before it times the routed database it starts from
proc read_corner_spefs {dir} {
    foreach corner [timing_corners] {
        set found [glob -nocomplain -directory $dir *${corner}*.spef]
        if {[llength $found] != 1} {
            utl::error FLW 46 "no single $corner SPEF in $dir"
        }
        puts "timing the $corner corner on [lindex $found 0]"
        read_spef -corner $corner [lindex $found 0]
    }
}

# Open the previous stage's database with its timing setup
proc load_stage {odb} {
    read_db $odb
    load_timing
    load_constraints
    load_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
}

# Find each macro by its master and the table named in its instance
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set table ""
        foreach candidate {volume_table extent_bank_0 extent_bank_1 extent_bank_2 extent_bank_3
                child_list parent_list completion_table
                parent_table_lo parent_table_hi child_table_lo child_table_hi} {
            if {[regexp "(^|\[/._\])${candidate}(\[/._\]|\$)" $name]} {
                set table $candidate
            }
        }
        if {$table eq ""} {
            utl::error FLW 2 "macro $name ([[$inst getMaster] getName]) belongs to no table of the floorplan"
        }
        if {[dict exists $found $table]} {
            utl::error FLW 3 "two macros for $table: [[dict get $found $table] getName] and $name"
        }
        dict set found $table $inst
    }
    return $found
}

# Bands lie between the macro rows that face them
proc band_spans {} {
    set macros [find_macros]
    set spans {}
    foreach {band above below} {
        A {extent_bank_0 extent_bank_1} {extent_bank_2 extent_bank_3}
        B {volume_table parent_table_lo} {parent_table_hi child_list}
        C {child_table_lo completion_table} {child_table_hi parent_list}
    } {
        set top {}
        foreach table $above {
            lappend top [[[dict get $macros $table] getBBox] yMin]
        }
        set bottom {}
        foreach table $below {
            lappend bottom [[[dict get $macros $table] getBBox] yMax]
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        dict set spans $band [list [expr {[tcl::mathfunc::max {*}$bottom] / double($units) + $::halo}] \
            [expr {[tcl::mathfunc::min {*}$top] / double($units) - $::halo}]]
    }
    return $spans
}

# Hold each interface's pins to its edge and band
proc constrain_pins {} {
    set spans [band_spans]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($units)}]
    set middle [expr {$width / 2.0}]
    set macros [find_macros]
    set parent_list [[dict get $macros parent_list] getBBox]

    lassign [dict get $spans B] low high
    set_io_pin_constraint -region left:$low-$high -pin_names [get_ports {hi_*}]
    set_io_pin_constraint -region right:$low-$high -pin_names [get_ports {to_*}]
    lassign [dict get $spans C] low high
    set_io_pin_constraint -region left:$low-$high -pin_names [get_ports {ho_*}]
    set_io_pin_constraint -region right:$low-$high -pin_names [get_ports {ti_*}]

    # Clocks, resets and test controls under the middle channel
    set_io_pin_constraint -region bottom:[expr {$middle - 90}]-[expr {$middle + 90}] \
        -pin_names [get_ports {clk ring_clk rst_n ring_rst_n test_mode scan_en}]

    # Ring beside the ring node, east of the parent list
    set east [expr {[$parent_list xMax] / double($units) + $::halo}]
    set_io_pin_constraint -region bottom:$east-[expr {$width - 20}] -pin_names [get_ports {ring_in_* ring_out_*}]

    set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in* scan_out*}]
}

# Pins whose slew or capacitance comes within a share of its limit at any loaded corner. Pins are
# listed by slack, so the first few thousand hold every SRAM input, whose limits are the tightest.
proc electrical_pins {margin} {
    sta::set_cmd_unit_digits time 3
    sta::set_cmd_unit_digits capacitance 4
    set pins {}
    foreach corner [timing_corners] {
        foreach check {-max_slew -max_capacitance} {
            utl::redirectStringBegin
            report_check_types $check -corner $corner -max_count 5000 -no_line_splits
            foreach line [split [utl::redirectStringEnd] \n] {
                if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit value]
                        && $value > (1.0 - $margin) * $limit} {
                    dict set pins $name 1
                }
            }
        }
    }
    return [dict keys $pins]
}

# Size up the driver of every pin that electrical_pins finds, one drive step, and return the count.
# repair_design meets a load pin's limit only by buffering the wire, which does nothing for a short
# net behind a single-strength gate, such as the SRAM inputs of the completion loop. A driver that
# has no larger drive (o21ai_1) gets a buffer beside it for the load pins instead.
proc size_up_drivers {margin refresh} {
    set drivers {}
    foreach name [electrical_pins $margin] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1} {
            dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
        } else {
            puts "no single cell drives $name"
        }
    }
    set sized 0
    foreach instance [dict keys $drivers] {
        set master [get_property [get_cells $instance] ref_name]
        set larger_master ""
        if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> base drive]} {
            foreach larger {2 4 8 16} {
                if {$larger > $drive && [llength [get_lib_cells -quiet */${base}_$larger]]
                        && "${base}_$larger" ni $::env(DONT_USE_CELLS)} {
                    set larger_master ${base}_$larger
                    break
                }
            }
        }
        if {$larger_master ne ""} {
            replace_cell [get_cells $instance] [lindex [get_lib_cells */$larger_master] 0]
            puts "sized $instance from $master to $larger_master for [dict get $drivers $instance]"
            incr sized
            continue
        }

        # Buffer the load pins beside a driver that has no larger drive
        set loads [get_pins -quiet [dict get $drivers $instance] -filter "direction==input"]
        if {![llength $loads]} {
            puts "no larger drive for $instance ($master) at [dict get $drivers $instance]"
            continue
        }
        # Estimate the swapped cells' nets again first, since insert_buffer stops on parasitics
        # left invalid by replace_cell (EST-0104) when they come from placement or global routing
        eval $refresh
        set name [format "slew_buffer_%d" [incr ::slew_buffers]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0] -load_pins $loads \
            -location [pin_xy [get_pins -of_objects [get_cells $instance] -filter "direction==output"]] \
            -buffer_name $name -net_name ${name}_net
        puts "buffered [dict get $drivers $instance] behind $instance ($master) with $name"
        incr sized
    }
    return $sized
}
set ::slew_buffers 0

# Size drivers until no pin comes within the margin of its limit, at most three steps
proc size_electrical_drivers {margin {refresh ""}} {
    for {set step 1} {$step <= 3} {incr step} {
        if {![size_up_drivers $margin $refresh]} {
            break
        }
    }
    puts "pins within [expr {round(100 * $margin)}]% of their slew or capacitance limit: [llength [electrical_pins $margin]]"
}

# SRAM input pins with the least slew margin at each loaded corner
proc report_sram_slew {count file} {
    sta::set_cmd_unit_digits time 3
    set handle [open $file w]
    foreach corner [timing_corners] {
        utl::redirectStringBegin
        report_check_types -max_slew -corner $corner -max_count 5000 -no_line_splits
        set rows {}
        foreach line [split [utl::redirectStringEnd] \n] {
            if {[regexp {^(u_\w+/u_sram/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
                lappend rows [list $pin $limit $slew $slack]
            }
        }
        if {![llength $rows]} {
            utl::error FLW 47 "no SRAM input pin in the $corner corner's slew report"
        }
        puts $handle "SRAM inputs with the least slew margin, $corner corner"
        puts $handle [format "  %-44s %6s %6s %7s" pin limit slew slack]
        foreach row [lrange [lsort -real -index 3 $rows] 0 [expr {$count - 1}]] {
            puts $handle [format "  %-44s %6s %6s %7s" {*}$row]
        }
    }
    close $handle
    puts [exec cat $file]
}

# Report setup and hold at every loaded corner
proc report_timing_summary {stage} {
    set handle [open $::reports/${stage}_timing.txt w]
    foreach corner [timing_corners] {
        foreach {check side} {setup -max hold -min} {
            puts $handle [format "%-5s %-5s worst %8.3f  total %10.3f" $corner $check \
                [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
        }
    }
    close $handle
    puts [exec cat $::reports/${stage}_timing.txt]
    report_checks -corner slow -path_delay max -group_path_count 20 -format end > $::reports/${stage}_setup_ends.txt
    report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $::reports/${stage}_setup_path.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.txt
}
