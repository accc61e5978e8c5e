# Clock arrival reports

# Rising-edge latency of a clock pin at each corner, midway between its early and late arrival
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    set latency {}
    dict for {corner values} $times {
        set early [tcl::mathfunc::min {*}$values]
        set late [tcl::mathfunc::max {*}$values]
        dict set latency $corner [expr {($early + $late) / 2.0e-9}]
    }
    return $latency
}

# Clock pins of the core clock's registers, without the macros
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Latencies of the core clock's registers, a list for each corner
proc register_latencies {} {
    set latencies {}
    foreach pin [register_clock_pins] {
        dict for {corner value} [pin_latency $pin] {
            dict lappend latencies $corner $value
        }
    }
    return $latencies
}

# Mean latency of the core clock's registers at each corner
proc mean_register_latency {{latencies ""}} {
    if {$latencies eq ""} {
        set latencies [register_latencies]
    }
    return [dict map {corner values} $latencies {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Registers on each interface's port paths, found by walking the netlist from the ports through logic
proc port_register_pins {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        set seen {}
        for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL" || [dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    if {$output != [$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
                        continue
                    }
                    if {[$master isSequential]} {
                        set clock [$inst findITerm CLK]
                        if {$clock ne "NULL"} {
                            dict set found [$inst getName] 1
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] eq "SIGNAL" && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    set pins {}
    foreach name [dict keys $found] {
        lappend pins [get_pins [string map {\\ ""} $name]/CLK]
    }
    return $pins
}

# Write the spread of the port registers and the SRAM clocks against the registers' mean
proc report_clock_arrivals {stage} {
    sta::worst_slack_cmd max
    set handle [open $::reports/${stage}_clocks.txt w]
    set latencies [register_latencies]
    set mean [mean_register_latency $latencies]
    dict for {corner value} $mean {
        puts $handle [format "mean register latency %-5s %7.3f ns" $corner $value]
    }

    # Insertion delay and skew of the core clock's registers
    dict for {corner values} $latencies {
        set early [tcl::mathfunc::min {*}$values]
        set late [tcl::mathfunc::max {*}$values]
        puts $handle [format "register latency %-5s %7.3f to %7.3f ns, skew %6.3f ns over %d registers" \
            $corner $early $late [expr {$late - $early}] [llength $values]]
    }
    set slow_pins [slow_clock_pins 0.150]
    puts $handle [format "clock pins over 0.150 ns slew at the worst corner: %d" [llength $slow_pins]]
    foreach {edge pattern} {west {h[io]_*} east {t[io]_*}} {
        set pins [port_register_pins $pattern]
        foreach corner [dict keys $mean] {
            set offsets {}
            foreach pin $pins {
                set latency [pin_latency $pin]
                if {[dict exists $latency $corner]} {
                    lappend offsets [expr {[dict get $latency $corner] - [dict get $mean $corner]}]
                }
            }
            if {[llength $offsets]} {
                puts $handle [format "port registers %-4s %-5s %5d  from mean %7.3f to %7.3f ns" $edge $corner \
                    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }
    foreach macro [dict values [find_macros]] {
        foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"] {
            if {![string match *CLK [get_name $pin]] || ![get_property $pin is_register_clock]} {
                continue
            }
            set latency [pin_latency $pin]
            set line [format "%-44s" [get_full_name $pin]]
            dict for {corner value} $latency {
                append line [format "  %-5s %6.3f (%+.3f)" $corner $value [expr {$value - [dict get $mean $corner]}]]
            }
            puts $handle $line
        }
    }
    close $handle
    puts [exec head -n 12 $::reports/${stage}_clocks.txt]
}
