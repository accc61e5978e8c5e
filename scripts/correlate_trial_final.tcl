# Trial extraction with sign-off's capacitance scaling

# Extract once and annotate each corner from a copy whose capacitance unit carries the corner's scale,
# as sign-off writes its SPEFs (slow 1.12, typical 1, fast 0.88)
proc extract_both_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    foreach corner [timing_corners] {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set scaled [file rootname $spef]_$corner.spef
        exec sed [format {s/^\*C_UNIT 1 PF$/*C_UNIT %s PF/} $scale] $spef > $scaled
        read_spef -corner $corner $scaled
        puts "annotated $corner from $scaled"
    }
}
