# detailed route of the nets without wires, every kept wire held as a fixed wire
# A session of its own, started by eco_route_held (eco/common.tcl) on the DEF that it writes. Every
# routed net of that DEF is read here with its wiring FIXED, which the detailed router routes around
# and does not rip up. The global router routes every signal net, and the detailed router routes
# those without wires along their guides with the flow's own settings. The new wires are written by
# name for eco_route_held to encode on the ECO's own database, and so is any kept wire that is not
# as it was read, which eco_route_held then puts in place of its own.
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

# the DEF's regular wiring made FIXED
set channel [open $::env(HELD_ROUTE_DEF)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < $start} {
  error "held route: no NETS section in $::env(HELD_ROUTE_DEF)"
}
set nets [string range $text $start $end]
set fixed [regsub -all {\+ ROUTED } $nets {+ FIXED } nets]
set fixed_def [file rootname $::env(HELD_ROUTE_DEF)]_fixed.def
set channel [open $fixed_def w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$nets[string range $text [expr {$end + 1}] end]
close $channel
unset text nets
read_def $fixed_def
file delete $fixed_def
set block [ord::get_db_block]

set kept [dict create]
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open $net
  } else {
    dict set kept [$net getName] [wire_items [$net getWire]]
  }
}
utl::info FLW 977 "held route: $fixed nets keep their wires as fixed; [llength $open] nets without wires."

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
detailed_route {*}$::env(HELD_ROUTE_ARGS) -output_drc $::env(HELD_ROUTE_DRC)

# wires as routed, with the wire type that the ECO's database gives them
proc routed_items {wire} {
  return [lmap item [wire_items $wire] {
    if {[lindex $item 0] eq "path"} {
      lreplace $item 2 2 ROUTED
    } else {
      set item
    }
  }]
}
set channel [open $::env(HELD_ROUTE_WIRES) w]
set routed 0
foreach net $open {
  if {[$net getWire] ne "NULL"} {
    puts $channel [list [$net getName] [routed_items [$net getWire]] new]
    incr routed
  }
}
set moved 0
dict for {name items} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_items $wire] ne $items} {
    puts $channel [list $name [expr {$wire eq "NULL" ? {} : [routed_items $wire]}] kept]
    incr moved
  }
}
close $channel
utl::info FLW 978 "held route: $routed nets routed, $moved kept wires changed, [violation_count $::env(HELD_ROUTE_DRC)] violations."
