# Trial layer parasitics for the global-route estimate

# Take the per-unit values fitted to the fifth pass's extraction unless others are named, in pF/um and kohm/um
set metal_capacitance [expr {[info exists ::env(CORRELATE_METAL_C)] ? $::env(CORRELATE_METAL_C) :
    "Metal2 1.72E-04 Metal3 1.83E-04 Metal4 1.93E-04 Metal5 2.28E-04"}]
set metal_resistance [expr {[info exists ::env(CORRELATE_METAL_R)] ? $::env(CORRELATE_METAL_R) :
    "Metal2 4.4E-04 Metal3 4.4E-04 Metal4 4.4E-04 Metal5 4.4E-04"}]

# Scale the capacitance by corner as sign-off scales its SPEF. Each layer takes both values in one
# set_layer_rc, since a second call with one of them alone replaces the other.
foreach corner [timing_corners] {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    foreach {layer capacitance} $metal_capacitance {
        set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}] \
            -resistance [dict get $metal_resistance $layer]
    }
    puts "layer parasitics at $corner: capacitance times $scale"
}
