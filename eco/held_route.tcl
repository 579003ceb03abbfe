# detailed route of the nets without wires, every kept wire held as a special wire
# A session of its own, started by eco_route_held (eco/common.tcl) on the DEF that it writes. The
# database is read from DEF, since a net made special in a session read from an .odb stopped
# OpenROAD (sign-off tool's help, closing, ECOs). Every signal net with wires becomes special, its
# wire shapes special shapes, which the routers read as fixed. The global router then routes the
# nets without wires, the detailed router follows their guides, and their wires are written by name
# for eco_route_held to encode on the ECO's own database.
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(HELD_ROUTE_DEF)
set block [ord::get_db_block]

set held 0
set shapes 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open $net
    continue
  }
  incr shapes [hold_as_special $net]
  incr held
}
utl::info FLW 977 "held route: $held nets keep their wires as $shapes special shapes; [llength $open] nets without wires."

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
detailed_route {*}$::env(HELD_ROUTE_ARGS) -output_drc $::env(HELD_ROUTE_DRC)

set channel [open $::env(HELD_ROUTE_WIRES) w]
set routed 0
foreach net $open {
  if {[$net getWire] ne "NULL"} {
    puts $channel [list [$net getName] [wire_items [$net getWire]]]
    incr routed
  }
}
close $channel
utl::info FLW 978 "held route: $routed nets routed, [violation_count $::env(HELD_ROUTE_DRC)] violations."
