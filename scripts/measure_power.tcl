# ============================================================================
# measure_power.tcl  Standard-cell power of one simulated run at SS and TT
# ============================================================================

foreach name {VCD MACRO_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "measure_power: no file for $name"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries at the power corners
# ----------------------------------------------------------------------------

# The target holds at SS (0.63 V, 100 C). TT (0.70 V, 25 C) is computed from
# the same activity for information only.
set corners {ss SS tt TT}
define_corners {*}[dict keys $corners]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
dict for {corner pvt} $corners {
  foreach vt {L R SL} {
    foreach group {AO OA} { read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_211120.lib.gz }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib
  }

  # The register file view without its placeholder power
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
  set clock_tree_built 1
} elseif {[info exists ::env(NETLIST)] && [file isfile $::env(NETLIST)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeregfile_32x46.lef
  read_verilog $::env(NETLIST)
  link_design hanover_lq
} else {
  puts "measure_power: neither IN_DB nor NETLIST names a file"
  exit 1
}

read_sdc constraints/func.sdc
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# The kit has one set of extraction rules, so the SS file serves TT as well.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner [dict keys $corners] { read_spef -corner $corner $::env(SPEF) }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope hanover_lq_tb/dut $::env(VCD)

# Nearly every pin must take its activity from the run, or the figure is
# the tool's default activity rather than the bench's.
set annotation [file rootname $::env(VCD)].annotation.rpt
report_activity_annotation > $annotation
set handle [open $annotation]
set counts {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} { dict set counts $source $count }
}
close $handle
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
if {![dict exists $counts vcd] || [dict get $counts vcd] < 0.95 * $pins} {
  puts "measure_power: the run annotates too few pins ($counts)"
  exit 1
}
puts "activity of [dict get $counts vcd] of $pins pins from the run"

# ----------------------------------------------------------------------------
# Power at each corner
# ----------------------------------------------------------------------------

# Macros carry no power in this view and pads do not exist, but both are
# taken off so that the figures stay standard cells only.
proc cell_power {corner report} {
  report_power -scene $corner -digits 5 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  puts $text

  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      if {![string is double -strict $leakage] || ![string is double -strict $sum]} {
        puts "measure_power: unparsed line at $corner: $line"
        exit 1
      }
      dict set rows $group [list $leakage $sum]
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $rows $group]} {
      puts "measure_power: no $group row in $report"
      exit 1
    }
  }

  lassign [dict get $rows Total] leakage sum
  foreach group {Macro Pad} {
    lassign [dict get $rows $group] group_leakage group_sum
    set leakage [expr {$leakage - $group_leakage}]
    set sum [expr {$sum - $group_sum}]
  }
  # Tcl reads NaN as a double, which fails every comparison
  if {!($sum > 0) || !($leakage >= 0)} {
    puts "measure_power: no standard-cell power at $corner in $report"
    exit 1
  }
  puts [format "FIGURE %-26s %10.4f" ${corner}_cell_power_mw [expr {1000.0 * $sum}]]
  puts [format "FIGURE %-26s %10.4f" ${corner}_leakage_mw [expr {1000.0 * $leakage}]]
}

foreach corner [dict keys $corners] {
  cell_power $corner [file rootname $::env(VCD)].$corner.power.rpt
}
