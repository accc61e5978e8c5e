# Netlist, DEF or both of a database
# Usage: ODB=FILE [NETLIST=FILE] [DEF=FILE] openroad -exit scripts/write_netlist.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "write netlist: ODB names no database"
    exit 1
}
if {![info exists ::env(NETLIST)] && ![info exists ::env(DEF)]} {
    puts "write netlist: neither NETLIST nor DEF names a file to write"
    exit 1
}
puts "reading $::env(ODB)"
read_db $::env(ODB)
if {[info exists ::env(NETLIST)]} {
    write_verilog $::env(NETLIST)
    puts "wrote $::env(NETLIST)"
}
if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
    puts "wrote $::env(DEF)"
}
