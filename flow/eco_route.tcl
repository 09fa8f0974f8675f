# ============================================================================
# eco_route.tcl  Routing of the ECO, its extracted timing and verdict
# ============================================================================
# IN_DB is the repair session's database, OUT_DB the ECO's result. Each
# attempt is a fresh session. A detailed route that stops on DRT-1231 (a pin
# without an access point, on nets that the ECO did not touch) leaves the
# router's state in memory half done, and run 16's second attempt in the same
# session showed 22,042 violations in its first iteration. So this session
# exits with code 3 on DRT-1231, the make recipe adds the pins that the log
# names to ECO_PIN_FILE, and the next attempt takes up those nets' wires
# before it routes.

set flow_stage eco
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)
source flow/eco_common.tcl

if {![file exists $eco_state_file]} {
  error "eco: no state of the repair session ($eco_state_file)"
}
source $eco_state_file
foreach key {before swaps rejected buffers slew_buffers clock_swaps} {
  set $key [dict get $eco_state $key]
}

# ----------------------------------------------------------------------------
# Detailed route and router check
# ----------------------------------------------------------------------------
# Swaps alone leave every wire and pin as the router left them, so the
# routing stage's own report stands. Any new cell sends its nets through
# the router, whose report then replaces it.
if {$buffers + $slew_buffers > 0} {
  set pins {}
  if {[file exists $::env(ECO_PIN_FILE)]} {
    set channel [open $::env(ECO_PIN_FILE)]
    set pins [lsort -unique [split [string trim [read $channel]]]]
    close $channel
  }
  if {[llength $pins]} {
    global_route -start_incremental
    foreach name $pins {
      set slash [string last / $name]
      # The log names the instance as the database does, brackets escaped
      set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $name"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net at pin $name"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: wires of [$net getName] taken up, for the router's DRT-1231 at $name"
    }
    global_route -end_incremental
  }
  set drc_report $::env(REPORT_DIR)/eco_drc.rpt
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]} {
    if {[string match *DRT-1231* $message]} {
      puts "eco: detailed route stopped on DRT-1231: $message"
      exit 3
    }
    error "eco: detailed route stopped: $message"
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
} else {
  set drc_report $::env(REPORT_DIR)/route_drc.rpt
}
set markers [router_markers $drc_report]
puts "eco: $markers router markers in [file tail $drc_report]"
if {$markers > 0} {
  error "eco: $markers router markers left"
}

set sl_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr sl_cells
    }
  }
}
write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, since it damages the
# routing in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_after.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(REPORT_DIR)/eco_after.spef
}
read_eco_constraints
set after [figures]
dict set after markers $markers
puts "eco: after $after"

set report $::env(REPORT_DIR)/eco.rpt
set channel [open $report w]
puts $channel "ECO on [file tail $::env(ROUTED_DB)] with extracted parasitics, worst of the ss and ff corners"
puts $channel "Func SDC with scan_en and test_mode free, so that shift paths are timed too\n"
puts $channel [format "%-28s %12s %12s" Figure Before After]
foreach {key label} {setup_wns  "Setup WNS (ps)"
                     setup_tns  "Setup TNS (ps)"
                     setup_ends "Setup failing endpoints"
                     hold_wns   "Hold WNS (ps)"
                     hold_tns   "Hold TNS (ps)"
                     hold_ends  "Hold failing endpoints"
                     slews      "Slew violations"
                     caps       "Capacitance violations"
                     markers    "Router markers"} {
  puts $channel [format "%-28s %12s %12s" $label [dict get $before $key] [dict get $after $key]]
}
puts $channel ""
puts $channel [format "%-28s %12d" "Vt swaps to SL" $swaps]
puts $channel [format "%-28s %12d" "Swaps tried and undone" $rejected]
puts $channel [format "%-28s %12d" "Clock buffers swapped" $clock_swaps]
puts $channel [format "%-28s %12d" "Hold buffers" $buffers]
puts $channel [format "%-28s %12d" "Slew buffers" $slew_buffers]
puts $channel [format "%-28s %12s" "SL share of logic cells" [format %.2f%% [expr {100.0 * $sl_cells / $logic_cells}]]]
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A tenth of a picosecond is the rounding of the report.
set worse {}
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  if {[dict get $after $key] < [dict get $before $key] - 0.1} {
    lappend worse $key
  }
}
foreach key {setup_ends hold_ends slews caps markers} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend worse $key
  }
}
if {[llength $worse]} {
  file delete $::env(OUT_DB)
  error "eco: worse than its input in $worse (see [file tail $report])"
}
