# worst hold endpoints on the register-file inputs, with the clock arrivals at both ends
# Run in openroad on a finished sign-off folder:
#   MACRO_HOLD_SIGNOFF=build/signoff/cessnock_rrd MACRO_HOLD_CORNER=FF openroad -exit -no_init scripts/macro_hold_report.tcl
# The Liberty list, database and parasitics are those that sign-off's own timing run of that
# corner read, so the slacks are sign-off's.
set here $::env(MACRO_HOLD_SIGNOFF)
set corner $::env(MACRO_HOLD_CORNER)
set count [expr {[info exists ::env(MACRO_HOLD_COUNT)] ? $::env(MACRO_HOLD_COUNT) : 20}]
set script [open $here/timing/func/$corner/sta.tcl]
set settings [read $script]
close $script
namespace eval ::so {}
foreach name {libs odb spef sdc} {
  if {![regexp -line "^set ::so::$name .*\$" $settings line]} {
    error "no ::so::$name in the sign-off timing script of $corner"
  }
  eval $line
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}

set rows {}
set unclocked 0
foreach inst [get_cells *] {
  if {![string match fakeregfile* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      incr unclocked
      continue
    }
    set start [get_full_name [[[$path path] start_path] pin]]
    lappend rows [list [get_full_name $pin] [$path slack] $start [[$path target_clk_path] arrival]]
  }
}
if {![llength $rows]} {
  error "no register-file input found"
}
set rows [lsort -real -index 1 $rows]

puts [format "%s, func: %d register-file inputs timed (%d tied or unclocked), %d worst by hold slack" \
  $corner [llength $rows] $unclocked $count]
puts [format "%-40s %8s %12s %12s" endpoint "slack ps" "launch clk" "capture clk"]
# clock arrival at each launching register, in ps, asked once every path is read
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row name slack start capture
  set launch "-"
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $start]] -filter "direction==input"] {
    if {[sta::is_clock $clock_pin]} {
      set launch [format %.1f [get_property $clock_pin arrival_min_rise]]
    }
  }
  puts [format "%-40s %8.1f %12s %12.1f" $name [expr {$slack * 1e12}] $launch [expr {$capture * 1e12}]]
}
foreach limit {10 20 30} {
  set below 0
  foreach row $rows {
    if {[lindex $row 1] < $limit * 1e-12} {
      incr below
    }
  }
  puts "inputs under $limit ps of hold slack: $below"
}
