source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set west_third [expr {$core_left + ($core_right - $core_left) / 3.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_to_rows {value row_height origin} {
  return [expr {$origin + round(($value - $origin) / $row_height) * $row_height}]
}

# single-input cells between a port and its register
proc through_buffers {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[llength [signal_pins $inst input]] == 1} {
          lappend pending [[lindex [signal_pins $inst output] 0] getNet]
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[llength [signal_pins $inst input]] == 1} {
          lappend pending [[lindex [signal_pins $inst input] 0] getNet]
        }
      }
    }
  }
  return $found
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc stub_stage {prefix direction} {
  set stage [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $prefix* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach inst [through_buffers [$bterm getNet] $direction] {
        dict set stage $inst 1
      }
    }
  }
  return [dict keys $stage]
}

proc place_band {name left bottom right top insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 911 [format "%s: %d cells in %.1f x %.1f um at (%.1f, %.1f)." $name [llength $insts] \
    [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

# scan flops first, so that the bands below hold the final instances
swap_to_scan_flops

# stub pipeline bands
# Stage 1 sits under the stub_in_ pins and stage 2 under the stub_out_ pins, each in a fenced band
# across the west third. The port buffers cannot enter a fence, so a strip of rows between band and
# edge is left to them.
set stage_one [stub_stage stub_in_ forward]
set stage_two [stub_stage stub_out_ backward]
set stage_two_gates [dict create]
foreach flop $stage_two {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set stage_two_gates [$iterm getInst] 1
    }
  }
}
lappend stage_two {*}[dict keys $stage_two_gates]
if {[llength $stage_one] < 513 || [llength $stage_two] < 513} {
  error "stub pipeline not found: [llength $stage_one] cells in stage 1, [llength $stage_two] in stage 2"
}

# Each band is sized for its cells at 75% density, and the strip between band and edge is six rows.
set band_area 0
foreach inst $stage_one {
  set master [$inst getMaster]
  set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set band_width [expr {$west_third - $core_left}]
set band_height [expr {$band_area / ($band_width * 0.75)}]
set buffer_strip [expr {6 * $row_height}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set south_band_bottom [expr {$core_bottom + $buffer_strip}]
set south_band_top [expr {$south_band_bottom + $band_height}]
set north_band_top [expr {$core_top - $buffer_strip}]
set north_band_bottom [expr {$north_band_top - $band_height}]
place_band stub_stage_one $core_left $south_band_bottom $west_third $south_band_top $stage_one
place_band stub_stage_two $core_left $north_band_bottom $west_third $north_band_top $stage_two

# layer store
# Two columns of three in the west third. The macros' pins are all on their left edge, so the west
# column is mirrored and both columns face the channel between them.
set layer_rams [instances_of fakeregfile_64x64]
if {[llength $layer_rams] != 6} {
  error "expected 6 fakeregfile_64x64, found [llength $layer_rams]"
}
lassign [macro_size [lindex $layer_rams 0]] ram_width ram_height
set west_gap 4.0
set stack_bottom [expr {$south_band_top + 1.0}]
set stack_top [expr {$north_band_bottom - 1.0}]
set stack_gap [expr {($stack_top - $stack_bottom - 3 * $ram_height) / 2.0}]
if {$stack_gap < 2.0} {
  error [format "layer store does not fit: %.2f um between macros" $stack_gap]
}
set columns [list [expr {$core_left + $west_gap}] MY [expr {$west_third - $ram_width}] R0]
foreach ram $layer_rams {
  set index [lsearch $layer_rams $ram]
  set column [expr {$index / 3}]
  set x [lindex $columns [expr {2 * $column}]]
  set orientation [lindex $columns [expr {2 * $column + 1}]]
  set y [expr {$stack_bottom + ($index % 3) * ($ram_height + $stack_gap)}]
  set y [snap_to_rows $y $row_height $core_bottom]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
}
utl::info FLW 912 [format "Layer store channel %.1f um wide, %.1f um between macros." \
  [expr {$west_third - $core_left - $west_gap - 2 * $ram_width}] $stack_gap]

# track store
# One column on the east side, pins facing west to the remover, with a channel to the east edge
# for the track output and the registers.
set track_rams [instances_of fakeregfile_128x64]
if {[llength $track_rams] != 2} {
  error "expected 2 fakeregfile_128x64, found [llength $track_rams]"
}
lassign [macro_size [lindex $track_rams 0]] ram_width ram_height
# The two macros stand one row-rounded pair of halos apart, so that no rows lie between them: a
# strip of rows there would be a channel that the grid generator repairs with narrow M8 pieces,
# whose vias break the M7 enclosure rule.
set east_channel 16.0
set track_gap 2.0
set x [expr {$core_right - $east_channel - $ram_width}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set track_pitch [expr {ceil(($ram_height + $track_gap) / $row_height) * $row_height}]
set track_bottom [snap_to_rows [expr {$middle - $ram_height - $track_gap / 2.0}] $row_height $core_bottom]
foreach ram $track_rams {
  set index [lsearch $track_rams $ram]
  set y [expr {$track_bottom + $index * $track_pitch}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
}

