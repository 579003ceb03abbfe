read_db $::env(VIEWS_DB)

# one corner's cells and the register files
# The register files have a typical view only, which is read at every corner, so each model is
# an estimate wherever their timing enters it.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_spef $::env(VIEWS_SPEF)

# functional mode, scan enable tied
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1

# constraints without drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock
# port's too, so the SDC is read with set_driving_cell switched off. The integrating level
# gives the block its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# source latency left to the chip
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_OUT)

# supply pins
# write_timing_model lists the supply ports as plain inputs. They are rewritten as pg_pin
# groups with a voltage map, so that the integrating tools take them for supplies and no
# signal pin is left unconnected.
set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel

regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set kind [$bterm getSigType]
  if {$kind ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$kind eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map (\"$name\", $level);\n"
  set pin_group "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_group "pg_pin(\"$name\") \{\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    \}"
  if {[regsub $pin_group $text $pg_group text] != 1} {
    error "supply port $name not found once in the timing model"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text

set channel [open $::env(VIEWS_OUT) w]
puts -nonewline $channel $text
close $channel
