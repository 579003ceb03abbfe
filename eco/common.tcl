# procedures that the ECO's sessions share
set kit_dir $::env(KIT_UPDATE_DIR)
set eco_dir [file normalize [file dirname [info script]]]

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
# patch wires from the database that it runs on. It is read once for each corner. Read once with
# both corners defined, the fast corner's hold on the final database of the ECO's sign-off run at
# 9200358 read from 5.8 ps worse to 1.8 ps better than sign-off's at the same endpoints; read for
# each corner, from 0.15 ps worse to 0.74 ps better (ECO record, hold margin). The port budgets
# count from the mean clock arrival, so the constraints are read once the parasitics are in.
proc read_timing {spef} {
  global kit_dir
  source $kit_dir/set_rc.tcl
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC_FILE)
  # rst_n in scan shift, as the clock step of the flow has it
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
}

# hold slack of every timed endpoint at one scene, in sign-off's units (ns) and names
# The ECO record compares these with sign-off's own figures at the same endpoints.
proc write_hold_slacks {file scene} {
  set stream [open $file w]
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $scene] -group_path_count 10000000] {
    puts $stream [format "%.6f\t%s" [expr {[$end slack] * 1e9}] [sta::get_full_name [$end pin]]]
    incr count
  }
  close $stream
  utl::info FLW 961 "$count hold endpoints at $scene written to [file tail $file]."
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

# signal nets of two pins or more that have no wires
proc report_unwired {label} {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  utl::info FLW 964 "$label: $unwired signal nets without wires."
}

# kept wires held in a routing session of their own
# The detailed router rips up and reroutes any net whose wires lie near its violations, kept nets
# too: in the sign-off run at 9200358 it rewired at least 286 kept nets that the ECO had left alone.
# Kept wires made FIXED in the ECO's own session stalled it (ECO record: 34 to 64 violations left
# around them), and its last round, with them released, stopped with DRT-1231 on a kept net in the
# sign-off run at acb2b6d. The changed nets are therefore routed in a session of their own
# (eco/held_route.tcl), which reads this database from DEF with every kept wire FIXED; the global
# router there routes only the nets without wires, and the detailed router routes them around the
# fixed wires. Their new wires come back here by name, through a file, and are encoded on this
# database. Kept wires held as special wires instead (commit c8275e3) routed with no violation in
# the router's own count, but sign-off's routing check then found 257 corner-spacing and
# end-of-line violations, each between a net routed so and another wire: the router did not hold
# the new wires to those rules against special shapes (ECO record).

# a wire as a list of items that name their layers and vias
# Opcodes that the router's wires do not use (junctions, short and virtual paths, terminals, colours)
# stop it with an error.
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      # a non-default rule belongs to the path before it
      set path [lindex $items end]
      if {[lindex $path 0] ne "path"} {
        error "wire_items: a rule without its path in the wire of [[$wire getNet] getName]"
      }
      lset items end [list {*}$path [[[$decoder getRule] getNonDefaultRule] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint] [$decoder getProperty]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point_ext {*}[$decoder getPoint_ext] [$decoder getProperty]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items [list via [[$decoder getVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # a patch's offsets are the four words from the rectangle's own
      set index [$decoder getJunctionId]
      lappend items [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } else {
      error "wire_items: opcode $opcode in the wire of [[$wire getNet] getName]"
    }
  }
  return $items
}

# a wire encoded on a net that has none, from the items of wire_items
# The items are decoded again from the new wire and must equal those given.
proc encode_wire_items {net items} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    error "encode_wire_items: [$net getName] already has a wire"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch -- [lindex $item 0] {
      path {
        lassign $item - name type rule_name
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          error "encode_wire_items: no layer $name for [$net getName]"
        }
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            error "encode_wire_items: no non-default rule $rule_name for [$net getName]"
          }
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      point {
        lassign $item - x y property
        if {$property} {
          $encoder addPoint $x $y $property
        } else {
          $encoder addPoint $x $y
        }
      }
      point_ext {
        lassign $item - x y extension property
        if {$property} {
          $encoder addPoint $x $y $extension $property
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      via {
        set via [$block findVia [lindex $item 1]]
        if {$via eq "NULL"} {
          error "encode_wire_items: no via [lindex $item 1] in the block for [$net getName]"
        }
        $encoder addVia $via
      }
      tech_via {
        set via [$tech findVia [lindex $item 1]]
        if {$via eq "NULL"} {
          error "encode_wire_items: no technology via [lindex $item 1] for [$net getName]"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}[lrange $item 1 4]
      }
      default {
        error "encode_wire_items: item [lindex $item 0] for [$net getName]"
      }
    }
  }
  $encoder end
  if {[wire_items $wire] ne $items} {
    error "encode_wire_items: the wire of [$net getName] differs from the one routed"
  }
}

# nets that a violation of the router's report names
proc nets_in_violations {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {line sources} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "nets_in_violations: no net $name in the database ($report)"
      }
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# number of violations in the router's report
proc violation_count {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [llength [regexp -all -line -inline {^\s*violation type:} $text]]
}

# detailed route of the nets without wires, every kept wire held
# The database goes to DEF, the session of eco/held_route.tcl routes the nets without wires around
# the held ones, and their wires are encoded here. Where violations remain, the nets that they name,
# kept or new, lose their wires and are routed again in the next round, with every other wire held;
# four rounds at most, and the violations of the last are left to sign-off's checks.
# Each round ends after the router's iteration 6, its last on guide tiles. Around held wires the
# count stops falling there: in the first trial on the full block, 1,549, 236, 172, 61, 46, 42 and
# 42 violations after iterations 0 to 6 (all on M2: shorts, end-of-line keep-outs and spacing
# between new wires and held ones), then 28 for two stubborn-tile iterations of four minutes each,
# in which the session grew to 33 GB. A violation against a held wire clears only once that wire's
# net is routed again, which the next round does.
proc eco_route_held {arguments report} {
  global eco_dir
  set block [ord::get_db_block]
  set stem [file rootname [file tail $report]]
  set limited $arguments
  if {[set index [lsearch -exact $limited -droute_end_iter]] >= 0} {
    set limited [lreplace $limited $index [expr {$index + 1}]]
  }
  lappend limited -droute_end_iter 6
  set rounds 4
  for {set round 1} {$round <= $rounds} {incr round} {
    set open 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
      }
    }
    if {!$open} {
      utl::info FLW 971 "held route: no net without wires; nothing to route."
      return
    }
    set def $::env(RESULTS_DIR)/${stem}_held_$round.def
    set wires $::env(RESULTS_DIR)/${stem}_held_$round.wires
    set log $::env(LOG_DIR)/${stem}_held_$round.log
    file delete -force $wires $report
    write_def $def
    utl::info FLW 972 "held route, round $round: $open nets without wires; session log [file tail $log]."
    set ::env(HELD_ROUTE_DEF) $def
    set ::env(HELD_ROUTE_WIRES) $wires
    set ::env(HELD_ROUTE_DRC) $report
    set ::env(HELD_ROUTE_ARGS) $limited
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $eco_dir/held_route.tcl >& $log} message]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach line [regexp -all -line -inline {^.*(ERROR|Pin \S+ does not have access point).*$} $text] {
        puts $line
      }
      error "held route, round $round: the routing session failed ($message); see [file tail $log]"
    }
    set channel [open $wires]
    set routed 0
    set moved 0
    while {[gets $channel line] >= 0} {
      lassign $line name items kind
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "held route: no net $name in the database"
      }
      if {$kind eq "kept"} {
        # a kept wire that the router changed all the same
        odb::dbWire_destroy [$net getWire]
        incr moved
      } elseif {$kind ne "new"} {
        error "held route: net $name of kind '$kind' in [file tail $wires]"
      }
      if {[llength $items]} {
        encode_wire_items $net $items
      }
      incr routed
    }
    close $channel
    file delete $def
    set count [violation_count $report]
    utl::info FLW 973 "held route, round $round: $routed nets routed, $moved of them kept nets whose wires the router changed, $count violations."
    if {!$count} {
      return
    }
    if {$round == $rounds} {
      utl::warn FLW 974 "held route: $count violations remain after $rounds rounds; sign-off's checks judge them."
      return
    }
    set named [nets_in_violations $report]
    foreach net $named {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 975 "held route: the [llength $named] nets that the violations name lose their wires."
  }
}

# route is 0 where nothing changed: the wires stand, and only antennas are checked and repaired
# A diode that antenna repair adds changes its net's pins, and that net loses its wires.
proc eco_detailed_route {report {route 1}} {
  set arguments [list -verbose 1]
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
    eco_route_held $arguments $report
  }
  set block [ord::get_db_block]
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    set before [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
      }
    }
    repair_antennas
    set changed 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])
          && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
    utl::info FLW 976 "antenna repair: $changed nets with new diodes lose their wires."
    eco_route_held $arguments $report
    incr rounds
  }
  check_antennas
  if {![design_is_routed]} {
    error "the ECO leaves unrouted nets"
  }
}
