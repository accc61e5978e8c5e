# Read-back of the netlist with supply pins
set top $::env(TOP)
set netlist $::env(VIEWS)/${top}_power.v

# Read the kit's abstracts and link the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
if {[catch {read_verilog $netlist; link_design $top} message]} {
    puts "FAIL power netlist: [file tail $netlist] cannot be linked: $message"
    exit 1
}

# Check that every supply pin of every instance is on its rail
set block [ord::get_db_block]
set open 0
set first {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            incr open
            if {[llength $first] < 5} {
                lappend first "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "power netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
if {$open} {
    puts "FAIL power netlist: $open supply pins off their rail, first: $first"
    exit 1
}
foreach rail {VDD VSS} {
    if {[$block findBTerm $rail] eq "NULL"} {
        puts "FAIL power netlist: no $rail port"
        exit 1
    }
}
puts "PASS power netlist: every supply pin on VDD or VSS"
