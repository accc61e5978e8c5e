# Port register skew on the routed design
#
# Sign-off holds every register on a port path to 0.5 ns of the core clock's mean register arrival, at
# each corner. The tree builder balances each clock gate's subtree against the rest only coarsely. On the
# tenth pass the ho_ port gate and the ho_ entry gate, both fed from one leaf net of the ungated tree,
# clocked their registers 0.030 to 0.668 ns and -0.559 to +0.072 ns from the mean (slow corner, routed),
# while the other links' port gates clocked theirs within -0.247 and +0.474 ns.
#
# A link whose port registers come early has every clock gate delayed together, by buffers in series ahead
# of the gates' clock pins, so that the paths between the link's entries and its port registers keep their
# timing. A link whose port registers come late has its port gate alone fed from a net one tree level
# higher: the entry gates' enables have little setup to give, while the paths from the entries to the port
# registers have several nanoseconds.

# Clock pins of the registers below a clock gate, through the buffers of its subtree
proc gate_register_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[string match sg13g2_buf* [[$sink getMaster] getName]]} {
                    lappend next [[$sink findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [string map {\\ ""} [$sink getName]]/CLK]
                }
            }
        }
        set nets $next
    }
    return $pins
}

# Earliest and latest arrival of each link's port registers against the registers' mean, at one corner.
# A link's port registers are those below its port gate.
proc port_gate_offsets {corner} {
    sta::worst_slack_cmd max
    set mean [dict get [mean_register_latency] $corner]
    set offsets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(u_link_[a-z]+)/u_port_gate/} [string map {\\ ""} [$inst getName]] -> link]} {
            continue
        }
        set values {}
        foreach pin [gate_register_pins $inst] {
            set latency [pin_latency $pin]
            if {![dict exists $latency $corner]} {
                utl::error FLW 50 "no $corner clock arrival at [get_full_name $pin]"
            }
            lappend values [expr {[dict get $latency $corner] - $mean}]
        }
        if {![llength $values]} {
            utl::error FLW 51 "no register below the port gate of $link"
        }
        dict set offsets $link [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    if {![dict size $offsets]} {
        utl::error FLW 52 "no port gate found"
    }
    return $offsets
}

# Write each link's range at every corner, and return the links whose range leaves the window
proc report_port_offsets {window file} {
    set handle [open $file a]
    set outside {}
    foreach corner [timing_corners] {
        dict for {link range} [port_gate_offsets $corner] {
            lassign $range early late
            set flag ""
            if {$early < -$window || $late > $window} {
                dict set outside $link 1
                set flag "  outside +/-$window"
            }
            puts $handle [format "%-10s %-5s port registers from mean %+.3f to %+.3f ns%s" $link $corner $early $late $flag]
        }
    }
    close $handle
    return [dict keys $outside]
}

# Delay the clock gates of each link whose port registers' range is centred more than 'centre' ns before
# the mean at the slow corner, one buffer at a time, until the centre is within it. The slow corner sets
# the delay, since its offsets are the largest; the other corners are reported after.
proc delay_early_links {centre limit} {
    set buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
    set block [ord::get_db_block]
    set added 0
    dict for {link range} [port_gate_offsets slow] {
        for {set step 1} {$step <= $limit} {incr step} {
            lassign $range early late
            set middle [expr {($early + $late) / 2.0}]
            if {$middle >= -$centre} {
                break
            }

            # Clock pins of the link's gates, by the net that feeds them
            set feeds {}
            foreach inst [$block getInsts] {
                set name [string map {\\ ""} [$inst getName]]
                if {[string match ${link}/* $name] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                    set pin [get_pins $name/CLK]
                    dict lappend feeds [get_full_name [get_nets -of_objects $pin]] $pin
                }
            }
            dict for {net pins} $feeds {
                set buffer port_skew_[incr added]
                insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [pin_xy [lindex $pins 0]] \
                    -buffer_name $buffer -net_name ${buffer}_net
            }
            set range [dict get [port_gate_offsets slow] $link]
            puts [format "%s: centre %+.3f ns, buffer %d ahead of %d gates, now %+.3f to %+.3f ns" $link $middle $step \
                [llength [concat {*}[dict values $feeds]]] {*}$range]
        }
    }
    return $added
}

# Feed the port gate of each link whose port registers come more than 'window' ns after the mean at the slow
# corner from the input net of the tree buffer that drives it, one level at a time and at most 'limit' levels,
# while each net keeps to the fanout limit of 8. Port registers that the level would take more than 'window' ns
# before the mean are first delayed by a buffer (delay_early_port_registers); where that is not enough, the link
# stays. A net left with no load loses its driver and diodes. Returns the names of the nets whose pins changed,
# which a routed database must route again; ::port_skew_levels counts the levels taken, and the buffers take
# the names 'prefix'_N.
proc advance_late_links {window limit prefix} {
    set block [ord::get_db_block]
    set changed {}
    set ::port_skew_levels 0
    set ::port_early_buffers 0
    dict for {link range} [port_gate_offsets slow] {
        for {set step 1} {$step <= $limit} {incr step} {
            lassign $range early late
            if {$late <= $window} {
                break
            }

            # Clock pin of the link's port gate, by the net that feeds it
            set feeds {}
            foreach inst [$block getInsts] {
                set name [string map {\\ ""} [$inst getName]]
                if {[string match ${link}/u_port_gate/* $name] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                    dict lappend feeds [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
                }
            }

            # Each feed net's driver and its input net, the level's delay, and the loads that each input net gains
            set plan {}
            set gained {}
            set largest 0.0
            set reason ""
            dict for {net_name iterms} $feeds {
                set net [$block findNet $net_name]
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match {sg13g2_buf*} [[$driver getMaster] getName]]} {
                    set reason "$net_name is not driven by a tree buffer"
                    break
                }
                set parent [[$driver findITerm A] getNet]
                set left [expr {[llength [net_loads $net]] - [llength $iterms]}]
                dict incr gained [$parent getName] [expr {[llength $iterms] - ($left == 0 ? 1 : 0)}]
                if {[llength [net_loads $parent]] + [dict get $gained [$parent getName]] > 8} {
                    set reason "[$parent getName] has no room for the port gate on $net_name"
                    break
                }
                set gate_pin [get_pins [string map {\\ ""} [[[lindex $iterms 0] getInst] getName]]/CLK]
                set driver_pin [get_pins [string map {\\ ""} [$driver getName]]/A]
                set shift [expr {[dict get [pin_latency $gate_pin] slow] - [dict get [pin_latency $driver_pin] slow]}]
                set largest [expr {max($largest, $shift)}]
                lappend plan [list $net $driver $parent $iterms $left]
            }
            if {$reason eq "" && $early - $largest < -$window} {
                # Delay the port registers that the level would take out of the window, and measure again
                set floor [expr {$largest - $window + 0.02}]
                foreach name [delay_early_port_registers $link $floor $prefix] {
                    dict set changed $name 1
                }
                lassign [dict get [port_gate_offsets slow] $link] early late
                if {$early - $largest < -$window} {
                    set reason [format "a level of %.3f ns would take the earliest port register to %+.3f ns" \
                        $largest [expr {$early - $largest}]]
                }
            }
            if {$reason ne ""} {
                puts [format "%s: port registers %+.3f to %+.3f ns, not moved: %s" $link $early $late $reason]
                break
            }

            foreach item $plan {
                lassign $item net driver parent iterms left
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $parent
                }
                dict set changed [$parent getName] 1
                if {$left == 0} {
                    foreach iterm [$net getITerms] {
                        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                            odb::dbInst_destroy [$iterm getInst]
                        }
                    }
                    dict unset changed [$net getName]
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                } else {
                    dict set changed [$net getName] 1
                }
            }
            incr ::port_skew_levels
            set range [dict get [port_gate_offsets slow] $link]
            puts [format "%s: late by %+.3f ns, port gate fed one level higher (%d), now %+.3f to %+.3f ns" $link \
                $late $step {*}$range]
        }
    }
    return [dict keys $changed]
}

# Delay the registers below a link's port gate whose clock comes earlier than 'floor' ns from the mean at the slow
# corner, by a buffer ahead of their clock pins, one for the early registers of each tree net. The buffers are
# made in the database, placed at their registers' centre for the caller to legalize, and named 'prefix'_N;
# ::port_early_buffers counts them. Returns the names of the nets whose pins changed.
proc delay_early_port_registers {link floor prefix} {
    set block [ord::get_db_block]
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match ${link}/u_port_gate/* [string map {\\ ""} [$inst getName]]] &&
            [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        utl::error FLW 53 "no port gate found in $link"
    }
    sta::worst_slack_cmd max
    set mean [dict get [mean_register_latency] slow]
    set groups {}
    foreach pin [gate_register_pins $gate] {
        if {[dict get [pin_latency $pin] slow] - $mean < $floor} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend groups [[$iterm getNet] getName] $iterm
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set changed {}
    dict for {net_name iterms} $groups {
        set net [$block findNet $net_name]
        set name ${prefix}_[incr ::port_early_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        set x 0
        set y 0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation [expr {$x / [llength $iterms] - [$master getWidth] / 2}] \
            [expr {$y / [llength $iterms] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend changed $net_name ${name}_net
    }
    puts [format "%s: %d port registers earlier than %+.3f ns delayed by %d buffers" $link \
        [llength [concat {*}[dict values $groups]]] $floor [dict size $groups]]
    return $changed
}
