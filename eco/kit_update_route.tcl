set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $::env(ECO_PLACED)
source $kit_dir/set_rc.tcl

# detailed route of the changed nets
# The swaps keep every wire: a Vt swap keeps the cell's layout and pins. Only the nets of the split
# gates, their inverters and the cells that legalization moved lost their wires in eco/kit_update.tcl.
# Those are routed in a session of their own with every other wire held fixed (eco_route_held), and
# their new wires are encoded on this database.
eco_detailed_route $::env(REPORTS_DIR)/eco_2_route_drc.rpt
report_unwired "after the route"

write_db $::env(ECO_ROUTED)
