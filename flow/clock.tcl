set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return "NULL"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf buffers of the register tree
# Buffers reached from the clock port through buffers alone whose output drives a flop. Branches
# below a clock gate are left out, so that a register file never shares a gated clock.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [[signal_iterm $inst output] getNet]
      # dummy loads that balance the tree drive nothing
      if {[is_buffer $inst] && $output ne "NULL"} {
        lappend pending $output
        foreach load [$output getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]
              && ![string match ICG* [$master getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

# register file clocks on the register tree
# Each register file clock pin gets a buffer of its own, a twin of the nearest leaf buffer, which
# drives that pin alone, since a pin takes as much load as a leaf's flops. The twin hangs one level
# above the leaf, on the net that drives the leaf's own driver, so that the register file is
# clocked one buffer stage ahead of the free-running flops around it. Its write data comes mostly
# from flops behind clock gates, whose branches the tree builder balanced about 35 ps early at FF
# (the ad0c0aa layout), and a twin beside the leaf left the whole write bus near the register
# file's 50 ps hold. Setup into the register files had 317 ps to spare at SS in that layout, and
# hold out of them 190 ps at FF, so the earlier clock costs nothing that binds.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  set leaves [register_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "no leaf buffer on the tree of $net_name for [$inst getName]"
  }
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "clkbuf_macro_[incr hung]"
  set twin [odb::dbInst_create $block [$best getMaster] $name]
  set feed [[signal_iterm $best input] getNet]
  set parent [driver_inst $feed]
  if {$parent ne "NULL" && [is_buffer $parent]} {
    set feed [[signal_iterm $parent input] getNet]
  }
  [signal_iterm $twin input] connect $feed
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  [signal_iterm $twin output] connect $clock_net
  $iterm connect $clock_net

  # beside the pin, in the channel that it faces
  set macro_box [$inst getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [[$twin getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $twin setLocation $x $pin_y
  $twin setPlacementStatus PLACED
  utl::info FLW 922 [format "%s/%s on %s from %s, beside %s, %.1f um away." [$inst getName] \
    [[$iterm getMTerm] getName] $name [$feed getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# port budgets follow the built tree
# The SDC is read again now that the tree exists, so that port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# rst_n in scan shift
# In test mode the tester drives rst_n like any clk input, so its path into the reset synchronizer
# is hold-checked there, while the functional constraints take rst_n as asynchronous and leave it
# out. It missed hold in shift mode by 6 ps at FF, so the flow checks it as shift mode does.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
estimate_parasitics -placement

# hold repair with the kit's delay cells
# The platform bars every xp cell, the HB delay cells too, which leaves hold repair to strings of
# BUFx2: three or four on each stub_in bit piled up under the stage 1 band and overflowed global
# routing there. One HB4 gives a path the delay of three BUFx2. The SLVT ones stay barred because
# the kit update bans them.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]

# setup and hold at both corners
# Hold is repaired at SS and FF together, the register files' 50 ps hold included, with the
# register files' extra hold margin (flow/macro_hold.tcl).
source [file join [file dirname [info script]] macro_hold.tcl]
macro_hold_margin on
repair_timing_helper
macro_hold_margin off
detailed_placement
check_placement
global_connect
