# Read-back of the netlist, parasitics and constraints
set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

# Run a read and print what it warned about, failing on the messages that match
proc checked {label pattern script} {
    sta::redirect_string_begin
    set broken [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set lines [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    set bad [lsearch -all -inline -regexp $lines $pattern]
    if {$broken} {
        lappend bad $message
    }
    if {[llength $bad]} {
        puts "FAIL $label: [llength $bad] problems, first: [lrange $bad 0 4]"
        incr ::failures
    }
    puts "$label: [llength $lines] warnings"
    return [expr {!$broken}]
}

# Read the corner's libraries and link the netlist
set key [string toupper $corner]
foreach lib $::env(TIMING_${key}_LIBS) {
    read_liberty $lib
}
if {![checked "netlist $corner" {.} {
    read_verilog $views/$top.v
    link_design $top
}]} {
    exit 1
}
puts "netlist $corner: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Read the corner's SPEF onto the netlist and count the drivers it leaves out
checked "spef $corner" {.} {
    read_spef $views/${top}_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated 0
}
puts "spef $corner: $unannotated drivers without parasitics"

# Read the mode's constraints with the netlist and stop on a name that matches nothing
checked "sdc $mode $corner" {not found|no valid objects|unknown|Error} {
    read_sdc $views/${top}_$mode.sdc
}
puts [format "sdc %s %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

if {$failures} {
    exit 1
}
puts "PASS netlist, spef and sdc $mode $corner"
