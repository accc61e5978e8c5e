# Nets across the macro rows
read_db $::env(GROUTE_ODB)
read_liberty $::env(STDCELL_SLOW_LIB)
foreach library $::env(MACRO_SLOW_LIBS) {
    read_liberty $library
}
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    error "$::env(GROUTE_ODB) holds no global route"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set least_band [expr {round(60.0 * $units)}]

# Group the macros into rows, merging stacks closer than the least band
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
foreach macro [lsort -integer -index 2 -decreasing $macros] {
    lassign $macro inst x0 y0 x1 y1
    if {[llength $rows] && $y1 >= [lindex $rows end 0] - $least_band} {
        lset rows end [list [expr {min($y0, [lindex $rows end 0])}] [lindex $rows end 1] \
            [concat [lindex $rows end 2] [list $macro]]]
    } else {
        lappend rows [list $y0 $y1 [list $macro]]
    }
}
if {[llength $rows] != 4} {
    error "found [llength $rows] macro rows, the floorplan has 4"
}

# Cut each inner row where a west and an east macro face each other across the channel
set bands {A B C}
set cuts {}
foreach row [lrange $rows 1 2] north [lrange $bands 0 1] south [lrange $bands 1 2] {
    lassign $row low high members
    set cut ""
    foreach west $members {
        lassign $west - wx0 wy0 wx1 wy1
        if {$wx1 > $middle} {
            continue
        }
        foreach east $members {
            lassign $east - ex0 ey0 ex1 ey1
            if {$ex0 < $middle || min($wy1, $ey1) <= max($wy0, $ey0)} {
                continue
            }
            set y [expr {(min($wy1, $ey1) + max($wy0, $ey0)) / 2}]
            if {$cut eq "" || $y > [lindex $cut 0]} {
                set cut [list $y $wx0 $wx1 $ex0 $ex1]
            }
        }
    }
    lassign $cut y wx0 wx1 ex0 ex1
    set name $north-$south
    dict set cuts $name [list $y $wx0 $wx1 $ex0 $ex1 $low $high]
}

set handle [open $::env(CHANNEL_TABLE) w]
foreach {name cut} $cuts {
    puts $handle "cut\t$name\t[join [lmap value $cut {expr {$value / double($units)}}] \t]"
}

# Name each pin's place: a band, a row's channel or the space beside a row
proc place_of {x y} {
    global rows bands cuts units
    set index 0
    foreach row $rows {
        lassign $row low high
        if {$y > $high} {
            return [expr {$index == 0 ? "north_row" : [lindex $bands [expr {$index - 1}]]}]
        }
        if {$y >= $low} {
            set label [lindex {north_row A-B B-C south_row} $index]
            if {$index == 1 || $index == 2} {
                lassign [dict get $cuts $label] - - wx1 ex0
                return [expr {$x > $wx1 && $x < $ex0 ? "channel_$label" : "beside_$label"}]
            }
            return $label
        }
        incr index
    }
    return south_row
}

proc pin_place {object} {
    set box [$object getBBox]
    return [place_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the unit of a startpoint or endpoint by its first hierarchy level
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    set parts [split $name /]
    return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

proc units_of {pins} {
    return [lsort -unique [lmap pin $pins {unit_of $pin}]]
}

# Add up row and cell area by place, and cell area by unit and place
set row_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [lsort -integer -unique [list [$box xMin] [$box xMax] {*}[lmap cut [dict values $cuts] {lindex $cut 2}] \
        {*}[lmap cut [dict values $cuts] {lindex $cut 3}]]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$left >= [$box xMin] && $right <= [$box xMax]} {
            dict incr row_area [place_of [expr {($left + $right) / 2}] $y] [expr {($right - $left) * [$box dy]}]
        }
    }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set place [place_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    dict incr cell_area $place $area
    set parts [split [string map {\\ ""} [$inst getName]] /]
    dict incr cell_area "$place [expr {[llength $parts] > 1 ? [lindex $parts 0] : "unnamed"}]" $area
}
set square [expr {double($units) * $units}]
foreach place [lsort [dict keys $cell_area]] {
    set rows_here [expr {[dict exists $row_area [lindex $place 0]] ? [dict get $row_area [lindex $place 0]] : 0}]
    puts $handle [format "area\t%s\t%.0f\t%.0f" $place [expr {[dict get $cell_area $place] / $square}] [expr {$rows_here / $square}]]
}

# Map database terminals to timing pins
set timing_pins [dict create]
foreach pin [get_pins -hierarchical *] {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
}
foreach port [get_ports *] {
    dict set timing_pins [sta::sta_to_db_port $port] $port
}

# Find every net with pins on both sides of a cut and the passages its guides take through the cut
set found 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list $iterm [expr {([$box yMin] + [$box yMax]) / 2}] [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    foreach {name cut} $cuts {
        lassign $cut y wx0 wx1 ex0 ex1
        set north {}
        set south {}
        set driver ""
        foreach pin $pins {
            lassign $pin object pin_y output
            if {$output} {
                set driver [list $object $pin_y]
            } elseif {$pin_y > $y} {
                lappend north $object
            } else {
                lappend south $object
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign $driver driver_object driver_y
        set far [expr {$driver_y > $y ? $south : $north}]
        if {![llength $far]} {
            continue
        }
        set passages {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] > $y || [$box yMax] < $y} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $wx0} {
                lappend passages west_side
            } elseif {$x > $ex1} {
                lappend passages east_side
            } elseif {$x > $wx1 && $x < $ex0} {
                lappend passages channel
            } else {
                lappend passages over_macro
            }
        }
        set passages [lsort -unique $passages]
        if {![llength $passages]} {
            set passages none
        }

        # Trace signal nets back to their startpoints and on to the far endpoints
        set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
        set sources {}
        set sinks {}
        set far_places [lsort -unique [lmap object $far {pin_place $object}]]
        if {$kind eq "signal"} {
            set driver_pin [dict get $timing_pins $driver_object]
            set sources [units_of [get_fanin -to $driver_pin -startpoints_only -flat]]
            set far_pins [lmap object $far {dict get $timing_pins $object}]
            set sinks [units_of [get_fanout -from $far_pins -endpoints_only -flat]]
        }
        set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
        set driver_name [get_full_name [dict get $timing_pins $driver_object]]
        puts $handle [join [list net $name [$net getName] $kind $ndr [pin_place $driver_object] \
            [join $far_places ,] [llength $far] [join $passages ,] [join $sources ,] [join $sinks ,] \
            $driver_name [expr {$driver_y / double($units)}]] \t]
        incr found
        if {$found % 200 == 0} {
            puts "nets across a cut: $found"
        }
    }
}
puts "nets across a cut: $found"

# Count the clock nets with a non-default rule that the channel carries beside each inner row
foreach {name cut} $cuts {
    lassign $cut y wx0 wx1 ex0 ex1 low high
    set ruled 0
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] > $wx1 && [$box xMin] < $ex0 && [$box yMax] > $low && [$box yMin] < $high} {
                incr clocks
                if {[$net getNonDefaultRule] ne "NULL"} {
                    incr ruled
                }
                break
            }
        }
    }
    puts $handle "channel_clocks\t$name\t$clocks\t$ruled"
    puts "channel beside row $name: $clocks clock nets, $ruled with a non-default rule"
}

# List the nets whose guides reach each router marker's gcell or its neighbours
if {[info exists ::env(MARKER_REPORT)]} {
    set markers [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} \
        [exec cat $::env(MARKER_REPORT)]]
    set reach [expr {round(7.2 * $units)}]
    set near {}
    foreach {- x0 y0 x1 y1 layer} $markers {
        set x [expr {round(($x0 + $x1) / 2 * $units)}]
        set y [expr {round(($y0 + $y1) / 2 * $units)}]
        dict set near [list $x $y $layer] {}
    }
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach marker [dict keys $near] {
                lassign $marker x y layer
                if {[[$guide getLayer] getName] eq $layer && [$box xMin] - $reach <= $x && [$box xMax] + $reach >= $x
                        && [$box yMin] - $reach <= $y && [$box yMax] + $reach >= $y} {
                    dict set near $marker [$net getName] [list $type [expr {[$net getNonDefaultRule] ne "NULL"}]]
                }
            }
        }
    }
    dict for {marker nets} $near {
        lassign $marker x y layer
        set ruled {}
        set clocks 0
        dict for {net_name properties} $nets {
            lassign $properties type rule
            if {$rule} {
                lappend ruled $net_name
            }
            if {$type eq "CLOCK"} {
                incr clocks
            }
        }
        puts $handle [join [list marker [expr {$x / double($units)}] [expr {$y / double($units)}] $layer \
            [place_of $x $y] [dict size $nets] $clocks [join $ruled ,]] \t]
    }
    puts "markers: [llength [dict keys $near]] places from $::env(MARKER_REPORT)"
}
close $handle
puts "written to $::env(CHANNEL_TABLE)"
