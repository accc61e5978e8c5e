# Final database timed as sign-off times it

set odb [expr {[info exists ::env(CORRELATE_ODB)] ? $::env(CORRELATE_ODB) : "build/be/pass5/final.odb"}]
set spef $::env(CORRELATE_SPEF)
set sdc $::env(CORRELATE_SDC)
set corners [expr {[info exists ::env(CORRELATE_CORNERS)] ? $::env(CORRELATE_CORNERS) : "slow"}]
set libs [expr {[info exists ::env(CORRELATE_LIBS)] ? $::env(CORRELATE_LIBS) : "signoff"}]
set label $::env(CORRELATE_LABEL)
source [file dirname [info script]]/correlate_report.tcl
puts "$label: $odb, $spef, $sdc, corners $corners, $libs libraries"

# Read sign-off's own list of views for its corner
if {$libs eq "signoff"} {
    if {[llength $corners] > 1} {
        error "sign-off's views serve one corner"
    }
    regexp {set ::so::libs \[list ([^\]]*)\]} [exec cat $signoff_timing/sta.tcl] -> signoff_libs
    foreach lib $signoff_libs {
        read_liberty $lib
    }
}

# Read the flow's views of each corner
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner [expr {$libs eq "flow" ? $corners : {}}] {
    set key [string toupper $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $::env(STDCELL_${key}_LIB)
    foreach lib $::env(MACRO_${key}_LIBS) {
        read_liberty {*}$corner_option $lib
    }
}
read_db $odb

# Annotate each corner, from its own SPEF where one is named
proc annotate {} {
    foreach corner $::corners {
        set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        set key CORRELATE_SPEF_[string toupper $corner]
        read_spef {*}$corner_option [expr {[info exists ::env($key)] ? $::env($key) : $::spef}]
    }
}
annotate

# Read the mode's constraints with sign-off's settings
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the SPEF again, since nets reduced while the SDC measured arrivals keep their old model
annotate

correlation_report $label [expr {[llength $corners] > 1 ? [lindex $corners 0] : ""}]
