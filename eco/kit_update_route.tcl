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

read_db $::env(ECO_PLACED)
source $kit_dir/set_rc.tcl

# detailed route from the guides
# A fresh session reads the kept wires, and with them the router reported 576,586 violations a
# third into its first pass, with the kept nets' guides cleared as well. Every signal wire is
# therefore removed, and all nets are routed again from their guides: unchanged nets from the
# flow's global route, changed nets from the incremental one.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# plain fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database of the flow's final steps
# Extraction drops the router's patch wires, so the database is written before it.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# routed timing on the new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_routed.spef
read_spef $::env(RESULTS_DIR)/eco_routed.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
report_corners "routed, new extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# functional mode as sign-off times it
set_case_analysis 0 [get_ports scan_en]
report_corners "routed, new extraction, scan_en low"
report_checks -path_delay max -scenes slow -digits 1
unset_case_analysis [get_ports scan_en]

# constraints of the flow's final steps
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
