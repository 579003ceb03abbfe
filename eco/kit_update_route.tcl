set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $::env(ECO_PLACED)
source $kit_dir/set_rc.tcl

# detailed route of the changed nets
# The swaps keep every wire: a Vt swap keeps the cell's layout and pins. Only the nets of the split
# gates, their inverters and the cells that legalization moved lost their wires in eco/kit_update.tcl,
# and the router routes those from their guides. Every other wire is held fixed (eco_route_once),
# and only the kept nets that the remaining violations name are released to the router.
report_access_index "before the route"
eco_detailed_route $::env(REPORTS_DIR)/eco_2_route_drc.rpt
report_access_index "after the route"

write_db $::env(ECO_ROUTED)
