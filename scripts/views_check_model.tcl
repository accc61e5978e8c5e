# Port budgets of a timing model
set model $::env(MODEL_LIB)
set work $::env(CHECK_DIR)
set top $::env(TOP)
file mkdir $work

# Read the ports, their directions and the clock tree paths from the model's text
set ports {}
set widths {}
set trees {}
set handle [open $model]
while {[gets $handle line] >= 0} {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
        set tree $side
    } elseif {[info exists tree] && [regexp {^\s*cell_rise} $line]} {
        set rise 1
    } elseif {[info exists rise] && [regexp {values\s*\(\s*"([0-9.eE+-]+)"} $line -> value]} {
        dict set trees $clock_pin $tree $value
        unset tree rise
    } elseif {[regexp {^\s*type\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set type $name
    } elseif {[regexp {^\s*bit_from\s*:\s*(\d+)} $line -> from]} {
        dict set widths $type from $from
    } elseif {[regexp {^\s*bit_to\s*:\s*(\d+)} $line -> to]} {
        dict set widths $type to $to
    } elseif {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pending $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\[]+)"?\s*\)} $line -> name]} {
        set pending $name
        set clock_pin $name
    } elseif {[info exists pending] && [regexp {^\s*bus_type\s*:\s*"?([^";]+)"?} $line -> type_name]} {
        dict set ports $pending type $type_name
    } elseif {[info exists pending] && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set ports $pending direction $direction
        unset pending
    }
}
close $handle
set corner $::env(CHECK_CORNER)
if {[dict size $ports] == 0} {
    puts "FAIL model $corner: no ports read from [file tail $model]"
    exit 1
}

# Write a top that holds the model as its only instance
set declarations {}
set connections {}
dict for {name fields} $ports {
    set range ""
    if {[dict exists $fields type]} {
        set type [dict get $fields type]
        set range "\[[dict get $widths $type from]:[dict get $widths $type to]\] "
    }
    lappend declarations "    [dict get $fields direction] $range$name;"
    lappend connections "        .$name\($name\)"
}
set host $work/host.v
set handle [open $host w]
puts $handle "module host ([join [dict keys $ports] {, }]);"
puts $handle [join $declarations \n]
puts $handle "    $top block (\n[join $connections ,\n]\n    );"
puts $handle "endmodule"
close $handle

if {[catch {read_liberty $model} message] || [catch {read_verilog $host; link_design host} message]} {
    puts "FAIL model $corner: [file tail $model] cannot be read: $message"
    exit 1
}
puts "model $corner: [dict size $ports] ports read from [file tail $model]"

# Time each clock at the block's pin, and the outside registers with the block's own. The
# specification's budgets count from the mean clock arrival at the block's registers, which the
# model gives only as its shortest and longest clock tree path, so their midpoint stands for it.
set failures 0
foreach {clock period} {clk 8.51 ring_clk 40.0} {
    if {![dict exists $trees $clock min] || ![dict exists $trees $clock max]} {
        puts "FAIL model $corner: $clock has no clock tree path"
        exit 1
    }
    set insertion($clock) [expr {([dict get $trees $clock min] + [dict get $trees $clock max]) / 2.0}]
    puts [format "model %s: %s tree %.3f to %.3f ns, registers taken at %.3f ns" $corner $clock \
        [dict get $trees $clock min] [dict get $trees $clock max] $insertion($clock)]
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    create_clock -name ${clock}_outside -period $period
    set_clock_latency $insertion($clock) [get_clocks ${clock}_outside]
}
set uncertainty 0.26
set_clock_uncertainty -setup $uncertainty [all_clocks]

# Check each interface against its budget, from the specification's I/O delays
proc worst {direction ports} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay max -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -sort_by_slack]
    }
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set port [expr {$direction eq "in" ? [get_property $end startpoint] : [get_property $end endpoint]}]
    return [list [get_property $end slack] [get_full_name $port]]
}
foreach {group clock period inputs outputs budget} {
    host     clk       8.51  {hi_valid hi_data[*] ho_ready}  {hi_ready ho_valid ho_data[*]}  3.4
    target   clk       8.51  {ti_valid ti_data[*] to_ready}  {ti_ready to_valid to_data[*]}  4.3
    ring     ring_clk  40.0  {ring_in_*}                     {ring_out_*}                    16.0
} {
    set_input_delay -clock ${clock}_outside $budget [get_ports $inputs]
    set_output_delay -clock ${clock}_outside $budget [get_ports $outputs]
    foreach direction {in out} ports [list [get_ports $inputs] [get_ports $outputs]] {
        set result [worst $direction $ports]
        if {![llength $result]} {
            puts "FAIL model $corner: $group $direction has no timing arc"
            incr failures
            continue
        }
        lassign $result slack port
        set block [expr {$period - $uncertainty - $budget - $slack}]
        set at_pin [expr {$direction eq "in" ? $slack + $insertion($clock) : $slack - $insertion($clock)}]
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        puts [format "%s model %s: %-6s %-3s budget %5.2f block %6.3f slack %7.3f (at the pin %7.3f) worst %s" \
            $verdict $corner $group $direction $budget $block $slack $at_pin $port]
        if {$slack < 0} {
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}
