# DEF of a database
# Usage: ODB=FILE DEF=FILE openroad -exit scripts/write_def.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "write def: ODB names no database"
    exit 1
}
read_db $::env(ODB)
write_def $::env(DEF)
puts "wrote $::env(DEF)"
