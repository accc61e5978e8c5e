# Clock nets over the kit's fanout limit
#
# Liberty's fanout limit of 8 holds on clock nets too, and sign-off counts every load but antenna diodes.
# The tree builder keeps its leaves to the clustering size, but the root buffer that it puts below a clock
# gate can drive more than 8 loads. Each such net is split here by copies of its driver, fed from the
# driver's own input net, so that no branch gains a buffer stage.

# Nets of the clock trees, from each clock port down through buffers, inverters and clock gates
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set frontier {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                utl::error FLW 60 "clock [get_name $clock] has no port net in the database"
            }
            lappend frontier [$bterm getNet]
        }
    }
    set nets {}
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match {sg13g2_buf*} [$master getName]] || [string match {sg13g2_inv*} [$master getName]]} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend next [$term getNet]
                        }
                    }
                } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                    set gated [[$inst findITerm GCLK] getNet]
                    if {$gated ne "NULL"} {
                        lappend next $gated
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# Loads of a net as sign-off counts them: every input but antenna diodes'
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock tree nets with more loads than the limit, as a list of "name loads"
proc wide_clock_nets {limit} {
    set wide {}
    foreach net [clock_tree_nets] {
        set count [llength [net_loads $net]]
        if {$count > $limit} {
            lappend wide [list [$net getName] $count]
        }
    }
    return $wide
}

# Split each clock tree net over the limit. Its loads are cut into groups of at most 'limit' along the wider
# side of their box; the driver keeps the first group, and each other group gets a copy of the driver, placed
# at the group's centre and fed from the driver's input net, whose own loads stay within the limit. The caller
# legalizes the copies. A net that cannot be split so is printed as a FLOW WARNING and left. Returns the names
# of the nets whose pins changed (split nets, new nets and the drivers' input nets), which a routed database
# must route again.
proc split_wide_clock_nets {limit prefix} {
    set block [ord::get_db_block]
    set changed {}
    set copies 0
    foreach net [clock_tree_nets] {
        set loads [net_loads $net]
        set count [llength $loads]
        if {$count <= $limit} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "FLOW WARNING: clock net [$net getName] has $count loads and no driver inside the block; left as it is"
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![string match {sg13g2_buf*} [$master getName]]} {
            puts "FLOW WARNING: clock net [$net getName] has $count loads behind [$master getName]; left as it is"
            continue
        }
        set input [[$driver_inst findITerm A] getNet]
        set groups [expr {($count + $limit - 1) / $limit}]
        if {[llength [net_loads $input]] + $groups - 1 > $limit} {
            puts "FLOW WARNING: clock net [$input getName] has no room for [expr {$groups - 1}] copies of\
                [$driver_inst getName]; left as it is"
            continue
        }

        # Order the loads along the wider side of their box
        set placed {}
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend placed [list $x $y $iterm]
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set placed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
        set size [expr {($count + $groups - 1) / $groups}]

        dict set changed [$net getName] 1
        dict set changed [$input getName] 1
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name ${prefix}_[incr copies]
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            set x_sum 0
            set y_sum 0
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $copy_net
                incr x_sum $x
                incr y_sum $y
            }
            set x [expr {$x_sum / [llength $members] - [$master getWidth] / 2}]
            set y [expr {$y_sum / [llength $members] - [$master getHeight] / 2}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            dict set changed ${name}_net 1
        }
        puts [format "clock net %s: %d loads split over %d drivers (%s)" [$net getName] $count $groups \
            [$master getName]]
    }
    puts "clock tree drivers copied for fanout: $copies"
    return [dict keys $changed]
}

# Move the root buffer of each clock gate's tree that lies more than 'reach' um from its gate to the gate's
# side, so that the gate, whose largest cell is a single drive, drives a short net and the buffer the long one.
# The tree builder puts a gate's root at the centre of its registers. Returns the moved buffers; the caller
# legalizes them.
proc place_gate_roots {reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {[$master findMTerm GCLK] eq "NULL"} {
            continue
        }
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [net_loads $net]
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![string match {sg13g2_buf*} [[$root getMaster] getName]]} {
            continue
        }
        lassign [$gate getLocation] gx gy
        lassign [$root getLocation] rx ry
        set distance [expr {(abs($rx - $gx) + abs($ry - $gy)) / double($units)}]
        if {$distance <= $reach} {
            continue
        }
        $root setLocation [expr {$gx + [$master getWidth]}] $gy
        $root setPlacementStatus PLACED
        lappend moved $root
        puts [format "clock root %s moved %.1f um to the side of %s" [$root getName] $distance [$gate getName]]
    }
    puts "clock roots moved to their gates: [llength $moved]"
    return $moved
}
