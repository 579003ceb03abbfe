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

# kept wires that touch a pin on both sides of a gcell line
# The router finds the pins of a net that it rips up through the ends of the net's wires, and then
# looks for the pin's access points inside its worker's box, whose edges lie on gcell lines. Some
# wires of the frozen route leave a pin's access point along the pin's own metal and cross a gcell
# line on it: the SE, SI and D pins of the scan flops have M2 shapes up to 1 um long, and a wire
# from an access point 3 nm west of a gcell line may end on the line, still on the pin. A worker
# whose box starts at that line holds the wire's end on the pin but no access point of the pin, and
# the router stops with DRT-1231 (a pin without access point) on a net that the ECO did not touch.
# Which boxes the router opens depends on where its violations are, so the stop comes and goes with
# the change. Kept wires are now held fixed, and the router never rips up a fixed net (below); of
# the kept nets that it is given back after its first iterations, those whose wires touch one pin
# at points that a gcell line parts lose their wires and are routed from their guides.

# whether a worker's edge can part two points: a gcell line at or between them
# A point on a gcell line lies in the boxes on both sides of it.
proc gcell_lines_between {lines a b} {
  if {$a > $b} {
    lassign [list $a $b] b a
  }
  if {$a == $b} {
    return 0
  }
  foreach line $lines {
    if {$line >= $a && $line <= $b} {
      return 1
    }
  }
  return 0
}

# a point of an instance's master in the block's coordinates
proc master_to_block {inst px py} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    MX { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
    MY { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    R180 { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
    default { error "master_to_block: orientation [$inst getOrient] of [$inst getName]" }
  }
}

# the pin's shapes as {layer xmin ymin xmax ymax} in the block's coordinates
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [master_to_block $inst [$box xMin] [$box yMin]] x1 y1
      lassign [master_to_block $inst [$box xMax] [$box yMax]] x2 y2
      lappend shapes [list [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $shapes
}

# ends of paths and vias of a wire as {layer x y}; a via counts on both of its layers
proc wire_points {wire} {
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin $wire
  set points {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend points [list $layer {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set point [lrange [$decoder getPoint] 0 1]
      lappend points [list $layer {*}$point]
      set layer [[$decoder getLayer] getName]
      lappend points [list $layer {*}$point]
    }
  }
  return [lsort -unique $points]
}

proc pins_reached_across_gcells {candidates} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set nets {}
  set reported 0
  foreach net $candidates {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set points [wire_points [$net getWire]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set on_pin {}
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer x1 y1 x2 y2
        foreach point $points {
          lassign $point point_layer px py
          if {$point_layer eq $layer && $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
            lappend on_pin [list $px $py $layer]
          }
        }
      }
      if {[llength $on_pin] < 2} {
        continue
      }
      set xs [lsort -integer [lmap point $on_pin {lindex $point 0}]]
      set ys [lsort -integer [lmap point $on_pin {lindex $point 1}]]
      if {[gcell_lines_between $lines_x [lindex $xs 0] [lindex $xs end]]
          || [gcell_lines_between $lines_y [lindex $ys 0] [lindex $ys end]]} {
        lappend nets $net
        if {[incr reported] <= 50} {
          utl::info FLW 962 [format "%s/%s: wire of %s on the pin at %s" [$inst getName] \
            [[$iterm getMTerm] getName] [$net getName] [join [lsort -unique $on_pin] {; }]]
        }
        break
      }
    }
  }
  set nets [lsort -unique $nets]
  utl::info FLW 963 "[llength $nets] of [llength $candidates] nets touch a pin on both sides of a gcell line."
  return $nets
}

# access state of a pin that the router names
# swapMaster clears an instance's pin access index and its preferred access points in the database.
proc report_pin_access {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin in the router's message"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set wired [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
  utl::info FLW 959 [format "%s: cell %s at %s %s, pin access index %d, %d preferred access points in the database, net %s %s" \
    $pin [[$inst getMaster] getName] [join [$inst getLocation] ,] [$inst getOrient] [$inst getPinAccessIdx] \
    [llength [$iterm getPrefAccessPoints]] [expr {$net eq "NULL" ? "none" : [$net getName]}] \
    [expr {$wired ? "with wires" : "without wires"}]]
  return $net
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

# instances without a pin access index in the database, by kind
proc report_access_index {label} {
  set without 0
  set with 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[$inst getPinAccessIdx] < 0} {
      incr without
    } else {
      incr with
    }
  }
  utl::info FLW 960 "$label: $with core cells keep a pin access index from the route, $without have none."
}

# kept wires held fixed
set fixed_route_end_iteration 3
# The detailed router rips up and reroutes any net whose wires lie near its violations, kept nets
# too: in the sign-off run at 9200358 it rewired at least 286 kept nets that the ECO had left
# alone. A net whose wire is of type FIXED is read by the router as a fixed net, which it routes
# around and never rips up, and its wires cannot stop it with DRT-1231, since it never looks for
# the pins of a net that it does not route. Every signal net that has wires when a detailed route
# starts is made FIXED, and is made ROUTED again when the route ends, so that the database and its
# DEF keep the wire types of the frozen layout.

# a wire's opcodes and data, the wire type of its paths left out
proc wire_words {wire} {
  set words {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1F) == 0} {
      set opcode [expr {$opcode & ~0xE0}]
    }
    lappend words $opcode [$wire getData $index]
  }
  return $words
}

# the wire encoded again with every path of the given type (FIXED or ROUTED)
# Opcodes that the frozen and routed databases do not use (junctions, short and virtual paths,
# terminals, colours) stop it with an error. The new encoding must equal the old one in every
# word but the paths' wire type, or it stops with an error.
proc set_wire_type {wire type} {
  global wire_decoder wire_encoder
  if {![info exists wire_encoder]} {
    set wire_encoder [odb::dbWireEncoder]
  }
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set before [wire_words $wire]
  $wire_decoder begin $wire
  set items {}
  while {1} {
    set opcode [$wire_decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      lappend items [list path [$wire_decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lappend items [list rule [$wire_decoder getRule]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$wire_decoder getPoint] [$wire_decoder getProperty]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point_ext {*}[$wire_decoder getPoint_ext] [$wire_decoder getProperty]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$wire_decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$wire_decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # a patch's offsets are the four words from the rectangle's own
      set index [$wire_decoder getJunctionId]
      lappend items [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } else {
      error "set_wire_type: opcode $opcode in the wire of [[$wire getNet] getName]"
    }
  }
  $wire_encoder begin $wire
  set count [llength $items]
  for {set position 0} {$position < $count} {incr position} {
    set item [lindex $items $position]
    switch -- [lindex $item 0] {
      path {
        set next [lindex $items [expr {$position + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $wire_encoder newPath [lindex $item 1] $type [lindex $next 1]
          incr position
        } else {
          $wire_encoder newPath [lindex $item 1] $type
        }
      }
      rule {
        error "set_wire_type: a rule without its path in the wire of [[$wire getNet] getName]"
      }
      point {
        lassign $item - x y property
        if {$property} {
          $wire_encoder addPoint $x $y $property
        } else {
          $wire_encoder addPoint $x $y
        }
      }
      point_ext {
        lassign $item - x y extension property
        if {$property} {
          $wire_encoder addPoint $x $y $extension $property
        } else {
          $wire_encoder addPoint $x $y $extension
        }
      }
      via {
        $wire_encoder addVia [lindex $item 1]
      }
      tech_via {
        $wire_encoder addTechVia [lindex $item 1]
      }
      rect {
        $wire_encoder addRect {*}[lrange $item 1 4]
      }
    }
  }
  $wire_encoder end
  if {[wire_words $wire] ne $before} {
    error "set_wire_type: the wire of [[$wire getNet] getName] changed in more than its type"
  }
}

# every signal net with wires made FIXED; the nets are returned
proc hold_kept_wires {label} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set_wire_type [$net getWire] FIXED
    lappend held $net
  }
  utl::info FLW 965 "$label: [llength $held] nets keep their wires as fixed."
  return $held
}

# type of a wire's first path
proc wire_type {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  if {[$decoder next] != $odb::dbWireDecoder_PATH} {
    error "wire_type: the wire of [[$wire getNet] getName] does not begin with a path"
  }
  return [$decoder getWireType]
}

# fixed nets among those given made ROUTED again
proc release_wires {nets label} {
  set released 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_type $wire] eq "FIXED"} {
      set_wire_type $wire ROUTED
      incr released
    }
  }
  utl::info FLW 966 "$label: $released fixed nets of [llength $nets] released to the router."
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

# boxes of the violations in the router's report as {routing level, x1 y1 x2 y2 in database units}
proc violation_boxes {report} {
  set tech [ord::get_db_tech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {line x1 y1 x2 y2 name} [regexp -all -line -inline \
      {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "violation_boxes: no layer $name ($report)"
    }
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      # a cut layer: the routing layer below it
      set level [[$layer getLowerLayer] getRoutingLevel]
    }
    lappend boxes [list $level {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
  }
  if {[llength $boxes] != [violation_count $report]} {
    error "violation_boxes: [llength $boxes] boxes for [violation_count $report] violations in $report"
  }
  return $boxes
}

# fixed nets with a wire segment or via within margin (database units) of one of the boxes, on the
# box's routing layer or the one above or below it
proc fixed_nets_near {boxes margin} {
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set windows [lmap box $boxes {
    lassign $box level x1 y1 x2 y2
    list $level [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }]
  set near {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [wire_type $wire] ne "FIXED"} {
      continue
    }
    $wire_decoder begin $wire
    set previous {}
    set level 0
    set found 0
    while {!$found} {
      set opcode [$wire_decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set level [[$wire_decoder getLayer] getRoutingLevel]
        set previous {}
        continue
      }
      set via [expr {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]}]
      if {!$via && $opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        continue
      }
      lassign [$wire_decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      set sx1 [expr {min($x, $px)}]
      set sy1 [expr {min($y, $py)}]
      set sx2 [expr {max($x, $px)}]
      set sy2 [expr {max($y, $py)}]
      # a via joins the path's layer to the one that the decoder reports after it
      set levels [list $level]
      if {$via} {
        set level [[$wire_decoder getLayer] getRoutingLevel]
        lappend levels $level
      }
      foreach window $windows {
        lassign $window window_level wx1 wy1 wx2 wy2
        if {[lsearch -exact -integer $levels $window_level] < 0
            && [lsearch -exact -integer $levels [expr {$window_level - 1}]] < 0
            && [lsearch -exact -integer $levels [expr {$window_level + 1}]] < 0} {
          continue
        }
        if {$sx1 <= $wx2 && $sx2 >= $wx1 && $sy1 <= $wy2 && $sy2 >= $wy1} {
          set found 1
          break
        }
      }
      set previous [list $x $y]
    }
    if {$found} {
      lappend near $net
    }
  }
  return $near
}

# detailed route with the flow's own settings
# Every kept wire is held fixed, and the router runs its first four iterations (0 to 3). Around
# fixed wires the count of violations stops falling after that: in a trial on the sign-off run's
# placed ECO database it went 1,665, 103, 74, 39, then 34 for two iterations more. Released to the
# router then are the fixed nets that the remaining violations name, and those with a wire within
# 0.5 um of one, so that it can move kept wires around each violation as it would in a route without
# fixed wires; of them, those whose wires touch a pin on both sides of a gcell line lose their
# wires. The router then runs another eight iterations. In a trial that released only the nets
# named, its count stood at 78 for three iterations. Should violations still remain, every kept
# net is released, those whose wires touch a pin on both sides of a gcell line lose their wires, and
# the router runs to its own end, as the ECO did before kept wires were held. Without that unrouting,
# this last round stopped with DRT-1231 on a kept net in the sign-off run at acb2b6d.
# A stop with DRT-1231 (a pin without access point) is an error: the pins that the router names are
# reported with their access state, and nothing is routed again in their place.
proc eco_route_once {arguments report} {
  global fixed_route_end_iteration
  set held [hold_kept_wires "before the detailed route"]
  set limited $arguments
  if {[set index [lsearch -exact $limited -droute_end_iter]] >= 0} {
    set limited [lreplace $limited $index [expr {$index + 1}]]
  }
  eco_route_catch [concat $limited [list -droute_end_iter $fixed_route_end_iteration -output_drc $report]]
  set count [violation_count $report]
  if {$count} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set released [concat [nets_in_violations $report] \
                    [fixed_nets_near [violation_boxes $report] [expr {round(0.5 * $units)}]]]
    utl::info FLW 967 "$count violations remain after the first iterations."
    release_wires $released "nets in or near the violations"
    foreach net [pins_reached_across_gcells $released] {
      odb::dbWire_destroy [$net getWire]
    }
    eco_route_catch [concat $limited [list -droute_end_iter 7 -output_drc $report]]
    set count [violation_count $report]
  }
  if {$count} {
    utl::info FLW 968 "$count violations remain around fixed wires; every kept net is released."
    release_wires $held "every kept net"
    # released nets can be ripped up anywhere, so those across a gcell line lose their wires
    foreach net [pins_reached_across_gcells $held] {
      odb::dbWire_destroy [$net getWire]
    }
    eco_route_catch [concat $arguments [list -output_drc $report]]
  }
  release_wires $held "after the detailed route"
}

proc eco_route_catch {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    report_pin_access $pin
  }
  error $message
}

# route is 0 where nothing changed: the wires stand, and only antennas are checked and repaired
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
    eco_route_once $arguments $report
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    eco_route_once $arguments $report
    incr rounds
  }
  check_antennas
  if {![design_is_routed]} {
    error "the ECO leaves unrouted nets"
  }
}
