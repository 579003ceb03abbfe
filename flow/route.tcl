# second slew repair on global-route parasitics
# Detailed routing made some nets slower than their global-route estimate: one net of 71 loads
# read 321 ps of slew at the fast corner once routed, against the 320 ps limit, after the stage's
# own repair at a 20% margin. The estimate is therefore repaired once more at 40% before the
# detailed route.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
detailed_placement
global_route -end_incremental

# timing again after the new buffers
# The slew repair of ad0c0aa moved cells up to 24.6 um and left a register-file data input 18 ps
# short of its 50 ps hold at FF, so setup and hold are repaired once more with the stage's margins
# and the register files' extra hold margin (flow/macro_hold.tcl).
source [file join [file dirname [info script]] macro_hold.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
macro_hold_margin on
repair_timing_helper
macro_hold_margin off
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
