set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

# last violations, on the filled database of the post-route step
# The nets listed in eco/route_fix_nets.txt lose their wires and are routed again, every other wire
# held (eco_route_held). Each line names the two nets of one violation that sign-off's routing
# check found and the router's own count did not. A listed net that is not in the database stops
# the step.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set channel [open [file join [file dirname [info script]] route_fix_nets.txt]]
set names {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend names {*}$line
}
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route fix: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 979 "route fix: [llength $names] nets lose their wires."
eco_detailed_route $::env(REPORTS_DIR)/eco_5_route_fix_drc.rpt
report_unwired "after the route fix"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
