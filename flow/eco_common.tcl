# ============================================================================
# eco_common.tcl  Constraints and figures shared by the ECO's sessions
# ============================================================================
# Sourced by eco.tcl (extraction and repair) and eco_route.tcl (routing,
# extracted timing after the ECO, and its verdict).

# The scan enable and test mode are left free, so that one session times
# the functional paths and the shift paths together. The SDC takes its port
# delays from the mean clock arrival when it is read, so each session reads
# it after its parasitics, as sign-off does.
proc read_eco_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 {read_sdc $::env(SDC_FILE)}
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc figures {} {
  return [dict create \
    setup_wns  [ps [sta::worst_slack_cmd max]] \
    setup_tns  [ps [sta::total_negative_slack_cmd max]] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_wns   [ps [sta::worst_slack_cmd min]] \
    hold_tns   [ps [sta::total_negative_slack_cmd min]] \
    hold_ends  [sta::endpoint_violation_count min] \
    slews      [sta::max_slew_violation_count] \
    caps       [sta::max_capacitance_violation_count]]
}

# The router's report of the input counts as its markers
proc router_markers {file} {
  if {![file exists $file]} {
    error "eco: no router report ($file)"
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}


# The ECO's state between its sessions: the figures before it, its swaps
# and its buffers, as a Tcl dict beside the reports
set eco_state_file $::env(REPORT_DIR)/eco_state.tcl
