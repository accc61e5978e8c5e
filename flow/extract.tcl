# Parasitics of a routed database
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(EXTRACT_ODB)
file mkdir [file dirname $::env(EXTRACT_SPEF)]
extract_both_corners $::env(EXTRACT_SPEF)
