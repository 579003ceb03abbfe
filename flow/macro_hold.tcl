# hold margin at the register files
# The register files come with a typical-only Liberty view, whose 50 ps hold time sign-off reads
# at every corner. The flow therefore repairs hold into them with more margin than elsewhere: their
# clock pins take a hold uncertainty of the clock's 8 ps plus 10 ps, and the repair's own
# HOLD_SLACK_MARGIN comes on top, so that their inputs leave the flow 25 ps above the limit. The
# routed ad0c0aa layout lost up to 33 ps of hold at these pins between the repair and sign-off.
# The margin is the flow's alone: sign-off reads the constraints as written, and the uncertainty
# is taken off again after each repair, so that no SDC that the flow writes carries it.
proc macro_hold_margin {state} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "macro_hold_margin: no register file clock pin found"
  }
  if {$state eq "on"} {
    set_clock_uncertainty -hold 18 $pins
    utl::info FLW 923 "Hold margin of 10 ps added at [llength $pins] register file clock pins."
  } else {
    unset_clock_uncertainty -hold $pins
  }
}
