set_thread_count $::env(NUM_CORES)
set kit_dir $::env(KIT_UPDATE_DIR)

proc report_corners {label} {
  foreach {corner side} {slow max slow min fast min} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    utl::info FLW 952 [format "%s: %s %s worst slack %.1f ps, total negative %.1f ps" $label $corner $side $worst $total]
  }
}

# libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# raised wire capacitance
source $kit_dir/set_rc.tcl
source $::env(FASTROUTE_TCL)

# frozen layout on the new extraction
# The port budgets count from the mean clock arrival, so the constraints are read once the
# parasitics are in.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# rst_n in scan shift, as the clock step of the flow has it
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
report_corners "frozen layout, new extraction"

# start state
# Nets whose pins change and cells that are new, resized or moved lose their wires below, so the
# start's connections and places are kept here.
set start_places [dict create]
foreach inst [$block getInsts] {
  set base [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  dict set start_places [$inst getName] [list $base {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# banned cells
set banned [dict create]
set banned_file [open $kit_dir/dont_use.txt]
foreach name [split [string trim [read $banned_file]] "\n"] {
  dict set banned $name 1
}
close $banned_file

set db [ord::get_db]
proc allowed_master {name} {
  global banned db
  if {[dict exists $banned $name]} {
    error "kit update: $name is banned too"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "kit update: no cell $name in the libraries"
  }
  return $master
}

# cell swaps
# An SLVT cell of x1 drive or less becomes the same cell in LVT. The two share layout and pins, so
# its wires stay as routed, and LVT is the fastest flavour left. Repair upsizes it where slack needs.
# A three-group AOI (OAI) becomes the AO (OA) cell of the same groups followed by an inverter, which
# keeps the function and every pin name. The pair goes to LVT where the cell was SLVT, else it keeps
# its flavour, and each part takes its smallest allowed drive (AO211x2, AO221x1, INVx1).
set swapped 0
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavour
  if {$flavour eq "SL"} {
    set flavour L
  }

  if {![regexp {^(AOI|OAI)(\d\d\d)x} $base -> kind groups]} {
    $inst swapMaster [allowed_master ${base}_ASAP7_75t_$flavour]
    incr swapped
    continue
  }

  set gate_master ""
  foreach drive {x1 x2} {
    set name [string range $kind 0 1]${groups}${drive}_ASAP7_75t_$flavour
    if {![dict exists $banned $name] && [$db findMaster $name] ne "NULL"} {
      set gate_master [$db findMaster $name]
      break
    }
  }
  if {$gate_master eq ""} {
    error "kit update: no allowed AO or OA cell for $master_name"
  }
  set name [$inst getName]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  $inst swapMaster $gate_master
  $output disconnect
  set inner_net [odb::dbNet_create $block "${name}_kit_n"]
  $output connect $inner_net
  set inverter [odb::dbInst_create $block [allowed_master INVx1_ASAP7_75t_$flavour] "${name}_kit_inv"]
  [$inverter findITerm A] connect $inner_net
  [$inverter findITerm Y] connect $output_net
  lassign [$inst getLocation] x y
  $inverter setOrient [$inst getOrient]
  $inverter setLocation [expr {$x + [$gate_master getWidth]}] $y
  $inverter setPlacementStatus PLACED
  incr split
}
utl::info FLW 950 "kit update: $swapped cells moved to LVT, $split three-group cells split into a gate and an inverter."

# repair never brings banned cells back
# The platform bars the HB delay cells with every xp cell. Hold repair takes the LVT and RVT ones,
# as in the flow, and the SLVT ones are banned.
set_dont_use $::env(DONT_USE_CELLS)
foreach name [dict keys $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
global_connect
report_corners "after the swaps"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1

# legalize only what changed
# Cells of the start that keep their size and place are locked, so that new and resized cells move
# around them. The rest are returned to the caller.
proc legalize_changed {} {
  global block start_places
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set base [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    set place [list $base {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return $changed
}

# repair at both corners
# Repair works on the start's extracted parasitics, and the nets that it adds or changes go
# without extracted wires until the routed extraction. Placement estimates for every net read the header queue
# paths 30 ps better than the extraction and left them unrepaired, and global-route estimates from
# the stored guides failed to reach some pins (RSZ-0074). The setup margin covers the estimated nets.
repair_design -slew_margin $::env(SLEW_MARGIN)
legalize_changed
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set changed_insts [legalize_changed]
report_corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# wires of changed nets
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 951 "kit update: [llength $changed_insts] cells new, resized or moved; [dict size $changed_nets] nets changed, $destroyed of them lose their wires."
global_route -end_incremental

write_db $::env(ECO_PLACED)
