# Timing views of one corner
set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)

# Load this corner's Liberty alone, so that the model holds its delays and no other's
set key [string toupper $corner]
foreach lib $::env(TIMING_${key}_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read this corner's SPEF, written with the abstract
read_spef $views/${top}_$corner.spef

# Read the functional constraints without their driving cells. write_timing_model would count the
# clock port's driver into every arc, and the chip supplies its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "wrote $views/${top}_$corner.lib"
