read_db $::env(VIEWS_DB)

# physical-only cells
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_masters $::env(VIEWS_OUT)
write_verilog -include_pwr_gnd -remove_cells $physical_masters $::env(VIEWS_OUT_PG)
