# Read-back of the abstract
set top $::env(TOP)
set abstract $::env(CHECK_LEF)
set failures 0
proc fail {text} {
    puts "FAIL lef: $text"
    incr ::failures
}

# Take the pins, outline and grid of the final database for reference
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEW_ODB)
set placed [[$reference getChip] getBlock]
set die [$placed getDieArea]
set width [$die dx]
set height [$die dy]
set expected {}
foreach bterm [$placed getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend expected [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set grid {}
foreach net_name {VDD VSS} {
    foreach wire [[$placed findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                dict lappend grid [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
puts "lef: reference [file tail $::env(VIEW_ODB)] with [dict size $expected] pins"

# Read the kit's technology and the abstract
read_lef $::env(TECH_LEF)
if {[catch {read_lef $abstract} message]} {
    fail "$abstract cannot be read: $message"
    exit 1
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "no macro $top in $abstract"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fail "class is [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "size [$master getWidth] x [$master getHeight] differs from the die, $width x $height"
}

# Place the abstract as the one instance of a small top
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {100 * $units}]
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set host [odb::dbBlock_create $chip host]
$host setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [odb::dbInst_create $host $master block]
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
set box [$instance getBBox]
if {[$box xMin] != $margin || [$box yMin] != $margin || [$box xMax] != $margin + $width || [$box yMax] != $margin + $height} {
    fail "instance is placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "lef: $top placed at (100, 100) um in a host of [expr {($width + 2 * $margin) / $units}] x [expr {($height + 2 * $margin) / $units}] um"

# Compare the pins of the placed instance with the database, box by box
if {[$instance getOrient] ne "R0"} {
    fail "instance is placed in [$instance getOrient]"
}
lassign [$instance getLocation] x_offset y_offset
set found {}
set pin_boxes {}
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend boxes [list [[$geometry getTechLayer] getName] \
                [expr {[$geometry xMin] + $x_offset - $margin}] [expr {[$geometry yMin] + $y_offset - $margin}] \
                [expr {[$geometry xMax] + $x_offset - $margin}] [expr {[$geometry yMax] + $y_offset - $margin}]]
        }
    }
    dict set found $name $boxes
    foreach pin_box $boxes {
        dict lappend pin_boxes [lindex $pin_box 0] [lrange $pin_box 1 end]
    }
}
dict for {name boxes} $expected {
    if {![dict exists $found $name]} {
        fail "pin $name is missing"
    } elseif {[lsort $boxes] ne [lsort [dict get $found $name]]} {
        fail "pin $name is at [dict get $found $name], placed at $boxes"
    }
}
dict for {name boxes} $found {
    if {![dict exists $expected $name]} {
        fail "pin $name is not a port of the database"
    }
}

# Hold each pin to the edge and layer of its interface
set supply_taps {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $found $name]} {
        continue
    }
    foreach pin_box [dict get $found $name] {
        lassign $pin_box layer x0 y0 x1 y1
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict incr supply_taps $name
            set edge [expr {$layer eq "TopMetal2" && $y0 > $height / 2 ? "north" : "elsewhere"}]
            set want north
        } else {
            set edge [expr {$x0 <= 0 ? "west" : $x1 >= $width ? "east" : $y0 <= 0 ? "south" : $y1 >= $height ? "north" : "inside"}]
            set want [expr {[string match {h[io]_*} $name] ? "west" : [string match {t[io]_*} $name] ? "east" : "south"}]
        }
        if {$edge ne $want} {
            fail "pin $name on $layer lies $edge, not $want"
        }
    }
}
foreach name {VDD VSS} {
    set count [expr {[dict exists $supply_taps $name] ? [dict get $supply_taps $name] : 0}]
    if {$count != 5} {
        fail "$name has $count taps, not 5"
    }
}
puts "lef: [dict size $found] pins, taps [dict get $supply_taps VDD] VDD and [dict get $supply_taps VSS] VSS"

# Check that the obstructions cover the signal layers and the grid, and leave every pin free
set obstructions {}
foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set rects [dict get $obstructions $layer]
    if {[dict exists $grid $layer] && $layer in {TopMetal1 TopMetal2}} {
        set extent [lindex [dict get $grid $layer] 0]
        foreach shape [dict get $grid $layer] {
            lassign $extent ex0 ey0 ex1 ey1
            lassign $shape sx0 sy0 sx1 sy1
            set extent [list [expr {min($ex0, $sx0)}] [expr {min($ey0, $sy0)}] [expr {max($ex1, $sx1)}] [expr {max($ey1, $sy1)}]]
        }
    } else {
        set extent [list 0 0 $width $height]
    }
    lassign $extent ex0 ey0 ex1 ey1
    set area 0.0
    set reach [lindex $rects 0]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double(min($x1, $ex1) - max($x0, $ex0)) * (min($y1, $ey1) - max($y0, $ey0)) * ($x1 > $ex0 && $x0 < $ex1 && $y1 > $ey0 && $y0 < $ey1)}]
        lassign $reach rx0 ry0 rx1 ry1
        set reach [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
    }
    lassign $reach rx0 ry0 rx1 ry1
    if {$rx0 > $ex0 || $ry0 > $ey0 || $rx1 < $ex1 || $ry1 < $ey1} {
        fail "$layer obstructions reach $reach, short of $extent"
    }
    set share [expr {$area / (double($ex1 - $ex0) * ($ey1 - $ey0))}]
    if {$share < 0.98} {
        fail "$layer obstructions cover [format %.1f [expr {100 * $share}]]% of $extent"
    }
    set blocked 0
    if {[dict exists $pin_boxes $layer]} {
        foreach pin_box [dict get $pin_boxes $layer] {
            lassign $pin_box px0 py0 px1 py1
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                    incr blocked
                    break
                }
            }
        }
    }
    if {$blocked} {
        fail "$layer obstructions cover $blocked pins"
    }
    puts [format "lef: %-9s %4d obstructions over %.2f%% of the %s" $layer [llength $rects] [expr {100 * $share}] \
        [expr {$layer in {TopMetal1 TopMetal2} ? "grid" : "die"}]]
}

if {$failures} {
    puts "lef: $failures failures"
    exit 1
}
puts "PASS lef: [file tail $abstract]"
