set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $::env(ECO_PLACED)
source $kit_dir/set_rc.tcl

# detailed route of the changed nets
# Unchanged nets keep their wires, patch wires included, and the nets that the repair session
# changed are routed from the incremental global route's guides. An earlier trial started from a
# database written after extraction, which had lost every patch wire, and the router then reported
# about 576,600 violations a third into its first pass; that trial removed every signal wire.
eco_detailed_route $::env(REPORTS_DIR)/eco_2_route_drc.rpt

write_db $::env(ECO_ROUTED)
