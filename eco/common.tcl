# procedures that the ECO's sessions share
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
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# parasitics and constraints
# The SPEF comes from a session of its own (eco/extract.tcl), since extraction drops the router's
# patch wires from the database that it runs on. The port budgets count from the mean clock
# arrival, so the constraints are read once the parasitics are in.
proc read_timing {spef} {
  global kit_dir
  source $kit_dir/set_rc.tcl
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC_FILE)
  # rst_n in scan shift, as the clock step of the flow has it
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
}

# banned cells
proc read_banned {} {
  global kit_dir
  set banned [dict create]
  set banned_file [open $kit_dir/dont_use.txt]
  foreach name [split [string trim [read $banned_file]] "\n"] {
    dict set banned $name 1
  }
  close $banned_file
  return $banned
}

# repair never brings banned cells back
# The platform bars the HB delay cells with every xp cell. Here the LVT and RVT ones are freed for
# every repair that follows, the repair_design of eco/kit_update.tcl included, which can then take
# them as wire buffers; eco/post_route.tcl bars them again outside its hold repair and turns such
# wire buffers into BUFx2. The SLVT ones are banned.
proc bar_banned {banned} {
  set_dont_use $::env(DONT_USE_CELLS)
  foreach name [dict keys $banned] {
    set_dont_use [get_lib_cells -quiet */$name]
  }
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
}

# start state
# Nets whose pins change and cells that are new, resized or moved lose their wires, so the
# start's connections and places are kept.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc place_key {inst} {
  set base [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}

proc snapshot_start {} {
  global start_places start_pins
  set block [ord::get_db_block]
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [place_key $inst]
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [net_pins $net]
    }
  }
}

# legalize only what changed
# Cells of the start that keep their size and place are locked, so that new and resized cells move
# around them. The changed cells are returned.
proc legalize_changed {} {
  global start_places
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne [place_key $inst]} {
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
  # placement again after legalization: a cell that the legalizer moved counts as changed
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne [place_key $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# wires of changed nets
# A net loses its wires when one of its cells is new, resized or moved, or when its pins differ
# from the start's. The rest keep theirs, patch wires included.
proc destroy_changed_wires {changed_insts label} {
  global start_pins
  set block [ord::get_db_block]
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
  utl::info FLW 951 "$label: [llength $changed_insts] cells new, resized or moved; [dict size $changed_nets] nets changed, $destroyed of them lose their wires."
  return [dict keys $changed_nets]
}

# detailed route with the flow's own settings, then antenna repair as the flow's route step has it
# The router can stop with DRT-1231 when a kept net must be ripped up at a pin whose access points
# it never computed. The nets of such pins then lose their wires as well and the route runs
# again, at most twice, and after that every signal net is routed again from its guides, which
# the first ECO trial showed to converge.
proc eco_route_once {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    if {$attempt > 2} {
      utl::warn FLW 954 "route attempt $attempt stopped again; every signal net is routed again from its guides."
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$arguments
      return
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for pin $pin in the router's message"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 953 "route attempt $attempt stopped at $pin; [$net getName] loses its wires."
    }
  }
}

# route is 0 where nothing changed: the wires stand, and only antennas are checked and repaired
proc eco_detailed_route {report {route 1}} {
  set arguments [list -output_drc $report -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend arguments $flag $::env($variable)
    }
  }
  if {$route} {
    eco_route_once $arguments
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    eco_route_once $arguments
    incr rounds
  }
  check_antennas
  if {![design_is_routed]} {
    error "the ECO leaves unrouted nets"
  }
}
