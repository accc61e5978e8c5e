# Signal wire on TopMetal1
read_db $::env(PLACED_ODB)

# Pick an ordinary signal net between cells, not yet wired
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set picked ""
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0
            && [llength [$net getITerms]] >= 2 && [$net getWire] eq "NULL"} {
        set picked $net
        break
    }
}
if {$picked eq ""} {
    error "no unwired signal net between cells"
}
set net $picked

# Draw 20 um of TopMetal1, a grid layer, up from its first cell
set box [[[lindex [$net getITerms] 0] getInst] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $units}]
$encoder end
puts "drew 20 um of TopMetal1 on [$net getName]"
write_db $::env(CASE_ODB)
