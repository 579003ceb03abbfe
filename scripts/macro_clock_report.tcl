# how far ahead of the flops the register-file clock pins are clocked
# Run in openroad on a finished sign-off folder:
#   MACRO_CLOCK_SIGNOFF=build/signoff/cessnock_rrd MACRO_CLOCK_CORNER=SS openroad -exit -no_init scripts/macro_clock_report.tcl
# The Liberty list, database, parasitics and constraints are those that sign-off's own timing run
# of that corner read. Each register-file clock pin is driven by its own buffer, hung on the net
# that drives a leaf buffer's driver. For each pin the report gives that buffer's stage delay, the
# pin's late clock arrival, the stage delays of the leaf buffers one level below the buffer's
# siblings, and the late arrivals at those leaves' sinks, all in ps. The register files' Liberty
# is typical only, so their pin loads are estimates at SS and FF.
set here $::env(MACRO_CLOCK_SIGNOFF)
set corner $::env(MACRO_CLOCK_CORNER)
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

# late rising clock arrival at a pin, in ps; an error where the pin has none
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$value * 1.0}]
}
proc driver {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $pins] != 1} {
    error "net [get_full_name $net] has [llength $pins] drivers"
  }
  return $pins
}
proc loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}
# the output of a clock buffer whose input is this pin, or nothing
proc buffer_output {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins [get_full_name $cell]/Y]
}

puts [format "%s, func: register-file clock pins against the flops on the neighbouring leaves (ps)" $corner]
puts [format "%-30s %-16s %6s %7s %13s %15s %13s" "clock pin" buffer stage arrival "leaf stages" "leaf sinks" ahead]
set pins 0
foreach inst [get_cells *] {
  if {![string match fakeregfile* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set own [driver [get_nets -of_objects $pin]]
    set own_cell [get_cells -of_objects $own]
    if {![string match BUF* [get_property $own_cell ref_name]]} {
      error "[get_full_name $pin] is driven by [get_full_name $own], not a buffer"
    }
    set own_input [get_pins [get_full_name $own_cell]/A]
    set stage [expr {[arrival $own] - [arrival $own_input]}]
    set leaf_stages {}
    set sinks {}
    foreach sibling [loads [get_nets -of_objects $own_input]] {
      set sibling_output [buffer_output $sibling]
      if {[get_full_name $sibling] eq [get_full_name $own_input] || ![llength $sibling_output]} {
        continue
      }
      foreach leaf_input [loads [get_nets -of_objects $sibling_output]] {
        set leaf_output [buffer_output $leaf_input]
        if {![llength $leaf_output]} {
          continue
        }
        lappend leaf_stages [expr {[arrival $leaf_output] - [arrival $leaf_input]}]
        foreach sink [loads [get_nets -of_objects $leaf_output]] {
          if {[sta::is_clock $sink]} {
            lappend sinks [arrival $sink]
          }
        }
      }
    }
    if {![llength $sinks]} {
      error "no leaf sinks found next to [get_full_name $own]"
    }
    set leaf_stages [lsort -real $leaf_stages]
    set sinks [lsort -real $sinks]
    set at [arrival $pin]
    puts [format "%-30s %-16s %6.1f %7.1f %6.1f-%-6.1f %7.1f-%-7.1f %6.1f-%-6.1f" [get_full_name $pin] \
      [get_full_name $own_cell] $stage $at [lindex $leaf_stages 0] [lindex $leaf_stages end] \
      [lindex $sinks 0] [lindex $sinks end] [expr {[lindex $sinks 0] - $at}] [expr {[lindex $sinks end] - $at}]]
    incr pins
  }
}
if {!$pins} {
  error "no register-file clock pin found"
}
puts "register-file clock pins: $pins"
