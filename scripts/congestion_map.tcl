# Global route congestion table
read_db $::env(GROUTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(GROUTE_ODB) holds no global route congestion"
}
set handle [open $::env(CONGESTION_TABLE) w]

# Write the die and the gcell edges in um
set die [$block getDieArea]
puts $handle [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($units)}] \
    [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $handle "grid_x\t[join [lmap x $columns {expr {$x / double($units)}}] \t]"
puts $handle "grid_y\t[join [lmap y $rows {expr {$y / double($units)}}] \t]"

# Write each macro with its outline
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $handle [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ ""} [$inst getName]] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Write capacity and usage of every gcell on the signal layers. The router stores blockages,
# including its layer adjustment, as usage, so a full gcell may carry few wires.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
        lappend layers $layer
    }
}
foreach layer $layers {
    set name [$layer getName]
    set full 0
    for {set x 0} {$x < [llength $columns]} {incr x} {
        for {set y 0} {$y < [llength $rows]} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            puts $handle "gcell\t$name\t$x\t$y\t$capacity\t$usage"
            if {$capacity > 0 && $usage >= $capacity} {
                incr full
            }
        }
    }
    puts "$name: [llength $columns] x [llength $rows] gcells, $full full"
}
close $handle
puts "wrote $::env(CONGESTION_TABLE)"
