# Constraints of one mode
set views $::env(VIEWS)
set top $::env(TOP)
set mode $::env(VIEW_MODE)

# Load every corner with its own SPEF, so that the port delays count from a register
# that lies near the mean clock arrival at all three
define_corners slow typ fast
foreach corner {slow typ fast} {
    set key [string toupper $corner]
    foreach lib $::env(TIMING_${key}_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $views/${top}_$corner.spef
}

# Read the mode's constraints as sign-off does and write them out flat
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
write_sdc -no_timestamp $views/${top}_$mode.sdc
puts "wrote $views/${top}_$mode.sdc"
