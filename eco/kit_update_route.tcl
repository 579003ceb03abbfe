set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $::env(ECO_PLACED)
source $kit_dir/set_rc.tcl

# detailed route from the guides
# A route that kept the unchanged wires and routed only the 1,733 changed nets converged to about
# 800 to 1,500 violations in two passes, and then stopped with DRT-1231 on a kept net that it had
# ripped up, three times on two databases, at a different pin each time. Every signal wire is
# therefore removed here and all nets are routed from their guides, which the first ECO trial
# finished with no violation. The post-route repair that follows keeps this route's wires.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_detailed_route $::env(REPORTS_DIR)/eco_2_route_drc.rpt

write_db $::env(ECO_ROUTED)
