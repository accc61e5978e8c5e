# Correlation reports on sign-off's worst pins

set signoff_timing [expr {[info exists ::env(SIGNOFF_TIMING)] ? $::env(SIGNOFF_TIMING) :
    "build/signoff/pass5/timing/func/slow_1p08V_125C"}]
set correlate_out $::env(CORRELATE_OUT)
file mkdir $correlate_out

# Worst distinct setup endpoints in sign-off's slack list, each with its startpoint
proc signoff_endpoints {count} {
    set rows {}
    foreach line [split [exec cat $::signoff_timing/sta.tsv] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
            lappend rows [lrange $fields 4 6]
        }
    }
    set picked {}
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack pin start
        if {![dict exists $picked $pin]} {
            dict set picked $pin $start
        }
        if {[dict size $picked] == $count} {
            break
        }
    }
    if {[dict size $picked] < $count} {
        error "sign-off's slack list holds [dict size $picked] setup endpoints, $count wanted"
    }
    return $picked
}

# Worst distinct pins of a check_types report's violator list
proc signoff_pins {report count} {
    set picked {}
    foreach line [split [exec cat $::signoff_timing/$report] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack] && $pin ni $picked} {
            lappend picked $pin
        }
    }
    if {[llength $picked] < $count} {
        error "$report lists [llength $picked] violating pins, $count wanted"
    }
    return [lrange $picked 0 [expr {$count - 1}]]
}

# Write each path in full, the slacks, and slew and load of the pins
proc correlation_report {label corner} {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set paths $::correlate_out/$label.paths.txt
    file delete $paths
    set slacks [open $::correlate_out/$label.slack.tsv w]
    set rank 0
    dict for {name start} [signoff_endpoints 20] {
        incr rank
        set pin [get_pins $name]
        set ends [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1 {*}$corner_option]
        set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
        set through [get_pins -quiet $start]
        if {$through eq ""} {
            set through [get_ports $start]
        }
        set ends [sta::find_timing_paths -through $through -to $pin -path_delay max -group_path_count 1 {*}$corner_option]
        set path_slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
        puts $slacks "$rank\t$name\t$slack\t$start\t$path_slack"
        puts "$label: $rank $name $slack, from $start $path_slack"

        # Write sign-off's own path, from its startpoint
        report_checks -through $through -to $pin -path_delay max {*}$corner_option -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 4 >> $paths
    }
    close $slacks

    # Record the slew and the net's load at each pin
    set electrical [open $::correlate_out/$label.electrical.tsv w]
    foreach {kind report} {slew max_slew.rpt capacitance max_capacitance.rpt} {
        foreach name [signoff_pins $report 10] {
            set pin [get_pins $name]
            set slew [get_property $pin slew_max]
            set text [net_load [get_nets -of_objects $pin] $corner]
            puts $electrical "$kind\t$name\t$slew\t$text"
        }
    }
    close $electrical

    # Record the worst slack of the session
    set worst [sta::worst_slack {*}$corner_option -max]
    puts "$label: worst setup $worst"
    set handle [open $::correlate_out/$label.worst.txt w]
    puts $handle $worst
    close $handle
}

# Pin, wire and total load of a net as report_net gives them
proc net_load {net corner} {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    sta::redirect_string_begin
    report_net {*}$corner_option -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    set pin_cap ""
    set wire_cap ""
    set total ""
    regexp {Pin capacitance:\s+(\S+)} $text -> pin_cap
    regexp {Wire capacitance:\s+(\S+)} $text -> wire_cap
    regexp {Total capacitance:\s+(\S+)} $text -> total
    return "$pin_cap\t$wire_cap\t$total"
}
