set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow macro_hold.tcl]

read_corner_libraries
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]

# routed ECO on its own extraction, both corners loaded
read_timing $::env(ECO_ROUTED_SPEF)
source $::env(FASTROUTE_TCL)
report_corners "routed ECO, new extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators
snapshot_start
bar_banned [read_banned]

# delay cells for hold repair only
# bar_banned frees the HB delay cells for every repair, so the repair before routing put
# HB1xp67 delay cells on long wires as their buffers; the first run of this stage added one more
# on a 70 um stub stage-2 net, which sign-off then read at 420 ps of slew at SS. Here the delay
# cells are barred again except in hold repair, and every HB cell that repair_design placed as a
# wire buffer (named wire*) becomes a BUFx2 of its threshold voltage before repair_design runs,
# which then sizes it as it needs (inside the incremental global route, so that their nets are
# routed again). Hold buffers (hold*) stay.
set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_dont_use $delay_cells

# repair on the routed extraction
# The nets that repair leaves alone keep their extracted parasitics, and those that it adds or
# changes are timed without wires (EST-0027) until the next extraction, so repair keeps its
# margins. The first trial left six stub
# stage-2 data inputs at 410 ps of slew at SS and five ranker clock-gate enables 18.7 ps short of
# setup, on wires that the repair before routing saw only as estimates.
remove_fillers
global_route -start_incremental
set wire_delay_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^HB[0-9]+xp67_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> vt]
      && [string match wire* [$inst getName]]} {
    replace_cell [$inst getName] BUFx2_ASAP7_75t_$vt
    incr wire_delay_cells
  }
}
utl::info FLW 957 "$wire_delay_cells delay cells placed as wire buffers become BUFx2."
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
legalize_changed
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# Hold is repaired to a margin of its own. This extraction is sign-off's own (the frozen layout read
# +9.8 ps of FF hold here and in its sign-off), so the margin covers only the route of what this
# stage changes. With the flow's HOLD_SLACK_MARGIN of 15 ps, a trial of this stage on the frozen
# layout inserted 793 hold buffers at endpoints that sign-off passes, and made the stage a large
# ECO of its own. The register files keep their 10 ps on top (flow/macro_hold.tcl).
set post_route_hold_margin 4
macro_hold_margin on
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $post_route_hold_margin -verbose
set_dont_use $delay_cells
macro_hold_margin off

# setup once more, since the hold buffers' nets are timed without wires
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set changed_insts [legalize_changed]
report_corners "after routed repair (changed nets estimated)"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set changed_nets [destroy_changed_wires $changed_insts "routed repair"]

# A trial on a routed database stopped here with GRT-0116 where the repair had put its hold
# buffers beside the register files. The detailed route that follows resolves what overflow is
# left, and its own count of violations decides.
global_route -end_incremental -allow_congestion

# detailed route of the changed nets, antennas, fill
# Where repair changed nothing, the route step's wires stand and the router does not run: a
# detailed route of a routed database passes over the whole block and can stop with DRT-1231 on
# kept nets, as a trial of this stage on the frozen layout did in its third pass with 800 changed
# cells.
if {[llength $changed_nets]} {
  eco_detailed_route $::env(REPORTS_DIR)/eco_3_route_drc.rpt
} else {
  utl::info FLW 955 "routed repair changed nothing; the route step's wires stand."
  eco_detailed_route $::env(REPORTS_DIR)/eco_3_route_drc.rpt 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database and constraints of the flow's final steps, written before any extraction
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
