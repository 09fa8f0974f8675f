# ============================================================================
# final.tcl  Fill, final database, netlist, parasitics and timing
# ============================================================================

set flow_stage final
source flow/setup.tcl
set final_dir $::env(FINAL_DIR)
file mkdir $::env(REPORT_DIR) $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and fill went in before routing, so this normally places nothing.
# Plain fill draws only the rails, which a routed row can take.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FINAL_FILLER_ $fill_cells
check_placement -verbose
global_connect
check_unique_names

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $final_dir/hanover_lq.def

# Taps, decap and fill have no Liberty view and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final_dir/hanover_lq.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same
# wires. Via resistance is the database's, from setup.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner [dict keys $corners] {
  write_spef $final_dir/hanover_lq.$corner.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $final_dir/hanover_lq.$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Functional mode as signed off, with scan_en and test_mode held at 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $final_dir/hanover_lq.sdc

set report $::env(REPORT_DIR)/final.rpt
report_worst_slack -max -digits 1                           > $report
report_tns -digits 1                                        >> $report
report_worst_slack -min -digits 1                           >> $report
report_tns -min -digits 1                                   >> $report
report_design_area                                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1                                 >> $report
foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report
}
