# ============================================================================
# grt.tcl  Global routing and repair on routed parasitics
# ============================================================================

set flow_stage grt
source flow/setup.tcl
file mkdir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A quarter of each layer's tracks is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt -verbose

proc heading {file text mode} {
  set channel [open $file $mode]
  puts $channel $text
  close $channel
}

estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/grt.rpt
heading $report "Before repair" w
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1              >> $report
report_worst_slack -min -digits 1 >> $report

# ----------------------------------------------------------------------------
# Clock latency balance
# ----------------------------------------------------------------------------
source flow/clock_balance.tcl
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46"] \
                       -filter "name == rclk || name == wclk"]
if {[llength $sram_clock_pins] != 24} {
  error "expected 24 SRAM clock pins, found [llength $sram_clock_pins]"
}
set balance_lines [balance_clock_groups global_routing grt $sram_clock_pins]
heading $report "\nLatency balance at SS on global routes (mean over each group, ps)" a
heading $report [join $balance_lines \n] a
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1              >> $report
report_worst_slack -min -digits 1 >> $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each repair is legalized and its nets routed again before the next, so
# that both see wires and not estimates.
# Slew after detailed routing came out up to 50% over the global route's
# estimate on long buffered nets (run 7: 414 ps at global route, 491 ps
# extracted, against 320 ps), so this repair keeps a quarter in hand.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_design.rpt

# The setup margin is the loss from global to detailed routing measured in
# run 8 (29.9 ps).
estimate_parasitics -global_routing
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 30 -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
heading $report "\nAfter repair" a
report_worst_slack -max -digits 1                           >> $report
report_tns -digits 1                                        >> $report
report_worst_slack -min -digits 1                           >> $report
report_design_area                                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1               >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1               >> $report

check_unique_names
write_db $::env(OUT_DB)
